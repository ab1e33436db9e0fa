source [file join [file dirname [info script]] setup.tcl]
read_views
read_db $build/3_global_place.odb
source $::env(RC_FILE)
set_dont_use $dont_use

set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

# constraints: every object that an SDC line names must exist
proc read_all_sdc {} {
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
}
tee -variable sdc_log read_all_sdc
foreach line [split $sdc_log "\n"] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        fail "constraints: $line"
    }
}

# every endpoint timed, in each mode's constraints
estimate_parasitics -placement
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock}
foreach line [split $setup_log "\n"] {
    if {[string trim $line] ne ""} {
        fail "timing: $line"
    }
}

# macros inside the core, on the macro grid, apart, fixed and in a known orientation
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name $box]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name is turned [$inst getOrient]"
    }
    foreach {value grid} [list [$box xMin] $macro_grid_x [$box yMin] $macro_grid_y] {
        if {$value % [um $grid] != 0} {
            fail "macro $name at [dbu $value] is off the $grid um grid"
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name box
    foreach other [lrange $macros [expr {$i + 1}] end] {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros $name and $other_name overlap"
        }
    }
}
if {[llength $macros] != 14} {
    fail "[llength $macros] macros, not 14"
}

# every supply pin on its net, and each net one grid
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $want} {
            fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on $want"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "grid $net: $message"
    }
}

# scan chains: each runs from scan_in to scan_out through every SI once, as written in the chain file
set scan_enable [$block findNet scan_en]
proc from_scan_enable {net} {
    set inverted 0
    while {$net ne $::scan_enable} {
        set driver {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq {} || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
            return 0
        }
        set inverted [expr {$inverted ^ ($kind eq "INV")}]
        set net [[$driver findITerm A] getNet]
    }
    return [expr {!$inverted}]
}
set chains [open $build/scan_chains_place.txt]
set listed {}
foreach line [split [read $chains] "\n"] {
    if {[regexp {^chain (\d+) (\d+) } $line -> chain length]} {
        dict set listed $chain $length
    }
}
close $chains
set visited 0
dict for {chain length} $listed {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    while {1} {
        set next {}
        foreach pin [$net getITerms] {
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend next [$pin getInst]
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set inst [lindex $next 0]
        if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
            fail "scan: [$inst getName] has SE off scan_en"
        }
        incr count
        set net [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {[$out getNet] ne $net || $count != $length} {
        fail "scan: chain $chain runs through $count flops to [$net getName], not $length to scan_out\[$chain\]"
    }
    incr visited $count
}
# spare flops stay off the chains until an ECO takes one
set flops [llength [lsearch -all -inline -not [lmap inst [insts_of SDF*] {$inst getName}] spare_*]]
if {$visited != $flops || [dict size $listed] != $scan_chains} {
    fail "scan: [dict size $listed] chains hold $visited of $flops flops"
}

if {$failures} {
    puts "checks: $failures failed"
    exit 1
}
puts "checks: all passed"
