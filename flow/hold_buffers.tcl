# every hold buffer with the worst hold path through it, written as a table of start and end classes
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
set stage $::env(HOLD_STAGE)
load_stage $stage

if {[info exists ::env(HOLD_SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(HOLD_SPEF)
    }
} else {
    estimate_parasitics -placement
}

# unit of an instance: the queue and its part, or the first level of the hierarchy
proc unit_of {name} {
    set parts [split [string map {\\ {}} $name] .]
    if {[llength $parts] == 1} {
        return top
    }
    if {[string match g_queue* [lindex $parts 0]]} {
        return [join [lrange $parts 0 1] .]
    }
    return [lindex $parts 0]
}

proc port_group {name} {
    foreach group {dec_ready dec res ret br_ rel_ err_ iss scan_in scan_out scan_en rst_n} {
        if {[string match $group* $name]} {
            return [string trimright $group _]
        }
    }
    return other
}

# kind, unit, instance master and pin of a path's start or end
proc describe {object} {
    if {[get_property $object is_port]} {
        set name [get_full_name $object]
        return [list port top [port_group $name] $name]
    }
    set iterm [sta::sta_to_db_pin $object]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match fake* $master]} {
        set kind sram
    } elseif {[regexp {^(S?DFF|SDF|DFF)} $master]} {
        set kind flop
    } elseif {[string match ICG* $master]} {
        set kind gate
    } else {
        set kind logic
    }
    return [list $kind [unit_of [$inst getName]] $master $pin]
}

proc classify {start end} {
    lassign $start start_kind start_unit start_master start_pin
    lassign $end end_kind end_unit end_master end_pin
    if {$end_kind eq "flop" && $end_pin eq "SI"} {
        return [expr {$start_kind eq "port" ? "scan_in port to first flop" : "scan hop"}]
    }
    if {$start_kind eq "port"} {
        return "input $start_master"
    }
    if {$end_kind eq "sram"} {
        regsub {^([a-z]+)_.*} $end_pin {\1} base
        return "SRAM $base pin"
    }
    if {$end_kind eq "port"} {
        return "output $end_master"
    }
    if {$end_kind eq "gate"} {
        return "clock gate enable"
    }
    if {$start_kind eq "sram"} {
        return "SRAM read data to register"
    }
    if {$start_kind eq "flop" && $end_kind eq "flop"} {
        return [expr {$start_unit eq $end_unit ? "register to register in one unit" : "register to register across units"}]
    }
    return "other"
}

set out [open $::env(HOLD_TABLE) w]
puts $out "buffer,master,class,start_unit,start,end_unit,end,slack_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
        continue
    }
    set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
    set path [find_timing_paths -through $input -path_delay min -group_path_count 1]
    if {[llength $path] == 0} {
        puts $out "[$inst getName],[[$inst getMaster] getName],unconstrained,,,,,"
        continue
    }
    set start [describe [get_property $path startpoint]]
    set end [describe [get_property $path endpoint]]
    set slack [format %.1f [get_property $path slack]]
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] [classify $start $end] \
        [lindex $start 1] [join [lrange $start 2 3] /] [lindex $end 1] [join [lrange $end 2 3] /] $slack] ,]
    incr count
}
close $out
puts "hold buffers: $count classified in $::env(HOLD_TABLE)"
