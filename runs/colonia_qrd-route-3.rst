Top route, third run
====================

Flat timing of the second route read the broadcast hop from tile 0 at -182.0 ps at SS, where the
top's own sign-off, with the tile's Liberty model, read the same path at -45.8 ps. This run finds the
cause in the tile's timing views, routes the top again against corrected views, and adds a
post-route ECO to the top.

Tile views
----------

The path's two reports differ in the tile's clock-to-output alone. Flat timing reaches the output
register's clock pin 254.7 ps after the tile's clock pin, and the model gave the whole arc from the
clock pin to `bco_data[2]` 298.5 ps, of which about 118 ps is the tree. The views were written from
`extract_parasitics` with the flow's RC rules. Reading the final tile again in one session at SS, once
with that extraction and once with sign-off's SPEF of the same database, gave:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - flow extraction
     - sign-off's SPEF
   * - tree latency, earliest to latest register
     - 120.6 to 173.4 ps
     - 191.7 to 290.8 ps
   * - load of clkbuf_1_1_0_clk_regs
     - 9.02 fF
     - 24.35 fF
   * - arrival at bco_data[2], ideal input slew
     - 291.3 ps
     - 412.8 ps

The flow's extraction gave the clock nets little more than their pin loads (2.26 fF for each buffer
input), so the models placed every register clock about 120 ps early. The top's tree balanced its
registers against that latency, and its repair read the broadcast and reduction paths 120 ps
optimistic.

Fix: `make views-tile` runs sign-off's parasitics check on the final tile (`--only parasitics
-D stage=final`) and writes each corner's model from that corner's SPEF (flow/qrd_tile/views.tcl).
The slow model's tree latency is now 172.0 to 267.5 ps. The LEF is unchanged.

Other changes
-------------

- The stale scan_out tie cells and their buffers are removed before the repair after the tree, so
  no M1 stub is left where they stood (sign-off's three min-area markers on `_26626_`).
- The top's clock gates take at most 8 registers (16 before), because the APB registers behind
  gates of 16 read up to 77 ps at TT after routing against a limit of 60 ps.
- repair_design keeps 20% of slew and capacitance in hand after the tree and at global route,
  because sign-off's extraction of the second route read slews up to 437 ps at SS against 320 ps.
- A new ECO stage (flow/colonia_qrd/eco.tcl) works as the tile's: sign-off's parasitics of the routed
  database, clock drivers of slow register clock pins resized or split, repair_design, setup repair
  at a 5 ps margin, hold repair at 10 ps, legalization of the changed cells only, and the detailed
  route of the changed nets. The trunk and tap buffers name their nets after themselves, which
  sign-off's netlist read loses (31 clock nets without parasitics), so a stage renames them before
  the extraction (flow/colonia_qrd/net_names.tcl).

Results
-------

`make route-top` at 8 threads, from the floorplan:

.. list-table::
   :header-rows: 1

   * - figure
     - second run
     - this run
   * - setup at SS after the tree and repair
     - -121.6 ps
     - -119.7 ps, TNS -0.66 ns
   * - setup at SS, global route, after repair
     - -39.3 ps
     - -37.4 ps, TNS -0.11 ns
   * - hold at FF, global route, after repair
     - +3.3 ps
     - +2.8 ps
   * - detailed route
     - 13,616 to 0 markers, 48 min
     - 13,115 to 0 markers, 49 min
   * - shapes on reserved M7 tracks
     - 0 of 3,717 tracks
     - 0 of 3,717 tracks
   * - sign-off's parasitics before the ECO, setup at SS
     - (none)
     - -51.4 ps, TNS -0.41 ns
   * - sign-off's parasitics before the ECO, hold at FF
     - (none)
     - -2.6 ps
   * - ECO, with placement estimates on changed nets
     - (none)
     - setup -57.4 ps (TNS -0.15 ns), hold +10.0 ps

The worst path after the ECO runs from the `m_axis_res_tready` port to the result queue's occupancy
counter. Its input delay is referenced to the mean register arrival (655 ps at SS), and the
counter's register in column 1 is clocked 88 ps before it, because after routing the west half of
the trunk is about 40 ps faster than the east half and column 1's chain is shorter. The global-route
balance, which would move the columns back, is still off (EST-0104, colonia_qrd-route-2.rst).

Sign-off
--------

The ECO's detailed route converged in 49 minutes to 0 markers, with 0 shapes on the 3,717 reserved M7 tracks.
The whole sign-off run of the final top (`signoff run signoff/colonia_qrd.toml -j 10 --record`) was cut off in
its drc check, about 50 minutes in, when the machine stopped; its report was lost with the build folder. The
lines it had printed:

- passed: lock, size, placement, structure, equiv, crossings, design, grid, parasitics, corners, exceptions,
  sdc, coverage, gatesim, power, rtl, ir, lvs;
- slack: setup at SS in mode func -47.9 ps on 3 endpoints (TNS -0.117 ns), from `m_axis_res_tready` to the
  result queue's occupancy counter; hold met in both modes and at every corner;
- electrical: 8 pins over the slew limit, worst `place10271/Y` at 333.5 ps at SS against 320 ps;
- clocks: 71.7 ps at TT against 60 ps on 8 of 6,092 register clock pins, `u_registers.apb_pready` and its
  neighbours, behind the APB tree's buffer `clkbuf_2_1_0_apb_clk_regs`, whose sinks the ECO had split;
- macros and routing failed only on pending rows that this run had cleared (the tile's LEF and the three M1
  min-area markers), and slack on a stale hold row;
- drc (198 of 519 windows done), mutants, bench and levels had not reported.

Flat timing of this route (`make flat-timing`, runs/flat-timing.txt): setup at SS in mode func -61.3 ps, all
inside the tiles (-59.5 to -61.3 ps, as the tile alone), -51.6 ps at the top's own registers (3 endpoints); the
broadcast hop from tile 0 now +2.4 ps (was -182.0 ps); worst path across a tile edge -31.9 ps. At FF, hold
-11.9 ps inside every tile, as the tile alone (was -26.7 ps in tiles 1 and 5), and -1.3 ps at the top, from tile
0's bank write enable to its SRAM's write enable.

Next
----

The occupancy counter stands beside the scheduler, which reads it, across the block from the result port, so
the port's 490 ps input budget goes to the wire. The counter now takes the pop from a register (specification,
section RTL freeze), so the port reaches only that register and the output registers beside it.
