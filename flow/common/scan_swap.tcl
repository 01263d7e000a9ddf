source flow/common/open.tcl

# Every plain flop becomes its scan twin. SDFHxN has the pins of DFFHQNxN plus SE and SI, so the
# new instance takes the old one's name and connections. odb's swapMaster refuses a master with
# other pins. SI stays open until the chains are stitched by location.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set unscannable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
  } elseif {![string match ICG* [$master getName]] && ![string match SDF* [$master getName]]} {
    lappend unscannable "[$inst getName] ([$master getName])"
  }
}
puts "scan: $swapped flops swapped to SDFH"
if {[llength $unscannable]} {
  error "scan: flops without a scan twin: [join [lrange $unscannable 0 19] {, }]"
}

write_db $::env(STAGE_OUTPUT)
