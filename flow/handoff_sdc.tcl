source flow/common.tcl
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_OUT)

# final netlist and extracted wires at every corner
read_corner_views
read_verilog $build/final.v
link_design aal5_sar
foreach corner $::env(FLOW_CORNERS) {
  read_spef -corner $corner $build/parasitics/final_$corner.spef
}
set ::clock_tree_built 1

# A list of timer objects becomes the SDC query that finds them again, and
# any other word stays as it is.
proc plain_word {word} {
  if {$word eq "" || [string index $word 0] eq "-" || [string is double -strict $word]} {
    return $word
  }
  set types [lsort -unique [lmap object $word {expr {[sta::is_object $object] ? [sta::object_type $object] : ""}}]]
  if {[llength $types] != 1 || [lindex $types 0] eq ""} {
    return [expr {[regexp {^[\w.*]+$} $word] ? $word : "{$word}"}]
  }
  set type [lindex $types 0]
  switch $type {
    Port { set query get_ports }
    Pin { set query get_pins }
    Clock { set query get_clocks }
    Instance { set query get_cells }
    Net { set query get_nets }
    LibertyCell { set query get_lib_cells }
    default { error "no SDC query finds a $type" }
  }
  set names [lsort -dictionary [lmap object $word {
    expr {$type eq "LibertyCell" ? "[get_name [$object liberty_library]]/[get_name $object]" : [get_full_name $object]}
  }]]
  set text "\[$query {[join $names]}\]"

  # the query must find the same objects again
  set again [lsort -dictionary [lmap object [eval [string range $text 1 end-1]] {
    expr {$type eq "LibertyCell" ? "[get_name [$object liberty_library]]/[get_name $object]" : [get_full_name $object]}
  }]]
  if {$again ne $names} {
    error "$text finds other objects than the constraint named"
  }
  return $text
}

# Each option stays with its value, and a long query is broken between
# names, so that lines stay near 100 characters.
proc emit {words} {
  set pieces {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    set next [lindex $words $index+1]
    if {[string index $word 0] eq "-" && $next ne "" && [string index $next 0] ni {- "\["}} {
      lappend pieces "$word $next"
      incr index
    } elseif {[string length $word] > 80} {
      lappend pieces {*}[split $word " "]
    } else {
      lappend pieces $word
    }
  }
  set line ""
  set lines {}
  foreach piece $pieces {
    if {$line ne "" && [string length "$line $piece"] > 100} {
      lappend lines "$line \\"
      set line "  $piece"
    } else {
      set line [expr {$line eq "" ? $piece : "$line $piece"}]
    }
  }
  lappend lines $line
  puts $::handle [join $lines "\n"]
}

# A command that takes Tcl variables runs with its SDC command wrapped, and
# is written with the words that the command was given.
set references [dict create]
proc resolve {command} {
  set name [lindex [regexp -inline {^\s*(\w+)} $command] 1]
  rename ::$name ::handoff_sdc_command
  proc ::$name {args} {
    set ::handoff_sdc_words $args
    uplevel 1 [list ::handoff_sdc_command {*}$args]
  }
  set status [catch {uplevel #0 $command} message]
  rename ::$name {}
  rename ::handoff_sdc_command ::$name
  if {$status} {
    error $message
  }
  set words [lmap word $::handoff_sdc_words {plain_word $word}]
  set clock [lsearch -exact $words -clock]
  set pin [lsearch -exact $::handoff_sdc_words -reference_pin]
  if {$clock >= 0 && $pin >= 0} {
    dict set ::references [lindex $words $clock+1] [get_full_name [lindex $::handoff_sdc_words $pin+1]]
  }
  emit [concat $name $words]
}

# Comments and plain SDC commands are copied. A file beside the constraints
# is written in place of the command that sources it, and any other sourced
# file, Tcl variable or condition is run in the session and resolved.
proc expand {text folder} {
  set command ""
  foreach line [split $text "\n"] {
    if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
      puts $::handle $line
      continue
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set command [string trim $command]
    switch [lindex [regexp -inline {^(\w+)} $command] 1] {
      source {
        set path [string trim [uplevel #0 [list subst [string range $command 6 end]]]]
        if {[file normalize [file dirname $path]] eq [file normalize $folder]} {
          expand_file $path
        } else {
          uplevel #0 [list source $path]
        }
      }
      set {
        uplevel #0 $command
      }
      if {
        if {[llength $command] != 3} {
          error "only a condition without else can be resolved: $command"
        }
        if {[uplevel #0 [list expr [lindex $command 1]]]} {
          expand [string trim [lindex $command 2]] $folder
        }
      }
      default {
        if {[string first "\$" $command] >= 0} {
          resolve $command
        } else {
          uplevel #0 $command
          puts $::handle $command
        }
      }
    }
    set command ""
  }
  if {$command ne ""} {
    error "the constraints end inside a command: $command"
  }
}

proc expand_file {path} {
  set input [open $path]
  set text [read $input]
  close $input
  set caller [info script]
  info script $path
  expand [string trimright $text] [file dirname $path]
  info script $caller
}

set handle [open $out.body w]
expand_file $mode_sdc
close $handle

# how far each reference pin lies from its clock's mean arrival
set notes {}
dict for {clock pin} $references {
  set offsets {}
  foreach corner $::env(FLOW_CORNERS) {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 [get_pins $pin]}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at $pin"
    }
    set offset [expr {round(1000 * (($early + $late) / 2 - [mean_clock_arrival $clock $corner])) / 1000.0}]
    lappend offsets [format "%s %+.3f" $corner [expr {$offset == 0 ? 0.0 : $offset}]]
  }
  lappend notes "# $clock: $pin, [join $offsets {, }] ns"
  puts "handoff sdc: $clock budgets from $pin, [join $offsets {, }] ns from the mean arrival"
}

set input [open $out.body]
set body [regsub -all {\n{3,}} [read $input] "\n\n"]
close $input
file delete $out.body
set output [open $out w]
puts $output "# generated by flow/handoff_sdc.tcl from $mode_sdc and the final layout in $build"
if {[llength $notes] > 0} {
  puts $output "#"
  puts $output "# Port budgets count from the clock pin of the register nearest the mean"
  puts $output "# arrival of its clock at every corner. Its distance from the mean:"
  puts $output [join $notes "\n"]
}
puts $output ""
puts $output "set sdc_version 2.1"
puts $output "set_units -time ns -capacitance pF"
puts $output ""
puts -nonewline $output $body
close $output
puts "handoff sdc: wrote $out"
