Top route, second run
=====================

The first route of the top (colonia_qrd-route-1.rst) stopped converging at about 590 router markers
and had lost 183 ps of setup slack from the placement estimates to global route. This run finds the
cause of both and routes the top again. All SRAM figures rest on the kit's typical-only models with
their 10% derate.

Router markers
--------------

The stalled route wrote no marker report, so its database from global route was routed again
outside the flow for four iterations at 8 threads, with `-output_drc`. The counts repeated those of
the first run (15,601, 2,409, 1,417, 690, 622). Of the 622 markers, 618 lay on one line, y = 128.8 um,
which is the pin edge of the four south tiles:

.. code-block:: text

   220  Metal Spacing           M5  signal net against VDD
   162  Lef58SpacingEndOfLine   M5  and its keep-out, signal net against VDD
    44  Metal Spacing           M6  signal net against VDD
   134  Short                   M3 and M4, signal net against the tile's obstruction
    42  Metal Spacing           M4  signal net against the tile's obstruction
     4  Metal Spacing           M4  bank pin against the other bank's obstruction (y = 179.04 um)

The spine's M5 straps, and the M5 to M8 stacks under the M8 strap that lies across the south tiles'
edge, began 56 nm north of that edge (at the north tiles they ended 2.1 um short of it). The
straps follow the same 0.96 um period as the tiles' own, so a tile pin on M5 in line with a strap
had no way out to the north or up, and the router took it down into the tile's obstruction. The
banks of one column abutted, and the north bank's lowest pin touched the south bank's obstruction.

Fixes: the tiles' macro grid has a halo of 2 um at its top and bottom edges, which keeps the
spine's straps and stacks clear of both pin edges (flow/colonia_qrd/pdn.tcl), and the two banks of
a column stand 1.08 um apart (flow/colonia_qrd/floorplan.tcl).

Slack lost at global route
--------------------------

The worst paths after global route were of two kinds. In the first, a leaf of column 1's register
tree arrived 234 ps after its driver at SS. That driver, clkbuf_3_2_0_clock_branch_1_regs, stood at
x = 261.7 um, east of the window SRAM pair of columns 0 and 1, and drove twelve leaf buffers at
x = 180 to 190 um on the pair's west side. Columns had been split at the midpoint between their
taps, so column 1's tree reached across the pair, and its long leaf nets were routed on M2 and M3,
while the tree's stage had estimated every clock wire at M5's resistance.

Fixes: the columns now meet at the west face of the widest SRAM between two taps (225.984,
405.696 and 564.864 um), and global route keeps clock nets on M4 to M7. An exploratory global
route with both changes read hold at FF of -40.8 ps against -132.3 ps.

The second kind were the reduction tree's first adders, which summed tiles 4 and 5, about 300 um
apart in the north row, in the cycle after the tiles' output registers (-318.9 ps at SS in the
same exploratory run). The RTL now adds the south and north tiles of one column first, whose pins
face each other across the spine (specification, section RTL freeze). The sum is exact, so no result
changes, and the top's testbench passes its 15 runs unchanged.

Global route now also runs repair_design and setup and hold repair against its own parasitics
after the clock balance, because long spine nets came out slower than their placement estimates.
The balance stage had stopped in the legalizer (SIGFPE in pointOffMacro) when a buffer was
inserted before the placer's grid existed: it now runs detailed_placement first.

Results
-------

`make route-top` at 8 threads, from the floorplan for the bank gap and the grid, against the views of the
routed tile before its ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - setup at SS after the tree
     - -96.8 ps
     - -121.6 ps, TNS -0.35 ns
   * - hold at FF after the tree
     - +9.5 ps
     - +9.3 ps
   * - setup at SS, global route
     - -279.8 ps
     - -39.3 ps after its repair
   * - hold at FF, global route
     - -132.3 ps
     - +3.3 ps after its repair
   * - global route overflow
     - 0
     - 0
   * - router markers by iteration
     - 15,601 to 590, stalled
     - 13,616, 1,612, 810, 21, 10, 10, 0
   * - detailed route
     - stopped after ten iterations
     - 48 minutes at 8 threads, peak 19.5 GB
   * - shapes on reserved M7 tracks
     - not counted
     - 0 on 3,717 tracks

Slack after the tree and repair is from placement estimates, and at global route from its own
parasitics. Global route's repair took 16 minutes, 734 of its cells being hold buffers. The
columns' clocks drifted apart again at global route (column means 633 to 672 ps at SS, from 605 to
619 ps), because the west half of the trunk came out slower than the east; with the routed balance
left off, that drift stays in the layout.

The first sign-off pass on the routed top (`--only` the layout and timing checks, build/signoff/top-pre)
stopped in its structure check, because the top's clock buffers named their nets after themselves,
which Verilog can't hold, and the same 31 nets lacked parasitics. flow/common/final.tcl now renames
such nets with a suffix. The same pass read setup at SS -21.5 ps on 3 of 15,036 endpoints (feeder to
rotator), hold met at every corner, 43 pins over the slew limit at SS (scan inputs and a few long
nets) and the clock slew at TT 77 ps against 60 on 273 register clock pins. No ECO has run on the
top.

The whole sign-off run on the renamed hand-off, with the ECO'd tile's views (build/signoff/colonia_qrd,
runs/signoff-excerpts.txt), read setup at SS -45.8 ps on 8 endpoints (tile 0's broadcast output to the
broadcast register), hold at FF -5.8 ps on 4 pixel-stream inputs, the same 43 slew pins and 273 clock pins,
3 M1 min-area markers on _26626_ where the hand-off removed the stale scan_out tie buffers after routing,
and a macros failure because the layout holds the tile's LEF from before its ECO. Structure, crossings,
equivalence, RTL match, gate-level simulation, LVS, power and IR passed. Its DRC over about 520 windows was
still running when this record was written, and its mutant run had not reported.

Flat timing from the same sign-off netlists and parasitics (runs/flat-timing.txt) read the broadcast hop from
tile 0 at -182.0 ps at SS, against the -45.8 ps that the top reads through the tile's Liberty view. Next: a
top ECO stage on sign-off's parasitics, the stale buffers removed before routing, and the top routed again
against the ECO'd tile's views.
