source [file join [file dirname [info script]] setup.tcl]
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, M7 over the full height
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between M6 and M7 at the default cut pitch break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $via67_cut_pitch $via67_cut_pitch]

# SRAMs: M5 straps across their M4 rails
define_pdn_grid -name sram -macro -cells {fakeram_32x46 fakeregfile_32x46} -voltage_domains CORE \
    -halo [list $macro_pin_halo 0 $macro_pin_halo 0]
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -dont_add_pins

# supply pins: both ends of every M7 strap, on the north and south edges
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set die_top [[$block getDieArea] yMax]
set pin_length [um $supply_pin_length]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set ends 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $m7 || [$box isVia]} {
                continue
            }
            set x0 [$box xMin]
            set x1 [$box xMax]
            foreach {y0 y1} [list [$box yMin] [expr {[$box yMin] + $pin_length}] [expr {[$box yMax] - $pin_length}] [$box yMax]] {
                set pin [odb::dbBPin_create $bterm]
                $pin setPlacementStatus FIRM
                odb::dbBox_create $pin $m7 $x0 $y0 $x1 $y1
            }
            incr ends 2
        }
    }
    puts "$net_name: $ends pins on M7"
}

# share of tracks that the straps take, a VDD and a VSS strap a pitch
set report [open $build/reports/pdn_tracks.txt w]
foreach {layer width pitch} [list M5 $m5_width $m5_pitch M6 $m6_width $m6_pitch M7 $m7_width $m7_pitch] {
    set layer_pitch [dbu [[$tech findLayer $layer] getPitch]]
    set blocked [expr {2 * (ceil($width / $layer_pitch) + 1)}]
    puts $report [format "%s straps %.3f um every %.2f um: %.1f%% of tracks" $layer $width $pitch [expr {100.0 * $blocked * $layer_pitch / $pitch}]]
}
close $report

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
save_stage 2_pdn
