Bring-up of the top's floorplan, grid and placement
===================================================

The top's stages were first run on views of the tile written from its floorplan database (pins
and outline right, timing arcs without placement), to find the faults of the scripts before the
placed tile existed. Each stop and its fix:

======================================================= ==================================================
tool's line                                             fix
======================================================= ==================================================
``STA-0171 ... syntax error`` on ``qrd_tile #(``        Yosys writes the tile's default parameter values
                                                        on its instances; flow/synth.sh drops them
``MPL-0034 Cannot place g_tile[0].u_tile at (1.92,      the core snapped to the site grid; margins are now
1.92) ... outside of the core (1.944, 2.16)``           1.728 um (whole sites and track periods) and
                                                        2.16 um (whole rows)
``MPL-0034 ... g_tile[3] ... (722.688, ...) outside     the core width is the tiles' span rounded up to
of the core (... 722.682, ...)``                        whole sites
``STA-1140 library fakeram7_256x32 already exists``     the fast corner reads a renamed copy of the
                                                        SRAMs' typical views
``STA-0366 port 'scan_in\[([0-9]|1[0-7])\]' not         the SDC names the core chains' ports one by one
found``
``scan: flops without a scan twin: ... u_macro``        the swap skips block masters
``DPL-0004 Placed in rows check failed (78)``           taps had been put under the reserved place of
(``TAP_TAPCELL_ROW_590...``)                            the seventh window SRAM; its rows are now cut
======================================================= ==================================================

With those fixes the trial ran through global placement and repair: 6,121 scan flops in chains
16 and 17 (2,216 and 2,217 flops, clk) and 18 (1,688, apb_clk), worst setup slack -38.6 ps at the
slow corner. Those figures rest on a tile model without placement and decided nothing about timing.
The trial also showed 4.2 us of slew on the scan enable's 6,121 SE pins: repair had left the net
alone while case analysis held it constant. The flow now leaves `scan_en` and `test_mode` free
while it repairs.
