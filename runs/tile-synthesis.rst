First synthesis of the tile
===========================

`make synth-tile` on the tile's RTL as it stood in the working tree (ORFS synthesis, CORNER WC,
LVT and RVT, empty adder map, `-noabc`, ABC aimed at 800 ps) gave:

.. code-block:: text

   99092 1.21E+04 cells
   11503 3.35E+03   DFFHQNx1_ASAP7_75t_L
       7    1.837   ICGx1_ASAP7_75t_R
   Chip area for module '\qrd_tile': 12094.664040

That is four times the plan's 25,000 cells and twice the 50,000 of the tile's limits, with 11,503
flops a tile. Synthesis of a later RTL gave 98,306 cells and 11,998 um2. The die follows the area:
with the flops counted as their SDFH twins (12,837 um2) and 58% utilization the core is
22,134 um2, shaped so that the block comes out 2:1:

================================ =================================
figure                           value
================================ =================================
tile die                         173.760 x 129.870 um
tile core                        172.584 x 128.250 um
block die                        724.464 x 364.500 um (1.99 : 1)
spine                            100.44 um
================================ =================================

The planned block was 457 x 229 um. The cell count is the RTL's to bring down: the register file
and the lane account for most of the flops.
