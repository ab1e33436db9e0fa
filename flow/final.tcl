source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set stage [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "7_route"}]
load_stage $stage

set final $build/final
file mkdir $final
write_db $final/isu.odb
write_def $final/isu.def
write_verilog $final/isu.v

# figures of the final layout
set reports $build/reports
report_design_area > $reports/final_area.txt
report_cell_usage > $reports/final_cells.txt
check_placement -verbose
