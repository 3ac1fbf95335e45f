source flow/common.tcl
set mode $::env(FLOW_ECO_MODE)
set from $::env(FLOW_ECO_FROM)
set stage $::env(FLOW_ECO_TO)
load_clocked_stage $from $::env([expr {$mode eq "func" ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}])

# The routed cells stay where they are, so new cells need only free sites, the
# tie cell's rule aside.
set_placement_padding -masters $padded_cells -left 1 -right 1

file mkdir $build/reports

# The worst slacks count recovery with setup and removal with hold, so the
# hold repair below also mends a removal miss at a clear pin.
set setup [worst_slack -max]
set hold [worst_slack -min]
set limits [limit_violations]
puts [format "eco %s: setup or recovery %.3f ns, hold or removal %.3f ns, %d slew and load violations" \
  $mode $setup $hold $limits]

# In shift the other trees are brought to the core tree's mean again on the
# extracted wires.
set roots [dict create]
foreach {domain root} $clock_roots {
  dict set roots $domain [root_mux $root]
}
set spread 0.0
if {$mode eq "shift"} {
  set means [shift_means $roots]
  set spread [tcl::mathfunc::max {*}[lmap mean [dict values $means] {expr {abs($mean - [dict get $means core])}}]]
  puts [format "eco shift: mean arrivals up to %.3f ns from the core tree's" $spread]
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
set crossings {}
if {$mode eq "shift"} {
  set crossings [crossing_ends]
  puts "eco shift: [llength $crossings] paths between trees with under $crossing_hold_margin ns of hold"
}

if {$setup < 0 || $hold < 0 || [llength $crossings] > 0 || $limits > 0 || $spread > $shift_mean_tolerance} {
  # Only new and resized cells may move, so that the rest of the routing
  # stands. Nets whose pins were added, moved or resized lose their wires and
  # are routed again.
  remove_fillers
  set placed [dict create]
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lassign [$inst getLocation] x y
      dict set placed [$inst getName] [list $x $y [[$inst getMaster] getName]]
      $inst setPlacementStatus LOCKED
    }
  }
  set pins_before [dict create]
  foreach net [[block] getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }

  global_route -start_incremental
  if {$spread > $shift_mean_tolerance} {
    dict for {domain masters} [balance_scan_branches $roots {}] {
      puts "eco shift: scan_clk branch $domain delay cells added (-removed): $masters"
    }
  }
  if {$mode eq "shift"} {
    set crossings [crossing_ends]
    puts "eco shift: [llength $crossings] paths between trees with under $crossing_hold_margin ns of hold after the branches"
  }
  foreach pin $crossings {
    insert_buffer -buffer_cell $crossing_delay_cell -load_pins [list $pin] -buffer_name crossing_hold -net_name crossing_hold_net
  }
  repair_held_design -slew_margin $slew_margin
  if {$setup < 0 && $mode eq "func"} {
    repair_timing -setup -setup_margin 0 {*}$setup_repair_options
  }
  repair_timing -hold -hold_margin $hold_margin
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
    if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco $mode: [dict size $touched] nets routed again"

  route_in_detail $build/reports/drc_eco_$mode.rpt
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    route_in_detail $build/reports/drc_eco_$mode.rpt
  }
  dict for {name figures} $placed {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  # fill takes every free site
  set_placement_padding -masters $padded_cells -left 0 -right 0
  filler_placement $fill_cells
  global_connect
} else {
  puts "eco $mode: nothing to repair"
}

check_placement
check_supplies
save_stage $stage
