source [file join [file dirname [info script]] setup.tcl]

# spares are placed again after global placement
file delete $build/spares.txt
read_views
read_verilog $::env(NETLIST)
link_design isu
read_constraints

if {$die_width <= 0 || $die_height <= 0} {
    error "the die is not sized yet: run make die-size once and commit $::env(FLOW_SETTINGS)"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# routing tracks, as the kit's cells expect them
foreach {layer x_offset x_pitch y_offset y_pitch} {
    M1 0.009 0.036 0.009 0.036
    M3 0.009 0.036 0.009 0.036
    M4 0.009 0.036 0.012 0.048
    M5 0.012 0.048 0.012 0.048
    M6 0.012 0.048 0.016 0.064
    M7 0.016 0.064 0.016 0.064
} {
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 has seven tracks a row, on its own offsets
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [dbu [$core xMin]]
set core_y0 [dbu [$core yMin]]
set core_x1 [dbu [$core xMax]]
set core_y1 [dbu [$core yMax]]
set centre [expr {($core_x0 + $core_x1) / 2}]

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

# one column a queue, queue q above slot q
set column_width [snap [expr {($core_x1 - $core_x0) / 4}] $macro_grid_x]
proc column_x {q} {
    if {$q == 4} {
        return $::core_x1
    }
    return [expr {$::core_x0 + $q * $::column_width}]
}

# pin groups
set groups [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(dec|iss|res|ret)(\d)_} $name -> - slot]} {
        dict lappend groups slot$slot $name
    } elseif {$name in {clk_core rst_n dec_ready}} {
        dict lappend groups centre $name
    } elseif {[regexp {^(br_|rel_|err_report|scan_)} $name]} {
        dict lappend groups east $name
    } else {
        error "port $name belongs to no pin group"
    }
}

set east_width [expr {[llength [dict get $groups east]] * $misc_pin_pitch}]

# payload band: queue q's two payload SRAMs at its column's edges, pins facing the column.
# the east pin group cuts into column 3, so queue 3's high SRAM stops short of it.
set payload_y [expr {floor(($core_y0 + $edge_band) / $macro_grid_y) * $macro_grid_y}]
set payloads 0
foreach inst [insts_of fakeregfile_32x46] {
    set name [$inst getName]
    if {![regexp {g_queue\\?\[(\d)\\?\].*u_payload_(lo|hi)} $name -> q half]} {
        error "no queue and half in the name of SRAM $name"
    }
    set width [dbu [[$inst getMaster] getWidth]]
    if {$half eq "lo"} {
        place_macro -macro_name $name -location [list [column_x $q] $payload_y] -orientation MY -exact
    } else {
        set east [expr {min([column_x [expr {$q + 1}]], $core_x1 - $east_width)}]
        set x [expr {floor(($east - $width) / $macro_grid_x) * $macro_grid_x}]
        place_macro -macro_name $name -location [list $x $payload_y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
    incr payloads
}

# rename band: checkpoint SRAMs on the north edge, three each side of the centre, pins towards it
set checkpoints 0
foreach inst [insts_of fakeram_32x46] {
    set name [$inst getName]
    if {![regexp {g_word\\?\[(\d)\\?\]} $name -> word]} {
        error "no word index in the name of SRAM $name"
    }
    set master [$inst getMaster]
    set width [dbu [$master getWidth]]
    set height [dbu [$master getHeight]]
    set y [expr {floor(($core_y1 - $height) / $macro_grid_y) * $macro_grid_y}]
    set step [expr {$width + $checkpoint_gap}]
    if {$word < 3} {
        set x [expr {$centre - $checkpoint_centre_gap / 2 - $word * $step - $width}]
        set orientation MY
    } else {
        set x [expr {$centre + $checkpoint_centre_gap / 2 + ($word - 3) * $step}]
        set orientation R0
    }
    place_macro -macro_name $name -location [list [snap $x $macro_grid_x] $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    incr checkpoints
}
if {$payloads != 8 || $checkpoints != 6} {
    error "expected 8 payload and 6 checkpoint SRAMs, found $payloads and $checkpoints"
}

# rows around the macros, taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_pin_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# signal pins on the south edge, slot by slot
proc pin_rank {name} {
    set fields {clk_core rst_n dec_ready dec_valid dec_op iss_valid iss_op iss_dst_valid iss_dst iss_src1 iss_src2 iss_epoch iss_spec
                res_valid res_tag ret_valid ret_tag br_valid br_mispredict br_ckpt rel_valid rel_ckpt err_report scan_en scan_in scan_out}
    regexp {^([a-z_0-9]+?)(\d?)(_[a-z_0-9]+)?(\[(\d+)\])?$} $name -> stem index tail - bit
    set field [lsearch -exact $fields $stem$tail]
    if {$field < 0} {
        error "port $name has no place in the pin order"
    }
    if {$bit eq ""} {
        set bit 0
    }
    return [expr {$field * 1000 + $bit}]
}

proc place_group {names x0 x1} {
    set names [lsort -command {apply {{a b} {expr {[pin_rank $a] - [pin_rank $b]}}}} $names]
    set pitch [expr {($x1 - $x0) / [llength $names]}]
    set widths {M3 0.018 M5 0.024}
    set offsets {M3 0.009 M5 0.012}
    set grids {M3 0.036 M5 0.048}
    set index 0
    foreach name $names {
        set layer [lindex $::pin_layers [expr {$index % 2}]]
        set grid [dict get $grids $layer]
        set offset [dict get $offsets $layer]
        set x [expr {$x0 + ($index + 0.5) * $pitch}]
        set x [expr {$offset + round(($x - $offset) / $grid) * $grid}]
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$::pin_length / 2}]] \
            -pin_size [list [dict get $widths $layer] $::pin_length]
        incr index
    }
}

place_group [dict get $groups slot0] [column_x 0] [column_x 1]
place_group [dict get $groups slot1] [column_x 1] [expr {$centre - $centre_pin_span / 2}]
place_group [dict get $groups centre] [expr {$centre - $centre_pin_span / 2}] [expr {$centre + $centre_pin_span / 2}]
place_group [dict get $groups slot2] [expr {$centre + $centre_pin_span / 2}] [column_x 3]
place_group [dict get $groups slot3] [column_x 3] [expr {$core_x1 - $east_width}]
place_group [dict get $groups east] [expr {$core_x1 - $east_width}] $core_x1

source [file join [file dirname [info script]] scan_swap.tcl]

report_design_area
save_stage 1_floorplan
