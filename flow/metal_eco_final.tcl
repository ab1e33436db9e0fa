# the spliced layout, checked whole and written out, with a first look at its timing
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set build $::env(ECO_BUILD)
read_views
read_def $build/eco_spliced.def
read_constraints

detailed_route -check_only -output_drc $build/reports/eco_final_drc.rpt
if {[file exists $build/reports/eco_final_drc.rpt] && [file size $build/reports/eco_final_drc.rpt] > 0} {
    error "eco: the spliced layout has violations, see $build/reports/eco_final_drc.rpt"
}
check_antennas -report_file $build/reports/eco_antennas.txt
check_placement -verbose
if {[check_wiring] > 0} {
    error "eco: wiring faults"
}

# the DEF stays the spliced one, so that every untouched net keeps its text
write_db $build/final/isu.odb
write_verilog $build/final/isu.v

# timing on the router's extraction; the sign-off's is the one that counts
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/final/isu.spef
foreach corner $corners {
    read_spef -corner $corner $build/final/isu.spef
}
report_corners $build/reports/eco_slack.txt
file delete $build/reports/eco_paths.txt
foreach inst [read_lines $build/reports/eco_spares.txt] {
    if {[string match #* $inst]} {
        continue
    }
    report_checks -through [get_pins $inst/*] -path_delay max -digits 1 >> $build/reports/eco_paths.txt
    report_checks -through [get_pins $inst/*] -path_delay min -digits 1 >> $build/reports/eco_paths.txt
}
