# The hand-off files of a routed level: database, DEF and netlist.
source flow/common/open.tcl
set block [ord::get_db_block]

# The RTL ties scan_out low until the chains are stitched, and the stitch moves each port to the
# chain's own net. The tie cell and its buffer are left driving a net that keeps the port's name and
# reaches nothing, which a written netlist shows as a second driver on the port. Ties, buffers and
# inverters that drive nothing are removed until none is left, and the gaps filled.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]]} continue
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    set iterms [$net getITerms]
    if {$loads || [llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set found 1
  }
}
puts "cells removed that drove nothing: $removed"

# A net named like an instance is legal in the database but not in a Verilog module, where the
# two share one name space, so such nets take a suffix (the top's clock buffers name their nets
# after themselves).
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] eq "NULL"} continue
  set name "[$net getName]_net"
  while {[$block findNet $name] ne "NULL"} { append name _ }
  $net rename $name
  incr renamed
}
puts "nets renamed apart from instances: $renamed"
set fillers {}
foreach vt $vt_list {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers

connect_supplies
check_placement -verbose

set output [file rootname $::env(STAGE_OUTPUT)]
write_def $output.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $output.v
write_db $::env(STAGE_OUTPUT)
