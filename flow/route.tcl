source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_stage 6_global_route

set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/route_antennas.txt

# every row filled, for the kit's rules
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
check_wiring

# saved ahead of extraction, which drops the router's patches
save_stage 7_route

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_route.spef
read_spef $build/7_route.spef
report_corners $reports/route_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/route_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_drv.txt
report_design_area > $reports/route_area.txt
report_cell_usage > $reports/route_cells.txt
