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

# parasitics as the sign-off extracts them, and the timing view
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name isu_$corner -cell_name isu $out/isu_${corner}_model.lib

# The writer leaves the derates off its clock-to-output arcs, and it follows no arc from one output
# of a cell to another (CON to SN of FAx1), which the long branch paths take. scripts/view_arcs.py
# mends both from the flat timing below, which is taken where the tables start, with no slew at the
# clock and the inputs and no load on the outputs.
set figures [open $out/isu_${corner}_flat.tsv w]

# inputs: worst setup and hold margin from each edge, with port delays and uncertainty at 0
unset_input_delay -clock clk_core [all_inputs -no_clocks]
set_input_delay 0 -clock clk_core [all_inputs -no_clocks]
set_clock_uncertainty 0 [get_clocks clk_core]
set period [get_property [get_clocks clk_core] period]
foreach port [all_inputs -no_clocks] {
    foreach rf {rise fall} {
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1]
            if {![llength $paths]} {
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            set margin [expr {$check eq "setup" ? $period - $slack : -$slack}]
            puts $figures [join [list input [get_full_name $port] $rf $check [format %.3f $margin]] \t]
        }
    }
}

# outputs: latest and earliest arrival with the derates, then without
set_load 0 [all_outputs]
foreach derates {on off} {
    if {$derates eq "off"} {
        unset_timing_derate
    }
    foreach port [all_outputs] {
        foreach side {max min} {
            foreach rf {rise fall} {
                set arrival [get_property $port arrival_${side}_$rf]
                if {$arrival ne "" && abs($arrival) < 1e6} {
                    puts $figures [join [list output [get_full_name $port] $rf $side $derates [format %.3f $arrival]] \t]
                }
            }
        }
    }
}
close $figures

# abstract and netlist, once; the abstract carries its source in place of the writer's first line
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/isu.lef
    set lef [open $out/isu.lef]
    gets $lef
    set body [read $lef]
    close $lef
    set lef [open $out/isu.lef w]
    puts $lef "# abstract of isu, written by make handoff from the final layout"
    puts -nonewline $lef $body
    close $lef
    write_verilog $out/isu.v
}
