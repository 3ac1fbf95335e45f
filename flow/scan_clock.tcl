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
set source [[lindex [[[block] findBTerm scan_clk] getBPins] 0] getBBox]
set start [list [expr {([$source xMin] + [$source xMax]) / 2 / $pitch}] [expr {([$source yMin] + [$source yMax]) / 2 / $pitch}]]
set spacing [expr {int(round($scan_branch_pitch / [ord::dbu_to_microns $pitch]))}]
dict for {domain mux} $roots {
  lassign [$mux getLocation] x y
  set path [clear_path $blocked $pitch $start [list [expr {$x / $pitch}] [expr {$y / $pitch}]]]
  set input $scan_net
  set count 0
  for {set index 0} {$index < [llength $path] - 1} {incr index $spacing} {
    lassign [lindex $path $index] i j
    set input [add_buffer $scan_branch_buffer "scan_clk_${domain}_$count" $input \
      [list [expr {$i * $pitch}] [expr {$j * $pitch}]]]
    incr count
  }
  set a1 [$mux findITerm A1]
  $a1 disconnect
  $a1 connect $input
  puts [format "scan_clk branch %-4s %5.0f um, %d buffers" $domain \
    [expr {[llength $path] * [ord::dbu_to_microns $pitch]}] $count]
}
global_connect
detailed_placement
estimate_parasitics -placement

set added [balance_scan_branches $roots {estimate_parasitics -placement}]
dict for {domain masters} $added {
  puts "scan_clk branch $domain delay cells: [llength $masters] ($masters)"
}

dict for {domain mean} [shift_means $roots] {
  puts [format "shift arrival %-4s mean %.3f ns at the slow corner" $domain $mean]
}

global_connect
detailed_placement
check_placement
check_supplies
save_stage 8_cts
