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
