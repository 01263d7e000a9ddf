# Corrections to the model that write_timing_model gives.
# It leaves the timer's derates out, and a parent derates only the delay arcs of a model, never its
# setup and hold arcs. It also writes each check as one value and each clock-to-output arc at one
# clock transition, those the session gives the ports, where a parent's wires bring slow ones. On
# the eighth top route the tile read 54 ps better through its model than flat, on an operand input
# with 140 ps of transition. The checks are therefore made tables over the clock and the input
# transition, from the port's slack in the level with its derates at each, and the clock-to-output
# tables get the clock transition as an index.
# The model has one clock-to-output arc, the latest, which a parent takes for the earliest arrival
# too. Liberty readers keep only one of two such arcs, so the spread is only reported.

proc worst_path {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return "" }
  return [lindex $paths 0]
}

proc clock_ports {} {
  set ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
  }
  return $ports
}

# One model for each clock transition, written before any other change to the session.
proc write_models {output library cell clock_slews} {
  set raws {}
  foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports [clock_ports]]
    set raw $output.$clock_slew.raw
    write_timing_model -library_name $library -cell_name $cell $raw
    lappend raws $raw
  }
  return $raws
}

# {port {clock pin {check {edge {data offsets, clock offsets}}}}} for every input that has a path:
# the slack that the level's derates and each input transition in data_slews take from the worst
# path behind the port, against the plain timing with no transition, which is the model's, and then
# what each clock transition in clock_slews takes as well. Each capturing clock and each edge is
# measured apart, because the model gives every clock its own arc (the top's scan_en reaches both
# clocks' registers). The session's derates are gone afterwards.
proc check_arc_offsets {clock_slews data_slews} {
  set clock [get_ports [clock_ports]]
  set ports {}
  set unmeasured {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in [clock_ports]} continue
    set path [worst_path -from [get_ports $name] -path_delay max]
    if {$path ne ""} {
      set_input_delay 0 -clock [get_property $path startpoint_clock] [get_ports $name]
      lappend ports $name
      continue
    }

    # A port that the SDC gives no input delay (scan_en) is tried against each clock in turn. One
    # that has a delay and still no path (an unread input) refuses another and is left out.
    set found 0
    foreach launch [all_clocks] {
      if {[catch {set_input_delay 0 -clock $launch [get_ports $name]}]} break
      if {[worst_path -from [get_ports $name] -path_delay max] ne ""} { set found 1; break }
      unset_input_delay -clock $launch [get_ports $name]
    }
    if {!$found} { lappend unmeasured $name; continue }
    lappend ports $name
  }
  puts "check arcs: [llength $ports] inputs, no path from [llength $unmeasured]: $unmeasured"

  # {clock, its source pin}
  set captures {}
  foreach capture [all_clocks] {
    set sources [get_property $capture sources]
    if {[llength $sources]} { lappend captures $capture [get_full_name [lindex $sources 0]] }
  }

  # {kind clock_slew data_slew}
  set passes {}
  foreach data_slew $data_slews { lappend passes [list derated [lindex $clock_slews 0] $data_slew] }
  foreach clock_slew [lrange $clock_slews 1 end] { lappend passes [list derated $clock_slew [lindex $data_slews 0]] }
  lappend passes [list plain [lindex $clock_slews 0] [lindex $data_slews 0]]
  foreach pass $passes {
    lassign $pass kind clock_slew data_slew
    if {$kind eq "plain"} { unset_timing_derate }
    set_input_transition $clock_slew $clock
    set_input_transition $data_slew [get_ports $ports]
    foreach port $ports {
      foreach {capture related} $captures {
        foreach {check delay} {setup max hold min} {
          foreach edge {rise fall} {
            set path [worst_path -${edge}_from [get_ports $port] -to $capture -path_delay $delay]
            if {$path ne ""} { dict set slack $pass $port $related $check $edge [get_property $path slack] }
          }
        }
      }
    }
  }

  set offsets {}
  foreach port $ports {
    foreach {capture related} $captures {
      foreach check {setup hold} {
        foreach edge {rise fall} {
          set measured [lmap pass $passes {
            expr {[dict exists $slack $pass $port $related $check $edge] ? [dict get $slack $pass $port $related $check $edge] : ""}
          }]
          if {"" in $measured} continue
          set plain [lindex $measured end]
          set first [lindex $measured 0]
          if {$plain - $first < -0.5} {
            error "check arcs: derates improve the $check slack of $port ($edge, $related) by [expr {$first - $plain}] ps"
          }
          set data [lmap value [lrange $measured 0 [llength $data_slews]-1] { expr {$plain - $value} }]
          set clocks [list 0.0]
          foreach value [lrange $measured [llength $data_slews] end-1] { lappend clocks [expr {$first - $value}] }
          dict set offsets $port $related $check $edge [list $data $clocks]
        }
      }
    }
  }
  return $offsets
}

# latest less earliest arrival of each edge at every output, from a register of the level,
# without derates
proc output_spreads {} {
  set spreads {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set arrivals {}
      foreach delay {max min} {
        set path [worst_path -${edge}_to [get_ports $name] -path_delay $delay]
        if {$path eq ""} break
        if {[get_property [get_property $path startpoint] is_port]} {
          error "output spreads: $name is reached from the port [get_full_name [get_property $path startpoint]]"
        }
        lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
      }
      if {[llength $arrivals] == 2} { dict set spreads $name $edge [expr {max(0.0, [lindex $arrivals 0] - [lindex $arrivals 1])}] }
    }
  }
  set worst {0.0 {}}
  dict for {name edges} $spreads {
    dict for {edge spread} $edges { if {$spread > [lindex $worst 0]} { set worst [list $spread "$name $edge"] } }
  }
  puts [format "clock to output: the earliest arrival is up to %.2f ps before the latest (%s), over %d outputs" \
    {*}$worst [dict size $spreads]]
}

proc index_line {indent number values} {
  return "${indent}index_$number\(\"[join [lmap value $values { format %.5f $value }] {, }]\"\);"
}

proc quoted {line} {
  if {![regexp {values\s*\((.*)\)\s*;} $line -> inside]} { error "model corrections: a table that runs over lines: $line" }
  return [lmap row [regexp -all -inline {"[^"]*"} $inside] { string trim $row \" }]
}

# Writes the model of the first clock transition with two changes. Each clock-to-output table takes
# the clock transition as its first index, with a row from the model of each. Each scalar setup (or
# recovery) and hold (or removal) value becomes a table over the clock and the input transition, at
# the model's value plus the port's offsets; an edge without a path of its own takes the other's.
proc correct_model {raws output clock_slews data_slews offsets} {
  set models {}
  foreach raw $raws {
    set file [open $raw]
    lappend models [split [read $file] "\n"]
    close $file
  }
  set base [lindex $models 0]
  foreach model $models {
    if {[llength $model] != [llength $base]} { error "model corrections: the models of each clock transition differ in length" }
  }

  set result {}
  set pin ""
  set related ""
  set type ""
  set table ""
  set templated 0
  set delay_tables 0
  set check_tables 0
  for {set number 0} {$number < [llength $base]} {incr number} {
    set line [lindex $base $number]
    set is_values [regexp {^\s*values\s*\(} $line]
    if {!$is_values} {
      foreach model $models {
        if {[lindex $model $number] ne $line} { error "model corrections: the models differ at line [expr {$number + 1}]: $line" }
      }
    }

    if {[regexp {^(\s*)lu_table_template\s*\(} $line -> indent]} {
      if {!$templated} {
        lappend result "${indent}lu_table_template(constraint_slew) \{" "${indent}  variable_1 : related_pin_transition;" \
          "${indent}  variable_2 : constrained_pin_transition;" [index_line "$indent  " 1 $clock_slews] \
          [index_line "$indent  " 2 $data_slews] "${indent}\}"
      }
      incr templated
      set table template
    }
    if {$table eq "template" && [regexp {^(\s*)variable_1\s*:\s*(\w+)\s*;} $line -> indent variable]} {
      if {$variable ne "total_output_net_capacitance"} { error "model corrections: a table template over $variable" }
      lappend result "${indent}variable_1 : input_net_transition;" "${indent}variable_2 : total_output_net_capacitance;"
      continue
    }
    if {$table eq "template" && [regexp {^(\s*)index_1\s*\((.*)$} $line -> indent rest]} {
      lappend result [index_line $indent 1 $clock_slews] "${indent}index_2($rest"
      set table ""
      continue
    }
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} { set type ""; set related "" }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    regexp {timing_type\s*:\s*"?(\w+)} $line -> type
    set check ""
    regexp {^(setup|hold)_} [string map {recovery setup removal hold} $type] -> check

    # clock to output
    if {$type in {rising_edge falling_edge} && [regexp {^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\s*\((\w+)\)} $line -> indent kind]} {
      lappend result $line [index_line "$indent  " 1 $clock_slews]
      set table delay
      continue
    }
    if {$table eq "delay" && [regexp {^(\s*)index_1\s*\((.*)$} $line -> indent rest]} {
      lappend result "${indent}index_2($rest"
      continue
    }
    if {$table eq "delay" && $is_values} {
      regexp {^(\s*)} $line -> indent
      set rows {}
      foreach model $models {
        set values [quoted [lindex $model $number]]
        if {[llength $values] != 1} { error "model corrections: a clock-to-output table of $pin has more than one row" }
        lappend rows "\"[lindex $values 0]\""
      }
      lappend result "${indent}values([join $rows {, }]);"
      set table ""
      incr delay_tables
      continue
    }

    # setup and hold
    if {$check ne "" && [dict exists $offsets $pin $related $check] && [regexp {^(\s*)(rise|fall)_constraint\s*\((\w+)\)} $line -> indent edge template]} {
      if {$template ne "scalar"} { error "model corrections: $pin has a $template $check table, not a scalar" }
      lappend result "${indent}${edge}_constraint(constraint_slew) \{" [index_line "$indent  " 1 $clock_slews] \
        [index_line "$indent  " 2 $data_slews]
      set table $edge
      continue
    }
    if {$table in {rise fall} && $is_values} {
      regexp {^(\s*)} $line -> indent
      set value [lindex [quoted $line] 0]
      set edges [dict get $offsets $pin $related $check]
      lassign [dict get $edges [expr {[dict exists $edges $table] ? $table : [lindex [dict keys $edges] 0]}]] data clocks
      set rows {}
      foreach clock_offset $clocks {
        lappend rows "\"[join [lmap data_offset $data { format %.5f [expr {$value + $data_offset + $clock_offset}] }] {, }]\""
      }
      lappend result "${indent}values([join $rows {, }]);"
      set table ""
      incr check_tables
      continue
    }
    lappend result $line
  }
  if {!$templated} { error "model corrections: no table template in [lindex $raws 0]" }
  if {!$check_tables || !$delay_tables} { error "model corrections: $check_tables check tables and $delay_tables clock-to-output tables made" }

  set file [open $output w]
  puts -nonewline $file [join $result "\n"]
  close $file
  foreach raw $raws { file delete $raw }
  puts "model corrections: $delay_tables clock-to-output tables over clock transitions of $clock_slews ps,\
    $check_tables setup and hold tables over those and input transitions of $data_slews ps"
}
