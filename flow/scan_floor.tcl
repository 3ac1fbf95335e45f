foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS_ss) {
  read_liberty $lib
}
read_def $::env(FLOOR_DEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOOR_SPEF)

# the trees as built, without the derates
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay

set sinks {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin is_register_clock]} {
    lappend sinks $pin
  }
}

set out [open $::env(FLOOR_REPORT) w]
foreach {domain clock} {core core_clk cell cell_clk pkt pkt_clk reg reg_clk} {
  set mux [get_cells u_${domain}_clk_mux.mux_cell]
  set master [get_property $mux ref_name]
  set output [get_pins -of_objects $mux -filter "direction == output"]
  set edge [expr {[string match *mux2i* $master] ? "fall" : "rise"}]
  set root [get_property $output arrival_max_$edge]
  set net_name [get_full_name [get_nets -of_objects $output]]
  sta::with_output_to_variable text "report_net -digits 5 {$net_name}"
  if {![regexp {Total capacitance: *[0-9.]+-?([0-9.]*)} $text match load] || $load eq ""} {
    regexp {Total capacitance: *([0-9.]+)} $text match load
  }

  # sinks that the root reaches, registers and macros
  set arrivals {}
  foreach pin $sinks {
    if {[lmap item [get_property $pin clocks] {get_name $item}] eq $clock} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  puts $out [join [list root $domain [get_full_name $mux] $master $edge [format %.4f $root] $load $count \
    [format %.4f [tcl::mathfunc::min {*}$arrivals]] [format %.4f $mean] [format %.4f [tcl::mathfunc::max {*}$arrivals]]] "\t"]
}
close $out
