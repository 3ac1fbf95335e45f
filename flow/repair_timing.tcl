source flow/common.tcl
set mode $::env(FLOW_REPAIR_MODE)
set stage $::env(FLOW_REPAIR_TO)
load_clocked_stage $::env(FLOW_REPAIR_FROM) $::env([expr {$mode eq "func" ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}])

set_padding

# Setup is repaired in the functional mode alone: shift has a 50 ns cycle, and
# a repair there would give the functional paths' slack away for area.
# test_mode and scan_en are held in the functional mode, and their nets are
# repaired too, since they switch in shift.
if {$mode eq "func"} {
  repair_held_design
  repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

check_supplies
save_stage $stage
