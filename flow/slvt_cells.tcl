# every SLVT cell with the worst setup path through it, counted by the unit of that path's end
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set stage $::env(SLVT_STAGE)
load_stage $stage
foreach corner $corners {
    read_spef -corner $corner $build/$stage.spef
}

proc end_unit {path} {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
        return "output port"
    }
    set parts [split [string map {\\ {}} [get_full_name [get_property $end instance]]] .]
    if {[string match g_queue* [lindex $parts 0]]} {
        return [lindex $parts 0]
    }
    if {[llength $parts] == 1} {
        return top
    }
    return [lindex $parts 0]
}

set cells 0
set units [dict create]
set out [open $::env(SLVT_TABLE) w]
puts $out "cell,master,end_unit,slack_ps"
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    incr cells
    if {![string match *_ASAP7_75t_SL $master]} {
        continue
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set path [find_timing_paths -through [lindex $output 0] -path_delay max -group_path_count 1]
    set unit unconstrained
    set slack ""
    if {[string match ICG* $master]} {
        set unit "clock gates"
    } elseif {[llength $path]} {
        set unit [end_unit $path]
        set slack [format %.1f [get_property $path slack]]
    }
    dict incr units $unit
    puts $out [join [list [$inst getName] $master $unit $slack] ,]
}
close $out

set total [tcl::mathop::+ {*}[dict values $units]]
set summary [open $::env(SLVT_SUMMARY) w]
puts $summary [format "SLVT %d of %d cells (%.1f%%) at %s, by the unit that each one's worst setup path ends in" \
    $total $cells [expr {100.0 * $total / $cells}] $stage]
foreach unit [lsort [dict keys $units]] {
    puts $summary [format "  %-22s %5d" $unit [dict get $units $unit]]
}
close $summary
