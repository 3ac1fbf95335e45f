source flow/common.tcl
set mode $::env(FLOW_ECO_MODE)
set from $::env(FLOW_ECO_FROM)
set stage $::env(FLOW_ECO_TO)
load_clocked_stage $from $::env([expr {$mode eq "func" ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}])

file mkdir $build/reports $build/eco

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# slew and load violations at one corner, the held nets' among them
proc corner_limits {corner} {
  set held [lift_held_ports]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -corner $corner}
  hold_ports_again $held
  return [regexp -all {\(VIOLATED\)} $text]
}

set roots [dict create]
foreach {domain root} $clock_roots {
  dict set roots $domain [root_mux $root]
}

# In shift, a path from one tree to another sees the difference of their
# scan_clk branches. Each such path with less hold in hand than the crossing
# margin gets a delay cell in front of its end.
set domain_of [dict create]
dict for {domain mux} $roots {
  foreach iterm [tree_sinks $mux] {
    dict set domain_of [[$iterm getInst] getName] $domain
  }
}
proc domain_of_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set name [[$iterm getInst] getName]
  return [expr {[dict exists $::domain_of $name] ? [dict get $::domain_of $name] : ""}]
}
proc crossing_ends {} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max $::crossing_hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set from [domain_of_pin [get_property $path startpoint]]
    set to [domain_of_pin [get_property $path endpoint]]
    if {$from ne "" && $to ne "" && $from ne $to} {
      lappend ends [get_property $path endpoint]
    }
  }
  return $ends
}

# Round 0 times the stage before on its parasitics, and every later round
# the extracted routes of its own repair, at every corner. The first repair
# mends whatever round 0 finds, hold under the flow's margin among it, and
# another follows while setup or hold is negative or a slew or load limit is
# missed, up to eco_rounds of them.
set summary [open $build/reports/eco_$mode.txt w]
puts $summary [format "%-6s %5s %-6s %9s %9s %7s %7s" mode round corner setup_ns hold_ns limits nets]
set rerouted 0
for {set round 0} {1} {incr round} {
  # The worst slacks count recovery with setup and removal with hold, so the
  # hold repair below also mends a removal miss at a clear pin.
  set setup 1e9
  set hold 1e9
  foreach corner $::env(FLOW_CORNERS) {
    set corner_setup [worst_slack -max -corner $corner]
    set corner_hold [worst_slack -min -corner $corner]
    set misses [corner_limits $corner]
    puts [format "eco %s round %d at %s: setup or recovery %.3f ns, hold or removal %.3f ns, %d slew and load violations" \
      $mode $round $corner $corner_setup $corner_hold $misses]
    puts $summary [format "%-6s %5d %-6s %9.3f %9.3f %7d %7d" $mode $round $corner $corner_setup $corner_hold $misses $rerouted]
    set setup [expr {min($setup, $corner_setup)}]
    set hold [expr {min($hold, $corner_hold)}]
  }
  flush $summary
  set limits [limit_violations]

  # In shift the other trees are brought to the core tree's mean again on the
  # extracted wires.
  set spread 0.0
  set crossings {}
  if {$mode eq "shift"} {
    set means [shift_means $roots]
    set spread [tcl::mathfunc::max {*}[lmap mean [dict values $means] {expr {abs($mean - [dict get $means core])}}]]
    puts [format "eco shift round %d: mean arrivals up to %.3f ns from the core tree's" $round $spread]
    set crossings [crossing_ends]
    puts "eco shift round $round: [llength $crossings] paths between trees with under $crossing_hold_margin ns of hold"
  }

  set negative [expr {$setup < 0 || $hold < 0 || ($round > 0 && $limits > 0)}]
  if {$round > 0 && !$negative} {
    break
  }
  if {$round == 0 && !$negative && $hold >= $hold_margin && [llength $crossings] == 0 && $limits == 0
      && $spread <= $shift_mean_tolerance} {
    puts "eco $mode: nothing to repair"
    break
  }

  # Worst paths of every corner that still misses, and the nets over a limit,
  # in full in the report and once a path group in the log.
  if {$round == $eco_rounds} {
    set paths $build/reports/eco_${mode}_paths.txt
    file delete $paths
    set failures {}
    foreach corner $::env(FLOW_CORNERS) {
      foreach {delay check} {max setup min hold} {
        set slack [worst_slack -$delay -corner $corner]
        if {$slack >= 0} {
          continue
        }
        report_checks -path_delay $delay -corner $corner -slack_max 0 -group_path_count 5 -fields {slew cap fanout} \
          -format full_clock_expanded >> $paths
        puts "eco $mode: worst $check path at $corner"
        report_checks -path_delay $delay -corner $corner -slack_max 0 -fields {slew cap fanout} -format full_clock_expanded
        lappend failures [format "%s %.3f ns at %s" $check $slack $corner]
      }
    }
    if {$limits > 0} {
      set held [lift_held_ports]
      report_check_types -max_slew -max_capacitance -violators >> $paths
      hold_ports_again $held
      lappend failures "$limits slew and load violations"
    }
    if {[llength $failures] > 0} {
      close $summary
      puts "eco $mode: after $round rounds [join $failures {, }]"
      error "eco $mode: misses after $eco_rounds rounds, see $paths and $build/reports/eco_$mode.txt"
    }
    break
  }

  # The routed cells stay where they are, so new cells need only free sites,
  # the tie cell's rule aside.
  set_placement_padding -masters $padded_cells -left 1 -right 1

  # Only new and resized cells may move, so that the rest of the routing
  # stands. Nets whose pins were added, moved or resized lose their wires and
  # are routed again.
  remove_fillers
  # Fixed cells are recorded too, so that the macros' and root multiplexers'
  # nets keep their wires.
  set placed [dict create]
  set locked {}
  foreach inst [[block] getInsts] {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list $x $y [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  # A net's pins are compared one by one, since a pin swap keeps their count.
  set pins_before [dict create]
  foreach net [[block] getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  global_route -start_incremental
  if {$spread > $shift_mean_tolerance} {
    dict for {domain masters} [balance_scan_branches $roots {}] {
      puts "eco shift: scan_clk branch $domain cells added (-removed): $masters"
    }
  }
  if {$mode eq "shift"} {
    set crossings [crossing_ends]
    puts "eco shift: [llength $crossings] paths between trees with under $crossing_hold_margin ns of hold after the branches"
  }
  foreach pin $crossings {
    insert_buffer -buffer_cell $crossing_delay_cell -load_pins [list $pin] -buffer_name crossing_hold -net_name crossing_hold_net
  }
  # Nets within the limit keep their drivers and wires. Sizing or buffering
  # such a net for the margin alone routes it again, and a new route round a
  # macro can come out longer than the one it replaces.
  set held [lift_held_ports]
  set keep_below [expr {[sta::max_slew_check_limit] * (1 - $eco_slew_margin / 100.0)}]
  set kept {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set worst 0.0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$worst > $sizing_slew_target && $worst <= $keep_below && $driver ne "NULL" && ![$driver isDoNotTouch]} {
      $net setDoNotTouch 1
      $driver setDoNotTouch 1
      lappend kept $net $driver
    }
  }
  hold_ports_again $held
  puts "eco $mode: [expr {[llength $kept] / 2}] nets under [format %.3f $keep_below] ns keep their drivers"
  repair_held_design -slew_margin $slew_margin
  foreach object $kept {
    $object setDoNotTouch 0
  }
  if {$setup < 0 && $mode eq "func"} {
    repair_timing -setup -setup_margin 0 {*}$setup_repair_options
  }
  repair_timing -hold -hold_margin $hold_margin

  # A hold cell is the weakest buffer, and at a port or a long wire it misses
  # the slew limit, so the new cells are sized in the same round.
  if {[limit_violations] > 0} {
    repair_held_design -slew_margin $slew_margin
  }
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      if {[lindex [dict get $placed $name] 2] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
      }
    }
  }
  detailed_placement

  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list $x $y [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [[block] getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set rerouted [dict size $touched]
  puts "eco $mode round [expr {$round + 1}]: $rerouted nets routed again"

  route_in_detail $build/reports/drc_eco_$mode.rpt
  for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    route_in_detail $build/reports/drc_eco_$mode.rpt
  }
  foreach name $locked {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  # fill takes every free site
  set_placement_padding -masters $padded_cells -left 0 -right 0
  filler_placement $fill_cells
  global_connect

  # The round's layout is extracted by the flow's extraction script in the
  # open timer, every corner side by side, so that its parasitics equal those
  # that the flow extracts from the saved stage.
  set def $build/eco/$mode.def
  write_def $def
  set jobs {}
  foreach corner $::env(FLOW_CORNERS) {
    set spef $build/eco/${mode}_$corner.spef
    file delete $spef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_RULES) $::env(FLOW_RCX_$corner)
    set ::env(EXTRACT_SPEF) $spef
    set log $build/logs/extract_eco_${mode}_$corner.log
    lappend jobs $corner [open |[list {*}$::env(EXTRACT_RUN) flow/extract.tcl >& $log] w]
  }
  set failed {}
  foreach {corner job} $jobs {
    set spef $build/eco/${mode}_$corner.spef
    if {[catch {close $job}] || ![file exists $spef] || [file size $spef] == 0} {
      lappend failed $build/logs/extract_eco_${mode}_$corner.log
    }
  }
  if {[llength $failed] > 0} {
    error "eco $mode: extraction failed, see $failed"
  }
  file delete $def
  foreach corner $::env(FLOW_CORNERS) {
    read_spef -corner $corner $build/eco/${mode}_$corner.spef
  }
}
close $summary

check_placement
check_supplies
save_stage $stage
