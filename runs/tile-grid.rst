Tile supply straps and the reserved M7 tracks
=============================================

The tile's M5 straps must sit between the top's reserved M7 tracks (every third track, 0.192 um
apart), because the top reaches them by via stacks from M8. The first grid asked for 96 nm straps
centred 0.112 um into each period:

.. code-block:: text

   [ERROR PDN-0114] Width (0.0960 um) specified for layer M5 in not a valid width, must be 0.0240,
   0.1200, 0.2160, ...

M5 takes only the widths of its cut classes. The straps are now 0.12 um wide, and the stacks from
M8 have one column of cuts (`add_pdn_connect -max_columns 1`), so that their M6 and M7 pads are one
cut wide and clear of the reserved tracks whatever the strap width.

The next grid was read back strap by strap. Its centres lay 52 nm into the period, not 112 nm:
pdngen's `-offset` runs from the core's edge to the strap's centre, not to its edge. The offset is
now computed for the centre, and the check counts the via stacks' M7 pads on reserved tracks.

============================== =========== ===========
figure                         before      after
============================== =========== ===========
strap width                    0.096 (refused)  0.120
strap centre in the period     0.052 um    0.112 um
M7 pads on reserved tracks     not counted 0 of 49,986
============================== =========== ===========

The last row comes from a trial of the top's grid on views written from the tile's floorplan, not
from its placed database.
