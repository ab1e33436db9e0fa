# spare islands on a uniform grid over the core, placed after the chains are stitched so that
# their flops stay out of scan. Gates and ties are fixed and don't-touch; the flops are only
# fixed, because the tree builder refuses a don't-touch sink.
set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set site_width [um 0.054]
set gap [expr {$spare_gap_sites * $site_width}]
set pin_band_top [expr {[$core yMin] + [um $spare_pin_band]}]

# row segments by height, and the fixed cells in them
set segments [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $segments]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc masters_of {kind} {
    set master [$::db findMaster [dict get $::spare_cells $kind]_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spares: no cell for $kind"
    }
    return $master
}

proc segment_at {y x0 x1} {
    if {![dict exists $::segments $y]} {
        return {}
    }
    foreach segment [dict get $::segments $y] {
        lassign $segment low high
        if {$low <= $x0 && $high >= $x1} {
            return $segment
        }
    }
    return {}
}

# first free, site-aligned x at or after x in the row at height y
proc free_x {y x width} {
    while {1} {
        lassign [segment_at $y $x [expr {$x + $width}]] low
        if {$low eq ""} {
            return {}
        }
        set x [expr {$low + int(ceil(double($x - $low) / $::site_width)) * $::site_width}]
        set blocked 0
        if {[dict exists $::taken $y]} {
            foreach span [dict get $::taken $y] {
                lassign $span left right
                if {$x < $right && $x + $width > $left} {
                    set x $right
                    set blocked 1
                }
            }
        }
        if {!$blocked && [segment_at $y $x [expr {$x + $width}]] ne ""} {
            return $x
        }
    }
}

# cells of one island by row: a tie-low first in each row, the tie-high in the last, the rest by
# width into the shortest row
set cells {}
dict for {kind count} $spare_mix {
    if {$kind ni {low high}} {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind $index [[masters_of $kind] getWidth]]
        }
    }
}
set cells [lsort -integer -decreasing -index 2 $cells]
set ties [dict get $spare_mix low]
if {$ties != $spare_island_rows} {
    error "spares: one tie-low for each of the $spare_island_rows rows of an island"
}
set rows {}
set widths {}
for {set row 0} {$row < $spare_island_rows} {incr row} {
    set first [list [list low $row [[masters_of low] getWidth]]]
    if {$row == $spare_island_rows - 1} {
        for {set index 0} {$index < [dict get $spare_mix high]} {incr index} {
            lappend first [list high $index [[masters_of high] getWidth]]
        }
    }
    lappend rows $first
    lappend widths [tcl::mathop::+ {*}[lmap cell $first {expr {[lindex $cell 2] + $gap}}]]
}
foreach cell $cells {
    set shortest [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset rows $shortest [concat [lindex $rows $shortest] [list $cell]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [lindex $cell 2] + $gap}]
}
set island_width [tcl::mathfunc::max {*}$widths]

# one island's places, or nothing if a row of it meets an SRAM, the core's edge or the pin band
proc island_places {x0 row_index} {
    set places {}
    for {set row 0} {$row < $::spare_island_rows} {incr row} {
        set y [lindex $::row_ys [expr {$row_index + $row}]]
        if {$y eq "" || $y < $::pin_band_top} {
            return {}
        }
        set x $x0
        foreach cell [lindex $::rows $row] {
            set width [lindex $cell 2]
            set x [free_x $y $x $width]
            if {$x eq "" || $x + $width > $x0 + $::island_width + [um $::spare_slide_limit]} {
                return {}
            }
            lappend places [list {*}$cell $x $y $row]
            set x [expr {$x + $width + $::gap}]
        }
    }
    return $places
}

# the nearest clear place to the grid point, trying rows and sites outwards
proc find_island {cx cy} {
    set row_centre [expr {int(round(double($cy - [lindex $::row_ys 0]) / $::row_height - $::spare_island_rows / 2.0))}]
    set x_centre [expr {$cx - $::island_width / 2}]
    set best {}
    set best_cost {}
    for {set dy 0} {$dy <= $::spare_search_rows} {incr dy} {
        foreach row_index [lsort -unique [list [expr {$row_centre - $dy}] [expr {$row_centre + $dy}]]] {
            if {$row_index < 0} {
                continue
            }
            for {set dx 0} {$dx <= [um $::spare_search_width]} {incr dx [um 0.54]} {
                foreach x0 [lsort -unique [list [expr {$x_centre - $dx}] [expr {$x_centre + $dx}]]] {
                    set cost [expr {abs($x0 - $x_centre) + $dy * $::row_height}]
                    if {$best_cost ne "" && $cost >= $best_cost} {
                        continue
                    }
                    set places [island_places $x0 $row_index]
                    if {$places ne ""} {
                        set best $places
                        set best_cost $cost
                    }
                }
            }
        }
    }
    return $best
}

# clock sinks join the port's net, which the tree builder starts from
set clock_net [[$block findBTerm clk_core] getNet]
set pitch_x [expr {double([$core dx]) / $spare_columns}]
set pitch_y [expr {double([$core dy]) / $spare_rows}]
set placed 0
set report [open $build/reports/spares_islands.txt w]
puts $report "# island centre_x centre_y x_min y_min x_max y_max (um)"
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set grid_row 0} {$grid_row < $spare_rows} {incr grid_row} {
        set cx [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set cy [expr {int([$core yMin] + ($grid_row + 0.5) * $pitch_y)}]
        set places [find_island $cx $cy]
        if {$places eq ""} {
            error "spares: no clear place near ([dbu $cx], [dbu $cy])"
        }
        set island "spare_c${column}_r${grid_row}"
        set ties {}
        set box {}
        set members {}
        foreach place $places {
            lassign $place kind index width x y row
            set inst [odb::dbInst_create $block [masters_of $kind] "${island}_${kind}_$index"]
            $inst setOrient [lindex [segment_at $y $x [expr {$x + $width}]] 2]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width}]]
            set inst_box [$inst getBBox]
            set box [expr {$box eq "" ? [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]] : \
                [list [expr {min([lindex $box 0], [$inst_box xMin])}] [expr {min([lindex $box 1], [$inst_box yMin])}] \
                      [expr {max([lindex $box 2], [$inst_box xMax])}] [expr {max([lindex $box 3], [$inst_box yMax])}]]}]
            incr placed

            if {$kind eq "low"} {
                set net [odb::dbNet_create $block "${island}_zero_$row"]
                [$inst findITerm L] connect $net
                dict set ties $row $net
            }
            lappend members [list $inst $row $kind]
        }

        # inputs on their row's tie, the flops' clocks on the tree
        foreach member $members {
            lassign $member inst row kind
            foreach pin [$inst getITerms] {
                if {![$pin isInputSignal]} {
                    continue
                }
                if {[[$pin getMTerm] getName] eq "CLK"} {
                    $pin connect $clock_net
                } else {
                    $pin connect [dict get $ties $row]
                }
            }
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        dict for {row net} $ties {
            $net setDoNotTouch 1
        }
        puts $report [format "%s %.2f %.2f %.2f %.2f %.2f %.2f" $island [dbu $cx] [dbu $cy] {*}[lmap value $box {dbu $value}]]
    }
}
close $report

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_spare_state $build/spares.txt
puts "spares: $placed cells in [expr {$spare_columns * $spare_rows}] islands, island width [format %.2f [dbu $island_width]] um"
