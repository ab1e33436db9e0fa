# the built views must load in the layout tools as they stand

read_lef $::env(TECH_LEF)
foreach lef $::env(OTHER_LEFS) {
    read_lef $lef
}
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}

set tech [ord::get_db_tech]
set stack {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend stack [$layer getName]
    }
}
puts "stack: $stack"
foreach name {V7 M8 V8 M9} {
    if {[$tech findLayer $name] ne "NULL"} {
        error "$name is still in the stack"
    }
}

foreach master {fakeram_32x46 fakeregfile_32x46} {
    set lef_pins {}
    foreach pin [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$pin getSigType] ni {POWER GROUND}} {
            lappend lef_pins [$pin getName]
        }
    }
    set lib_pins {}
    foreach pin [get_lib_pins $master/*] {
        lappend lib_pins [get_name $pin]
    }
    set missing {}
    foreach pin $lef_pins {
        if {$pin ni $lib_pins} {
            lappend missing $pin
        }
    }
    if {[llength $missing]} {
        error "$master: the Liberty copy lacks [llength $missing] of the LEF's pins, such as [lindex $missing 0]"
    }
    puts "$master: [llength $lef_pins] pins in both views"
}
