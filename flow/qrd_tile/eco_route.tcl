# Detailed route of the tile after its ECO, from the kept wires and the guides of the changed nets.
source flow/common/open.tcl
set block [ord::get_db_block]

# The router's first pass peaked at 31.5 GB on the tile at eight threads, so nothing else large
# should run beside this stage.

# ECO_REROUTE=all takes the wires off every signal and clock net, so that the router starts
# afresh along the guides saved in the database: the kept guides of unchanged nets and the new
# ones of the nets that the ECO changed. On the tile, whose ECO changed 14,405 nets, a route from
# the kept wires fell to 2 M3 spacing markers by its 27th iteration and still held them at its
# 41st, two hours in, while the tile's first route from guides alone had converged in 8
# iterations and 41 minutes (runs/qrd_tile-eco-route.rst).
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) eq "all"} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "nets routed afresh along their guides: $cleared"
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
