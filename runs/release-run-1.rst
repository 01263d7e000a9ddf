First release run
=================

`make signoff SIGNOFF_FLAGS=--release` ran in a fresh clone with an empty build folder, at the pinned thread
counts. The clone was made at commit 4edfaa2 at 14:24 and brought to commit 582575e at 15:50, while the tile's
first ECO stage ran. Commit 582575e changes only the model corrections and the views check, and no step of the run
had read either file before then. An earlier start, at 16c175d at 13:52, was cut off four minutes later in the
tile's global placement by the end of a session and decided nothing.

Tile
----

Every tile stage came out byte-identical to the build folder's, from synthesis to the final database, GDS, LEF and
the three models, and the tile's sign-off under the release bars passed with the figures of its whole run at
03678f7 (only the bench's time differs):

.. code-block:: text

   SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Top
---

The top's stages did not repeat. The floorplan log read the same as the build folder's, but its database held
the pixel stream's port registers, the broadcast port registers and the APB read registers at other sites of the
same boxes, and global placement differed from its first iteration on. The floorplan packs each planned group
into its box in list order, and the lists came from `lsort -unique` on the odb objects, which sorts them by the
text of their addresses. The addresses move with the process's environment, so the same inputs give different
floorplans in different folders:

.. list-table::
   :header-rows: 1

   * - floorplan of the same 1_synth.v
     - database digest
   * - the build folder's stage
     - e0a6a9bb
   * - the release clone's stage
     - 74e521f8
   * - by hand in a scratch folder, twice in one environment
     - f336ae4c, f336ae4c
   * - by hand with a longer environment
     - d06bbf90
   * - ordered by instance name, in three environments
     - a35c19aa, a35c19aa, a35c19aa

The top built on its own floorplan closed in the flow's timing on sign-off's SPEF after its threshold swap, close
to the ninth route on setup and with less hold margin:

================================ ============== ==============
after the threshold swap         ninth route    release run
================================ ============== ==============
setup, SS                        +14.5 ps       +14.6 ps
hold, FF                         +9.5 ps        +1.2 ps
hold, TT                         +20.6 ps       +8.7 ps
SLVT cells                       7              10
port registers at the tree, SS   -7.6 to +9.6   -13.8 to +11.1
================================ ============== ==============

Its sign-off under the release bars failed in the clocks check on the skew of `clk` at the block's port registers,
which the flow measures only at its clock-tree stage:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 562 s
           fail port_skew/func/SS/clk: 0.051036 ns (at most 0.0488), u_feeder.beat_data_q[7]$_DFF_P_/CLK at 0.6553, mean 0.6043; 36 of 307 port registers over

The whole run ended:

.. code-block:: text

   SIGNOFF FAIL colonia_qrd (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The figure is the largest distance of a port register's clock arrival from the mean of all 307. The registers
over it are the pixel stream's, on their own leaf, which the clock-tree hook delays to the other port registers'
arrival on its placement estimates (612.1 ps after 168.2 ps of BUFx2 chain, against 610.9 ps for the others). On
the routed layout they arrive 51.0 ps after the mean at SS, 35.6 ps at TT and 25.5 ps at FF. The ninth route's
hook had left that leaf 8.4 ps early (594.7 ps after 150.8 ps of chain), and its sign-off read 40.9 ps. The
other figures of the two top sign-offs:

================================= ============================ ============================
sign-off, `colonia_qrd`           ninth route                  release run
================================= ============================ ============================
setup, SS / TT / FF               +14.5 / +120.6 / +171.1 ps   +14.6 / +131.0 / +180.0 ps
hold, FF / SS / TT                +9.5 / +32.5 / +20.6 ps      +1.2 / +25.4 / +8.7 ps
port skew of `clk`, SS            40.9 ps                      51.0 ps
worst clock-pin slew, TT          39.8 ps                      41.7 ps
power at TT                       286.8 mW                     286.8 mW
IR drop                           0.729%                       0.729%
placed cells                      43,433                       43,379
wire length                       768,696 um                   770,451 um
================================= ============================ ============================

The views of both levels were built in the same clone by `make views` and checked by `make check-views`
(views-check.rst). `make signoff` went on to flat timing, which was stopped after 20 s and run again by hand in
the clone with one session at a time (`make flat-timing FLAT_JOBS=1 FLAT_THREADS=4`), to leave memory for the
top's rebuild at 0e68020 in the build folder beside it.

Fix
---

Commit 0e68020 orders the floorplan's groups and the clock-tree hook's leaf buffers by instance name. Ordered so,
three environments gave one floorplan database, and the clock-tree stage, run on the ninth route's placed
database in two environments, gave that route's 7_cts.odb exactly in both. The top's floorplan at that commit differs from both earlier ones. Its clock-tree stage, in the
build folder, put the pixel leaf where the release run had it (612.1 ps after 168.2 ps of chain, the other port
registers at 610.7 ps, spread -15.1 to +11.1 ps at SS), so the same miss is to be expected once it is routed. The
flow measures the port registers' skew only at the clock-tree stage. The release run's leaf has nine
BUFx2 stages in its chain (`clock_delay_pixel_*` in the final netlist) where the ninth route's has eight, about
18.7 ps a stage, so one stage fewer would have put its registers near 32 ps after the mean. The fix that follows
from this run is to balance the pixel leaf again on sign-off's parasitics of the routed database, in the ECO stage,
by whole stages of its chain, and to stop the flow where the skew at the port registers is over the limit less a
margin.

Flat timing
-----------

Flat timing of the release run's two levels, run by hand in the clone after its sign-off, met at both corners in
both modes. The top's own hold at FF sets its hold figure, and the setup figure is the tile's path that the build
folder's flat timing read too:

.. code-block:: text

   flat timing of colonia_qrd in ps, from sign-off's netlists and parasitics
   corner mode   setup WNS setup TNS  hold WNS  hold TNS broadcast broadcast bank read bank read  run time, peak memory
                                                             setup      hold     setup      hold
   SS     func         7.8       0.0      23.9       0.0     116.3     172.6     436.8      52.5  522 s, 14.0 GB
   SS     shift     4101.8       0.0      23.9       0.0    9140.3     172.6    9460.8      52.5  515 s, 14.0 GB
   FF     func       155.2       0.0       1.2       0.0     467.2      73.9     651.6      14.4  604 s, 14.6 GB
   FF     shift     4784.6       0.0       2.0       0.0    9491.2      73.9    9675.6      14.4  607 s, 14.5 GB

The scan shift of both levels' netlists (19 chains in the top, 2 in the tile), the reserved tracks (0 shapes on
3,717), the floorplan check, the four-state check and the grid stacks' deck test (8 passed) passed in the same run.

Not done
--------

The top at 0e68020 has not been routed or signed off, and release 1.0 is not declared.
