Count of top-level shapes on reserved M7 tracks
===============================================

`make reserved-tracks` (flow/colonia_qrd/count_reserved.tcl) counts the top level's own supply and
signal wires, vias and port pins near every third M7 track, and `make check-floorplan` holds the
count to zero. It was tried on a top grid built, for a trial, on an abstract of the tile written
before the tile's strap offset was corrected (see tile-grid.rst), so that the tiles' straps stood
52 nm into each track period.

The first version counted only shapes that overlap a reserved track's own 32 nm footprint. It
passed that grid:

.. code-block:: text

   reserved M7 tracks: 3773 tracks, 0 top-level shapes on them

The via stacks onto the tiles' straps put 4,320 M7 pads on each tile at 36 to 68 nm into the
period, 4 nm from a reserved wire's edge, where the chip could not route the track. The count now
takes the footprint with the track's spacing on each side (48 nm either side of the centre):

.. code-block:: text

   reserved M7 tracks: 3773 tracks, 34560 top-level shapes on them
     on a reserved track: VDD (721572 321964 721604 323556)

The same count on a grid of the top whose stacks all stand 112 nm into the period is recorded in
top-placement.rst. A strip of M7 drawn by hand on track 30 of the trial grid was also counted, as 1.

================================== ============== =================
input                              first version  with spacing
================================== ============== =================
stacks at 52 nm into the period    0              34,560
one hand-drawn strip on a track    1              1
================================== ============== =================
