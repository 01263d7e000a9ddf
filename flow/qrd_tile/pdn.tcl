source flow/common/open.tcl
source flow/outline.tcl

set block [ord::get_db_block]
set primary [dict get {LVT L RVT R SLVT SL} [lindex $vt_list 0]]

# well taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary -endcap_master TAPCELL_ASAP7_75t_$primary

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5, which are also the tile's supply pins. The straps are
# centred between two reserved M7 tracks of the top (0.112 um into each track period), where the
# top's single-column via stacks onto them stay off those tracks.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set strap_width 0.12
set strap_pitch [expr {10 * $track_period}]
set strap_offset [expr {fmod(0.112 - $core_left + 10 * $strap_pitch, $track_period) + $track_period}]
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

write_db $::env(STAGE_OUTPUT)
