source [file join [file dirname [info script]] setup.tcl]
load_stage 4_place
estimate_parasitics -placement

# the specification takes each SRAM at 1 mW; logic at a toggle rate of 0.1 on the inputs until a workload exists
foreach inst [insts_of fake*] {
    set_pdnsim_inst_power -inst [$inst getName] -power $sram_power
}
set_power_activity -input -activity $input_activity
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0

proc drop_report {} {
    report_power
    foreach net {VDD VSS} {
        analyze_power_grid -net $net -fed_at_ports
    }
}
tee -file $build/reports/ir.txt drop_report
