# chains by location: the die is cut into equal stripes west to east, each walked up its west half and down its east half
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
    error "$count flops for $scan_chains chains"
}

proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

set order [open $build/scan_chains_place.txt w]
puts $order "# chain length inverted scan_in scan_out, then the flops from scan_in on"
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    set chain_flops [lmap flop [concat $up $down] {lindex $flop 0}]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan ports for chain $chain"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $chain_flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # the port was tied low until now
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        foreach pin [$tied getITerms] {
            set driver [$pin getInst]
            if {[string match TIE* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            } else {
                error "scan_out\[$chain\] is driven by [$driver getName]"
            }
        }
        $scan_out disconnect
        odb::dbNet_destroy $tied
    }
    $scan_out connect $net

    set length [llength $chain_flops]
    puts $order "chain $chain $length [expr {$length % 2}] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $chain_flops {
        puts $order "  [string map {\\ {}} [$inst getName]]"
    }
}
close $order
puts "scan stitch: $count flops in $scan_chains chains"
