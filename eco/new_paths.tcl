source flow/common.tcl
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
  read_liberty $lib
}
read_db $build/final.odb
source $::env(FLOW_RC)
read_spef $build/parasitics/final_$corner.spef
set ::clock_tree_built 1
read_constraints $::env([expr {$mode eq "func" ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}])

# The nets that the change made or routed again, with the worst path through
# each, late and early, under the mode's case analysis, and their slew
# against the limit with the analysis lifted, as sign-off checks slews.
set out [open $build/reports/new_paths_${mode}_$corner.tsv w]
puts $out [join {mode corner net driver pins setup_ns hold_ns slew_ns slew_limit_ns} "\t"]
set changes [open $build/change_list.tsv]
gets $changes
set rows {}
while {[gets $changes line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind ni {new_net reroute}} {
    continue
  }
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "new paths: no net $name"
  }
  set figures {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -through $net -path_delay $delay] 0]
    lappend figures [expr {$path eq "" ? "-" : [format %.3f [get_property $path slack]]}]
  }
  lappend rows $name $net $figures
}
close $changes

set held [lift_held_ports]
foreach {name net figures} $rows {
  set slew 0.0
  set driver -
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    if {[get_property $pin direction] eq "output"} {
      set driver [get_full_name $pin]
    }
  }
  puts $out [join [list $mode $corner $name $driver [llength [get_pins -quiet -of_objects $net]] {*}$figures \
    [format %.3f $slew] [format %.3f [sta::max_slew_check_limit]]] "\t"]
}
close $out
hold_ports_again $held
