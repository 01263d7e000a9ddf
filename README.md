# colonia-qrd

colonia-qrd is the sliding-window QR background and ACE target detector of an Earth-observation payload
processor. It keeps the QR factor of the covariance of the last 256 pixels (48 bands of 16 bits), updates it by
Givens rotations and downdates it by hyperbolic rotations for every pixel, whitens the pixel and the target
signature by forward substitution, and reports (w.z)^2 >= tau (w.w)(z.z) on a 64-bit AXI4-Stream beat. It is
built in ASAP7 for a 976 ps clock as eight copies of the hardened rotation tile `qrd_tile` and the top
`colonia_qrd` with 14 SRAMs, and takes one pixel every 960 cycles.

![placed top](runs/colonia_qrd_placed.png)

The placed top of the sixth route (`make images`): the eight tiles, the 14 SRAMs in the spine (two bank SRAMs in
each column and a pair of window SRAMs in each of the first three), the reserved place of a seventh window SRAM
(dashed) and the placed cells, without the supply nets, M8 and M9.

The design is **not signed off**. The tile's latest whole sign-off run is this session's, on the final
database of commit 7fb0133 (runs/qrd_tile-eco-second.rst): SIGNOFF FAIL, with hold (+10.8 ps), the grid, drc,
lvs, IR, power and every function check passing, and setup and slew missing, worst at the tile's ports. Its
slack check also failed on a pending hold row with no miss left under it, which has since been removed. The top's latest whole
sign-off run is still that of commit 008db76 (runs/colonia_qrd-route-4.rst, SIGNOFF FAIL); its sixth route
(runs/colonia_qrd-route-6.rst) read +5.8 ps setup and +5.9 ps hold on sign-off's parasitics of its detailed
route, against the tile's views before the tile's second ECO, and has not been signed off.

## Targets and results

| target (specification) | measured | where |
|---|---|---|
| one pixel per 1,000 cycles, sustained | 960 cycles a pixel | bench run workload, figure bench_cycles_per_pixel |
| results bit-exact against the model | all bench runs pass at both levels, every result beat compared; gate-level runs of the synthesized and routed netlists: see Status | sign-off bench and gatesim |
| core clock 976 ps at SS, setup uncertainty 30 ps, 5% OCV | tile -95.2 ps (67 endpoints, TNS -2.58 ns; outputs -157.7 ps), at 7fb0133; top -40.9 ps (19 endpoints) at 008db76, +5.8 ps at the sixth route's detailed route before its ECO | sign-off slack; open |
| hold at FF, uncertainty 8 ps | tile met at every corner (7fb0133); top -5.0 ps (3 endpoints) at 008db76, +5.9 ps at the sixth route's detailed route | sign-off slack; top open |
| SLVT at most 25% of cells | tile 3.98% (4,630 of 116,370 cells, second ECO), top 0% | ECO stage log, `make check-floorplan` |
| tile starting utilization 58% | 58.0% at floorplan | `make check-floorplan` |
| channels between tiles at most 10 um | 8.64 um | `make check-floorplan` |
| no top-level wire on reserved M7 tracks | 0 shapes on 3,717 tracks of the routed top, after its route and after its ECO route | `make reserved-tracks`, run by `make route-top` |
| broadcast at most 3 cycles, bank read at most 5 | 3 and 5 by construction, asserted in every bench run; flat at SS func: broadcast hop into the top -46.5 ps (tile 0), out of the top +11.7 ps, bank-read stages met (+429.1 ps setup, +38.3 ps hold) | `make flat-timing` (build/flat) |
| static IR drop 3% (1% tile, 2% top) | sign-off ir passes on the tile at 7fb0133 and on the top at 008db76 (power and drop of the SRAMs and tiles at the top are estimates) | sign-off ir |
| port budgets 390 / 490 ps, APB 4.5 ns | in the SDC; sign-off's sdc check passes at both levels | sign-off sdc |
| tile about 90,000 cells (limit 180,000; corrected from 25,000, specification, section Cell counts and band count) | 88,648 synthesized; sign-off size passes at 7fb0133 | sign-off size |
| top about 18,000 cells and 14 SRAMs | sign-off size passes (tile cells not counted), 14 SRAMs | sign-off size |
| block about 2:1 | 713.7 x 358.0 um (1.99:1); tile 171.1 x 126.6 um | floorplan |
| die area at most 21,663 um2 (tile) and 255,506 um2 (block), the outline frozen with the RTL | 21,662.8 um2 and 255,506 um2, fixed numbers in flow/outline.tcl; the top's floorplan stops on another outline | floorplan logs; sign-off goals at 008db76 (block) |

RTL freeze: the RTL is frozen at commit fbb1dd2, with the outline of a tile of 171.072 x 126.630 um (its cell
area at 58%) and a block of 713.664 x 358.020 um (four tiles and three 8.64 um channels across, two tiles and the
100.44 um spine down). A later RTL change needs a reason from a report, a review or a failing test. Four changes
have been made since, with their reasons in the specification, section RTL freeze: the reduction tree's first
level adds the two tiles of a column (commit f79aad7); the tiles take the block's band count only in a build at
another count (define QRD_TILE_BANDS, commit e8743dc), which the comparison at N = 52 needs and the tile's
sign-off design check allows; and the result queue's occupancy counter takes the pop from a register (commit
f52eeb7), which took the result port off the top's worst paths.

## Status

Closed: the specification, interface manual and review table; the bit-exact reference model with its schedule
replay (N = 40 to 52); the full RTL at N = 48; the self-checking testbench passing at both levels; sign-off's
coverage and mutant bars at both levels; the four-state reset check; both levels' clock trees, routes (0 router
markers) and GDS; at the tile, in the whole sign-off run of 7fb0133, hold at every corner, the grid, IR, drc,
lvs, equivalence, the gate-level runs and crossings; post-route ECO stages at both levels on sign-off's own
parasitics; the scan shift simulation of both final netlists at 008db76 (2 tile chains, and the top's 19 with
the tiles); 0 top-level shapes on the reserved M7 tracks (fourth route, fifth route's first detailed route,
sixth route); the top's grid via stacks clear of the four rules that its drc had found (sign-off's drc of the
fifth route's first route); the floorplan check; the whole block compared with the model at N = 52
(`make -C tb sim-bands`, 264 of 264 results). Figures in this README come from the tile's sign-off at commit
7fb0133 and the top's at 008db76, unless a record is named.

Open:

- Tile setup and slew: -95.2 ps (67 endpoints) at SS, outputs -157.7 ps, slew up to 622 ps on 72 pins, the
  worst on nets that the second ECO's route detoured at the north port edge (net34445 from 4.2 to 32.5 fF
  between two cells 13 um apart). Each ECO route so far has routed every net again, and each cost the
  timing that its ECO had repaired (-26.6 ps and -99.6 ps of setup from the ECO's last reading). The ECOs
  themselves had kept no wires until this session, because `pin_access` inside the incremental global route
  clears every wire; with that fixed, the route from kept wires did not converge (26,000 markers in its first
  iteration, with or without the decaps that the ECO places beside kept wires), and the cause is not found
  (runs/qrd_tile-eco-second.rst). Before the second ECO, sign-off read
  -26.5 ps and hold -20.9 ps at FF.
- The top has had no whole sign-off run since 008db76 (setup -40.9 ps, hold -5.0 ps). Its sixth route read
  +5.8 ps and +5.9 ps on sign-off's parasitics of its detailed route with the placement plan, on the tile's
  views before the tile's second ECO; its ECO route did not run (runs/colonia_qrd-route-6.rst).
- The flow's own final reports extract with the platform's OpenRCX rules, which give about half of sign-off's
  wire capacitance, so they read the routed tile about 150 ps better than sign-off does on the same database.
  The timer agrees with sign-off to the picosecond on sign-off's parasitics (runs/parasitics-agreement.rst).
- The rebuilt tile placed at -49.9 ps against -18.6 ps before: the flat synthesis mapped the lane's
  prerotation stage (the 37-bit sum, its leading-one count and the length difference) 20 cells deep, a path
  the RTL change does not touch.
- The tile's scan enable is its own tree of 581 buffers built at the tree stage and held dont_touch, and no
  scan-enable pin is over the slew limit in the tile's sign-off at 7fb0133. One pin of the top read 330.6 ps
  at 008db76.
- Clocks at the top at 008db76: clock-pin slew 79.1 ps at TT on 10 APB register clock pins, and port skew
  60.3 ps at SS on 8 of the feeder's port registers. The placement plan puts the APB registers and the pixel
  port registers beside their ports, bounds the APB leaves to 30 um, and gives the pixel registers a leaf of
  their own (runs/colonia_qrd-hop-plan.rst); sign-off has not read it yet.
- DRC at the top: the fourth route's grid markers (V6.S.1-2-3, M6.W.2, M6.W.3, V7.M7.EN.1) are gone in
  sign-off's drc of the fifth route's first detailed route with the new via stacks; the other checks of that
  run did not run, and the static IR drop with the new stacks is an estimate (about 0.65% against 2%,
  runs/colonia_qrd-grid-stacks.rst).
- Flat timing of the 008db76 build (runs/flat-timing.txt), at SS in mode func: setup -71.3 ps inside every
  tile and -46.5 ps at the top (the broadcast hop from tile 0), the worst path across a tile edge -58.6 ps;
  at FF hold -17.5 ps inside every tile and -5.0 ps at the top. It has not run on the databases since.
- The hand-off views of both levels are built by `make views`; their Liberty models fail `make check-views`,
  optimistic by 15 to 56 ps in setup and hold at SS because the model writer leaves the 5% OCV derate out
  (runs/views-check.rst). The tile's views now leave out the SDC's output load and carry the chains' setup
  arcs at `scan_in`, as the top's do; `make check-views` has not run on them.
- The broadcast hop's nets cannot be held to M6 and M7: the router gives a layer range only to clock nets.
- The tile's `test_mode` input has no load: its clock gates open on `scan_en`. The interface manual says so;
  the tile's SDC comments still say that test_mode opens them.
- The factor drifts from the window covariance about linearly (3.6e-6 a pixel in the whitened metric), so
  software must restart every 4,096 pixels. The worst-case bound derived in the specification (section Drift
  bound) is about 9,000 times the measured drift and holds only under assumptions the design does not enforce,
  so the restart interval rests on the measurement (review row R15).
- The bench takes 135 to 170 s under sign-off, beyond its 40 s aim, because the workload and fault runs must
  each fill the 256-pixel window. CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit
  78e6b7f with an empty environment and HOME in 29 minutes beside the tile's ECO route (27 minutes at 408c4ea),
  against an aim of about 20.
  The grid stacks' deck test (`tests/grid/run.sh`, about 12 minutes) runs in `make checks`, not in CI.
- The whole block is compared with the model at N = 52 over 264 pixels (`make -C tb sim-bands`, 37 s of
  simulation); it is not part of `make ci`.

## Documents

- doc/specification.rst: the design, its arithmetic, schedule, sizes and floorplan
- doc/interface.rst: ports, registers, result format, resets, ordering rules
- doc/integration.rst: notes for the SoC integration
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the tile through global placement, the top's synthesis, sign-off's early checks on both levels, and the floorplan check |
| `make place-tile`, `make place-top` | synthesis, floorplan, scan, power grid and placement of a level, each stage saved as a database under build/flow/ |
| `make route-tile`, `make views-tile`, `make route-top` | clock tree, repair, global and detailed route, fill, GDS and timing reports of a level; the tile's hand-off views |
| `make signoff` | rebuilds every stage that is out of date from the committed files, then `signoff run` on the tile and then the top |
| `make checks` | the own checks on the routed levels: floorplan, reserved tracks, scan shift, flat timing, four-state reset |
| `make scan-shift`, `make flat-timing` | the scan shift simulation of both final netlists, and flat timing of the whole block from sign-off's netlists and parasitics |
| `make -C tb all` | every run of the top-level testbench, with times |
| `make model` | the reference model's tests and the schedule replay for N = 40 to 52 |
| `tests/xcheck/run.sh` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make views`, `make views-top`, `make check-views` | the hand-off views of both levels, and their Liberty held to each level's layout |
| `make images` | the layout pictures of the run records, without the supply nets, M8 and M9 |
| `tests/grid/run.sh` | the grid's via stacks on a test die against the flow's KLayout deck, failing on the fourth route's stacks |

build/ is a folder of results that the commands above fill from the committed files.
