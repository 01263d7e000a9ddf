# Stitches the scan flops into chains by location, after global placement. SCAN_CHAINS lists the
# chains as "index clock" pairs (0 clk 1 clk); the flops of one clock are dealt out over its chains
# in a serpentine through bands of rows, so each chain covers one stretch of the floor.

source flow/common/scan_rules.tcl

proc connect_bterm {block name net} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
      }
      if {[llength [$old getITerms]] + [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
  }
  $bterm connect $net
}

set block [ord::get_db_block]
set band [expr {round(10 * 0.27 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} { error "scan: no clock port found for [$inst getName]" }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend by_clock $clock [list $row $key $inst]
}

set chain_report [open $::env(STAGE_OUTPUT_DIR)/scan_chains.txt w]
dict for {clock members} $by_clock {
  set chains {}
  foreach {index chain_clock} $::env(SCAN_CHAINS) {
    if {$chain_clock eq $clock} { lappend chains $index }
  }
  if {![llength $chains]} { error "scan: no chain is given for clock $clock" }
  set ordered {}
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members]] { lappend ordered [lindex $member 2] }
  set count [llength $ordered]
  set part 0
  foreach index $chains {
    set first [expr {$part * $count / [llength $chains]}]
    set last [expr {($part + 1) * $count / [llength $chains] - 1}]
    set flops [lrange $ordered $first $last]
    incr part
    set tail [llength $flops]
    while {[incr tail -1] >= 0 && [first_stage [lindex $flops $tail]]} {}
    if {$tail < 0} { error "scan: chain $index holds only synchronizer first stages" }
    set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$scan_in eq "NULL"} {
      set scan_in [odb::dbNet_create $block "scan_in\[$index\]"]
      [$block findBTerm "scan_in\[$index\]"] connect $scan_in
    }
    set previous $scan_in
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }
    connect_bterm $block "scan_out\[$index\]" $previous
    puts "scan: chain $index on $clock, [llength $flops] flops"
    puts $chain_report "chain $index clock $clock length [llength $flops]"
    foreach inst $flops { puts $chain_report "  [$inst getName]" }
  }
}
close $chain_report
