Second release run
==================

`make signoff SIGNOFF_FLAGS=--release` in a fresh clone (/work/release2) with an empty build folder, at the pinned
thread counts. The clone was made at commit f003979 at 21:47 on 2026-12-26 and brought to f4f4ef4 at 22:21 and to
11bff7e at 23:54, while the tile's detailed route and its ECO's route ran. Those two commits change only the top's
ECO, its port guard and the port-register lists of the top's clock-tree procedures (flow/colonia_qrd/), which no
tile stage reads, and the top's stages had not started.

Tile
----

Every tile stage from synthesis to the final database came out byte-identical to the build folder's (9_route
8ed6bdc2, 10_eco 4a5f5ee5, 11_eco_route 44192154, 12_vt_swap 4ce6ea22, final 437705d4).

Top
---

The top's floorplan (a35c19aa) and clock-tree stage (adc69ada) came out byte-identical to the build folder's at
0e68020, so the environment no longer moves the top's layout.

Its detailed route (2bc1a031) and its ECO stage at 11bff7e (10_eco) are byte-identical to the build folder's too.
The ECO took three stages out of the pixel leaf's chain, and its rounds ended at +1.4 ps of setup at SS and +24.3
ps of hold at FF (colonia_qrd-pixel-balance.rst). After the ECO's detailed route of every net, the guard read the
port registers on sign-off's parasitics of that database:

.. code-block:: text

   slow, registers on the pixel leaf: 42, -3.4 to +1.2 ps about the mean of 614.9 ps
   slow, other port registers: 269, -23.2 to +31.1 ps about the mean of 614.9 ps
   fast, registers on the pixel leaf: 42, -4.3 to +0.6 ps about the mean of 404.2 ps
   fast, other port registers: 269, -20.2 to +26.6 ps about the mean of 404.2 ps
   typical, registers on the pixel leaf: 42, -3.2 to +1.4 ps about the mean of 481.7 ps
   typical, other port registers: 269, -21.2 to +28.3 ps about the mean of 481.7 ps
   worst port register offset 31.1 ps, limit 43.8 ps (5% of 976.0 ps less 5.0 ps)

The threshold swap read the routed ECO on sign-off's parasitics, before and after its six swaps:

================== ============================ ============================
corner             before the swaps             after the swaps
================== ============================ ============================
SS                 setup -21.9 ps, hold +40.1   setup +15.3 ps, hold +40.1
FF                 setup +185.3 ps, hold +14.0  setup +185.3 ps, hold +14.0
TT                 setup +133.7 ps, hold +25.2  setup +133.7 ps, hold +25.2
================== ============================ ============================

The ECO's route took 10.3 ps from the ECO's last hold reading at FF this time (16.2 ps at 10 ps of margin), and the
added hold buffers and the route cost setup, which the swaps then recovered.

The run was still going when this record was written: the top's whole sign-off and flat timing had not ended.
