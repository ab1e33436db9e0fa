# the ECO's nets alone, with every other net held as special wiring that the router cannot move
source [file join [file dirname [info script]] setup.tcl]
set build $::env(ECO_BUILD)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $build/eco_held.def

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $build/reports/eco_congestion.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 -no_timing

# a call that stops with a few knots left goes on from its wires in the next one
for {set call 2} {$call <= 3 && [file size $build/reports/eco_drc.rpt] > 0} {incr call} {
    puts "eco: detailed route call $call"
    detailed_route -output_drc $build/reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 -no_timing
}
if {[file size $build/reports/eco_drc.rpt] > 0} {
    error "eco: the router left violations, see $build/reports/eco_drc.rpt"
}
write_def $build/eco_routed.def
