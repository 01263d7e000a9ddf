# Global route; repair against its parasitics; the congestion report beside the database.
source flow/common/open.tcl
source flow/common/tree.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

# Capacity left for the detailed router on each layer; M1 holds only pin shapes here.
foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$::env(ROUTING_LAYER) -clock M2-$::env(ROUTING_LAYER)
pin_access
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion.rpt -verbose

estimate_parasitics -global_routing
constrain_with_tree
puts "after global route, before repair:"
report_stage $block

# Repair against global-route parasitics re-routes each move, and on the tile it had not finished
# its first pass after ten minutes, so a level can leave it to the routed ECO.
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  repair_design
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion_repaired.rpt
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "after repair:"
  report_stage $block
}

write_guides [file rootname $::env(STAGE_OUTPUT)].guide
connect_supplies
write_db $::env(STAGE_OUTPUT)
