source $::env(FLOW_SETTINGS)
# an earlier release's settings, laid over the current ones
if {[info exists ::env(RELEASE_SETTINGS)] && $::env(RELEASE_SETTINGS) ne ""} {
    source $::env(RELEASE_SETTINGS)
}
set_thread_count $thread_count

set build $::env(FLOW_BUILD)
set corners {}
file mkdir $build $build/reports

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    set views [list slow $::env(LIBS)]
    foreach {corner name} {fast FAST_LIBS typical TYPICAL_LIBS} {
        if {[info exists ::env($name)]} {
            lappend views $corner $::env($name)
        }
    }
    if {[dict size $views] == 1} {
        foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }

    # the SRAM views are typical only, so every corner reads the same ones
    set ::corners [dict keys $views]
    define_corners {*}$::corners
    dict for {corner libs} $views {
        foreach lib [concat $libs $::env(MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    source $::env(RC_FILE)

    # scan_en stays free in func mode, so that repair sees the shift paths too
    set ::env(SCAN_EN_FREE) 1
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_dont_use $::dont_use
}

# setup repair, aiming at setup_margin where the settings give one: the repair otherwise stops at
# zero slack and leaves the margin to chance
proc repair_setup {} {
    set margin {}
    if {[info exists ::setup_margin] && $::setup_margin > 0} {
        set margin [list -setup_margin $::setup_margin]
    }
    repair_timing -setup -repair_tns 100 {*}$margin
}

# hold repair with the delay cells allowed
proc repair_hold {args} {
    unset_dont_use $::hold_cells
    repair_timing -hold {*}$args
    set_dont_use $::hold_cells
}

proc load_stage {name} {
    read_views
    read_db $::build/$name.odb
    read_constraints
}

# worst setup and hold at each corner, then over all
proc report_corners {file} {
    set out [open $file w]
    foreach corner $::corners {
        foreach {side check} {setup -max_delay hold -min_delay} {
            with_output_to_variable text [list report_check_types -scenes $corner $check -digits 1]
            set slack none
            regexp -line {^\S+\s+(-?[\d.]+)\s*$} $text -> slack
            puts $out "$side $corner $slack"
        }
    }
    foreach side {max min} {
        with_output_to_variable worst [list report_worst_slack -$side -digits 1]
        with_output_to_variable total [list report_tns -$side -digits 1]
        puts $out "$worst\n$total"
    }
    close $out
}

# cell, place, orientation, status and nets of every spare; the clock pin only as connected or open
proc write_spare_state {file} {
    set out [open $file w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} {
            continue
        }
        set pins {}
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
                continue
            }
            set net [$pin getNet]
            set name [[$pin getMTerm] getName]
            if {$net eq "NULL"} {
                lappend pins $name=open
            } elseif {$name eq "CLK"} {
                lappend pins $name=clock
            } else {
                lappend pins $name=[$net getName]
            }
        }
        puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus] [$inst isDoNotTouch] $pins]
    }
    close $out
}

proc read_lines {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    return $lines
}

# no step after their placement may resize, move, remove or reconnect a spare
proc check_spares {name} {
    if {![file exists $::build/spares.txt]} {
        return
    }
    write_spare_state $::build/spares_$name.txt
    set reference [read_lines $::build/spares.txt]
    set state [read_lines $::build/spares_$name.txt]
    set changed 0
    foreach line $state {
        if {$line ni $reference} {
            incr changed
        }
    }
    if {$changed > 0 || [llength $state] != [llength $reference]} {
        error "spares: $changed of [llength $reference] spares changed since placement, see $::build/spares_$name.txt"
    }
    puts "spares: [llength $state] spares unchanged at $name"
}

proc save_stage {name} {
    check_spares $name
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# masters of one kind in the design
proc insts_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc um {value} {
    return [ord::microns_to_dbu $value]
}

proc dbu {value} {
    return [ord::dbu_to_microns $value]
}
