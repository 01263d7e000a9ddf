# The pixel stream's port registers against the mean clock arrival of all of clk's registers,
# which is what the port budgets count from (the SDC's at_mean_arrival) and what sign-off holds
# the port registers to, within 5% of the period. Uses clock_tree.tcl's procs.
#
# The clock-tree stage delays the pixel leaf (clock_pixel) by a chain of delay buffers sized on
# placement estimates, to the other port registers' mean. Routed, the first release run's leaf
# came out 51.0 ps after the mean at SS with nine stages of about 18.7 ps, where the ninth route's
# eight stages gave 40.9 ps. So the ECO balances the leaf again on sign-off's parasitics by whole
# stages of that chain, and the flow stops where the routed port registers are over the limit less
# a margin (port_guard.tcl).

# The pixel leaf's delay chain, nearest the leaf first.
proc pixel_chain {block} {
  set leaf [$block findInst clock_pixel]
  if {$leaf eq "NULL"} { error "no pixel leaf buffer clock_pixel" }
  return [chain_in_front [$leaf findITerm A]]
}

# A delay stage of the pixel chain at a corner in ps: the chain's delay over its stages.
proc pixel_stage {block corner} {
  set chain [pixel_chain $block]
  if {![llength $chain]} { error "the pixel leaf has no delay chain to time a stage on" }
  set leaf [[$block findInst clock_pixel] findITerm A]
  set first [[lindex $chain end] findITerm A]
  return [expr {([clock_arrival [sta_pin $leaf] $corner] - [clock_arrival [sta_pin $first] $corner]) / [llength $chain]}]
}

# The registers on the pixel leaf, which its chain moves, and the other registers on clk's port
# paths. Every port of the streams and of the core scan chains counts, and only the APB scan chain's
# ports (index 18) are left out, since that chain shifts on apb_clk.
proc port_groups {block} {
  set leaf [clock_sinks [[[$block findInst clock_pixel] findITerm Y] getNet]]
  set names [dict create]
  foreach iterm $leaf { dict set names [[$iterm getInst] getName] 1 }
  set others {}
  foreach iterm [port_registers $block {^(s_axis_pix_|m_axis_res_|scan_in\[|scan_out\[)} {^scan_(in|out)\[18\]$}] {
    if {![dict exists $names [[$iterm getInst] getName]]} { lappend others $iterm }
  }
  return [list $leaf $others]
}

# Port registers' clock against the mean of every register of clk at a corner: a dict of the mean,
# the register count, and the least and greatest offset of the pixel leaf's registers and of the
# other port registers.
proc port_offsets {block corner} {
  set mean [mean_clock_arrival clk $corner]
  lassign [port_groups $block] pixel others
  set result [dict create mean $mean registers [llength [all_registers -clock clk -clock_pins]]]
  foreach {key group} [list pixel $pixel others $others] {
    if {![llength $group]} { error "no $key port registers" }
    set offsets [lmap iterm $group {expr {[clock_arrival [sta_pin $iterm] $corner] - $mean}}]
    dict set result $key [list [llength $group] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
  return $result
}

proc report_port_offsets {block title} {
  foreach corner $::corners {
    set offsets [port_offsets $block $corner]
    lassign [dict get $offsets pixel] pixels pixel_low pixel_high
    lassign [dict get $offsets others] others other_low other_high
    puts [format "%s, %s: mean of clk's registers %.1f ps; %d registers on the pixel leaf %+.1f to %+.1f ps, %d other port registers %+.1f to %+.1f ps" \
      $title $corner [dict get $offsets mean] $pixels $pixel_low $pixel_high $others $other_low $other_high]
  }
}

# The whole stages to take out of the pixel chain (negative: to add) that bring the pixel
# registers nearest the mean at the worst corner. A stage taken out moves the pixel registers by
# a stage and the mean by their share of it.
proc pixel_stages_off {block} {
  set stages [llength [pixel_chain $block]]
  set table {}
  foreach corner $::corners {
    set offsets [port_offsets $block $corner]
    lassign [dict get $offsets pixel] count low high
    set step [expr {[pixel_stage $block $corner] * (1.0 - double($count) / [dict get $offsets registers])}]
    lappend table [list $low $high $step]
    puts [format "pixel chain at %s: %d stages of %.1f ps, pixel registers %+.1f to %+.1f ps about the mean" \
      $corner $stages [pixel_stage $block $corner] $low $high]
  }
  # nearest the present chain first, so that a tie keeps the smaller change
  set best 0
  set best_worst Inf
  set candidates 0
  for {set n 1} {$n <= max($stages, 6)} {incr n} {
    if {$n <= $stages} { lappend candidates $n }
    if {$n <= 6} { lappend candidates -$n }
  }
  foreach off $candidates {
    set worst 0.0
    foreach row $table {
      lassign $row low high step
      set worst [expr {max($worst, abs($low - $off * $step), abs($high - $off * $step))}]
    }
    if {$worst < $best_worst - 1e-6} {
      set best $off
      set best_worst $worst
    }
  }
  puts [format "pixel chain: %d stages off, worst pixel register then %.1f ps from the mean" $best $best_worst]
  return $best
}

# Takes the chosen stages out of the pixel chain, or adds them. Returns the stages taken out.
proc balance_pixel_leaf {block} {
  global delay_cell delay_count
  set delay_cell BUFx2_ASAP7_75t_L
  set delay_count 0
  set off [pixel_stages_off $block]
  set pin [[$block findInst clock_pixel] findITerm A]
  if {$off > 0} {
    for {set n 0} {$n < $off} {incr n} {
      if {![remove_stage $pin]} { error "the pixel chain ran out of stages after $n of $off" }
    }
  } elseif {$off < 0} {
    add_stages $pin [expr {-$off}] clock_delay_pixel_eco
  }
  puts "pixel chain: [llength [pixel_chain $block]] stages after the balance"
  return $off
}

# The largest offset of any port register from the mean, over the loaded corners.
proc worst_port_offset {block} {
  set worst 0.0
  foreach corner $::corners {
    set offsets [port_offsets $block $corner]
    foreach key {pixel others} {
      lassign [dict get $offsets $key] count low high
      set worst [expr {max($worst, abs($low), abs($high))}]
    }
  }
  return $worst
}
