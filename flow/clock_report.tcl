source [file join [file dirname [info script]] setup.tcl]
set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "7_route"}]
load_stage $stage
set ::clock_tree_built 1
read_constraints
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

set clock [get_clocks clk_core]
set period [get_property $clock period]

# rising-edge register clock pins, the SRAMs apart
set registers {}
set srams {}
foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        lappend srams $pin
    } else {
        lappend registers $pin
    }
}

# registers on port paths; scan_en reaches every flop only because the flow leaves it free
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_name $port}] scan_en]
set port_cells {}
foreach cell [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
}

# latency midway between early and late, and the worst slew, of one pin at one corner
proc latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([\d.]+):([\d.]+)} $text -> early late]} {
        return {}
    }
    return [expr {($early + $late) / 2}]
}
proc slew {pin corner} {
    with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
    set worst 0
    foreach pair [regexp -all -inline {[\d.]+:[\d.]+} $text] {
        set worst [tcl::mathfunc::max $worst {*}[split $pair :]]
    }
    return $worst
}

set out [open $build/reports/clock_$stage.txt w]
puts $out "clock clk_core, period [format %.0f $period] ps, $stage, [llength $registers] registers ([dict size $port_cells] on port paths), [llength $srams] SRAM clock pins"
puts $out [format "%-8s %8s %8s %8s %8s %10s %10s %10s %10s" corner min mean max skew port_worst sram_min sram_max slew_max]
foreach corner $corners {
    set times {}
    set port_times {}
    set worst_slew 0
    foreach pin $registers {
        set time [latency $pin $corner]
        if {$time eq ""} {
            continue
        }
        lappend times $time
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
            lappend port_times $time
        }
        set worst_slew [expr {max($worst_slew, [slew $pin $corner])}]
    }
    set sram_times {}
    foreach pin $srams {
        lappend sram_times [latency $pin $corner]
        set worst_slew [expr {max($worst_slew, [slew $pin $corner])}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set port_worst [tcl::mathfunc::max {*}[lmap time $port_times {expr {abs($time - $mean)}}]]
    puts $out [format "%-8s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %10.1f %10.1f" $corner $low $mean $high \
        [expr {$high - $low}] $port_worst [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] $worst_slew]
}
puts $out "port registers may lie 30 ps or 5% of the period ([expr {0.05 * $period}] ps) from the mean; clock pins may slew 60 ps at typical"
close $out
