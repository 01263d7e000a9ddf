# colonia-qrd

colonia-qrd is the sliding-window QR background and ACE target detector of an Earth-observation payload
processor. It keeps the QR factor of the covariance of the last 256 pixels (48 bands of 16 bits), updates it by
Givens rotations and downdates it by hyperbolic rotations for every pixel, whitens the pixel and the target
signature by forward substitution, and reports (w.z)^2 >= tau (w.w)(z.z) on a 64-bit AXI4-Stream beat. It is
built in ASAP7 for a 976 ps clock as eight copies of the hardened rotation tile `qrd_tile` and the top
`colonia_qrd` with 14 SRAMs, and takes one pixel every 960 cycles.

![placed top](runs/colonia_qrd_placed.png)

The placed top of the ninth route (`make images`): the eight tiles, the 14 SRAMs in the spine (two bank SRAMs in
each column and a pair of window SRAMs in each of the first three), the reserved place of a seventh window SRAM
(dashed) and the placed cells, without the supply nets, M8 and M9.

Both levels give **SIGNOFF PASS** in whole runs of the machine's `signoff` command on this build: the tile at
commit 03678f7 (27 checks, runs/qrd_tile-threshold-swap.rst) and the top at commit 71eef85 (29 checks, built on
the tile's corrected models, runs/colonia_qrd-route-9.rst). The project's own checks pass on the same databases,
flat timing across the hierarchy included. The design is **not released and not signed off from a clean
checkout**. In `make signoff SIGNOFF_FLAGS=--release` from a fresh clone at commit 582575e the tile passed under
the release bars with the same figures, and the top, whose floorplan came out different, failed the clocks check on
the skew at its port registers, 51.0 ps against 48.8 ps (runs/release-run-1.rst). Commit 0e68020 removes the
cause of the difference, and commits f4f4ef4 and 11bff7e balance the pixel stream's clock leaf again in the top's
ECO on sign-off's parasitics, stop the flow where a port register is over the limit less 5 ps, and set the ECO's
hold margin from what its route takes (runs/colonia_qrd-pixel-balance.rst). In the second release run, a fresh
clone at 11bff7e (runs/release-run-2.rst), the tile passed again under the release bars, and the top passed every
check of the design (setup +15.3 ps at SS, hold +14.0 ps at FF, port skew 31.1 ps, 286.9 mW, drop 0.729%, 0 drc
and router markers) but failed the record check: its cell area (6,315.9 um2) was 7% over the figure recorded in
runs/signoff.csv, because the ECO's 30 ps hold margin buffered 5,078 endpoints. The figure has been renewed from
that run's final database; a whole sign-off of both levels at the commit that holds it has not yet been run.

## Targets and results

| target (specification) | measured | where |
|---|---|---|
| one pixel per 1,000 cycles, sustained | 960 cycles a pixel | bench run workload, figure bench_cycles_per_pixel |
| results bit-exact against the model | all bench runs pass at both levels, every result beat compared; gate-level runs of the synthesized and routed netlists pass (tile 8 of 8, top 22 of 22) | sign-off bench and gatesim |
| core clock 976 ps at SS, setup uncertainty 30 ps, 5% OCV | tile +10.1 ps; top +14.5 ps (TT +120.6 ps); flat +7.8 ps | sign-off slack, tile at 03678f7, top at 71eef85; `make flat-timing` (runs/flat-timing.txt) |
| hold at FF, uncertainty 8 ps | tile +3.0 ps; top +9.5 ps; flat +2.3 ps at FF in mode func | sign-off slack; `make flat-timing` |
| SLVT at most 25% of cells | tile 3.25% (3,744 of 115,356 cells), top 7 of 43,431 cells | threshold-swap stage logs |
| tile starting utilization 58% | 58.0% at floorplan | `make check-floorplan` |
| channels between tiles at most 10 um | 8.64 um | `make check-floorplan` |
| no top-level wire on reserved M7 tracks | 0 shapes on 3,717 tracks of the ninth route's routed and ECO-routed top, and 0 tracks blocked in its abstract | `make reserved-tracks`, also run by `make route-top`; `make views-top` |
| broadcast at most 3 cycles, bank read at most 5 | 3 and 5 by construction, asserted in every bench run; flat at SS in mode func: broadcast out of the tiles +109.4 ps, into the tiles +133.0 ps, bank read stages +436.8 ps or more; hold at FF: broadcast +73.0 ps, bank read +12.3 ps | `make flat-timing` (runs/flat-timing.txt) |
| static IR drop 3% (1% tile, 2% top) | tile 0.09%; top 0.73% with each tile at its own run's 23.9 mW; the SRAMs' power and drop are estimates | sign-off ir |
| port budgets 390 / 490 ps, APB 4.5 ns | in the SDC; sign-off's sdc check passes at both levels | sign-off sdc |
| tile about 90,000 cells (limit 180,000; corrected from 25,000, specification, section Cell counts and band count) | 88,648 synthesized; sign-off size passes | sign-off size |
| top about 18,000 cells and 14 SRAMs | sign-off size passes (tile cells not counted), 14 SRAMs | sign-off size |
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

Closed: the specification, interface manual and review table; the bit-exact reference model with its schedule
replay (N = 40 to 52); the full RTL at N = 48; the self-checking testbench passing at both levels; sign-off's
coverage and mutant bars at both levels; the four-state reset check; both levels' clock trees, routes (0 router
markers) and GDS; the tile's whole sign-off (SIGNOFF PASS, 27 checks, at commit 03678f7, with the same figures as
its first passing run at 554ad63, runs/qrd_tile-threshold-swap.rst); the top's whole sign-off (SIGNOFF PASS, 29
checks, at commit 71eef85, runs/colonia_qrd-route-9.rst), with drc at 0 markers outside the rules that stock
blocks break too, clock-pin slew 39.8 ps, port skew 40.9 ps, the block's power 286.8 mW and its drop 0.73% with
each tile at its own run's 23.9 mW, coverage 99.0% of lines and 98.1% of branches, and the levels check on the
tile's own passing run. The own checks on the same final databases: flat timing across the hierarchy at SS and
FF in both modes (runs/flat-timing.txt), scan shift through every chain of both levels (SCAN PASS), 0 top-level
shapes on the 3,717 reserved M7 tracks, the floorplan check of both levels, the four-state check (XCHECK PASS)
and the grid stacks' deck test (`tests/grid/run.sh`). The hand-off views of both levels build by `make views`, which also ran in the release run's
fresh clone, where `make check-views` ended as listed below and `make check-views-negative` passed.

Flat timing had missed by 19.3 ps at SS on the eighth route, on operand paths into tile 3 that the top's
sign-off read as met. The tile's model held each input check as one value at an ideal input transition, and
without the tile's own derates, where the top's long wires bring 140 ps of transition. The models are now
written with checks as tables over the clock and the input transition and with the level's derates, and with
the clock transition as an index of the clock-to-output tables (runs/tile-models.rst). Through the new models
the eighth route read what flat timing read (-18.0 ps against -19.3 ps), and the top built on them closes at
both (runs/colonia_qrd-route-9.rst).

Open:

- Sign-off from a clean checkout. This build's figures come from a build folder in which every stage was rebuilt
  from committed files, with the tile's stages 2 to 8 taken from a trial build whose synthesis output was
  byte-identical (runs/qrd_tile-threshold-swap.rst). `make signoff SIGNOFF_FLAGS=--release` ran in a fresh clone
  with an empty build folder, made at commit 4edfaa2 and brought to 582575e at 15:50, before any of its steps had
  read a file that 582575e changes (runs/release-run-1.rst). Its tile stages came out byte-identical to this
  build's (final database, GDS, LEF and the three models), and the tile's sign-off under the release bars ended in
  SIGNOFF PASS with the same figures. The top's stages did not repeat. Its floorplan packed the planned
  port-register groups in the order of `lsort` on the database objects, which follows their memory addresses and
  so the process's environment. That top met setup (+14.6 ps at SS after its threshold swap) and hold (+1.2 ps at
  FF) in the flow's own timing on sign-off's SPEF, and its sign-off failed only the clocks check, on the skew of
  `clk` at the port registers (51.0 ps against 48.8 ps; the ninth route had 40.9 ps). The run's own checks passed,
  flat timing with +7.8 ps of setup at SS and +1.2 ps of hold at FF among them. The flow measures that skew
  only at the clock-tree stage. Commit 0e68020 orders the floorplan's groups and the clock-tree hook's leaves by
  name, after which three environments gave one floorplan. The top at 0e68020 is a new layout, and routed
  its pixel leaf read +63.1 to +67.0 ps about `clk`'s mean at SS on sign-off's parasitics: the leaf's chain of
  nine BUFx2 stages came out 22.9 ps a stage where the tree's stage had estimated 18.7. The ECO now takes whole
  stages out of that chain on sign-off's parasitics (three here), and a stage after its route stops the flow
  where a port register is over 43.8 ps from the mean. Routed so, sign-off's clocks check passed with 27.4 ps at
  SS, but hold at FF came out at -4.2 ps after the ECO's route of every net, which took 16.2 ps from the ECO's
  last reading (13.9 ps in the first release run). The ECO repairs hold 30 ps over the SDC's since 11bff7e; in the
  second release run its route then took 10.3 ps, and the top's sign-off read +14.0 ps at FF, at the cost of
  5,592 more BUFx2 (7% of the cell area) against the first release run (runs/colonia_qrd-pixel-balance.rst,
  runs/release-run-2.rst). A margin set endpoint by endpoint would cost less. Bit 18
  of the pixel and result words is left out of the clock-tree hook's list of port registers, so its registers are
  not on the pixel leaf; the guard counts them. Release 1.0 waits for a clean-checkout run in which both levels
  pass, and for the views and the integration notes' figures rebuilt from it.
- The models' earliest clock to output is their latest, because a model has one arc a pin: it reads hold on a
  level's outputs up to 15.4 ps late in the tile and 35.6 ps in the top at SS. Hold across the tile's edge is
  judged by flat timing, and the integration notes give the chip the margins to keep. `make check-views` fails
  on that arc and, in the top, on `rst_n`, `apb_rst_n` and `scan_en` where it reaches the APB registers. Those
  paths are bounded by `set_max_delay -ignore_clock_latency`, which no model arc can hold, so the chip must
  constrain them as the block's SDC does. The top's `scan_en` setup against `clk` read 47.6 ps optimistic until
  commit 582575e gave each capturing clock its own corrections (runs/views-check.rst).
- The flow's own final reports extract with the platform's OpenRCX rules, which give about half of sign-off's
  wire capacitance, so they read the routed levels far better than sign-off does on the same database. The
  ECO stages and the threshold swap time on sign-off's own SPEF, with which the timer agrees to the
  picosecond (runs/parasitics-agreement.rst).
- Hold margins are thin: the tile's is +3.0 ps at FF in its own sign-off and +2.3 ps in flat timing.
- The broadcast hop's nets cannot be held to M6 and M7: the router gives a layer range only to clock nets.
- The factor drifts from the window covariance about linearly (3.7e-6 a pixel in the whitened metric), so
  software must restart every 4,096 pixels. The worst-case bound derived in the specification (section Drift
  bound) is about 9,000 times the measured drift and holds only under assumptions the design does not enforce,
  so the restart interval rests on the measurement (review row R15).
- The bench takes 112 s under sign-off, beyond its 40 s aim, because the workload and fault runs must each
  fill the 256-pixel window. CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit ad16d9f
  with an empty environment and HOME in 29 minutes (1,758 s), at low priority beside the end of the top's whole
  sign-off, the grid stacks' deck test and the start of a clean build, against an aim of about 20 minutes. The grid stacks'
  deck test (`tests/grid/run.sh`, about 12 minutes) runs in `make checks`, not in CI.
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
| `make signoff` | rebuilds every stage that is out of date from the committed files, signs the tile off beside the tile's models and the top's build, then signs off the top beside the own layout checks, and runs flat timing last; with `SIGNOFF_FLAGS=--release` both levels are signed off under the release bars |
| `make checks` | the own checks on the routed levels: floorplan, reserved tracks, scan shift, four-state reset, the grid stacks' deck test (`make layout-checks`), then flat timing |
| `make scan-shift`, `make flat-timing` | the scan shift simulation of both final netlists, and flat timing of the whole block from sign-off's netlists and parasitics |
| `make -C tb all` | every run of the top-level testbench, with times |
| `make model` | the reference model's tests and the schedule replay for N = 40 to 52 |
| `tests/xcheck/run.sh` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |
| `make views`, `make views-top`, `make check-views` | the hand-off views of both levels, and their Liberty held to each level's layout |
| `make images` | the layout pictures of the run records, without the supply nets, M8 and M9 |
| `tests/grid/run.sh` | the grid's via stacks on a test die against the flow's KLayout deck, failing on the fourth route's stacks |

build/ is a folder of results that the commands above fill from the committed files.
