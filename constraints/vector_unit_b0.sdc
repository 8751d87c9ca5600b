# ===========================================================================
# vector_unit_b0.sdc : vector unit top-level constraints, B0 stepping
# ===========================================================================

# Times in ps, capacitances in fF. SIGNOFF_MODE selects func (the default)
# or shift.

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

switch -- $sdc_mode {
    func {
        set clk_period      851.0
        set reg_clk_period  4000.0
        set scan_level      0
        set op_in           340.0
        set op_ready_out    380.0
        set load_in         425.0
        set store_out       425.0
        set credit_in       340.0
        set reg_in          1600.0
        set reg_out         1600.0
        set scan_in_delay   340.0
        set scan_out_delay  340.0
    }
    shift {
        set clk_period      10000.0
        set reg_clk_period  10000.0
        set scan_level      1
        set op_in           3000.0
        set op_ready_out    3000.0
        set load_in         3000.0
        set store_out       3000.0
        set credit_in       3000.0
        set reg_in          3000.0
        set reg_out         3000.0
        set scan_in_delay   3000.0
        set scan_out_delay  3000.0
    }
    default {
        error "vector_unit_b0.sdc: SIGNOFF_MODE is func or shift, not $sdc_mode"
    }
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
# B0: hold uncertainty raised from 5 ps after silicon correlation of A0
set_clock_uncertainty -hold  10 [all_clocks]

set_clock_gating_check -setup 20 -hold 10

set_max_transition -clock_path 60 [all_clocks]
# B0: data transition lowered from 100 ps
set_max_transition 80 [current_design]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# scan_en is a static mode pin: low in functional operation, so that the scan
# inputs of the flops and the test enables of the clock gates stay idle, and
# high throughout the shift mode.
set_case_analysis $scan_level [get_ports scan_en]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets, against the mean clock arrival at the registers
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set reg_edge  [at_mean_arrival reg_clk]

# West edge
set op_inputs [get_ports {op_valid op_data[*]}]
set_input_delay  {*}$core_edge -max $op_in $op_inputs
set_input_delay  {*}$core_edge -min 0      $op_inputs
set_output_delay {*}$core_edge -max $op_ready_out [get_ports op_ready]
set_output_delay {*}$core_edge -min 0             [get_ports op_ready]

set load_inputs [get_ports {ld_valid ld_data[*]}]
set_input_delay  {*}$core_edge -max $load_in $load_inputs
set_input_delay  {*}$core_edge -min 0        $load_inputs

# East edge
set store_outputs [get_ports {st_valid st_data[*]}]
set_output_delay {*}$core_edge -max $store_out $store_outputs
set_output_delay {*}$core_edge -min 0          $store_outputs
set_input_delay  {*}$core_edge -max $credit_in [get_ports st_credit]
set_input_delay  {*}$core_edge -min 0          [get_ports st_credit]

# North edge, register port
set reg_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_edge -max $reg_in  $reg_inputs
set_input_delay  {*}$reg_edge -min 0        $reg_inputs
set_output_delay {*}$reg_edge -max $reg_out $reg_outputs
set_output_delay {*}$reg_edge -min 0        $reg_outputs

# South edge, scan. Chain 39 holds the reg_clk flops, so its pins are timed
# against reg_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set reg_scan_in   [get_ports {scan_in[39]}]
set reg_scan_out  [get_ports {scan_out[39]}]
set_input_delay  {*}$core_edge -max $scan_in_delay  $core_scan_in
set_input_delay  {*}$core_edge -min 0               $core_scan_in
set_output_delay {*}$core_edge -max $scan_out_delay $core_scan_out
set_output_delay {*}$core_edge -min 0               $core_scan_out
set_input_delay  {*}$reg_edge  -max $scan_in_delay  $reg_scan_in
set_input_delay  {*}$reg_edge  -min 0               $reg_scan_in
set_output_delay {*}$reg_edge  -max $scan_out_delay $reg_scan_out
set_output_delay {*}$reg_edge  -min 0               $reg_scan_out

# In the functional mode scan_en is held low, so every flop takes D and no
# scan input or scan output carries data: the chains' paths from and to the
# scan pins are false there. The shift mode times them in full.
if {$sdc_mode eq "func"} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to   [get_ports {scan_out[*]}]
}

# ---------------------------------------------------------------------------
# Pin resets
# ---------------------------------------------------------------------------

# rst_n is asynchronous at the pin and feeds only its two-stage synchronizer,
# so its delay is bounded to one clk period instead of timed against clk.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# rst_n has no defined arrival at the pin, so it gets no hold check. The
# synchronizer takes an edge that comes late one cycle later.
set_false_path -hold -from [get_ports rst_n]

# reg_rst_n is asynchronous at the pin and feeds only its two-stage
# synchronizer, so its delay is bounded to one reg_clk period.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]

# reg_rst_n has no defined arrival at the pin, so it gets no hold check. The
# synchronizer takes an edge that comes late one cycle later.
set_false_path -hold -from [get_ports reg_rst_n]

# ---------------------------------------------------------------------------
# Register port crossing
# ---------------------------------------------------------------------------

# The request, held address and write data cross from reg_clk into clk. The
# request is synchronized and the data are only captured after it, so the
# paths are bounded to one clk period, which keeps the skew between the bits
# below the synchronizer's two cycles, instead of timed between unrelated
# edges.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# The receiving flops sample the request only through the synchronizer and
# the data only while they are held, so a hold check between the unrelated
# clocks has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge and the held read data cross from clk into reg_clk. The
# acknowledge is synchronized and the read data are captured after it, so the
# paths are bounded to one clk period, the shorter of the two, for the same
# reason as above.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]

# The receiving flops sample the acknowledge only through the synchronizer and
# the read data only while they are held, so a hold check between the
# unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
