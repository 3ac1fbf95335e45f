source flow/common.tcl
load_clocked_stage 9_cts_repair $::env(FLOW_SDC)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_padding
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The first route is taken whatever its overflow, and repaired; the stage
# fails on any overflow that is left once the repaired cells are routed.
proc overflow {report} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [llength [regexp -all -inline {capacity:\d+ usage:\d+ congestion:[1-9]} $text]]
}

file mkdir $build/reports
set report $build/reports/congestion_route.rpt
file delete -force $report
global_route -allow_congestion -verbose -congestion_report_file $report
puts "global route: [overflow $report] gcell edges over capacity before repair"

# repair on the routes, which are then mended where cells moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_held_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete -force $report
global_route -end_incremental -congestion_report_file $report

# The repaired cells are routed again from scratch where the mended routes
# still overflow, since a full route balances the crowded gcells better. The
# bank gaps' mouths are left a track or two short by the default rounds, so
# this route gets four times as many.
set edges [overflow $report]
if {$edges > 0} {
  puts "global route: $edges gcell edges over capacity after the mended routes"
  file delete -force $report
  global_route -allow_congestion -congestion_iterations 200 -congestion_report_file $report
  set edges [overflow $report]
}
puts "global route: $edges gcell edges over capacity after repair"
if {$edges > 0} {
  write_db $build/10_global_route_overflow.odb
  error "global routing left $edges gcell edges over capacity"
}

# antennas, with a margin for what detailed routing adds
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/antenna_route.txt
check_placement
check_supplies

write_guides $build/10_global_route.guide
save_stage 10_global_route
