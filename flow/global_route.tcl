source flow/common.tcl
load_clocked_stage 9_cts_repair $::env(FLOW_SDC)

# The functional constraints define no scan_clk, so its branches would be
# routed as signals on every layer. A clock on its pin, which reaches no
# register past the root multiplexers in this mode, keeps them to the clock
# layers.
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]

set_padding
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The first route is taken whatever its overflow, and repaired; the stage
# fails on any gcell edge that is left short of tracks once the repaired cells
# are routed. The report gives each edge's capacity less the reserve of its
# layer's adjustment, so an edge over that capacity but within its tracks
# only leaves detailed routing less room there, and is counted apart.
proc overflow {report {short 0}} {
  if {![file exists $report]} {
    return 0
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set reserve [tcl::mathfunc::min {*}[dict values $::route_adjustments]]
  set count 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+) congestion:[1-9]} $text] {
    set tracks [expr {int(ceil($capacity / (1.0 - $reserve)))}]
    if {!$short || $usage > $tracks} {
      incr count
    }
  }
  return $count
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
repair_timing -setup -setup_margin $setup_margin {*}$setup_repair_options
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
set short [overflow $report 1]
puts "global route: $edges gcell edges over the adjusted capacity after repair, $short short of tracks"
if {$short > 0} {
  write_db $build/10_global_route_overflow.odb
  error "global routing left $short gcell edges short of tracks"
}

# antennas, with a margin for what detailed routing adds
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_antennas -report_file $build/reports/antenna_route.txt
check_placement
check_supplies

write_guides $build/10_global_route.guide
save_stage 10_global_route
