# scan_en at the scan-enable pins and the clock gates' test enables, in shift mode at one corner
source $::env(FLOW_SETTINGS)
set_thread_count $thread_count
set corner $::env(REPORT_CORNER)
set build $::env(FLOW_BUILD)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(REPORT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
source $::env(RC_FILE)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
read_spef $::env(REPORT_SPEF)

# scan_en itself stops at every load of its tree
set groups [dict create scan_enable {} test_enable {}]
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -hierarchical */SE]] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getMTerm] getName] ne "SE"} {
        continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master]} {
        dict lappend groups scan_enable $pin
    } elseif {[string match ICG* $master]} {
        dict lappend groups test_enable $pin
    }
}

set out [open $::env(REPORT_FILE) w]
puts $out "group pins latest_ps earliest_ps setup_slack_ps hold_slack_ps"
dict for {group pins} $groups {
    if {[llength $pins] == 0} {
        error "no $group pins"
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max}]]
    set earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min}]]
    set setup [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_max}]]
    set hold [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]]
    puts $out [format "%s %d %.1f %.1f %.1f %.1f" $group [llength $pins] $latest $earliest $setup $hold]
}

# whole shift mode, for the same record
foreach side {max min} {
    with_output_to_variable worst [list report_worst_slack -$side -digits 1]
    puts $out [string trim $worst]
}
close $out

report_checks -from [get_ports scan_en] -path_delay max -digits 1 -fields {slew capacitance fanout} \
    > [file rootname $::env(REPORT_FILE)]_setup.txt
report_checks -from [get_ports scan_en] -path_delay min -digits 1 -fields {slew capacitance fanout} \
    > [file rootname $::env(REPORT_FILE)]_hold.txt
