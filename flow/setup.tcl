source $::env(FLOW_SETTINGS)
set_thread_count $thread_count

set build $::env(FLOW_BUILD)
file mkdir $build $build/reports

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

proc read_constraints {} {
    source $::env(RC_FILE)
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_dont_use $::dont_use
}

proc load_stage {name} {
    read_views
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name} {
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
