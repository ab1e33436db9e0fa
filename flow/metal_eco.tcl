# metal-only ECO: gates of a change list go onto free spares, and only the nets whose pins
# changed are routed again. No cell is added, moved or removed, and the filler stays.
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
read_views
read_db $::env(ECO_START)
read_constraints

set build $::env(ECO_BUILD)
file mkdir $build/final $build/reports
set block [ord::get_db_block]

set_routing_layers -signal M2-M7 -clock M4-M7

# change list: "gate NAME KIND PIN=NET ...", "move INST/PIN NET", "group NAME [island=cC_rR] [pins]"
# and "avoid SPARE"; a group marked pins is placed by the existing pins that it joins alone;
# 0 and 1 are the island's ties, and SI=scan SE=scan put a flip-flop into the nearest chain link
set gates {}
set moves {}
set named_groups {}
set avoided {}
set by_pins {}
set pinned [dict create]
set group ""
set file [open $::env(ECO_LIST)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate {
            if {[llength $words] < 4} {
                error "eco: line $number: gate NAME KIND PIN=NET ..."
            }
            set pins {}
            foreach pair [lrange $words 3 end] {
                if {![regexp {^([^=]+)=(.+)$} $pair -> pin net]} {
                    error "eco: line $number: $pair is not PIN=NET"
                }
                dict set pins $pin $net
            }
            lappend gates [list [lindex $words 1] [lindex $words 2] $pins $group]
        }
        avoid {
            if {[llength $words] != 2} {
                error "eco: line $number: avoid SPARE"
            }
            lappend avoided [lindex $words 1]
        }
        group {
            if {[llength $words] < 2} {
                error "eco: line $number: group NAME \[island=cC_rR\] \[pins\]"
            }
            set group [lindex $words 1]
            if {$group in $named_groups} {
                error "eco: line $number: group $group given twice"
            }
            lappend named_groups $group
            foreach word [lrange $words 2 end] {
                if {[regexp {^island=(c\d+_r\d+)$} $word -> island]} {
                    dict set pinned $group spare_$island
                } elseif {$word eq "pins"} {
                    lappend by_pins $group
                } else {
                    error "eco: line $number: $word is neither island=cC_rR nor pins"
                }
            }
        }
        move {
            if {[llength $words] != 3 || ![regexp {^(.+)/([^/]+)$} [lindex $words 1] -> inst pin]} {
                error "eco: line $number: move INST/PIN NET"
            }
            lappend moves [list $inst $pin [lindex $words 2]]
        }
        default {
            error "eco: line $number: unknown change [lindex $words 0]"
        }
    }
}
close $file
if {[llength $gates] == 0 && [llength $moves] == 0} {
    error "eco: $::env(ECO_LIST) holds no change"
}

# free spares by island and kind: inputs on the island's ties and the output open
proc spare_kind {name} {
    if {![regexp {^(spare_c\d+_r\d+)_([a-z0-9]+)_\d+$} $name -> island kind]} {
        return {}
    }
    return [list $island $kind]
}
proc is_free {inst} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        set name [[$pin getMTerm] getName]
        if {[$pin isOutputSignal] && $net ne "NULL"} {
            return 0
        }
        if {[$pin isInputSignal] && $name ne "CLK" && ($net eq "NULL" || ![string match spare_*_zero_* [$net getName]])} {
            return 0
        }
    }
    return 1
}
set free [dict create]
set centres [dict create]
foreach inst [$block getInsts] {
    set found [spare_kind [$inst getName]]
    if {$found eq ""} {
        continue
    }
    lassign $found island kind
    set box [$inst getBBox]
    dict lappend centres $island [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$kind ni {low high} && [is_free $inst] && [$inst getName] ni $avoided} {
        dict lappend free $island/$kind $inst
    }
}
dict for {island points} $centres {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    dict set centres $island [list $x $y]
}

# every input of a gate is named, since an unnamed one would stay tied low
foreach gate $gates {
    lassign $gate name kind pins
    set sample [dict keys $free */$kind]
    if {$sample eq ""} {
        error "eco: gate $name: no free spare of kind $kind"
    }
    set master [[lindex [dict get $free [lindex $sample 0]] 0] getMaster]
    foreach mterm [$master getMTerms] {
        set pin [$mterm getName]
        if {[$mterm getSigType] in {POWER GROUND} || $pin eq "CLK"} {
            continue
        }
        if {![dict exists $pins $pin]} {
            error "eco: gate $name: pin $pin of $kind is not named"
        }
    }
    foreach pin [dict keys $pins] {
        if {[$master findMTerm $pin] eq "NULL" || $pin eq "CLK"} {
            error "eco: gate $name: $kind has no pin $pin to connect"
        }
    }
}

# a change list names one netlist's instances: a moved pin that this layout lacks stops the ECO here
foreach move $moves {
    lassign $move name load target
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $load] eq "NULL"} {
        error "eco: no pin $name/$load in this layout; the change list names another netlist's instances"
    }
}

# a group takes one island: the change list's groups, or else the gates joined by new nets
set existing [dict create]
foreach gate $gates {
    dict for {pin net} [lindex $gate 2] {
        if {$net ni {0 1 scan} && [$block findNet $net] ne "NULL"} {
            dict set existing $net 1
        }
    }
}
set group_of [dict create]
set groups 0
foreach gate $gates {
    lassign $gate name kind pins group
    if {$named_groups ne "" && $group eq ""} {
        error "eco: gate $name stands before the first group line"
    }
    dict set group_of $name [expr {$group ne "" ? $group : [incr groups]}]
}
set merged [expr {$named_groups eq ""}]
while {$merged} {
    set merged 0
    foreach first $gates {
        foreach second $gates {
            set a [dict get $group_of [lindex $first 0]]
            set b [dict get $group_of [lindex $second 0]]
            if {$a == $b} {
                continue
            }
            set shared 0
            foreach net [dict values [lindex $first 2]] {
                if {$net ni {0 1 scan} && ![dict exists $existing $net] && $net in [dict values [lindex $second 2]]} {
                    set shared 1
                }
            }
            if {$shared} {
                dict for {gate group} $group_of {
                    if {$group == $b} {
                        dict set group_of $gate $a
                    }
                }
                set merged 1
            }
        }
    }
}

# the centre of a group: the drivers of the existing nets that it reads, the loads of those that it
# drives, and the loads moved onto its new nets
proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set report [open $build/reports/eco_spares.txt w]
puts $report "# taken spares, one a line, then: gate kind island distance_um"
set taken {}
set mapping [dict create]
set order {}
foreach gate $gates {
    set group [dict get $group_of [lindex $gate 0]]
    if {$group ni $order} {
        lappend order $group
    }
}
set placed_at [dict create]
foreach group $order {
    set members [lmap gate $gates {expr {[dict get $group_of [lindex $gate 0]] eq $group ? $gate : [continue]}}]
    set points {}
    set need [dict create]
    foreach gate $members {
        lassign $gate name kind pins
        dict incr need $kind
        set master [[lindex [dict get $free [lindex [dict keys $free */$kind] 0]] 0] getMaster]
        dict for {pin net} $pins {
            set output [expr {[[$master findMTerm $pin] getIoType] eq "OUTPUT"}]
            if {[dict exists $existing $net]} {
                foreach iterm [[$block findNet $net] getITerms] {
                    if {[$iterm isOutputSignal] != $output} {
                        lappend points [pin_centre $iterm]
                    }
                }
            } elseif {$net ni {0 1 scan}} {
                foreach move $moves {
                    lassign $move inst load target
                    if {$target eq $net} {
                        lappend points [pin_centre [[$block findInst $inst] findITerm $load]]
                    }
                }
                dict for {other point} [expr {$group in $by_pins ? {} : $placed_at}] {
                    if {$net in [dict get $point nets]} {
                        lappend points [dict get $point centre]
                    }
                }
            }
        }
    }
    if {$points eq ""} {
        error "eco: gates [lmap gate $members {lindex $gate 0}] join no existing pin and no placed group"
    }
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

    # the nearest island with room for the whole group, or the island that the change list names
    set best {}
    dict for {island centre} $centres {
        if {[dict exists $pinned $group] && [dict get $pinned $group] ne $island} {
            continue
        }
        set room 1
        dict for {kind count} $need {
            if {![dict exists $free $island/$kind] || [llength [dict get $free $island/$kind]] < $count} {
                set room 0
            }
        }
        if {!$room} {
            continue
        }
        set distance [expr {abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $island $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no island holds gates [lmap gate $members {lindex $gate 0}]"
    }
    lassign $best island distance
    if {$distance > [um $eco_spare_reach] && ![dict exists $pinned $group]} {
        error "eco: the nearest island with room, $island, is [format %.1f [dbu $distance]] um away"
    }
    set nets {}
    foreach gate $members {
        lappend nets {*}[dict values [lindex $gate 2]]
    }
    dict set placed_at $group [dict create centre [dict get $centres $island] nets $nets]
    foreach gate $members {
        lassign $gate name kind
        set spares [dict get $free $island/$kind]
        set inst [lindex $spares 0]
        dict set free $island/$kind [lrange $spares 1 end]
        dict set mapping $name [list $inst $island]
        lappend taken [$inst getName]
        puts $report "[$inst getName]"
        puts $report "# $name $kind $island [format %.1f [dbu $distance]] group $group"
    }
}
close $report

# pins of every signal net, to find the nets whose wires must go
proc net_pins {} {
    set found [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set routed_pins [net_pins]

# 0 is the tie of the spare's own row, 1 the island's tie-high
proc tie_low {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            return [$iterm getNet]
        }
    }
    error "eco: [$inst getName] has no tied input"
}
proc tie_high {island} {
    set block [ord::get_db_block]
    set tie [$block findInst ${island}_high_0]
    set pin [$tie findITerm H]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${island}_one]
        $tie setDoNotTouch 0
        $pin connect $net
        $tie setDoNotTouch 1
    }
    return $net
}

# the edits: don't-touch comes off the taken spare and its ties first
foreach gate $gates {
    lassign $gate name kind pins
    lassign [dict get $mapping $name] inst island
    $inst setDoNotTouch 0
    set low [tie_low $inst]
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [string match spare_* [$net getName]]} {
            $net setDoNotTouch 0
        }
    }
    dict for {pin target} $pins {
        if {$target eq "scan"} {
            continue
        }
        if {$target in {0 1}} {
            set net [expr {$target ? [tie_high $island] : $low}]
            $net setDoNotTouch 0
        } else {
            set net [$block findNet $target]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $target]
            }
        }
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}
# a flip-flop with SI=scan goes into the chain link of the nearest flip-flop B on one of the shortest
# chains, so that the chains stay within one flip-flop of each other: it takes B's scan input and
# enable, and B's scan input moves to its output
set chain_of [dict create]
set file [open $::env(ECO_CHAINS)]
set index -1
foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
        incr index
    } elseif {[llength $words] == 1 && ![string match #* $line]} {
        dict set chain_of [lindex $words 0] $index
    }
}
close $file
set scan_link_reach 20
proc scan_buffer {point input output} {
    set best {}
    dict for {island centre} $::centres {
        if {![dict exists $::free $island/buf] || [llength [dict get $::free $island/buf]] == 0} {
            continue
        }
        set distance [expr {abs([lindex $centre 0] - [lindex $point 0]) + abs([lindex $centre 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $island $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no free buffer for the scan link $output"
    }
    lassign $best island distance
    set spares [dict get $::free $island/buf]
    set inst [lindex $spares 0]
    dict set ::free $island/buf [lrange $spares 1 end]
    $inst setDoNotTouch 0
    set pin [$inst findITerm A]
    [$pin getNet] setDoNotTouch 0
    $pin disconnect
    $pin connect $input
    set net [odb::dbNet_create [ord::get_db_block] $output]
    [$inst findITerm Y] connect $net
    set report [open $::build/reports/eco_spares.txt a]
    puts $report "[$inst getName]\n# $output buf $island [format %.1f [dbu $distance]] group scan"
    close $report
    return $net
}
set chain_length [dict create]
dict for {flop chain} $chain_of {
    dict incr chain_length $chain
}
set stitched {}
foreach gate $gates {
    lassign $gate name kind pins
    if {![dict exists $pins SI] || [dict get $pins SI] ne "scan"} {
        continue
    }
    if {![dict exists $pins SE] || [dict get $pins SE] ne "scan" || ![dict exists $pins QN]} {
        error "eco: gate $name: SI=scan needs SE=scan and a named QN"
    }
    set flop [lindex [dict get $mapping $name] 0]
    set origin [pin_centre [$flop findITerm CLK]]
    set shortest [tcl::mathfunc::min {*}[dict values $chain_length]]
    set best {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]
            || [$inst getName] in [lmap pair $stitched {lindex $pair 1}]} {
            continue
        }
        set si [[$inst findITerm SI] getNet]
        if {$si eq "NULL" || [string match spare_* [$si getName]]} {
            continue
        }
        set plain [string map {\\ {}} [$inst getName]]
        if {![dict exists $chain_of $plain] || [dict get $chain_length [dict get $chain_of $plain]] > $shortest} {
            continue
        }
        set point [pin_centre [$inst findITerm CLK]]
        set distance [expr {abs([lindex $point 0] - [lindex $origin 0]) + abs([lindex $point 1] - [lindex $origin 1])}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $inst $distance]
        }
    }
    if {$best eq ""} {
        error "eco: no chain link for $name"
    }
    lassign $best next distance
    set scan_in [[$next findITerm SI] getNet]
    set scan_out [$block findNet [dict get $pins QN]]

    # a long link gets a spare buffer beside each flip-flop, which drives the long wire in its place
    if {$distance > [um $scan_link_reach]} {
        set driver [lindex [lmap iterm [$scan_in getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set scan_in [scan_buffer [pin_centre $driver] $scan_in [dict get $pins QN]_scan_in]
        set scan_out [scan_buffer [pin_centre [$flop findITerm QN]] $scan_out [dict get $pins QN]_scan_out]
    }
    set iterm [$flop findITerm SI]
    $iterm disconnect
    $iterm connect $scan_in
    set iterm [$flop findITerm SE]
    $iterm disconnect
    $iterm connect [[$next findITerm SE] getNet]
    set iterm [$next findITerm SI]
    $iterm disconnect
    $iterm connect $scan_out
    set plain [string map {\\ {}} [$next getName]]
    dict incr chain_length [dict get $chain_of $plain]
    lappend stitched [list [$flop getName] $plain]
    puts "eco: $name ([$flop getName]) stitched ahead of $plain in chain [dict get $chain_of $plain],\
        [format %.1f [dbu $distance]] um"
}

# the chains with the stitched flip-flops, for the scan shift check
set chains {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "chain"} {
        lappend chains [list [lrange $words 4 5] {}]
    } elseif {[llength $words] == 1 && ![string match #* $line]} {
        set last [lindex $chains end]
        set flops [lindex $last 1]
        foreach pair $stitched {
            if {[lindex $pair 1] eq [lindex $words 0]} {
                lappend flops [lindex $pair 0]
            }
        }
        lappend flops [lindex $words 0]
        lset chains end 1 $flops
    }
}
close $file
set listed [concat {*}[lmap chain $chains {lindex $chain 1}]]
foreach pair $stitched {
    if {[lindex $pair 0] ni $listed} {
        error "eco: [lindex $pair 0] is stitched but not in the chain file"
    }
}
set file [open $build/scan_chains.txt w]
puts $file "# chain length inverted scan_in scan_out, then the flops from scan_in on"
set index 0
foreach chain $chains {
    lassign $chain ports flops
    set length [llength $flops]
    puts $file "chain $index $length [expr {$length % 2}] [join $ports]"
    foreach flop $flops {
        puts $file "  $flop"
    }
    incr index
}
close $file

foreach move $moves {
    lassign $move name load target
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $load] eq "NULL"} {
        error "eco: no pin $name/$load"
    }
    set net [$block findNet $target]
    if {$net eq "NULL"} {
        error "eco: move $name/$load: no net $target"
    }
    set iterm [$inst findITerm $load]
    $iterm disconnect
    $iterm connect $net
}
foreach net [$block getNets] {
    if {[string match spare_c*_r*_zero_* [$net getName]] || [string match spare_c*_r*_one [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# wires go from every net whose pins changed, ties included
set ripped {}
dict for {name pins} [net_pins] {
    if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq $pins} {
        continue
    }
    lappend ripped $name
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $build/eco_changed_nets.txt w]
puts $out [join $ripped \n]
close $out
write_def $build/eco_patched.def
puts "eco: [llength $gates] gates on spares, [llength $moves] pins moved, [llength $ripped] nets to route: $ripped"
