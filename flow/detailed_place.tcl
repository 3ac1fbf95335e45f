source flow/common.tcl
load_stage 6_spares

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
set_padding
source flow/fanout_tree.tcl
estimate_parasitics -placement

# scan_en is held by case analysis in the functional constraints, and would
# otherwise keep all its loads on one driver
repair_held_design
global_connect
detailed_placement
improve_placement

# Legalising round the padded cells moves some of the new buffers far from
# their nets, so the nets are repaired once more where they stand.
estimate_parasitics -placement
repair_held_design
detailed_placement
check_placement -verbose

check_macros
check_supplies
check_unconstrained
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement
report_design_area

save_stage 7_detailed_place
write_verilog $build/7_detailed_place.v
