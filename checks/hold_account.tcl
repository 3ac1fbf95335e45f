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
  set instance [get_property $pin instance]
  return [list [get_full_name $instance] [get_property $instance ref_name] [get_property [get_property $pin liberty_port] name]]
}

# Hold cells are those that the repair names hold, and every delay cell,
# which synthesis never uses. A cell that carries a clock belongs to a tree,
# such as the delay cells of the scan_clk branches.
set pattern $::env(CHECK_HOLD_CELLS)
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
  # a cell on a path that this mode does not time has no arrival
  set path [lindex [find_timing_paths -through $output -path_delay min -group_path_count 1] 0]
  if {[catch {expr {[get_property $output arrival_min] - [get_property $input arrival_min]}} delay]} {
    set delay -
    set path ""
  }
  set fields [list hold $name [$master getName] [micron_area $master] $delay]
  if {$path eq ""} {
    lappend fields - - - - - - - - -
  } else {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    lappend fields [get_property $path slack] \
      {*}[pin_record [get_property $path startpoint]] [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
      {*}[pin_record [get_property $path endpoint]] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  }
  puts $out [join $fields "\t"]
}
close $out
