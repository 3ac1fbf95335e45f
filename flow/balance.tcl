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

# The tree builder's trees balance their branches with chains of buffers
# that each drive one tree cell, and the weakest of them can end up driving a
# long wire. Chain buffers come out in the same way where the extracted
# routes show their branch late.
proc is_chain_buffer {inst} {
  if {![is_tree_cell $inst] || [regexp {inv_[0-9]+$} [[$inst getMaster] getName]]} {
    return 0
  }
  set loads [lmap iterm [[output_net $inst] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  return [expr {[llength $loads] == 1 && [is_tree_cell [lindex $loads 0]]}]
}

proc direct_middle {inst} {
  set arrivals {}
  foreach iterm [[output_net $inst] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && ([is_flop $sink] || [[$sink getMaster] isBlock])} {
      set value [arrival $iterm]
      if {$value ne "" && $value < 1e9} {
        lappend arrivals $value
      }
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

foreach {domain root} $clock_roots {
  if {$domain eq "core"} {
    continue
  }
  set mux [root_mux $root]

  # leaf drivers with the chain buffers above each, nearest first
  set drivers [dict create]
  set chains [dict create]
  foreach net [tree_nets $mux 1] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set value [direct_middle $inst]
    if {$value eq ""} {
      continue
    }
    set above {}
    set cell [driver_of [input_pin $inst]]
    while {$cell ne "" && $cell ne $mux} {
      if {[is_chain_buffer $cell]} {
        lappend above $cell
      }
      set cell [driver_of [input_pin $cell]]
    }
    set delays [lmap cell $above {pad_delay $cell}]
    dict set drivers $inst [list $value [expr {[llength $delays] ? [::tcl::mathop::+ {*}$delays] : 0.0}]]
    foreach cell $above delay $delays {
      dict lappend chains $cell $inst
      dict set chain_delay $cell $delay
    }
  }
  if {[dict size $drivers] == 0} {
    error "no register below the $domain root"
  }
  set target [tcl::mathfunc::max {*}[lmap {inst figure} $drivers {expr {[lindex $figure 0] - [lindex $figure 1]}}]]
  set latest [tcl::mathfunc::max {*}[lmap {inst figure} $drivers {lindex $figure 0}]]

  # A chain buffer goes when every leaf below it stays within half its delay
  # of the target, the buffers nearest the leaves first and, of a chain
  # above the same leaves, the slowest first, which is the weak buffer whose
  # wire placement can stretch.
  set taken 0
  set order [lmap cell [dict keys $chains] {list $cell [llength [dict get $chains $cell]] [dict get $chain_delay $cell]}]
  set order [lsort -real -decreasing -index 2 $order]
  foreach cell [lmap item [lsort -integer -increasing -index 1 $order] {lindex $item 0}] {
    set below [dict get $chains $cell]
    set delay [dict get $chain_delay $cell]
    set earliest [tcl::mathfunc::min {*}[lmap inst $below {lindex [dict get $drivers $inst] 0}]]
    if {$earliest - $target < $delay / 2} {
      continue
    }
    lappend doomed $cell
    incr taken
    incr removed
    foreach inst $below {
      dict set drivers $inst [lreplace [dict get $drivers $inst] 0 0 [expr {[lindex [dict get $drivers $inst] 0] - $delay}]]
    }
  }
  set now [tcl::mathfunc::max {*}[lmap {inst figure} $drivers {lindex $figure 0}]]
  puts [format "balance: %s tree latest %.3f ns, latest without chain buffers %.3f ns, %d chain buffers removed, %.3f ns as predicted" \
    $domain $latest $target $taken $now]
}

# Only the removed cells' nets are routed again, and the rest of the layout
# stays where it is.
set swap [expr {[info exists core_pad_swap_cell] && $core_pad_swap_cell ne ""}]
if {$removed > 0 || $swap} {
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

  # The delay cells that stay are swapped to a weaker clock buffer, which
  # takes about a third less energy for the same delay into their small
  # loads, and their nets are routed again.
  if {$swap} {
    set weaker [[ord::get_db] findMaster $core_pad_swap_cell]
    set count 0
    foreach inst [[block] getInsts] {
      if {[is_pad $inst] && [[$inst getMaster] getName] eq $core_pad_cell && [pad_load $inst] <= $core_pad_swap_load} {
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
    puts "balance: $count delay cells swapped to $core_pad_swap_cell"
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
