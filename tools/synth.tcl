set out $env(SYNTH_OUT)
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# cells the flow must not see
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* DHL* DLL*}
set_dont_use {DFF*_ASAP7_75t_SL}

# the regular flavour is read for the ports' drivers and the clock gates only
foreach cell [get_lib_cells *_ASAP7_75t_R] {
    if {![string match ICG* [get_name $cell]]} {
        set_dont_use $cell
    }
}
set_tie_cells -per_port

# registers as written, for the rtl check and the equivalence checker
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $env(SYNTH_TOP) $env(SYNTH_RTL)
link_design

# instantiated clock gates stay, also those held open
set_dont_touch [get_cells -hierarchical -filter {ref_name =~ ICG*}]

foreach sdc $env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out/stages
write_netlist $out/isu.v

report_results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt

# summary for the floorplan
set cells [get_cells *]
set macros [get_cells -filter {is_macro == true} *]
set flops {}
foreach cell [all_registers -cells -edge_triggered] {
    if {![get_property $cell is_macro]} {
        lappend flops $cell
    }
}
set macro_area 0.0
foreach macro $macros {
    set macro_area [expr {$macro_area + [get_property $macro area]}]
}
set area 0.0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
}
set summary [open $out/summary.txt w]
puts $summary "cells [llength $cells]"
puts $summary "flops [llength $flops]"
puts $summary "macros [llength $macros]"
puts $summary "macro_area_um2 [format %.3f $macro_area]"
puts $summary "cell_area_um2 [format %.3f [expr {$area - $macro_area}]]"
close $summary
