source flow/common.tcl
load_stage 7_detailed_place

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_padding

# A buffer at every port that switches, clocks aside. The scan outputs are
# held low in the functional mode, so they get theirs one by one.
buffer_ports -inputs -outputs
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  if {![is_tree_cell [[$net getFirstOutput] getInst]]} {
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer -net_name port_net
  }
}
detailed_placement

# root multiplexers at their clock pins, some at a stronger drive
set core [[block] getCoreArea]
set inset [um 5]
foreach {domain root} $clock_roots {
  set mux [root_mux $root]
  if {[dict exists $root_cells $domain]} {
    $mux swapMaster [[ord::get_db] findMaster [dict get $root_cells $domain]]
  }
  set port [lindex [[[$mux findITerm A0] getNet] getBTerms] 0]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset - [[$mux getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset - [[$mux getMaster] getHeight])}]
  $mux setLocation $x $y
  $mux setPlacementStatus PLACED
}
detailed_placement

# The tree builder would otherwise draw each root towards its registers and
# leave the wire from the pin unbuffered.
foreach {domain root} $clock_roots {
  set mux [root_mux $root]
  $mux setPlacementStatus FIRM
  lassign [$mux getLocation] x y
  puts [format "root %-4s %s at %.1f %.1f" $domain [$mux getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Options of the tool's own, the skew limit and single roots among them, come
# from its hook.
set tree_options {}
set core_leaf_options {}
if {[info exists ::env(FLOW_CTS_HOOK)]} {
  source $::env(FLOW_CTS_HOOK)
}
if {$core_tree eq "designed"} {
  source flow/core_tree.tcl
} else {
  estimate_parasitics -placement
  clock_tree_synthesis -apply_ndr none {*}$tree_options
}
file mkdir $build/reports
report_cts -out_file $build/reports/cts.txt

# The core trunk crosses the whole die, so its nets get double width and
# double spacing on the trunk layers, to which the clock layer range keeps
# them. In the designed tree the trunk is the root net and the nets of the
# trunk cells. The stock tree has no such cells, so there every core net that
# drives only tree cells takes the rule.
set trunk_layers [join $clock_trunk_layers :]
if {[[block] findNonDefaultRule core_trunk] eq "NULL"} {
  create_ndr -name core_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
}
set core_mux [root_mux [dict get $clock_roots core]]
set trunk_nets {}
if {$core_tree eq "designed"} {
  lappend trunk_nets [output_net $core_mux]
  foreach inst [[block] getInsts] {
    if {[string match core_trunk_* [$inst getName]]} {
      lappend trunk_nets [output_net $inst]
    }
  }
} else {
  foreach net [tree_nets $core_mux] {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_tree_cell [$iterm getInst]]} {
        set leaf 1
      }
    }
    if {!$leaf} {
      lappend trunk_nets $net
    }
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr core_trunk -net [$net getName]
}
set trunk [llength $trunk_nets]
puts "core trunk nets with double width and spacing: $trunk"

detailed_placement
check_placement
check_supplies
save_stage 8_cts_tree
