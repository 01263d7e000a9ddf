Scan swap by instance re-creation
=================================

The first scan stage on the tile (`make place-tile`, stage `3_scan.odb`) stopped at the first flop:

.. code-block:: text

   Error: scan_swap.tcl, 20 swap of _182696_ to SDFHx1_ASAP7_75t_L failed

odb's `swapMaster` takes only a master with the same pins, and SDFHx1 adds SE and SI to the pins of
DFFHQNx1. The stage now records the flop's connections, destroys it and creates an SDFH of the same
name with the same nets, then ties SE to `scan_en`. The second run swapped all 11,511 flops of the
tile in 9 s, and 6,121 flops of the top.

The top's run then stopped on its macros, which odb also calls sequential (they have clock pins):
the stage skips block masters.

============================ ============ ============
figure                       before       after
============================ ============ ============
tile flops swapped           0 (stopped)  11,511
top flops swapped            0 (stopped)  6,121
============================ ============ ============
