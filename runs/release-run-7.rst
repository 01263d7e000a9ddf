Seventh release run: both levels from an empty build folder at e513f36
=====================================================================

`make signoff SIGNOFF_FLAGS=--release` ran at e513f36, whose stage inputs are those of a43798e, in a fresh clone
with an empty build folder, at the pinned thread counts, from 06:39 on 2026-12-29. The machine had been replaced
since the sixth release run, so no stage could be reused. The top's synthesis ran by hand (`make synth-top`, 44 s)
beside the tile's synthesis; nothing else ran on the machine.

Tile
----

Every database matched the fifth run's byte for byte where both were hashed (5_global_place a32244be, 9_route
936738e9, final 70472269), and the flow's readings matched: placement -38.1 ps, the routed database on sign-off's
parasitics -119.7 ps at SS and -43.1 ps at FF. The stages took 58% (the ECO's route) to 94% (global placement) of their times in the fifth run:

================ ============================== ==========
stage            output                         run time
================ ============================== ==========
1_synth.v        88,648 cells                   145 s
5_global_place   SHA-256 a32244be               662 s
6_place                                         434 s
7_cts                                           140 s
7_repair                                        404 s
8_grt                                           250 s
9_route          0 markers, peak 31.9 GB        1,959 s
10_eco                                          2,098 s
11_eco_route     0 markers                      2,214 s
12_vt_swap                                      340 s
final            SHA-256 70472269               19 s
models           three corners side by side     about 690 s
================ ============================== ==========

The tile reached its final database at 09:10, 2 h 30 min after the start. Its sign-off under the release bars ran
beside the top's build, from 09:12 to 10:40, and passed with the fifth and sixth runs' figures:

.. code-block:: text

   SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup at SS +10.1 ps, hold at FF +4.0 ps, 23.88 mW, IR drop 0.090%, clock slew 58.8 ps, port skew 28.8 ps, cell
area 14,759 um2, 0 DRC markers.

Top
---

The top synthesized to 29,562 cells, as in the fifth run. Its floorplan started at 09:27, once the tile's models
were written. Its readings up to the ECO match the fifth run's:

=================================== ======================= ================ ==========
stage                               setup at SS             hold at FF       run time
=================================== ======================= ================ ==========
6_place, estimated parasitics       +1.4 ps                 +18.8 ps         37 s
7_repair                                                                     133 s
8_grt, after repair                 -37.0 ps, TNS -4.30 ns  +16.0 ps         189 s
9_route (sign-off's parasitics)     -21.0 ps, TNS -56.0 ps  -3.3 ps          2,252 s
10_eco, after its rounds            +10.4 ps                +18.8 ps         834 s
=================================== ======================= ================ ==========

The detailed route ended with 0 markers (peak 17.4 GB). The ECO split the same seven nets of the kit's strongest
buffer as in the sixth run's rebuild at a43798e (net11545, now wire11545: 240.0 ps, 40 of 79 sinks to a copy
52.1 um away; the others 10 to 39 sinks, 23.7 to 52.8 um away, and a long-wire net 5 of its 9 sinks, 468.1 um
away).

=================================== ====================================================== ==========
stage                               result                                                 run time
=================================== ====================================================== ==========
11_eco_route                        0 markers, peak 18.9 GB; 0 shapes on reserved M7      2,193 s
swap input (sign-off parasitics)    setup at SS -1.6 ps, hold at FF +18.5 ps               79 s
port guard                          worst port register 13.9 ps off the mean (limit 43.8)  56 s
12_vt_swap                          +10.6 ps at SS, +18.5 ps at FF; 2 slew drivers to SLVT 204 s
final                                                                                      17 s
=================================== ====================================================== ==========

Before the swap, two drivers read over the slew limit on sign-off's parasitics (346.0 and 339.6 ps), as in the
sixth run's rebuild; the swap moved both to SLVT, and its report of slew violators after them is empty. 18 of
49,777 cells are SLVT (0.04%), and the swapped database reads +10.6 ps at SS, +18.5 ps at FF and +109.6 ps at TT
on the same parasitics. The top reached its final database at 11:15, 1 h 48 min after its floorplan started and
4 h 36 min after the run's start.

The top's sign-off under the release bars started on that final database at 11:16, beside the own layout checks,
with `make views` started by hand at 11:39 beside it. Its electrical check (slew, capacitance and fanout at every
corner) and its slack check had passed when this record was first written.

The top's sign-off under the release bars passed (its drc check took 3,054 s):

.. code-block:: text

   SIGNOFF PASS colonia_qrd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own layout checks ran beside it (check-floorplan: all rules hold at both levels; check-supply: every supply pin
on its supply at both levels; 0 top-level shapes on the 3,717 reserved M7 tracks; SCAN PASS at both levels). Flat
timing and `make check-views` were running when the working session ended, at 14:30; their results are not in
this record, and the README's figures were not yet renewed from this run.
