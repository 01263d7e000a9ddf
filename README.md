# colonia-qrd

colonia-qrd is the sliding-window QR background and ACE target detector of an Earth-observation payload
processor. It keeps the QR factor of the covariance of the last 256 pixels (48 bands of 16 bits), updates it by
Givens rotations and downdates it by hyperbolic rotations for every pixel, whitens the pixel and the target
signature by forward substitution, and reports (w.z)^2 >= tau (w.w)(z.z) on a 64-bit AXI4-Stream beat. It is
built in ASAP7 for a 976 ps clock as eight copies of the hardened rotation tile `qrd_tile` and the top
`colonia_qrd` with 14 SRAMs, and takes one pixel every 960 cycles.

![placed top](runs/colonia_qrd_placed.png)

The placed top of release 1.0 (`make images`): the eight tiles, the 14 SRAMs in the spine (two bank SRAMs in each
column and a pair of window SRAMs in each of the first three), the reserved place of a seventh window SRAM (dashed)
and the placed cells, without the supply nets, M8 and M9.

**Release 1.0 is not yet declared, and the top with the APB register mend is not signed off.** The RTL carries
the mend of the APB register block (design review row R6): a COMMIT that is on the bus while the APB reset is
asserted is answered when the reset is released and commits nothing. The last layout of both levels signed off
together is release 1.0's run at commit 7edb8ee, whose RTL lacks that mend; the top's figures below, in the
integration notes and in the release note are that run's. With the mend, the tile is signed off under the release
bars (**SIGNOFF PASS**, 28 checks), last at e513f36 in a run of `make signoff SIGNOFF_FLAGS=--release` from an
empty build folder (runs/release-run-7.rst). The top's last sign-off with the mend, at 29c7fe5, failed on the slew
of one scan-enable net (328.8 ps at FF against 320 ps, listed in signoff/pending). Since a43798e the top's ECO
splits such nets; the top built at e513f36 reads no slew violator on sign-off's parasitics at its threshold swap,
and its sign-off under the release bars at e513f36 passed (**SIGNOFF PASS colonia_qrd: 30 passed**,
runs/release-run-7.rst). Flat timing and the hand-off views' check of that layout had not finished at this
commit, and the figures in the table below are still release 1.0's.

## Targets and results

Figures from release 1.0's run at commit 7edb8ee (runs/release-1.0.rst), the tile's again from its sign-off at
ce92b47 (runs/release-run-4.rst). The SRAMs have one Liberty view, typical, which sign-off and flat timing read at
every corner, so a figure whose worst path starts or ends at an SRAM pin is an estimate, and so marked. The worst
paths of the top's sign-off at 7edb8ee were not kept by endpoint, so its slacks are not known to be free of the
SRAM view.

| target (specification) | measured | where |
|---|---|---|
| one pixel per 1,000 cycles, sustained | 960 cycles a pixel | bench run workload, figure bench_cycles_per_pixel |
| results bit-exact against the model | every bench run passes at both levels, each result beat compared; gate-level runs of the synthesized and routed netlists pass at both levels, from three random starts and from all ones | sign-off bench and gatesim |
| core clock 976 ps at SS, setup uncertainty 30 ps, 5% OCV | tile +10.1 ps; top +15.3 ps (TT +134.3 ps); flat +7.8 ps | sign-off slack; `make flat-timing` (runs/flat-timing.txt) |
| hold at FF, uncertainty 8 ps | tile +3.0 ps; top +14.0 ps (TT +25.2 ps); flat +2.3 ps at FF, in the tile, and +6.1 ps across the tile's edge (estimate: bank write data into an SRAM) | sign-off slack; `make flat-timing` |
| port skew at most 5% of the period | top 31.1 ps at SS against 48.8 ps | sign-off clocks |
| clock-pin slew at most 60 ps | tile 59.4 ps, top 40.5 ps (TT, both modes) | sign-off clocks |
| SLVT at most 25% of cells | tile 3.25% (3,744 of 115,356 cells), top 6 of 49,012 cells | threshold-swap stage logs |
| tile starting utilization 58% | 58.0% at floorplan | `make check-floorplan` |
| channels between tiles at most 10 um | 8.64 um | `make check-floorplan` |
| no top-level wire on reserved M7 tracks | 0 shapes on 3,717 tracks after the route, the ECO's route and in the final top, and 0 tracks blocked in its abstract | `make reserved-tracks` in `make route-top` and `make signoff`; `make views-top` |
| broadcast at most 3 cycles, bank read at most 5 | 3 and 5 by construction, asserted in every bench run; flat at SS in mode func: broadcast out of the tiles +113.7 ps, into the tiles +87.5 ps, bank read stages +436.8 ps or more (the stages into and out of the SRAMs +550.0 and +620.2 ps, estimates); hold at FF: broadcast +69.7 ps, bank read +10.9 ps (estimate: a bank's address pin) | `make flat-timing` in `make signoff` (runs/flat-timing.txt) |
| static IR drop 3% (1% tile, 2% top) | tile 0.091%; top 0.729% with each tile at its own run's 23.88 mW; the SRAMs' power and drop are estimates | sign-off ir |
| power under the sustained workload | tile 23.88 mW, block 286.9 mW at TT (estimate: SRAMs' abstract figures) | sign-off power |
| port budgets 390 / 490 ps, APB 4.5 ns | in the SDC; sign-off's sdc check passes at both levels | sign-off sdc |
| tile about 90,000 cells (limit 180,000; corrected from 25,000, specification, section Cell counts and band count) | 88,648 synthesized; sign-off size passes | sign-off size |
| top about 18,000 cells and 14 SRAMs | 27,884 cells (tile cells, buffers and ties not counted; at most 54,000), 14 SRAMs | sign-off size |
| block about 2:1 | 713.7 x 358.0 um (1.99:1); tile 171.1 x 126.6 um | floorplan |
| die area at most 21,663 um2 (tile) and 255,506 um2 (block), the outline frozen with the RTL | 21,662.8 um2 and 255,506 um2, fixed numbers in flow/outline.tcl; the top's floorplan stops on another outline | floorplan logs; sign-off goals |

RTL freeze: the RTL is frozen at commit fbb1dd2, with the outline of a tile of 171.072 x 126.630 um (its cell
area at 58%) and a block of 713.664 x 358.020 um (four tiles and three 8.64 um channels across, two tiles and the
100.44 um spine down). A later RTL change needs a reason from a report, a review or a failing test. Four changes
have been made since, with their reasons in the specification, section RTL freeze: the reduction tree's first
level adds the two tiles of a column (commit f79aad7); the tiles take the block's band count only in a build at
another count (define QRD_TILE_BANDS, commit e8743dc), which the comparison at N = 52 needs and the tile's
sign-off design check allows; and the result queue's occupancy counter takes the pop from a register (commit
f52eeb7), which took the result port off the top's worst paths.

## Status

Closed at 7edb8ee, the last layout of both levels signed off together: the specification, interface manual and
review table; the bit-exact reference model with its schedule replay (N = 40 to 52); the full RTL at N = 48; the
self-checking testbench passing at both levels; sign-off's coverage and mutant bars at both levels; both levels'
whole sign-off under the release bars from a clean checkout at 7edb8ee (above); the own checks on the same final
databases, namely flat timing across the hierarchy at SS and FF in both modes, scan shift through every chain of
both levels (SCAN PASS), 0 top-level shapes on the 3,717 reserved M7 tracks, the floorplan check of both levels,
the four-state check (XCHECK PASS) and the grid stacks' deck test; the hand-off views of both levels by `make
views`, with `make check-views` ending as listed below and `make check-views-negative` passing; the integration
notes and the release note. Closed on the RTL with the APB register mend: its bench run commit_reset (which fails
on the earlier RTL), flat timing failing on any negative slack, the supply check, which CI runs, and the tile's
sign-off under the release bars, last at e513f36 on a tile built from an empty build folder (+10.1 ps at SS,
+4.0 ps at FF, runs/release-run-7.rst).

Open, and the known limits:

- The top with the APB register mend signed off at e513f36; before that, its sign-off, under the release bars at 29c7fe5,
  passed 28 checks and failed two: the slew of the scan-enable net of the commit gate's clones, driven by the
  kit's strongest buffer (328.8 ps at FF against 320 ps on 8 sinks, signoff/pending), and the record's count of
  endpoints under exceptions, renewed since (runs/release-run-6.rst). Since a43798e the top's ECO splits each data
  net of that buffer whose sinks read over 70% of the slew limit ahead of its route of every net; the top built
  with it at e513f36 has 0 router markers and no slew, capacitance or fanout violator on sign-off's parasitics at
  its threshold swap, and its sign-off under the release bars passed there; flat timing had not finished at this commit
  (runs/release-run-7.rst). The hand-off views of a layout with the mend have not been built.
- flow/colonia_qrd/slew_eco.tcl, a slew repair stage after the threshold swap that the flow no longer runs, stays
  in the tree outside the build and CI; it ran at 0ecc91a (runs/release-run-6.rst).
- The whole `make signoff` from an empty build folder takes about 7 h on an idle machine: the tile 2 h 30 min to
  its final database, its sign-off 1 h 28 min beside the top's build, the top about 2 h 45 min, its sign-off
  about 1 h 20 min and flat timing about 30 min (runs/release-run-7.rst).
- The models' earliest clock to output is their latest, because a model has one arc a pin: a parent reads hold on
  a level's outputs up to 15.4 ps late in the tile and 39.7 ps in the top at SS. Hold across the tile's edge is
  judged by flat timing, and the integration notes give the chip the margins to keep. `make check-views` fails
  on that arc and, in the top, on `rst_n`, `apb_rst_n` and `scan_en` where it reaches the APB registers. Those
  paths are bounded by `set_max_delay -ignore_clock_latency`, which no model arc can hold, so the chip must
  constrain them as the block's SDC does (runs/views-check.rst).
- Every stage that adds cells connects their supply pins before it saves its database, and CI fails on any
  supply pin of the placed tile on no net (`make check-supply`). The tile signed off at e513f36 carries that
  connection; the layout of both levels signed off at 7edb8ee was built before it, so its placed, routed and ECO
  databases have supply pins on no net, and its final databases have none (runs/supply-check.rst).
- Hold margins are thin inside the tile: +4.0 ps at FF in its sign-off at e513f36 (+3.0 ps at 7edb8ee) and +2.3 ps
  in flat timing at 7edb8ee.
- The top's ECO repairs hold 30 ps over the SDC's at every endpoint, because its route of every net took 10 to
  16 ps of hold on a few paths. That buffered 5,078 endpoints and added 5,592 BUFx2, 7% of the top's cell area
  (runs/release-run-2.rst). A margin set endpoint by endpoint would cost less.
- In the layout of 7edb8ee, bit 18 of the pixel and result words is left out of the clock-tree stage's list of port
  registers, so its registers are not on the pixel leaf and set the block's port skew (31.1 ps at SS).
- The flow's own final reports extract with the platform's OpenRCX rules, which give about half of sign-off's
  wire capacitance, so they read the routed levels far better than sign-off does on the same database. The
  ECO stages and the threshold swap time on sign-off's own SPEF, with which the timer agrees to the
  picosecond (runs/parasitics-agreement.rst).
- The broadcast hop's nets cannot be held to M6 and M7: the router gives a layer range only to clock nets.
- The factor drifts from the window covariance about linearly (3.7e-6 a pixel in the whitened metric), so
  software must restart every 4,096 pixels. The worst-case bound derived in the specification (section Drift
  bound) is about 9,000 times the measured drift and holds only under assumptions the design does not enforce,
  so the restart interval rests on the measurement (review row R15).
- Nothing in the scheduler keeps a pixel from starting in the cycle of a start's restart pulse, where it would
  carry the old index and `warm` flag. By the scheduler's fixed timing (read from the RTL, not simulated at each
  N) that pulse never falls on a slot boundary at N = 40 to 52, so the design depends on that timing for it.
- The top passes the mutant bar in control logic at its floor (14 of 20, 70%); the survivors and their reasons
  are in doc/verification.rst.
- The bench's runs take 146 s in the tile's sign-off and 185 s in the top's at 7edb8ee (246 s with the commit_reset run at 9047220, beside a detailed route), beyond their 40 s aim, because the workload and fault runs must
  each fill the 256-pixel window, and the mutant check, which repeats the bench for each mutant, is CI's longest
  step. CI (`.ci/run`, which calls `make ci`) passed in a fresh clone with an empty environment and HOME in 1,987 s
  (runs/release-1.0.rst), on the landing of 7edb8ee in 1,819 s, and on the three before it in 1,420 to 1,475 s,
  against an aim of about 20 minutes. Its longest step is the tile's placement (global placement 1,051 s and
  detailed placement 505 s beside the function checks), then the top's mutant check (1,407 s). The grid
  stacks' deck test (`tests/grid/run.sh`, about 12 minutes) runs in `make checks` and `make signoff`, not in CI.
- The whole block is compared with the model at N = 52 over 264 pixels (`make -C tb sim-bands`, 37 s of
  simulation); it is not part of `make ci`.

## Documents

- doc/specification.rst: the design, its arithmetic, schedule, sizes and floorplan
- doc/interface.rst: ports, registers, result format, resets, ordering rules
- doc/integration.rst: notes for the SoC integration
- doc/release.rst: the release note of release 1.0
- doc/design_review.rst: the cases that broke the plan and what covers each
- doc/verification.rst: the testbench runs, own checks, mutant survivors and coverage
- runs/README.rst: the table of flow runs and their records

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 with NumPy, and ImageMagick's `convert` for the
layout pictures. It uses the ASAP7 kit as
installed with the flow.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile through global placement, the top's synthesis, sign-off's early checks on both levels, and the tile's floorplan and supply checks |
| `make place-tile`, `make place-top` | synthesis, floorplan, scan, power grid and placement of a level, each stage saved as a database under build/flow/ |
| `make route-tile`, `make views-tile`, `make route-top` | clock tree, repair, global and detailed route, fill, GDS and timing reports of a level; the tile's hand-off views |
| `make signoff` | rebuilds every stage that is out of date from the committed files, signs the tile off beside the tile's models and the top's build, then signs off the top beside the own layout checks, and runs flat timing last; with `SIGNOFF_FLAGS=--release` both levels are signed off under the release bars |
| `make checks` | the own checks on the routed levels: floorplan, reserved tracks, scan shift, four-state reset, the grid stacks' deck test (`make layout-checks`), then flat timing |
| `make scan-shift`, `make flat-timing` | the scan shift simulation of both final netlists, and flat timing of the whole block from sign-off's netlists and parasitics |
| `make -C tb all` | every run of the top-level testbench, with times |
| `make model` | the reference model's tests and the schedule replay for N = 40 to 52 |
| `tests/xcheck/run.sh` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make check-supply`, `make check-supply-negative` | every supply and ground pin of the placed levels on its own supply net, and the check failing on a copy of the placed tile with four supply pins cut |
| `make views`, `make views-top`, `make check-views` | the hand-off views of both levels, and their Liberty held to each level's layout |
| `make images` | the layout pictures of the run records, without the supply nets, M8 and M9 |
| `tests/grid/run.sh` | the grid's via stacks on a test die against the flow's KLayout deck, failing on the fourth route's stacks |

build/ is a folder of results that the commands above fill from the committed files.
