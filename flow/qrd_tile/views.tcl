# Hand-off views of the routed tile for the top: its abstract LEF, or its timing model at the one
# corner in CORNERS. Each corner is written in a session of its own, because with several corners
# loaded the fast model gets the slow clock-to-output.

# The SDC's set_driving_cell is left out here, because write_timing_model would count the driving
# cell into every arc, and the top drives these pins with its own cells.
rename set_driving_cell {}
proc set_driving_cell {args} {}

# The SDC's output load (3 fF) is left out too, because the model's output tables take the
# parent's own load, and kept it was counted twice (11 ps on clock to output at SS).
rename set_load {}
proc set_load {args} {}

source flow/common/open.tcl
source flow/common/tree.tcl

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)
  exit
}

# One model serves both modes, so scan_en and test_mode stay free.
# The parasitics are sign-off's own extraction of the routed tile. extract_parasitics gave the
# clock nets little more than their pin loads: the models then put the registers' clock 120 ps
# early (a tree latency of 173 ps for 291 ps at SS), and the top's tree and repair were built
# against that.
read_spef $::env(VIEW_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $::env(CORNERS)].spef
constrain_with_tree

# The functional mode takes no setup check from or to the chain ports. That exception is taken
# out, so that the model carries the chains' setup arcs for the shift mode.
unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -setup -to [get_ports scan_out*]
report_clock_latency -clock clk

# The checks are tables over the transitions of the clock and of the input (ps), and the clock to
# output over the first.
set clock_slews {0 40 80 120}
set data_slews {0 20 40 80 160 320}
source flow/common/model_margin.tcl
set raws [write_models $::env(STAGE_OUTPUT) qrd_tile_$::env(CORNERS) qrd_tile $clock_slews]
correct_model $raws $::env(STAGE_OUTPUT) $clock_slews $data_slews [check_arc_offsets $clock_slews $data_slews]
output_spreads
