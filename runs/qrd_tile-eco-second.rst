Tile: the ECO's route, its sign-off and a second ECO that keeps wires
======================================================================

The tile of qrd_tile-eco-rounds.rst (commit 520f0cf, RTL with the queue's payload enable) had stopped in the
ECO's detailed route, which held 2 M3 spacing markers from its 27th to its 41st iteration. This session found
why that route was a whole route, routed it again along a fresh global route, ran the tile's whole sign-off on
it, and added a second ECO stage for what sign-off still found.

The ECO kept no wires
---------------------

The ECO database (10_eco.odb) held no wire at all: 0 of 115,456 nets. Two test sessions on 9_route.odb, each
taking the wires off one net between `global_route -start_incremental` and `-end_incremental`, showed the
cause:

.. list-table::
   :header-rows: 1

   * - session
     - wired nets at the end (of 108,234)
   * - incremental route alone
     - 108,233
   * - whole global route, then the incremental route
     - 108,233
   * - whole global route, then `pin_access` inside the incremental route
     - 0
   * - `pin_access` inside the incremental route (the ECO as it was)
     - 0

`pin_access` between the start and the end of the incremental route makes the router take every net as
changed and clear every wire. Both ECOs called it there, so each ECO route so far has been a whole route,
along guides that the incremental global route made with no capacity kept back (the ECO stage never set the
layer adjustments of the global-route stage). Every later reading in the ECO that names kept wires timed nets
that the ECO route was going to route again.

ECO route from a fresh global route
-----------------------------------

The ECO route (11_eco_route.odb) now makes its global route afresh with the global-route stage's 0.3 kept back
on M2 to M5 (0 overflow, 40.21% usage against 39.21% before the ECO), then routes. It converged like the first
route: 32,358, 5,466, 4,263, 329, 75, 38, 6, 6 and 0 markers in nine iterations, 2,896 s for the stage at 12
threads, 34.2 GB at its peak.

Whole sign-off of that database
-------------------------------

`signoff run signoff/qrd_tile.toml -j 3 --record` on it ended SIGNOFF FAIL. drc, lvs, equiv, gatesim,
mutants, coverage, crossings, clocks and the rest passed. What failed:

.. code-block:: text

   FAIL  grid   1162 supply pins are on no net of their kind: scan_enable_buffer_5_228/VDD, ...
   ERROR ir     the current of scan_enable_buffer_5_228, ... and 578 more cannot be counted
   OPEN  slack  setup/func/SS: -0.026468 ns, bci_row_q[1]$_DFF_P_/QN to u_mult.op_b[0]$_DFF_P_/D;
                96 of 23749 endpoints miss, by 0.9885 ns in all
                hold/func/FF: -0.020947 ns, bci_data_q[64]$_DFF_P_/QN to
                u_queue.u_mult_fifo.g_entry[1].stored[36]$_DFF_P_/D; 133 of 23751 endpoints miss
   OPEN  electrical  slew/func/SS: 12 pins over; worst u_accum.operand_data[14]$_DFF_P_/D 0.4297 ns

The grid and ir failures have one cause: `global_connect` skips a dont_touch cell (ODB-0383), so the 581
buffers of the scan-enable tree, dont_touch from the tree stage on, never had their supply pins connected. The
ECO's last reading had been +0.1 ps and +15.0 ps; the route of every net again cost 26.6 ps of setup and
35.9 ps of hold at FF.

Second ECO
----------

A second ECO stage (12_eco.odb, flow/qrd_tile/eco_routed.tcl) reads sign-off's parasitics of 11_eco_route.odb
(timed there to the picosecond as sign-off: -26.5 ps, TNS -983.5 ps, hold at FF -20.9 ps), connects the
dont_touch cells' supplies with dont_touch lifted around `global_connect`, makes a whole global route, and
repairs with `pin_access` left out inside the incremental route. It kept 108,237 nets wired and took the
wires off 1,164.

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
   * - input, sign-off's parasitics
     - -26.5 ps, TNS -983.5 ps
     - -20.9 ps, TNS -486.4 ps
   * - round 1, its own reading (changed nets from placement)
     - +8.2 ps
     - +15.0 ps
   * - after round 1: unchanged nets on sign-off's parasitics, 2,260 changed nets from global route
     - -10.5 ps, TNS -36.6 ps
     - +13.7 ps
   * - after round 2
     - -2.0 ps, TNS -4.2 ps
     - +13.7 ps
   * - after round 3
     - +4.4 ps
     - +13.7 ps

Round 1 inserted 265 hold buffers and 21 for slew and setup; SLVT stayed at 3.98% of cells.

Route of the second ECO
-----------------------

From the kept wires the detailed router did not converge: 26,484, 5,007, 3,720, 2,350, 2,144, 2,001 and 1,892
markers in seven iterations, 56 minutes, and the run was stopped. The ECO places decaps and fillers again
after it legalizes its new cells, beside the kept wires, and the decaps carry M1 obstructions in their
abstracts (DECAPx4: four M1 rectangles), the fillers none. A trial outside the build folder filled with
fillers alone and routed from the kept wires: its first iteration ended at 26,477 markers against 26,484, and
the trial was stopped in its second. The decaps are not the cause, and the cause is not found. The route then took every wire off and routed along a
fresh global route (commit 954d2b1): 34,066, 5,953, 4,669, 308, 83, 34, 9, 9 and 0 markers. That global
route needed its extra congestion iterations (41.05% usage against 40.21% for the route before the ECO,
wire length 671,681 um against 658,988 um) and detoured nets at the tile's north port edge, where the ECO's
265 hold buffers sit:

.. list-table::
   :header-rows: 1

   * - net
     - sign-off's capacitance before the second ECO
     - after its route
     - guide boxes after
   * - net34445 (INVx1 _085393_ to output34445, cells 13 um apart)
     - 4.2 fF
     - 32.5 fF
     - 164
   * - net35819 (hold35819 to input34258)
     - 4.3 fF
     - 24.5 fF
     - 107

Whole sign-off of the second ECO
--------------------------------

`signoff run signoff/qrd_tile.toml -j 12 --record` on the final database of commit 7fb0133:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   OPEN  electrical   slew/func/SS: 72 pins over; worst output34445/A 0.6218 ns (at most 0.32)
   FAIL  slack        output_setup/func/SS: -0.15768 ns, bco_row[1]$_SDFFE_PN0P_/QN to bco_row[1]
                      setup/func/TT: -0.007388 ns, bci_row[2] to bci_row_q[2]$_DFF_P_/D
                      setup/func/SS: -0.095237 ns, bci_row[2] to bci_row_q[2]$_DFF_P_/D;
                      67 of 23749 endpoints miss, by 2.576 ns in all
                      pending/hold/*: nothing fails under the pending row qrd_tile:slack:hold/*

The verdict was SIGNOFF FAIL (25 checks passed; failed: slack; open: electrical). The slack check failed on
its own items and because the pending row for hold no longer had a miss under it; that row is removed and rows
for setup at TT and for output setup are added, which no run has read yet. IR, power and drc passed.

Hold now passes at every corner and the grid check passes. Setup and slew are worse than before the second
ECO, the worst paths and pins at the ports whose nets the fresh global route detoured. So a route of every net again costs the
timing that the ECO has just repaired, here more than the ECO gained: the two reroutes so far moved setup
by -26.6 ps and -99.6 ps from the ECO's last reading.

Next: find why the detailed router makes 26,000 markers in its first iteration from a database in which all
but about 1,200 nets keep their wires (its report of that iteration's markers by rule and place was not
written), or else make the ECO's route of every net hold the ECO's timing, for example by giving the port edge
room before the hold buffers go in.
