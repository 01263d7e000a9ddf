colonia-qrd integration notes
=============================

These notes are for the SoC floorplan and the chip's timing and power owners. Ports, registers and the result
format are in the colonia-qrd interface manual.

Views
-----

`make handoff` writes the views of both levels into build/handoff/: GDS, LEF, the final netlist, SPEF for each
extraction corner, the SDC of each mode, and Liberty timing models at SS and FF. The Liberty models are written
in one session a corner from an SDC without a driving cell, so that the fast view carries fast clock-to-output
times. SRAM timing in every view rests on the kit's typical-only SRAM Liberty with a 10% derate, so every SRAM
figure is an estimate.

Placement in the chip
---------------------

The block is a hard rectangle of about 2:1, fixed at RTL freeze. The pixel stream, the APB port, the clocks,
resets and scan ports sit on the west edge within the span of the spine, and the result stream on the east edge.
The block routes signals on M1 to M7 and leaves every third M7 track over its whole area free for the chip's
sensor and memory buses. M8 and M9 carry only the block's supply mesh, which the chip feeds from its own M9 (or
higher) straps over the block.

Clocks and budgets
------------------

`clk` enters on the west edge and `apb_clk` beside it. The two are asynchronous, and every crossing inside the
block goes through a two-flip-flop synchronizer or a qualified data transfer. The port budgets count from the mean
clock arrival at the block's port registers:

========================= ====================== =======================
interface                 input delay (max)      output delay (max)
========================= ====================== =======================
pixel stream              390 ps                 390 ps (`tready`)
result stream             490 ps (`tready`)      490 ps
APB3                      4.5 ns on `apb_clk`    4.5 ns on `apb_clk`
========================= ====================== =======================

Minimum delays are 0, and hold is met at FF with them.

Test
----

Scan is full. The block has 19 chains (`scan_in[18:0]` to `scan_out[18:0]`): chains 0 to 15 run inside the eight
tiles (two each), 16 and 17 through the top's core registers and 18 through the APB registers. In shift mode both
clocks run at 100 MHz with `scan_en` high. `test_mode` opens every clock gate and hands each reset to its pin.
