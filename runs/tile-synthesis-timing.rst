Delay-driven synthesis of the tile
==================================

The placed tile missed setup by 459 ps at the slow corner, in the CORDIC lane and the multiplier.
Most of that was already in the netlist. ORFS maps with its abc_speed.script, which has no delay
target, so ABC_CLOCK_PERIOD_IN_PS changed nothing and the long adders came out as ripple chains.

The flow now maps with its own script, flow/abc_delay.script, which sizes for the target
(`&nf {D}`, `upsize {D}`, `dnsize {D}`) at 700 ps. ORFS reads the speed script from SCRIPTS_DIR,
so flow/synth.sh gives each run a folder of links to the stock scripts in its build folder, with
abc_speed.script linked to the project's file. The ORFS work folder now lies beside the output,
so a BUILD given to make moves every stage, synthesis included.

Synthesis
---------

Each netlist was timed by OpenSTA through flow/common/open.tcl at the slow corner, with the tile's
SDC, ideal clocks and no wire. The RTL was the same for all three (the working tree at the time
of the runs).

================================ ========== ========= ======== ======== ===============
mapping                          WNS        TNS       cells    flops    cells by Vt
================================ ========== ========= ======== ======== ===============
stock speed script, 800 ps       -405.5 ps  -434.7 ns 88,979   11,374   L 23,484 R 65,495
delay script, 700 ps             +50.6 ps   0         88,790   11,374   L 23,600 R 65,190
delay script, 700 ps, SLVT too   +189.9 ps  0         88,782   11,374   SL 19,597 (22.1%)
================================ ========== ========= ======== ======== ===============

Cell area fell slightly with the delay script (11,508.7 to 11,487.3 um2). The SLVT netlist was not
placed, because the LVT and RVT one met the target after placement.

The worst endpoints of the LVT and RVT netlist, by register group:

=============================================== ========= ============
register group                                  endpoints worst slack
=============================================== ========= ============
u_lane.u_y_gain.partial_second                  17        +50.6 ps
u_lane.iterate[*].u_stage.out_y                 379       +56.8 ps
u_lane.iterate[*].u_stage.out_x                 384       +57.6 ps
u_lane.u_y_gain.partial_first                   33        +59.7 ps
u_lane.u_x_gain.partial_first                   30        +60.0 ps
u_lane.u_y_gain.partial_third                   22        +60.0 ps
u_lane.u_x_gain.partial_third                   23        +65.4 ps
u_lane.u_prerot.measure_prerotation             5         +66.9 ps
u_lane.u_prerot.start_x                         23        +67.4 ps
u_mult.reduced_sum                              53        +71.9 ps
=============================================== ========= ============

The worst path starts at the last iteration's mode register
(u_lane.iterate[11].u_stage.out_mode[1]), which decodes the gain select (three gates, 97 ps) and
fans out through five levels of buffers (232 ps) to every slot of the gain's term muxes. The rest
is the 3:2 compression and a short carry chain into partial_second[53]. A third of the path is
the select's fanout, so a registered copy of the select would give the gain stage that time back.

Placement
---------

`make place-tile BUILD=build/flow2 THREADS=8` placed the LVT and RVT netlist. The floorplan follows
the cell area, so the tile's die shrank from 173.760 x 129.870 um to 171.072 x 126.630 um.

=========================== ================= ==================
figure                      third run         delay script
=========================== ================= ==================
setup WNS (SS)              -459 ps           -18.6 ps
setup TNS (SS)              -537.8 ns         -50.2 ps
failing endpoints (SS)      not recorded      15
hold WNS (FF)               +1.8 ps           +1.9 ps
hold WNS (SS)               +17.4 ps          +17.6 ps
cells after placement       not recorded      100,447 (1,395 taps)
flops                       11,368            11,374 (two chains of 5,687)
utilization                 58.0% to 64.4%    58% to 63%
SLVT cells                  0                 0
=========================== ================= ==================

Slack is from build/flow2/qrd_tile/6_place.slow.rpt and .fast.rpt. Timing repair started from
-163.6 ps (scan enable free), 214 ps below the netlist's slack. Repair resized 1,876 cells (1,507 of them
from RVT to LVT), added 154 buffers and cloned 17 cells. Global placement ended at 9.9% overflow,
and repair left no slew, capacitance or fanout violation. The failing endpoints are all in the
lane:

.. code-block:: text

      2    -18.6  u_lane.u_prerot.measure_prerotation[*]
      1     -5.6  u_lane.u_prerot.start_x[*]
      5     -2.9  u_lane.op_x[*]
      5     -2.0  u_lane.op_y[*]
      1     -1.1  u_lane.iterate[*].u_stage.out_x[*]
      1     -0.7  u_lane.iterate[*].u_stage.out_y[*]

The worst runs from u_lane.op_y[11] through 19 cells (two buffers, an XOR, a comparison of
wide AND and OR gates, then XOR and AO221 selection) into u_lane.u_prerot.measure_prerotation[4]. The multiplier meets timing. The tile is within the
-49 ps that placement is allowed, so no RTL change follows from this run.

Not checked: the clock tree, routing, sign-off, and the top against views of the smaller tile.
The synthesis timing script was a one-off in the build folder and is not part of the flow.
