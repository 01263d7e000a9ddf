# Opens a stage's input for the level in $::env(LEVEL): the synthesized netlist for the floorplan,
# else the database that the previous stage saved, with Liberty at the slow and fast corners.

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set vt_list $::env(ASAP7_USE_VT)
set macro_lefs [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]
set macro_libs_slow [expr {[info exists ::env(MACRO_LIBS_SLOW)] ? $::env(MACRO_LIBS_SLOW) : ""}]
set macro_libs_fast [expr {[info exists ::env(MACRO_LIBS_FAST)] ? $::env(MACRO_LIBS_FAST) : ""}]
set macro_libs_typical [expr {[info exists ::env(MACRO_LIBS_TYPICAL)] ? $::env(MACRO_LIBS_TYPICAL) : ""}]

# physical views
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_1x_220121a.lef
  }
  foreach lef $macro_lefs { read_lef $lef }
}

# timing views
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach vt $vt_list {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_{211120,220122,220123}.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach lib [set macro_libs_$corner] { read_liberty -corner $corner $lib }
}

if {[file extension $::env(STAGE_INPUT)] ne ".odb"} {
  read_verilog $::env(STAGE_INPUT)
  link_design $level
}

# constraints of the functional mode
read_sdc constraints/$level.func.sdc
read_sdc constraints/$level.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  set_routing_layers -signal M2-$::env(ROUTING_LAYER)
}

# supply pins of every cell onto the nets of the level's connection rules, run by each stage that adds
# cells. global_connect skips a dont_touch cell (ODB-0383), so those cells are released for it and held
# again.
proc connect_supplies {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held { $inst setDoNotTouch 1 }
  puts "supplies connected, with [llength $held] dont_touch cells"
}
