source [file join [file dirname [info script]] load_layout.tcl]

# late arrival with the constraints' OCV derates
set register_clocks {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_register_clock]} {
    lappend register_clocks $pin
    set derated([get_full_name $pin]) [get_property $pin arrival_max_rise]
  }
}

# The tree is measured as built and as chip integration balances it, so the
# derates, which the sign-off timing counts on its own, are taken off again.
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

# clock arrival at each register and macro clock pin, and at the clock ports
set out [open $::env(CHECK_REPORT) w]
puts $out "# mode $mode corner $corner parasitics $parasitics"
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    puts $out "source\t[get_name $clock]\t[get_full_name $source]\t[get_property $source arrival_max_rise]"
  }
}
foreach pin $register_clocks {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set master [get_property [get_property $pin instance] ref_name]
  if {[llength $clocks] == 0} {
    puts $out "sink\t-\t[get_full_name $pin]\t$master\t-\t-"
  } else {
    puts $out "sink\t[join $clocks ,]\t[get_full_name $pin]\t$master\t[get_property $pin arrival_max_rise]\t$derated([get_full_name $pin])"
  }
}

# clock-pin slew at every register and macro, and at the clock gates
set registers [dict create]
foreach pin $register_clocks {
  dict set registers [get_full_name $pin] 1
}
set clock_pins [dict create]
foreach pin [concat $register_clocks [get_pins -hierarchical */CLK]] {
  dict set clock_pins [get_full_name $pin] $pin
}
dict for {name pin} $clock_pins {
  set slew [get_property $pin slew_max]
  set kind [expr {[dict exists $registers $name] ? "slew" : "gate_slew"}]
  puts $out "$kind\t$name\t[expr {$slew eq "" ? "-" : $slew}]"
}
close $out
