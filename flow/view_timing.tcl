# the block's timing view alone, with the sign-off's port delays and drivers, worst slack of each port group
source $::env(FLOW_SETTINGS)
set_thread_count $thread_count
set out $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)

# the cells for the sign-off's port drivers, then the view
foreach lib $::env(VIEW_CELL_LIBS) {
    read_liberty $lib
}
read_liberty $::env(VIEW_LIB)
read_verilog $out/isu_view.v
link_design isu_view

# clk_core at the sign-off session's period
source $out/clock_$corner.tcl
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# the view carries its insertion as clock tree path arcs, which only a propagated clock reads
set_propagated_clock [get_clocks clk_core]
set_load 10 [all_outputs]
source $out/delays_$corner.tcl

set side [expr {$corner eq "SS" ? "max" : "min"}]
set groups {dec_ready dec iss res ret br rel err rst_n scan_en scan_in scan_out}
set table [open $out/view_$corner.tsv w]
foreach group $groups {
    set ports [get_ports $group*]
    if {$group eq "dec"} {
        set ports [get_ports {dec?_*}]
    }
    set inputs [lsearch -all -inline [lmap port $ports {expr {[get_property $port direction] eq "input" ? $port : ""}}] ?*]
    set outputs [lsearch -all -inline [lmap port $ports {expr {[get_property $port direction] eq "output" ? $port : ""}}] ?*]
    set paths {}
    if {[llength $inputs]} {
        set paths [find_timing_paths -from $inputs -path_delay $side -group_path_count 1]
    } elseif {[llength $outputs]} {
        set paths [find_timing_paths -to $outputs -path_delay $side -group_path_count 1]
    }
    set slack none
    if {[llength $paths]} {
        set slack [format %+.1f [get_property [lindex $paths 0] slack]]
    }
    puts $table "$group\t$slack"
}
close $table
