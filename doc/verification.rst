colonia-qrd verification
========================

The design is checked against the bit-exact reference model (model/qrd_model.py) by the self-checking top-level
testbench tb/colonia_qrd_tb.sv. tests/gen_cases.py writes each run's stimulus and expected result beats into
tests/cases/ from the model. The tile is tested where it stands, inside the top, by the same bench.

Testbench runs
--------------

============== ==============================================================================================
run            what it checks
============== ==============================================================================================
workload       262 pixels at full rate, every beat against the model, `FIGURE cycles_per_pixel` (960)
backpressure   long and short stalls of `m_axis_res_tready`, the queue filling and stalling the input
stalls         random `tvalid` gaps inside and between pixels
core_reset     a core reset alone at 8 cycles in the middle of a pixel, a beat in the first cycle after it
apb_reset      an APB reset alone at 4 cycles in mid-traffic, an access in the first cycle after it
both_resets    both resets together at their minimum lengths, started at 16 points of a commit transfer
commit         tau and the whole signature rewritten and committed mid-stream, one switch under whole sets
commit_reset   a COMMIT (0x1, then 0x3) waiting behind a transfer and held through a minimum APB reset ends
               without an error and commits nothing, and the results follow the set that the core kept
restart        COMMIT with start mid-stream, index and warm state restarting
framing        misplaced and missing `tlast`, STATUS.framing read and cleared
fault          faults on three consecutive pixels (one a context), degraded after them, a turned
               pre-rotation (n = 1), dropped pixels with the window full, a restart clearing the flags
registers      reset values and access types of every register, unmapped addresses; a scene whose w.w
               field moves by one unit for a low bit of the forward substitution
============== ==============================================================================================

The RTL holds its own assertions (register-file overrun and empty reads, the broadcast hop of 3 cycles, the bank
read of 5 cycles, command and broadcast collisions, the result queue's overflow and its occupancy count against
the entries it holds, and the multiplier queue's head payload against the payload that a select of the whole
head would load), which run in every bench run and in the tile unit test. They wait until the reset has acted, so
they hold from any start state. The payload assertion was seen to fire in the tile unit test when its enable
dropped the last-operation term.

Other checks
------------

- model/tests: the arithmetic against double precision (downdate ratios from -0.99999 to 0.99999, reciprocal
  precision, full-scale pixels, factor against the window covariance).
- model/schedule.py: the schedule replay for N = 40 to 52.
- tests/unit/lane, mult, tile, top: unit benches of the lane and multiplier (every operation against the
  model), the tile at N = 40, 48 and 52 (bank images, sums and issue cycles against the model and the replay),
  and the top with a simplified tile.
- tests/xcheck/run.sh: a four-state Icarus run in which no control output is unknown after reset.

Mutants
-------

Sign-off's mutant draw passes its bars at both levels. The survivors, and why none of them shows at the ports:

============ ======================================================== =============================================
level, no.   mutant                                                   reason
============ ======================================================== =============================================
top 30       window macro 0 writes on every access                    the read cycle writes the address and data
                                                                      that the next cycle's write writes again
top 90       multiplier queue order in tile 7                         older work is always done 4 cycles before a
                                                                      next-column row arrives (schedule replay)
top 96       framing pulse 30 cycles instead of 32                    still longer than two APB cycles; the manual
                                                                      gives no latency for STATUS.framing
top 100      every command decoded as a step in tile 6                only INIT is affected, which adds a read of a
                                                                      row that is read again before use
top 101      one register-file word's gate ignores the reset          the word has no reset and is written at every
                                                                      LOAD before it is read
top 107      next-column priority in tile 1                           the replay without the priority passes with
                                                                      5 cycles of slack
top 108      downdated row written to both parities                   the other parity's word has been used 21 or
                                                                      more cycles earlier
tile 16      the multiplier FIFO's first entry never written          the multiplier FIFO is never occupied at N = 48
tile 23      one bit of the lane priority inverted                    issue order only, absorbed by schedule slack
tile 106     downdated row written on every lane write                as top 108
============ ======================================================== =============================================

Coverage
--------

Sign-off measured 99.0% of lines and 98.1% of branches at the top, and 98.3% and 97.2% in the tile (release
1.0's sign-off of both levels, as in the whole runs of the tile at commit 554ad63 and of the top at 35b089e and
e13fb24; at 008db76 they read 99.3% and 98.2% at
the top, 98.9% and 97.4% in the tile).
Not reached in the reports of 008db76 (those of e13fb24 have not been read item by item):
the gain saturation (unreachable for operands in range), the multiplier's default operation, queue branches that
the fixed schedule never takes at N = 48, the test-mode bypass of the reset synchronizer, and the bank port's
reset counter, which runs on a gated clock.

Gate level and layout
---------------------

Sign-off's whole run of the routed tile passed its gate-level simulation (every tile run on the synthesized
and the routed netlist, from three random starts and from all ones), the equivalence of the routed netlist with
the synthesized one and with the RTL (scan_en held at 0, scan outputs not compared), structure, crossings, DRC on
the windows it drew, and LVS by tracing the GDS's metal to the cells' pins (runs/qrd_tile-signoff.txt). The same checks passed again
on the tile after its ECO, and at the top on its routed layout with the tiles' views (runs/signoff-excerpts.txt).

`make scan-shift` simulates each level's final netlist in Verilator with the chains shifting, and compares every
scan output with the pattern shifted in, delayed by the chain's length and inverted where the chain inverts. Its
chain trace fails on a net with two drivers, and so it found the synthesis buffers that drove nets named after
the scan outputs, which the flow now removes at hand-off. `make scan-shift-negative` cuts chains in copies of the
netlists and passes only when each copy fails. On the routed tile both chains of 5,687 flops shift without a
mismatch, and a four-state Icarus shift of the tile found no unknown output. After the tile's ECO, both tile
chains and all 19 chains of the routed top with the ECO'd tile's netlist shift without a mismatch.

`make flat-timing` times the whole block flat in OpenSTA from sign-off's netlists and parasitics of both levels,
at SS and FF in both modes, and reports the broadcast hop and the bank read to the lane apart, stage by stage in
every tile copy. It fails on any negative slack at any corner and mode, of all paths or of either fixed-latency
path, and on a missing input or an incomplete report. `make flat-timing-negative` shows it failing without a
tile's parasitics, with a path group that selects nothing, and on a met report given one negative slack.

`make check-supply` counts, in a placed level's database, every supply and ground pin of every instance
(standard cells, taps, SRAMs and tiles) that is on no net, on a signal net or on the supply of the other
polarity, by cell and pin. It fails on any such pin, on a database with no instance or no supply pin, and on a cell
without both a power and a ground pin. CI runs it on the placed tile after the floorplan check.
`make check-supply-negative` connects a copy of the placed tile by the database's own global connection rules,
on which the check must pass, and then cuts four supply pins of that copy (a tap cell's VDD and a cell's VSS left
on no net, a VDD moved to a signal net and a VSS moved to VDD), on which it must fail and name each of them.

Every stage that adds cells after the power grid (global placement's timing repair, placement's port buffers and
repair, the clock tree and its repair, global route, the detailed route's fill, the ECO) connects their supply
pins by the database's own rules before it saves its database, releasing the scan-enable tree's dont_touch
buffers for the connection. `make layout-checks` runs the check on both levels' final databases as well
(runs/supply-check.rst).

Band count 52
-------------

`make -C tb sim-bands` builds the bench with the whole block at N = 52 (the define `BENCH_BANDS` sets the bench's
band count and the block's `BANDS`) and runs the workload on tests/cases/bands52, which tests/gen_bands_case.py
writes from the reference model. The stream holds 264 pixels, so the last 8 results are the first with a downdate
and read all seven window macros. Every result beat is compared with the model bit for bit, as at N = 48.
`make -C tb sim-bands-negative` gives the model d0 + 1 and passes only when the run fails. The build takes about
60 s on 3 threads, and a run through all 264 results 43 s.

The frozen RTL fails this run from its first result. colonia_qrd instantiates qrd_tile without passing `BANDS`,
so its tiles keep the default of 48 rows and six column slots. The 20 results that the bench reports are exactly
the model's at N = 48 on bands 0 to 47. The tile is also hardened at its default, so a block at N = 52 needs the
parameter on the tile instance and a tile built at 52. A copy of the RTL with `.BANDS(BANDS)` on that instance
alone passes.

=========================================== ======= ===============================================
build and case                              result  detail
=========================================== ======= ===============================================
frozen RTL                                  fail    results 0 to 19 differ, the bench stops at 20
copy with the tile's `BANDS`                pass    264 of 264 equal, 960 cycles a pixel
copy, model given d0 + 1 (negative run)     fail    results 132 and 134 differ
copy, last expected beat with one bit off   fail    result 263 differs
=========================================== ======= ===============================================

The same generator at N = 48 passes on the N = 48 bench (264 results), and the eleven runs at N = 48 print the
same lines as before the define was added.
