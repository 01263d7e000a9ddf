# Fill, then detailed route along the global route's guides, saved in the database. Decaps and
# fillers go in first, because a decap's shapes dropped beside finished wires can break spacing.
source flow/common/open.tcl
set block [ord::get_db_block]

# Each threshold flavour needs fillers of its own implant.
set fillers {}
foreach vt $vt_list {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers DECAPx10_ASAP7_75t_$tag DECAPx6_ASAP7_75t_$tag DECAPx4_ASAP7_75t_$tag DECAPx2_ASAP7_75t_$tag \
    DECAPx1_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
connect_supplies
check_placement -verbose

detailed_route -output_drc [file rootname $::env(STAGE_OUTPUT)].drc.rpt \
  -droute_end_iter 64 -verbose 1

set open 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { incr open }
}
puts "nets with pins and no wire: $open"
if {$open} { error "detailed route left $open nets without wires" }
write_db $::env(STAGE_OUTPUT)
