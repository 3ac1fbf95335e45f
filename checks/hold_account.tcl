source [file join [file dirname [info script]] load_layout.tcl]

set out [open $::env(CHECK_REPORT) w]
puts $out "# mode $mode corner $corner parasitics $parasitics"

proc micron_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# standard-cell area, without taps, fill and decaps
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} \
      || [regexp {__(tap|fill|decap)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [micron_area $master]}]
}
puts $out "cells\t$cells\t$area"

proc pin_record {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] port port]
  }
  set instance [get_cells -of_objects $pin]
  return [list [get_full_name $instance] [get_property $instance ref_name] [get_property $pin lib_pin_name]]
}

# The clock of a path's end is read at its cell's clock pin, because the
# path's own clock property crashes the timer on a path with no clock, such
# as one under a minimum delay.
proc clock_of {pin} {
  if {[get_property $pin is_port]} {
    return -
  }
  foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
    set clocks [get_property $clock_pin clocks]
    if {[llength $clocks] > 0} {
      return [join [lsort [lmap clock $clocks {get_name $clock}]] ,]
    }
  }
  return -
}

# A search through a pin alone walks the whole design, so it is bounded by the
# endpoints that the pin reaches.
proc worst_path {through} {
  set ends [get_fanout -from $through -endpoints_only -flat]
  if {[llength $ends] == 0} {
    return ""
  }
  return [lindex [find_timing_paths -through $through -to $ends -path_delay min -group_path_count 1] 0]
}

proc min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# Hold cells are those that the repair names hold, and every delay cell,
# which synthesis never uses. A cell that carries a clock belongs to a tree,
# such as the delay cells of the scan_clk branches.
set pattern $::env(CHECK_HOLD_CELLS)
set worst [worst_slack -min]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![regexp {^hold[0-9]+$} $name] && ![regexp $pattern [$master getName]]} {
    continue
  }
  set instance [get_cells $name]
  set output [get_pins -of_objects $instance -filter "direction == output"]
  set input [get_pins -of_objects $instance -filter "direction == input"]
  if {[llength $output] != 1 || [llength $input] != 1} {
    puts $out "odd\t$name\t[$master getName]"
    continue
  }
  if {[llength [get_property $output clocks]] > 0} {
    puts $out "tree\t$name\t[$master getName]"
    continue
  }
  # A cell on a path that this mode does not time has no arrival. Pin
  # properties are read before the path is looked up, since reading them can
  # update the timing and free the path.
  if {[catch {expr {[min_arrival $output] - [min_arrival $input]}} delay] || abs($delay) > 1e3} {
    set delay -
  }
  set path [worst_path $output]
  set fields [list hold $name [$master getName] [micron_area $master] $delay]
  if {$path eq "" || $delay eq "-"} {
    lappend fields - - - - - - - - -
  } else {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    lappend fields $slack {*}[pin_record $start] [clock_of $start] {*}[pin_record $end] [clock_of $end]
  }
  puts $out [join $fields "\t"]
}

# hold at the macros, read data and inputs apart
proc worst_hold {option pins} {
  if {[llength $pins] == 0} {
    return -
  }
  if {$option eq "-through"} {
    set path [worst_path $pins]
  } else {
    set path [lindex [find_timing_paths -to $pins -path_delay min -group_path_count 1] 0]
  }
  return [expr {$path eq "" ? "-" : [get_property $path slack]}]
}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $macro_masters] {
  foreach macro [get_cells * -filter "ref_name == $master"] {
    set outputs {}
    set inputs {}
    foreach pin [get_pins -of_objects $macro] {
      if {[regexp {^clk\d$} [get_property $pin lib_pin_name]] || [get_nets -quiet -of_objects $pin] eq ""} {
        continue
      }
      switch [get_property $pin direction] {
        output {lappend outputs $pin}
        input {lappend inputs $pin}
      }
    }
    puts $out [join [list macro [get_full_name $macro] $master [worst_hold -through $outputs] [worst_hold -to $inputs]] "\t"]
  }
}

puts $out "worst\t$worst"
close $out
