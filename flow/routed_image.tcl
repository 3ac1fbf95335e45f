foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_IMAGE_DEF)

# wires and macros only: cells, fill and the power grid would hide the routes
set options {}
foreach {control visible} {
  Instances/StdCells/* false
  Instances/Physical/* false
  Nets/Power false
  Nets/Ground false
  Misc/Instances/Names false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 1000 {*}$options $::env(FLOW_IMAGE)
