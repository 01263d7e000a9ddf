Fourth release run: the APB register mend
=========================================

Commit ce92b47 mends the APB register block: a COMMIT that was on the bus while the APB reset was asserted is
answered when the reset is released and commits nothing, where it had copied the cleared working set into the
committed set and started a transfer of it. Bench run commit_reset checks it and fails on the earlier RTL (9 failed
checks). The same commit makes flat timing fail on any negative slack and gives two of the top's crossing entries
reasons that match the RTL. Only the top's RTL changed, so every tile stage stayed up to date.

`make signoff SIGNOFF_FLAGS=--release` ran at ce92b47 in a fresh clone from 03:17 on 2026-12-28, at the pinned
thread counts. Its build folder held copies of the third release run's tile stages (release-run-3.rst), and the
top's stages to global route, built from 02:45 by `make route-top` in the same clone at 5c88bbb, whose top stage
inputs are those of ce92b47. The tile's stages and the top's to global route were up to date.

Tile
----

The tile's sign-off under the release bars passed on the third release run's databases (final 437705d4), with the
figures of release 1.0's run (+10.1 ps at SS, +3.0 ps at FF, 23.88 mW, 0.091% drop, 59.4 ps clock slew). It took
2 h 35 min beside the top's detailed route, under which its power check ended in 7,926 s of the run's clock, within
the doubled time-outs:

.. code-block:: text

   SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

The mended RTL synthesized to 29,562 cells (29,591 in runs/signoff.csv). The flow's own readings, the routed ones
on sign-off's parasitics:

=================================== ======================= ================
stage                               setup at SS             hold at FF
=================================== ======================= ================
6_place, estimated parasitics       +0.5 ps                 +18.5 ps
7_repair                            -1.4 ps, TNS -6.8 ps    +19.0 ps
8_grt, after repair                 -34.8 ps, TNS -3.89 ns  +16.5 ps
9_route                             -16.8 ps, TNS -0.64 ns  -2.9 ps
10_eco, after round 2               +10.9 ps                +27.4 ps
=================================== ======================= ================

The detailed route reached 0 markers after six optimization iterations (11,301, 1,473, 777, 14, 2, 2 and 0) in
5,968 s, beside the tile's sign-off, and the ECO's route of every net after six (11,956, 1,414, 774, 16, 3, 3 and 0)
in 5,802 s. Both took about three times the ninth route's figures, with the same thread count; the cause was not
looked into. The ECO inserted 151 hold buffers in its two rounds and took two stages out of the pixel leaf's delay
chain. 0 top-level shapes lay on the 3,717 reserved M7 tracks after the route and the ECO's route.

The port guard then stopped the flow, on sign-off's parasitics of the ECO's routed database:

.. code-block:: text

   slow, registers on the pixel leaf: 42, -2.5 to +0.7 ps about the mean of 633.9 ps
   slow, other port registers: 269, -6.5 to +49.2 ps about the mean of 633.9 ps
   fast, other port registers: 269, -6.6 to +43.3 ps about the mean of 415.2 ps
   typical, other port registers: 269, -4.3 to +45.3 ps about the mean of 495.8 ps
   worst port register offset 49.2 ps, limit 43.8 ps (5% of 976.0 ps less 5.0 ps)

One register set that figure: u_feeder.beat_data_q[18], the register of bit 18 of the pixel word, at +49.2 ps at
SS. The next latest were result queue entries at +8.8 ps and less, and the earliest a bank read register at -6.5
ps. The clock-tree stage's list of port registers left out every port with the index 18, to keep the APB scan
chain's ports out, and so left bit 18 of the pixel and result words off the pixel leaf; the ECO's balance moves
the pixel leaf alone. In the layout of 7edb8ee that register had come at 31.1 ps. The ECO read the other port
registers up to +47.3 ps before its rounds, so the route did not cause it.

Commit 2eb91e0 puts that register on the pixel leaf: the list leaves out only the APB scan chain's ports, as the
ECO's balance and the port guard already did, and the pixel leaf takes 43 registers on the ce92b47 placement where
it took 42. The top's layout at ce92b47 was not carried further, since the supply connection (supply-check.rst)
changes every stage after the power grid in any case, and neither its sign-off nor flat timing ran. The make was
stopped after the guard, during the own checks, of which the floorplan check of both levels (all rules hold), the
reserved tracks and the tile's scan shift (SCAN PASS) had passed, and the top's scan shift had failed for want of
the top's final netlist.

Next run
--------

`make signoff SIGNOFF_FLAGS=--release` was started at 2eb91e0 at 07:14 in a fresh clone whose build folder held
the tile's stages to global route built with the supply connection at f30f9d7 (the same slack and wirelength at
global route as the third release run's tile). It cannot end within the working session: the tile's detailed
route, ECO and ECO route alone took 3 h 36 min in the third release run.
