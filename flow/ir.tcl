source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place
estimate_parasitics -placement

# activity of the workload run where a dump is given, else a flat rate on the inputs
if {[info exists ::env(VCD)]} {
    read_vcd -scope $::env(VCD_SCOPE) $::env(VCD)
    set report $build/reports/ir_workload
} else {
    set_power_activity -input -activity $input_activity
    set report $build/reports/ir
}

# the SRAM views carry no power, so each is given the 1 mW of the specification
foreach inst [insts_of fake*] {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0

# the solver feeds each net at its block pins, which are the M7 ends alone
proc drop_report {report} {
    report_power
    if {[info exists ::env(VCD)]} {
        report_activity_annotation
    }
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -voltage_file ${report}_$net.csv
    }
}
tee -file $report.txt [list drop_report $report]
