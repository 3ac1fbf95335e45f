source flow/common.tcl
load_stage 5_global_place

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# domain and nearest clock gate of a clock net, traced back to a root multiplexer
proc trace_clock {net} {
  set key [$net getName]
  if {[info exists ::clock_of($key)]} {
    return $::clock_of($key)
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "clock net $key has no driving cell"
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set result ""
  foreach {domain root} $::clock_roots {
    if {[regexp "^$root\(\\W|$\)" $name]} {
      set result [list $domain ""]
    }
  }
  if {$result eq "" && [regexp {__s?dlclkp_} $master]} {
    set result [list [lindex [trace_clock [[$inst findITerm CLK] getNet]] 0] $name]
  }
  if {$result eq ""} {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "clock net $key is driven by $name ($master), which is neither a buffer, a gate nor a root"
    }
    set result [trace_clock [[lindex $inputs 0] getNet]]
  }
  set ::clock_of($key) $result
  return $result
}

proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock pin"
}

# registers by domain and clock-gate group
set domain_of [dict create]
set gates_of [dict create]
foreach flop [flops] {
  set net [[clock_pin $flop] getNet]
  if {$net eq "NULL"} {
    error "[$flop getName] has no clock"
  }
  lassign [trace_clock $net] domain gate
  if {$gate eq ""} {
    set gate "$domain root"
  }
  dict set domain_of [$flop getName] $domain
  dict set gates_of $domain $gate 1
  lappend group_members($domain,$gate) $flop
}

# A chain must not end on the first stage of a synchronizer, named so or
# taking its data from another domain.
proc can_end {flop} {
  if {[regexp $::synchronizer_first [$flop getName]]} {
    return 0
  }
  set d [[$flop findITerm D] getNet]
  if {$d eq "NULL" || [$d getFirstOutput] eq "NULL"} {
    return 1
  }
  set source [[$d getFirstOutput] getInst]
  if {![dict exists $::domain_of [$source getName]]} {
    return 1
  }
  return [expr {[dict get $::domain_of [$source getName]] eq [dict get $::domain_of [$flop getName]]}]
}

# serpentine through a group in bands of six rows, from the corner nearest the chain's end
proc order_group {flops from} {
  set band [expr {6 * [[[lindex [[block] getRows] 0] getSite] getHeight]}]
  set items {}
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend items [list $flop $x [expr {$y / $band}]]
    lappend xs $x
    lappend ys $y
  }
  set x_mid [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y_mid [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set upward [expr {[lindex $from 1] <= $y_mid}]
  set eastward [expr {[lindex $from 0] <= $x_mid}]
  set items [lsort -integer -index 2 -[expr {$upward ? "increasing" : "decreasing"}] $items]
  set ordered {}
  set bands [dict create]
  foreach item $items {
    dict lappend bands [lindex $item 2] $item
  }
  set forward $eastward
  dict for {index members} $bands {
    foreach item [lsort -integer -index 1 -[expr {$forward ? "increasing" : "decreasing"}] $members] {
      lappend ordered [lindex $item 0]
    }
    set forward [expr {!$forward}]
  }
  return $ordered
}

set die [[block] getDieArea]
set start [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]

set chains {}
foreach {domain count} $scan_chains {
  if {![dict exists $gates_of $domain]} {
    error "no register in domain $domain"
  }
  set pending [dict create]
  foreach gate [dict keys [dict get $gates_of $domain]] {
    dict set pending $gate $group_members($domain,$gate)
  }
  set order {}
  set here $start
  while {[dict size $pending] > 0} {
    set best ""
    set best_distance ""
    dict for {gate members} $pending {
      set sum_x 0
      set sum_y 0
      foreach flop $members {
        lassign [centre $flop] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set d [distance $here [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
      if {$best eq "" || $d < $best_distance} {
        set best $gate
        set best_distance $d
      }
    }
    set members [order_group [dict get $pending $best] $here]
    lappend order [list $best $members]
    set here [centre [lindex $members end]]
    dict unset pending $best
  }

  # cut at the group boundaries nearest to equal lengths
  set total 0
  foreach entry $order {
    incr total [llength [lindex $entry 1]]
  }
  set current {}
  set done 0
  set made 0
  foreach entry $order {
    set members [lindex $entry 1]
    set target [expr {double($total) * ($made + 1) / $count}]
    if {[llength $current] > 0 && $made < $count - 1 \
        && abs($done - $target) <= abs($done + [llength $members] - $target)} {
      lappend chains [list $domain $current]
      set current {}
      incr made
    }
    lappend current {*}$members
    incr done [llength $members]
  }
  lappend chains [list $domain $current]
  incr made
  if {$made != $count} {
    error "domain $domain has too few clock-gate groups for $count chains"
  }
}

# move the last register that may end a chain to its end
set fixed {}
foreach chain $chains {
  lassign $chain domain members
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {[can_end [lindex $members $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "no register of a $domain chain may end it"
  }
  set last [lindex $members $index]
  set members [lreplace $members $index $index]
  lappend members $last
  lappend fixed [list $domain $members]
}
set chains $fixed

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set q [$flop findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create [block] "[$flop getName]_scan_q"]
  }
  return [$q getNet]
}

# stitch
set test_mode [port_net test_mode]
set report [open $build/scan_chains.txt w]
puts $report "# chain position domain instance"
set released {}
set index 0
foreach chain $chains {
  lassign $chain domain members
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach flop $members {
    set scd [$flop findITerm SCD]
    if {[$scd getNet] ne "NULL"} {
      $scd disconnect
    }
    $scd connect $previous
    set previous [output_net $flop]
    puts $report "$index $position $domain [string map {\\\[ \[ \\\] \]} [$flop getName]]"
    incr position
  }
  # scan_out stays low in functional operation, so the chain reaches it
  # through an AND gate that test_mode opens
  set bterm [[block] findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    lappend released $old
  }
  set gate [odb::dbInst_create [block] [[ord::get_db] findMaster $scan_out_gate] "scan_out_gate_$index"]
  set out [odb::dbNet_create [block] "scan_out_net_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out
  $bterm connect $out
  set pin [lindex [$bterm getBPins] 0]
  $gate setLocation [[$pin getBBox] xMin] [[[block] getCoreArea] yMin]
  $gate setPlacementStatus PLACED
  puts [format "chain %d %-4s %6d registers, ends on %s" $index $domain [llength $members] [[lindex $members end] getName]]
  incr index
}
close $report

# tie cells and nets that drove the scan outputs and now drive nothing
foreach net [lsort -unique $released] {
  if {[$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr used
      }
    }
    if {$used == 0 && [$inst getMaster] eq [[ord::get_db] findMaster $tie_cell]} {
      odb::dbInst_destroy $inst
    }
  }
}

global_connect
check_supplies
estimate_parasitics -placement
check_unmatched
check_unconstrained

save_stage 6_scan_stitch
write_verilog $build/6_scan_stitch.v
