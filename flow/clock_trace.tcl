# Stage by stage trace of a clock's latest and earliest paths on a layout: for
# each of the TRACE_COUNT latest and TRACE_EARLIEST earliest register or macro
# clock pins of TRACE_CLOCK, every cell from the pin
# back to the clock port with its arrival, delay, output slew, fanout and
# routed wire. Runs on a final layout in a layout session
# (checks/load_layout.tcl), or on a flow stage (TRACE_STAGE) with the flow's
# own wires: placement or global-route estimates, or the stage's extraction.
# The derates are taken off as the clock-tree check takes them off.
if {[info exists ::env(TRACE_STAGE)] && $::env(TRACE_STAGE) ne ""} {
  source [file join [file dirname [info script]] common.tcl]
  set stage $::env(TRACE_STAGE)
  set mode $::env(TRACE_MODE)
  set corner ss
  read_views
  read_db $build/$stage.odb
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_trunk_layers -]
  source $::env(FLOW_RC)
  load_parasitics $stage ss
  set ::clock_tree_built 1
  read_constraints [expr {$mode eq "func" ? $::env(FLOW_SDC) : $::env(FLOW_SHIFT_SDC)}]
  set_propagated_clock [all_clocks]
  set parasitics "flow's wires of $stage"
} else {
  source [file join [file dirname [info script]] .. checks load_layout.tcl]
}

set clock_name $::env(TRACE_CLOCK)
set count [expr {[info exists ::env(TRACE_COUNT)] ? $::env(TRACE_COUNT) : 3}]
set earliest [expr {[info exists ::env(TRACE_EARLIEST)] ? $::env(TRACE_EARLIEST) : 0}]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

proc inverting {master} {
  return [regexp {(inv|invlp|mux2i)_[0-9]+$} $master]
}

proc edge_value {pin property edge} {
  set value [get_property $pin ${property}_max_$edge]
  if {$value eq "" || $value > 1e9} {
    error "no $property at [get_full_name $pin]"
  }
  return $value
}

proc net_facts {iterm} {
  set net [$iterm getNet]
  set loads 0
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} {
      incr loads
    }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [ord::dbu_to_microns [$wire getLength]]}]
  return [list [$net getName] $loads $length]
}

set source ""
foreach clock [all_clocks] {
  if {[get_name $clock] eq $clock_name} {
    set source [lindex [get_property $clock sources] 0]
  }
}
if {$source eq ""} {
  error "the constraints of mode $mode define no clock $clock_name"
}
set origin [edge_value $source arrival rise]

set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_register_clock]} {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[lsearch -exact $clocks $clock_name] >= 0} {
      lappend sinks [list [expr {[edge_value $pin arrival rise] - $origin}] $pin]
    }
  }
}
if {[llength $sinks] == 0} {
  error "no clock pin is reached by $clock_name"
}
set sinks [lsort -real -decreasing -index 0 $sinks]
set out [open $::env(CHECK_REPORT) w]
puts $out "# trace of $clock_name, mode $mode, corner $corner, parasitics $parasitics, [llength $sinks] sinks"
puts $out [format "# earliest %.3f ns, latest %.3f ns" [lindex $sinks end 0] [lindex $sinks 0 0]]
set traced [lrange $sinks 0 [expr {$count - 1}]]
if {$earliest > 0} {
  set first [expr {max($count, [llength $sinks] - $earliest)}]
  set traced [concat $traced [lreverse [lrange $sinks $first end]]]
}
foreach sink $traced {
  lassign $sink latest pin
  set rank [expr {[lsearch -exact -index 1 $sinks $pin] < $count ? "latest" : "earliest"}]
  puts $out [format "\nsink %s at %.3f ns (%s)" [get_full_name $pin] $latest $rank]
  puts $out [format "%-44s %-28s %4s %8s %8s %7s %7s %5s %8s" instance cell edge input output delay slew loads wire_um]
  set edge rise
  set iterm [sta::sta_to_db_pin $pin]
  set stages {}
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [sta::db_to_sta_pin $driver]
    # the input that carries the clock and arrives latest
    set best ""
    set best_arrival -1e9
    if {[inverting $master]} {
      set in_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } else {
      set in_edge $edge
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      set pin_in [sta::db_to_sta_pin $input]
      set clocks [lmap clock [get_property $pin_in clocks] {get_name $clock}]
      if {[lsearch -exact $clocks $clock_name] < 0} {
        continue
      }
      set value [get_property $pin_in arrival_max_$in_edge]
      if {$value ne "" && $value < 1e9 && $value > $best_arrival} {
        set best $input
        set best_arrival $value
      }
    }
    if {$best eq ""} {
      error "no clock input at $master [$inst getName]"
    }
    lassign [net_facts $driver] net_name loads length
    set arrival [edge_value $output arrival $edge]
    lappend stages [format "%-44s %-28s %4s %8.3f %8.3f %7.3f %7.3f %5d %8.0f" [$inst getName] \
      [regsub {^sky130_fd_sc_hd__} $master ""] $edge [expr {$best_arrival - $origin}] [expr {$arrival - $origin}] \
      [expr {$arrival - $best_arrival}] [edge_value $output slew $edge] $loads $length]
    set edge $in_edge
    set iterm $best
  }
  lassign [net_facts $iterm] net_name loads length
  lappend stages [format "%-44s %-28s %4s %8s %8.3f %7s %7.3f %5d %8.0f" [get_full_name $source] port $edge "" 0.0 "" \
    [edge_value $source slew $edge] $loads $length]
  foreach line [lreverse $stages] {
    puts $out $line
  }
}
close $out
