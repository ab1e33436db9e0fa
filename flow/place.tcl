source [file join [file dirname [info script]] setup.tcl]
load_stage 3_global_place

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment
estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer

# with a setup margin the repair takes a port buffer out again where its path is short of the
# margin (rst_n lost its own in the first build of release 1.4), so the nets between the ports
# and their buffers are kept; the clock port's net is left to the tree builder
if {$keep_port_nets} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
            continue
        }
        $net setDoNotTouch 1
        incr kept
    }
    puts "port nets kept: $kept"
}
source [file join [file dirname [info script]] scan_tree.tcl]

repair_design
repair_setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -format end > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt

# flavour share of the logic, taps left out
set flavours [dict create L 0 SL 0 R 0]
set logic 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
        incr logic
    }
}
set report [open $reports/place_flavours.txt w]
dict for {flavour count} $flavours {
    puts $report [format "%-3s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $logic}]]
}
close $report

save_stage 4_place

# congestion from a global route that is not kept
proc route_for_congestion {} {
    global_route -allow_congestion -congestion_report_file $::build/reports/place_congestion.rpt
}
tee -file $reports/place_route.txt route_for_congestion
estimate_parasitics -global_routing
report_worst_slack -max > $reports/place_slack_routed.txt
report_tns >> $reports/place_slack_routed.txt
