source flow/common.tcl
load_stage 3_scan_swap

add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set core [[block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]

define_pdn_grid -name core
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 4}] \
  -extend_to_boundary

# A pair of met4 straps runs up the middle of every gap between two macros of
# a row, because the regular straps can miss the short rows there.
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set gaps {}
foreach left $macros {
  lassign $left lx0 ly0 lx1 ly1
  set nearest ""
  foreach right $macros {
    lassign $right rx0 ry0 rx1 ry1
    if {$rx0 > $lx1 && $ly0 < $ry1 && $ry0 < $ly1 && ($nearest eq "" || $rx0 < $nearest)} {
      set nearest $rx0
    }
  }
  if {$nearest ne ""} {
    lappend gaps [expr {($lx1 + $nearest) / 2.0}]
  }
}
foreach centre [lsort -real -unique $gaps] {
  set offset [expr {$centre - $core_x - $met4_width - $gap_strap_spacing / 2}]
  add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $gap_strap_spacing -pitch $met4_pitch \
    -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -macro -name srams -cells {sky130_sram_.*} -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins are only the ends of the met5 straps on the west and east edges,
# so that sign-off feeds the grid where the chip does.
set die [[block] getDieArea]
set pin_length [um $supply_pin_length]
foreach name {VDD VSS} {
  set net [[block] findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne [lindex $power_layers end]} {
        continue
      }
      if {[$sbox xMin] > [$die xMin] || [$sbox xMax] < [$die xMax]} {
        continue
      }
      foreach {x0 x1} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                            [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$sbox getTechLayer] $x0 [$sbox yMin] $x1 [$sbox yMax]
        $bpin setPlacementStatus FIRM
      }
    }
  }
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
check_supplies

save_stage 4_pdn
