# The clock groups balanced again against global-route parasitics. Routed, the trunk came out 75 to
# 110 ps slower than estimated at placement, and the column trees 15 to 50 ps, neither by the same
# amount in each column, so the balance made in the tree's stage had drifted by up to 50 ps a column.
# Delay buffers are taken out of or added to the chains in front of each column's branch buffer
# and of each group, and the changed nets routed again.
source flow/common/open.tcl
source flow/common/tree.tcl
source flow/colonia_qrd/clock_tree.tcl
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}
set delay_cell BUFx2_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set delay_count 0
set unbalanced 0

foreach {layer adjustment} $::env(GRT_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal M2-$::env(ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
pin_access
global_route -congestion_iterations 100 -allow_congestion \
  -congestion_report_file [file rootname $::env(STAGE_OUTPUT)].congestion.rpt -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# The placer's grid is set up here, because a buffer inserted before it exists stops the session
# in the legalizer (SIGFPE in pointOffMacro).
detailed_placement
constrain_with_tree
puts "after global route:"
report_stage $block
foreach corner $corners { clock_figures $block $corner }

# The broadcast hop's repeater nets by layer. The router gives a net a layer range of its own only
# if it is a clock net above the leaves, and non-default rules set widths and spacings, so nothing
# holds the hop to M6 and M7.
set hop_layers [dict create]
foreach inst [$block getInsts] {
  if {![string match hop_* [$inst getName]]} continue
  foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]] {
    if {[info exists counted([$net getId])]} continue
    set counted([$net getId]) 1
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr hop_layers [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    }
  }
}
puts "broadcast hop, guide length by layer (um): $hop_layers"

# Each group as its pin below the delay chain, its registers and its lateness against the target.
proc timed_groups {net target} {
  set groups {}
  foreach group [clock_groups $net] {
    lassign $group root sinks
    lappend groups [list [chain_root $root] $sinks [expr {[group_arrival $sinks] - $target}]]
  }
  return $groups
}

# Moves a pin's clock by whole stages: late groups lose buffers of their chain, early ones gain.
proc shift_pin {iterm stages name} {
  set moved 0
  if {$stages > 0} {
    while {$moved < $stages && [remove_stage $iterm]} { incr moved }
  } elseif {$stages < 0} {
    add_stages $iterm [expr {-$stages}] $name
    set moved $stages
  }
  return $moved
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# The stage is one delay buffer driving the next at the first corner, the median over the chains.
set stages {}
foreach inst [$block getInsts] {
  if {![string match clock_*delay* [$inst getName]]} continue
  set next [chain_in_front [$inst findITerm A]]
  if {![llength $next]} continue
  lappend stages [expr {[clock_arrival [sta_pin [$inst findITerm A]]] - [clock_arrival [sta_pin [[lindex $next 0] findITerm A]]]}]
  if {[llength $stages] >= 101} break
}
if {![llength $stages]} { error "no delay chain to time a stage on" }
set stage [median $stages]
puts [format "delay stage %.1f ps" $stage]

# the SRAMs' own clock buffers, by the column branch that feeds them
set srams {{} {} {} {}}
foreach inst [$block getInsts] {
  if {![string match clock_sram_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  while {![regexp {^clock_branch_(\d)$} [$net getName] -> column]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "no column branch above [$inst getName]" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  lset srams $column end+1 $inst
}

set insertion [tile_insertion [lindex $corners 0]]
foreach pass [lrange {1 2} 0 [expr {$::env(GRT_BALANCE) ? 1 : -1}]] {
  set plan {}
  for {set column 0} {$column < 4} {incr column} {
    set tile_arrival [mean [lmap tile [lindex [column_tiles $block] $column] {clock_arrival [sta_pin [$tile findITerm clk]]}]]
    set target [expr {$tile_arrival + $insertion}]
    set groups [timed_groups [$block findNet clock_branch_$column] $target]
    foreach inst [lindex $srams $column] {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} { set sram $iterm }
      }
      lappend groups [list [$inst findITerm A] [list $sram] [expr {[clock_arrival [sta_pin $sram]] - $target}] sram]
    }
    lappend plan [list $column $groups]
  }
  global_route -start_incremental
  set total 0
  foreach entry $plan {
    lassign $entry column groups
    set tiles [lindex [column_tiles $block] $column]
    set wanted [expr {round([median [lmap group $groups {lindex $group 2}]] / $stage)}]

    # The column's registers move by the chain in front of the branch buffer, late ones by
    # losing stages. What that chain can't give moves the tiles the other way, by the chain in
    # front of their driver, so the whole column moves by the wanted stages either way.
    set branch [[$block findInst clock_branch_$column] findITerm A]
    set driver [tile_driver $tiles]
    if {$wanted > 0} {
      set rest [expr {$wanted - [shift_pin $branch $wanted clock_delay_$column]}]
      if {$rest > 0} {
        if {$driver eq ""} {
          set driver [add_tile_driver $tiles clock_tile_$column]
          incr rest -1
        }
        add_stages [$driver findITerm A] $rest clock_tile_${column}_delay
      }
    } elseif {$wanted < 0} {
      set rest $wanted
      if {$driver ne ""} { while {$rest < 0 && [remove_stage [$driver findITerm A]]} { incr rest } }
      shift_pin $branch $rest clock_delay_$column
    }
    set common $wanted
    incr total [expr {abs($common)}]
    # An SRAM's buffer hangs inside the register tree, so it moves with that tree's root too.
    set moved 0
    set register_shift 0
    foreach group $groups {
      lassign $group root sinks late kind
      set shift [expr {round($late / $stage) - $common}]
      if {$kind eq "sram"} { incr shift [expr {-$register_shift}] }
      set shift [shift_pin $root $shift clock_delay_$column]
      if {[string match clkbuf_regs_* [[$root getInst] getName]]} { set register_shift $shift }
      incr moved [expr {abs($shift)}]
    }
    incr total $moved
    puts "pass $pass column $column: [expr {-$common}] stages in common, $moved stages in [llength $groups] groups"
  }
  detailed_placement
  global_route -end_incremental -allow_congestion
  if {!$total} break
  estimate_parasitics -global_routing
  foreach corner $corners { clock_figures $block $corner }
}

estimate_parasitics -global_routing
puts "after balance:"
report_stage $block

# Long spine nets came out slower than their placement estimates, so the electrical and setup
# repairs run again against global-route parasitics. Hold follows with its margin, because the
# balance has moved every column's clock.
# The nets that the repair changes are estimated from placement until the incremental route ends.
# Estimated from their global routes, a trial against the rebuilt tile's views stopped in the setup
# repair with GRT-0229 (a vertical edge usage of 65535 against 3400).
if {$::env(GRT_REPAIR)} {
  est::set_parasitics_src placement
  global_route -start_incremental
  # a fifth in hand against sign-off's extraction, as in the repair after the tree
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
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
