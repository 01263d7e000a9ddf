# Hand-off views of the routed top for the chip: its abstract LEF, or its timing model at the one
# corner in CORNERS, written as the tile's are (flow/qrd_tile/views.tcl).

rename set_driving_cell {}
proc set_driving_cell {args} {}

# The SDC's output load is left out as well, because the model's output tables take the parent's
# own load. With the tile's 3 fF kept, the tile's model counted it twice: its clock to output read
# 11 ps slow at SS in the views check, and 0.5 ps without it.
rename set_load {}
proc set_load {args} {}

source flow/common/open.tcl
source flow/common/tree.tcl
set block [ord::get_db_block]

# abstract
# Every layer up to M9 is obstructed over the block, except the reserved M7 tracks: the chip
# routes its buses there, so each track is left open by a wire's width and its spacing on either
# side. The M7 obstructions that kept the top's own router off those tracks are left out.
if {$::env(VIEW) eq "lef"} {
  set m7 [[ord::get_db_tech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} { odb::dbObstruction_destroy $obstruction }
  }
  set raw $::env(STAGE_OUTPUT).raw
  write_abstract_lef -bloat_occupied_layers $raw

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set track_x [[$block findTrackGrid $m7] getGridX]
  set half_open [expr {[$m7 getWidth] / 2 + [$m7 getPitch] - [$m7 getWidth]}]
  set edges [list [$die xMin]]
  foreach {track second third} $track_x {
    lappend edges [expr {$track - $half_open}] [expr {$track + $half_open}]
  }
  lappend edges [$die xMax]
  set strips {}
  foreach {left right} $edges {
    if {$right <= $left} continue
    lappend strips [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($left) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
      [expr {double($right) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  }

  # The reserved tracks that the M7 shapes of an abstract come nearer to than a wire on them
  # allows, counted in the raw abstract and in the one written.
  proc blocked_tracks {lines} {
    global track_x half_open dbu
    set first [lindex $track_x 0]
    set step [expr {[lindex $track_x 3] - $first}]
    set blocked {}
    set layer ""
    foreach line $lines {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} continue
      if {$layer ne "M7" || ![regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)} $line -> left right]} continue
      set left [expr {round($left * $dbu)}]
      set right [expr {round($right * $dbu)}]
      set low [expr {max(0, int(floor(double($left - $half_open - $first) / $step)))}]
      set high [expr {int(ceil(double($right + $half_open - $first) / $step))}]
      for {set k $low} {$k <= $high && $k < [llength $track_x] / 3} {incr k} {
        set x [expr {$first + $k * $step}]
        if {$x - $half_open < $right && $x + $half_open > $left} { dict set blocked $k 1 }
      }
    }
    return [dict size $blocked]
  }

  set file [open $raw]
  set lines [split [read $file] "\n"]
  close $file
  set output {}
  set in_obstructions 0
  set layer ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      lappend output $line
      if {$layer eq "M7"} { lappend output {*}$strips; incr replaced }
      continue
    }
    if {$in_obstructions && $layer eq "M7" && [regexp {^\s*RECT} $line]} continue
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0; set layer "" }
    lappend output $line
  }
  if {$replaced != 1} { error "the abstract has $replaced M7 obstruction layers, not 1" }
  set reserved [expr {[llength $track_x] / 3}]
  puts "reserved M7 tracks blocked in the raw abstract: [blocked_tracks $lines] of $reserved"
  set blocked [blocked_tracks $output]
  puts "reserved M7 tracks blocked in the written abstract: $blocked of $reserved, beside [llength $strips] obstruction strips"
  if {$blocked} { error "the abstract blocks $blocked reserved M7 tracks" }
  set file [open $::env(STAGE_OUTPUT) w]
  puts -nonewline $file [join $output "\n"]
  close $file
  file delete $raw
  exit
}

# timing model
# As in the tile's model, one model serves both modes, so scan_en and test_mode stay free. The
# functional mode takes no setup check from or to the chain ports, and that exception is taken
# out here so that the model carries the chains' setup arcs for the shift mode.
read_spef $::env(VIEW_SPEF_DIR)/[dict get {slow SS fast FF typical TT} $::env(CORNERS)].spef
constrain_with_tree

unset_path_exceptions -setup -from [get_ports scan_in*]
unset_path_exceptions -setup -to [get_ports scan_out*]
report_clock_latency -clock {clk apb_clk}

# The checks are tables over the transitions of the clock and of the input (ps), and the clock to
# output over the first.
set clock_slews {0 40 80 120}
set data_slews {0 20 40 80 160 320}
source flow/common/model_margin.tcl
set raws [write_models $::env(STAGE_OUTPUT) colonia_qrd_$::env(CORNERS) colonia_qrd $clock_slews]
correct_model $raws $::env(STAGE_OUTPUT) $clock_slews $data_slews [check_arc_offsets $clock_slews $data_slews]
output_spreads
