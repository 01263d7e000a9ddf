# Post-route ECO of the tile, timed on sign-off's own parasitics of the routed database, up to the
# global route of the changed nets. Those nets lose their wires, and every other wire stays until
# the next stage's detailed route. extract_parasitics is not used, because it drops the router's
# patches from the database.
source flow/common/open.tcl
source flow/common/tree.tcl
source flow/common/split_gates.tcl
set block [ord::get_db_block]

# The routed database holds the LEF of the flavours it was built with.
foreach vt $vt_list {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$tag] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $corner].spef
}
constrain_with_tree
puts "before the ECO, on sign-off's parasitics:"
report_stage $block

# The threshold flavours of a cell share its footprint and pins, so a swap between them leaves the
# cell and its wires in place.
proc footprint {inst} {
  return [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
}

proc cell_key {inst} {
  return [list [footprint $inst] {*}[$inst getLocation] [$inst getOrient]]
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

# Worst rising slew at the registers behind a clock gate, at the typical corner alone.
proc gate_slew {gate} {
  set keys(-scenes) typical
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach vertex [[sta::find_pin [$iterm getName]] vertices] {
      set slew [$vertex slew_scenes_string rise $scenes max 0 3]
      if {$slew > $worst} { set worst $slew }
    }
  }
  return $worst
}

proc slow_gates {block limit} {
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set slew [gate_slew $inst]
    if {$slew > $limit} { lappend gates [list $inst $slew] }
  }
  return $gates
}

set cells_before [placed_cells $block]
set pins_before [net_pins $block]
remove_fillers
global_route -start_incremental

# dead ties and buffers
# The tie cell and buffers left on the scan_out nets drive nothing. The hand-off used to remove
# them after routing, which left their M1 stubs on _085286_ (sign-off's two min-area markers), so
# they go here and their input nets are routed again.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    set loads 0
    foreach iterm $iterms { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads || [llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "cells removed that drove nothing: $removed"

# clock gates
# Sign-off allows 60 ps at the register clock pins at TT, and this leaves 5 ps for the new wires.
# A resized gate keeps its net's extracted parasitics, so the slew is read again afterwards. Where
# the registers of one gate lie too far apart for any driver, the far half gets a gate of its own,
# which shares clock, enable and scan enable as the flow's split gates do.
set clock_slew_limit 55.0
set strong_gate [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]]
foreach pair [slow_gates $block $clock_slew_limit] {
  lassign $pair gate slew
  puts [format "clock gate %s: %.1f ps at TT, resized to %s" [$gate getName] $slew [$strong_gate getName]]
  replace_cell [$gate getName] [$strong_gate getName]
}
foreach pair [slow_gates $block $clock_slew_limit] {
  lassign $pair gate slew
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set far [lindex [sink_clusters $sinks [expr {([llength $sinks] + 1) / 2}]] 1]
  set name "[$gate getName]_far"
  set clone [odb::dbInst_create $block $strong_gate $name]
  # The scan-enable tree's nets are dont_touch, and odb refuses a connection to such a net.
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$clone findITerm $pin] connect $net
    $net setDoNotTouch $held
  }
  set net [odb::dbNet_create $block "${name}_gclk"]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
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
  puts [format "clock gate %s: %.1f ps at TT after resizing, %d of %d registers moved to %s" \
    [$gate getName] $slew [llength $far] [llength $sinks] $name]
}

# From here on, nets that repair changes are estimated from placement; the rest keep sign-off's
# parasitics.
est::set_parasitics_src placement

# scan enable and other slew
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

set share [dict create]
set total 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  incr total
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> tag]} { dict incr share $tag }
}
set slvt [expr {[dict exists $share SL] ? [dict get $share SL] : 0}]
puts [format "SLVT share: %d of %d cells, %.2f%%" $slvt $total [expr {100.0 * $slvt / $total}]]
if {$slvt > 0.25 * $total} { error "SLVT cells exceed 25% of the tile's cells" }

# legalize new and resized cells only
# An ICGx8DC spans 48 sites, more than most gaps between held cells, so the cells within 4 um and
# two rows of a new or resized clock gate may move as well.
set rooms {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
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
puts "cells held in place: [llength $held], clock gates given room: [llength $rooms]"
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
puts "nets routed again: $changed"

# The global router places each pin at its access point, as at the flow's global route. Without
# them, a guide can miss the gcell of a pin's access points and the router stops with DRT-1231.
# Inside the incremental route it also makes every net count as changed and clears every wire, so
# this ECO's route is a whole route (ECO_REROUTE=all in flow/qrd_tile/eco.mk).
pin_access
global_route -end_incremental -allow_congestion

puts "after the ECO, estimated on changed nets:"
report_stage $block

source flow/common/eco_round.tcl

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
