# scan_en reaches every scan flop and clock gate. placement strings its buffers in chains
# up to ten deep, so they are taken out and the loads get a tree by location.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# the tree grows from the port buffer
set root $scan_enable
set first [lindex [$scan_enable getITerms] 0]
if {[llength [$scan_enable getITerms]] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
    set root [[[$first getInst] findITerm Y] getNet]
}

# loads behind the placement's buffers and inverters
set loads {}
set strung {}
set pending [list $root 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            lappend strung $inst
            lappend pending [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
        } elseif {$inverted} {
            error "[$inst getName] takes scan_en inverted"
        } else {
            lappend loads $pin
        }
    }
}

foreach inst $strung {
    set net [[$inst findITerm Y] getNet]
    foreach pin [$net getITerms] {
        $pin disconnect
    }
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
}
foreach pin $loads {
    $pin connect $root
}
puts "scan tree: [llength $strung] placement buffers removed, [llength $loads] loads"

# halve a group along its longer side until it fits one buffer
proc split_loads {loads size} {
    if {[llength $loads] <= $size} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
        [split_loads [lrange $sorted $half end] $size]]
}

set buffer $scan_tree_leaf_buffer
set levels 0
while {1} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets [$root getName]]] {
        if {[get_property $pin direction] eq "input"} {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
            lappend loads [list $pin $x $y]
        }
    }
    if {[llength $loads] <= $scan_tree_fanout} {
        break
    }
    foreach group [split_loads $loads $scan_tree_fanout] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
        insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {lindex $load 0}] \
            -location [list [dbu $x] [dbu $y]] -buffer_name scan_en_tree -net_name scan_en_tree
    }
    set buffer $scan_tree_buffer
    incr levels
}
puts "scan tree: $levels levels below [$root getName]"
