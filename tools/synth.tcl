# ===========================================================================
# synth.tcl : gatesyn synthesis of one level
# ===========================================================================

# Arguments, then the RTL files in order

set blackboxes {}
set parameters {}
set threads    4
set resets     {}
set files      {}
set effort     medium
foreach word $argv {
    if {[regexp {^(top|out|sdc|blackbox|param|reset|threads|effort)=(.*)$} $word -> key value]} {
        switch -- $key {
            top      { set top $value }
            out      { set out $value }
            sdc      { set sdc $value }
            blackbox { set blackboxes [split $value ,] }
            param    { lappend parameters $value }
            reset    { set resets [split $value ,] }
            threads  { set threads $value }
            effort   { set effort $value }
        }
    } else {
        lappend files $word
    }
}
foreach needed {top out sdc} {
    if {![info exists $needed]} { error "synth.tcl: $needed= is missing" }
}
file mkdir $out

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# Slow corner, all three thresholds. The first file sets the units (ps, fF),
# so the macro's Liberty, which counts in ns and pF, comes last. LVT is the
# main threshold and SLVT the fast one; RVT is read only for the clock gate
# cell that the wrapper names.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    lappend libraries \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_128x64.lib
read_liberty $libraries

# Weak and half-size cells are barred as in the platform, and scan flops
# are left to the flow. Flops without a scan twin are barred so that every
# flop can be swapped for an SDFH after the floorplan. Clock gates come only
# from the wrapper, since no gating is inferred.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
    *_ASAP7_75t_R
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

set_thread_count $threads

# Registers keep the names and values of the RTL, so that the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[llength $resets]} { set_reset_inputs $resets }

set read_options [list -top $top]
foreach module $blackboxes { lappend read_options -blackbox $module }
foreach parameter $parameters { lappend read_options -parameter $parameter }
read_rtl {*}$read_options $files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# ---------------------------------------------------------------------------
# Synthesis and reports
# ---------------------------------------------------------------------------

synthesize -stages $out/stages -effort $effort
write_netlist $out/synth.v

# Cells by threshold, from the suffix of each instance's cell name
array set by_vt {R 0 L 0 SL 0}
set netlist [open $out/synth.v r]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\w+_ASAP7_75t_(SL|L|R)\s} $line -> vt]} { incr by_vt($vt) }
}
close $netlist
set cells [expr {$by_vt(R) + $by_vt(L) + $by_vt(SL)}]

report_design_area > $out/area.txt
set area_file [open $out/area.txt r]
regexp {[0-9]+\.?[0-9]*} [read $area_file] area
close $area_file

set report [open $out/synth_report.txt w]
puts $report "top                      $top"
puts $report "parameters               $parameters"
puts $report "cells                    $cells"
foreach vt {L R SL} {
    puts $report [format "cells_%-18s %d (%.1f%%)" $vt $by_vt($vt) [expr {100.0 * $by_vt($vt) / max($cells, 1)}]]
}
puts $report "area_um2                 $area"
puts $report "unrepaired_slack_ps      [worst_slack -max]"
close $report

report_results
report_estimate > $out/estimate.txt
report_checks -path_count 5 -format end
report_checks -path_count 1
report_cell_usage
