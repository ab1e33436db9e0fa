# chains again after the tree, in the order of its leaves, so that most scan hops stay on one leaf net
# and see no skew. Leaves are cut into stripes west to east by flop count, and each stripe is walked
# up its west half and down its east half, so that both ends of a chain lie near the south edge.
set block [ord::get_db_block]

proc flop_xy {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by leaf net
set leaves [dict create]
set count 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[flop_xy $inst]]
    incr count
}

set centres {}
dict for {leaf flops} $leaves {
    set x [expr {[tcl::mathop::+ 0 {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
    set y [expr {[tcl::mathop::+ 0 {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]
    lappend centres [list $leaf $x $y [llength $flops]]
}
set centres [lsort -integer -index 1 $centres]

# stripes of about count / chains flops
set stripes {}
set stripe {}
set taken 0
foreach centre $centres {
    lappend stripe $centre
    incr taken [lindex $centre 3]
    if {$taken >= ([llength $stripes] + 1) * $count / $scan_chains && [llength $stripes] < $scan_chains - 1} {
        lappend stripes $stripe
        set stripe {}
    }
}
lappend stripes $stripe

set order {}
foreach stripe $stripes {
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    foreach centre $up {
        foreach flop [lsort -integer -index 2 [dict get $leaves [lindex $centre 0]]] {
            lappend order [lindex $flop 0]
        }
    }
    foreach centre $down {
        foreach flop [lsort -integer -decreasing -index 2 [dict get $leaves [lindex $centre 0]]] {
            lappend order [lindex $flop 0]
        }
    }
}

# the net that a flop's QN drives, made if it has none
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

# the chain's port buffers stay: the first flop hangs on the input buffer's output,
# the output buffer on the last flop's QN
proc port_buffer {port_name} {
    set net [[$::block findBTerm $port_name] getNet]
    set pins [$net getITerms]
    set buffer [[lindex $pins 0] getInst]
    if {[llength $pins] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "$port_name has no port buffer of its own"
    }
    return $buffer
}

foreach inst $order {
    [$inst findITerm SI] disconnect
}

set file [open $build/scan_chains.txt w]
puts $file "# chain length inverted scan_in scan_out, then the flops from scan_in on"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set chain_flops [lrange $order $first $last]

    set net [[[port_buffer "scan_in\[$chain\]"] findITerm Y] getNet]
    foreach inst $chain_flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set output_pin [[port_buffer "scan_out\[$chain\]"] findITerm A]
    $output_pin disconnect
    $output_pin connect $net

    set length [llength $chain_flops]
    puts $file "chain $chain $length [expr {$length % 2}] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $chain_flops {
        puts $file "  [string map {\\ {}} [$inst getName]]"
    }
}
close $file

# buffers that drove only old scan hops, and flop outputs that now drive nothing
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] != 1 || ![[lindex $pins 0] isOutputSignal]} {
            continue
        }
        set driver [[lindex $pins 0] getInst]
        set master [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB|INV)} $master]} {
            [lindex $pins 0] disconnect
            odb::dbNet_destroy $net
            odb::dbInst_destroy $driver
            incr removed
            set changed 1
        } elseif {[string match SDF* $master]} {
            [lindex $pins 0] disconnect
            odb::dbNet_destroy $net
        }
    }
}
puts "scan reorder: $count flops on [dict size $leaves] leaf nets, $removed idle buffers removed"
