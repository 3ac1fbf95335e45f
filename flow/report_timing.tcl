source flow/common.tcl
set mode $::env(FLOW_REPORT_MODE)
load_stage 7_detailed_place $::env(FLOW_REPORT_SDC)
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
estimate_parasitics -placement

file mkdir $build/reports
set summary [open $build/reports/timing_$mode.txt w]
puts $summary [format "%-10s %-6s %10s %10s %10s %8s" clock mode period_ns wns_ns tns_ns missed]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 10000 -slack_max 0]
  set worst [get_property [lindex [find_timing_paths -path_group $name -path_delay max] 0] slack]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set share [expr {$worst < 0 ? -$worst / $period : 0.0}]
  puts $summary [format "%-10s %-6s %10.3f %10.3f %10.3f %7.1f%%" $name $mode $period $worst $total [expr {100 * $share}]]
  report_checks -path_group $name -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $build/reports/paths_${mode}_$name.txt
}
close $summary
report_checks -path_delay min -group_path_count 5 > $build/reports/hold_$mode.txt
