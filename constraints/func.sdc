# clk_core at 800 MHz (1250 ps), or at the period that the speed grade gives in CLOCK_PERIOD_PS:
# 1111 ps for the 900 MHz grade
set period 1250
if {[info exists ::env(CLOCK_PERIOD_PS)] && $::env(CLOCK_PERIOD_PS) ne ""} {
    set period $::env(CLOCK_PERIOD_PS)
}
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# the layout flow may set SCAN_EN_FREE to 1 to leave scan_en free, so that repair also
# sees the shift paths. Sign-off always holds it.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)
                        && ![info exists ::env(SIGNOFF_MODE)]}]
if {!$scan_en_free} {
    # scan_en is 0 in functional operation, which takes the scan multiplexers and the
    # clock gates' test enables out of timing. shift.sdc times the scan paths.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/environment.sdc

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# each port group's budget is a share of the period, in percent (560, 625, 500 and 440 ps
# at 800 MHz), rounded up to a thousandth of a ps
proc budget {share} {
    set period [uplevel 1 {set period}]
    expr {ceil($period * $share * 10.0) / 1000.0}
}

# decode
set_input_delay {*}$outside -min 0 [get_ports {dec?_valid dec?_op[*]}]
set_input_delay {*}$outside -max [budget 44.8] [get_ports {dec?_valid dec?_op[*]}]
set_output_delay {*}$outside -min 0 [get_ports dec_ready]
set_output_delay {*}$outside -max [budget 44.8] [get_ports dec_ready]

# issue ports, iss?_op straight from the payload SRAMs
set_output_delay {*}$outside -min 0 [get_ports iss*]
set_output_delay {*}$outside -max [budget 50.0] [get_ports iss*]

# result tags
set_input_delay {*}$outside -min 0 [get_ports {res?_valid res?_tag[*]}]
set_input_delay {*}$outside -max [budget 50.0] [get_ports {res?_valid res?_tag[*]}]

# retire
set_input_delay {*}$outside -min 0 [get_ports {ret?_valid ret?_tag[*]}]
set_input_delay {*}$outside -max [budget 40.0] [get_ports {ret?_valid ret?_tag[*]}]

# branch resolution
set_input_delay {*}$outside -min 0 [get_ports {br_valid br_mispredict br_ckpt[*]}]
set_input_delay {*}$outside -max [budget 44.8] [get_ports {br_valid br_mispredict br_ckpt[*]}]

# checkpoint release, half the period like every port without a budget of its own
set_output_delay {*}$outside -min 0 [get_ports {rel_valid rel_ckpt[*]}]
set_output_delay {*}$outside -max [budget 50.0] [get_ports {rel_valid rel_ckpt[*]}]

# error report
set_output_delay {*}$outside -min 0 [get_ports {err_report[*]}]
set_output_delay {*}$outside -max [budget 35.2] [get_ports {err_report[*]}]

# reset and scan, half the period
set_input_delay {*}$outside -min 0 [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$outside -max [budget 50.0] [get_ports {rst_n scan_en scan_in[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max [budget 50.0] [get_ports {scan_out[*]}]
