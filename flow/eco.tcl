source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 7_route

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports

# routed parasitics, read for each corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/8_eco_start.spef
foreach corner $corners {
    read_spef -corner $corner $build/8_eco_start.spef
}
report_corners $reports/eco_slack_first.txt

# cells and pins of each signal net
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                {*}[$inst getLocation] [$inst getOrient]]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

remove_fillers
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [net_pins]

global_route -start_incremental

# input hold margin for the repair alone, taken off again for the reports
if {$eco_input_hold_margin > 0} {
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -min [expr {-$eco_input_hold_margin}] [all_inputs -no_clocks]
}

# without -hold_missed_only the repair also pads ends that already meet the margin, with twice the buffers
repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -hold_missed_only

if {$eco_input_hold_margin > 0} {
    set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
}
puts "eco: [expr {[llength [[ord::get_db_block] getInsts]] - [dict size $masters]}] cells added"

# only new and resized cells move
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# the router keeps the old wires of a net whose pins changed or moved, so they go first
set ripped 0
dict for {name pins} [net_pins] {
    if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} continue
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr ripped
    }
}
puts "eco: wires of $ripped nets removed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[file size $reports/eco_drc.rpt] > 0} {
    error "eco: the router left violations, see $reports/eco_drc.rpt"
}
check_antennas -report_file $reports/eco_antennas.txt

filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
if {[check_wiring] > 0} {
    error "eco: wiring faults"
}

# saved ahead of extraction, which drops the router's patches
save_stage 8_eco

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/8_eco.spef
foreach corner $corners {
    read_spef -corner $corner $build/8_eco.spef
}
report_corners $reports/eco_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/eco_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/eco_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_drv.txt
report_design_area > $reports/eco_area.txt
report_cell_usage > $reports/eco_cells.txt
