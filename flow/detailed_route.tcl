source flow/common.tcl
load_clocked_stage 10_global_route $::env(FLOW_SDC)

file mkdir $build/reports
set violations $build/reports/drc_route.rpt
route_in_detail $violations

# A net rerouted by the router can break an antenna rule again, so the check
# is repeated until it is clean, with a diode and a route each time.
for {set round 0} {$round < 3 && [check_antennas -report_file $build/reports/antenna_detail.txt] > 0} {incr round} {
  repair_antennas $diode_cell -ratio_margin $antenna_margin
  detailed_placement
  route_in_detail $violations
}

set handle [open $violations]
set markers [regexp -all {violation type:} [read $handle]]
close $handle
puts "detailed route: $markers violations"
check_placement
check_supplies
save_stage 11_detailed_route
