# Writes CONNECTED_OUTPUT, the level with every supply pin connected by the database's own rules, and
# STAGE_OUTPUT, the same with four supply pins cut or moved. The cut pins are printed one a line.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

# connected copy
# global_connect skips dont_touch cells (ODB-0383), so they are released around it as in the final stage.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
write_db $::env(CONNECTED_OUTPUT)

# one tap cell and three logic cells, none dont_touch
set tap ""
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} continue
  if {[string match TAPCELL* [$master getName]]} {
    if {$tap eq ""} { set tap $inst }
  } elseif {[llength $logic] < 3} {
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]} { lappend logic $inst }
  }
}
if {$tap eq "" || [llength $logic] < 3} {
  puts "cut: found no tap cell and three logic cells to cut"
  exit 1
}
lassign $logic open_ground signal_power swapped_ground

# cuts
[$tap findITerm VDD] disconnect
puts "cut [$tap getName] VDD on no net"

[$open_ground findITerm VSS] disconnect
puts "cut [$open_ground getName] VSS on no net"

set signal [[$signal_power findITerm Y] getNet]
[$signal_power findITerm VDD] disconnect
[$signal_power findITerm VDD] connect $signal
puts "cut [$signal_power getName] VDD on signal net [$signal getName]"

[$swapped_ground findITerm VSS] disconnect
[$swapped_ground findITerm VSS] connect [$block findNet VDD]
puts "cut [$swapped_ground getName] VSS on VDD"

write_db $::env(STAGE_OUTPUT)
