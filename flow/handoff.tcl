source [file join [file dirname [info script]] setup.tcl]
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
file mkdir $out

# one corner a session, so that each view holds its own corner's delays
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $build/final/isu.odb
source $::env(RC_FILE)

set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}

# parasitics and timing view
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/isu_$corner.spef
read_spef $out/isu_$corner.spef
write_timing_model -library_name isu_$corner -cell_name isu $out/isu_$corner.lib

# the views carry their source in place of the writer's own first line
proc retitle {file title} {
    set in [open $file]
    gets $in
    set body [read $in]
    close $in
    set out [open $file w]
    puts $out $title
    puts -nonewline $out $body
    close $out
}
retitle $out/isu_$corner.lib "/* timing view of isu at $corner, written by make handoff from the final layout */"

# abstract and netlist, once
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/isu.lef
    retitle $out/isu.lef "# abstract of isu, written by make handoff from the final layout"
    write_verilog $out/isu.v
}
