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

# gcells reached from a start round the macros, with their distances
proc grid_distances {start} {
  set core [[block] getCoreArea]
  set columns [expr {[$core xMax] / $::trunk_pitch + 1}]
  set rows [expr {[$core yMax] / $::trunk_pitch + 1}]
  set distances [dict create $start 0]
  set queue [list $start]
  set level 0
  while {[llength $queue] > 0} {
    incr level
    set next {}
    foreach cell $queue {
      lassign $cell i j
      foreach {di dj} {1 0 -1 0 0 1 0 -1} {
        set step [list [expr {$i + $di}] [expr {$j + $dj}]]
        lassign $step si sj
        if {$si < 0 || $sj < 0 || $si >= $columns || $sj >= $rows
            || [dict exists $distances $step] || [dict exists $::trunk_blocked $step]} {
          continue
        }
        dict set distances $step $level
        lappend next $step
      }
    }
    set queue $next
  }
  return $distances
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

# a clock buffer or inverter driving a new net
proc add_repeater {master name input location} {
  set inst [odb::dbInst_create [block] [master $master] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  [$inst findITerm A] connect $input
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

proc inverts {master} {
  return [regexp {(inv|mux2i)_[0-9]+$} $master]
}

# Groups of at most a count of items within a span, by halving the groups
# that are too large.
proc split_groups {items count span} {
  if {[llength $items] <= 1 || ([llength $items] <= $count && [spread $items] <= $span)} {
    return [list $items]
  }
  lassign [cluster $items 2] halves
  if {[llength [lindex $halves 0]] == 0 || [llength [lindex $halves 1]] == 0} {
    set middle [expr {[llength $items] / 2}]
    set halves [list [lrange $items 0 [expr {$middle - 1}]] [lrange $items $middle end]]
  }
  set groups {}
  foreach half $halves {
    if {[llength $half] > 0} {
      lappend groups {*}[split_groups $half $count $span]
    }
  }
  return $groups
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

# estimated load of a group of {iterm location weight} items on one driver
# at their centre, in pF
proc group_load {items} {
  if {[llength $items] == 0} {
    return 0.0
  }
  set total 0.0
  foreach item $items {
    set load [lindex $item 0]
    set master [[$load getInst] getMaster]
    set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$load getMTerm] getName]] 0]
    if {$pin ne ""} {
      set total [expr {$total + [get_property $pin capacitance]}]
    }
  }
  return [expr {$total + [spread $items] * $::core_leaf_wire_cap}]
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

# Delays are read on global routes once the trunk stands, since placement
# estimates price the trunk at the default width and make its long paths
# late against the routed tree.
proc core_estimate {} {
  if {$::core_routes} {
    detailed_placement
    global_route -allow_congestion
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# delay cells in front of a cell's clock input, coarse ones first
proc pad_input {inst delay} {
  set pin [input_pin $inst]
  set input [$pin getNet]
  set held [list $inst [$inst isDoNotTouch] $input [$input isDoNotTouch]]
  $inst setDoNotTouch 0
  $input setDoNotTouch 0
  set coarse [expr {int($delay / $::core_coarse_pad_delay)}]
  set fine [expr {int(($delay - $coarse * $::core_coarse_pad_delay) / $::core_pad_delay)}]
  set masters [concat [lrepeat $coarse $::core_coarse_pad_cell] [lrepeat $fine $::core_pad_cell]]

  # a delay cell would drive a tap's large input too slowly
  set load [get_property [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$pin getMTerm] getName]] 0] capacitance]
  if {[llength $masters] > 0 && $load > $::core_pad_load} {
    if {$fine > 0} {
      set masters [lreplace $masters end end $::core_pad_driver]
    } else {
      lappend masters $::core_pad_driver
    }
  }
  foreach master $masters {
    set name "core_pad_$::pad_count"
    incr ::pad_count
    set net [add_buffer $master $name [$pin getNet] [$inst getLocation]]
    $pin disconnect
    $pin connect $net
  }
  foreach {object touch} $held {
    $object setDoNotTouch $touch
  }
  return [llength $masters]
}

# Cells whose arrivals lie more than the tolerance before the latest are
# padded by the cells' nominal delays, then once more for what is left.
proc balance {cells tolerance} {
  foreach pass {1 2} {
    core_estimate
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
  core_estimate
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

# The root multiplexer is resized and placed again, since at its new width it
# can cover a cell beside it. An inverting root has another output pin, so it
# replaces the cell under the same name.
set core_routes 0
set core_mux [root_mux [dict get $clock_roots core]]
if {[[master $core_root_cell] findMTerm X] eq "NULL"} {
  set name [$core_mux getName]
  set location [$core_mux getLocation]
  set connections {}
  foreach iterm [$core_mux getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [expr {[$iterm isOutputSignal] ? "output" : [[$iterm getMTerm] getName]}] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $core_mux
  set core_mux [odb::dbInst_create [block] [master $core_root_cell] $name]
  foreach {pin net} $connections {
    if {$pin eq "output"} {
      foreach iterm [$core_mux getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
    } else {
      [$core_mux findITerm $pin] connect $net
    }
  }
  $core_mux setLocation {*}$location
} else {
  $core_mux swapMaster [master $core_root_cell]
}
if {[[$core_mux getMaster] getName] ne $core_root_cell} {
  error "root multiplexer is [[$core_mux getMaster] getName], not $core_root_cell"
}
$core_mux setPlacementStatus PLACED
detailed_placement
$core_mux setPlacementStatus FIRM
set root_net [output_net $core_mux]

# A gate whose registers spread wider than the gate span, or that has more
# registers than one clock buffer can drive with a sharp edge, is copied, one
# copy for each group of its registers.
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
  set most [expr {min([llength $loads] / $core_gate_min_registers, $core_gate_copies)}]
  set count [expr {min(max(int(ceil($span / $core_gate_span)), int(ceil([llength $loads] / double($core_gate_sinks)))),
    $most)}]
  set groups [list $loads]
  set centres {}
  while {1} {
    if {$count >= 2} {
      lassign [cluster $loads $count] groups centres
    }
    set heavy [lsearch -exact [lmap group $groups {expr {[group_load $group] > $core_leaf_max_load}}] 1]
    if {$heavy < 0 || $count >= $most} {
      break
    }
    set count [expr {max($count + 1, 2)}]
  }
  if {$count < 2} {
    continue
  }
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
}
puts "core tree: $copies gate copies"

# every gate at the strongest drive of its kind, at the centre of its registers
set gates {}
foreach iterm [$root_net getITerms] {
  set gate [$iterm getInst]
  if {![$iterm isInputSignal] || ![is_leaf_driver $gate]} {
    continue
  }
  regsub {_[0-9]+$} [[$gate getMaster] getName] "_$core_gate_drive" strong
  if {[master $strong] ne "NULL"} {
    $gate swapMaster [master $strong]
  }
  set loads {}
  foreach load [[output_net $gate] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [list $load [pin_location $load] 1]
    }
  }
  if {[llength $loads] > 0} {
    $gate setLocation {*}[group_centre $loads]
    $gate setPlacementStatus PLACED
  }
  lappend gates $gate
}

# The registers and macros that no gate drives hang on group cells, one for
# each compact group.
set direct {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![is_leaf_driver [$iterm getInst]]} {
    lappend direct [list $iterm [pin_location $iterm] 1]
  }
}
set group_cells {}
set index 0
foreach group [split_groups $direct $core_group_sinks $core_group_span] {
  set group_net [add_repeater $core_group_cell "core_group_$index" $root_net [group_centre $group]]
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $group_net
  }
  lappend group_cells [[$group_net getFirstOutput] getInst]
  incr index
}
set leaves [concat $gates $group_cells]
puts "core tree: [llength $gates] gates and [llength $group_cells] group cells for [llength $direct] registers and macros"

# Taps at the centres of compact groups of leaves, each driving its leaves
# directly, and branch points at the centres of compact groups of taps.
set leaf_items [lmap leaf $leaves {list [input_pin $leaf] [pin_location [input_pin $leaf]] 1}]
set tap_groups [split_groups $leaf_items $core_tap_leaves $core_tap_span]
set tap_items [lmap group $tap_groups {list $group [group_centre $group] 1}]
set branch_groups [split_groups $tap_items $core_branch_taps $core_branch_span]
set trunk_pitch [um $core_trunk_pitch]
set trunk_blocked [macro_cells $trunk_pitch]

# shortest way from the hub round the macros
proc way_to {cell} {
  set way [list $cell]
  while {[dict get $::distances $cell] > 0} {
    set near [expr {[dict get $::distances $cell] - 1}]
    lassign $cell i j
    foreach {di dj} {0 -1 0 1 -1 0 1 0} {
      set step [list [expr {$i + $di}] [expr {$j + $dj}]]
      if {[dict exists $::distances $step] && [dict get $::distances $step] == $near} {
        set cell $step
        break
      }
    }
    lappend way $cell
  }
  return [lreverse $way]
}

# The hub beside the root drives one repeated path to each branch point. A
# path's first cell stands beside the hub and the others a stage apart, the
# last at the branch point, which drives the taps of its group. The first
# cells are buffers, whose small input keeps the hub fast however many paths
# it drives. The root and the other trunk cells invert, so a tap inverts
# where the path has left the clock inverted.
lassign [$core_mux getLocation] root_x root_y
set hub_cell [free_cell [grid_cell [list $root_x $root_y]]]
set distances [grid_distances $hub_cell]
set stage [expr {int($core_stage_length / $core_trunk_pitch)}]
set trunk_count 0
set hub_net [add_repeater $core_hub_cell "core_trunk_$trunk_count" $root_net [cell_point $hub_cell]]
incr trunk_count

# The hub drives a few sub-hubs beside it, each the paths of one sector
# round the hub, so that no cell above the trunk drives more than a sharp
# edge allows.
lassign [cell_point $hub_cell] hub_x hub_y
set sectors {}
foreach group $branch_groups {
  lassign [group_centre $group] x y
  lappend sectors [list [expr {atan2($y - $hub_y, $x - $hub_x)}] $group]
}
set sectors [lsort -real -index 0 $sectors]
set path_input [dict create]
set sub_hubs [expr {min($core_sub_hubs, [llength $sectors])}]
for {set index 0} {$index < $sub_hubs} {incr index} {
  set first [expr {$index * [llength $sectors] / $sub_hubs}]
  set last [expr {($index + 1) * [llength $sectors] / $sub_hubs - 1}]
  set sub_net [add_repeater $core_sub_hub_cell "core_trunk_$trunk_count" $hub_net [cell_point $hub_cell]]
  incr trunk_count
  foreach sector [lrange $sectors $first $last] {
    dict set path_input [lindex $sector 1] $sub_net
  }
}
set sub_inverts [expr {$sub_hubs > 0 && [inverts $core_sub_hub_cell]}]
set tap_nets {}
set deepest 0
set tap_index 0
foreach group $branch_groups {
  set branch_cell [free_cell [grid_cell [group_centre $group]]]
  if {![dict exists $distances $branch_cell]} {
    error "branch point at [cell_point $branch_cell] cannot be reached round the macros"
  }
  set way [way_to $branch_cell]
  set input [expr {[dict exists $path_input $group] ? [dict get $path_input $group] : $hub_net}]
  set inverted [expr {[inverts $core_root_cell] != [inverts $core_hub_cell] != $sub_inverts}]
  set cells 0
  set length 0
  set reach 0
  foreach cell [lrange $way 1 end-1] {
    incr length
    if {$length >= $reach} {
      set master [expr {$cells == 0 ? $core_path_cell : $core_trunk_cell}]
      set input [add_repeater $master "core_trunk_$trunk_count" $input [cell_point $cell]]
      incr trunk_count
      incr cells
      set inverted [expr {$inverted != [inverts $master]}]
      set length 0
      set reach $stage
    }
  }
  set input [add_repeater $core_trunk_cell "core_trunk_$trunk_count" $input [cell_point $branch_cell]]
  incr trunk_count
  incr cells
  set inverted [expr {$inverted != [inverts $core_trunk_cell]}]
  set deepest [expr {max($deepest, $cells)}]
  foreach tap $group {
    set tap_master [expr {$inverted ? $core_tap_inverter : $core_tap_buffer}]
    set tap_point [cell_point [free_cell [grid_cell [lindex $tap 1]]]]
    set tap_net [add_repeater $tap_master "core_tap_$tap_index" $input $tap_point]
    foreach sink [lindex $tap 0] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $tap_net
    }
    lassign $tap_point x y
    puts [format "core tap %3d at %7.1f %7.1f: %2d leaves, %5.0f um from the hub, %d trunk cells, %s" $tap_index \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [llength [lindex $tap 0]] \
      [expr {([llength $way] - 1) * $core_trunk_pitch}] $cells $tap_master]
    lappend tap_nets $tap_net
    incr tap_index
  }
}
puts "core trunk: $trunk_count cells, [llength $branch_groups] branch points, $tap_index taps, at most $deepest trunk cells to a branch point"

foreach inst [[block] getInsts] {
  if {[string match core_trunk_* [$inst getName]] || [string match core_tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [output_net $inst] setDoNotTouch 1
  }
}
$root_net setDoNotTouch 1
global_connect
detailed_placement

# pin and estimated wire capacitance that a cell drives, in pF
proc leaf_load {driver loads} {
  set total 0.0
  set items [list [list $driver [$driver getLocation] 1]]
  foreach load $loads {
    set master [[$load getInst] getMaster]
    set pin [lindex [get_lib_pins -quiet */[$master getName]/[[$load getMTerm] getName]] 0]
    if {$pin ne ""} {
      set total [expr {$total + [get_property $pin capacitance]}]
    }
    lappend items [list $load [pin_location $load] 1]
  }
  return [expr {$total + [spread $items] * $::core_leaf_wire_cap}]
}

# A gate of up to one level's registers drives them itself when its load
# is light enough for a sharp edge, or else through one clock buffer beside
# it, and a group cell drives its registers directly. The larger leaves get
# their trees from the tree builder. The leaf trees are then held while taps
# and leaves take delay cells at their inputs until their arrivals meet the
# latest.
set built {}
set index 0
set direct 0
foreach leaf $leaves {
  set net [output_net $leaf]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $core_leaf_sinks} {
    lappend built [$net getName]
  } elseif {[is_leaf_driver $leaf] && ![string match core_group_* [$leaf getName]]
            && [leaf_load $leaf $loads] <= $core_gate_load} {
    incr direct
  } elseif {[is_leaf_driver $leaf] && ![string match core_group_* [$leaf getName]]} {
    set buffer_net [add_repeater $core_leaf_buffer "core_leaf_$index" $net [$leaf getLocation]]
    incr index
    foreach load $loads {
      $load disconnect
      $load connect $buffer_net
    }
  }
}
detailed_placement
estimate_parasitics -placement
if {[llength $built] > 0} {
  clock_tree_synthesis -apply_ndr none -clk_nets $built {*}$core_leaf_options
}
puts "core tree: $direct gates driving their registers, $index leaf buffers, [llength $built] leaf trees from the tree builder"
set held [hold_trees $leaves]

# The trunk nets take their rule before the trial routes.
set trunk_layers [join $clock_trunk_layers :]
create_ndr -name core_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
foreach inst [[block] getInsts] {
  if {[string match core_trunk_* [$inst getName]]} {
    assign_ndr -ndr core_trunk -net [[output_net $inst] getName]
  }
}
assign_ndr -ndr core_trunk -net [$root_net getName]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set core_routes 1
set_propagated_clock [all_clocks]

# latest leaves before balancing, with the arrival at their clock input
core_estimate
set report {}
foreach leaf $leaves {
  set arrivals [lmap sink [tree_sinks $leaf] {get_property [sta::db_to_sta_pin $sink] arrival_max_rise}]
  if {[llength $arrivals] > 0} {
    set input [get_property [sta::db_to_sta_pin [input_pin $leaf]] arrival_max_rise]
    lappend report [list [tcl::mathfunc::max {*}$arrivals] $input [$leaf getName] [llength $arrivals]]
  }
}
foreach line [lrange [lsort -real -decreasing -index 0 $report] 0 4] {
  lassign $line latest input name count
  puts [format "core leaf %-50s input %.3f ns, latest register %.3f ns, %d registers" $name $input $latest $count]
}
set trees [lmap line $report {linsert $line 0 [expr {[lindex $line 0] - [lindex $line 1]}]}]
foreach line [lrange [lsort -real -decreasing -index 0 $trees] 0 9] {
  lassign $line own latest input name count
  puts [format "core leaf tree %-50s %.3f ns to the latest of %d registers" $name $own $count]
}

# Each tap takes the delay that all its leaves need, the leaves the rest.
# The last cell in front of a tap drives the tap's large input and is slower
# than its nominal delay, so a tap is padded two fine steps short.
set pad_count 0
set middles [dict create]
foreach leaf $leaves {
  dict set middles $leaf [middle_arrival $leaf]
}
set target [tcl::mathfunc::max {*}[dict values $middles]]
foreach net $tap_nets {
  set need $target
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $middles [$iterm getInst]]} {
      set need [expr {min($need, $target - [dict get $middles [$iterm getInst]])}]
    }
  }
  if {$need > 3 * $core_pad_delay} {
    pad_input [[$net getFirstOutput] getInst] [expr {$need - 2 * $core_pad_delay}]
  }
}
global_connect
set target [balance $leaves [expr {$core_pad_delay / 2}]]
puts "core tree: $pad_count delay cells, leaves and taps balanced to [format %.3f $target] ns"
release $held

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
