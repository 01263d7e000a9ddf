colonia-qrd integration notes
=============================

`colonia_qrd` is integrated as a hard block of 713.664 x 358.020 um in ASAP7. It holds eight copies of the hardened
tile `qrd_tile`, 14 SRAMs and the spine logic, runs on two asynchronous clocks (`clk` at 976 ps, `apb_clk` at 10 ns)
and has one supply pair, VDD and VSS. The chip sees only the block's own views. The ports, registers and result
format are in the colonia-qrd interface manual, and the design and its floorplan in the colonia-qrd specification.

Figures below come from release 1.0, unless another run is named. Its layout was built by `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder (runs/release-run-2.rst), and its sign-off and
views were made in that clone at commit 7edb8ee (runs/release-1.0.rst). Its tile is byte-identical to the
threshold-swapped tile of runs/qrd_tile-threshold-swap.rst. The README and the release
note (doc/release.rst) say what is signed off and what is open.

Outline and pins
----------------

The block is a rectangle of 713.664 x 358.020 um with its origin at the lower left. Four tiles form a south row and
four a north row, and the spine between them runs from y = 128.79 to 229.23 um. Every signal pin lies on the spine's
span of the west or east edge, from y = 130.79 to 227.23 um, in regions that the floorplan gives each group. The
pins within a region are placed by the flow, so the LEF of each build is the reference for their positions.

=============================== ====== ========== ==================== ==========================
ports                           edge   layer      region (y, um)       placed (y, um)
=============================== ====== ========== ==================== ==========================
`s_axis_pix_*`, `scan_*`,       west   M4         130.79 to 175.01     130.81 to 174.97
`test_mode`
`clk`, `rst_n`                  west   M4         175.01 to 183.01     `rst_n` 179.00, `clk` 182.94
`apb_*`                         west   M4, M6     183.01 to 227.23     183.04 to 227.20
`m_axis_res_*`                  east   M4         130.79 to 227.23     175.93 to 182.17
=============================== ====== ========== ==================== ==========================

In release 1.0, 20 APB pins are on M6 (18 bits of `apb_pwdata`, `apb_pwrite` and `apb_rst_n`) and every other
pin is on M4. An M4 pin is 0.084 x 0.024 um and an M6 pin 0.069 x 0.032 um, each at the outline.

Routing over the block
----------------------

The block routes signals on M1 to M7, and its tiles on M1 to M5. Every third M7 track is reserved for the chip's
sensor and memory buses over the whole block. In the block's frame these are the tracks at x = 0.016 + 0.192 k um for
k = 0 to 3,716, and the block must be placed so that they fall on the chip's reserved tracks. The abstract leaves a
strip of 96 nm open along each of them (the 32 nm wire and 32 nm of spacing either side) and obstructs the rest of
M1 to M9.

The top's router is kept off these tracks by obstructions, and no via stack of the grid stands on them. Two counts
show them clear. `make reserved-tracks` counted 0 top-level shapes on the 3,717 tracks after the route, after the
ECO's route and in the final database, and the views stage counted 0 of the 3,717 tracks blocked in the written
abstract, against all 3,717 in the abstract as the writer first gives it.

Power
-----

The block's supply pins are its M8 and M9 straps, and the chip connects at the M9 straps, 33 for VDD and 33 for VSS.
Each is 1.6 um wide and runs from y = 2.151 to 355.96 um. The first VSS strap has its left edge at x = 4.928 um and
the first VDD strap at x = 15.728 um, and each net repeats at 21.6 um. Below them an M8 mesh of 1.6 um straps at 10.8
um a net (lower edges from y = 3.36 um for VSS and 8.76 um for VDD) runs from x = 1.728 to 711.936 um. The mesh
reaches the tiles' M5 straps, which are the tiles' supply pins (0.12 um wide, 1.92 um a net), and the spine's M5
straps and M1/M2 rails, by via stacks. The SRAMs are fed by M5 straps over their M4 supply pins.

Neither strap layer reaches the outline, and the abstract obstructs M8 and M9 over the whole block, so the chip's own
M8/M9 mesh stops at the block and does not join it at the edge. The chip feeds the block from its top layer (Pad)
through V9 onto every M9 strap. The block's IR analysis takes every M9 strap as an ideal supply, so a strap that the
chip does not feed is outside what was analysed, and the chip's own drop to the straps is outside the block's share.

The 3% static drop of a rail is shared as 1% inside a tile and 2% in the top, because the two drops add. Sign-off's
static analysis at TT under the sustained workload gave:

============== ======= ====================== ======================
level          limit   VDD                    VSS
============== ======= ====================== ======================
`qrd_tile`     1%      0.091% (0.63 mV)       0.089% (0.62 mV)
`colonia_qrd`  2%      0.729% (5.10 mV)       0.718% (5.03 mV)
============== ======= ====================== ======================

The top's drop is an estimate, because it takes each SRAM's power from the table in its limits (2 mW a bank, 5 mW a
window macro) and each tile's from the tile's own run.

Power at TT under the sustained workload (sign-off's power check of both levels' runs, activity from a run without
cell delays, so glitch power is left out):

=============================== ============ ==============================================================
part                            power        basis
=============================== ============ ==============================================================
one tile                        23.88 mW     its own run: 13.98 mW internal, 9.79 mW switching, 0.11 mW
                                             leakage; the clock network takes 5.58 mW of it
eight tiles                     191.0 mW     eight times the tile's own run
14 SRAMs                        86.5 mW      40.5 mW from the SRAMs' models and 46 mW from the table
                                             above, so an estimate
top's own cells                 9.4 mW       49,012 placed cells, 12,999 of them hold buffers
block                           286.9 mW     estimate, because it holds the SRAMs' figure
=============================== ============ ==============================================================

Sign-off's drc of the top finds no marker outside the 19 rules that stock blocks break too, so the grid's M5-to-M8
via stacks are clean. The SRAMs have no layout in the kit, so they stand in the GDS as empty cells.

Clocks
------

`clk` enters on the west edge (on M4 at y = 182.94 um) and runs as a buffered trunk along the
spine's centre line, with a tap for each tile column. `apb_clk` enters beside the APB pins and drives only the APB
registers and their synchronizers at the west end, through a tree of its own. The clocks are asynchronous, and
every crossing goes through a two-flip-flop synchronizer or a transfer held still behind one.

The top balances each column to one block-wide target (the colonia-qrd specification, section Clocking). A tile's
registers count as its clock pin's arrival plus the tile's insertion delay from its Liberty, midway between the
shortest and longest tree path at SS. Chains of BUFx2 delay the early tiles, the early register groups and the
early columns, and each SRAM's clock pin has a buffer of its own. The top's ECO then balances the pixel stream's
leaf on sign-off's parasitics by whole stages of its chain. The mean clock arrival over each level's registers,
the reference from which sign-off's clocks check measures the skew at the port registers, is:

=================== ============== ============== ==============
clock               SS             TT             FF
=================== ============== ============== ==============
`clk`, block        614.9 ps       481.7 ps       404.2 ps
`apb_clk`, block    204.8 ps       151.4 ps       121.7 ps
`clk`, tile         230.5 ps       175.4 ps       145.1 ps
=================== ============== ============== ==============

The tile's tree runs from 173.2 to 243.8 ps at SS and from 106.6 to 160.3 ps at FF (the `min_clock_tree_path` and
`max_clock_tree_path` arcs of its Liberty). The skew of `clk` at the block's 307 port registers is 31.1 ps at SS,
28.3 ps at TT and 26.6 ps at FF, against 48.8 ps (5% of the period), on the feeder's register of bit 18 of the pixel word,
which is not on the pixel leaf; the 42 registers on the leaf lie within -3.4 to +1.2 ps of the mean at SS. The
worst clock-pin transition at TT is 40.5 ps in the block and 59.4 ps in the tile, against 60 ps, in both modes.

Port budgets
------------

The port budgets count from the mean clock arrival at the block's port registers. The SDC of each mode references
them to the register nearest that mean, which it names.

========================= ====================== =======================
interface                 input delay (max)      output delay (max)
========================= ====================== =======================
pixel stream              390 ps                 390 ps (`tready`)
result stream             490 ps (`tready`)      490 ps
APB3                      4.5 ns on `apb_clk`    4.5 ns on `apb_clk`
scan chains 0 to 17       40% of the `clk`       40% of the `clk`
                          period                 period
scan chain 18             40% of the `apb_clk`   40% of the `apb_clk`
                          period                 period
========================= ====================== =======================

Minimum delays are 0. `rst_n` and `apb_rst_n` are asynchronous and bounded by one period of their own clock from
the pin to the synchronizer, with no hold check. `scan_en` and `test_mode` are static in each mode.

The block's Liberty was compared with the layout by `make check-views` at SS and FF, with ideal transitions at the
ports and with 60 ps on the clocks and 100 ps on the other inputs. A difference is the model's slack less the
layout's, so a positive one is optimistic. At the data ports, resets and `scan_en` aside:

============================ ======================= =======================
arc                          SS                      FF
============================ ======================= =======================
input setup and hold         -0.4 to +0.3 ps         -0.2 to +0.2 ps
latest clock to output       +0.3 to +0.9 ps         +0.2 to +0.7 ps
earliest clock to output     +10.5 to +39.7 ps       +6.1 to +21.1 ps
============================ ======================= =======================

The model's checks are tables over the clock and the input transition, from the block's own timing with its
derates, and its clock-to-output tables take the clock transition as an index. It has one clock-to-output arc a
pin, the latest, which a parent also takes as the earliest arrival. The chip's hold checks on the block's outputs
through the Liberty must therefore keep 40 ps at SS and 22 ps at FF, or time the block from its netlist, SPEF and
SDC. The resets, and `scan_en` where it reaches the APB registers, must be constrained as the block's SDC does.
Those paths are bounded by `set_max_delay -ignore_clock_latency`, and the model's setup arc takes credit for the
capturing register's insertion delay (up to 571 ps at SS on `rst_n`). The `scan_en` arcs against `clk` agree with
the layout within 0.1 ps. The
model has no setup arc at `scan_in[15:0]`, the chains that run through the tiles, because the tile's own model has
none.

Resets
------

Each clock domain has its own active-low reset, `rst_n` for `clk` and `apb_rst_n` for `apb_clk`. Each enters a
two-flip-flop synchronizer and is applied synchronously, so it acts only while its clock runs and reaches the logic
two cycles after each edge at the pin. Each reset must be held for at least its minimum length, counted while both
clocks run:

=============== ================== ==============================================================
reset           minimum length     effect
=============== ================== ==============================================================
`rst_n`         8 cycles of `clk`  the core: scheduler, pixels in flight, staging register, result
                                   queue, degraded state and pixel index; the APB registers keep
                                   their values
`apb_rst_n`     4 cycles of        the APB registers; the core keeps working on its last set
                `apb_clk`
=============== ================== ==============================================================

At power-up both clocks are started, both resets are held for at least their minimum lengths and released in
either order. Software then writes TAU, D0 and SIG[0] to SIG[N-1] and writes COMMIT = 0x1. The first set after a
core reset starts the block by itself, so the core initializes the factor banks (256 bank writes, ready 273 cycles
after the initialization begins), sets STATUS.core_ready
and raises `s_axis_pix_tready`. Note that after every core reset the feeder drops the beats up to and including the
first beat with `tlast`, so the first pixel sent after a core reset is dropped and takes no index. A core reset alone
makes the APB side send its committed set again. An APB reset alone leaves the core running on its last set, and
after both resets the core waits for a commit.

Restart and results after a start
---------------------------------

The factor is never rebuilt, so its rounding errors accumulate until software restarts the block with COMMIT = 0x3
(the colonia-qrd design review, row R15). The host must restart every block at least once every 4,096 pixels, about
every 3.8 ms at 1.067 Mpixel/s (one pixel a 960-cycle slot at 976 ps). The pixel index in the result beat wraps at the same count. The
model measures the drift at about 3.7e-6 a pixel in the whitened metric, 1.50e-2 after 4,096 pixels (the colonia-qrd
specification, section Drift bound). The worst-case bound derived there does not support the interval, which rests
on that measurement.

A start lets the pixels in flight finish under the old factor and set, initializes the factor to d0 I in 273 cycles,
and then starts the next pixel at a slot boundary as pixel 0. The schedule has a slot of 960 cycles and a latency of
2,370 cycles, seen at the ports as 2,458 cycles from the slot boundary at which a pixel starts to its result beat at
N = 48 (the colonia-qrd interface manual, section Result beat). At full rate a pixel waits about a slot in the
staging register before that boundary. From these figures a start taken at a slot boundary leaves the next two slots
empty, so the stream stalls for about two pixels and the block catches up at 40 cycles a pixel, about 48 pixels
later. These figures are derived from the specification and were not measured by the testbench, whose restart run
checks only the results.

The first 256 pixels after a start are not downdated and carry `warm` = 1. Pixel n of them is whitened against
d0^2 I and pixels 0 to n only, so its score rests on a partial background and is not comparable with the score of a
full window. At the
shortest restart interval 256 of every 4,096 results (6.25%) are warm. A start also clears `degraded`. How far the
warm scores stand from the full-window ones has not been measured.

Scan and test mode
------------------

Scan is full, with 19 chains, each inside one partition and one clock domain:

============== ========================== ============ ====================
chains         where                      clock        length
============== ========================== ============ ====================
0 to 15        tile t holds 2t and 2t+1   `clk`        5,687 each
16, 17         the top's core registers   `clk`        2,203 each
18             the APB registers          `apb_clk`    1,687
============== ========================== ============ ====================

The lengths are those of release 1.0 and change with each build, which writes them to the level's
scan_chains.txt. In shift mode both clocks run at 100 MHz with `scan_en` and `test_mode` high, so one load of the
longest chain takes 5,687 cycles (56.9 us). `scan_en` switches every scan flip-flop to its scan input and opens
every clock gate, whose test enable it drives. `test_mode` only hands each reset to its pin past its synchronizer,
so the tester controls the resets directly. In the tiles `test_mode` has no load, because their clock gates open on
`scan_en` and their reset comes synchronized from the top. Capture runs with `scan_en` low and the clock gates on
their functional enables.

`make scan-shift` shifts a pattern through every chain of both final netlists and passes in release 1.0 (SCAN PASS,
19 chains). Flat timing in mode shift meets setup at SS and FF, and hold with +2.3 ps at FF inside the
tiles (runs/flat-timing.txt).

Views
-----

`make views` gathers the views of both levels in VIEWS_DIR (build/views unless set), one folder a level:

=============================== ============================================================================
file                            contents
=============================== ============================================================================
LEVEL.gds                       the final layout; the top's holds the tiles' and leaves the SRAMs empty
LEVEL.lef                       abstract with pins and obstructions; supply pins on M5 for the tile and on
                                M8 and M9 for the block, whose M7 leaves the reserved tracks open
LEVEL.v                         the final netlist, without fill, decap and tap cells
LEVEL_SS.spef, _FF, _TT         sign-off's parasitics of the final database at each extraction corner
LEVEL_slow.lib, LEVEL_fast.lib  timing models at SS and FF, each written in a session of its own from the
                                SDC without set_driving_cell, with both modes' arcs, and checks over the
                                clock and input transition
LEVEL.func.sdc, LEVEL.shift.sdc the constraints of each mode as the timer holds them on the final database
=============================== ============================================================================

The chip takes the `colonia_qrd` set. The tile's set is what the top is built and signed off with. Every SRAM figure
in these views rests on the kit's typical-only SRAM Liberty with a 10% derate, so it is an estimate, and the SDC
names the copies of that Liberty that the block reads at each corner.

=============================== ============================================================================
command                         what it does
=============================== ============================================================================
`make views-tile`               the tile's LEF and its Liberty at SS, FF and TT, from sign-off's parasitics
`make views-top`                the top's LEF and its Liberty at SS and FF, from sign-off's parasitics
`make views`                    both of the above and the files of both levels in VIEWS_DIR
`make check-views`              each level's Liberty at SS and FF against the level's layout, with ideal
                                port transitions and with 60 ps on the clocks and 100 ps on the other
                                inputs, with a record of every difference in VIEWS_DIR/check; fails on one
                                over 5 ps
`make check-views-negative`     the slow layout against the fast model, which must fail
=============================== ============================================================================

`make views` rebuilds every stage that is out of date before it, up to both routed levels. `make check-views`
fails on the views of release 1.0, as the section Port budgets describes, on 11 checks of the tile and 15 of the
block, and `make check-views-negative` passes.
