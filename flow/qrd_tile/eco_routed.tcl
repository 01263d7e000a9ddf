# Second post-route ECO of the tile, on sign-off's parasitics of the ECO's routed database. Only the
# nets it changes lose their wires. A whole global route is made first, so that the incremental
# route of the changed nets sees the usage of all the others.
source flow/common/open.tcl
source flow/common/tree.tcl
set block [ord::get_db_block]

foreach vt $vt_list {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_$tag] eq "NULL"} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

# supply pins of dont_touch cells
# global_connect skips a dont_touch cell (ODB-0383), which left the 581 buffers of the scan-enable
# tree with their supply pins on no net.
proc connect_supplies {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }
  return [llength $held]
}
puts "dont_touch cells connected to the supplies: [connect_supplies $block]"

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

proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

# global route of the routed database
remove_fillers
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$::env(ROUTING_LAYER) -clock M2-$::env(ROUTING_LAYER)
pin_access
global_route -congestion_iterations 100 -allow_congestion
puts "wired nets after the whole global route: [wired_nets $block]"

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
constrain_with_tree
puts "before the ECO, on sign-off's parasitics:"
report_stage $block

set cells_before [placed_cells $block]
set pins_before [net_pins $block]
est::set_parasitics_src placement
global_route -start_incremental

# repair
# As in the first ECO: a fifth of slew in hand, buffers kept, hold at FF after setup, and slew
# again behind the hold buffers.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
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
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_key $inst]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
puts "cells held in place: [llength $held]"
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
puts "wired nets after the incremental route: [wired_nets $block]"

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
puts "dont_touch cells connected to the supplies: [connect_supplies $block]"
check_placement -verbose
puts "wired nets at the end: [wired_nets $block]"
write_db $::env(STAGE_OUTPUT)
