Sixth top route: placement plan on the rebuilt tile's views
===========================================================

The top was built from synthesis at commit 3c2fa37 against the views of the rebuilt tile after its first ECO
and route (qrd_tile-eco-second.rst, before the second ECO), at the pinned 12 threads, with the grid stacks
and the placement plan of the fifth route. Global-route repair now estimates the nets it changes from
placement (commit 3c2fa37), after a trial on these views had stopped in that repair with GRT-0229. The run
reached the ECO stage, which ran at commit af23151 (whole global route first, `pin_access` left out inside
the incremental route). Its ECO route did not run, because the tile's second ECO changed the tile's views and
the top is to be built again against them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
   * - placement, after repair (estimates, ideal clocks)
     - +1.5 ps
     - not timed
   * - tree, before repair (estimates)
     - -111.6 ps, TNS -17.7 ns
     - -83.8 ps
   * - tree, after repair (estimates)
     - +0.5 ps
     - +19.4 ps
   * - global route, before repair (estimates)
     - -28.7 ps, TNS -1.28 ns
     - -3.6 ps
   * - global route, after repair (estimates)
     - -35.0 ps, TNS -1.88 ns
     - +19.5 ps
   * - detailed route, sign-off's parasitics (ECO input)
     - +5.8 ps
     - +5.9 ps
   * - after ECO round 1: unchanged nets on sign-off's parasitics, 64 changed nets from global route
     - +5.8 ps
     - +10.1 ps

The floorplan placed the broadcast register at the block's centre (353.3 to 360.3 x 175.5 to 182.5 um) with
its planned repeater groups along the spine. The detailed route converged in seven iterations (10,959, 1,414,
665, 19, 3, 3 and 0 markers, 2,377 s), with 0 top-level shapes on the 3,717 reserved M7 tracks. GRT-0229 did
not recur.

The global-route estimates read the top 40.8 ps worse in setup than sign-off's extraction of the routed
database, and the repair at global route, which estimates the nets it changes from placement, moved the
reading from -28.7 to -35.0 ps. The ECO then had little to do: 17 buffers for slew, one for hold, 46 nets
changed. Its hold margin leaves 10.1 ps at FF.

Not run: the ECO route, the final stage, sign-off, flat timing and the scan shift on this run's database. Its
figures hold against the tile's views before the tile's second ECO.
