source flow/common.tcl
set corner ss

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
  read_liberty $lib
}
read_db $::env(ECO_START)
source $::env(FLOW_RC)
read_spef $::env(ECO_START_SPEF)
set ::clock_tree_built 1
read_constraints $::env(FLOW_SDC)

# the worst slew on each signal net of the start, so that the change loads
# only nets with room under the limit
set held [lift_held_ports]
set out [open $::env(ECO_SLEWS) w]
puts $out [join {net slew_ns limit_ns} "\t"]
set limit [sta::max_slew_check_limit]
foreach net [[block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $out [join [list [$net getName] [format %.3f $worst] [format %.3f $limit]] "\t"]
}
close $out
hold_ports_again $held
