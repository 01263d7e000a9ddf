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

The run was still going when this record was written.
