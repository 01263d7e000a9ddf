# colonia-qrd

colonia-qrd is the sliding-window QR background and ACE target detector of an Earth-observation payload
processor. It keeps the QR factor of the covariance of the last 256 pixels (48 bands of 16 bits), updates it by
Givens rotations and downdates it by hyperbolic rotations for every pixel, whitens the pixel and the target
signature by forward substitution, and reports (w.z)^2 >= tau (w.w)(z.z) on a 64-bit AXI4-Stream beat. It is
built in ASAP7 for a 976 ps clock as eight copies of the hardened rotation tile `qrd_tile` and the top
`colonia_qrd` with 14 SRAMs, and takes one pixel every 960 cycles.

![placed top](runs/colonia_qrd_placed.png)

The placed top of the seventh route (`make images`): the eight tiles, the 14 SRAMs in the spine (two bank SRAMs in
each column and a pair of window SRAMs in each of the first three), the reserved place of a seventh window SRAM
(dashed) and the placed cells, without the supply nets, M8 and M9.

The design is **not signed off**. Both levels had whole sign-off runs at commit e13fb24, and both give SIGNOFF
FAIL. The tile (runs/qrd_tile-eco-third.rst, its final database after a third ECO) misses setup at SS on
inputs under its north pins and slew on 48 pins, and passes hold, its outputs and the other checks listed under
Status. The top (runs/colonia_qrd-route-7.rst, its seventh route, built and signed off on the views of the
tile's second ECO route) misses setup on the broadcast hop and slew on 4 pins, and passes hold, the clock
checks, drc, the grid, lvs and the gate-level runs. The top is still to be built on the views of the tile's
final database.

## Targets and results

| target (specification) | measured | where |
|---|---|---|
| one pixel per 1,000 cycles, sustained | 960 cycles a pixel | bench run workload, figure bench_cycles_per_pixel |
| results bit-exact against the model | all bench runs pass at both levels, every result beat compared; gate-level runs of the synthesized and routed netlists: see Status | sign-off bench and gatesim |
| core clock 976 ps at SS, setup uncertainty 30 ps, 5% OCV | tile -165.6 ps (57 endpoints, TNS -1.22 ns; outputs met); top -40.9 ps at 008db76, -74.0 ps (40 endpoints, TNS -0.33 ns) at the seventh route | sign-off slack at e13fb24; open |
| hold at FF, uncertainty 8 ps | met at every corner at both levels | sign-off slack at e13fb24 |
| SLVT at most 25% of cells | tile 4.24% (4,940 of 116,418 cells, third ECO), top 0% | ECO stage log, `make check-floorplan` |
| tile starting utilization 58% | 58.0% at floorplan | `make check-floorplan` |
| channels between tiles at most 10 um | 8.64 um | `make check-floorplan` |
| no top-level wire on reserved M7 tracks | 0 shapes on 3,717 tracks of the seventh route's final top | `make reserved-tracks`, run by `make route-top` |
| broadcast at most 3 cycles, bank read at most 5 | 3 and 5 by construction, asserted in every bench run; flat at SS func: broadcast out of the tiles into the top +29.1 ps, from the top into the tiles -98.8 ps (tile 7), bank-read stages met (+432.6 ps setup, +7.7 ps hold at FF) | `make flat-timing` at e13fb24 (runs/flat-timing.txt) |
| static IR drop 3% (1% tile, 2% top) | tile 0.084% at e13fb24; top 0.60% at 008db76 (at e13fb24 the top's run left the tiles' power out, runs/colonia_qrd-route-7.rst); power and drop of the SRAMs and tiles at the top are estimates | sign-off ir |
| port budgets 390 / 490 ps, APB 4.5 ns | in the SDC; sign-off's sdc check passes at both levels | sign-off sdc |
| tile about 90,000 cells (limit 180,000; corrected from 25,000, specification, section Cell counts and band count) | 88,648 synthesized; sign-off size passes | sign-off size at e13fb24 |
| top about 18,000 cells and 14 SRAMs | sign-off size passes (tile cells not counted), 14 SRAMs | sign-off size |
| block about 2:1 | 713.7 x 358.0 um (1.99:1); tile 171.1 x 126.6 um | floorplan |
| die area at most 21,663 um2 (tile) and 255,506 um2 (block), the outline frozen with the RTL | 21,662.8 um2 and 255,506 um2, fixed numbers in flow/outline.tcl; the top's floorplan stops on another outline | floorplan logs; sign-off goals at e13fb24 (both levels) |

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
markers) and GDS; post-route ECO stages at both levels on sign-off's own parasitics. In the whole sign-off runs
of commit e13fb24: at the tile, hold at every corner, output setup, the grid, IR, power, drc, lvs, equivalence,
the gate-level runs, coverage, mutants and crossings; at the top, hold at every corner, clock-pin slew and port
skew, the grid, lvs, the gate-level runs (22 of 22), routing, mutants, crossings and drc (0 markers outside the rules that stock blocks also break, so the grid
stacks' classes are gone). Also
closed: 0 top-level shapes on the 3,717 reserved M7 tracks of the seventh route; the floorplan check of both
levels on this session's placed databases; the whole block compared with the model at N = 52 (`make -C tb
sim-bands`, 264 of 264 results). Figures in this README come from the whole sign-off runs of commit e13fb24
unless a record is named. The SDCs of both levels have since changed in their comments only (the tile's `test_mode`
has no load and the clock gates of both levels open on `scan_en`, as the interface manual says). Every stage
hashes its level's SDC, so the next build runs both levels again from synthesis.

Open:

- Tile setup and slew: -165.6 ps (57 endpoints, TNS -1.22 ns) at SS and -47.1 ps at TT, on inputs under the
  north pins (`bci_data[48]` through its port buffer, whose net to a cell 13 um away the route detoured to
  33.2 fF), and slew up to 570 ps on 48 pins in the same band. Three ECOs, each with a route along a fresh
  global route, have been tried; every fresh route detours a few nets in the congested band under the north
  pins, and the detailed router does not converge from kept wires, so each route loses what its ECO repaired.
  The best whole-run setup is -26.5 ps (runs/qrd_tile-eco-second.rst). The crowding starts at the pins: the
  pin placer had packed the 156 broadcast pins into 16 um of the north edge. They are now six M5 tracks apart
  (47.5 um of the edge), and a trial build with them placed at -38.1 ps (TNS -15.0 ns) against -49.9 ps (TNS
  -24.1 ns) and needed 4 global-route congestion iterations against 9; the tile is to be built again with them (runs/qrd_tile-eco-third.rst).
- Top setup: -74.0 ps (40 endpoints, TNS -0.33 ns) on the broadcast hop, through the tile's clock-to-output
  arc of the second ECO route's views (789.8 ps to `bco_row[1]`), and slew 359.4 ps on 4 pins. The tile's third
  ECO route meets its outputs (its clock-to-`bco_row[1]` arc fell from 691 to 442 ps in the Liberty at SS), and
  the top is still to be built on its views; its front half on them read -41.7 ps at global route, with the hop
  no longer among the worst paths (runs/colonia_qrd-route-7.rst). Sign-off's levels check stays open,
  because no run of the tile's own has judged the tile GDS that the top was signed off with, and for the same
  reason its power and IR checks took the tiles at 0 W. They pass, but the block's power and drop at e13fb24
  are not measured; the last whole figures are 282.2 mW and 0.60% at 008db76.
- The flow's own final reports extract with the platform's OpenRCX rules, which give about half of sign-off's
  wire capacitance, so they read the routed levels far better than sign-off does on the same database. The
  timer agrees with sign-off to the picosecond on sign-off's parasitics (runs/parasitics-agreement.rst).
- The rebuilt tile placed at -49.9 ps against -18.6 ps before: the flat synthesis mapped the lane's
  prerotation stage (the 37-bit sum, its leading-one count and the length difference) 20 cells deep, a path
  the RTL change does not touch.
- Flat timing (runs/flat-timing.txt), of the seventh route's top with the netlists and parasitics of the
  tile's third ECO route in every tile, so a pairing that the top was not built on: at SS in mode func, setup
  -98.8 ps on the broadcast into the tiles (`u_broadcast.bci_data[48]` into tile 7, the tile's detoured input
  net), -40.4 ps inside tiles 0, 1, 2, 5 and 6 and -7.6 ps at the top; the hop out of the tiles into the top
  meets with +29.1 ps. Hold is met at SS and FF in both modes (+2.4 ps at FF at the top), shift mode meets
  setup, and the bank read meets (+432.6 ps setup at SS, +7.7 ps hold at FF).
- The hand-off views of both levels are built by `make views`; their Liberty models fail `make check-views`,
  optimistic by 15 to 56 ps in setup and hold at SS because the model writer leaves the 5% OCV derate out
  (runs/views-check.rst). The views of this session's databases have not been written: the tile's views
  still come from its second ECO route, because the top was built on them.
- The detailed router did not converge from an ECO's kept wires (26,484 markers after its first iteration on
  the second ECO), and two trials to find out why did not finish (runs/qrd_tile-eco-third.rst).
- The broadcast hop's nets cannot be held to M6 and M7: the router gives a layer range only to clock nets.
- The factor drifts from the window covariance about linearly (3.6e-6 a pixel in the whitened metric), so
  software must restart every 4,096 pixels. The worst-case bound derived in the specification (section Drift
  bound) is about 9,000 times the measured drift and holds only under assumptions the design does not enforce,
  so the restart interval rests on the measurement (review row R15).
- The bench takes 135 to 170 s under sign-off, beyond its 40 s aim, because the workload and fault runs must
  each fill the 256-pixel window. CI (`.ci/run`, which calls `make ci`) passed in a fresh clone of commit
  3e971d7 with an empty environment and HOME in 25 minutes (1,505 s) beside a trial tile build, and of e13fb24
  in 31 minutes beside the top's ECO route, against an aim of about 20. The grid stacks' deck test (`tests/grid/run.sh`, about 12 minutes) runs in `make checks`, not in
  CI.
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
