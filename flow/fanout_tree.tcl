proc split_places {items count span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set size [llength $items]
  if {$size <= $count && $width + $height <= $span} {
    return [list $items]
  }
  set parts [expr {max(2, ($size + $count - 1) / $count)}]
  set cut [expr {max(1, min($size - 1, int(round(double($size) * ($parts / 2) / $parts))))}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  return [concat [split_places [lrange $sorted 0 $cut-1] $count $span] \
    [split_places [lrange $sorted $cut end] $count $span]]
}

proc centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# A group's centre can fall on a macro or in a fenced region, from which the
# legalizer would move the buffer far, so the buffer takes the place of the
# member nearest the centre.
proc nearest {items place} {
  lassign $place x y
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

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [lrange [$iterm getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  error "net [$net getName] has no driver"
}

proc add_tree_buffer {master net items location} {
  global fanout_tree_count
  set name fanout[incr fanout_tree_count]
  set output [add_buffer $master $name $net $location]
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $output
  }
  return [[[block] findInst $name] findITerm A]
}

proc build_fanout_tree {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [lrange [$iterm getAvgXY] 1 2] x y
      lappend items [list $x $y $iterm]
    }
  }
  set sinks [llength $items]
  set level 0
  foreach limits $::fanout_tree_levels {
    lassign $limits count span master
    set inputs {}
    foreach group [split_places $items $count [um $span]] {
      set input [add_tree_buffer $master $net $group [nearest $group [centre $group]]]
      lappend inputs [concat [lrange [$input getAvgXY] 1 2] $input]
    }
    set items $inputs
    incr level
    if {[llength $items] <= 1} {
      break
    }
  }
  if {[llength $items] > 1} {
    add_tree_buffer $::fanout_tree_root_cell $net $items [driver_place $net]
    incr level
  }
  puts "fanout tree: [$net getName], $sinks sinks, $level levels"
}

proc high_fanout_nets {sinks} {
  set nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] > $sinks} {
      lappend nets $net
    }
  }
  return $nets
}

set fanout_tree_count 0
foreach net [high_fanout_nets $fanout_tree_sinks] {
  build_fanout_tree $net
}
