source flow/common.tcl
set view $::env(HANDOFF_VIEW)
set work $::env(HANDOFF_WORK)
file mkdir $work

# one corner alone, so that the views carry that corner's delays
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : [lindex $::env(FLOW_CORNERS) 0]}]
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
  read_liberty $lib
}
read_def $build/final.def

switch $view {
  lef {
    write_abstract_lef $work/aal5_sar.lef

    # grid straps, which become pin shapes of the supply ports
    set handle [open $work/grid.txt w]
    foreach net [[block] getNets] {
      if {[$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
            continue
          }
          set layer [[$box getTechLayer] getName]
          if {[lsearch -exact $power_layers $layer] < 0} {
            continue
          }
          puts $handle [format "%s %s %s %.3f %.3f %.3f %.3f" [$net getName] [$net getSigType] $layer \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
      }
    }
    close $handle
  }
  lib {
    # The model's constraints drive no port, since a driving cell would be
    # counted into every arc of the model. The wires go first, so that the
    # port budgets take their reference register as sign-off does.
    read_spef $build/parasitics/final_$corner.spef
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_SDC)
    write_timing_model -library_name aal5_sar_$corner -cell_name aal5_sar $work/aal5_sar_$corner.lib
  }
  default {
    error "no hand-off view $view"
  }
}
