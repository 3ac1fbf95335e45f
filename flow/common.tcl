source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

proc read_views {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(FLOW_LIBS) {
    read_liberty $lib
  }
}

# Object queries that find nothing are counted while the constraints are
# read, so that a constraint matching nothing stops the flow.
proc read_constraints {sdc} {
  set ::unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command flow_$command
    proc $command {args} [string map [list COMMAND $command] {
      set found [flow_COMMAND {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched "COMMAND $args"
      }
      return $found
    }]
  }
  read_sdc $sdc
  foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename flow_$command $command
  }
}

proc load_stage {stage {sdc ""}} {
  read_views
  read_db $::build/$stage.odb
  read_constraints [expr {$sdc eq "" ? $::env(FLOW_SDC) : $sdc}]
  source $::env(FLOW_RC)
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc block {} {
  return [ord::get_db_block]
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc is_flop {inst} {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

proc flops {} {
  set result {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst]} {
      lappend result $inst
    }
  }
  return $result
}

# fails the stage on a supply pin left open
proc check_supplies {} {
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
}

# fails the stage on a macro off the grid, outside the core or overlapping another
proc check_macros {} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        puts "macro $name overlaps $other_name"
        incr faults
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults > 0} {
    error "$faults macro placement faults"
  }
}

# fails the stage on a constraint that matched nothing
proc check_unmatched {} {
  foreach query $::unmatched {
    puts "constraint matches nothing: $query"
  }
  if {[llength $::unmatched] > 0} {
    error "[llength $::unmatched] constraints match nothing"
  }
}

# fails the stage on an unconstrained endpoint, once the chains are stitched
proc check_unconstrained {} {
  set report $::build/logs/unconstrained.txt
  check_setup -unconstrained_endpoints -verbose > $report
  set handle [open $report]
  set text [string trim [read $handle]]
  close $handle
  if {$text ne ""} {
    puts $text
    error "unconstrained endpoints"
  }
}
