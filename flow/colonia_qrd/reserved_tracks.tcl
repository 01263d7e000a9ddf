# Counts the top level's own shapes on reserved M7 tracks: supply and signal wires, vias and port
# pins that come nearer to every third track of the M7 grid, counted from the first, than a wire on
# it allows (half its width and the spacing of the track pitch). The obstructions that block those
# tracks are not shapes of a net. Leaves the count in reserved_hits.

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set m7 [$tech findLayer M7]
set track_x [[$block findTrackGrid $m7] getGridX]
set reserved_first [lindex $track_x 0]
set reserved_step [expr {[lindex $track_x 3] - $reserved_first}]
set reserved_half [expr {[$m7 getWidth] / 2 + [$m7 getPitch] - [$m7 getWidth]}]

proc on_reserved_track {xmin xmax} {
  global reserved_first reserved_step reserved_half
  set low [expr {int(floor(double($xmin - $reserved_half - $reserved_first) / $reserved_step))}]
  set high [expr {int(ceil(double($xmax + $reserved_half - $reserved_first) / $reserved_step))}]
  for {set k [expr {max($low, 0)}]} {$k <= $high} {incr k} {
    set x [expr {$reserved_first + $k * $reserved_step}]
    if {$x - $reserved_half < $xmax && $x + $reserved_half > $xmin} { return 1 }
  }
  return 0
}

# The M7 boxes of a via placed at x y.
proc via_boxes {via x y} {
  global m7
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m7} {
      lappend boxes [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
  }
  return $boxes
}

set reserved_hits 0
set reserved_examples {}
proc count_shape {net xmin ymin xmax ymax} {
  global reserved_hits reserved_examples
  if {[on_reserved_track $xmin $xmax]} {
    incr reserved_hits
    if {[llength $reserved_examples] < 10} {
      lappend reserved_examples "[$net getName] ($xmin $ymin $xmax $ymax)"
    }
  }
}

foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        foreach box [via_boxes $via {*}[$sbox getViaXY]] { count_shape $net {*}$box }
      } elseif {[$sbox getTechLayer] eq $m7} {
        count_shape $net [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach box [via_boxes $via {*}[$shape getViaXY]] { count_shape $net {*}$box }
      } elseif {[$shape getTechLayer] eq $m7} {
        count_shape $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        count_shape [$bterm getNet] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

puts "reserved M7 tracks: [expr {[llength $track_x] / 3}] tracks, $reserved_hits top-level shapes on them"
foreach example $reserved_examples { puts "  on a reserved track: $example" }
