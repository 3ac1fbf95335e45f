source flow/common.tcl
load_stage 4_pdn

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_padding

# One tie cell a load. Synthesis drives every constant of the design from one
# tie cell a polarity, and the placement's repair then buffers that net across
# the die with inverters, whose slews the flow's timer leaves at zero on a
# constant net while sign-off's does not.
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
foreach port {LO HI} {
  repair_tie_fanout $tie_library/$tie_cell/$port
}

set timing_driven {}
if {$place_timing_driven} {
  set timing_driven [list -timing_driven -keep_resize_below_overflow $place_keep_resize]
}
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
