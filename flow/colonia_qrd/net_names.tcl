# The trunk and tap buffers name their nets after themselves. The database allows it, but a
# Verilog module shares one name space between nets and instances, so sign-off's netlist read loses
# those nets (31 clock nets without parasitics). Such nets take the suffix _net before sign-off
# extracts the routed database for the ECO.
source flow/common/open.tcl
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  set name "[$net getName]_net"
  while {[$block findNet $name] ne "NULL"} { append name _ }
  $net rename $name
  incr renamed
}
puts "nets renamed apart from instances: $renamed"
write_db $::env(STAGE_OUTPUT)
