# one timer, one mode, one corner: arcs, endpoints and slews for the table
set out $::env(CORR_OUT)
set corner_lib $::env(CORR_LIB)
set parasitics $::env(CORR_PARASITICS)

foreach lef $::env(CORR_LEFS) {
  read_lef $lef
}
foreach lib [concat [list $corner_lib] $::env(CORR_MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(CORR_DEF)
set ::clock_tree_built 1
read_sdc $::env(CORR_SDC)
if {[info exists ::env(CORR_LIFT)]} {
  unset_case_analysis [get_ports $::env(CORR_LIFT)]
}

# parasitics: a given SPEF, or extraction here with the corner's rules
if {[string match *.spef $parasitics]} {
  read_spef $parasitics
} else {
  if {[info exists ::env(CORR_CUTS)]} {
    foreach {layer ohms} $::env(CORR_CUTS) {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  extract_parasitics -ext_model_file $parasitics
  write_spef $out.spef
  read_spef $out.spef
}

set report [open $out w]

proc timed {value} {
  return [expr {[string is double -strict $value] && $value > -1e20 && $value < 1e20}]
}

proc number {value} {
  if {![timed $value] || [catch {format %.5f $value} text]} {
    return -1
  }
  return $text
}

# cell arcs from the latest input to the output: input slew, load, delay and
# output slew
foreach inst $::env(CORR_ARCS) {
  set cell [get_cells -quiet $inst]
  if {[llength $cell] == 0} {
    puts $report "arc\t$inst\tmissing"
    continue
  }
  # nets held by case analysis have slews but no arrivals
  set in_pin ""
  set out_pin ""
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    set arrival [get_property $pin arrival_max_rise]
    set timed [timed $arrival]
    if {$direction eq "output"} {
      set out_pin $pin
    } elseif {$direction eq "input"} {
      set key [expr {$timed ? $arrival : -1e9 + [get_property $pin slew_max]}]
      if {$in_pin eq "" || $key > $in_key} {
        set in_pin $pin
        set in_key $key
      }
    }
  }
  if {$in_pin eq "" || $out_pin eq ""} {
    puts $report "arc\t$inst\tmissing"
    continue
  }
  set net [get_nets -quiet -of_objects $out_pin]
  if {[catch {expr {[$net capacitance [sta::cmd_scene] max] * 1e12}} load]} {
    set load -1
  }
  set from [get_property $in_pin arrival_max_rise]
  set to [get_property $out_pin arrival_max_rise]
  set delay [expr {[timed $from] && [timed $to] ? $to - $from : -1}]
  puts $report [join [list arc $inst [get_property $cell ref_name] [get_property $in_pin lib_pin_name] \
    [number [get_property $in_pin slew_max]] [number $load] [number $delay] [number [get_property $out_pin slew_max]]] \t]
}

# endpoints named by the caller, and the worst of this session
foreach side {max min} {
  foreach end $::env(CORR_ENDS_$side) {
    set pin [get_pins -quiet $end]
    if {[llength $pin] == 0} {
      puts $report "end_$side\t$end\tmissing"
      continue
    }
    set slack [get_property $pin slack_$side]
    puts $report "end_$side\t$end\t[expr {[timed $slack] ? [format %.4f $slack] : {missing}}]"
  }
  foreach path [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $report "worst_$side\t[get_full_name [get_property $path endpoint]]\t[number [get_property $path slack]]"
  }
}

# slews over the limit
foreach pin $::env(CORR_SLEW_PINS) {
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    puts $report "slew\t$pin\tmissing"
    continue
  }
  puts $report "slew\t$pin\t[number [get_property $found slew_max]]"
}
puts $report "slew_count\t[sta::max_slew_violation_count]"
close $report
