# each SRAM takes its clock early, since every SRAM input needs 50 ps of hold and has over
# 140 ps of setup slack. The builder puts a lone buffer between each SRAM gate and its SRAM.
# It goes, the gate is sized up to drive the SRAM itself, and it moves up the tree by
# sram_gate_lift levels.
set block [ord::get_db_block]

proc clock_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "clock net [$net getName] has no driver"
}

proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
    regexp {\(clk_core \^\) r ([\d.]+):([\d.]+)} $text -> early late
    return [expr {($early + $late) / 2}]
}

# mean arrival at the loads of a buffer of the tree
proc load_arrival {inst} {
    set times {}
    foreach pin [[[$inst findITerm Y] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            lappend times [clock_arrival [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# the tree's arrivals as built, for the buffers that the lift leaves lighter
if {$tree_balance} {
    estimate_parasitics -placement
    set built [dict create]
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict set built [$inst getName] [load_arrival $inst]
        }
    }
}

set removed 0
set lifted 0
set lifted_gates [dict create]
set passed {}
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] {}]
foreach inst $macros {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }

        # the lone buffer behind the gate
        set net [$pin getNet]
        set driver [[clock_driver $net] getInst]
        if {[string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 2} {
            set gated [[$driver findITerm A] getNet]
            $pin disconnect
            [$driver findITerm A] disconnect
            [$driver findITerm Y] disconnect
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            $pin connect $gated
            set driver [[clock_driver $gated] getInst]
            incr removed
        }
        if {![string match ICG* [[$driver getMaster] getName]]} {
            error "[$inst getName]/[[$pin getMTerm] getName] is clocked by [$driver getName], not by its gate"
        }
        $driver swapMaster [[ord::get_db] findMaster $sram_gate_cell]

        # the gate moves to the input net of the buffers above it
        set gate_clock [$driver findITerm CLK]
        for {set level 0} {$level < $sram_gate_lift} {incr level} {
            set above [[clock_driver [$gate_clock getNet]] getInst]
            if {![string match BUF* [[$above getMaster] getName]]} {
                break
            }
            set upper [[$above findITerm A] getNet]
            $gate_clock disconnect
            $gate_clock connect $upper
            lappend passed [$above getName]
            incr lifted
        }
        if {$tree_balance} {
            dict lappend lifted_gates [[$gate_clock getNet] getName] $gate_clock
        }
    }
}
puts "sram clocks: $removed buffers removed, gates lifted $lifted levels"

# lifted gates land on trunk nets that the builder balanced without them, and slowed the
# registers below by up to 37 ps. Each such trunk buffer gets a twin beside it that drives
# the gates alone, at the same depth.
if {$tree_balance} {
    set twins 0
    dict for {name pins} $lifted_gates {
        set net [$block findNet $name]
        set trunk [[clock_driver $net] getInst]
        if {![string match BUF* [[$trunk getMaster] getName]]} {
            continue
        }
        set twin [odb::dbInst_create $block [$trunk getMaster] [$trunk getName]_sram]
        $twin setLocation {*}[$trunk getLocation]
        $twin setPlacementStatus PLACED
        set twin_net [odb::dbNet_create $block ${name}_sram]
        $twin_net setSigType CLOCK
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            $twin_net setNonDefaultRule $rule
        }
        [$twin findITerm A] connect [[$trunk findITerm A] getNet]
        [$twin findITerm Y] connect $twin_net
        foreach pin $pins {
            $pin disconnect
            $pin connect $twin_net
        }
        incr twins
    }
    puts "sram clocks: $twins trunk buffers twinned for the lifted gates"

    # a buffer that drove nothing but the gates that climbed past it is left without a load: it
    # goes, and so does a buffer passed above it that then drives nothing
    set dropped 0
    set pruning 1
    while {$pruning} {
        set pruning 0
        foreach name [lsort -unique $passed] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            set loads 0
            if {$out ne "NULL"} {
                foreach pin [$out getITerms] {
                    if {[$pin isInputSignal]} {
                        incr loads
                    }
                }
            }
            if {$loads == 0} {
                [$inst findITerm A] disconnect
                [$inst findITerm Y] disconnect
                odb::dbInst_destroy $inst
                if {$out ne "NULL"} {
                    odb::dbNet_destroy $out
                }
                incr dropped
                set pruning 1
            }
        }
    }
    set passed [lmap name $passed {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
    puts "sram clocks: $dropped buffers left without a load removed"

    # the buffers that the gates climbed past lost loads and run early: each takes the size
    # from the tree's list that comes nearest its arrival as built
    estimate_parasitics -placement
    set resized 0
    foreach name [lsort -unique $passed] {
        set inst [$block findInst $name]
        set first [$inst getMaster]
        set best $first
        set best_gap [expr {abs([load_arrival $inst] - [dict get $built $name])}]
        foreach size $cts_buffers {
            $inst swapMaster [[ord::get_db] findMaster $size]
            set gap [expr {abs([load_arrival $inst] - [dict get $built $name])}]
            if {$gap < $best_gap} {
                set best [$inst getMaster]
                set best_gap $gap
            }
        }
        $inst swapMaster $best
        if {$best ne $first} {
            incr resized
        }
    }
    puts "sram clocks: [llength [lsort -unique $passed]] buffers below the lifted gates, $resized resized"
}
