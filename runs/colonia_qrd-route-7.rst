Seventh top route: on the views of the tile's second ECO
========================================================

The top was built from its floorplan at commit 87e4e6e against the views of the tile's second ECO route
(qrd_tile-eco-second.rst), at the pinned 12 threads, with the ECO route along a fresh global route and its
own layers and adjustments (commit 7fb0133).

The first attempt stopped in the placement stage. Repair had taken three of the broadcast hop's repeaters
from BUFx6f to BUFx12f, and the floorplan holds them FIRM side by side, so detailed placement could not
move them and its check failed:

::

   [WARNING DPL-0005] Overlap check failed (3).
    hop_165165 (BUFx6f_ASAP7_75t_L) overlaps hop_164164 (BUFx12f_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed.

Each repeater now has room beside it to grow to BUFx16f (1.25 of its own width, planned at a density of 0.3
in its box), and the room is marked taken for the other planned boxes. The second attempt ran through.

Figures
-------

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
   * - placement, after repair (estimates, ideal clocks)
     - +0.2 ps
     - not timed
   * - tree, before repair (estimates)
     - -87.1 ps, TNS -17.3 ns
     - -73.4 ps
   * - tree, after repair (estimates)
     - -64.0 ps, TNS -0.20 ns
     - +19.1 ps
   * - global route, after repair (estimates)
     - -61.3 ps, TNS -0.09 ns
     - +20.0 ps
   * - detailed route, sign-off's parasitics (ECO input)
     - -57.5 ps, TNS -0.51 ns
     - +7.7 ps
   * - after ECO round 3 (kept wires on sign-off's parasitics, 1,242 changed nets from global route)
     - -40.1 ps, TNS -0.79 ns
     - +11.5 ps

The detailed route converged in seven iterations (10,843, 1,193, 550, 25, 6, 6 and 0 markers, 1,940 s),
and the ECO's route along a fresh global route in seven (11,259, 1,244, 633, 22, 6, 6 and 0, 2,138 s). The
front half, floorplan to global route, took 12 minutes.

Cause of the setup miss
-----------------------

Every worst path of the ECO runs from a tile's broadcast output to `u_broadcast`, and the tile's own arc
takes most of the cycle: clock to `bco_row[1]` of tile 4 is 789.8 ps at 183 ps of output slew, and to
`bco_row[4]` of tile 0 716.3 ps, where the sixth route's views gave the hop 5.8 ps in hand. These are the
tile's output paths that its second ECO route detoured at the north port edge (output setup -157.7 ps in the
tile's own sign-off). The three ECO rounds sized the hop's repeaters and gates and stopped at -40.1 ps,
because the rest of the path is inside the tile. The miss is the tile's and is taken there.

Sign-off
--------

Whole run of the final database at commit e13fb24, with the tile's views and GDS of the second ECO route that
the top was built on, kept in a folder of their own (`signoff run signoff/colonia_qrd.toml -j 8 --record -D
tile_views=build/flow/qrd_tile-views13`), since the tile's final database moved on to its third ECO during
the run:

.. list-table::
   :header-rows: 1

   * - item
     - fourth route (008db76)
     - seventh route
   * - setup, func, SS
     - -40.9 ps, 19 endpoints
     - -74.0 ps, 40 endpoints, TNS -0.33 ns
   * - hold
     - -5.0 ps at FF
     - met
   * - slew at SS (limit 320 ps)
     - 330.6 ps, 1 pin
     - 359.4 ps, 4 pins
   * - clock-pin slew at TT (limit 60 ps)
     - 79.1 ps, 10 pins
     - met
   * - port skew (limit 48.8 ps)
     - 60.3 ps
     - met

drc passes with 0 markers outside the 17 rules that stock blocks break too (395,988 markers there, 519 of 2,592
windows), so the grid stacks' V6, M6 and V7 classes of the fourth route are gone from a whole run. The grid, lvs,
the gate-level runs (22 of 22), routing and mutants pass. The levels check is open, because no run of the
tile's own has judged the tile GDS of this snapshot, and for the same reason the power check gave each tile 0 W
(power/instances.tsv). Its 95.8 mW, 86.5 mW of it the SRAMs, and its static drop of 0.73% therefore leave the
tiles' 8 x 24 mW out and are not the block's figures; at 008db76, with the tiles' own runs, the drop was 0.60%.

The placement plan of the APB registers and the pixel port registers (colonia_qrd-hop-plan.rst) has met the
clock-pin slew and the port skew, and the hold repair met hold. The route cost the hop 33.9 ps against the
ECO's last reading (-40.1 to -74.0 ps), on the same tile arcs.

The flow's own final reports (OpenRCX) read +136.6 ps and -43.5 ps at SS, and they are not the sign-off
figures (README, section Status).

On the tile's third views, to global route
------------------------------------------

After the whole runs, the tile's views were written from its third ECO's final database (its clock to
`bco_row[1]` arc at SS fell from 691 to 442 ps) and the top's front half ran again on them, floorplan to
global route, to judge them there:

.. list-table::
   :header-rows: 1

   * - point
     - seventh route
     - on the third views
   * - placement, after repair (estimates, ideal clocks)
     - +0.2 ps
     - +1.7 ps
   * - global route, after repair (estimates)
     - -61.3 ps
     - -41.7 ps

The hop is no longer among the worst paths. The worst now runs from `u_rotator.opi_data[11]` into tile 7 on a
net that global-route repair left at 875 ps of slew at the tile's pin. The global-route estimates read the
sixth route about 40 ps worse than sign-off did after its detailed route. The route, ECO and sign-off of this
build are still to come, and the build folder's later top stages are the seventh route's until they run.
