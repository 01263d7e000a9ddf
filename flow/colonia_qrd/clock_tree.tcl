set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Register clock pins under a clock net, through buffers and clock gates.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|ICG)} [$master getName]]} {
      set output [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]
      set next [[[$iterm getInst] findITerm $output] getNet]
      if {$next ne "NULL"} { lappend sinks {*}[clock_sinks $next] }
    } elseif {![$master isBlock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc gates_below {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} { return 1 }
    if {[string match BUF* $master] && [gates_below [[[$iterm getInst] findITerm Y] getNet]]} { return 1 }
  }
  return 0
}

# Groups of registers under a net that can be delayed as a whole from one pin: each clock gate
# with its tree, and each buffer whose tree holds no gate (the register tree that the tree builder
# splits off from the gates). Registers on a net beside gates can't be, and are counted.
proc clock_groups {net} {
  global unbalanced
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend groups [list $iterm [clock_sinks [[$inst findITerm GCLK] getNet]]]
    } elseif {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {[gates_below $output]} {
        lappend groups {*}[clock_groups $output]
      } else {
        lappend groups [list $iterm [clock_sinks $output]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      incr unbalanced
    }
  }
  return $groups
}

# Leaf buffers of the ungated tree under a net: those that drive a register, by name, since an
# order by object follows the addresses and with them the names of the copies bound_leaves adds.
proc leaf_buffers {net} {
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend leaves {*}[leaf_buffers [[[$iterm getInst] findITerm Y] getNet]]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend leaves [[$net getFirstOutput] getInst]
    }
  }
  set by_name [dict create]
  foreach leaf $leaves { dict set by_name [$leaf getName] $leaf }
  return [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The clock's arrival at a pin in ps at one corner (the first by default), midway between early
# and late. Asking for the pin's arrival brings the timing up to date as far as the pin.
proc clock_arrival {pin {corner ""}} {
  if {$corner eq ""} { set corner [lindex $::corners 0] }
  get_property $pin arrival_max_rise
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
    if {![llength $times]} { error "no clock arrival at [get_full_name $pin] at $corner" }
    set $side [tcl::mathfunc::$side {*}$times]
  }
  return [expr {($min + $max) / 2 * 1e12}]
}

proc group_arrival {sinks {corner ""}} {
  return [mean [lmap iterm $sinks {clock_arrival [sta_pin $iterm] $corner}]]
}

# The tile's insertion delay at a corner, midway between its Liberty's min and max clock tree paths
# (rising edge).
proc tile_insertion {corner} {
  set lib [lsearch -inline [set ::macro_libs_$corner] *qrd_tile*]
  set text [read [set channel [open $lib]]]
  close $channel
  set start [string first {pin("clk")} $text]
  set clock_pin [string range $text $start [string first "pin(" $text [expr {$start + 10}]]]
  set delays {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $clock_pin -> delay]} {
      error "no $side clock tree path for qrd_tile/clk in $lib"
    }
    lappend delays $delay
  }
  return [mean $delays]
}

# The tiles of each column, by the tile's index modulo four.
proc column_tiles {block} {
  set columns {{} {} {} {}}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "qrd_tile"} continue
    regexp {(\d+)} [$inst getName] -> index
    lset columns [expr {$index % 4}] end+1 $inst
  }
  return $columns
}

# Latency of clk at each column's tile pins and registers, and of apb_clk, at one corner.
proc clock_figures {block corner} {
  set insertion [tile_insertion $corner]
  set columns [column_tiles $block]
  set all {}
  for {set column 0} {$column < 4} {incr column} {
    set tile_arrival [mean [lmap tile [lindex $columns $column] {clock_arrival [sta_pin [$tile findITerm clk]] $corner}]]
    set registers [lsort -real [lmap iterm [clock_sinks [$block findNet clock_branch_$column]] {clock_arrival [sta_pin $iterm] $corner}]]
    lappend all {*}$registers
    puts [format "%s column %d: tile pins %.1f ps, tile registers %.1f ps, top registers %.1f ps mean, %.1f to %.1f ps" \
      $corner $column $tile_arrival [expr {$tile_arrival + $insertion}] [mean $registers] [lindex $registers 0] [lindex $registers end]]
  }
  set all [lsort -real $all]
  puts [format "%s clk: %d top registers, %.1f ps mean, %.1f to %.1f ps" $corner [llength $all] [mean $all] [lindex $all 0] [lindex $all end]]
  set apb [lsort -real [lmap iterm [clock_sinks [$block findNet apb_clk]] {clock_arrival [sta_pin $iterm] $corner}]]
  puts [format "%s apb_clk: %d registers, %.1f ps mean, %.1f to %.1f ps" $corner [llength $apb] [mean $apb] [lindex $apb 0] [lindex $apb end]]
}

# Delays the clock at a load pin by a chain of buffers in front of it, to within half a buffer of
# the given delay. Returns the delay added.
proc delay_pin {iterm delay name} {
  global delay_cell delay_count delay_stage
  set pin [sta_pin $iterm]
  set start [clock_arrival $pin]
  set added 0
  while {$delay - $added > max(5.0, $delay_stage / 2)} {
    lassign [[$iterm getInst] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
      -buffer_name ${name}_[incr delay_count] -net_name ${name}_$delay_count
    set delay_stage [expr {[clock_arrival $pin] - $start - $added}]
    if {$delay_stage <= 0} { error "a delay buffer before [get_full_name $pin] added $delay_stage ps" }
    set added [expr {$added + $delay_stage}]
  }
  return $added
}

# The pin below a group's delay chain, and the chain's buffers in front of it, nearest first.
proc chain_root {iterm} {
  while {[string match clock_*delay* [[$iterm getInst] getName]]} {
    set loads {}
    foreach load [[[[$iterm getInst] findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} { lappend loads $load }
    }
    if {[llength $loads] != 1} break
    set iterm [lindex $loads 0]
  }
  return $iterm
}

proc chain_in_front {iterm} {
  set chain {}
  while {[set driver [[$iterm getNet] getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match clock_*delay* [$inst getName]] || [[$driver getNet] getITermCount] != 2} break
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

# Takes the buffer nearest a pin out of the delay chain in front of it.
proc remove_stage {iterm} {
  set chain [chain_in_front $iterm]
  if {![llength $chain]} { return 0 }
  set inst [lindex $chain 0]
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  $iterm disconnect
  $iterm connect $input
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}

# Adds delay buffers in front of a pin without timing them.
proc add_stages {iterm count name} {
  global delay_cell delay_count
  set pin [sta_pin $iterm]
  lassign [[$iterm getInst] getLocation] x y
  for {set added 0} {$added < $count} {incr added} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
      -buffer_name ${name}_[incr delay_count] -net_name ${name}_$delay_count
  }
}

# The buffer that drives a column's tile clock pins when they are delayed, else none.
proc tile_driver {tiles} {
  set driver [[[[lindex $tiles 0] findITerm clk] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clock_tile_* [[$driver getInst] getName]]} { return [$driver getInst] }
  return ""
}

# A buffer in front of a column's tile clock pins, for a delay chain to go in front of.
proc add_tile_driver {tiles name} {
  global branch_cell
  set pins [lmap tile $tiles {sta_pin [$tile findITerm clk]}]
  lassign [[[[[[lindex $tiles 0] findITerm clk] getNet] getFirstOutput] getInst] getLocation] x y
  insert_buffer -buffer_cell $branch_cell -load_pins $pins -location [list [microns $x] [microns $y]] \
    -buffer_name $name -net_name $name
  return [tile_driver $tiles]
}

# Delays a column's tile clock pins by a driver of their own and delay buffers in front of it.
proc delay_tiles {tiles delay name} {
  set pins [lmap tile $tiles {sta_pin [$tile findITerm clk]}]
  set start [mean [lmap pin $pins {clock_arrival $pin}]]
  set driver [tile_driver $tiles]
  if {$driver eq ""} { set driver [add_tile_driver $tiles $name] }
  delay_pin [$driver findITerm A] [expr {$delay - ([mean [lmap pin $pins {clock_arrival $pin}]] - $start)}] ${name}_delay
}

# Clock pins of the registers on clk's port paths: those that the pixel and result streams and the
# core scan chains reach through logic alone, from an input or back from an output. Ports whose
# names match skip are left out, by default the APB scan chain's (index 18), which shifts on apb_clk.
proc port_registers {block {ports {^(s_axis_pix_|m_axis_res_|scan_in\[|scan_out\[)}} {skip {^scan_(in|out)\[18\]$}}} {
  set apb [dict create]
  foreach iterm [clock_sinks [$block findNet apb_clk]] { dict set apb [[$iterm getInst] getName] 1 }
  set found [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp $ports [$bterm getName]]} continue
    if {[regexp $skip [$bterm getName]]} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    array unset seen
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL" || [info exists seen([$net getId])]} continue
      set seen([$net getId]) 1
      if {$forward} {
        set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      } else {
        set driver [$net getFirstOutput]
        set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
      }
      foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential]} {
          if {![dict exists $apb [$inst getName]]} { dict set found [$inst getName] [$inst findITerm CLK] }
          continue
        }
        foreach other [$inst getITerms] {
          if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend nets [$other getNet] }
        }
      }
    }
  }
  return [dict values $found]
}

# Spread of the port registers' clock about their mean, which sign-off holds to 5% of the period.
proc port_figures {block corner} {
  set registers [port_registers $block]
  set arrivals [lsort -real -index 0 [lmap iterm $registers {list [clock_arrival [sta_pin $iterm] $corner] [[$iterm getInst] getName]}]]
  set centre [mean [lmap entry $arrivals {lindex $entry 0}]]
  puts [format "%s port registers: %d, mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s)" $corner [llength $arrivals] \
    $centre [expr {[lindex $arrivals 0 0] - $centre}] [lindex $arrivals 0 1] [expr {[lindex $arrivals end 0] - $centre}] [lindex $arrivals end 1]]
}
