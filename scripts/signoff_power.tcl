# workload power at the slow corner, from the sign-off's layout, slow parasitics and workload activity
set signoff [file normalize $::env(POWER_SIGNOFF)]

# the slow libraries of the sign-off's func SS session, with the SRAMs' 1 mW views of its power session
namespace eval ::so {}
set setup [open $signoff/timing/func/SS/sta.tcl]
while {[gets $setup line] >= 0} {
    if {[regexp {^set ::so::(here|libs) } $line]} {
        eval $line
    }
}
close $setup
set moved [list [file dirname [file dirname [file dirname $::so::here]]] $signoff]
foreach lib $::so::libs {
    if {![regexp {fakeram|fakeregfile} $lib]} {
        read_liberty [string map $moved $lib]
    }
}
foreach lib [glob $signoff/power/macro*.lib] {
    read_liberty $lib
}
read_db $signoff/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $signoff/parasitics/SS.spef] 1]
read_spef $signoff/parasitics/SS.spef
sta::set_path_divider /

source $signoff/power/ports.sdc
source $signoff/activity/activity.tcl
report_power -digits 4 > $::env(POWER_OUT)
