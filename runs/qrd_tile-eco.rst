Tile ECO after the first route
==============================

The routed tile (runs/qrd_tile-route.rst) missed setup by 84.7 ps at SS and hold by 46.4 ps at FF
in sign-off, and failed the scan-enable slew of its clock gates, the clock-pin slew behind some
gate clones and two M1 min-area markers. `make route-tile` now carries it through two more stages
before the hand-off: 10_eco.odb repairs the routed database against sign-off's own parasitics and
routes the changed nets globally, and 11_eco_route.odb routes them in detail. The flow's own
extraction reads setup 135 ps better than sign-off, so the repair reads the SPEF files of a
sign-off run that stops after extraction
(`signoff run signoff/qrd_tile.toml --only parasitics -D stage=9_route`, 194 s). In that session
the timer gave sign-off's figures exactly:

.. code-block:: text

   corner slow setup_wns_ps -84.7 setup_tns_ps -28907.2 hold_wns_ps -39.1 hold_tns_ps -1734.4
   corner fast setup_wns_ps 124.3 setup_tns_ps 0.0 hold_wns_ps -46.4 hold_tns_ps -5751.2
   corner typical setup_wns_ps 79.6 setup_tns_ps 0.0 hold_wns_ps -40.9 hold_tns_ps -3399.5

Causes and fixes
----------------

Clock slew. Thirteen gate clones drove registers at more than 55 ps at TT (up to 102 ps),
because their clusters reach 25 to 45 um across. A resized gate keeps its net's extracted parasitics, so the slew could be
read again after resizing to ICGx8DC. Ten fell under 55 ps. The other three still read 65 to 84 ps,
and the far half of their registers went to a new gate of their own beside them, sharing clock,
enable and scan enable as the flow's split gates do:

.. code-block:: text

   clock gate u_lane_gate.u_icg_split122: 102.5 ps at TT, resized to ICGx8DC_ASAP7_75t_L
   clock gate u_lane_gate.u_icg_split122: 83.7 ps at TT after resizing, 5 of 9 registers moved to u_lane_gate.u_icg_split122_far

Scan-enable slew. The clones hang on the BUFx24 buffers that served their original gates, up to
172 loads a net. repair_design, with sign-off's parasitics on the untouched nets and placement
estimates on the changed ones, found 41 slew violations and inserted 48 buffers.

Setup. The worst paths run from tile_id_q through about twenty levels of x1 cells and long
place/rebuffer nets into u_mult.op_acc. repair_timing with a 5 ps margin swapped 1,305 cells to
SLVT, sized 24 up, inserted 259 buffers and cloned 3 gates. Buffer removal is left out, because
it merges two nets' routes in the incremental global router, which stopped with GRT-0703 on the
routed database. The SLVT share is 1,303 of 106,791 cells (1.22%, limit 25%).

Hold. The misses are scan shifts from one register's QN to the next SI. Repair at FF with a 10 ps
margin, the difference that flat timing showed inside a block, inserted 1,393 buffers.

Min-area markers. Net _085286_ is the tie that also fed the two stale buffers on the scan_out
nets. The hand-off removed those buffers after routing and left their M1 stubs, which sign-off's
checker flagged. The ECO removes them before routing, so the net is routed again without them.

Placement and route. Every cell that kept its footprint and place was locked during legalization
(102,785 cells), except those within 4 um and two rows of a new or resized gate, since an ICGx8DC
needs 48 free sites. The first legalization without that room failed on six gates (DPL-0036).
Threshold swaps keep footprint and pins, so they keep their wires. 3,341 nets lost their wires and
were routed globally again. Without pin_access ahead of that global route, the detailed router
stopped with DRT-1231 on the scan-enable pin of a register whose new guide missed its access points.

.. code-block:: text

   [INFO RSZ-0038] Inserted 48 buffers in 41 nets.
   [INFO RSZ-0051] Resized 1329 instances: 24 up, 0 up match, 0 down, 1305 VT
   [INFO RSZ-0040] Inserted 259 buffers.
   [INFO RSZ-0032] Inserted 1393 hold buffers.
   SLVT share: 1303 of 106791 cells, 1.22%
   cells held in place: 102785, clock gates given room: 16
   nets routed again: 3341

Figures
-------

The ECO column is the ECO session's own reading, with sign-off's parasitics on untouched nets and
placement estimates on the changed ones.

.. list-table::
   :header-rows: 1

   * - figure
     - before, sign-off
     - ECO session
     - after, sign-off
   * - setup WNS at SS
     - -84.7 ps
     - +5.0 ps
     - -59.5 ps
   * - setup TNS at SS
     - -28.9 ns
     - 0
     - -3.9 ns
   * - setup endpoints missing
     - 1,252
     - 0
     - 231
   * - hold WNS at FF
     - -46.4 ps
     - +10.0 ps
     - -11.8 ps
   * - hold endpoints missing at FF
     - 491
     - 0
     - 3
   * - slew over the limit
     - 242 pins, 554 ps
     - none
     - 27 pins at FF, 338 ps
   * - clock-pin slew at TT
     - 128 pins, 102.5 ps
     - not read after the split
     - met (limit 60 ps)
   * - router markers
     - 2 (sign-off, Min_Area M1)
     - not routed yet
     - 0 (router and sign-off)
   * - cell area
     - 13,953 um2
     - 14,217 um2
     - 14,149 um2
   * - SLVT share
     - 0
     - 1.22%
     - 1.22%
   * - power (sign-off workload)
     - 23.0 mW
     - not judged
     - 23.2 mW

Route and sign-off
------------------

The ECO's detailed route ran at eight threads with nothing else large beside it (an earlier attempt
beside the top's router was stopped at 31.5 GB). It needed seven iterations, from 32,618 markers
after the first pass to 0, because the 3,341 rerouted nets and their neighbours went through the
router's full schedule. `signoff run signoff/qrd_tile.toml --record` on the result (build/signoff/qrd_tile,
59 minutes at -j 6) passed 21 checks, including drc, lvs, routing, gatesim, mutants, power and ir, and
recorded its figures in runs/signoff.csv:

.. code-block:: text

   OPEN  slack        25 of 30 items passed, 412 s
           fail setup/func/SS: -0.059472 ns (at least 0), tile_id_q[2]$_DFF_P_/QN to u_queue.mult_head[67]$_DFFE_PP_/D; 231 of 23751 endpoints miss, by 3.9 ns in all
           fail hold/func/FF: -0.011831 ns (at least 0), g_context[0].u_regfile.g_slot[5].b_stored[17]$_DFF_P_/QN to u_lane.op_dirs[0]$_SDFF_PP0_/SI; 3 of 23753 endpoints miss, by 0.02909 ns in all
   SIGNOFF FAIL qrd_tile (not signed off): 21 passed; failed: routing, clocks, record; open: size, slack, electrical

The three failed checks failed only on pending rows under which nothing failed any more (the
min-area markers, the clock-pin slew and the missing record), and those rows are gone.

The session's +5.0 ps became -59.5 ps in sign-off, because the nets that the ECO changed were timed
from placement estimates, and their routes came out longer. A second round on this run's parasitics
is the next step; it has not run.
