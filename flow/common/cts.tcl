# Clock gates at the leaves, then the clock tree over the clocks' root nets.
source flow/common/open.tcl
source flow/common/tree.tcl
source flow/common/split_gates.tcl
set block [ord::get_db_block]
set primary [dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}
unset_case_analysis [get_ports {scan_en test_mode}]

# clock gates
split_clock_gates $block [expr {[info exists ::env(MAX_GATE_SINKS)] ? $::env(MAX_GATE_SINKS) : 16}] [[ord::get_db] findMaster ICGx4_ASAP7_75t_$primary]
estimate_parasitics -placement
repair_design
detailed_placement
if {[info exists ::env(SCAN_ENABLE_TREE)]} { source flow/common/scan_enable_tree.tcl }

# The tree covers the root nets only, because each gate drives its own registers. A level's own
# clock structure (the top's trunk along the spine) is built by its hook, which may replace
# cts_args.
# Each clock is named after its port.
set root_nets {}
foreach clock [all_clocks] {
  lappend root_nets [[[$block findBTerm [get_name $clock]] getNet] getName]
}
set cts_args [list -root_buf BUFx12f_ASAP7_75t_$primary \
  -buf_list [list BUFx4_ASAP7_75t_$primary BUFx8_ASAP7_75t_$primary BUFx12f_ASAP7_75t_$primary] \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -clk_nets $root_nets]
if {[file exists flow/$level/cts_hook.tcl]} { source flow/$level/cts_hook.tcl }

estimate_parasitics -placement
repair_clock_inverters
clock_tree_synthesis {*}$cts_args
if {[info procs after_tree] ne ""} { after_tree }
detailed_placement

estimate_parasitics -placement
constrain_with_tree
report_stage $block
connect_supplies
write_db $::env(STAGE_OUTPUT)
