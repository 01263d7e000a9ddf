# colonia-qrd

colonia-qrd is the sliding-window QR background and ACE target detector of an Earth-observation payload
processor. It keeps the QR factor of the covariance of the last 256 pixels (48 bands of 16 bits), updates it by
Givens rotations and downdates it by hyperbolic rotations for every pixel, whitens the pixel and the target
signature by forward substitution, and reports (w.z)^2 >= tau (w.w)(z.z) on a 64-bit AXI4-Stream beat. It is
built in ASAP7 for a 976 ps clock as eight copies of the hardened rotation tile `qrd_tile` and the top
`colonia_qrd` with 14 SRAMs, and takes one pixel every 960 cycles.

![routed top](runs/colonia_qrd_routed.png)

The design is **not signed off**. Both levels are routed with no router marker and have a GDS. The tile has had a
whole `signoff run` (SIGNOFF FAIL, 21 checks passed, every miss listed in signoff/pending). The top's whole run
had passed or listed every check but drc and mutants when this README was written, and was still in its DRC. The figures below come from
`make route-tile`, `make route-top` and `signoff run` on both levels on commit d5a64b5 of the flow, with the RTL
of commit f79aad7 (runs/qrd_tile-eco.rst, runs/colonia_qrd-route-2.rst, runs/signoff-excerpts.txt). The top was
routed against the tile's views from before the tile's ECO and signed off with the views after it.

## Targets and results

| target (specification) | measured | where |
|---|---|---|
| one pixel per 1,000 cycles, sustained | 960 cycles a pixel | bench run workload, figure bench_cycles_per_pixel |
| results bit-exact against the model | all bench runs pass at both levels, every result beat compared; gate-level runs of the synthesized and routed netlists: see Status | sign-off bench and gatesim |
| core clock 976 ps at SS, setup uncertainty 30 ps, 5% OCV | tile -59.5 ps (231 endpoints, TNS -3.9 ns); top -45.8 ps (8 endpoints) | sign-off slack; open |
| hold at FF, uncertainty 8 ps | tile -11.8 ps (3 endpoints); top -5.8 ps (4 endpoints) | sign-off slack; open |
| SLVT at most 25% of cells | tile 1.22% (1,303 of 106,791 with fill and taps), top 0% | ECO stage log, `make check-floorplan` |
| tile starting utilization 58% | 58.0% at floorplan | `make check-floorplan` |
| channels between tiles at most 10 um | 8.64 um | `make check-floorplan` |
| no top-level wire on reserved M7 tracks | 0 shapes on 3,717 tracks of the routed top | `make reserved-tracks`, run by `make route-top` |
| broadcast at most 3 cycles, bank read at most 5 | 3 and 5 by construction, asserted in every bench run; flat at SS func: broadcast hop into the top -182.0 ps (tile 0), out of the top +41.6 ps, bank-read stages met in setup; flat at FF: bank-read hold -26.7 ps inside tiles 1 and 5 | `make flat-timing` (build/flat) |
| static IR drop 3% (1% tile, 2% top) | sign-off ir passes at both levels (power and drop of the SRAMs and tiles at the top are estimates) | sign-off ir |
| port budgets 390 / 490 ps, APB 4.5 ns | in the SDC; sign-off's sdc check passes at both levels | sign-off sdc |
| tile about 25,000 cells (limit 50,000) | 83,451 cells without buffers and ties | sign-off size fails; see Status |
| top about 18,000 cells and 14 SRAMs | sign-off size passes (tile cells not counted), 14 SRAMs | sign-off size |
| block about 2:1 | 713.7 x 358.0 um (1.99:1); tile 171.1 x 126.6 um | floorplan |

RTL freeze: the RTL is frozen at commit fbb1dd2, with the outline of a tile of 171.072 x 126.630 um (its cell
area at 58%) and a block of 713.664 x 358.020 um (four tiles and three 8.64 um channels across, two tiles and the
100.44 um spine down). A later RTL change needs a reason from a report, a review or a failing test. Two changes
have been made since, with their reasons in the specification, section RTL freeze: the reduction tree's first
level now adds the two tiles of a column (commit f79aad7), and the tiles take the block's band count, which the
whole-block comparison at N = 52 needed and which leaves the N = 48 netlist unchanged.

## Status

Closed: the specification, interface manual and review table; the bit-exact reference model with its schedule
replay (N = 40 to 52); the full RTL at N = 48; the self-checking testbench passing at both levels; sign-off's
coverage and mutant bars at both levels; the four-state reset check; both levels' clock trees, routes (0 router
markers), GDS and the tile's hand-off views; the tile's post-route ECO as a scripted stage on sign-off's own
parasitics; the scan shift simulation of the routed top with the tiles (19 chains); 0 top-level shapes on the
reserved M7 tracks.

Open:

- Flat timing across the hierarchy at SS in mode func reads setup -182.0 ps (TNS -54.9 ns): the broadcast hop
  from tile 0 to the top's broadcast register, which the top's sign-off through the tile's Liberty view reads
  -45.8 ps. The tiles' own paths read -59.5 to -73.1 ps flat, hold is met, and mode shift meets setup and hold
  at SS. At FF setup is met in both modes and hold misses by up to -26.7 ps inside tiles 1 and 5, on a
  bank-read stage inside the tile (-11.9 ps in the other tiles, which matches the tile's own sign-off), so
  those two copies see a later clock at their hold-critical registers than the tile alone. The table of all
  four runs is in runs/flat-timing.txt.
- Timing is not closed at either level. The tile's ECO took setup at SS from -84.7 ps (1,252 endpoints) to
  -59.5 ps (231) and hold at FF from -46.4 ps (491) to -11.8 ps (3); the ECO session itself read +5.0 ps,
  because it estimates the nets it changes from placement. A second round on the new parasitics has not run.
  The top has had no ECO.
- Electrical: 17 to 27 clock-gate scan-enable pins in the tile are up to 338 ps against 320 ps, and 43 pins of
  the top up to 437 ps. Clock-pin slew at TT is met in the tile and 77 ps against 60 ps on 273 pins of the top.
- The top was routed against the tile's views from before its ECO. The tile's LEF changed only in its
  obstruction's west edge and two SLVT implant layers, but sign-off's macros check fails on the difference until
  `make route-top` runs again on the new views.
- The tile is 1.7 times the cell limit of its sign-off configuration (size fails). The CORDIC lane and the
  multiplier take about 62,000 cells; see the specification, section Cell counts and band count.
- The tile's `test_mode` input has no load: its clock gates open on `scan_en`. Its SDC comments still say that
  test_mode opens them.
- The flow's own extraction reads the routed tile 135 ps better in setup than sign-off does, so the flow's
  figures are not a guide to sign-off's.
- The factor drifts from the window covariance about linearly (3.6e-6 a pixel in the whitened metric), so
  software must restart every 4,096 pixels. The worst-case bound derived in the specification (section Drift
  bound) is about 9,000 times the measured drift and holds only under assumptions the design does not enforce,
  so the restart interval rests on the measurement (review row R15).
- The bench takes 135 to 170 s under sign-off, beyond its 40 s aim, because the workload and fault runs must
  each fill the 256-pixel window. CI (`make ci`) took 29 minutes in a fresh clone of commit 6452df7 with an
  empty HOME, beside other runs, against an aim of about 20.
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

build/ is a folder of results that the commands above fill from the committed files.
