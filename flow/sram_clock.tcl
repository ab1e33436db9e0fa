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

set removed 0
set lifted 0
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
            incr lifted
        }
    }
}
puts "sram clocks: $removed buffers removed, gates lifted $lifted levels"
