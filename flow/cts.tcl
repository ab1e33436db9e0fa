source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment

# the tree is routed on M5, with under half the resistance of the default clock estimate
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the SRAM clock pins stay on their gates for the build, since this builder balances each
# gated branch into the register tree. Taken off, they ended 80 to 100 ps late behind
# unbuffered gates.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew

report_cts -out_file $build/reports/cts_tree.txt
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design
repair_setup
repair_hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $build/reports
report_corners $reports/cts_slack.txt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -fields {slew capacitance fanout net} -digits 1 > $reports/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_drv.txt
report_design_area > $reports/cts_area.txt

save_stage 5_cts
