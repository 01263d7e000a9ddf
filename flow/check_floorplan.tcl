# Holds a placed level and the flow's settings to the floorplan and scan targets. Prints one line
# for each rule and fails if any rule is broken or can't be judged.
source flow/common/open.tcl
source flow/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc rule {name passed detail} {
  global failures
  puts [format "%-4s %-34s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} { incr failures }
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc std_cell_area {some_block} {
  set area 0.0
  foreach inst [$some_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(M\d)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(M\d)"} $limits -> top_supply_layer

# utilization
if {$level eq "qrd_tile"} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(START_INPUT)
  set start [std_cell_area [[$start_db getChip] getBlock]]
  set start_utilization [expr {$start / $core_area}]
  rule "starting utilization" [expr {abs($start_utilization - $tile_utilization) <= 0.01}] \
    [format "%.1f%% of the core after the scan swap, against %.0f%%" [expr {100 * $start_utilization}] [expr {100 * $tile_utilization}]]
}
set placed_utilization [expr {[std_cell_area $block] / $core_area}]
rule "placed cell area" [expr {$level ne "qrd_tile" || $placed_utilization <= 0.72}] \
  [format "%.1f%% of the core" [expr {100 * $placed_utilization}]]
if {[catch {check_placement} message]} {
  rule "legal placement" 0 $message
} else {
  rule "legal placement" 1 "check_placement clean"
}

# routing layers
rule "signal layer setting" [expr {$top_layer eq $::env(ROUTING_LAYER)}] "flow $::env(ROUTING_LAYER), limits $top_layer"
set supply_level 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { set supply_level [expr {max($supply_level, [[$sbox getTechLayer] getRoutingLevel])}] }
    }
  }
}
rule "highest supply layer" [expr {"M$supply_level" eq $top_supply_layer}] "M$supply_level drawn, limits $top_supply_layer"
set top_number [string range $top_layer 1 end]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_number} { lappend high_pins [$bterm getName] }
    }
  }
}
rule "signal pins on routing layers" [expr {![llength $high_pins]}] "[llength $high_pins] above $top_layer [lrange $high_pins 0 4]"
set supply_wires {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set name [[$sbox getTechLayer] getName]
      set number [string range $name 1 end]
      if {$level eq "qrd_tile" && $number > 5} { lappend supply_wires "$name [box_text $sbox]" }
      set pad [expr {[$sbox getDX] <= 2 * $dbu && [$sbox getDY] <= 2 * $dbu}]
      if {$level ne "qrd_tile" && $number in {6 7} && !$pad} { lappend supply_wires "$name [box_text $sbox]" }
    }
  }
}
rule "supply wires by layer" [expr {![llength $supply_wires]}] "[llength $supply_wires] misplaced [lrange $supply_wires 0 2]"

# pin sides
set die_top [$die yMax]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set wrong_side {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {$level eq "qrd_tile"} {
      if {[$box yMax] != $die_top || [[lindex [$pin getBoxes] 0] getTechLayer] ne [$tech findLayer M5]} { lappend wrong_side $name }
      if {$name eq "clk"} { set clock_offset [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $middle)}]] }
    } else {
      set side [expr {[string match m_axis_res_* $name] ? [$die xMax] : [$die xMin]}]
      set edge [expr {[string match m_axis_res_* $name] ? [$box xMax] : [$box xMin]}]
      if {$edge != $side} { lappend wrong_side $name }
    }
  }
}
rule "pin sides" [expr {![llength $wrong_side]}] "[llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
if {$level eq "qrd_tile"} {
  rule "clock pin at the middle" [expr {$clock_offset <= 2.0}] [format "%.2f um from the middle of the edge" $clock_offset]
}

# macros
if {$level eq "colonia_qrd"} {
  set tiles {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "qrd_tile"} { lappend tiles $inst }
    if {[string match fakeram* $master]} { lappend srams $inst }
  }
  set die_height [microns [$die dy]]
  set die_width [microns [$die dx]]
  rule "outline about 2:1" [expr {abs($die_width / $die_height - 2.0) <= 0.15}] \
    [format "%.2f x %.2f um, %.2f : 1" $die_width $die_height [expr {$die_width / $die_height}]]
  rule "tiles and SRAMs" [expr {[llength $tiles] == 8 && [llength $srams] == 14}] "[llength $tiles] tiles, [llength $srams] SRAMs"

  set spine_bottom 0
  set spine_top [$die yMax]
  set bad_tiles {}
  foreach tile $tiles {
    set box [$tile getBBox]
    set orientation [$tile getOrient]
    if {[$box yMax] <= [$die yMax] / 2} {
      if {$orientation ne "R0"} { lappend bad_tiles "[$tile getName] south $orientation" }
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      if {$orientation ne "MX"} { lappend bad_tiles "[$tile getName] north $orientation" }
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
    if {[$box xMin] % round($track_period * $dbu)} { lappend bad_tiles "[$tile getName] off the track period" }
  }
  rule "tile rows and orientation" [expr {![llength $bad_tiles]}] "[llength $bad_tiles] wrong [lrange $bad_tiles 0 3]"
  set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

  set lefts {}
  foreach tile $tiles {
    if {[[$tile getBBox] yMax] <= [$die yMax] / 2} { lappend lefts [list [[$tile getBBox] xMin] [[$tile getBBox] xMax]] }
  }
  set gaps {}
  set lefts [lsort -integer -index 0 $lefts]
  for {set i 1} {$i < [llength $lefts]} {incr i} {
    lappend gaps [microns [expr {[lindex $lefts $i 0] - [lindex $lefts $i-1 1]}]]
  }
  set widest [expr {[llength $gaps] ? [tcl::mathfunc::max {*}$gaps] : -1}]
  set narrowest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : -1}]
  rule "channels between tiles" [expr {[llength $gaps] == 3 && $narrowest > 0 && $widest <= 10.0}] "$gaps um"

  set bad_srams {}
  set blocked_channels {}
  foreach sram $srams {
    set box [$sram getBBox]
    set orientation [$sram getOrient]
    if {$orientation ni {R0 MY}} { lappend bad_srams "[$sram getName] $orientation" }
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top} { lappend bad_srams "[$sram getName] outside the spine" }
    set reach [expr {round(12.0 * $dbu)}]
    if {$orientation eq "R0"} {
      set channel [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
    }
    foreach other [concat $srams $tiles] {
      if {$other ne $sram && [overlaps $channel [corners [$other getBBox]]]} { lappend blocked_channels "[$sram getName] by [$other getName]" }
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft] && [overlaps $channel [corners [$blockage getBBox]]]} { lappend blocked_channels "[$sram getName] by the reserved place" }
    }
    if {[string match fakeram7_256x32 [[$sram getMaster] getName]]} {
      regexp {\[(\d+)\]} [$sram getName] -> index
      if {![info exists index]} { set index [lindex [regexp -all -inline {\d+} [$sram getName]] end] }
      foreach tile $tiles {
        set tile_index [lindex [regexp -inline {\[(\d+)\]} [$tile getName]] 1]
        if {$tile_index eq ""} { set tile_index [lindex [regexp -all -inline {\d+} [$tile getName]] end] }
        if {$tile_index != $index} continue
        set tile_box [$tile getBBox]
        if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax]} { lappend bad_srams "[$sram getName] not under its tile" }
        set north_tile [expr {[$tile_box yMin] >= $spine_top}]
        set north_bank [expr {[$box yMin] >= $spine_middle}]
        if {$north_tile != $north_bank} { lappend bad_srams "[$sram getName] in the wrong half" }
      }
      unset index
    }
  }
  rule "SRAM orientation and place" [expr {![llength $bad_srams]}] "[llength $bad_srams] wrong [lrange $bad_srams 0 3]"
  rule "SRAM pin channels of 12 um" [expr {![llength $blocked_channels]}] "[llength $blocked_channels] blocked [lrange $blocked_channels 0 3]"

  set reserve_found 0
  set spare [[ord::get_db] findMaster fakeram_256x64]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box getDX] >= [$spare getWidth] + round(12.0 * $dbu) && [$box getDY] >= [$spare getHeight]
        && [$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} {
      set intruders 0
      foreach inst [$block getInsts] {
        if {[overlaps [corners $box] [corners [$inst getBBox]]]} { incr intruders }
      }
      if {!$intruders} { set reserve_found 1 }
    }
  }
  rule "room for the seventh window SRAM" $reserve_found "a free 16.72 x 42 um place with its 12 um channel"

  source flow/colonia_qrd/reserved_tracks.tcl
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} { incr obstructions }
  }
  rule "reserved M7 tracks blocked" [expr {$obstructions >= [llength $track_x] / 3}] "$obstructions obstructions"
  rule "no top-level shape on them" [expr {$reserved_hits == 0}] "$reserved_hits shapes"
}

# scan chains
set expected [expr {$level eq "qrd_tile" ? {0 clk 1 clk} : {16 clk 17 clk 18 apb_clk}}]
source flow/common/scan_rules.tcl
set chained [dict create]
foreach {index clock} $expected {
  set problems {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set ending ""
  while {$net ne "NULL" && [llength $flops] < 100000} {
    set loads [scan_loads $net]
    set scan_inputs {}
    set ports {}
    foreach load $loads {
      if {[string match *dbBTerm* $load]} { lappend ports [$load getName] } else { lappend scan_inputs $load }
    }
    if {[llength $scan_inputs] + [llength $ports] != 1} {
      lappend problems "[$net getName] feeds [llength $scan_inputs] scan inputs and ports {$ports}"
      break
    }
    if {[llength $ports]} {
      set ending [lindex $ports 0]
      break
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $chained $inst]} {
      lappend problems "[$inst getName] is in two chains"
      break
    }
    dict set chained $inst $index
    lappend flops $inst
    set flop_clock [clock_source [$inst findITerm CLK]]
    if {$flop_clock ne $clock} { lappend problems "[$inst getName] on $flop_clock" }
    set net [[$inst findITerm QN] getNet]
  }
  if {$ending ne "scan_out\[$index\]"} { lappend problems "ends at {$ending}" }
  if {[llength $flops] && [first_stage [lindex $flops end]]} { lappend problems "ends on a synchronizer's first stage" }
  rule "scan chain $index on $clock" [expr {[llength $flops] > 0 && ![llength $problems]}] \
    "[llength $flops] flops [lrange $problems 0 2]"
}
set loose {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && ![dict exists $chained $inst]} { lappend loose [$inst getName] }
  if {[string match DFF* $master]} { lappend plain [$inst getName] }
}
rule "every flop scanned" [expr {![llength $loose] && ![llength $plain]}] \
  "[dict size $chained] in chains, [llength $loose] scan flops outside, [llength $plain] plain flops"

# threshold voltage mix
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> tag]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
    incr cells
  }
}
rule "SLVT share" [expr {[dict get $counts SLVT] <= 0.25 * $cells}] "$counts of $cells cells"

puts "check-floorplan $level: [expr {$failures ? "$failures rules broken" : "all rules hold"}]"
if {$failures} { exit 1 }
