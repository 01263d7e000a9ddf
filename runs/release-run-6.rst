Sixth release run: the fifth run's build folder carried on
==========================================================

`make signoff SIGNOFF_FLAGS=--release` ran again at 29c7fe5, whose stage inputs are those of 68455f7, in a fresh
clone on the build folder of the fifth release run (release-run-5.rst), from 16:50 on 2026-12-28. Every stage that
run had finished was reused by its digest; the top went on from its ECO.

Tile
----

Its stages were all up to date. Its sign-off under the release bars ran beside the top's last stages and passed in
88 minutes with the figures of the fifth run:

.. code-block:: text

   SIGNOFF PASS qrd_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Setup at SS +10.1 ps, hold at FF +4.0 ps, 23.88 mW, IR drop 0.090%, clock slew 58.8 ps, port skew 28.8 ps, cell
area 14,759 um2.

Top
---

=================================== ====================================================== ==========
stage                               result                                                 run time
=================================== ====================================================== ==========
11_eco_route                        0 markers, peak 18.6 GB; 0 shapes on reserved M7      2,968 s
swap input (sign-off parasitics)    setup at SS -0.0 ps, hold at FF +16.1 ps               97 s
port guard                          worst port register 15.9 ps off the mean (limit 43.8)  77 s
12_vt_swap                          one round: setup at SS +10.2 ps; 19 SLVT cells         241 s
final                                                                                      20 s
=================================== ====================================================== ==========

The top's sign-off under the release bars on that final database failed two checks and passed the other 28:

.. code-block:: text

   SIGNOFF FAIL colonia_qrd (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults
   fail slew/func/FF: 8 pins over; worst u_registers.u_commit_gate.u_icg_split82/SE 0.3288 ns (at most 0.32)
   fail excepted_endpoints: 8294, recorded as 8292 (within 0.02)

Its figures: setup at SS +10.0 ps, hold at FF +16.1 ps, 287.1 mW (estimate), cell area 6,376.7 um2, wire length
775,170 um, 29,540 synthesized cells.

- Slew. The scan-enable net of the commit gate's 84 clones (net11545) is driven by a BUFx24 SLVT, the kit's
  strongest buffer, from one corner of the clones' 50 x 30 um spread, and its eight farthest sinks read up to
  328.8 ps at FF against 320 ps. The ECO repairs slew on sign-off's parasitics of the route before it, and its own
  route then takes every net afresh, so this net's new route was never judged by a repair; the threshold swap,
  which reads the new route, has no stronger flavour to give. Commit 0ecc91a adds a slew repair after the swap
  (flow/colonia_qrd/slew_eco.tcl): the far half of such a net's sinks gets a copy of its driver.
- Record. The count of endpoints under exceptions was 8,294 against the recorded 8,292, and the timed
  endpoints 30,942 against 30,938 (within 2%); the record dates from release 1.0's RTL, and the RTL has changed
  since by the APB register mend. Both counts were renewed from this final database with
  `signoff run signoff/colonia_qrd.toml --only constrained,exceptions --record` (runs/signoff.csv). The slew
  repair below adds no endpoint and no exception.

A record run with `--only placement,routing,power --record`, made while the tile's sign-off was emptying its own
folder, read the top's power as 96.0 mW: without the tile's report the tiles count only their Liberty leakage. Its
figures were not kept. The run's other figures lay within 2% of the record, so they were left as they were.

Slew repair
-----------

The slew repair stage (13_slew_eco, 359 s) split net11545 at 0ecc91a: 40 of its 79 sinks went to a copy of the
BUFx24 placed 52.1 um from the driver, 3.2 um from its starting place among the far sinks. The incremental global
route took the wires off the two changed nets and off 7 more about the new cell. Its route (13_slew_route, along
the kept wires) ran 4,288 s and ended with 78 router markers: 76 metal spacing, most on M1 and M2 between clock
nets and the supply rails far from the change, and 2 shorts on M2 by the changed nets (net11545 against a leaf of
apb_clk, and a scan net against the new net). The router stopped with DRT-1231 (a scan-in pin of
u_registers.committed_signature[109] without an access point) in its third iteration, took that net's wires off
and ran again; it reached 78 markers and stopped improving. The stage's whole global route had saved guides for
every net, so the router took every net's guides again (about 370,000 wires in track assignment).

A trial on a copy of the slew repair's database, with the guides taken off every net that keeps its wires,
gave the router the 10 changed nets alone (512 wires in track assignment) and still read 62 markers after a tenth
of its first iteration, so the spacing markers on the clock nets are the router's reading of the kept wires, not
of the change. No sign-off has read either database. The top at 0ecc91a is not signed off.

The split moved into the ECO
----------------------------

On the routed database (sign-off's parasitics of 9_named), net11545 read 240 ps at worst, under the ECO's slew
repair margin (320 ps less 20%), and 328.8 ps after the ECO's route of every net: that route can lengthen a net, and
at the kit's strongest buffer no resize is left. Eight data nets driven by a BUFx24 read between 218 and 266 ps
there, five of them over 224 ps, and two more were over the limit. Commit a43798e has the ECO split each data net
of a BUFx24 whose sinks read over 70% of the limit (224 ps), the far half of its sinks on a copy of the driver,
before the ECO's repairs, so that its route of every net routes the new nets too.

The top's flow then ran again from its ECO in the same build folder (`make route-top`, from 20:45). The ECO split
seven nets (net11545 40 of 79 sinks, 52.1 um away; the others 10 to 39 sinks, 23.7 to 52.8 um away, and a long-wire
net 5 of its 9 sinks, 468.1 um away) and ended its rounds at +10.4 ps at SS and +18.8 ps at FF on sign-off's parasitics of
kept wires and global route for changed nets, the readings of the fifth run, in 895 s.

Its route of every net (11_eco_route) ended with 0 router markers in 3,609 s (peak 18.6 GB), with 0 shapes on
the reserved M7 tracks, and the port guard read the worst port register 13.9 ps off the mean arrival (limit
43.8 ps). On sign-off's parasitics of that route, before the threshold swap, setup at SS read -1.6 ps (TNS
-1.8 ps), hold at FF +18.5 ps, and two drivers were over the slew limit (346.0 and 339.6 ps), both with an SLVT
flavour to take. The swap's one round gave +10.6 ps at SS, its slew pass swapped those 2 drivers to
SLVT, and its report of slew violators after them is empty. Its report on the swapped database, on the same
parasitics, reads +10.6 ps at SS and +18.5 ps at FF with no slew, capacitance or fanout violator; 18 cells are SLVT
(0.04%). The final database was being written when this record was; the top's sign-off on it has not run.
