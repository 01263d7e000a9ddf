source flow/common/open.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* TAPCELL*}

# The flow leaves scan_en and test_mode free, so that repair buffers the scan enable's fanout and
# times the shift paths with the functional ones. Sign-off holds them per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures in the functional mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_units
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
set vt_count [dict create]
foreach inst [$block getInsts] {
  regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt
  if {[info exists vt]} { dict incr vt_count $vt; unset vt }
}
puts "cells by threshold: $vt_count"

connect_supplies
write_db $::env(STAGE_OUTPUT)
