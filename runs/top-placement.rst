Top placement
=============

The top was placed three times against views of the placed tile. The figures rest on those views and on
the SRAMs' typical-only models, so they are estimates: the tile's timing model comes from its placed
database with a trial clock tree built in the view's own session, and the top's clocks are ideal.

============================ ======================== ========================
figure                       first                    second
============================ ======================== ========================
tile views from              second tile run, no tree third tile run, trial tree
block                        710.640 x 356.940 um     715.230 x 359.100 um
synthesized cells            28,934 (8 tiles, 14 SRAMs) 28,954
setup WNS (SS, func)         -921 ps                  -67.7 ps
setup TNS (SS, func)         -118.2 ns                -293.7 ps
hold WNS (FF)                -628 ps                  -10.1 ps
global placement overflow    9.99%                    9.90%
scan chains 16, 17, 18       2,202, 2,203, 1,687      2,202, 2,203, 1,687
============================ ======================== ========================

The first run's worst paths were artefacts of the views and the constraints:

.. code-block:: text

   Startpoint: scan_in[14] (input port clocked by clk)
   Endpoint: g_tile[7].u_tile (rising edge-triggered flip-flop clocked by clk)
                       -643.78  302.22   macro clock tree delay
                       -246.89   55.33   library setup time
                                -921.36   slack (VIOLATED)

The tile's model had been written from a placed tile without a clock tree, where each clock gate
drives thousands of flops; its clock tree path read 8,333 ps in the slow view. The views are now
written after a trial tree (insertion 274 to 411 ps at SS), which is not saved into the tile's
database. The path itself runs from a scan input at the west edge to tile 7 at the east end in the
functional mode, where the chains carry no data, so the functional SDC of both levels now takes the
setup check off the scan ports (hold stays).

In the second run 13 endpoints fail setup. Twelve are the reduction tree's first level, which adds
two tiles' 64-bit partial sums in the cycle that they leave the tiles:

.. code-block:: text

   Startpoint: g_tile[4].u_tile (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_reduction.level1[183]$_DFF_P_
        186.88  186.88 v g_tile[4].u_tile/red_data[4] (qrd_tile)
         ... a 64-bit ripple of MAJ cells
        953.63   data arrival time
        -67.8   slack (VIOLATED)

The other is the enable of a bank's read clock gate (-3.9 ps). Both are the RTL's to change (a
register on red_data before the adder, or a faster adder). Hold fails by up to 10 ps at the fast
corner on the window SRAMs' address, write enable and chip enable, since the flow has no hold repair
before the clock tree. The reserved M7 tracks carry 0 top-level shapes of 3,725 tracks, the early
sign-off run passed on the placed database, and check-floorplan held every rule.

The third run, from a clean build folder on the fourth tile run's views and the RTL of that time
(29,563 synthesized cells, block 713.664 x 358.020 um), gave -26.0 ps and -764.6 ps of setup at
SS. The failing groups are u_rotator.leaving (-26.0 ps), the bank clock gates' enables (-25.2 ps),
u_feeder.window_data (-18.1 ps), u_results.occupancy (-17.2 ps) and u_results.m_axis_res_tdata
(-12.8 ps). Hold at FF fails by up to 11.4 ps on 40 pins of the window SRAMs (we_in, addr_in,
ce_in), which needs the hold repair of a later stage. The reserved M7 tracks carry 0 top-level
shapes on 3,717 tracks, and check-floorplan held every rule.

Not checked: clock tree, routing, flat timing across both levels, IR drop.
