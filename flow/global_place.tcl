source flow/common.tcl
load_stage 4_pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_padding

set timing_driven [expr {$place_timing_driven ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area

# the stage fails here rather than carry a fault into the layout
check_macros
check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_unmatched

save_stage 5_global_place
write_verilog $build/5_global_place.v
