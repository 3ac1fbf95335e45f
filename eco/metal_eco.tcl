source flow/common.tcl
set layout $::env(ECO_LAYOUT)
source $::env(ECO_PLAN)

read_views
read_db $::env(ECO_START)
read_constraints $::env(FLOW_SDC)
source $::env(FLOW_RC)
file mkdir $layout

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

# the database keeps the brackets of flattened names escaped
proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_iterm {instance pin} {
  set inst [find_inst $instance]
  if {$inst eq "NULL"} {
    error "metal eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $instance has no pin $pin"
  }
  return $iterm
}

# a signal is found from the pin that drives it
proc source_net {driver} {
  lassign $driver instance pin
  if {$instance eq "<port>"} {
    set bterm [[block] findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "metal eco: no port $pin"
    }
    return [$bterm getNet]
  }
  set net [[find_iterm $instance $pin] getNet]
  if {$net eq "NULL"} {
    error "metal eco: $instance/$pin drives no net"
  }
  return $net
}

# A spare's tie net and the spare itself are held from repair, so the hold is
# lifted for the moment of each change.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach each [list $old $net] {
    if {$each ne "NULL" && $each ne ""} {
      lappend held $each [$each isDoNotTouch]
      $each setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne ""} {
    $iterm connect $net
  }
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [format "%.2f %.2f" [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# cells and wires before the change
set before [dict create]
foreach net [[block] getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set changes [open $layout/change_list.tsv w]
puts $changes [join {kind object master place connection} "\t"]
global_route -start_incremental

# each group's gates, from the inner one out
set made {}
foreach group [dict get $plan groups] {
  set outputs {}
  foreach gate [dict get $group gates] {
    set name [dict get $gate spare]
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
      error "metal eco: no spare cell $name"
    }
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $gate master]} {
      error "metal eco: $name is $master, not [dict get $gate master]"
    }
    $inst setDoNotTouch 0
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {[$output getNet] ne "NULL"} {
      error "metal eco: spare cell $name already drives [[$output getNet] getName]"
    }
    set net [odb::dbNet_create [block] eco_${name}]
    $output connect $net
    lappend made $net
    puts $changes [join [list spare $name $master [place_of $inst] "[[$output getMTerm] getName] -> [$net getName]"] "\t"]
    dict for {pin input} [dict get $gate inputs] {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      if {$tie ne "NULL"} {
        rewire $iterm ""
        puts $changes [join [list tie_off $name/$pin $master [place_of $inst] [$tie getName]] "\t"]
      }
      if {[dict exists $input gate]} {
        set signal [lindex $outputs [dict get $input gate]]
      } else {
        set signal [source_net [dict get $input driver]]
      }
      rewire $iterm $signal
      puts $changes [join [list connect $name/$pin $master [place_of $inst] [$signal getName]] "\t"]
    }
    $inst setDoNotTouch 1
    lappend outputs $net
  }

  # the pins that take the new signal
  if {[llength $outputs] > 0} {
    set signal [lindex $outputs end]
  } else {
    set signal [[block] findNet [dict get $group existing]]
    if {$signal eq "NULL"} {
      set signal [[block] findNet [string map {[ \\[ ] \\]} [dict get $group existing]]]
    }
  }
  foreach move [dict get $group moved] {
    set instance [dict get $move instance]
    set pin [dict get $move pin]
    set iterm [find_iterm $instance $pin]
    set old [$iterm getNet]
    if {$old eq "NULL" || [string map {\\ {}} [$old getName]] ne [dict get $move net]} {
      error "metal eco: $instance/$pin is not on [dict get $move net]"
    }
    set inst [$iterm getInst]
    rewire $iterm $signal
    puts $changes [join [list move $instance/$pin [[$inst getMaster] getName] [place_of $inst] "[$old getName] -> [$signal getName]"] "\t"]
  }
}

# Nets whose pins changed lose their wires and are routed again; every other
# wire stays as it is.
set touched {}
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    lappend touched $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set kind [expr {[dict exists $before $name] ? "reroute" : "new_net"}]
    puts $changes [join [list $kind $name - - "[llength [net_pins $net]] pins"] "\t"]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
  -output_drc $layout/drc_metal_eco.rpt -verbose 1
close $changes
puts "metal eco: [llength $made] spare cells used, [llength $touched] nets routed again"

# metal alone: every cell keeps its master, place and orientation
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "metal eco: cell $name was added"
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "metal eco: cell $name changed"
  }
}
if {[dict size $cells_before] != [llength [[block] getInsts]]} {
  error "metal eco: [expr {[dict size $cells_before] - [llength [[block] getInsts]]}] cells removed"
}

# The router's own check: no short, open or spacing fault may remain, and
# no antenna, since a diode would be a new cell.
set violations 0
if {[file exists $layout/drc_metal_eco.rpt]} {
  set drc [open $layout/drc_metal_eco.rpt]
  set violations [regexp -all {violation type} [read $drc]]
  close $drc
}
if {$violations > 0} {
  error "metal eco: $violations routing violations, see $layout/drc_metal_eco.rpt"
}
set antennas [check_antennas -report_file $layout/antenna_metal_eco.txt]
if {$antennas > 0} {
  error "metal eco: $antennas nets break the antenna rule, see $layout/antenna_metal_eco.txt"
}
check_placement
check_supplies

write_db $layout/final.odb
write_def $layout/final.def
write_verilog $layout/final.v
write_verilog -include_pwr_gnd $layout/final_pg.v
