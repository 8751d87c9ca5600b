# ===========================================================================
# vlane_b0.sdc : lane partition constraints, B0 stepping
# ===========================================================================

# Times in ps, capacitances in fF. SIGNOFF_MODE selects func (the default)
# or shift.
#
# Every partition port is a flop on both sides, so a path between levels is
# split in fixed shares of the period. The sending partition has its output
# at the pin by 30% of the period, the top wiring takes up to 15%, and the
# input therefore arrives at the receiving partition by 45%. A partition
# output carries an output delay of 70% and a partition input an input delay
# of 45%. Top flops that drive or capture partition ports keep the same
# shares, so the budgets of the levels add up to one period.

set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}

switch -- $sdc_mode {
    func {
        set clk_period  851.0
        set scan_level  0
    }
    shift {
        set clk_period  10000.0
        set scan_level  1
    }
    default {
        error "vlane_b0.sdc: SIGNOFF_MODE is func or shift, not $sdc_mode"
    }
}

set input_share   0.45
set output_share  0.70

# ---------------------------------------------------------------------------
# Clock
# ---------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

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

# The register file macros have only a typical timing view, so their delays
# are derated by 10% each way instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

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
set data_inputs [all_inputs -no_clocks]

# Load slice, commands, reduction sum, lane number and scan
set_input_delay  {*}$core_edge -max [expr {$input_share * $clk_period}] $data_inputs
set_input_delay  {*}$core_edge -min 0 $data_inputs

# Store slice, mask summaries, reduction partials and scan
set_output_delay {*}$core_edge -max [expr {$output_share * $clk_period}] [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]
