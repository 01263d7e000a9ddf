Top route, fourth run
=====================

The build folder was lost with the machine, so `make route-top` rebuilt both levels from the committed
files. This run of the top takes three changes:

- RTL: the result queue's occupancy counter takes the pop from a register (specification, section RTL
  freeze), because the third route's sign-off read `m_axis_res_tready` into the counter, which stands
  at the scheduler across the block, 47.9 ps short at SS. The tiles also take no parameter in the
  block's own build, which the tile's sign-off design check asked for; the top's netlist is the same
  apart from that.
- ECO (flow/colonia_qrd/eco.tcl): slew repair at a fifth of margin and once more after hold repair,
  and the changed clock nets held to M4 to M7 as at the route stage.
- The top's stages run at 12 threads in place of 8.

It was built against the tile of qrd_tile-eco-margin.rst, whose views come from sign-off's parasitics
of that tile.

Flow
----

.. list-table::
   :header-rows: 1

   * - figure
     - third run
     - this run
   * - setup at SS after placement and repair
     - -26.0 ps
     - +0.2 ps
   * - after the tree and repair, setup at SS / hold at FF
     - -119.7 ps / +9.4 ps
     - +0.2 ps / +9.7 ps
   * - global route, before repair
     - (not kept)
     - -157.1 ps (TNS -5.07 ns) / -15.5 ps
   * - global route, after repair
     - -37.4 ps (TNS -0.11 ns) / +2.8 ps
     - -12.8 ps (TNS -13.1 ps) / +9.6 ps
   * - detailed route
     - 13,115 to 0 markers, 49 min at 8 threads
     - 13,462 to 0 markers, 33 min at 12 threads
   * - sign-off's parasitics before the ECO, setup at SS / hold at FF
     - -51.4 ps (TNS -0.41 ns) / -2.6 ps
     - -65.5 ps (TNS -0.95 ns) / -9.4 ps
   * - ECO
     - -57.4 ps (TNS -0.15 ns) / +10.0 ps
     - +1.3 ps / +10.0 ps; 5 clock drivers resized and split, 121 slew buffers, 224 hold
       buffers, 38 slew misses found again after hold repair, 724 nets routed again
   * - ECO route
     - 0 markers, 49 min
     - 13,730 to 0 markers in 7 passes, 36 min
   * - shapes on reserved M7 tracks
     - 0 of 3,717
     - 0 of 3,717 after both routes

Sign-off
--------

`signoff run signoff/colonia_qrd.toml -j 11 --record`, on the final top beside the tile's own run, ran
whole in 4,519 s and ends SIGNOFF FAIL (signoff-excerpts.txt):

- passed (24): lock, size, crossings, structure, placement, equiv, design, grid, parasitics, corners,
  coverage, bench, constrained, exceptions, sdc, power, macros, gatesim, rtl, ir, lvs, routing, mutants,
  goals;
- drc, the first on any top run to end, in the 519 of 2,592 windows that it samples: 109,961 markers of
  V6.S.1-2-3 (V6 cuts 34 nm apart against 45 nm), 5,259 of M6.W.2 (M6 taller than 640 nm), 264 of M6.W.3
  and 1,109 of V7.M7.EN.1, which stock blocks have none of. The markers stand 1.92 um apart along rows,
  the pitch of the top's M5 straps, at the rows of its M8 straps: they are the via stacks of
  `add_pdn_connect -layers {M5 M8}` (flow/colonia_qrd/pdn.tcl), whose V6 arrays take pdngen's default
  pitch and whose M6 pads span the 1.6 um M8 strap. The tile's grid ends at M5, so its own run had none;
- slack: setup at SS in mode func -40.9 ps on 19 endpoints (TNS -0.150 ns), tile 0's `bco_data[4]` to
  `u_broadcast.bci_data[4]`, the broadcast hop from column 0 to the broadcast register in column 2.
  Its wire runs through `place12656` (BUFx3) and `place12655` (BUFx2, 29 fF, 241 ps slew, 150 ps),
  nets that the ECO's setup repair saw as met on placement estimates. The result port no longer
  appears. Hold at FF -5.0 ps on 3 endpoints, APB read-data scan shifts (`apb_prdata[2]` QN to
  `apb_prdata[6]` SI);
- electrical: 1 pin over, `place10647/Y` 330.6 ps at SS (8 pins and 333.5 ps in the third run);
- clocks: clock-pin slew 79.1 ps at TT on 10 APB register clock pins behind `clkbuf_2_1_0_apb_clk_regs`,
  which the ECO resized to BUFx16f and split and which still drives 6 of them; port skew on clk 60.3 ps
  at SS against 48.8 ps on 8 of 307 port registers, the feeder's pixel registers behind
  `clkbuf_leaf_3_clock_branch_0_regs`, which the third run met;
- levels open on the tile's run; record failed only on the stale pending row colonia_qrd:record, whose
  figures this run wrote to signoff.csv.

What the ECO leaves
-------------------

The ECO's own figures were met at both corners, and sign-off's extraction of its route was not: the
nets it changes are timed from placement, and routed they come out slower (the BUFx2 above) or
longer (the tile's scan enables, qrd_tile-eco-margin.rst). Resizing the APB tree's buffers changed
their slew by 3 ps (128.4 to 125.4 ps at TT on the ECO's reading), so those leaf nets are limited by
their wires, not their drivers. A second round on this route's parasitics, timing changed nets from
global route, is the next step; it has not run.

Own checks on this build: `make scan-shift` passes (2 tile chains, 19 top chains with the tiles);
`make check-floorplan` and the four-state reset check pass; flat timing at SS (runs/flat-timing.txt):
setup -71.3 ps inside every tile, -46.5 ps at the top (the broadcast hop from tile 0), hold met in both
modes at SS (+1.9 ps); at FF hold -17.5 ps inside every tile, as the tile alone, and -5.0 ps at the top,
as its sign-off.

Next: the grid's M5-to-M8 stacks get a cut pitch for V6 and a bound on their M6 pads (a change from the
power-grid stage on), and a second ECO round times its changed nets from global route.
