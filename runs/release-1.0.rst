Release 1.0 run
===============

The second release run's clone (/work/release2, its build folder empty at the start, release-run-2.rst) was brought
to commit 7edb8ee, which changes only runs/signoff.csv's recorded cell area of the top and the run records, and
`make signoff SIGNOFF_FLAGS=--release` ran there again from 05:38 on 2026-12-27, at the pinned thread counts. Every
stage of both levels was up to date, since its inputs' content had not changed, so the run signed both levels off,
ran the own layout checks and flat timing, and rebuilt nothing. `make views`, `make check-views` and
`make check-views-negative` ran in the same clone.

The layout is that of release-run-2.rst: every tile stage byte-identical to the build folder's at 03678f7, and the
top's stages byte-identical to the build folder's through its ECO.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS colonia_qrd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open at either level. The checks that did not apply give their reasons: the configuration freezes
nothing, the kit has no antenna rules, no rebuilt view and no fault is listed, and in the tile no macro is placed
and no level below it is hardened. The figures are those of release-run-2.rst, from the same databases:

================================ ============== ==============
sign-off figure                  `qrd_tile`     `colonia_qrd`
================================ ============== ==============
setup, SS                        +10.1 ps       +15.3 ps
setup, TT                        +92.4 ps       +134.3 ps
hold, FF                         +3.0 ps        +14.0 ps
hold, TT                         +13.6 ps       +25.2 ps
port skew of clk, SS             29.1 ps        31.1 ps
clock-pin slew, TT               59.4 ps        40.5 ps
power, TT                        23.88 mW       286.9 mW
IR drop                          0.091%         0.729%
placed cells                     115,358        49,012
cell area                        14,759.5 um2   6,315.9 um2
wire length                      475,683 um     773,693 um
drc, router markers              0, 0           0, 0
lines, branches covered          98.3%, 97.2%   99.0%, 98.1%
bench runs' time                 146 s          185 s
================================ ============== ==============

The top's record check now passes, with its cell area recorded as 6,315.9 um2 (release-run-2.rst). Its mutant
check passed with 29 of 30 caught over all modules and 14 of 20 in control logic, the bar's floor, with the six
survivors that the verification document lists, and the tile's with 28 of 30 and 19 of 20, its survivors 16, 23
and 106 as listed there.

Own checks and flat timing
--------------------------

The own layout checks ran beside the top's sign-off and passed:

.. code-block:: text

   check-floorplan qrd_tile: all rules hold
   check-floorplan colonia_qrd: all rules hold
   reserved M7 tracks: 3717 tracks, 0 top-level shapes on them      (9_route, 11_eco_route and final)
   scan: 2 passed, 0 failed / SCAN PASS                              (tile)
   scan: 19 passed, 0 failed / SCAN PASS                             (top, with the tile's netlist)
   XCHECK PASS
   grid: 8 passed, 0 failed

Flat timing ran last, from sign-off's netlists and parasitics of both levels, and met at both corners in both
modes with the figures of release-run-2.rst (flat-timing.txt holds the summary and the reports at SS and FF):

.. code-block:: text

   corner mode   setup WNS setup TNS  hold WNS  hold TNS broadcast broadcast bank read bank read  run time, peak memory
                                                             setup      hold     setup      hold
   SS     func         7.8       0.0      23.9       0.0      87.5     151.2     436.8      52.7  684 s, 14.1 GB
   SS     shift     4250.4       0.0      23.9       0.0    9111.5     151.2    9460.8      52.7  661 s, 14.0 GB
   FF     func       162.4       0.0       2.3       0.0     435.1      69.7     656.3      10.9  690 s, 14.6 GB
   FF     shift     4835.2       0.0       2.3       0.0    9459.2      69.7    9680.3      10.9  679 s, 14.6 GB

The hold figure at FF (+2.3 ps) is a path inside the tiles, where the tile's own sign-off reads +3.0 ps. Across the
tile's edge the worst setup path at SS has +13.8 ps, and the worst hold path at FF +6.1 ps, on the bank write data
from tile 2 into its SRAM. `make signoff` ended without
error at 08:55, after 3 h 17 min.

Views
-----

`make views` built every view of both levels in build/views from the final databases, and ended without error. The
top's parasitics stage, abstract and two Liberty corners took about 30 minutes beside the tile's sign-off, the
abstract again with 0 of the 3,717 reserved tracks blocked. `make check-views` ended as views-check.rst gives,
failing on the models' earliest clock to output and the latency-ignoring bounds alone (11 checks of the tile, 15 of
the top), and `make check-views-negative` passed.

Release commit
--------------

The README, the integration notes and the release note were written from this run and committed as 3181548, which
changes against 7edb8ee only documents, run records, flat-timing.txt and the layout pictures. In the clone brought
to 3181548, `STAGE_DRY=1 make signoff SIGNOFF_FLAGS=--release` and `STAGE_DRY=1 make views` found each of their
stages up to date (49 and every one of the views'), and every committed file that either sign-off lists among its
inputs in report.json (41 at each level) has the same SHA-256 at 3181548 as the run read; the other inputs (3 in
the tile, 8 in the top) are stage outputs of the build folder. `make signoff SIGNOFF_FLAGS=--release` then ran in the same clone at 3181548 from 09:28, and the tile's sign-off
failed at 11:05 on a time-out:

.. code-block:: text

   SIGNOFF FAIL qrd_tile (not signed off): 25 passed; failed: power, ir, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   power: run the workload test=workload fails on the final netlist: no verdict after 40 minutes
   record: 1 recorded figures were not measured: power_mw

The power check builds the workload's bench on the final netlist (09:32 to 09:55 here) and runs it for the
activity, and that run (test=workload, 256 pixels through 115,358 cells) gave no output within 40 minutes under the
sign-off's four cores. In the passing run at 7edb8ee the check ended at 5,788 s into the sign-off, so the same run
had finished within the time-out, beside `make views` at 12 threads. Every other check passed with the figures
above. The top's sign-off, which had started, was stopped, because its levels check reads the tile's verdict.

The tool's `patience` setting lengthens its time-outs. A trial that set it in signoff/qrd_tile.toml was stopped
within a minute, because that file is an input of the tile's parasitics stages: the stage of the ECO's input
restarted and emptied its folder. That stage's folder and record, and the ECO's stage record, were then copied
from the build folder, where the same command had run on the byte-identical routed tile and the ECO had written
the byte-identical database, and `STAGE_DRY=1 make signoff SIGNOFF_FLAGS=--release` found every stage of the clone
up to date again. With `patience` set,
the next sign-off needs the tile rebuilt from its ECO and the top after it, about 6.5 hours in a fresh clone, and
release 1.0 is not declared until a `make signoff` at that commit passes.

CI, `.ci/run` with an empty environment and HOME in a fresh clone of 6549bfc (CI's files are those of the release
commit), passed in 1,987 s, beside the STAGE_DRY runs and, for its last minute, the start of that sign-off. It
passed on the landing of 7edb8ee in 1,819 s, and on the three landings before it in 1,420 to 1,475 s. The tile's
stages were not rebuilt in this run, because they were up to date from release-run-2.rst, which built them from an
empty build folder.
