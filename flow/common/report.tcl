# Timing of a placed level at the one corner in CORNERS, as sign-off times it: one corner a
# session, functional mode, estimated parasitics.
source flow/common/open.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

set report [open $::env(STAGE_OUTPUT) w]
puts $report "corner $::env(CORNERS)"
puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $report "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $report "hold_tns_ps [format %.1f [total_negative_slack -min]]"

# worst endpoints by register group
foreach side {max min} {
  set groups [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set name [regsub {\$_.*} [regsub -all {\[\d+\]} [get_full_name [$path pin]] {[*]}] {}]
    set slack [sta::time_sta_ui [$path slack]]
    if {[dict exists $groups $name]} {
      lassign [dict get $groups $name] count worst
      dict set groups $name [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set groups $name [list 1 $slack]
    }
  }
  puts $report "failing endpoints $side, by register group: count, worst slack in ps"
  foreach {name figures} [lsort -stride 2 -real -index {1 1} $groups] {
    puts $report [format "  %5d %8.1f  %s" {*}$figures $name]
  }
}
close $report

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
