source [file join [file dirname [info script]] load_layout.tcl]

set out $::env(FLOOR_OUT)
set scene [sta::cmd_scene]
set block [ord::get_db_block]

# root nets and their buffers, as the trace of the DEF gives them
set groups {}
set buffer_of {}
set handle [open $::env(FLOOR_GROUPS)]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 4} {
    error "groups file: unparsed line: $line"
  }
  lassign $fields group root driver buffers
  lappend groups [list $group $root $driver $buffers]
  foreach buffer $buffers {
    dict set buffer_of $buffer $group
  }
}
close $handle
if {[llength $groups] == 0} {
  error "groups file holds no net"
}

# routed length of every net, for the sample
if {$::env(FLOOR_LENGTHS)} {
  report_wire_length -net [get_nets *] -detailed_route -file $out/wire_length.csv
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc find_net {name} {
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [sta::find_net $form]
    if {$net ne "NULL" && $net ne ""} {
      return $net
    }
  }
  error "net $name is not in the layout"
}

proc master_of {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return port
  }
  return [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]
}

proc output_net {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getInst] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [find_net [[$iterm getNet] getName]]
    }
  }
  error "[get_full_name $pin] drives no net"
}

proc location {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    set box [[$::block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc edge_name {path} {
  return [expr {[$path edge] eq "^" ? "rise" : "fall"}]
}

proc slew {pin edge} {
  return [format %.5f [expr {[sta::Vertex_slew [lindex [$pin vertices] 0] $edge max] * 1e9}]]
}

proc worst_slew {pin} {
  return [expr {max([slew $pin rise], [slew $pin fall])}]
}

proc pin_cap {pin} {
  set port [sta::Pin_liberty_port $pin]
  if {$port eq "NULL" || $port eq ""} {
    return 0
  }
  return [format %.6f [expr {[$port capacitance $::scene max] * 1e12}]]
}

proc net_cap {net} {
  return [format %.6f [expr {[$net capacitance $::scene max] * 1e12}]]
}

proc slack {pin {kind max}} {
  set value [get_property $pin slack_$kind]
  return [expr {abs($value) > 1e6 ? "-" : [format %.4f $value]}]
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  return [expr {abs($value) > 1e6 ? "-" : [format %.4f $value]}]
}

proc flip {edge} {
  return [expr {$edge eq "rise" ? "fall" : "rise"}]
}

# Latest arrival at a pin on the edge of its worst path, the latest arrival at
# the root driver's output on the edge that reaches the pin through the
# buffers' inversions, the driver input on the worst path with its arrivals and
# slews of both edges, and the worst path's own arrival at the pin.
proc walk {pin driver inverted} {
  set driver_pin [get_full_name $driver]
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    return [list - - - - - - - - - -]
  }
  # Every path to a sink passes its driver, so the difference of the latest
  # arrivals at the two is the delay from the driver's output.
  set edge [edge_name $path]
  set result [list [arrival $pin $edge] $edge]
  set driver_edge [expr {$inverted ? [flip $edge] : $edge}]
  lappend result [arrival $driver $driver_edge] $driver_edge
  set pins [$path pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name $pin]} {
    set pins [lreverse $pins]
  }
  set index -1
  for {set position [expr {[llength $pins] - 1}]} {$position >= 0} {incr position -1} {
    if {[get_full_name [lindex $pins $position]] eq $driver_pin} {
      set index $position
      break
    }
  }
  set path_arrival [format %.4f [expr {[$path arrival] * 1e9}]]
  if {$index <= 0 || [sta::Pin_is_top_level_port $driver]} {
    return [concat $result - - - - - $path_arrival]
  }
  set input [lindex $pins [expr {$index - 1}]]
  return [concat $result [get_full_name $input] [arrival $input rise] [arrival $input fall] \
            [slew $input rise] [slew $input fall] $path_arrival]
}

proc inverting {master} {
  return [regexp {__(clk)?inv_|__bufinv_} $master]
}

# load of a sink's own output, and its clock pin slew where it has one
proc sink_context {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    return {0 -}
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set load 0
  set clock -
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $load == 0} {
      set load [net_cap [find_net [[$iterm getNet] getName]]]
    } elseif {$name eq "CLK" || $name eq "GATE"} {
      set clock_pin [sta::find_pin "[$inst getName]/$name"]
      if {$clock_pin ne "NULL" && $clock_pin ne ""} {
        set clock [slew $clock_pin rise]
      }
    }
  }
  return [list $load $clock]
}

set nets_out [open $out/nets.tsv w]
set sinks_out [open $out/sinks.tsv w]
set buffers_out [open $out/buffers.tsv w]
set drivers_out [open $out/drivers.tsv w]
puts $nets_out [join {group net role driver_pin spef_cap_pf pin_cap_pf wire_cap_pf loads} "\t"]
puts $sinks_out [join {group net pin master x y cap_pf slack arrival edge slew driver_arrival driver_edge
  input_pin input_arrival_rise input_arrival_fall input_slew_rise input_slew_fall output_load_pf clock_slew
  worst_slew hold_slack inverted path_arrival} "\t"]
puts $buffers_out [join {group name master x y input_net output_net load_pf input_slew output_slew} "\t"]
puts $drivers_out [join {group root kind driver_pin master x y input_pin input_arrival_rise input_arrival_fall
  input_slew_rise input_slew_fall output_slew_rise output_slew_fall} "\t"]

# one root net and every net its buffers drive
proc census {group root driver buffers kind} {
  set root_net [find_net $root]
  set driver_pin [lindex [sta::net_driver_pins $root_net] 0]
  if {$driver_pin eq ""} {
    error "net $root has no driver"
  }
  set driver_name [get_full_name $driver_pin]
  set master [master_of $driver_pin]
  lassign [location $driver_pin] x y
  set walked [walk $driver_pin $driver_pin 0]
  puts $::drivers_out [join [list $group $root $kind $driver_name $master $x $y {*}[lrange $walked 4 8] \
    [slew $driver_pin rise] [slew $driver_pin fall]] "\t"]

  set pending [list [list $root_net root 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net role inverted
    set net_name [get_full_name $net]
    set loads [sta::net_load_pins $net]
    puts $::nets_out [join [list $group $net_name $role [get_full_name [lindex [sta::net_driver_pins $net] 0]] \
      [net_cap $net] [format %.6f [expr {[$net pin_capacitance $::scene max] * 1e12}]] \
      [format %.6f [expr {[$net wire_capacitance $::scene max] * 1e12}]] [llength $loads]] "\t"]
    foreach pin $loads {
      set instance [expr {[sta::Pin_is_top_level_port $pin] ? "" : [plain [get_full_name [sta::Pin_instance $pin]]]}]
      if {$instance ne "" && [dict exists $::buffer_of $instance] && [dict get $::buffer_of $instance] eq $group} {
        set output_net [output_net $pin]
        set output [lindex [sta::net_driver_pins $output_net] 0]
        lassign [location $pin] bx by
        puts $::buffers_out [join [list $group $instance [master_of $pin] $bx $by \
          $net_name [get_full_name $output_net] [net_cap $output_net] [worst_slew $pin] [worst_slew $output]] "\t"]
        lappend pending [list $output_net buffer [expr {$inverted ^ [inverting [master_of $pin]]}]]
        continue
      }
      lassign [location $pin] sx sy
      set sink_master [master_of $pin]
      set walked [walk $pin $driver_pin $inverted]
      set edge [lindex $walked 1]
      set sink_slew [slew $pin [expr {$edge eq "-" ? "rise" : $edge}]]
      puts $::sinks_out [join [list $group $net_name [get_full_name $pin] $sink_master $sx $sy [pin_cap $pin] \
        [slack $pin] {*}[lrange $walked 0 1] $sink_slew {*}[lrange $walked 2 8] {*}[sink_context $pin] \
        [worst_slew $pin] [slack $pin min] $inverted [lindex $walked 9]] "\t"]
    }
  }
}

foreach item $groups {
  lassign $item group root driver buffers
  census $group $root $driver $buffers buffered
}

# unbuffered signal nets for the wire fit, a few of every length band
set sample 0
set per_band $::env(FLOOR_SAMPLE_PER_BAND)
if {$per_band > 0} {
  set bands {0 20 40 80 160 320 640 1280 100000}
  set lengths {}
  set handle [open $out/wire_length.csv]
  while {[gets $handle line] >= 0} {
    set words [split $line " "]
    if {[lindex $words 0] eq "drt:"} {
      dict set lengths [lindex $words 1] [lindex $words 2]
    }
  }
  close $handle
  set taken {}
  set handle [open $::env(FLOOR_CANDIDATES)]
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != 2} {
      error "candidates file: unparsed line: $line"
    }
    lassign $fields net driver
    if {![dict exists $lengths $net]} {
      continue
    }
    set length [dict get $lengths $net]
    for {set band 0} {$length >= [lindex $bands [expr {$band + 1}]]} {incr band} {}
    if {[dict exists $taken $band] && [dict get $taken $band] >= $per_band} {
      continue
    }
    dict incr taken $band
    incr sample
    census s$sample $net $driver {} sample
  }
  close $handle
}

foreach handle [list $nets_out $sinks_out $buffers_out $drivers_out] {
  close $handle
}
puts "census: [llength $groups] buffered root nets, $sample sample nets, parasitics $parasitics"
