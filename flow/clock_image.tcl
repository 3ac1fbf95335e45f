foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_IMAGE_DEF)

# the clock nets and macros alone
set options {}
foreach {control visible} {
  Instances/StdCells/* false
  Instances/Physical/* false
  Nets/Signal false
  Nets/Power false
  Nets/Ground false
  Nets/Clock true
  Misc/Instances/Names false
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 1000 {*}$options $::env(FLOW_IMAGE)
