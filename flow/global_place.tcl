source [file join [file dirname [info script]] setup.tcl]
load_stage 2_pdn

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $route_adjustment

global_placement -timing_driven -routability_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]
if {$spare_columns > 0} {
    source [file join [file dirname [info script]] spares.tcl]
}

report_design_area
save_stage 3_global_place
