source flow/common.tcl
load_stage 6_scan_stitch

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# parts of about equal count, cut across the longer side
proc split_evenly {items parts} {
  set parts [expr {min($parts, [llength $items])}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $items]
  set first [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $items]) * $first / $parts))}]
  return [concat [split_evenly [lrange $sorted 0 $cut-1] $first] \
    [split_evenly [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# A part's mean can fall on a macro or a keep-out, so the group goes to the
# free cell nearest to it.
proc nearest_to_mean {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  set x [expr {$x / [llength $items]}]
  set y [expr {$y / [llength $items]}]
  set best ""
  foreach item $items {
    set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
    if {$best eq "" || $distance < $closest} {
      set best [lrange $item 0 1]
      set closest $distance
    }
  }
  return $best
}

# One tie cell a group holds every input low, and the gates stand in a row
# beside it, a padded site apart, so that legalisation moves them little.
proc add_group {name place} {
  set site [[[lindex [[block] getRows] 0] getSite] getWidth]
  set gap [expr {2 * $::cell_padding * $site}]
  set masters [concat [list $::tie_cell] $::spare_kinds]
  set width 0
  foreach master $masters {
    incr width [expr {[[[ord::get_db] findMaster $master] getWidth] + $gap}]
  }
  lassign $place x y
  set x [expr {$x - $width / 2}]

  set low [odb::dbNet_create [block] ${name}_tie_low]
  set cells {}
  set seen [dict create]
  foreach master $masters {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
      error "no cell $master"
    }
    if {$master eq $::tie_cell} {
      set inst [odb::dbInst_create [block] $cell ${name}_tie]
      [$inst findITerm LO] connect $low
    } else {
      regexp {__(\w+)_\d+$} $master -> kind
      dict incr seen $kind
      set inst [odb::dbInst_create [block] $cell ${name}_${kind}_[expr {[dict get $seen $kind] - 1}]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [expr {[$cell getWidth] + $gap}]
    lappend cells $inst
  }
  return $cells
}

# A group takes the place of a cell outside the macros' keep-outs and the
# placement regions. Global placement leaves some cells over a macro, and an
# exclusive region takes no other cell.
set halo [um $macro_halo]
set macro_boxes {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc can_hold {inst} {
  if {[$inst getGroup] ne "NULL"} {
    return 0
  }
  lassign [centre $inst] x y
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# logic cells by region of the grid
set core [[block] getCoreArea]
lassign $spare_grid columns rows
set region_width [expr {double([$core dx]) / $columns}]
set region_height [expr {double([$core dy]) / $rows}]
set counted [dict create]
set free [dict create]
set logic 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_cell} {
    continue
  }
  lassign [centre $inst] x y
  set column [expr {max(0, min($columns - 1, int(($x - [$core xMin]) / $region_width)))}]
  set row [expr {max(0, min($rows - 1, int(($y - [$core yMin]) / $region_height)))}]
  dict incr counted "r${row}c$column"
  incr logic
  if {[can_hold $inst]} {
    dict lappend free "r${row}c$column" [list $x $y [$inst getName]]
  }
}

# groups in proportion to the logic cells, the largest remainders first, and
# at least one in every region that holds enough logic to need a fix
set shares [dict create]
set remainders {}
set given 0
dict for {region count} $counted {
  if {$count < $spare_region_min || ![dict exists $free $region]} {
    continue
  }
  set exact [expr {double($spare_groups) * $count / $logic}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $region $whole
  incr given $whole
  lappend remainders [list $region [expr {$exact - $whole}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $spare_groups} {
    break
  }
  dict incr shares [lindex $item 0]
  incr given
}

set groups {}
foreach region [lsort -dictionary [dict keys $shares]] {
  set index 0
  foreach part [split_evenly [dict get $free $region] [dict get $shares $region]] {
    lappend groups [list spare_${region}_$index [nearest_to_mean $part]]
    incr index
  }
  puts [format "spare region %-6s %6d logic cells, %d %s" $region [dict get $counted $region] $index \
    [expr {$index == 1 ? "group" : "groups"}]]
}

# more groups at the registers of the units that a fix is most likely to touch
foreach {unit pattern count} $spare_units {
  set members {}
  foreach inst [[block] getInsts] {
    if {[is_flop $inst] && [regexp $pattern [$inst getName]] && [can_hold $inst]} {
      lappend members [concat [centre $inst] [$inst getName]]
    }
  }
  if {[llength $members] == 0} {
    error "no register matches $pattern for the spare cells of $unit"
  }
  set index 0
  foreach part [split_evenly $members $count] {
    lappend groups [list spare_${unit}_$index [nearest_to_mean $part]]
    incr index
  }
  puts [format "spare unit %-16s %5d registers, %d groups" $unit [llength $members] $index]
}

set report [open $build/spare_cells.txt w]
puts $report "# group cell master x_um y_um, as placed here"
set area 0
set cells 0
foreach group $groups {
  lassign $group name place
  foreach inst [add_group $name $place] {
    set master [$inst getMaster]
    lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
    puts $report [format "%s %s %s %.3f %.3f" $name [$inst getName] [$master getName] $x $y]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cells
  }
}
close $report

# Supplies are joined before the cells are held, since a held cell takes no
# new connection. The repairs leave held cells and nets as they are.
global_connect
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
puts [format "spare cells: %d groups, %d cells with their tie cells, %.0f um2" [llength $groups] $cells $area]

check_supplies
check_unconstrained
save_stage 6_spares
