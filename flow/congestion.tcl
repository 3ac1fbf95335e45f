source flow/common.tcl
load_stage 7_detailed_place

set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
file mkdir $build/reports
set report $build/reports/congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $report

# the channel lies between the two bank rows, across the bank field
set bottoms {}
set tops {}
set lefts {}
set rights {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend bottoms [ord::dbu_to_microns [$box yMin]]
    lappend tops [ord::dbu_to_microns [$box yMax]]
    lappend lefts [ord::dbu_to_microns [$box xMin]]
    lappend rights [ord::dbu_to_microns [$box xMax]]
  }
}
set channel [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::min {*}$tops] \
  [tcl::mathfunc::max {*}$rights] [tcl::mathfunc::max {*}$bottoms]]
lassign $channel x0 y0 x1 y1

set handle [open $report]
set text [read $handle]
close $handle
set counts [dict create]
foreach {match direction capacity usage bx0 by0 bx1 by1} [regexp -all -inline \
    {(\w+) congestion\s+srcs:[^\n]*\s+comment: capacity:(\d+) usage:(\d+)[^\n]*\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
  set x [expr {($bx0 + $bx1) / 2}]
  set y [expr {($by0 + $by1) / 2}]
  set where [expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 ? "channel" : "elsewhere"}]
  dict incr counts "$where $direction gcells"
  dict incr counts "$where $direction tracks" [expr {max(0, $usage - $capacity)}]
}
set summary [open $build/reports/congestion.txt w]
puts $summary [format "channel %.1f %.1f %.1f %.1f um" {*}$channel]
dict for {key value} $counts {
  puts $summary "$key $value"
}
close $summary
