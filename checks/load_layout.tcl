set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# views of the corner
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)

# parasitics: a given file, else extracted from the routes, else estimated
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {CLOCK SIGNAL} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef $::env(CHECK_SPEF)
if {$spef ne "" && [file exists $spef]} {
  read_spef $spef
  set parasitics "spef [file tail $spef]"
} elseif {$routed} {
  extract_parasitics -ext_model_file $::env(CHECK_RULES)
  write_spef $spef
  read_spef $spef
  set parasitics "extracted [file tail $::env(CHECK_RULES)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# every net that the layout routes must find all its pins in the parasitics
if {$parasitics ne "placement estimate"} {
  sta::with_output_to_variable annotation {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation match partial]} {
    error "no parasitic annotation report"
  }
  if {$partial > 0} {
    error "$partial drivers have parasitics for only some of their pins: the parasitics are not of this layout"
  }
}
