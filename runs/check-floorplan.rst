Floorplan and scan check on a bad input
=======================================

`make check-floorplan` (flow/check_floorplan.tcl) reads a level's placed database and the flow's
settings and prints one line for each rule. It was run on the trial top of top-floorplan.rst,
whose grid rests on the tile abstract with the wrong strap offset (see tile-grid.rst and
reserved-tracks.rst). The first attempt stopped on two faults of the script itself: it called the
M6 pads of the grid's via stacks supply straps (24,993 of them), and it used a method that odb's
boxes lack (``dx``). Both were fixed. The run then gave:

.. code-block:: text

   ok   channels between tiles             8.64 8.64 8.64 um
   ok   SRAM pin channels of 12 um         0 blocked
   ok   room for the seventh window SRAM   a free 16.72 x 42 um place with its 12 um channel
   ok   reserved M7 tracks blocked         3774 obstructions
   FAIL no top-level shape on them         34560 shapes
   ok   scan chain 18 on apb_clk           1688 flops
   check-floorplan colonia_qrd: 1 rules broken

and exited with 1. On the placed tile of tile-placement.rst every rule held, with the starting
utilization at 58.0% and two chains of 5,593 and 5,594 flops.
