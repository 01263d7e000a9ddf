# Post-route ECO of the top, timed on sign-off's own parasitics of the routed database with the
# tile's views, up to the global route of the changed nets. Those nets lose their wires, and every
# other wire stays until the next stage's detailed route (flow/qrd_tile/eco_route.tcl serves both
# levels). The tile's ECO (flow/qrd_tile/eco.tcl) is the pattern; the top adds clock buffers to
# the clock-slew repair and stays on LVT and RVT.
source flow/common/open.tcl
source flow/common/tree.tcl
source flow/common/split_gates.tcl
source flow/colonia_qrd/clock_tree.tcl
source flow/colonia_qrd/port_balance.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $corner].spef
}
constrain_with_tree
puts "before the ECO, on sign-off's parasitics:"
report_stage $block

proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc placed_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] { dict set cells [$inst getName] [cell_key $inst] }
  return $cells
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_key $inst]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# Worst rising slew at the register clock pins that a clock driver's output net reaches, at the
# typical corner alone, where sign-off measures the clock slew.
proc sink_slew {net} {
  set keys(-scenes) typical
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![[$iterm getInst] isCore] || [[[$iterm getInst] getMaster] isBlock]} continue
    foreach vertex [[sta::find_pin [$iterm getName]] vertices] {
      set slew [$vertex slew_scenes_string rise $scenes max 0 3]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

# Clock gates and clock buffers whose registers' clock pins are over the limit. A register's clock
# pin is a sink whose master is a flop.
proc slow_clock_drivers {block limit} {
  set drivers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set output [$inst findITerm GCLK]
    } elseif {[string match BUF* $master] && [$inst findITerm Y] ne "NULL" && [[$inst findITerm Y] getNet] ne "NULL" && [[[$inst findITerm Y] getNet] getSigType] eq "CLOCK"} {
      set output [$inst findITerm Y]
    } else {
      continue
    }
    set net [$output getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {!$registers} continue
    set slew [sink_slew $net]
    if {$slew > $limit} { lappend drivers [list $inst $output $slew] }
  }
  return $drivers
}

set cells_before [placed_cells $block]
set pins_before [net_pins $block]

# The pixel leaf balanced again on sign-off's parasitics by whole stages of its delay chain
# (port_balance.tcl), ahead of the repairs, which then time the port paths against its new clock.
# On the top at 0e68020 the routed leaf read +63.1 to +67.0 ps about the mean at SS, with nine
# stages of 22.9 ps where the tree's stage had estimated 18.7. The chain is changed ahead of the
# whole global route: a stage taken out during the incremental route below crashed its end
# (signal 11), as taking one out in the global-route stage's balance had stopped it.
report_port_offsets $block "port registers before the ECO"
balance_pixel_leaf $block
remove_fillers
# Clock nets that the ECO changes stay on the layers of the route stage (CLOCK_LAYERS): the session
# opens with clock nets allowed down to M2, where a 75 um leaf net of the tree came out 234 ps slow.
set_routing_layers -signal M2-$::env(ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# A whole global route comes first, with the route stage's adjustments, so that the incremental
# route of the changed nets sees the usage of all the others. Sign-off's parasitics are read again
# behind it.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 100 -allow_congestion

# pin_access between the incremental route's start and end makes it take every net as changed and
# clear every wire (on the tile's 9_route.odb with one net's wires taken off: 108,233 wired nets at
# the end without it, with or without a whole global route first, and 0 with it). The ECO's
# rounds call it there (flow/common/eco_round.tcl), so from here on it does nothing, and the
# detailed router finds the new pins' access points itself.
rename pin_access {}
proc pin_access {args} {}
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $corner].spef
}
global_route -start_incremental

# clock slew
# Sign-off allows 60 ps at the register clock pins at TT, and this leaves 5 ps for new wires. A
# slow gate becomes ICGx8DC and a slow buffer BUFx16f. A resized driver keeps its net's extracted
# parasitics, so the slew is read again afterwards, and where a driver is still slow, the far half
# of its sinks gets a driver of its own, as the flow's split gates do.
set clock_slew_limit 55.0
set tag [dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]
set strong [dict create ICG ICGx8DC_ASAP7_75t_$tag BUF BUFx16f_ASAP7_75t_$tag]
foreach entry [slow_clock_drivers $block $clock_slew_limit] {
  lassign $entry inst output slew
  set kind [string range [[$inst getMaster] getName] 0 2]
  set master [dict get $strong $kind]
  if {[[$inst getMaster] getName] eq $master} continue
  puts [format "clock driver %s: %.1f ps at TT, resized to %s" [$inst getName] $slew $master]
  replace_cell [$inst getName] $master
}
foreach entry [slow_clock_drivers $block $clock_slew_limit] {
  lassign $entry inst output slew
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2} continue
  set far [lindex [sink_clusters $sinks [expr {([llength $sinks] + 1) / 2}]] 1]
  set name "[$inst getName]_far"
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$clone findITerm [[$output getMTerm] getName]] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $far {
    $sink disconnect
    $sink connect $net
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $clone setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $clone setPlacementStatus PLACED
  puts [format "clock driver %s: %.1f ps at TT after resizing, %d of %d sinks moved to %s" \
    [$inst getName] $slew [llength $far] [llength $sinks] $name]
}

# strongest data drivers
# A data net whose driver is already the kit's strongest buffer has no resize left, and the route of
# every net after the ECO can lengthen it: at 68455f7 net11545 (the scan enable of the commit gate's
# 79 clones, from a BUFx24) read 240 ps on the routed database and 328.8 ps at FF on the ECO's route,
# against the 320 ps limit. Such a net whose sinks read over 70% of the limit keeps its driver for the
# near half of its sinks by place; the far half gets a copy of the driver, which starts at the far
# sink nearest their centre (a centre can fall on a macro) and is legalized with the other new cells.
set strong_limit [expr {0.7 * 320.0}]
set strong_split 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength $sinks] < 2} continue
  set inst [$driver getInst]
  if {![string match BUFx24_* [[$inst getMaster] getName]]} continue
  set worst 0.0
  foreach sink $sinks {
    set pin [get_pins -quiet "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
    if {![llength $pin]} { error "no timing pin for [[$sink getInst] getName]/[[$sink getMTerm] getName]" }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  if {$worst <= $strong_limit} continue
  lassign [$inst getLocation] dx dy
  set far {}
  set far_distance -1
  foreach cluster [sink_clusters $sinks [expr {([llength $sinks] + 1) / 2}]] {
    set sx 0
    set sy 0
    foreach sink $cluster {
      lassign [[$sink getInst] getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $cluster]}]
    set cy [expr {$sy / [llength $cluster]}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$distance > $far_distance} {
      set far $cluster
      set far_distance $distance
      set centre [list $cx $cy]
    }
  }
  lassign $centre cx cy
  set nearest -1
  foreach sink $far {
    lassign [[$sink getInst] getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set start [list $x $y]
    }
  }
  set name "[$inst getName]_far"
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set far_net [odb::dbNet_create $block "${name}_net"]
  [$clone findITerm [[$driver getMTerm] getName]] connect $far_net
  foreach sink $far {
    $sink disconnect
    $sink connect $far_net
  }
  $clone setLocation {*}$start
  $clone setPlacementStatus PLACED
  incr strong_split
  puts [format "strong driver %s: %.1f ps, %d of %d sinks moved to %s, %.1f um away" [$inst getName] $worst \
    [llength $far] [llength $sinks] $name [expr {$far_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "nets of the strongest buffers split: $strong_split"

# From here on, nets that repair changes are estimated from placement; the rest keep sign-off's
# parasitics.
est::set_parasitics_src placement

# slew and capacitance
# Nets that the ECO changes are timed here from placement and routed later. At a margin of 10%,
# sign-off read such nets up to 6% over the 320 ps limit after the ECO's route (the tile's scan
# enables at 338 ps, the top's repair buffers at 334 ps), so a fifth is kept in hand, as at the
# route stages.
repair_design -slew_margin 20 -cap_margin 20

# setup
# Removing a buffer merges two nets' routes in the incremental global router, which stops with
# GRT-0703 on a routed database, so buffers are kept.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal

# hold at FF
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0

# Hold buffers load the nets they hang on, after the slew repair above, so slew and capacitance
# are repaired once more.
repair_design -slew_margin 20 -cap_margin 20

# legalize new and resized cells only; the cells within 4 um and two rows of a resized or new
# clock driver may move as well, since those are wider than most gaps between held cells.
set rooms {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(ICG|BUFx16f)} [[$inst getMaster] getName]]} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_key $inst]} continue
  set box [$inst getBBox]
  set margin_x [expr {4 * [$block getDbUnitsPerMicron]}]
  set margin_y [expr {2 * [[$inst getMaster] getHeight]}]
  lappend rooms [list [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
    [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]]
}
proc in_rooms {inst rooms} {
  set box [$inst getBBox]
  foreach room $rooms {
    lassign $room x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { return 1 }
  }
  return 0
}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [cell_key $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED" || [in_rooms $inst $rooms]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "cells held in place: [llength $held], clock drivers given room: [llength $rooms]"
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed 0
dict for {name pins} [net_pins $block] {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "nets whose wires are taken off: $changed"

global_route -end_incremental -allow_congestion

puts "after the ECO, estimated on changed nets:"
report_stage $block

source flow/common/eco_round.tcl
report_port_offsets $block "port registers after the ECO rounds, changed nets from global route"

# the fillers and decaps that the route stage placed, again around the moved cells
set fillers {}
foreach vt $vt_list {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
    DECAPx1_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
connect_supplies
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
