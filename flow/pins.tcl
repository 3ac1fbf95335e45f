source flow/common.tcl
load_stage 1_floorplan

source $build/pins_plan.tcl

set unplaced {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

# pin order for the hand-off, as placed, along each edge from its west or south end
set die [[block] getDieArea]
set order {}
foreach bterm [[block] getBTerms] {
  set pin [lindex [$bterm getBPins] 0]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
  set along [expr {$side eq "west" || $side eq "east" ? $y : $x}]
  set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
  lappend order [list $side $along [$bterm getName] $layer [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set handle [open $build/aal5_sar.pins w]
puts $handle "# side index port layer x_um y_um"
foreach side {west north east south} {
  set index 0
  foreach entry [lsort -integer -index 1 [lsearch -all -inline -index 0 $order $side]] {
    lassign $entry side along name layer x y
    puts $handle [format "%s %d %s %s %.3f %.3f" $side $index $name $layer $x $y]
    incr index
  }
}
close $handle

save_stage 2_pins
