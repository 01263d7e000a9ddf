colonia-qrd release 1.0
=======================

Release 1.0 of colonia-qrd is not declared. It will hold the RTL at N = 48 bands, the constraints of both levels,
the flow that hardens the tile `qrd_tile` and the top `colonia_qrd`, the scripts that write the hand-off views,
and the records of the runs, at a commit whose `make signoff SIGNOFF_FLAGS=--release` passes at both levels. No
commit has that yet. The last passing run of both levels is the one at 7edb8ee described below. Since then the RTL
has changed once, the APB register mend of commit ce92b47 (section Changes since the passing run), and the flow
twice, so that run no longer stands for the design.

The passing run's figures come from `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder
(runs/release-run-2.rst for the layout, runs/release-1.0.rst for the sign-off). Every stage of both levels was built
in that clone, from synthesis to the final databases, at commits whose stage inputs are those of commit 7edb8ee.
The sign-off of both levels, the project's own checks and flat timing then ran at 7edb8ee, with every stage up to
date. The commits from 7edb8ee to 3181548 change only documents, run records and the layout pictures, which no
stage and no check reads.

Sign-off
--------

At 7edb8ee the machine's `signoff` command signed both levels off under the release bars, under which nothing may
be open.

============= ============= =========== =========== =========== ========== ========== ============
level         verdict       checks      setup, SS   hold, FF    power, TT  IR drop    clock slew
============= ============= =========== =========== =========== ========== ========== ============
`qrd_tile`    SIGNOFF PASS  28 passed   +10.1 ps    +3.0 ps     23.88 mW   0.091%     59.4 ps
`colonia_qrd` SIGNOFF PASS  30 passed   +15.3 ps    +14.0 ps    286.9 mW   0.729%     40.5 ps
============= ============= =========== =========== =========== ========== ========== ============

The checks that did not apply are listed in the run's record, each with its reason. The block's power and drop
hold the SRAMs' figures, which rest on the kit's typical-only SRAM models, so they are estimates, and its drop is
computed with each tile at the power of the tile's own run. The skew of `clk` at the block's port registers is
31.1 ps at SS against 48.8 ps.

The project's own checks ran in the same `make signoff`, on the same databases:

=============================== ==============================================================================
check                           result
=============================== ==============================================================================
flat timing                     met at SS and FF in both modes: setup +7.8 ps at SS, hold +2.3 ps at FF (the
                                tile's own path); the broadcast hop +87.5 ps of setup at SS and +69.7 ps of
                                hold at FF, the bank read +436.8 ps and +10.9 ps
scan shift                      SCAN PASS at both levels (tile 2 chains, top 19)
reserved M7 tracks              0 top-level shapes on the 3,717 tracks after the route, the ECO's route and in
                                the final database
floorplan                       every rule holds at both levels
four-state reset                XCHECK PASS
grid stacks' deck test          8 passed
=============================== ==============================================================================

Sign-off at 3181548
-------------------

`make signoff SIGNOFF_FLAGS=--release` ran again in the same clone at 3181548, with every stage up to date, and the
tile's sign-off failed:

.. code-block:: text

   SIGNOFF FAIL qrd_tile (not signed off): 25 passed; failed: power, ir, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   power: run the workload test=workload fails on the final netlist: no verdict after 40 minutes

The power check's gate-level run of the workload on the final netlist gave no verdict within the tool's 40-minute
time-out, so power and ir could not be judged and the record check missed the power figure. It had ended in time
in every whole run before, on the same databases. The top's sign-off was stopped.

Commit b3e7a1e doubles every time-out of the sign-off at both levels with the tool's `patience` setting. Under it
the tile's sign-off at ce92b47 passed on the same tile databases, with its power check inside the time-out
(runs/release-run-4.rst).

Changes since the passing run
-----------------------------

- Commit ce92b47 mends the APB register block: a COMMIT that was on the bus while the APB reset was asserted is
  answered when the reset is released and commits nothing. At 7edb8ee it copied the cleared working set into the
  core, which then reported every pixel as a target (design review row R6, bench run commit_reset). The tile is
  unchanged. The top built from it stopped at the flow's port guard, on the register of bit 18 of the pixel word at
  49.2 ps after the mean clock arrival at SS (runs/release-run-4.rst).
- Flat timing fails on any negative slack in `make signoff` and `make checks`.
- Every stage that adds cells connects their supply pins before it saves its database, and CI fails on any supply
  pin of the placed tile on no net (runs/supply-check.rst). This changes every stage of both levels after the power
  grid.
- The top's clock-tree stage puts bit 18 of the pixel word on the pixel leaf.
- The top's ECO splits each data net of the kit's strongest buffer whose sinks read over 70% of the slew limit,
  ahead of its route of every net (commit a43798e).

A layout with the first three changes signed off the tile and failed the top's sign-off on the slew of one such
net (runs/release-run-6.rst). No signed-off layout carries the last one yet.

Views
-----

`make views` in the same clone built the views of both levels from the final databases, and `make check-views`
held each level's Liberty to its layout (integration notes, section Port budgets). The chip takes the
`colonia_qrd` set:

================================= ===========================================================================
file                              contents
================================= ===========================================================================
colonia_qrd.gds                   the final layout with the tiles' GDS; the SRAMs stay empty cells
colonia_qrd.lef                   the abstract, with supply pins on M8 and M9 and the reserved M7 tracks open
colonia_qrd.v                     the final netlist
colonia_qrd_SS.spef, _FF, _TT     sign-off's parasitics at each extraction corner
colonia_qrd_slow.lib, _fast.lib   timing models at SS and FF
colonia_qrd.func.sdc, .shift.sdc  the constraints of each mode
================================= ===========================================================================

The tile's set (the same files for `qrd_tile`, with its supply pins on M5 and a typical model as well) is the one
the top was built and signed off with. The views are built from the committed files and are not committed.

Known limits
------------

- The factor drifts from the window covariance by about 3.7e-6 a pixel in the whitened metric, so the host must
  restart the block at least every 4,096 pixels (integration notes, section Restart and results after a start).
  The restart interval rests on that measurement, not on the worst-case bound of the specification.
- Each model has one clock-to-output arc a pin, its latest, so a parent reads the earliest output late: by up to
  15.4 ps in the tile and 39.7 ps in the block at SS. The chip must keep the hold margins that the integration
  notes give on the block's outputs. `make check-views` fails on that arc, and in the block on `rst_n`,
  `apb_rst_n` and on `scan_en` against `apb_clk`, paths that the block's SDC bounds by
  `set_max_delay -ignore_clock_latency`, which a model arc cannot hold. The chip must constrain these ports as the
  block's SDC does.
- Hold margins are thin inside the tile: +3.0 ps at FF in its sign-off and +2.3 ps in flat timing.
- The top's ECO repairs hold 30 ps over the SDC's at every endpoint, to cover the 10 to 16 ps that its route of
  every net takes on a few; this buffered 5,078 endpoints and costs about 7% of the top's cell area (12,999 hold
  buffers). A margin set endpoint by endpoint would cost less.
- In the layout of 7edb8ee, bit 18 of the pixel and result words is left out of the clock-tree stage's list of
  port registers, so its registers are not on the pixel leaf. They set the block's port skew (31.1 ps at SS,
  within the 48.8 ps limit).
- Nothing in the scheduler keeps a pixel from starting in the cycle of a start's restart pulse, where it would
  carry the old index and `warm` flag. By the scheduler's fixed timing (read from the RTL, not simulated at each
  N) that pulse never falls on a slot boundary at N = 40 to 52, so the design depends on that timing for it.
- The broadcast hop's nets cannot be held to M6 and M7, because the router gives a layer range only to clock nets.
- The flow's own final reports extract with the platform's rules, which give about half of sign-off's wire
  capacitance; the ECO stages and the threshold swap time on sign-off's own parasitics.
- The bench's runs take 146 s in the tile's sign-off and 185 s in the top's, against their 40 s aim, because the workload and fault runs
  must each fill the 256-pixel window, and CI takes 24 to 33 minutes against about 20.
- The top's sign-off passes the mutant bar in control logic at its floor: 14 of 20 caught (70%). The six
  survivors are listed, each with the reason it does not show at the ports, in the colonia-qrd verification
  document, section Mutants.
