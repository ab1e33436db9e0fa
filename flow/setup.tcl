source $::env(FLOW_SETTINGS)
set_thread_count $thread_count

set build $::env(FLOW_BUILD)
file mkdir $build $build/reports

proc read_views {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    if {![info exists ::env(FAST_LIBS)]} {
        foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }

    # the SRAM views are typical only, so both corners read the same ones
    define_corners slow fast
    foreach lib [concat $::env(LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner fast $lib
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
