# worst setup and hold slack at the clock gates' enable (GATE) and scan
# enable (SCE) pins, with the constraints' derates
source [file join [file dirname [info script]] .. checks load_layout.tcl]

set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $gates] == 0} {
  error "no clock gate in the layout"
}
set out [open $::env(CHECK_REPORT) w]
puts $out "# mode $mode corner $corner parasitics $parasitics gates [llength $gates]"
foreach name {GATE SCE} {
  set worst [dict create max {1e9 -} min {1e9 -}]
  set timed 0
  foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == $name"] {
    foreach kind {max min} {
      set slack [get_property $pin slack_$kind]
      if {$slack eq "" || $slack >= 1e9} {
        continue
      }
      if {$kind eq "max"} {
        incr timed
      }
      if {$slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack [get_full_name $pin]]
      }
    }
  }
  lassign [dict get $worst max] setup setup_pin
  lassign [dict get $worst min] hold hold_pin
  puts $out [format "%s\t%d\t%.3f\t%s\t%.3f\t%s" $name $timed $setup $setup_pin $hold $hold_pin]
}
close $out
