# Not in the flow: the slew repair stage of commit 0ecc91a (13_slew_eco, then flow/qrd_tile/eco_route.tcl
# without ECO_REROUTE as 13_slew_route), run there on the top of the sixth release run
# (runs/release-run-6.rst). Its route from the kept wires ended with 78 router markers, so the split of
# nets at the strongest drive moved into the ECO (flow/colonia_qrd/eco.tcl), ahead of its route of every
# net.
# Last slew repair of the top, on the routed and threshold-swapped database, timed on sign-off's
# parasitics of the ECO's route (the threshold swap moves no wire, so they stay exact). The ECO
# (eco.tcl) repairs slew on the parasitics of the route before its own, and its route then takes
# every net afresh: at 68455f7 that route left the scan-enable net of the commit gate's 84 clones
# (net11545, driven by a BUFx24 SLVT, the kit's strongest buffer) at 328.8 ps on its far sinks at FF
# against the 320 ps limit, which the threshold swap cannot mend. A data net with a pin over the
# limit at any corner keeps its driver for the near half of its sinks, by place, and the far half
# gets a copy of the driver at its centre, as the ECO does for slow clock drivers. Only the new
# cells are placed; the changed nets lose their wires and get guides from an incremental global
# route, and the next stage routes them (flow/qrd_tile/eco_route.tcl). Clock nets are left to the
# ECO and fail sign-off if they are over.
source flow/common/open.tcl
source flow/common/tree.tcl
source flow/common/split_gates.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

proc read_signoff_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $corner].spef
  }
}

proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}

# data nets with a sink over the slew limit at any loaded corner
proc slow_nets {block} {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> name]} continue
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "slew violator $name is no cell pin on a net" }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} continue
    lappend nets [$net getName]
  }
  return [lsort -unique $nets]
}

# A whole global route first, with the route stage's layers and adjustments, so that the incremental
# route of the changed nets sees the usage of all the others (as in eco.tcl). Wires stay.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$::env(ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
pin_access
global_route -congestion_iterations 100 -allow_congestion
set wired [wired_nets $block]

read_signoff_parasitics
constrain_with_tree
puts "before the slew repair, on sign-off's parasitics:"
report_check_types -max_slew -max_capacitance -violators

global_route -start_incremental
set changed_nets {}
set new_cells {}
foreach name [slow_nets $block] {
  set net [$block findNet $name]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { error "net $name has no cell driver or has a port" }
  if {[llength $sinks] < 2} { error "net $name: one sink over the slew limit, nothing to split" }
  set inst [$driver getInst]
  lassign [$inst getLocation] dx dy
  set clusters [sink_clusters $sinks [expr {([llength $sinks] + 1) / 2}]]
  # the cluster whose centre lies further from the driver
  set far {}
  set far_distance -1
  foreach cluster $clusters {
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
  # The centre can fall on a macro or a tile, so the copy starts at the far sink nearest to it, which
  # stands in a row.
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
  set clone_name "[$inst getName]_far"
  set clone [odb::dbInst_create $block [$inst getMaster] $clone_name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    lappend changed_nets [[$iterm getNet] getName]
  }
  set far_net [odb::dbNet_create $block "${clone_name}_net"]
  [$clone findITerm [[$driver getMTerm] getName]] connect $far_net
  foreach sink $far {
    $sink disconnect
    $sink connect $far_net
  }
  $clone setLocation {*}$start
  $clone setPlacementStatus PLACED
  lappend changed_nets $name
  lappend new_cells $clone
  puts [format "net %s: %d of %d sinks moved to %s (%s), %.1f um from the driver" $name [llength $far] \
    [expr {[llength $sinks]}] $clone_name [[$inst getMaster] getName] [expr {$far_distance / double([$block getDbUnitsPerMicron])}]]
}
puts "nets split: [llength $new_cells]"

# The new cells alone are placed, in room made by taking the fillers and decaps off a window of
# 6 um and three rows about each one's centre. That room is filled again with fillers alone, as the
# final stage fills, because a decap's shapes dropped beside finished wires can break spacing.
set dbu [$block getDbUnitsPerMicron]
set rooms {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set row [[$inst getMaster] getHeight]
  lappend rooms [list [expr {$x - 6 * $dbu}] [expr {$y - 3 * $row}] [expr {$x + 6 * $dbu}] [expr {$y + 4 * $row}]]
}
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  foreach room $rooms {
    lassign $room x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      odb::dbInst_destroy $inst
      incr removed
      break
    }
  }
}
puts "fillers and decaps taken off: $removed"
set held {}
foreach inst [$block getInsts] {
  if {$inst in $new_cells || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
foreach inst $new_cells {
  puts "placed [$inst getName] at [$inst getLocation]"
}

set changed 0
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "nets whose wires are taken off: $changed"
global_route -end_incremental -allow_congestion
# The incremental route also takes the wires off a few nets about the new cells and routes them
# again (7 at 68455f7); it is stopped where it takes more than 1% of the wired nets.
set now [wired_nets $block]
puts "wired nets: $now of $wired before the repair"
set lost [expr {$wired - $changed - $now}]
puts "nets that the incremental route also takes the wires off: $lost"
if {$lost > 0.01 * $wired} { error "the incremental route took wires off $lost more nets" }

set fillers {}
foreach vt $vt_list {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
connect_supplies
check_placement -verbose
write_db $::env(STAGE_OUTPUT)
