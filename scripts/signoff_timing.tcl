set out $::env(TIMING_OUT)
set paths [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 10}]
file mkdir $out

# libraries, database, parasitics, SDC and variables of one mode and corner, as the sign-off's own
# session names them. Its paths are moved to where the sign-off folder now lies.
namespace eval ::so {}
set setup [open $::env(TIMING_SETUP)]
while {[gets $setup line] >= 0} {
    if {[regexp {^set ::so::(here|root|odb|libs|spef|sdc|vars) } $line]} {
        eval $line
    }
}
close $setup
set moved [list [file dirname [file dirname [file dirname $::so::here]]] [file normalize $::env(TIMING_SIGNOFF)]]
set libs [lmap lib $::so::libs { string map $moved $lib }]
set spef [string map $moved $::so::spef]

foreach lib $libs {
    read_liberty $lib
}
read_db [string map $moved $::so::odb]
read_spef $spef

foreach {name value} $::so::vars {
    set ::env($name) $value
    set ::$name $value
}
set ::clock_tree_built 1
set here [pwd]
cd $::so::root
foreach sdc $::so::sdc {
    source $sdc
}
cd $here
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the SDC's arrival lookups leave each net's reduced model behind, which its loads no longer reach
read_spef $spef

set_cmd_units -time ps -capacitance fF
set facts [open $out/summary.tsv.new w]

# worst paths
foreach {side file} {max setup min hold} {
    report_checks -path_delay $side -group_path_count $paths -endpoint_path_count 1 \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/$file.rpt
    puts $facts [join [list worst $file [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]] \t]
    puts $facts [join [list tns $file [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]] \t]
}

# worst slack of each port group, from its inputs or to its outputs
proc group_slack {ports side} {
    set inputs [get_ports -quiet [lmap port $ports { if {[get_property $port direction] ne "input"} continue; set port }]]
    set outputs [get_ports -quiet [lmap port $ports { if {[get_property $port direction] ne "output"} continue; set port }]]
    set found {}
    if {[llength $inputs]} {
        lappend found {*}[find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
    }
    if {[llength $outputs]} {
        lappend found {*}[find_timing_paths -to $outputs -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach path $found {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
set port_groups {
    dec {dec?_*} dec_ready dec_ready iss iss* res res* ret ret* br br_* rel rel_* err err_*
    rst_n rst_n scan_en scan_en scan_in scan_in* scan_out scan_out*
}
foreach {group patterns} $port_groups {
    set ports [get_ports -quiet $patterns]
    set constant 0
    foreach port $ports {
        puts $facts [join [list member $group [get_full_name $port] [get_property $port direction]] \t]
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
            incr constant
        }
    }
    set slacks [lmap side {max min} {
        set slack [group_slack $ports $side]
        expr {$slack eq "" ? "none" : [format %.1f $slack]}
    }]
    puts $facts [join [list port $group [llength $ports] $constant {*}$slacks] \t]
}

# clock latency at each rising-edge clock pin, midway between early and late as the port budgets count it
proc latency {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return ""
    }
    return [list $early $late]
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "sram" : "register"}]
        set times [latency $pin]
        if {$times ne ""} {
            puts $facts [join [list latency $name $kind [get_full_name $pin] {*}$times] \t]
        }
    }
}
close $facts
file rename -force $out/summary.tsv.new $out/summary.tsv
