source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)

set repair_design_options {}
set setup_repair_options {}
proc route_options {} {
  return {}
}
foreach hook {FLOW_REPAIR_HOOK FLOW_ROUTE_HOOK} {
  if {[info exists ::env($hook)] && $::env($hook) ne ""} {
    source $::env($hook)
  }
}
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

# room around the cells for every legalisation
proc set_padding {} {
  set_placement_padding -global -left $::cell_padding -right $::cell_padding
  set_placement_padding -masters $::padded_cells -left 1 -right 1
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

# every corner's cell and macro views, for the stages that time hold
proc read_corner_views {} {
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
  define_corners {*}$::env(FLOW_CORNERS)
  foreach corner $::env(FLOW_CORNERS) {
    foreach lib $::env(FLOW_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# a stage after the clock tree, with every corner and propagated clocks; the
# wires go first, as at sign-off, because the port budgets take their
# reference register from the arrivals seen while the constraints are read
proc load_clocked_stage {stage sdc} {
  read_corner_views
  read_db $::build/$stage.odb
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_trunk_layers -]
  source $::env(FLOW_RC)
  load_parasitics $stage
  set ::clock_tree_built 1
  read_constraints $sdc
}

proc root_mux {root} {
  foreach inst [[block] getInsts] {
    if {[string match "$root.*" [$inst getName]] && [$inst findITerm A1] ne "NULL"} {
      return $inst
    }
  }
  error "no root multiplexer under $root"
}

proc is_tree_cell {inst} {
  return [regexp {__(clk)?(buf|inv|bufinv|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# nets of a clock tree below its root, through buffers and inverters and, if
# asked, through clock gates and any other cell on the way
proc tree_nets {root {through_gates 0}} {
  set nets {}
  set seen [dict create]
  set pending [list [output_net $root]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_flop $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_tree_cell $inst] || $through_gates} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $nets
}

# clock pins of the registers and macros that a root multiplexer drives
proc tree_sinks {root} {
  set sinks {}
  foreach net [tree_nets $root 1] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_flop $inst] || [[$inst getMaster] isBlock])} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Stages are numbered in flow order: the trees stand from 8, global routes
# from 10 and wires from 11 on, and the final layout is routed.
proc stage_number {stage} {
  if {[regexp {^(\d+)_} $stage -> number]} {
    return $number
  }
  return 99
}

proc stage_has_tree {stage} {
  return [expr {[stage_number $stage] >= 8}]
}

# wires as estimated from placement or global routes, or as extracted with
# the corner's rules once the stage is routed; every corner's without a corner
proc load_parasitics {stage {corner ""}} {
  set number [stage_number $stage]
  if {$number >= 11} {
    foreach each [expr {$corner eq "" ? $::env(FLOW_CORNERS) : $corner}] {
      set spef $::build/parasitics/${stage}_$each.spef
      if {![file exists $spef]} {
        error "$spef is missing: routed stages are extracted before they are timed"
      }
      if {$corner eq ""} {
        read_spef -corner $each $spef
      } else {
        read_spef $spef
      }
    }
  } elseif {$number == 10} {
    read_guides $::build/10_global_route.guide
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The router's timer gives a net that case analysis holds no slew, where
# sign-off's timer gives it the slew of its driver and wire, so repair runs
# with the analysis lifted from the test ports and puts it back after. Options
# that only the router's repair takes come from its hook.
proc lift_held_ports {} {
  set held {}
  foreach port [get_ports -quiet $::held_ports] {
    set value [sta::pin_case_logic_value [[sta::top_instance] find_pin [get_full_name $port]]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
  return $held
}

proc hold_ports_again {held} {
  foreach {port value} $held {
    set_case_analysis $value $port
  }
}

# Drivers of nets over the slew target are sized up before any buffering,
# from the earliest arrival on, because a sharper edge upstream also mends the
# nets behind it. Repair then buffers only the nets that sizing leaves.
proc net_over_slew {net target} {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin slew_max] > $target} {
      return 1
    }
  }
  return 0
}

# Clock gates and latches keep their cells, and so do the synchronizers'
# stages. A register's clock pin loads its tree within 0.05 fF at every size,
# so registers are sized after the tree too.
proc keeps_cell {inst} {
  foreach pin {GCLK GATE GATE_N} {
    if {[$inst findITerm $pin] ne "NULL"} {
      return 1
    }
  }
  return [regexp {\.(first|second)_stage} [$inst getName]]
}

proc size_for_slew {target} {
  set held [lift_held_ports]
  set drivers [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set over 0
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      if {[$iterm isOutputSignal]} {
        set driver $pin
      }
      if {!$over && [get_property $pin slew_max] > $target} {
        set over 1
      }
    }
    if {$over && $driver ne ""} {
      dict set drivers [get_full_name $driver] [get_property $driver arrival_max_rise]
    }
  }

  set sized 0
  set left 0
  foreach {name arrival} [lsort -real -stride 2 -index 1 [dict get $drivers]] {
    set driver [get_pins $name]
    set net [get_nets -of_objects $driver]
    if {![net_over_slew $net $target]} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set inst [[block] findInst [get_full_name $cell]]
    if {[$inst isDoNotTouch] || [keeps_cell $inst] || ![regexp {^(\w+?)_(\d+)$} $master -> family drive]} {
      incr left
      continue
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
      if {[regexp "^${family}_(\\d+)\$" [get_name $lib_cell] -> size] && $size > $drive} {
        lappend sizes [list $size [get_name $lib_cell]]
      }
    }
    # a larger input must not push the net ahead of it over the target
    set inputs {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      set input [get_nets -quiet -of_objects $pin]
      if {$input ne "" && ![net_over_slew $input $target]} {
        lappend inputs $input
      }
    }
    set mended 0
    foreach size [lsort -integer -index 0 -unique $sizes] {
      replace_cell $cell [lindex $size 1]
      if {[llength [lmap input $inputs {expr {[net_over_slew $input $target] ? 1 : [continue]}}]]} {
        break
      }
      if {![net_over_slew $net $target]} {
        set mended 1
        break
      }
    }
    if {$mended} {
      incr sized
    } else {
      replace_cell $cell $master
      incr left
    }
  }
  hold_ports_again $held
  puts "slew sizing: [dict size $drivers] drivers over $target ns, $sized sized up, $left left to repair"
  return $sized
}

proc repair_held_design {args} {
  # a larger driver loads the net ahead of it, so sizing is repeated
  for {set pass 0} {$pass < 3 && [size_for_slew $::sizing_slew_target] > 0} {incr pass} {}
  set held [lift_held_ports]
  repair_design {*}$::repair_design_options {*}$args
  hold_ports_again $held
}

# slew and load violations, the held nets' among them
proc limit_violations {} {
  set held [lift_held_ports]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  hold_ports_again $held
  return $count
}

proc add_buffer {master name input location} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [block] ${name}_net]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $net
}

# mean shift arrival of each domain's registers, the latest over the corners
# that are loaded
proc shift_means {roots} {
  set result [dict create]
  dict for {domain mux} $roots {
    set sum 0.0
    set count 0
    foreach iterm [tree_sinks $mux] {
      if {[is_flop [$iterm getInst]]} {
        set sum [expr {$sum + [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]}]
        incr count
      }
    }
    dict set result $domain [expr {$sum / $count}]
  }
  return $result
}

# Buffers and inverters of the trees that the tree builder builds, and the
# other sizes of the same polarity that they may take on extracted routes.
proc is_stage_cell {inst} {
  return [regexp {__(clk)?(buf|inv|invlp|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc stage_masters {inst} {
  set name [[$inst getMaster] getName]
  set kind [expr {[regexp {inv(lp)?_[0-9]+$} $name] ? $::balance_inverter_cells : $::balance_buffer_cells}]
  return [lmap cell $kind {expr {"sky130_fd_sc_hd__$cell" eq $name ? [continue] : "sky130_fd_sc_hd__$cell"}}]
}

proc worst_slew {iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# worst slew at the loads of a net
proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set worst [expr {max($worst, [worst_slew $iterm])}]
    }
  }
  return $worst
}

proc load_slew {inst} {
  return [net_load_slew [output_net $inst]]
}

proc load_slew_ahead {inst} {
  return [net_load_slew [[$inst findITerm A] getNet]]
}

# worst slew at the loads of a cell and at those of the cell that drives it
proc local_slew {inst} {
  return [expr {max([load_slew $inst], [load_slew_ahead $inst])}]
}

# A tree whose registers arrive in shift after the core tree's mean by more
# than half the delay of a level of buffers that every register passes, right
# below the last cell that they all share, gives that level back: each buffer
# becomes a copy of the shared cell, driven from the shared cell's input, and
# the shared cell goes. The stage count below the copies falls by one, every
# register moves alike, and each copy drives only its buffer's old load.
# Returns the cells taken out.
proc drop_tree_level {mux target mean} {
  set shared $mux
  while {1} {
    set loads [lmap iterm [[output_net $shared] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![is_stage_cell [lindex $loads 0]]} {
      break
    }
    set shared [lindex $loads 0]
  }
  if {$shared eq $mux || [$shared isDoNotTouch] || [llength $loads] == 0} {
    return {}
  }
  set delays {}
  foreach cell $loads {
    if {![is_stage_cell $cell] || [regexp {inv(lp)?_[0-9]+$} [[$cell getMaster] getName]] || [$cell isDoNotTouch]} {
      return {}
    }
    set input [sta::db_to_sta_pin [$cell findITerm A]]
    set output [sta::db_to_sta_pin [[output_net $cell] getFirstOutput]]
    lappend delays [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  }
  if {$mean - $target <= [tcl::mathfunc::min {*}$delays] / 2} {
    return {}
  }
  set source [[$shared findITerm A] getNet]
  set master [$shared getMaster]
  set taken [list -[$shared getName]]
  foreach cell $loads {
    set name [$cell getName]
    set output [output_net $cell]
    set place [$cell getLocation]
    lappend taken -$name
    odb::dbInst_destroy $cell
    set copy [odb::dbInst_create [block] $master ${name}_lift]
    [$copy findITerm A] connect $source
    foreach iterm [$copy getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $output
      }
    }
    $copy setLocation {*}$place
    $copy setPlacementStatus PLACED
    lappend taken +[$copy getName]
    if {[$output getWire] ne "NULL"} {
      odb::dbWire_destroy [$output getWire]
    }
  }
  set dropped [output_net $shared]
  odb::dbInst_destroy $shared
  odb::dbNet_destroy $dropped
  if {[$source getWire] ne "NULL"} {
    odb::dbWire_destroy [$source getWire]
  }
  global_connect
  return $taken
}

# Delay cells go in front of the A1 pin of each root whose registers arrive in
# shift before the core tree's mean: coarse ones while they do not pass it,
# then fine ones until at most half a fine step is left either way. The core
# tree takes none, since its latest registers set the shift insertion. A
# branch that arrives late with no delay cell to give back takes a level of
# buffers out of its tree. A branch's cells
# leave the other trees as they are, so each branch is settled on its own.
# The parasitics are brought up to date by the given command after each cell,
# and the branches are then left to no repair.
proc balance_scan_branches {roots update} {
  set means [shift_means $roots]
  set target [dict get $means core]
  set added [dict create]
  dict for {domain mean} $means {
    if {$domain eq "core"} {
      continue
    }
    set mux [dict get $roots $domain]
    set a1 [$mux findITerm A1]
    [$a1 getNet] setDoNotTouch 0
    set masters {}

    # A branch that the extracted wires put past the core tree gives back
    # its last delay cells while more than half of one is left over. Its net
    # to A1 loses its wire, which the caller routes again.
    while {$mean - $target > 0} {
      set pad [[$a1 getNet] getFirstOutput]
      if {$pad eq "NULL" || ![string match "scan_clk_${domain}_delay_*" [[$pad getInst] getName]]} {
        break
      }
      set pad [$pad getInst]
      set input [[$pad findITerm A] getNet]
      set output [$a1 getNet]
      foreach object [list $pad $input $output] {
        $object setDoNotTouch 0
      }
      $a1 disconnect
      $a1 connect $input
      eval $update
      set now [dict get [shift_means [dict create $domain $mux]] $domain]
      if {$target - $now > ($mean - $now) / 2} {
        $a1 disconnect
        $a1 connect $output
        eval $update
        break
      }
      lappend masters -[[$pad getMaster] getName]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      if {[$input getWire] ne "NULL"} {
        odb::dbWire_destroy [$input getWire]
      }
      set mean $now
    }
    if {$mean - $target > $::shift_mean_tolerance / 2} {
      lappend masters {*}[drop_tree_level $mux $target $mean]
      eval $update
      set mean [dict get [shift_means [dict create $domain $mux]] $domain]
    }
    foreach master $::scan_branch_delays {
      set fine [expr {$master eq [lindex $::scan_branch_delays end]}]
      while {$target - $mean > 0 && [llength $masters] < 40} {
        set input [$a1 getNet]
        set index 0
        while {[[block] findInst "scan_clk_${domain}_delay_$index"] ne "NULL"} {
          incr index
        }
        set name "scan_clk_${domain}_delay_$index"
        set net [add_buffer $master $name $input [$mux getLocation]]
        $a1 disconnect
        $a1 connect $net
        eval $update
        set now [dict get [shift_means [dict create $domain $mux]] $domain]
        if {$now - $target > ($fine ? ($now - $mean) / 2 : 0)} {
          $a1 disconnect
          $a1 connect $input
          odb::dbInst_destroy [[block] findInst $name]
          odb::dbNet_destroy $net
          eval $update
          break
        }
        set mean $now
        lappend masters $master
      }
    }
    dict set added $domain $masters
  }
  foreach inst [[block] getInsts] {
    if {[string match scan_clk_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [output_net $inst] setDoNotTouch 1
    }
  }
  return $added
}

# nets on the clock trunk rule: the core trunk and the scan_clk branches
proc trunk_nets {} {
  set names {}
  foreach net [[block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "core_trunk"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc route_in_detail {report} {
  detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
    -output_drc $report -verbose 1 {*}[route_options]
}
