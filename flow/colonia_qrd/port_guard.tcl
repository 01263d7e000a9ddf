# The flow's own reading of the routed top's port registers against the mean clock arrival of
# clk's registers, on sign-off's parasitics of the ECO's routed database, at the three corners.
# The port budgets count from that mean, and the specification holds the port registers within
# 5% of the period of it. The flow stops here where a port register is further off than that
# less PORT_MARGIN ps, rather than after the threshold swap, fill and sign-off. The ECO balances
# the pixel leaf (port_balance.tcl); this reads what the detailed route made of it.
source flow/common/open.tcl
source flow/common/tree.tcl
source flow/colonia_qrd/clock_tree.tcl
source flow/colonia_qrd/port_balance.tcl
set block [ord::get_db_block]
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $corner].spef
}
constrain_with_tree

set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period - $::env(PORT_MARGIN)}]
set report [open $::env(STAGE_OUTPUT) w]
foreach corner $corners {
  set offsets [port_offsets $block $corner]
  foreach key {pixel others} {
    lassign [dict get $offsets $key] count low high
    set line [format "%s, %s: %d, %+.1f to %+.1f ps about the mean of %.1f ps" $corner \
      [dict get {pixel "registers on the pixel leaf" others "other port registers"} $key] $count $low $high [dict get $offsets mean]]
    puts $line
    puts $report $line
  }
}
set worst [worst_port_offset $block]
set line [format "worst port register offset %.1f ps, limit %.1f ps (5%% of %.1f ps less %.1f ps)" \
  $worst $limit $period $::env(PORT_MARGIN)]
puts $line
puts $report $line
close $report
if {$worst > $limit} {
  error [format "a port register %.1f ps from the mean, over %.1f ps" $worst $limit]
}
