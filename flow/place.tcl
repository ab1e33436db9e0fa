source [file join [file dirname [info script]] setup.tcl]
load_stage 3_global_place

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment
estimate_parasitics -placement

buffer_ports -buffer_cell $port_buffer
repair_design
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt

save_stage 4_place

# congestion from a global route that is not kept
proc route_for_congestion {} {
    global_route -allow_congestion -congestion_report_file $::build/reports/place_congestion.rpt
}
tee -file $reports/place_route.txt route_for_congestion
estimate_parasitics -global_routing
report_worst_slack -max > $reports/place_slack_routed.txt
report_tns >> $reports/place_slack_routed.txt
