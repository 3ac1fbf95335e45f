source flow/common.tcl
load_clocked_stage 12_fill $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# arrivals as the tree is measured, without the constraints' derates
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late 1.0 $kind
}

# The core tree's delay cells were chosen on global-route estimates, which
# time the long trunk paths up to 0.16 ns apart from their extraction, so the
# padded leaves end after the latest unpadded one. On the extracted routes,
# delay cells come out again where a leaf or a whole tap ends late.

proc is_pad {inst} {
  return [string match core_pad_* [$inst getName]]
}

proc driver_of {iterm} {
  set driver [[$iterm getNet] getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# delay cells in front of a cell, nearest first
proc pads_before {inst} {
  set pads {}
  set driver [driver_of [input_pin $inst]]
  while {$driver ne "" && [is_pad $driver]} {
    lappend pads $driver
    set driver [driver_of [input_pin $driver]]
  }
  return $pads
}

proc input_pin {inst} {
  set pin [$inst findITerm CLK]
  return [expr {$pin eq "NULL" ? [$inst findITerm A] : $pin}]
}

proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}


proc middle {inst} {
  set arrivals {}
  foreach iterm [tree_sinks $inst] {
    set value [arrival $iterm]
    if {$value ne "" && $value < 1e9} {
      lappend arrivals $value
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# delay of a delay cell with the wire behind it, both edges averaged
proc pad_delay {pad} {
  set next ""
  foreach iterm [[[$pad findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set next [sta::db_to_sta_pin $iterm]
    }
  }
  set input [sta::db_to_sta_pin [input_pin $pad]]
  set total 0.0
  foreach edge {rise fall} {
    set total [expr {$total + [get_property $next arrival_max_$edge] - [get_property $input arrival_max_$edge]}]
  }
  return [expr {$total / 2}]
}

# pin capacitance that a cell drives, in pF
proc pad_load {inst} {
  set total 0.0
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [lindex [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
      if {$pin eq ""} {
        error "no Liberty pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      set total [expr {$total + [get_property $pin capacitance]}]
    }
  }
  return $total
}

# The delay cell's loads move to its input net, whose wire is routed again.
proc remove_pad {pad} {
  set input [[input_pin $pad] getNet]
  set output [[$pad findITerm X] getNet]
  foreach object [list $pad $input $output] {
    $object setDoNotTouch 0
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  return [$input getName]
}

# taps and leaves below them
set taps {}
foreach inst [[block] getInsts] {
  if {[string match core_tap_* [$inst getName]]} {
    lappend taps $inst
  }
}
set leaves [dict create]
foreach tap $taps {
  set pending [list [output_net $tap]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_pad $inst]} {
        lappend pending [output_net $inst]
      } else {
        dict lappend leaves $tap $inst
      }
    }
  }
}

# Each leaf's floor is its arrival without its own delay cells; the latest
# floor is the target, which no removal can go below.
set floor 0.0
set figures [dict create]
dict for {tap members} $leaves {
  foreach leaf $members {
    set value [middle $leaf]
    if {$value eq ""} {
      continue
    }
    set pads [pads_before $leaf]
    set delays [lmap pad $pads {pad_delay $pad}]
    set own [expr {[llength $delays] ? [::tcl::mathop::+ {*}$delays] : 0.0}]
    dict set figures $leaf [list $value $pads $delays]
    set floor [expr {max($floor, $value - $own)}]
  }
}
set before [tcl::mathfunc::max {*}[lmap {leaf figure} $figures {lindex $figure 0}]]
puts [format "balance: latest leaf %.3f ns, latest leaf without its delay cells %.3f ns" $before $floor]

# A tap gives back a delay cell when every leaf below it stays within half
# the cell's delay of the target, then each leaf does the same.
set removed 0
set doomed {}
dict for {tap members} $leaves {
  set tap_pads [pads_before $tap]
  set known [lmap leaf $members {expr {[dict exists $figures $leaf] ? $leaf : [continue]}}]
  if {[llength $known] == 0} {
    continue
  }
  foreach pad $tap_pads {
    set delay [pad_delay $pad]
    set earliest [tcl::mathfunc::min {*}[lmap leaf $known {lindex [dict get $figures $leaf] 0}]]
    if {$earliest - $floor < $delay / 2} {
      break
    }
    lappend doomed $pad
    incr removed
    foreach leaf $known {
      dict set figures $leaf [lreplace [dict get $figures $leaf] 0 0 [expr {[lindex [dict get $figures $leaf] 0] - $delay}]]
    }
  }
}
dict for {leaf figure} $figures {
  lassign $figure value pads delays
  foreach pad $pads delay $delays {
    if {$value - $floor < $delay / 2} {
      break
    }
    lappend doomed $pad
    incr removed
    set value [expr {$value - $delay}]
  }
  dict set figures $leaf [list $value]
}
set after [tcl::mathfunc::max {*}[lmap {leaf figure} $figures {lindex $figure 0}]]
puts [format "balance: %d delay cells removed, latest leaf %.3f ns as predicted" $removed $after]

# The tree builder balances the other trees on its own wire model, and the
# extracted routes leave their branches up to 0.1 ns apart. Its cells are
# sized again on the extracted routes, one at a time, each time the size that
# narrows the tree's spread most without making its latest register later,
# or a slew that it touches worse than it was and than balance_slew_aim.
# Taking a chain buffer out would also count a buffer that every register
# sits below, which moves nothing, so cells are only sized here.

# latest and earliest clock pin below a leaf driver, from its output's
# arrival and the wires behind it
proc leaf_span {leaf} {
  set output [sta::db_to_sta_pin [lindex [dict get $::leaf_sinks $leaf] 0]]
  set base [get_property $output arrival_max_rise]
  lassign [dict get $::leaf_offsets $leaf] early late
  return [list [expr {$base + $early}] [expr {$base + $late}]]
}

proc measure_offsets {leaf} {
  lassign [dict get $::leaf_sinks $leaf] output sinks
  set base [get_property [sta::db_to_sta_pin $output] arrival_max_rise]
  set values [lmap iterm $sinks {expr {[get_property [sta::db_to_sta_pin $iterm] arrival_max_rise] - $base}}]
  dict set ::leaf_offsets $leaf [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc tree_span {} {
  set early 1e9
  set late -1e9
  foreach leaf [dict keys $::leaf_sinks] {
    lassign [leaf_span $leaf] first last
    set early [expr {min($early, $first)}]
    set late [expr {max($late, $last)}]
  }
  return [list $early $late]
}

set resized {}
foreach {domain root} $clock_roots {
  if {$domain eq "core"} {
    continue
  }
  set mux [root_mux $root]

  # leaf drivers with their clock pins, and the stage cells above each
  set leaf_sinks [dict create]
  set leaf_offsets [dict create]
  set stage_outputs [dict create]
  set above [dict create]
  foreach net [tree_nets $mux 1] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] && ([is_flop [$iterm getInst]] || [[[$iterm getInst] getMaster] isBlock]) ? $iterm : [continue]}}]
    if {[llength $sinks] == 0 || ![is_stage_cell $inst]} {
      continue
    }
    dict set leaf_sinks $inst [list $driver $sinks]
    measure_offsets $inst
    set cell $inst
    while {$cell ne "" && $cell ne $mux} {
      if {[is_stage_cell $cell] && [$cell findITerm A] ne "NULL"} {
        dict lappend above $cell $inst
        dict set stage_outputs $cell [list [[output_net $cell] getFirstOutput]]
      }
      set input [expr {[$cell findITerm A] ne "NULL" ? [$cell findITerm A] : [$cell findITerm CLK]}]
      if {$input eq "NULL"} {
        break
      }
      set cell [driver_of $input]
    }
  }
  if {[dict size $leaf_sinks] == 0} {
    error "no register below the $domain root"
  }

  # a cell above every leaf moves them all alike
  set leaves [dict size $leaf_sinks]
  set knobs [lmap cell [dict keys $above] {expr {[llength [lsort -unique [dict get $above $cell]]] < $leaves ? $cell : [continue]}}]

  lassign [tree_span] early latest
  set start_early $early
  set start_latest $latest
  set steps 0
  for {set round 0} {$round < $balance_rounds} {incr round} {
    set spread [expr {$latest - $early}]
    set best ""

    # only a cell above the latest leaf and not the earliest, or the other
    # way round, can narrow the spread
    set last ""
    set first ""
    foreach leaf [dict keys $leaf_sinks] {
      lassign [leaf_span $leaf] leaf_early leaf_late
      if {$leaf_late >= $latest} {
        set last $leaf
      }
      if {$leaf_early <= $early} {
        set first $leaf
      }
    }
    set candidates {}
    foreach cell $knobs {
      set below [dict get $above $cell]
      if {([lsearch -exact $below $last] >= 0) != ([lsearch -exact $below $first] >= 0)} {
        lappend candidates $cell
      }
    }
    foreach cell $candidates {
      set original [$cell getMaster]
      set slew_limit [expr {max([local_slew $cell], $balance_slew_aim)}]
      foreach master [stage_masters $cell] {
        $cell swapMaster [[ord::get_db] findMaster $master]
        if {[dict exists $leaf_sinks $cell]} {
          measure_offsets $cell
        }
        lassign [tree_span] new_early new_latest
        set new_spread [expr {$new_latest - $new_early}]
        if {$new_latest <= $start_latest + 0.001 && $new_spread < $spread - $balance_skew_step
            && [local_slew $cell] <= $slew_limit && ($best eq "" || $new_spread < [lindex $best 2])} {
          set best [list $cell $master $new_spread]
        }
        $cell swapMaster $original
        if {[dict exists $leaf_sinks $cell]} {
          measure_offsets $cell
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best cell master
    set from [[$cell getMaster] getName]
    $cell swapMaster [[ord::get_db] findMaster $master]
    if {[dict exists $leaf_sinks $cell]} {
      measure_offsets $cell
    }
    lappend resized $cell
    incr steps
    lassign [tree_span] early latest
    puts [format "balance: %s tree %s %s to %s, spread %.3f ns, latest %.3f ns" $domain [$cell getName] \
      [regsub {^sky130_fd_sc_hd__} $from ""] [regsub {^sky130_fd_sc_hd__} $master ""] [expr {$latest - $early}] $latest]
  }
  puts [format "balance: %s tree spread %.3f to %.3f ns, latest %.3f to %.3f ns, %d cells sized" $domain \
    [expr {$start_latest - $start_early}] [expr {$latest - $early}] $start_latest $latest $steps]
}
set resized [lsort -unique $resized]

# Only the removed cells' nets are routed again, and the rest of the layout
# stays where it is.
set swap [expr {[info exists core_pad_swap_cell] && $core_pad_swap_cell ne ""}]
if {$removed > 0 || $swap || [llength $resized] > 0} {
  remove_fillers
  set placed {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed [$inst getName]
    }
  }
  global_route -start_incremental
  set rerouted [lmap pad $doomed {remove_pad $pad}]

  # sized tree cells find their sites again, the rest stays
  foreach inst $resized {
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend rerouted [[$iterm getNet] getName]
      }
    }
  }
  if {[llength $resized] > 0} {
    detailed_placement
  }

  # The delay cells that stay are swapped to a weaker clock buffer, which
  # takes about a third less energy for the same delay into their small
  # loads, and their nets are routed again. A cell above a register within
  # core_pad_swap_slack of the core tree's latest keeps its size, since the
  # weaker cell is slower and those registers set the insertion.
  if {$swap} {
    set weaker [[ord::get_db] findMaster $core_pad_swap_cell]
    set latest_register [tcl::mathfunc::max {*}[lmap iterm [tree_sinks [root_mux [dict get $clock_roots core]]] {arrival $iterm}]]
    set count 0
    set kept 0
    foreach inst [[block] getInsts] {
      if {[is_pad $inst] && [[$inst getMaster] getName] eq $core_pad_cell && [pad_load $inst] <= $core_pad_swap_load} {
        set late 0
        foreach iterm [tree_sinks $inst] {
          if {[arrival $iterm] > $latest_register - $core_pad_swap_slack} {
            set late 1
            break
          }
        }
        if {$late} {
          incr kept
          continue
        }
        $inst setDoNotTouch 0
        $inst swapMaster $weaker
        incr count
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend rerouted [[$iterm getNet] getName]
          }
        }
      }
    }
    puts [format "balance: %d delay cells swapped to %s, %d kept above registers within %.3f ns of the latest (%.3f ns)" \
      $count $core_pad_swap_cell $kept $core_pad_swap_slack $latest_register]
  }
  foreach name [lsort -unique $rerouted] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_in_detail $build/reports/drc_balance.rpt
  for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_placement
    route_in_detail $build/reports/drc_balance.rpt
  }
  foreach name $placed {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
  set_placement_padding -masters $padded_cells -left 0 -right 0
  filler_placement $fill_cells
  global_connect
}

check_placement
check_supplies
save_stage 12_balance
