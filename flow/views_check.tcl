# The layout side times the ports on the final database and writes a netlist that holds the model
# alone, which the model side times through VIEW_LIB.

set level $::env(LEVEL)
set corner $::env(CORNERS)
set side $::env(CHECK_SIDE)
set output $::env(CHECK_OUTPUT)
set layout_table $output.layout
set wrapper $output.v

# Every port delay is 0 against its own clock, so a slack differs between the two sides only
# where the model's arc differs from the paths it stands for.
set groups [dict get {
  qrd_tile {
    "reset and index" clk {rst_n tile_id*}
    commands clk cmd_*
    operands clk opi_*
    "broadcast in" clk bci_*
    "broadcast out" clk bco_*
    "factor bank" clk bank_*
    reduction clk {red_* fault}
    scan clk {scan_en scan_in* scan_out*}
  }
  colonia_qrd {
    "pixel stream" clk s_axis_pix_*
    "result stream" clk m_axis_res_*
    APB apb_clk {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr}
    "core reset" clk rst_n
    "APB reset" apb_clk apb_rst_n
    "core scan chains" clk {scan_en scan_in[0] scan_in[9] scan_in[17] scan_out[0] scan_out[9] scan_out[17]}
    "APB scan chain" apb_clk {scan_in[18] scan_out[18]}
  }
} $level]

# A difference is allowed up to 5 ps, below the 8 ps of hold uncertainty that a parent keeps.
set tolerance 5.0

# The first, middle and last port of a group in each direction.
proc picked {ports} {
  set sorted [lsort -dictionary $ports]
  set count [llength $sorted]
  if {$count == 0} { return {} }
  return [lsort -unique [list [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]]
}

proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return none }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

# An input is timed against each clock that captures it, as the model gives each clock an arc.
proc capturing_clocks {} {
  return [lmap clock [all_clocks] { expr {[llength [get_property $clock sources]] ? [get_full_name $clock] : [continue]} }]
}

proc measure {groups} {
  set rows {}
  foreach {group clock patterns} $groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
      set name [get_full_name $port]
      if {[get_property $port direction] eq "input"} { lappend inputs $name } else { lappend outputs $name }
    }
    foreach port [picked $inputs] {
      set_input_delay 0 -clock $clock [get_ports $port]
      foreach capture [capturing_clocks] {
        set from [list -from [get_ports $port] -to [get_clocks $capture]]
        lappend rows [list $group $port "setup, $capture" [worst_slack_of {*}$from -path_delay max]]
        lappend rows [list $group $port "hold, $capture" [worst_slack_of {*}$from -path_delay min]]
      }
    }
    foreach port [picked $outputs] {
      set_output_delay 0 -clock $clock [get_ports $port]
      lappend rows [list $group $port "clock to output, max" [worst_slack_of -to [get_ports $port] -path_delay max]]
      lappend rows [list $group $port "clock to output, min" [worst_slack_of -to [get_ports $port] -path_delay min]]
    }
  }
  return $rows
}

# The model is written with both modes' arcs, so scan_en and test_mode stay free, and the top's
# model keeps the chains' setup arcs (flow/colonia_qrd/views.tcl).
proc as_the_model {} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  if {$::level eq "colonia_qrd"} {
    unset_path_exceptions -setup -from [get_ports scan_in*]
    unset_path_exceptions -setup -to [get_ports scan_out*]
  }
}

# Both sides drive the clocks and the other inputs with the transitions (ps) in CHECK_TRANSITIONS.
proc drive_inputs {} {
  lassign [expr {[info exists ::env(CHECK_TRANSITIONS)] ? $::env(CHECK_TRANSITIONS) : "0 0"}] clock_slew data_slew
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clocks [get_full_name $source] }
  }
  set_input_transition $clock_slew [get_ports $clocks]
  set data [lmap port [all_inputs] { expr {[get_full_name $port] in $clocks ? [continue] : $port} }]
  set_input_transition $data_slew $data
}

# layout side
if {$side eq "layout"} {
  rename set_driving_cell {}
  proc set_driving_cell {args} {}
  source flow/common/open.tcl
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
  as_the_model
  drive_inputs

  set file [open $layout_table w]
  foreach row [measure $groups] { puts $file $row }
  close $file

  set block [ord::get_db_block]
  set buses {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set direction [string tolower [$bterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {base indices} $buses {
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
  }
  set file [open $wrapper w]
  puts $file "module ${level}_alone ([join [dict keys $buses] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $level u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  puts "layout side: [llength [split [string trim [exec cat $layout_table]] \n]] checks in $layout_table"
  exit
}

# model side
read_liberty $::env(VIEW_LIB)
read_verilog $wrapper
link_design ${level}_alone
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc constraints/$level.func.sdc
read_sdc constraints/$level.sdc
# The clocks are propagated, as in a parent. With an ideal clock the timer takes the model's own
# clock tree delay off its arcs.
set_propagated_clock [all_clocks]
as_the_model
drive_inputs

set layout {}
set file [open $layout_table]
foreach row [split [string trim [read $file]] "\n"] {
  lassign $row group port check slack
  dict set layout [list $port $check] $slack
}
close $file

set worst 0.0
set worst_of {}
set failures 0
set lines [list [format "%-18s %-22s %-22s %10s %10s %10s" group port check layout model difference]]
set rows [measure $groups]
foreach row $rows {
  lassign $row group port check model_slack
  set layout_slack [dict get $layout [list $port $check]]
  if {$layout_slack eq "none" && $model_slack eq "none"} {
    set difference "no path"
  } elseif {$layout_slack eq "none" || $model_slack eq "none"} {
    set difference "missing"
    incr failures
  } else {
    set difference [format %+.2f [expr {$model_slack - $layout_slack}]]
    if {abs($difference) > abs($worst)} { set worst $difference }
    if {![dict exists $worst_of $check] || abs($difference) > abs([dict get $worst_of $check])} {
      dict set worst_of $check $difference
    }
    if {abs($difference) > $tolerance} { incr failures }
  }
  lappend lines [format "%-18s %-22s %-22s %10s %10s %10s" $group $port $check $layout_slack $model_slack $difference]
}
dict for {check difference} $worst_of { lappend lines "worst $check: $difference ps" }
set verdict [expr {$failures ? "FAIL" : "PASS"}]
lappend lines [format "%s %s model %s: %d checks, worst difference %s ps, %d over %.1f ps or missing: %s" \
  $level $corner [file tail $::env(VIEW_LIB)] [llength $rows] $worst $failures $tolerance $verdict]
set file [open $output w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {$failures} { exit 1 }
