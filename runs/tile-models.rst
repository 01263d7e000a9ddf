Tile models with derates and transitions
========================================

Flat timing of the eighth top route (flat-timing.txt) missed setup at SS by 19.3 ps on
`u_rotator.opi_data[28]` into tile 3, where the top's sign-off through the tile's model read
+10.9 ps. On that path the top drives the tile's pin through a BUFx5 and a long M5 wire, so the pin
sees about 140 ps of transition, and the tile's first buffer behind it took 80 ps in flat timing.
Two causes were found in the model that write_timing_model gives:

- Each setup and hold value is a scalar, timed at the transition that the session gives the port,
  which was none. The model read the input path as if the parent drove it with an ideal edge, and
  the clock-to-output arcs as if the clock pin had one (the top delivers 51 to 79 ps there).
- The timer's derates are left out of the model, and a parent derates only the model's delay arcs,
  never its check arcs (about 15 ps at SS, as views-check.rst found).

Fix
---

flow/common/model_margin.tcl, in the views stage of both levels:

- The model is written once for each clock transition of 0, 40, 80 and 120 ps, and the clock-to-output
  tables take the clock transition as their first index.
- For every input, the worst setup and hold slack is timed from the port, each edge apart, with the
  level's derates at input transitions of 0, 20, 40, 80, 160 and 320 ps and at each clock transition,
  and once without derates and transitions, which is the model's own timing. Each scalar check becomes
  a table over clock and input transition, at the model's value plus the slack lost.

The stage takes 11 minutes a corner (658 to 678 s, the three corners side by side), against about a minute
before. The slow and fast models written at 4 threads outside make and at 12 threads by make were
byte-identical.

Check
-----

The views check (flow/views_check.tcl) was run by hand on the threshold-swapped tile, on sign-off's SPEF
of its views stage, with the ports driven ideally and then with 60 ps on the clock and 100 ps on the other
inputs, a case the check had no way to set before (`CHECK_TRANSITIONS`, now part of `make check-views`).
Difference is the model's slack less the layout's:

.. list-table::
   :header-rows: 1

   * - model, transitions (clock, input)
     - setup
     - hold
     - clock to output, max
     - clock to output, min
   * - old, SS, 0 and 0 ps
     - +24.4 ps
     - +24.8 ps
     - +0.3 ps
     - +15.4 ps
   * - old, SS, 60 and 100 ps
     - +38.1 ps
     - +13.6 ps
     - +13.2 ps
     - +7.1 ps
   * - new, SS, 0 and 0 ps
     - +0.0 ps
     - +0.0 ps
     - +0.3 ps
     - +15.4 ps
   * - new, SS, 60 and 100 ps
     - -0.2 ps
     - +0.1 ps
     - +0.4 ps
     - +15.0 ps
   * - new, FF, 0 and 0 ps
     - +0.0 ps
     - +0.0 ps
     - +0.3 ps
     - +8.3 ps
   * - new, FF, 60 and 100 ps
     - -0.1 ps
     - +0.1 ps
     - +0.4 ps
     - +8.1 ps

The eighth top route, timed in OpenROAD on sign-off's SPEF of its whole run with the new models, then
read what flat timing reads:

.. code-block:: text

   g_tile[3].u_tile/opi_data[28] (qrd_tile) 1335.14 1353.16  -18.02 (VIOLATED)
   g_tile[3].u_tile/opi_data[5] (qrd_tile) 1356.85 1358.67   -1.81 (VIOLATED)

which is -18.0 ps with a TNS of -19.8 ps on two endpoints, against flat timing's -19.3 ps and -22.4 ps on
the same two. Hold at FF read +7.9 ps (+6.8 ps with the old models). The top was therefore built again on
the new models (colonia_qrd-route-9.rst).

Open
----

- The model keeps one clock-to-output arc, the latest, which a parent also takes as the earliest
  arrival. That reads hold on the tile's outputs up to 17.1 ps late at SS (`bco_data[2]`) and 9.0 ps at
  FF (`scan_out[0]`). A second, earlier arc is dropped by the Liberty reader, which keeps one arc per
  pin pair, so the stage only reports the spread, and the views check still fails on that column. Hold
  across the tile's edge is judged by flat timing.
- The typical model was written and not checked. The check times the first, middle and last port of
  each group only.
