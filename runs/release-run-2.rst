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
8ed6bdc2, 10_eco 4a5f5ee5, 11_eco_route 44192154, 12_vt_swap 4ce6ea22, final 437705d4). Its sign-off under the
release bars passed with the figures of its whole run at 03678f7:

.. code-block:: text

   SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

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

The top's sign-off under the release bars passed every check of the design and failed the record check alone:

.. code-block:: text

   SIGNOFF FAIL colonia_qrd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   record: cell_area_um2 6315.9, recorded as 5908.9 (within 118)

================================ ============== ==============
sign-off figure                  first release  second release
================================ ============== ==============
setup, SS                        +14.6 ps       +15.3 ps
hold, FF                         +1.2 ps        +14.0 ps
hold, TT                         +8.7 ps        +25.2 ps
port skew of clk, SS             51.0 ps (fail) 31.1 ps
clock-pin slew, TT               41.7 ps        40.5 ps
power, TT                        286.8 mW       286.9 mW
IR drop                          0.729%         0.729%
placed cells                     43,379         49,012
cell area                        5,902.6 um2    6,315.9 um2
wire length                      770,451 um     773,693 um
drc, router markers              0, 0           0, 0
================================ ============== ==============

The record check holds the run's main figures within 2% of runs/signoff.csv, which still held the ninth route's
cell area. The ECO's hold repair at 30 ps over the SDC's found 5,078 endpoints under that margin in its first
round, and the final netlist holds 12,999 hold buffers against 7,474 in the first release run (5,592 more BUFx2 in
all), which is 7.0% more cell area. The figure was renewed by `signoff run --only placement --record` on the same
final database (6,315.92 um2) and committed; the other recorded figures lie within their bars. A whole sign-off of
both levels at that commit is still to be run, so neither this run nor any other is yet a clean-checkout SIGNOFF
PASS of the top.

The hold margin that the ECO repairs to is broad: it buffers every endpoint under 30 ps at FF, most of them scan
paths, to cover a loss of 10 to 16 ps that the route takes on a few. A margin set endpoint by endpoint, or hold
repaired after the ECO's route, would cost less area; this is left for the next run.

The own checks in the same run: scan shift of both final netlists (SCAN PASS, 2 chains in the tile, 19 in the top),
0 top-level shapes on the 3,717 reserved M7 tracks after the route, the ECO's route and in the final database, the
floorplan check of both levels (all rules hold), the four-state check (XCHECK PASS) and the grid stacks' deck test
(8 passed). Flat timing at SS in mode func, run by hand beside the sign-off from the same netlists and parasitics,
read +7.8 ps of setup and +23.9 ps of hold, the broadcast hop at +87.5 ps or more and the bank read at +436.8 ps or more;
`make signoff`'s own flat timing then ran and met at both corners in both modes; the hold figure at FF is the
tile's own path, as in the ninth route's flat timing:

.. code-block:: text

   flat timing of colonia_qrd in ps, from sign-off's netlists and parasitics
   corner mode   setup WNS setup TNS  hold WNS  hold TNS broadcast broadcast bank read bank read  run time, peak memory
                                                             setup      hold     setup      hold
   SS     func         7.8       0.0      23.9       0.0      87.5     151.2     436.8      52.7  741 s, 13.9 GB
   SS     shift     4250.4       0.0      23.9       0.0    9111.5     151.2    9460.8      52.7  726 s, 14.1 GB
   FF     func       162.4       0.0       2.3       0.0     435.1      69.7     656.3      10.9  728 s, 14.5 GB
   FF     shift     4835.2       0.0       2.3       0.0    9459.2      69.7    9680.3      10.9  710 s, 14.6 GB

`make signoff` ended with an error, from the top's sign-off verdict alone. The run took from 21:47 to 05:04.
