# Further ECO rounds, sourced by a level's eco.tcl once the first round's changed nets have their
# global routes. Every net whose wires stay is timed on sign-off's parasitics and every changed net
# from its global route, and the misses that this shows are repaired with the same steps, up to
# ECO_ROUNDS rounds in all. Uses the caller's procs net_pins, placed_cells and cell_key, and its
# variables block, corners and pins_before.

# Repair invalidates the parasitics of every net on a resized or swapped cell and estimates them
# again, kept wires included: the first round's own reading of +5.0 ps on the tile was -59.7 ps
# once the same database was timed on sign-off's parasitics. So every net is estimated from global
# route, which clears those marks, sign-off's parasitics are read again for all nets, and the nets
# changed since sign-off's extraction are estimated from their global routes once more.
proc time_changes {block pins_before title} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
    lappend changed $name
  }
  est::set_parasitics_src global_routing
  estimate_parasitics -global_routing
  foreach corner $::corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $corner].spef
  }
  foreach name $changed {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} { est::estimate_parasitic_net $net }
  }
  puts "$title: sign-off's parasitics on kept wires, [llength $changed] changed nets from global route"
  report_stage $block
}

time_changes $block $pins_before "after round 1"

# Repair itself estimates the nets it touches from placement: from global routes it stopped with
# RSZ-0074 on a net whose kept wires have no global route.
for {set round 2} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  if {$setup >= $::env(ROUND_SETUP_MARGIN) / 2.0 && $hold >= $::env(ROUND_HOLD_MARGIN) / 2.0} break
  puts [format "round %d from setup %.1f ps and hold %.1f ps" $round $setup $hold]

  set cells_round [placed_cells $block]
  set pins_round [net_pins $block]
  est::set_parasitics_src placement
  global_route -start_incremental

  repair_design -slew_margin $::env(ROUND_SLEW_MARGIN) -cap_margin $::env(ROUND_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ROUND_SETUP_MARGIN) -skip_last_gasp -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(ROUND_HOLD_MARGIN) -setup_margin 0
  repair_design -slew_margin $::env(ROUND_SLEW_MARGIN) -cap_margin $::env(ROUND_SLEW_MARGIN)

  # legalize this round's new and resized cells only
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_round $name] || [dict get $cells_round $name] ne [cell_key $inst]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement -verbose

  set round_changed 0
  dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_round $name] && [dict get $pins_round $name] eq $pins} continue
    incr round_changed
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "nets changed by round $round: $round_changed"

  # clears every wire when it is the tool's own command: the ECOs that keep wires replace it first
  pin_access
  global_route -end_incremental -allow_congestion
  time_changes $block $pins_before "after round $round"
}
