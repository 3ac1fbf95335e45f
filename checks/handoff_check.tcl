proc mark {args} {
  puts "READBACK $args"
}

# worst slack over every path group
proc worst_slack {delay args} {
  set worst none
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? $worst : [format %.3f $worst]}]
}

proc mark_port_slack {} {
  set inputs [all_inputs -no_clocks]
  mark slack setup_in [worst_slack max -from $inputs] setup_out [worst_slack max -to [all_outputs]] \
    hold_in [worst_slack min -from $inputs] hold_out [worst_slack min -to [all_outputs]]
}

# driver pins of no net, or of a net without a load
proc loadless_drivers {} {
  set drivers [dict create]
  foreach inst [get_cells *] {
    set iterator [$inst pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin is_driver] && [$pin net] eq "NULL"} {
        dict set drivers [get_full_name $pin] 1
      }
    }
    $iterator finish
  }
  foreach net [get_nets *] {
    set pins {}
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
      lappend pins [$iterator next]
    }
    $iterator finish
    if {[llength $pins] == 1 && [[lindex $pins 0] is_driver]} {
      dict set drivers [get_full_name [lindex $pins 0]] 1
    }
  }
  return $drivers
}

# Commands of SDC 2.1 and its object queries. Hand-off constraints are run
# command by command in an empty interpreter that knows only these, so that a
# sourced file, a procedure, a variable or any other Tcl stops them.
set sdc_commands {
  create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_false_path
  set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay set_max_time_borrow
  set_min_delay set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock set_sense
  set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load set_logic_dc
  set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout set_max_transition
  set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance set_timing_derate set_units
  set_wire_load_min_block_size set_wire_load_mode set_wire_load_model set_wire_load_selection_group
  current_instance set_hierarchy_separator set_voltage
  all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells get_lib_pins
  get_libs get_nets get_pins get_ports
}

proc plain_sdc_set {args} {
  if {[llength $args] != 2 || [lindex $args 0] ne "sdc_version"} {
    error "set of a Tcl variable"
  }
}

proc plain_sdc_fault {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set child [interp create -safe]
  set spaces [$child eval {namespace children ::}]
  foreach command [$child eval {info commands}] {
    $child hide $command
  }
  $child invokehidden namespace delete {*}$spaces
  foreach command $::sdc_commands {
    $child alias $command list $command
  }
  $child alias set plain_sdc_set

  set fault ""
  set command ""
  for {set number 1} {$number <= [llength $lines]} {incr number} {
    if {$command eq ""} {
      set first $number
    }
    append command [lindex $lines $number-1] "\n"
    if {![info complete $command] || [regexp {\\\n$} $command]} {
      continue
    }
    if {[regexp {^\s*[^#\s]} $command] && [string first "{*}" $command] >= 0} {
      set fault "line $first: argument expansion"
    } elseif {[catch {$child eval $command} message]} {
      set fault "line $first: $message"
    }
    if {$fault ne ""} {
      break
    }
    set command ""
  }
  if {$fault eq "" && [string trim $command] ne ""} {
    set fault "line $first: the file ends inside a command"
  }
  interp delete $child
  return $fault
}

if {[info exists ::env(READBACK_SDC)] && $::env(READBACK_VIEW) eq "netlist"} {
  set fault [plain_sdc_fault $::env(READBACK_SDC)]
  if {$fault eq ""} {
    mark sdc_plain yes
  } else {
    puts "READBACK sdc_plain no $fault"
  }
}

foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}

switch $::env(READBACK_VIEW) {
  abstract {
    read_verilog $::env(READBACK_NETLIST)
    link_design aal5_sar_top
    mark linked

    # every port of the netlist on the abstract and on the model
    set master [[ord::get_db] findMaster aal5_sar]
    set cell [lindex [get_lib_cells */aal5_sar] 0]
    set handle [open $::env(READBACK_PORTS)]
    set ports [split [string trim [read $handle]] "\n"]
    close $handle
    set no_lef {}
    set no_lib {}
    foreach port $ports {
      if {[$master findMTerm $port] eq "NULL"} {
        lappend no_lef $port
      }
      if {[$cell find_liberty_port $port] eq "NULL"} {
        lappend no_lib $port
      }
    }
    mark ports [llength $ports]
    mark lef_pins [llength [$master getMTerms]] missing [llength $no_lef] [lrange $no_lef 0 4]
    mark lib_pins missing [llength $no_lib] [lrange $no_lib 0 4]

    # port paths under the block's own budgets
    mark begin sdc
    read_sdc $::env(READBACK_SDC)
    mark end sdc
    report_checks -path_delay max -from [get_ports {utp_rx_data[0]}] -format full_clock_expanded
    report_checks -path_delay max -to [get_ports {pkt_out_data[0]}] -format full_clock_expanded
    mark_port_slack
  }
  netlist {
    mark begin netlist
    read_verilog $::env(READBACK_NETLIST)
    link_design aal5_sar
    mark end netlist
    mark instances [llength [get_cells *]] nets [llength [get_nets *]] ports [llength [get_ports *]]

    if {[info exists ::env(READBACK_SPEF)]} {
      mark begin spef
      read_spef $::env(READBACK_SPEF)
      mark end spef
      # An output that drives no load, such as a tie cell's unused side, an
      # antenna load buffer or the unused read port of a RAM macro, has no
      # wire to extract and is counted apart.
      with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
      set loadless [loadless_drivers]
      set unannotated 0
      set partial unknown
      set section ""
      foreach line [split $annotation "\n"] {
        set name [string map {\\ ""} [string trim $line]]
        if {[regexp {Found \d+ unannotated drivers} $line]} {
          set section whole
        } elseif {[regexp {Found (\d+) partially unannotated drivers} $line -> partial]} {
          set section part
        } elseif {$section eq "whole" && $name ne "" && ![dict exists $loadless $name]} {
          incr unannotated
        }
      }
      mark unannotated $unannotated loadless [dict size $loadless] partial $partial
    }
    if {[info exists ::env(READBACK_SDC)]} {
      # the flat timing of the block, as signed off, against which the model is held
      if {[info exists ::env(READBACK_FLAT)]} {
        set ::clock_tree_built 1
      }
      mark begin sdc
      read_sdc $::env(READBACK_SDC)
      mark end sdc
      set clocks {}
      foreach clock [all_clocks] {
        lappend clocks [get_name $clock]
      }
      mark clocks {*}[lsort $clocks]
      if {[info exists ::env(READBACK_FLAT)]} {
        mark_port_slack
      }
    }
  }
  default {
    error "no read-back view $::env(READBACK_VIEW)"
  }
}
mark done
