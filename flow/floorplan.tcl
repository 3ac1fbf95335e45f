source flow/common.tcl

read_views
read_verilog $::env(FLOW_NETLIST)
link_design aal5_sar
read_constraints $::env(FLOW_SDC)

proc add_blockage {kind box} {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create [block] [um $x0] [um $y0] [um $x1] [um $y1]]
  if {$kind eq "soft"} {
    $blockage setSoft
  }
}

proc make_region {name type box} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create [block] $name]
  odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
  $region setRegionType $type
  return [odb::dbGroup_create $region $name]
}

proc fence_by_name {name type box pattern} {
  set group [make_region $name $type $box]
  set count 0
  foreach inst [flops] {
    if {[regexp $pattern [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "region $name: $count registers"
  if {$count == 0} {
    error "no register matches $pattern for region $name"
  }
}

# registers whose data input is on the macro's read pins
proc fence_by_pin {name type box macro pin} {
  set inst [[block] findInst $macro]
  set group [make_region $name $type $box]
  set count 0
  foreach iterm [$inst getITerms] {
    if {![string match "$pin\\\[*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set flop [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [is_flop $flop]} {
        $group addInst $flop
        incr count
      }
    }
  }
  puts "region $name: $count registers at $macro/$pin"
  if {$count == 0} {
    error "no register takes $macro/$pin directly"
  }
}

source $build/floorplan_plan.tcl
make_tracks
check_macros

tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $edge_clearance

save_stage 1_floorplan
