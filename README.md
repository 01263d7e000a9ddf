# colonia-qrd

colonia-qrd is the sliding-window QR background and ACE target detector of an Earth-observation payload
processor. It keeps the QR factor of the covariance of the last 256 pixels (48 bands of 16 bits), updates it by
Givens rotations and downdates it by hyperbolic rotations for every pixel, whitens the pixel and the target
signature by forward substitution, and reports (w.z)^2 >= tau (w.w)(z.z) on a 64-bit AXI4-Stream beat. It is
built in ASAP7 for a 976 ps clock as eight copies of the hardened rotation tile `qrd_tile` and the top
`colonia_qrd` with 14 SRAMs, and takes one pixel every 960 cycles.

![placed top](runs/colonia_qrd_placed.png)

The design is **not signed off**. The layout figures below come from the clean placement runs of commit fff1876
(the RTL and flow are unchanged since), and the bench, mutant and coverage figures from commit 975b86d.

## Targets and results

| target (specification) | measured | where |
|---|---|---|
| one pixel per 1,000 cycles, sustained | 960 cycles a pixel | bench run workload, figure bench_cycles_per_pixel |
| results bit-exact against the model | all 11 bench runs pass, every result beat compared | `signoff --only bench`, both levels |
| core clock 976 ps at SS, setup uncertainty 30 ps, 5% OCV | after placement: tile -18.6 ps, top -26.0 ps (goal at placement: -49 ps) | runs/README.rst, clean runs; not routed |
| hold at FF, uncertainty 8 ps | tile +1.9 ps; top -11.4 ps on window SRAM pins (ideal clocks, no hold repair yet) | same runs |
| SLVT at most 25% of cells | 0% (LVT and RVT only) | tile-synthesis-timing.rst |
| tile starting utilization 58% | 58.0% (62.3% after placement) | `make check-floorplan` |
| channels between tiles at most 10 um | 8.64 um | `make check-floorplan` |
| no top-level wire on reserved M7 tracks | 0 shapes on 3,717 tracks (placement; no signal routing yet) | `make reserved-tracks` |
| broadcast at most 3 cycles, bank read at most 5 | 3 and 5 by construction, asserted in the RTL in every bench run | flat timing of the two paths not yet reported |
| static IR drop 3% (1% tile, 2% top) | not analysed | open |
| port budgets 390 / 490 ps, APB 4.5 ns | in the SDC; sign-off's early check passes at both levels | not timed on a routed layout |
| tile about 25,000 cells (limit 50,000) | 88,790 cells at synthesis, 11,374 flip-flops | over; see Status |
| top about 18,000 cells and 14 SRAMs | 29,563 cells with the 22 macro instances, 14 SRAMs | synthesis |
| block about 2:1 | 713.7 x 358.0 um (1.99:1); tile 171.1 x 126.6 um | floorplan |

## Status

Closed: the specification, interface manual and review table; the bit-exact reference model with its
schedule replay (N = 40 to 52); the full RTL at N = 48; the self-checking testbench (11 runs) passing at both
levels; sign-off's mutant bars met at both levels (doc/verification.rst explains each survivor; none shows at
the ports); coverage of 99.3% of lines and 98.2% of branches at the top and 98.6%
and 97.1% in the tile; the four-state reset check; both levels synthesized, scanned (two chains a tile, three in
the top), given their power grids and placed within the placement goal.

Open:

- Nothing is routed yet: no clock tree, routing, GDS, IR drop, DRC, LVS, flat timing or full sign-off run.
- The tile is 1.8 times the cell limit of its sign-off configuration. The CORDIC lane and the multiplier take
  about 62,000 cells; see the specification, section Cell counts and band count.
- The top misses hold by 11.4 ps at FF on the window SRAM pins before any hold repair.
- The factor drifts from the window covariance about linearly (3.6e-6 a pixel in the whitened metric), so
  software must restart every 4,096 pixels; no drift bound is proved (review row R15).
- The bench takes about 141 s under sign-off, beyond its 40 s aim, because the workload and fault runs must each
  fill the 256-pixel window. CI (`make ci`) took 29 minutes in a fresh clone, mostly in the top's mutants and
  the tile's placement, against an aim of about 20.
- The model comparison of the whole block at N = 52 is open; the tile alone is compared at N = 40, 48 and 52.

## Documents

- doc/specification.rst: the design, its arithmetic, schedule, sizes and floorplan
- doc/interface.rst: ports, registers, result format, resets, ordering rules
- doc/integration.rst: notes for the SoC integration
- doc/design_review.rst: the cases that broke the plan and what covers each
- doc/verification.rst: the testbench runs, own checks, mutant survivors and coverage
- runs/README.rst: the table of flow runs and their records

## Tools

The project needs the machine's `signoff` command (its sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog and Python 3 with NumPy. It uses the ASAP7 kit as
installed with the flow.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks and mutants at both levels, the tile through global placement, the top's synthesis, sign-off's early checks on both levels, and the floorplan check |
| `make place-tile`, `make place-top` | synthesis, floorplan, scan, power grid and placement of a level, each stage saved as a database under build/flow/ |
| `make -C tb all` | every run of the top-level testbench, with times |
| `make model` | the reference model's tests and the schedule replay for N = 40 to 52 |
| `tests/xcheck/run.sh` | four-state Icarus run: no control output unknown after reset |
| `make check-floorplan` | the placed design held to the floorplan and scan targets |

build/ is a folder of results that the commands above fill from the committed files.
