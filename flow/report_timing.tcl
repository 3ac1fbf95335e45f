source flow/common.tcl
set stage $::env(FLOW_REPORT_STAGE)
set mode $::env(FLOW_REPORT_MODE)
set corner $::env(FLOW_REPORT_CORNER)
set clocked [stage_has_tree $stage]

# one corner alone, so that every figure below is that corner's
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
  read_liberty $lib
}
read_db $build/$stage.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
source $::env(FLOW_RC)

# wires before constraints, as at sign-off
load_parasitics $stage $corner
set ::clock_tree_built $clocked
read_constraints $::env([expr {$mode eq "func" ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}])

set folder $build/reports/$stage
file mkdir $folder
set tag ${mode}_$corner

# worst and total negative slack of a path group, late and early
proc group_slacks {group} {
  set figures {}
  foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_group [list $group] -path_delay $delay] 0]
    set total 0.0
    foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 100000 -slack_max 0] {
      set total [expr {$total + [get_property $path slack]}]
    }
    if {$worst eq ""} {
      lappend figures - [format %.3f $total]
    } else {
      lappend figures [format %.3f [get_property $worst slack]] [format %.3f $total]
    }
  }
  return $figures
}

proc report_group {group file} {
  report_checks -path_group [list $group] -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $::folder/setup_${::tag}_$file.txt
  report_checks -path_group [list $group] -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $::folder/hold_${::tag}_$file.txt
}

# setup and hold by clock
set summary [open $folder/timing_$tag.txt w]
puts $summary [format "%-10s %-6s %-6s %10s %10s %10s %10s %10s" group mode corner period_ns wns_ns tns_ns hold_ns ths_ns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $summary [format "%-10s %-6s %-6s %10.3f %10s %10s %10s %10s" $name $mode $corner \
    [get_property $clock period] {*}[group_slacks $name]]
  report_group $name $name
}

# The timer keeps recovery and removal checks at the clear pins, and the
# bounds that set_max_delay puts on crossings, in groups of their own. Their
# rows give recovery and the bounds as setup, and removal as hold.
foreach {row group} {async asynchronous max_delay {path delay}} {
  puts $summary [format "%-10s %-6s %-6s %10s %10s %10s %10s %10s" $row $mode $corner - {*}[group_slacks $group]]
  report_group $group $row
}
close $summary
# the nets that case analysis holds are checked too, as sign-off checks them
set held [lift_held_ports]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/limits_$tag.txt
hold_ports_again $held

# Repair leaves the clock trees alone, so a limit missed on a tree net is
# only seen here, and the final layout fails on it.
set misses [limit_violations]
if {$stage eq "final" && $misses > 0} {
  error "$misses slew and load violations in $mode at $corner, see $folder/limits_$tag.txt"
}

# arrival at the register and macro clock pins of each tree; in shift the
# window is the farthest arrival from the core tree's mean
if {$clocked} {
  set report [open $folder/clocks_$tag.txt w]
  puts $report [format "%-6s %-6s %-6s %7s %9s %9s %9s %9s %9s" domain mode corner sinks min_ns mean_ns max_ns skew_ns window_ns]
  set centre ""
  foreach {domain root} $clock_roots {
    set count 0
    set sum 0.0
    set low 1e9
    set high -1e9
    foreach iterm [tree_sinks [root_mux $root]] {
      if {$mode eq "shift" && ![is_flop [$iterm getInst]]} {
        continue
      }
      set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
      incr count
      set sum [expr {$sum + $arrival}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    set mean [expr {$sum / $count}]
    if {$domain eq "core"} {
      set centre $mean
    }
    set window [expr {$mode eq "shift" ? [format %.3f [expr {max($high - $centre, $centre - $low)}]] : "-"}]
    puts $report [format "%-6s %-6s %-6s %7d %9.3f %9.3f %9.3f %9.3f %9s" $domain $mode $corner $count \
      $low $mean $high [expr {$high - $low}] $window]
  }
  close $report
}
