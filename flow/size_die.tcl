source [file join [file dirname [info script]] setup.tcl]
read_views
read_verilog $::env(NETLIST)
link_design isu

# flops count at their scan twin's size, since the swap follows the floorplan
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge size flavour]} {
        set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour]
    }
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# core (2h - 2m)(h - 2m) = area, die width twice its height, height on the macro grid
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set margin [expr {2 * $core_margin}]
set b [expr {-3.0 * $margin}]
set c [expr {$margin * $margin - $core_area}]
set height [expr {(-$b + sqrt($b * $b - 8.0 * $c)) / 4.0}]
set height [expr {ceil($height / $macro_grid_y) * $macro_grid_y}]
set width [expr {2 * $height}]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2: die %.2f x %.2f um" \
    $cell_area $macro_area $core_area $width $height]

set file [open $::env(FLOW_SETTINGS)]
set text [read $file]
close $file
regsub -line {^set die_width .*$} $text "set die_width [format %.2f $width]" text
regsub -line {^set die_height .*$} $text "set die_height [format %.2f $height]" text
set file [open $::env(FLOW_SETTINGS) w]
puts -nonewline $file $text
close $file
