Top: ninth route, on the corrected tile models
==============================================

The top was built again by `make route-top` from its floorplan on, at commit 03678f7, because the tile's
models changed (tile-models.rst): its checks are now tables over clock and input transition with the tile's
own derates, and its clock-to-output tables take the clock transition. The tile itself, its LEF and every
other input were unchanged. The run took 1 h 36 min at 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS
     - hold at FF
     - notes
   * - 7_repair, estimated parasitics
     - -2.1 ps, TNS -9.2 ps
     - +18.6 ps
     -
   * - 8_grt, after repair
     - +2.5 ps
     - +19.2 ps
     - eighth route: -27.2 ps
   * - 9_route, on sign-off's parasitics
     - -36.5 ps, TNS -334.8 ps
     - +4.2 ps
     - 0 markers, 1,912 s, peak 17.0 GB
   * - 10_eco, after round 2
     - +12.4 ps
     - +10.6 ps
     - 375 changed nets from global route
   * - 11_eco_route, on sign-off's parasitics
     - -15.2 ps, one endpoint
     - +9.5 ps
     - 0 markers, 2,126 s
   * - 12_vt_swap
     - +14.5 ps
     - +9.5 ps
     - 1 setup swap and 6 slew drivers, SLVT 7 of 43,431 cells

The route's worst path at 9_route runs inside the top, from the feeder's `read_slot[0]` through two select
nets of 33 and 15 loads into `u_rotator.stage_data[236]`, and the ECO took it. The one endpoint left after
the ECO's route is tile 4's output into `u_reduction.level1[55]`, which the swap cleared. The paths into
the tiles that flat timing failed on the eighth route are now repaired at placement, where the models show
their input transitions. Before the swap six pins were over the 320 ps slew limit (worst `_40751_/Y`,
357.5 ps), and the swap gave their drivers SLVT.

`make reserved-tracks` counted 0 top-level shapes on the 3,717 reserved M7 tracks after the route and after
the ECO's route.

Sign-off and flat timing
------------------------

The first whole run of the top (`-j 12`, started at commit 204505a) was started while the tile's own whole run
at 03678f7 was still writing its folder. It passed 28 checks and failed levels ("no run of its own has judged
this GDS"), and without the tile's run its power check took no power for the tiles (95.8 mW for the block).
`make signoff` runs the tile's sign-off to its end before the top's. The second whole run, at commit 71eef85
with `-j 8`, gave SIGNOFF PASS with 29 checks in about 76 minutes, drc the longest at 4,541 s:

.. code-block:: text

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS colonia_qrd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - eighth route (35b089e)
     - ninth route (71eef85)
   * - setup at SS, TT
     - +10.9 ps, +115.4 ps
     - +14.5 ps, +120.6 ps
   * - hold at FF
     - +6.8 ps
     - +9.5 ps
   * - clock-pin slew at TT, port skew at SS
     - 52.0 ps, 40.3 ps
     - 39.8 ps, 40.9 ps
   * - power, drop (VDD)
     - 286.4 mW, 0.73%
     - 286.8 mW, 0.73%
   * - flat setup at SS, hold at FF
     - -19.3 ps, +2.1 ps
     - +7.8 ps, +2.3 ps

Flat timing (runs/flat-timing.txt) was run on the first whole run's netlist and SPEF, copied to a folder of
their own before the second run emptied the sign-off folder; the second run wrote the same netlist and the same
SPEF apart from its date line. Every corner and mode meets, and the broadcast hop and the bank read meet at SS
and FF.
