proc master {name} {
  return [[ord::get_db] findMaster $name]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [[$iterm getInst] getLocation]
}

# gcells of the trunk grid that a macro or its halo covers
proc macro_cells {pitch} {
  set halo [um $::macro_halo]
  set blocked [dict create]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set i [expr {([$box xMin] - $halo) / $pitch}]} {$i <= ([$box xMax] + $halo) / $pitch} {incr i} {
      for {set j [expr {([$box yMin] - $halo) / $pitch}]} {$j <= ([$box yMax] + $halo) / $pitch} {incr j} {
        dict set blocked "$i $j" 1
      }
    }
  }
  return $blocked
}

proc grid_cell {point} {
  lassign $point x y
  set pitch $::trunk_pitch
  set core [[block] getCoreArea]
  set i [expr {min(max($x, [$core xMin]), [$core xMax] - 1) / $pitch}]
  set j [expr {min(max($y, [$core yMin]), [$core yMax] - 1) / $pitch}]
  return [list $i $j]
}

proc cell_point {cell} {
  lassign $cell i j
  return [list [expr {$i * $::trunk_pitch + $::trunk_pitch / 2}] [expr {$j * $::trunk_pitch + $::trunk_pitch / 2}]]
}

# breadth-first way between two gcells, round the macros; a start or end
# inside a macro leaves it by the nearest free gcell
proc trunk_path {from to} {
  set core [[block] getCoreArea]
  set columns [expr {[$core xMax] / $::trunk_pitch + 1}]
  set rows [expr {[$core yMax] / $::trunk_pitch + 1}]
  set parent [dict create $from ""]
  set queue [list $from]
  while {[llength $queue] > 0} {
    set next {}
    foreach cell $queue {
      if {$cell eq $to} {
        set path {}
        while {$cell ne ""} {
          set path [linsert $path 0 $cell]
          set cell [dict get $parent $cell]
        }
        return $path
      }
      lassign $cell i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set step [list [expr {$i + $di}] [expr {$j + $dj}]]
        lassign $step si sj
        if {$si < 0 || $sj < 0 || $si >= $columns || $sj >= $rows || [dict exists $parent $step]} {
          continue
        }
        if {[dict exists $::trunk_blocked $step] && $step ne $to && ![dict exists $::trunk_blocked $cell]} {
          continue
        }
        dict set parent $step $cell
        lappend next $step
      }
    }
    set queue $next
  }
  error "no way from $from to $to"
}

# nearest gcell that no macro covers
proc free_cell {cell} {
  set ring 0
  while {[dict exists $::trunk_blocked $cell] && $ring < 200} {
    incr ring
    lassign $cell i j
    set best ""
    for {set di -$ring} {$di <= $ring} {incr di} {
      foreach dj [list [expr {$ring - abs($di)}] [expr {abs($di) - $ring}]] {
        set step [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {[lindex $step 0] >= 0 && [lindex $step 1] >= 0 && ![dict exists $::trunk_blocked $step]} {
          set best $step
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  return $cell
}

proc trunk_cell {input location} {
  set name "core_trunk_$::trunk_count"
  incr ::trunk_count
  return [add_buffer $::core_trunk_cell $name $input $location]
}

# Repeaters along the way from a driver to a tap, a share of a stage from the
# start and a whole stage apart after it, and a cell at the tap.
proc trunk_stage {input from to first} {
  set path [trunk_path [grid_cell $from] [free_cell [grid_cell $to]]]
  set stage [expr {int($::core_stage_length / [ord::dbu_to_microns $::trunk_pitch])}]
  set reach [expr {int($stage * $first)}]
  set length 0
  set cells 0
  foreach cell [lrange $path 1 end] {
    incr length
    if {$length >= $reach && $cell ne [lindex $path end]} {
      set input [trunk_cell $input [cell_point $cell]]
      incr cells
      set length 0
      set reach $stage
    }
  }
  set input [trunk_cell $input [cell_point [lindex $path end]]]
  return [list $input [expr {$cells + 1}] [cell_point [lindex $path end]]]
}

# Weighted k-means over {object location weight} items, seeded with the items
# farthest from the seeds already chosen, so that every corner of the spread
# gets a centre. Gives the groups and their centres.
proc cluster {items count} {
  set seeds [list [lindex $items 0 1]]
  while {[llength $seeds] < $count} {
    set best ""
    set far -1
    foreach item $items {
      set near [tcl::mathfunc::min {*}[lmap seed $seeds {distance $seed [lindex $item 1]}]]
      if {$near * [lindex $item 2] > $far} {
        set far [expr {$near * [lindex $item 2]}]
        set best [lindex $item 1]
      }
    }
    lappend seeds $best
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    foreach item $items {
      set distances [lmap seed $seeds {distance $seed [lindex $item 1]}]
      set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      lset members $nearest [concat [lindex $members $nearest] [list $item]]
    }
    set moved {}
    foreach group $members seed $seeds {
      lappend moved [expr {[llength $group] ? [group_centre $group] : $seed}]
    }
    if {$moved eq $seeds} {
      break
    }
    set seeds $moved
  }
  return [list $members $seeds]
}

proc group_centre {items} {
  set sx 0.0
  set sy 0.0
  set total 0.0
  foreach item $items {
    lassign [lindex $item 1] x y
    set weight [lindex $item 2]
    set sx [expr {$sx + $x * $weight}]
    set sy [expr {$sy + $y * $weight}]
    set total [expr {$total + $weight}]
  }
  return [list [expr {round($sx / $total)}] [expr {round($sy / $total)}]]
}

# half-perimeter of the items' locations, in microns
proc spread {items} {
  set xs [lmap item $items {lindex $item 1 0}]
  set ys [lmap item $items {lindex $item 1 1}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc is_leaf_driver {inst} {
  return [expr {![is_flop $inst] && ![[$inst getMaster] isBlock]}]
}

proc input_pin {inst} {
  set pin [$inst findITerm CLK]
  return [expr {$pin eq "NULL" ? [$inst findITerm A] : $pin}]
}

# copy of a clock gate with the same enables, driving its own net
proc copy_gate {gate name location} {
  set copy [odb::dbInst_create [block] [$gate getMaster] $name]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [input_pin $copy] connect [[input_pin $gate] getNet]
  set net [odb::dbNet_create [block] ${name}_net]
  set output [[[output_net $gate] getFirstOutput] getMTerm]
  [$copy findITerm [$output getName]] connect $net
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  return $net
}

# middle of the earliest and latest arrivals at the register and macro clock
# pins below a cell
proc middle_arrival {inst} {
  set arrivals {}
  foreach iterm [tree_sinks $inst] {
    set arrival [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {$arrival ne "" && $arrival < 1e9} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# delay cells in front of a cell's clock input, coarse ones first
proc pad_input {inst delay} {
  set pin [input_pin $inst]
  set input [$pin getNet]
  set held [list $inst [$inst isDoNotTouch] $input [$input isDoNotTouch]]
  $inst setDoNotTouch 0
  $input setDoNotTouch 0
  set coarse [expr {int($delay / $::core_coarse_pad_delay)}]
  set fine [expr {round(($delay - $coarse * $::core_coarse_pad_delay) / $::core_pad_delay)}]
  foreach master [concat [lrepeat $coarse $::core_coarse_pad_cell] [lrepeat $fine $::core_pad_cell]] {
    set name "core_pad_$::pad_count"
    incr ::pad_count
    set net [add_buffer $master $name [$pin getNet] [$inst getLocation]]
    $pin disconnect
    $pin connect $net
  }
  foreach {object touch} $held {
    $object setDoNotTouch $touch
  }
  return [expr {$coarse + $fine}]
}

# Cells whose arrivals lie more than the tolerance before the latest are
# padded by the cells' nominal delays, then once more for what is left.
proc balance {cells tolerance} {
  foreach pass {1 2} {
    estimate_parasitics -placement
    set middles [lmap cell $cells {middle_arrival $cell}]
    set target [tcl::mathfunc::max {*}$middles]
    set added 0
    foreach cell $cells middle $middles {
      if {$target - $middle > $tolerance + $::core_pad_delay / 2} {
        incr added [pad_input $cell [expr {$target - $middle}]]
      }
    }
    global_connect
    if {$added == 0} {
      break
    }
  }
  estimate_parasitics -placement
  return [tcl::mathfunc::max {*}[lmap cell $cells {middle_arrival $cell}]]
}

# nets and cells of the trees below the given cells, kept out of the next build
proc hold_trees {cells} {
  set held {}
  foreach cell $cells {
    foreach net [tree_nets $cell] {
      foreach object [list $net [[$net getFirstOutput] getInst]] {
        if {![$object isDoNotTouch]} {
          $object setDoNotTouch 1
          lappend held $object
        }
      }
    }
  }
  return $held
}

proc release {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# registers behind a clock pin of the root net: those of a gate, or one
proc sink_weight {iterm} {
  set inst [$iterm getInst]
  if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
    return 1
  }
  set weight 0
  foreach load [[output_net $inst] getITerms] {
    if {[$load isInputSignal]} {
      incr weight
    }
  }
  return [expr {max($weight, 1)}]
}

# The root multiplexer is sized for the first trunk stage and placed again,
# since at its new width it can cover a tap cell beside it.
set core_mux [root_mux [dict get $clock_roots core]]
$core_mux swapMaster [master $core_root_cell]
$core_mux setPlacementStatus PLACED
detailed_placement
$core_mux setPlacementStatus FIRM
set root_net [output_net $core_mux]

# A gate whose registers spread wider than a tap's reach is copied, one copy
# for each group of its registers, so that every copy drives a compact group.
set copies 0
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![is_leaf_driver $gate]} {
    continue
  }
  set loads {}
  foreach load [[output_net $gate] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [list $load [pin_location $load] 1]
    }
  }
  set span [spread $loads]
  if {$span <= $core_gate_span} {
    continue
  }
  set count [expr {min(int(ceil($span / $core_gate_span)), [llength $loads] / 8, 8)}]
  if {$count < 2} {
    continue
  }
  lassign [cluster $loads $count] groups centres
  foreach group [lrange $groups 1 end] centre [lrange $centres 1 end] {
    if {[llength $group] == 0} {
      continue
    }
    set net [copy_gate $gate "[$gate getName]_copy_$copies" $centre]
    incr copies
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
  }
  $gate setLocation {*}[lindex $centres 0]
}
puts "core tree: $copies gate copies"

# every gate at the strongest drive of its kind
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {[$iterm isInputSignal] && [is_leaf_driver $gate]} {
    regsub {_[0-9]+$} [[$gate getMaster] getName] "_$core_gate_drive" strong
    if {[master $strong] ne "NULL"} {
      $gate swapMaster [master $strong]
    }
  }
}

# clock pins of the root net, with the registers behind each
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks [list $iterm [pin_location $iterm] [sink_weight $iterm]]
  }
}
set register_count 0
foreach sink $sinks {
  incr register_count [lindex $sink 2]
}
puts "core tree: [llength $sinks] clock pins on the root net, $register_count registers and macros behind them"

# taps at the weighted centres of the clock pins
lassign [cluster $sinks $core_taps] members seeds

set trunk_pitch [um $core_trunk_pitch]
set trunk_blocked [macro_cells $trunk_pitch]
set taps {}
foreach group $members seed $seeds {
  if {[llength $group] == 0} {
    continue
  }
  set weight 0
  foreach sink $group {
    incr weight [lindex $sink 2]
  }
  lappend taps [dict create point [cell_point [free_cell [grid_cell $seed]]] weight $weight sinks $group]
}

# One repeated path from the root multiplexer to each tap. Its first cell
# stands beside the multiplexer, which then drives only short wires.
set trunk_count 0
set routed {}
foreach tap $taps {
  lassign [trunk_stage $root_net [$core_mux getLocation] [dict get $tap point] 0.0] net cells
  dict set tap net $net
  dict set tap stages $cells
  lappend routed $tap
}
set taps $routed
set deepest [tcl::mathfunc::max {*}[lmap tap $taps {dict get $tap stages}]]

# Each tap takes its sinks. The registers and macros that no gate drives hang
# on a branch cell of their own, which is padded like a gate.
set tap_nets {}
set index 0
foreach tap $taps {
  set net [dict get $tap net]
  set direct {}
  foreach sink [dict get $tap sinks] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    if {[is_leaf_driver [$iterm getInst]]} {
      $iterm connect $net
    } else {
      lappend direct $sink
    }
  }
  if {[llength $direct] > 0} {
    set span [spread $direct]
    set count [expr {max(1, min(int(ceil($span / $core_gate_span)), [llength $direct]))}]
    lassign [cluster $direct $count] groups centres
    foreach group $groups centre $centres part [lsearch -all [lrepeat $count x] x] {
      if {[llength $group] == 0} {
        continue
      }
      set branch [add_buffer $core_branch_cell "core_branch_${index}_$part" $net $centre]
      foreach sink $group {
        [lindex $sink 0] connect $branch
      }
    }
  }
  lassign [dict get $tap point] x y
  puts [format "core tap %2d at %7.1f %7.1f: %3d clock pins, %4d registers, %d trunk stages" $index \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [dict get $tap sinks]] [dict get $tap weight] [dict get $tap stages]]
  lappend tap_nets $net
  incr index
}
foreach inst [[block] getInsts] {
  if {[string match core_trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
    set net [output_net $inst]
    if {[lsearch -exact $tap_nets $net] < 0} {
      $net setDoNotTouch 1
    }
  }
}
$root_net setDoNotTouch 1
puts "core trunk: $trunk_count cells, $deepest stages to the farthest tap"
global_connect
detailed_placement

# leaf cells on the tap nets
set leaves {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend leaves [$iterm getInst]
    }
  }
}

# The leaf trees are built first and held, so that the tree builder balances
# each tap tree on the arrival behind every leaf and no leaf needs padding of
# its own for the spread within its tap.
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none -clk_nets [lmap leaf $leaves {[output_net $leaf] getName}] {*}$tree_options
set held [hold_trees $leaves]
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none -clk_nets [lmap net $tap_nets {$net getName}] {*}$tree_options
release $held

# The taps differ by their trunk stages, so each tap cell takes delay cells at
# its input until the middle of its arrivals lies within half a fine step of
# the latest tap's.
set pad_count 0
set tap_cells [lmap net $tap_nets {[$net getFirstOutput] getInst}]
balance $tap_cells 0.0

# Leaves that the tap trees left more than a fine step early are padded too.
set target [balance $leaves [expr {$core_pad_delay / 2}]]
puts "core tree: $pad_count delay cells, leaves and taps balanced to [format %.3f $target] ns"

# The other trees are built whole by the tree builder, with the core tree held.
set held {}
foreach net [tree_nets $core_mux 1] {
  foreach object [list $net [[$net getFirstOutput] getInst]] {
    if {![$object isDoNotTouch]} {
      $object setDoNotTouch 1
      lappend held $object
    }
  }
}
estimate_parasitics -placement
clock_tree_synthesis -apply_ndr none {*}$tree_options
release $held
