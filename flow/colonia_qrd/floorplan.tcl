source flow/common/open.tcl
source flow/outline.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command by_index $found]
}

# The instance's index is its first subscript (gen_tile[3].u_tile), else the last number in its name.
proc index_of {inst} {
  if {[regexp {\[(\d+)\]} [$inst getName] -> index]} { return $index }
  return [lindex [regexp -all -inline {\d+} [$inst getName]] end]
}

proc by_index {a b} {
  return [expr {[index_of $a] - [index_of $b]}]
}

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# outline
lassign [size_of qrd_tile] tile_width tile_height
set core_width [snap_up [expr {4 * $tile_width + 3 * $tile_channel}] $site_width]
set core_height [snap_up [expr {2 * $tile_height + $spine_height}] $row_height]
set die_width [expr {2 * $block_margin_x + $core_width}]
set die_height [expr {2 * $block_margin_y + $core_height}]
if {abs($die_width - [lindex $block_die 0]) > 1e-3 || abs($die_height - [lindex $block_die 1]) > 1e-3} {
  error [format "block %.3f x %.3f um is not the frozen outline %s" $die_width $die_height $block_die]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $block_margin_x $block_margin_y [expr {$die_width - $block_margin_x}] [expr {$die_height - $block_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set spine_bottom [expr {$block_margin_y + $tile_height}]
set spine_top [expr {$die_height - $block_margin_y - $tile_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
puts [format "block %.3f x %.3f um (%.2f : 1), tile %.3f x %.3f um, spine %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height [expr {$spine_top - $spine_bottom}]]

proc column_left {column} {
  global block_margin_x tile_width tile_channel
  return [expr {$block_margin_x + $column * ($tile_width + $tile_channel)}]
}

proc place {inst x y orientation} {
  global track_period
  set x [snap_up $x $track_period]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return $x
}

# Tiles 0 to 3 form the south row, west to east, upright with their pin edge facing north.
# Tiles 4 to 7 form the north row, mirrored about x so that their pin edge faces south.
set tiles [instances_of qrd_tile]
if {[llength $tiles] != 8} { error "floorplan: [llength $tiles] tiles found, 8 expected" }
foreach tile $tiles {
  set index [index_of $tile]
  set column [expr {$index % 4}]
  if {$index < 4} {
    place $tile [column_left $column] $block_margin_y R0
  } else {
    place $tile [column_left $column] $spine_top MX
  }
}

# Each factor bank stands under its own tile, north banks in the north half of the spine, after
# a strip for the column's bank registers. The banks' pins face west into that strip. A column's
# two banks stand bank_gap apart, because the north bank's lowest pin touched the south bank's
# obstruction when they abutted, a spacing fault the router can't mend.
lassign [size_of fakeram7_256x32] bank_width bank_height
set bank_strip 24.0
set bank_gap 1.08
set pin_channel 12.0
set banks [instances_of fakeram7_256x32]
if {[llength $banks] != 8} { error "floorplan: [llength $banks] factor banks found, 8 expected" }
foreach bank $banks {
  set index [index_of $bank]
  set x [expr {[column_left [expr {$index % 4}]] + $bank_strip}]
  set y [expr {$index < 4 ? $spine_middle - $bank_gap / 2 - $bank_height : $spine_middle + $bank_gap / 2}]
  place $bank $x $y R0
}

# The window SRAMs stand back to back in pairs, one pair a column in columns 0 to 2, behind the
# banks. The first of a pair faces west (R0), the second east (MY), each onto its own channel.
lassign [size_of fakeram_256x128] window_width window_height
set windows [instances_of fakeram_256x128]
if {[llength $windows] != 6} { error "floorplan: [llength $windows] window SRAMs found, 6 expected" }
set window_bottom [expr {$spine_middle - $window_height / 2}]
set channels {}
foreach window $windows {
  set index [index_of $window]
  set pair [expr {$index / 2}]
  set west [expr {[column_left $pair] + $bank_strip + $bank_width + $pin_channel}]
  set west [snap_up $west $track_period]
  if {$index % 2 == 0} {
    set x [place $window $west $window_bottom R0]
    lappend channels [list [expr {$x - $pin_channel}] $x $window_bottom $window_height]
  } else {
    set x [place $window [expr {$west + $window_width}] $window_bottom MY]
    set pair_east($pair) [expr {$x + $window_width}]
    lappend channels [list $pair_east($pair) [expr {$pair_east($pair) + $pin_channel}] $window_bottom $window_height]
  }
}
foreach bank $banks {
  set box [$bank getBBox]
  lappend channels [list [expr {[microns [$box xMin]] - $pin_channel}] [microns [$box xMin]] \
    [microns [$box yMin]] $bank_height]
}

# Room for the seventh window SRAM (a 256x64, used above 48 bands) beside the third pair, facing
# east onto its own channel, or in column 3 where column 2 is too narrow for it.
lassign [size_of fakeram_256x64] spare_width spare_height
set spare_left [snap_up [expr {$pair_east(2) + $pin_channel}] $track_period]
if {$spare_left + $spare_width + $pin_channel > [column_left 2] + $tile_width} {
  set spare_left [snap_up [expr {[column_left 3] + $bank_strip + $bank_width + $pin_channel}] $track_period]
}
set spare_bottom [expr {$spine_middle - $spare_height / 2}]
set spare_right [expr {$spare_left + $spare_width + $pin_channel}]
set reserve [odb::dbBlockage_create $block [expr {round($spare_left * $dbu)}] [expr {round($spare_bottom * $dbu)}] \
  [expr {round($spare_right * $dbu)}] [expr {round(($spare_bottom + $spare_height) * $dbu)}]]
puts [format "reserved for the seventh window SRAM: %.2f to %.2f um" $spare_left $spare_right]

# Rows are cut around the reserved place too, so that no tap or end cap lands in it.
set reserve_box [$reserve getBBox]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= [$reserve_box yMax] || [$row_box yMax] <= [$reserve_box yMin]} continue
  if {[$row_box xMax] <= [$reserve_box xMin] || [$row_box xMin] >= [$reserve_box xMax]} continue
  set site [$row getSite]
  set site_step [$row getSpacing]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orientation [$row getOrient]
  set left_sites [expr {([$reserve_box xMin] - $row_x) / $site_step}]
  set right_x [expr {$row_x + int(ceil(double([$reserve_box xMax] - $row_x) / $site_step)) * $site_step}]
  set right_sites [expr {([$row_box xMax] - $right_x) / $site_step}]
  odb::dbRow_destroy $row
  if {$left_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orientation HORIZONTAL $left_sites $site_step
  }
  if {$right_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $right_x $row_y $orientation HORIZONTAL $right_sites $site_step
  }
}

# The pin channels get soft blockages, which keep the placer's cells out of them and still let
# buffers in.
foreach channel $channels {
  lassign $channel left right bottom height
  set blockage [odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]]
  $blockage setSoft
}

# Block ports lie on the spine's span of the west and east edges: APB above the centre line, the
# clock and reset on it, pixel stream and scan below it, results on the east edge.
proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return [lsort -dictionary $names]
}
set clock_band 4.0
set span_bottom [expr {$spine_bottom + 2}]
set span_top [expr {$spine_top - 2}]
set_io_pin_constraint -pin_names [pin_names {apb_*}] \
  -region [format "left:%.2f-%.2f" [expr {$spine_middle + $clock_band}] $span_top]
set_io_pin_constraint -pin_names [pin_names {clk rst_n}] \
  -region [format "left:%.2f-%.2f" [expr {$spine_middle - $clock_band}] [expr {$spine_middle + $clock_band}]]
set_io_pin_constraint -pin_names [pin_names {s_axis_pix_* scan_* test_mode}] -region \
  [format "left:%.2f-%.2f" $span_bottom [expr {$spine_middle - $clock_band}]]
set_io_pin_constraint -pin_names [pin_names {m_axis_res_*}] \
  -region [format "right:%.2f-%.2f" $span_bottom $span_top]
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# Planned cells are placed and fixed here, each group packed into a box of its own. Placement
# regions would be the usual way, but the global placer counted the whole core's row gaps (11,367
# um2) as fixed area inside every region and diverged at its first iteration (GPL-0304). The scan
# stage destroys and recreates each flop it swaps, which would leave the new flop unplaced, so a
# planned flop takes its scan twin here.
set scan_enable [[$block findBTerm scan_en] getNet]
proc scan_twin {inst} {
  global block scan_enable
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} { return $inst }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
  [$inst findITerm SE] connect $scan_enable
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# A box of the cells' area at a density, centred on a point unless an edge is given, with its
# edges on the site and row grid.
proc plan_box {insts density x y {aspect 1.0} {left ""}} {
  global block_margin_x block_margin_y site_width row_height
  set area [expr {[cell_area $insts] / $density}]
  set width [expr {sqrt($area * $aspect)}]
  set height [expr {$area / $width}]
  if {$left eq ""} { set left [expr {$x - $width / 2}] }
  set left [expr {$block_margin_x + floor(($left - $block_margin_x) / $site_width) * $site_width}]
  set right [expr {$block_margin_x + ceil(($left + $width - $block_margin_x) / $site_width) * $site_width}]
  set bottom [expr {$block_margin_y + floor(($y - $height / 2 - $block_margin_y) / $row_height) * $row_height}]
  set top [expr {$block_margin_y + ceil(($y + $height / 2 - $block_margin_y) / $row_height) * $row_height}]
  return [list $left $bottom $right $top]
}

# The grid stage's taps and end caps, found by a trial insertion with its settings and taken out
# again, so that no planned cell stands where one will go. The settings must follow the grid
# stage's, or the placement check after repair fails on the overlap.
set cell_count [llength [$block getInsts]]
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]] -halo_width_x 2 -halo_width_y 2
set taken [dict create]
foreach inst [$block getInsts] {
  if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
tapcell_ripup
if {[llength [$block getInsts]] != $cell_count} { error "the trial taps left [expr {[llength [$block getInsts]] - $cell_count}] cells behind" }

# Packs cells into the rows inside a box, left to right and bottom to top, past taps and cells
# already placed, and fixes them there.
proc place_in_box {name box insts {room 0.0}} {
  global block dbu taken
  lassign [lmap value $box {expr {round($value * $dbu)}}] left bottom right top
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $bottom || [$row_box yMax] > $top} continue
    if {[$row_box xMax] <= $left || [$row_box xMin] >= $right} continue
    lappend rows [list [$row_box yMin] $row]
  }
  set rows [lsort -integer -index 0 $rows]
  set placed {}
  set index 0
  foreach inst $insts {
    set inst [scan_twin $inst]
    set width [[$inst getMaster] getWidth]
    while {$index < [llength $rows]} {
      lassign [lindex $rows $index] y row
      set step [$row getSpacing]
      set origin [lindex [$row getOrigin] 0]
      set row_right [[$row getBBox] xMax]
      if {![info exists cursor($index)]} { set cursor($index) [expr {max($left, $origin)}] }
      set x [expr {$origin + (($cursor($index) - $origin + $step - 1) / $step) * $step}]
      set moved 1
      while {$moved} {
        set moved 0
        foreach span [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
          lassign $span span_left span_right
          if {$x < $span_right && $x + $width > $span_left} {
            set x [expr {$origin + (($span_right - $origin + $step - 1) / $step) * $step}]
            set moved 1
          }
        }
      }
      if {$x + $width <= min($right, $row_right)} break
      incr index
    }
    if {$index >= [llength $rows]} { error "place_in_box $name: no room for [$inst getName]" }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set cursor($index) [expr {$x + round((1.0 + $room) * $width)}]
    dict lappend taken $y [list $x $cursor($index)]
    lappend placed $inst
  }
  puts [format "%s: %d cells, %.1f um2, placed in %.2f to %.2f x %.2f to %.2f um" $name [llength $placed] \
    [cell_area $placed] {*}[lmap value [list $left $right $bottom $top] {expr {$value / double($dbu)}}]]
  return $placed
}

# Cells between the given nets and the registers, tiles or ports on the far side, against or with
# the signal's direction.
# Instances once each, by name. An lsort of the objects themselves orders them by address, which
# moves with the process's environment, and with it the order in which place_in_box packs them.
proc unique_insts {insts} {
  set by_name [dict create]
  foreach inst $insts { dict set by_name [$inst getName] $inst }
  return [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
}

proc cone {nets direction} {
  set cells {}
  set registers {}
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [info exists seen([$net getId])]} continue
    set seen([$net getId]) 1
    if {$direction eq "back"} {
      set driver [$net getFirstOutput]
      set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
    } else {
      set iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        lappend registers $inst
        continue
      }
      lappend cells $inst
      foreach other [$inst getITerms] {
        if {$direction eq "back" ? [$other isInputSignal] : [$other isOutputSignal]} { lappend nets [$other getNet] }
      }
    }
  }
  return [list [unique_insts $cells] [unique_insts $registers]]
}

proc pins_mean_y {patterns} {
  global block
  set ys {}
  foreach name [pin_names $patterns] {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# Broadcast register. The tiles' words meet at the block's centre, midway between columns 1 and
# 2, so that the hop from either end column is about 300 um. In the fourth route the register
# stood in column 2, about 390 um from tile 0.
set broadcast {}
foreach inst [$block getInsts] {
  if {[string match u_broadcast.* [$inst getName]] && [[$inst getMaster] isSequential]} { lappend broadcast $inst }
}
set merge [lindex [cone [lmap inst $broadcast {[$inst findITerm D] getNet}] back] 0]
set hop_x [expr {$die_width / 2}]
set hop_y $spine_middle

# Repeaters on the tiles' broadcast outputs, BUFx6f at most hop_step apart along the spine's
# strip beside the tile's pin edge, then up or down the centre, each stage of a tile's word in a
# box of its own. They go in front of the register's merge, an AND-OR chain over the eight tiles.
# Sized by repair against placement estimates, a BUFx2 drove 170 um of the hop at 241 ps of slew
# in sign-off's extraction of the fourth route.
set hop_step 90.0
set repeater_cell [[ord::get_db] findMaster BUFx6f_ASAP7_75t_[dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]]
set strip_offset 3.85
set in_merge [dict create]
foreach inst $merge { dict set in_merge [$inst getName] 1 }
set repeaters 0
set stage_sites {}
foreach tile $tiles {
  set index [index_of $tile]
  set tile_box [$tile getBBox]
  set north [expr {$index >= 4}]
  set strip_y [expr {$north ? [microns [$tile_box yMin]] - $strip_offset : [microns [$tile_box yMax]] + $strip_offset}]
  set outputs [lmap iterm [$tile getITerms] {expr {[string match bco_* [[$iterm getMTerm] getName]] ? $iterm : [continue]}}]
  set pin_x [lindex [pin_centre [lindex $outputs 0]] 0]
  set run [expr {abs($hop_x - $pin_x)}]
  set length [expr {$run + abs($hop_y - $strip_y)}]
  set stages [expr {max(0, int(ceil($length / $hop_step - 1e-6)) - 1)}]
  for {set stage $stages} {$stage >= 1} {incr stage -1} {
    set distance [expr {$length * $stage / ($stages + 1)}]
    if {$distance <= $run} {
      set x [expr {$pin_x + ($hop_x > $pin_x ? 1 : -1) * $distance}]
      set y $strip_y
    } else {
      set x $hop_x
      set y [expr {$strip_y + ($hop_y > $strip_y ? 1 : -1) * ($distance - $run)}]
    }
    set cells {}
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ([dict exists $in_merge [[$load getInst] getName]] || [string match hop_* [[$load getInst] getName]])} {
          lappend loads $load
        }
      }
      if {![llength $loads]} continue
      set name hop_[incr repeaters]
      insert_buffer -buffer_cell [$repeater_cell getName] -load_pins [lmap load $loads {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}] -location [list $x $y] -buffer_name $name -net_name $name
      lappend cells [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    }
    lappend stage_sites [list $y $x $cells]
  }
}

place_in_box broadcast [plan_box $broadcast 0.5 $hop_x $hop_y] $broadcast

# Stages that would overlap on one strip share a box. The repeaters are held FIRM, so each has
# room beside it to grow to BUFx16f: on the tile views of 7fb0133 repair took three of them to
# BUFx12f, and the placement check failed on their overlap with the next one.
set hop_room 1.25
set hop_density 0.3
set sites {}
foreach site [lsort -real -index 0 [lsort -real -index 1 $stage_sites]] {
  lassign $site y x cells
  set last [lindex $sites end]
  if {[llength $last] && [lindex $last 0] == $y} {
    set last_right [lindex [plan_box [lindex $last 2] $hop_density [lindex $last 1] $y 6.0] 2]
    if {[lindex [plan_box $cells $hop_density $x $y 6.0] 0] < $last_right + 1.0} {
      set count [llength [lindex $last 2]]
      set x [expr {([lindex $last 1] * $count + $x * [llength $cells]) / ($count + [llength $cells])}]
      lset sites end [list $y $x [concat [lindex $last 2] $cells]]
      continue
    }
  }
  lappend sites [list $y $x $cells]
}
set index 0
foreach site $sites {
  lassign $site y x cells
  place_in_box hop_[incr index] [plan_box $cells $hop_density $x $y 6.0] $cells $hop_room
}
puts "hop repeaters: $repeaters in [llength $sites] boxes"

# The APB registers on apb_clk's own tree stand together beside the APB ports, so that the tree
# builder's leaves stay short. Spread over 110 um of the spine, two leaves read 79 ps of clock
# slew at TT after routing (sign-off allows 60).
set apb [lmap iterm [[[$block findBTerm apb_clk] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  expr {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]] ? [$iterm getInst] : [continue]}
}]
place_in_box apb_registers [plan_box $apb 0.5 0 [pins_mean_y {apb_*}] 1.0 $block_margin_x] $apb

# The pixel stream's port registers stand beside its pins, so that one leaf of the clock tree can
# serve them all.
set pixel_registers {}
foreach name [pin_names {s_axis_pix_tdata* s_axis_pix_tvalid s_axis_pix_tlast}] {
  lappend pixel_registers {*}[lindex [cone [list [[$block findBTerm $name] getNet]] forward] 1]
}
lappend pixel_registers {*}[lindex [cone [list [[$block findBTerm s_axis_pix_tready] getNet]] back] 1]
set pixel_registers [unique_insts $pixel_registers]
place_in_box pixel_registers [plan_box $pixel_registers 0.5 0 [pins_mean_y {s_axis_pix_*}] 1.0 $block_margin_x] $pixel_registers

write_db $::env(STAGE_OUTPUT)
