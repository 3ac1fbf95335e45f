source flow/common.tcl
load_stage 2_pins

set scan_enable [[[block] findBTerm scan_en] getNet]
set swapped {}

# Each register is rebuilt on its scan twin under the same name, because the
# twin has two more pins and the database swaps masters only between equals.
foreach inst [flops] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[regexp {__s[a-z]*df} [$master getName]]} {
    continue
  }
  regsub {__} [$master getName] {__s} twin_name
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "$name: no scan twin $twin_name"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create [block] $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  dict incr swapped $twin_name
}

# a clock gate without a test enable would stop the shift clock
foreach inst [[block] getInsts] {
  if {[regexp {__dlclkp_} [[$inst getMaster] getName]]} {
    error "[$inst getName] is a clock gate without test enable"
  }
}

dict for {master count} $swapped {
  puts [format "%-30s %6d" $master $count]
}
puts "scan flip-flops: [llength [flops]]"

save_stage 3_scan_swap
