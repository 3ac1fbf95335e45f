source flow/common.tcl
read_views
read_db $build/8_cts_tree.odb
set ::clock_tree_built 1
read_constraints $::env(FLOW_SHIFT_SDC)
source $::env(FLOW_RC)

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
set_padding

# In shift, scan_clk reaches every tree through the A1 input of its root
# multiplexer. Each root gets a branch of its own from the scan_clk pin, and
# the branches of the shallow trees take the delay that brings their registers
# to the arrival of the core tree, so the functional paths carry none of it.
set scan_net [[[block] findBTerm scan_clk] getNet]
set roots [dict create]
foreach {domain root} $clock_roots {
  dict set roots $domain [root_mux $root]
}

# shortest way between two gcells that keeps clear of the macros
proc clear_path {blocked pitch from to} {
  set die [[block] getDieArea]
  set columns [expr {[$die dx] / $pitch + 1}]
  set rows [expr {[$die dy] / $pitch + 1}]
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
        if {$si < 0 || $sj < 0 || $si >= $columns || $sj >= $rows
            || [dict exists $parent $step] || ([dict exists $blocked $step] && $step ne $to)} {
          continue
        }
        dict set parent $step $cell
        lappend next $step
      }
    }
    set queue $next
  }
  error "no way from $from to $to clear of the macros"
}

# buffers left on scan_clk by placement repair
set pending [list $scan_net]
set old_cells {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
      lappend old_cells [$iterm getInst]
      lappend pending [output_net [$iterm getInst]]
    }
  }
}
dict for {domain mux} $roots {
  set a1 [$mux findITerm A1]
  $a1 disconnect
  $a1 connect $scan_net
}
foreach inst $old_cells {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
puts "scan_clk: [llength $old_cells] placement buffers removed"

# gcells that a macro or its halo covers
set pitch [um 20]
set halo [um $macro_halo]
set blocked [dict create]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set i [expr {([$box xMin] - $halo) / $pitch}]} {$i <= ([$box xMax] + $halo) / $pitch} {incr i} {
      for {set j [expr {([$box yMin] - $halo) / $pitch}]} {$j <= ([$box yMax] + $halo) / $pitch} {incr j} {
        dict set blocked "$i $j" 1
      }
    }
  }
}

# repeaters along each branch
# A branch starts with a clock buffer beside the pin and goes on with clock
# inverters a stage apart on the trunk rule. Where that leaves the branch
# inverted, its last cell is a buffer.
proc add_repeater {master name input location} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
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

set source [[lindex [[[block] findBTerm scan_clk] getBPins] 0] getBBox]
set start [list [expr {([$source xMin] + [$source xMax]) / 2 / $pitch}] [expr {([$source yMin] + [$source yMax]) / 2 / $pitch}]]
set spacing [expr {int(round($scan_branch_pitch / [ord::dbu_to_microns $pitch]))}]
set branch_nets {}
set order {}
foreach domain [dict keys $roots] {
  if {![dict exists $scan_branch_from $domain]} {
    lappend order $domain
  }
}
lappend order {*}[dict keys $scan_branch_from]
foreach domain $order {
  set mux [dict get $roots $domain]
  lassign [$mux getLocation] x y
  set from $start
  set input $scan_net
  if {[dict exists $scan_branch_from $domain]} {
    set upper [dict get $roots [dict get $scan_branch_from $domain]]
    lassign [$upper getLocation] ux uy
    set from [list [expr {$ux / $pitch}] [expr {$uy / $pitch}]]
    set input [[$upper findITerm A1] getNet]
  }
  set path [clear_path $blocked $pitch $from [list [expr {$x / $pitch}] [expr {$y / $pitch}]]]
  set places [list 0]
  for {set index $spacing} {$index < [llength $path] - 1} {incr index $spacing} {
    lappend places $index
  }
  set masters [lrepeat [llength $places] $scan_branch_cell]
  lset masters 0 $scan_branch_first
  if {[llength [lsearch -all $masters $scan_branch_cell]] % 2} {
    lset masters end $scan_branch_first
  }
  set count 0
  foreach index $places master $masters {
    lassign [lindex $path $index] i j
    set input [add_repeater $master "scan_clk_${domain}_$count" $input \
      [list [expr {$i * $pitch}] [expr {$j * $pitch}]]]
    lappend branch_nets $input
    incr count
  }
  set a1 [$mux findITerm A1]
  $a1 disconnect
  $a1 connect $input
  puts [format "scan_clk branch %-4s %5.0f um from %s, %d cells (%s)" $domain \
    [expr {[llength $path] * [ord::dbu_to_microns $pitch]}] \
    [expr {[dict exists $scan_branch_from $domain] ? "the [dict get $scan_branch_from $domain] root" : "the pin"}] \
    $count [lmap master $masters {regsub {.*__} $master ""}]]
}
# clock nets, so that the branches keep to the clock layers
$scan_net setSigType CLOCK
foreach net $branch_nets {
  $net setSigType CLOCK
  assign_ndr -ndr core_trunk -net [$net getName]
}
global_connect
detailed_placement
estimate_parasitics -placement

set added [balance_scan_branches $roots {estimate_parasitics -placement}]
dict for {domain masters} $added {
  puts "scan_clk branch $domain cells added (-removed): [llength $masters] ($masters)"
}

dict for {domain mean} [shift_means $roots] {
  puts [format "shift arrival %-4s mean %.3f ns at the slow corner" $domain $mean]
}

global_connect
detailed_placement
check_placement
check_supplies
save_stage 8_cts
