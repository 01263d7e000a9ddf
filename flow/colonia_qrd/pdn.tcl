source flow/common/open.tcl
source flow/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set primary [dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]

# well taps, with rows cut 2 um clear of the tiles and SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary -endcap_master TAPCELL_ASAP7_75t_$primary \
  -halo_width_x 2 -halo_width_y 2

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are centred between two reserved M7 tracks (0.112 um into each track period). The
# stacks from M8 down to them have one column of cuts, so their M6 and M7 pads stay narrow and off
# those tracks. The tiles' straps follow the same rule in their own frame, and every macro stands
# on a multiple of the period.
set strap_width 0.12
set strap_pitch [expr {10 * $track_period}]
proc strap_offset {origin} {
  global track_period strap_width
    return [expr {fmod(0.112 - $origin + 100 * $track_period, $track_period) + $track_period}]
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Spine grid: rails on M1 and M2, straps on M5, and the mesh on M8 and M9 that feeds the whole
# block. M6 and M7 carry no supply, and the M5 to M8 stacks land only on the straps.
define_pdn_grid -name spine -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [strap_offset $core_left]
add_pdn_stripe -grid spine -layer M8 -width 1.6 -pitch 10.8 -spacing 3.8 -offset 2.0
add_pdn_stripe -grid spine -layer M9 -width 1.6 -pitch 21.6 -spacing 9.2 -offset 4.0
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M8} -max_columns 1
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# The tiles' M5 straps are their supply pins and join the M8 mesh by stacks. The spine's straps
# and stacks keep 2 um off the tiles' pin edges: where they began at the edge, tile pins in line
# with a strap could leave only downwards, into the tile's obstruction, and 620 router faults
# there never cleared.
define_pdn_grid -name tiles -macro -cells qrd_tile -voltage_domains CORE -grid_over_boundary -halo {0 2 0 2}
add_pdn_connect -grid tiles -layers {M5 M8} -max_columns 1

# The SRAMs' supply pins run on M4 across each macro: M5 straps over them reach the mesh.
foreach sram {fakeram_256x128 fakeram7_256x32} {
  define_pdn_grid -name $sram -macro -cells $sram -voltage_domains CORE -halo {1 1 1 1}
  add_pdn_stripe -grid $sram -layer M5 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [strap_offset 0]
  add_pdn_connect -grid $sram -layers {M4 M5}
  add_pdn_connect -grid $sram -layers {M5 M8} -max_columns 1
}
pdngen

# Reserved M7 tracks: every third track of the M7 grid, from the first, blocked over the whole die.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
foreach x [lmap {first second third} [$grid getGridX] {set first}] {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "reserved M7 tracks: $reserved"

write_db $::env(STAGE_OUTPUT)
