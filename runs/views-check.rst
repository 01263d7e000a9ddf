Hand-off views and their timing check
=====================================

`make views` was run on copies of the final databases of the build at commit 008db76 (the tile of
qrd_tile-eco-margin.rst and the fourth top route), in a build folder of its own, with the tile's
views of that build (`make views-tile` was taken as done). It wrote every view of both levels and
ended without error. The top's parasitics stage (`signoff run --only parasitics -D stage=final`)
took 133 s, the abstract 13 s, each Liberty corner about 30 s, and each SDC between 40 and 90 s at 3
threads.

Abstract of the top
-------------------

The abstract obstructs M1 to M9 over the whole block, except a 96 nm strip along every reserved M7
track (the wire's 32 nm and its 32 nm spacing on each side), which the chip routes on. The top's
own M7 obstructions on those tracks are left out of it. The stage counts the reserved tracks that
the abstract's M7 shapes come nearer to than a wire allows, once on the abstract as the writer
gives it and once on the abstract written, and stops on any:

.. code-block:: text

   reserved M7 tracks blocked in the raw abstract: 3717 of 3717
   reserved M7 tracks blocked in the written abstract: 0 of 3717, beside 3717 obstruction strips

Liberty against layout
----------------------

`make check-views` times the first, middle and last port of each port group in each direction on
the level's final database with sign-off's SPEF, and then through the level's model in a netlist
that holds the model alone, with the same constraints, every port delay at 0 against its own clock
and the clocks propagated. A difference is the model's slack less the layout's, so a positive
difference is an optimistic model, and the tolerance is 5 ps. Records are written to
VIEWS_DIR/check.

The first run read the latest clock to output 11 ps slow through the tile's model at SS and 13 to 17 ps slow
through the top's. The SDC's output load (3 fF in the tile, 4 fF in the top) stays in the arcs that
write_timing_model builds, and a parent adds its own load on top of it. A tile model written with the SDC's
set_load left out, in a trial session, read that arc 0.5 ps off. The top's views stage now leaves the load out
(flow/colonia_qrd/views.tcl), and the tile's views stage still keeps it. The second run, with the top's models
written again, failed at both levels and corners all the same:

.. code-block:: text

   qrd_tile slow model qrd_tile_slow.lib: 58 checks, worst difference +160.20 ps, 54 over 5.0 ps or missing: FAIL
   colonia_qrd slow model colonia_qrd_slow.lib: 48 checks, worst difference +624.05 ps, 32 over 5.0 ps or missing: FAIL
   qrd_tile fast model qrd_tile_fast.lib: 58 checks, worst difference +105.45 ps, 45 over 5.0 ps or missing: FAIL
   colonia_qrd fast model colonia_qrd_fast.lib: 48 checks, worst difference +426.33 ps, 32 over 5.0 ps or missing: FAIL

Over the data ports, leaving out the resets and `scan_en`, the differences are:

.. list-table::
   :header-rows: 1

   * - model
     - input setup
     - input hold
     - clock to output, max
     - clock to output, min
   * - tile, SS
     - +14.9 to +17.0 ps
     - +15.4 to +20.0 ps
     - -11.4 to -10.9 ps
     - +19.5 to +27.7 ps
   * - tile, FF
     - +8.6 to +9.3 ps
     - +8.8 to +13.2 ps
     - -4.7 to -4.4 ps
     - +9.8 to +14.6 ps
   * - top, SS, first run
     - +16.7 to +56.2 ps
     - +17.1 to +54.4 ps
     - -17.0 to -12.6 ps
     - +23.6 to +49.5 ps
   * - top, SS, without the SDC's load
     - +16.7 to +56.2 ps
     - +17.1 to +54.4 ps
     - +0.3 to +0.7 ps
     - +11.6 to +35.6 ps
   * - top, FF, first run
     - +10.0 to +33.6 ps
     - +10.3 to +34.0 ps
     - -7.6 to -6.0 ps
     - +12.1 to +26.0 ps
   * - top, FF, without the SDC's load
     - +10.0 to +33.6 ps
     - +10.3 to +34.0 ps
     - +0.3 to +0.7 ps
     - +6.1 to +19.7 ps
   * - tile, SS layout against the FF model
     - +10.9 to +28.8 ps
     - +19.0 to +46.3 ps
     - +139.9 to +154.6 ps
     - -136.8 to -113.0 ps
   * - top, SS layout against the FF model
     - -57.5 to +424.2 ps
     - -17.4 to +215.5 ps
     - +135.1 to +499.6 ps
     - -418.2 to -106.7 ps

The last two rows are `make check-views-negative` of the first run, which holds the slow layout to
the fast model. Both end in FAIL, as the target requires, with clock-to-output differences of 107 to
500 ps, where the matching corner reads at most 28 ps in the tile and 50 ps in the top. The second
run's negative case failed as well (top clock to output +141.6 to +506.1 ps).

Causes, as far as they are found:

- The timing model is written with the timer's derates set aside, so its setup and hold arcs hold
  no on-chip variation of the clock tree and data path inside the level, and the parent's 5%
  derate does not reach a check arc. The model is optimistic by about 5% of the clock insertion
  delay and data path behind the port: 15 ps in the tile at SS, up to 56 ps in the top, whose port
  registers sit 650 to 760 ps down its tree at SS.
- The model has one clock-to-output arc, the latest. A parent's hold check uses it for the
  earliest arrival too, which is 12 to 36 ps optimistic in the top at SS.
- The SDC's output load counted twice, as above, which the top's views now avoid.
- The resets are bounded by `set_max_delay -ignore_clock_latency` on the layout, which the model
  turns into a setup arc against the clock, and `scan_en` reaches some 3 ns of buffer tree, whose
  5% the model leaves out as well. Their differences (up to +624 ps on `rst_n` in the top) say that
  these ports must be constrained in the parent as the level's own SDC does, not through the model.
- The tile's model has no setup arc at `scan_in` (the functional mode's false path is kept when
  the tile's model is written), so neither has the top's at `scan_in[15:0]`, the chains that run
  through the tiles. The top's own views take that exception out.

Seventh top route
-----------------

The top's views stages and the check were run again by hand, outside make, on the seventh top route
(runs/colonia_qrd-route-7.rst) with the tile views it was built on and sign-off's SPEF of its whole
run at e13fb24, into a scratch folder. The abstract again left all 3,717 reserved tracks open, and
the check failed as before, from the same causes:

.. code-block:: text

   colonia_qrd slow model colonia_qrd_slow.lib: 48 checks, worst difference +602.44 ps, 33 over 5.0 ps or missing: FAIL
   colonia_qrd fast model colonia_qrd_fast.lib: 48 checks, worst difference +397.03 ps, 33 over 5.0 ps or missing: FAIL

.. list-table::
   :header-rows: 1

   * - model, data ports
     - input setup
     - input hold
     - clock to output, max
     - clock to output, min
   * - top, SS
     - +16.0 to +52.1 ps
     - +16.5 to +44.8 ps
     - +0.3 to +0.6 ps
     - +9.5 to +31.7 ps
   * - top, FF
     - +9.7 to +30.1 ps
     - +10.0 to +27.5 ps
     - +0.3 to +0.6 ps
     - +6.0 to +16.6 ps

Not done: no fix of the models has been tried, the tile's check has not been run on views after
008db76, and the typical corner is not checked.

Corrected models
----------------

The tile's and the top's models are now written with checks as tables over the clock and the input
transition, from each level's own derated timing, and with the clock transition as an index of the
clock-to-output tables (tile-models.rst). `make views` and `make check-views` ran on the final databases of
the threshold-swapped tile and the ninth top route (commit 71eef85), with the ports driven ideally and
then with 60 ps on the clocks and 100 ps on the other inputs. Over the data ports, the resets and `scan_en`
aside:

.. list-table::
   :header-rows: 1

   * - model, transitions (clock, input)
     - input setup and hold
     - clock to output, max
     - clock to output, min
   * - tile, SS, 0 and 0 ps
     - +0.0 ps
     - +0.2 to +0.3 ps
     - +11.5 to +15.4 ps
   * - tile, SS, 60 and 100 ps
     - -0.1 to +0.1 ps
     - +0.3 to +0.4 ps
     - +11.3 to +15.0 ps
   * - tile, FF, 60 and 100 ps
     - -0.1 to +0.1 ps
     - +0.2 to +0.4 ps
     - +5.3 to +8.1 ps
   * - top, SS, 0 and 0 ps
     - +0.0 ps
     - +0.2 to +0.6 ps
     - +10.8 to +35.6 ps
   * - top, SS, 60 and 100 ps
     - -0.2 to +0.1 ps
     - +0.3 to +0.7 ps
     - +10.7 to +35.5 ps
   * - top, FF, 60 and 100 ps
     - -0.1 to +0.1 ps
     - +0.2 to +0.6 ps
     - +5.9 to +19.2 ps

Every run still ends in FAIL, on two causes that the corrections do not reach. The earliest clock to output
is the model's one arc, the latest, and a second arc is dropped by the Liberty reader. In the top, `rst_n`
(+543.2 ps at SS), `apb_rst_n` (+147.1 ps) and `scan_en` (+174.2 ps) keep their differences, because the
model turns the resets' `set_max_delay -ignore_clock_latency` into a setup arc against the clock; why
`scan_en` keeps its difference has not been found. The integration notes give the margins a parent must
keep on those arcs. (The cause of the `scan_en` difference was found afterwards: see the next section.)

`make check-views-negative` on the same views ended as it must, both levels' slow layouts failing against
their fast models:

.. code-block:: text

   qrd_tile slow model qrd_tile_fast.lib: 58 checks, worst difference +164.00 ps, 48 over 5.0 ps or missing: FAIL
   colonia_qrd slow model colonia_qrd_fast.lib: 48 checks, worst difference +694.28 ps, 43 over 5.0 ps or missing: FAIL

The tile's model stage took 11 to 17 minutes a corner (658 to 998 s, three corners side by side, beside
sign-off runs), and the top's 7 minutes (411 and 416 s). The typical models are written and not checked.

Offsets for each clock
----------------------

The top's `scan_en` reaches registers of both clocks. The corrections kept one offset a port, check and edge,
measured on whichever path the timer listed first, and gave it to the arcs of both clocks. The view check
likewise compared the first path listed, not the worst. For `scan_en` that path was the one to the APB register
`u_registers.committed_signature[616]`, which the block's SDC bounds by `set_max_delay -ignore_clock_latency`
from `clk` to `apb_clk`, so the check compared an arc whose difference is the register's `apb_clk` insertion delay
(174.2 ps at SS) and never saw the worse `clk` path into `g_tile[7].u_tile/scan_en`. The setup arc against `clk`
carried the APB path's derate cost (60.9 ps at SS) instead of its own (108.4 ps).

Commit 582575e measures and applies the offsets for each capturing clock, keyed by the arc's related pin, and takes
the worst path first. The view check now times each input against each clock that captures it. The check was run
by hand, outside make, on the ninth top route's final database and the views of 71eef85, with the new check on the
old and on the new top models written from the same database into a scratch folder:

.. list-table::
   :header-rows: 1

   * - arc, difference at 0 ps transitions
     - old model, SS
     - new model, SS
     - old model, FF
     - new model, FF
   * - `scan_en` setup, `clk`
     - +47.55 ps
     - +0.00 ps
     - +38.62 ps
     - +0.00 ps
   * - `scan_en` hold, `clk`
     - +0.00 ps
     - +0.00 ps
     - +0.00 ps
     - +0.00 ps
   * - `scan_en` setup, `apb_clk`
     - +174.16 ps
     - +174.16 ps
     - +111.64 ps
     - +111.64 ps
   * - `rst_n` setup, `clk`
     - +543.17 ps
     - +543.17 ps
     - +357.67 ps
     - +357.67 ps
   * - `rst_n` setup, `apb_clk`
     - +156.63 ps
     - +187.44 ps
     - +94.47 ps
     - +115.15 ps
   * - `apb_rst_n` setup, `apb_clk`
     - +147.12 ps
     - +147.12 ps
     - +97.42 ps
     - +97.42 ps

With 60 ps on the clocks and 100 ps on the other inputs the new models' `scan_en` setup against `clk` differs by
+0.00 ps at SS and -0.05 ps at FF. The data ports and outputs are unchanged. Every difference left on the resets
and on `scan_en` against `apb_clk` is a path under `set_max_delay -ignore_clock_latency`, for which the model's
arc takes credit for the capturing register's insertion delay, so these ports must be constrained in a parent as
the block's own SDC does. `rst_n` against `apb_clk` reads 30.8 ps more optimistic than before because its arc had
carried the longer `clk` path's derate cost, which was wrong in the safe direction.

.. code-block:: text

   colonia_qrd slow model colonia_qrd_slow.lib: 74 checks, worst difference +543.17 ps, 16 over 5.0 ps or missing: FAIL   (old model)
   colonia_qrd slow model colonia_qrd_slow.lib: 74 checks, worst difference +543.17 ps, 15 over 5.0 ps or missing: FAIL   (new model)
   colonia_qrd fast model colonia_qrd_fast.lib: 74 checks, worst difference +357.67 ps, 16 over 5.0 ps or missing: FAIL   (old model)
   colonia_qrd fast model colonia_qrd_fast.lib: 74 checks, worst difference +357.67 ps, 15 over 5.0 ps or missing: FAIL   (new model)

The tile has one clock, so its worst path per port was already the one measured: its slow, fast and typical
models written with the change are byte-identical to those of 03678f7, and the top's build on them stays up to
date. The remaining 15 differences are the earliest clock to output (11 ports) and the four latency-ignoring
bounds above. The tile's check was not run again with the new check script in this scratch run.

Release run
-----------

`make views`, `make check-views` and `make check-views-negative` ran in the fresh clone of the first release run
(release-run-1.rst), on its tile, which is the build folder's, and on its own top, with the models of 582575e:

.. code-block:: text

   qrd_tile slow model qrd_tile_slow.lib: 58 checks, worst difference +15.40 ps, 11 over 5.0 ps or missing: FAIL
   colonia_qrd slow model colonia_qrd_slow.lib: 74 checks, worst difference +568.24 ps, 15 over 5.0 ps or missing: FAIL
   qrd_tile fast model qrd_tile_fast.lib: 58 checks, worst difference +8.33 ps, 11 over 5.0 ps or missing: FAIL
   colonia_qrd fast model colonia_qrd_fast.lib: 74 checks, worst difference +378.63 ps, 15 over 5.0 ps or missing: FAIL

The first two lines are at ideal transitions; at 60 ps on the clocks and 100 ps on the inputs the worst figures
were +14.96, +568.26, +8.12 and +373.22 ps. Over the inputs, `scan_en` against `clk` included, the top's model is
within 0.4 ps of its layout and the tile's within 0.2 ps, and the latest clock to output within 0.93 ps. The
earliest clock to output reads up to 35.3 ps late in the top at SS and 18.6 ps at FF. The latency-ignoring bounds
differ as before: `rst_n` +568.2 ps against `clk` and +185.9 ps against `apb_clk`, `apb_rst_n` +142.5 ps and
`scan_en` against `apb_clk` +172.3 ps at SS. The negative case failed as it must:

.. code-block:: text

   qrd_tile slow model qrd_tile_fast.lib: 58 checks, worst difference +164.00 ps, 48 over 5.0 ps or missing: FAIL
   colonia_qrd slow model colonia_qrd_fast.lib: 74 checks, worst difference +661.04 ps, 44 over 5.0 ps or missing: FAIL

Release 1.0
-----------

`make views`, `make check-views` and `make check-views-negative` ran in release 1.0's clone (release-1.0.rst), on
its tile, which is byte-identical to the build folder's, and on the top of release-run-2.rst:

.. code-block:: text

   qrd_tile slow model qrd_tile_slow.lib: 58 checks, worst difference +15.40 ps, 11 over 5.0 ps or missing: FAIL
   colonia_qrd slow model colonia_qrd_slow.lib: 74 checks, worst difference +570.83 ps, 15 over 5.0 ps or missing: FAIL
   qrd_tile fast model qrd_tile_fast.lib: 58 checks, worst difference +8.33 ps, 11 over 5.0 ps or missing: FAIL
   colonia_qrd fast model colonia_qrd_fast.lib: 74 checks, worst difference +391.68 ps, 15 over 5.0 ps or missing: FAIL

The tile's figures are those of the first release run. Over the top's data ports the model is within 0.4 ps of
the layout on the input checks and within 0.9 ps on the latest clock to output, at either set of transitions. The
earliest clock to output reads up to 39.7 ps late at SS and 21.1 ps at FF, 4.4 ps more than in the first release
run, and the latency-ignoring bounds read `rst_n` +570.8 ps against `clk` and +186.7 ps against `apb_clk`,
`apb_rst_n` +143.2 ps and `scan_en` against `apb_clk` +170.0 ps at SS. The negative case failed as it must:

.. code-block:: text

   qrd_tile slow model qrd_tile_fast.lib: 58 checks, worst difference +164.00 ps, 48 over 5.0 ps or missing: FAIL
   colonia_qrd slow model colonia_qrd_fast.lib: 74 checks, worst difference +658.95 ps, 46 over 5.0 ps or missing: FAIL
