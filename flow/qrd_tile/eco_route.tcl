# Detailed route of a level after its ECO, along the ECO's guides or along a global route made afresh.
source flow/common/open.tcl
set block [ord::get_db_block]

# The router's first pass peaked at 31.5 GB on the tile at eight threads, so nothing else large
# should run beside this stage.

# The ECO's database comes without wires: global_route -end_incremental in a session of its own
# routes every net again and takes the wires off all of them, not only the changed ones. The
# detailed route is then a whole route along the ECO's guides, which its incremental global route
# made with no capacity kept back. On the tile, whose ECO added 6,543 hold buffers, that route held
# 2 M3 spacing markers from its 27th to its 41st iteration, two hours in, where the first route,
# along guides with 0.3 of each layer kept back, had converged in 8 iterations and 41 minutes. With
# ECO_REROUTE=all the level's global route is made afresh with the adjustments of its global-route
# stage (GRT_ADJUSTMENT) before the detailed route, and any wires that the ECO kept are taken off:
# from the second ECO's kept wires, the tile's route still held 1,892 markers in its seventh
# iteration, 55 minutes in, where a route from guides alone had reached 6.
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "nets whose wires are taken off: $cleared"
  foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set clock_layers [expr {[info exists ::env(CLOCK_LAYERS)] ? $::env(CLOCK_LAYERS) : "M2-$::env(ROUTING_LAYER)"}]
  set_routing_layers -signal M2-$::env(ROUTING_LAYER) -clock $clock_layers
  pin_access
  # The fresh route of the second ECO detoured nets of the tile's north port paths in its
  # congestion iterations (net34445 from 4.2 to 32.5 fF), which took output setup to -157.7 ps.
  # GRT_CRITICAL_NETS gives the worst nets by slack precedence there.
  set critical [expr {[info exists ::env(GRT_CRITICAL_NETS)] ? [list -critical_nets_percentage $::env(GRT_CRITICAL_NETS)] : {}}]
  global_route -congestion_iterations 100 -allow_congestion {*}$critical \
    -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion.rpt -verbose
}

# A net that kept its wires can still stop the router with DRT-1231 (a pin without an access
# point). Such nets lose their wires too and the route runs again.
set route [list detailed_route -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt -droute_end_iter 64 -verbose 1]
for {set attempt 1} {[catch {tee -variable route_log $route} message]} {incr attempt} {
  set unrouted 0
  foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log] {
    set net [[$block findITerm $pin] getNet]
    if {[$net getWire] eq "NULL"} continue
    puts "net [$net getName] at $pin loses its wires"
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
  if {$attempt == 3 || !$unrouted} { error $message }
}

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr open }
}
puts "nets with pins and no wire: $open"
if {$open} { error "detailed route left $open nets without wires" }
write_db $::env(STAGE_OUTPUT)
