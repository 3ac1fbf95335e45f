source flow/common.tcl
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
file mkdir $out

# one corner alone, so that the views carry that corner's delays
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : [lindex $::env(FLOW_CORNERS) 0]}]
foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLOW_LIBS_$corner) {
  read_liberty $lib
}
read_db $build/final.odb

switch $view {
  lef {
    write_abstract_lef -bloat_occupied_layers $out/aal5_sar.lef
  }
  lib {
    # The model's constraints drive no port, since a driving cell would be
    # counted into every arc of the model.
    set ::clock_tree_built 1
    read_constraints $::env(HANDOFF_SDC)
    read_spef $build/parasitics/final_$corner.spef
    write_timing_model -library_name aal5_sar_$corner -cell_name aal5_sar $out/aal5_sar_$corner.lib
  }
  sdc {
    set ::clock_tree_built 1
    set mode $::env(HANDOFF_MODE)
    read_constraints $::env([expr {$mode eq "func" ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}])
    read_spef $build/parasitics/final_$corner.spef
    write_sdc -map_hpins $out/aal5_sar.$mode.sdc
  }
  default {
    error "no hand-off view $view"
  }
}
