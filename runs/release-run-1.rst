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

The ninth route had read 40.9 ps there. Every other check that had finished when this was written passed (slack,
corners, electrical, bench, coverage, gatesim, mutants, power, IR, routing, LVS among them). The views of both
levels were built in the same clone by `make views` and checked by `make check-views` (runs/views-check.rst).

Fix
---

Commit 0e68020 orders the floorplan's groups and the clock-tree hook's leaf buffers by instance name. Ordered so,
three environments gave one floorplan database, and the clock-tree stage gave the build folder's 7_cts.odb
exactly in two. The top's floorplan at that commit differs from both earlier ones, so the top must be built and
signed off again, and the skew at the port registers is not guarded after the clock-tree stage.

Not done
--------

The release run's flat timing and the rest of its top sign-off are recorded in runs/README.rst when they end.
Release 1.0 is not declared.
