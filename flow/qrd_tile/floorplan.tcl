source flow/common/open.tcl
source flow/outline.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cell area with every flop at its scan twin's size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

lassign $tile_core core_left core_bottom core_width core_height
lassign $tile_die die_width die_height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "tile cells %d, area %.1f um2, core %.3f x %.3f um at %.1f%%, die %.3f x %.3f um" \
  [llength [$block getInsts]] $cell_area $core_width $core_height \
  [expr {100 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

# Pins by interface along the spine edge, west to east in the order of the data flow: bank port
# beside the bank, operands, commands, the clock at the middle, broadcast, reduction, test.
set west_groups {
  bank {bank_*}
  operand {opi_*}
  command {rst_n tile_id* cmd_*}
}
set east_groups {
  broadcast {bci_* bco_*}
  reduction {red_* fault}
  test {scan_en test_mode scan_in* scan_out*}
}
set edge_margin 2.0
set clock_gap 1.0
set middle [expr {$die_width / 2}]

proc pin_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return [lsort -dictionary $names]
}

proc constrain_side {groups from to} {
  set total 0
  foreach {group patterns} $groups { incr total [llength [pin_names $patterns]] }
  set start $from
  foreach {group patterns} $groups {
    set names [pin_names $patterns]
    set end [expr {$start + ($to - $from) * [llength $names] / double($total)}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $start $end]
    puts [format "pins %-10s %3d on %.2f to %.2f um" $group [llength $names] $start $end]
    set start $end
  }
}

constrain_side $west_groups $edge_margin [expr {$middle - $clock_gap}]
constrain_side $east_groups [expr {$middle + $clock_gap}] [expr {$die_width - $edge_margin}]
place_pin -pin_name clk -layer M5 -location [list [expr {round($middle / 0.048) * 0.048 + 0.012}] $die_height] \
  -pin_size {0.024 0.4} -force_to_die_boundary
# Six M5 tracks between pins. At two, the pin placer packed the 156 broadcast pins into 16 um of the
# edge, and every global route of the ECOs detoured nets in the band beneath them.
place_pins -hor_layers M4 -ver_layers M5 -min_distance 6 -min_distance_in_tracks

write_db $::env(STAGE_OUTPUT)
