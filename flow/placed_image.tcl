foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_IMAGE_DEF)

# cells are drawn in detail, since their outlines alone vanish at this scale
set options {}
foreach {control visible} {
  Nets/* false
  Instances/Physical/* false
  Misc/Detailed\ view true
  Misc/Instances/Names false
  Misc/Regions true
  Misc/Scale\ bar true
} {
  lappend options -display_option [list $control $visible]
}
save_image -width 1000 {*}$options $::env(FLOW_IMAGE)
