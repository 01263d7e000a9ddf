Fifth release run: both levels from an empty build folder
=========================================================

`make signoff SIGNOFF_FLAGS=--release` ran at 68455f7 in a fresh clone with an empty build folder, at the pinned
thread counts, from 09:02 on 2026-12-28. The machine had been replaced since the fourth release run, so no stage
could be reused. 68455f7 carries the APB register mend, the supply connection in every stage that adds cells and
bit 18 of the pixel word on the clock tree's pixel leaf.

Tile
----

Nothing else ran on the machine, and the tile's stages took about two thirds of their times in the third release
run. The flow's readings match that run's up to the ECO: placement -38.1 ps, global route -115.6 ps and -49.9 ps,
and the routed database on sign-off's parasitics -119.7 ps at SS and -43.1 ps at FF. The databases differ in their
bytes from the third run's (9_route 936738e9 where it had 8ed6bdc2), since their supply pins are now connected.

================ ============================== ==========
stage            output                         run time
================ ============================== ==========
1_synth.v        88,648 cells                   107 s
5_global_place                                  702 s
7_cts                                           177 s
7_repair                                        492 s
8_grt                                           382 s
9_route          0 markers, peak 32.2 GB        2,568 s
10_eco                                          2,792 s
11_eco_route                                    3,817 s
12_vt_swap       SHA-256 70472269               about 600 s
final            SHA-256 70472269               29 s
================ ============================== ==========

The tile reached its final database at about 12:35, 3 h 33 min after the start. Its sign-off under the release bars
ran beside the top's build and passed in 5,785 s:

.. code-block:: text

   SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

================================= ================= ================
figure                            third release run this run
================================= ================= ================
setup at SS                       +10.1 ps          +10.1 ps
hold at FF                        +3.0 ps           +4.0 ps
power                             23.88 mW          23.88 mW
IR drop                           0.091%            0.090%
clock slew                        59.4 ps           58.8 ps
cell area                         14,759 um2        14,759 um2
================================= ================= ================

Top
---

The top synthesized to 29,562 cells, as at ce92b47. Its stages, the routed ones on sign-off's parasitics:

=================================== ======================= ================
stage                               setup at SS             hold at FF
=================================== ======================= ================
6_place, estimated parasitics       +1.4 ps                 +18.8 ps
7_repair                            -11.3 ps, TNS -20.6 ps  +18.7 ps
8_grt, after repair                 -37.0 ps, TNS -4.30 ns  +16.0 ps
9_route                             -21.0 ps, TNS -56.0 ps  -3.3 ps
10_eco, after its rounds            +10.4 ps                +18.8 ps
=================================== ======================= ================

The detailed route took 2,297 s (peak 17.2 GB) beside the tile's sign-off, the ECO 698 s. The ECO's route of every
net was running when this record was written, at 14:30, with the threshold swap, the final database, the top's
sign-off (about 1 h 20 min in earlier runs) and flat timing still to come. The working session ends at 17:00, so the
top's sign-off may not finish in it.

What this run shows
-------------------

The tile with the supply connection signs off under the release bars with the figures of release 1.0's tile, hold at
FF 1 ps better. On an otherwise idle machine the flow from an empty build folder reaches the top's final database
in about 6 h 30 min, and the whole `make signoff` needs about 8 h, the length of a working session. It can finish
only where the build folder survives into the next session or the run starts at the session's start and nothing
else delays it.
