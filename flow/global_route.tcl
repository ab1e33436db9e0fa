source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 5_cts

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment
set reports $build/reports

# a route that still overflows stops here, ahead of detailed routing
global_route -congestion_report_file $reports/groute_congestion.rpt
estimate_parasitics -global_routing
report_corners $reports/groute_slack_first.txt

# repair against the routed wires, then route what it touched again
global_route -start_incremental
repair_design
repair_setup
repair_hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/groute_congestion.rpt

# the technology LEF states no antenna rules today, so this finds nothing yet
repair_antennas -jumper_only
check_antennas

estimate_parasitics -global_routing
report_corners $reports/groute_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/groute_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/groute_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_drv.txt
report_design_area > $reports/groute_area.txt

save_stage 6_global_route
