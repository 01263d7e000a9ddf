Tile rebuilt, ECO at a fifth of slew margin
===========================================

The build folder was lost with the machine, so `make route-top` rebuilt the tile from the committed files
at 8 threads. The stages up to the ECO's input repeat the earlier run exactly: placement at -18.6 ps
(TNS -50.2 ps) and, on sign-off's parasitics of the routed tile, -84.7 ps at SS and -46.4 ps hold at FF.

Change
------

The tile's ECO (flow/qrd_tile/eco.tcl) repaired slew and capacitance at a margin of 20% in place of 10%,
and once more after hold repair, because sign-off had read 17 to 27 scan-enable pins of register-file
clock gates at up to 338 ps at FF after the ECO's route, against 320 ps. The top's ECO got the same
change.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ECO at 10% (qrd_tile-eco.rst)
     - ECO at 20%, this run
   * - ECO's repair_design
     - 41 slew violations, 48 buffers
     - 70 slew violations, 78 buffers in 67 nets; none after hold repair
   * - ECO's own slack, placement estimates on changed nets
     - setup +5.0 ps, hold +10.0 ps
     - setup +5.0 ps, hold +10.0 ps
   * - nets routed again
     - 3,341
     - 3,396
   * - ECO route
     - 32,618 markers to 0 in seven iterations
     - 33,809 markers to 0 in nine passes, 60 minutes
   * - sign-off setup at SS, func
     - -59.5 ps, 231 endpoints, TNS -3.9 ns
     - -71.3 ps, 264 endpoints, TNS -3.88 ns
   * - sign-off hold at FF
     - -11.8 ps, 3 endpoints
     - -17.5 ps, 4 endpoints (-10.5 ps at TT, 2 endpoints)
   * - sign-off slew over 320 ps
     - 27 pins at FF, 338 ps; 17 at SS, 326 ps
     - 51 pins at FF, 340.3 ps; 26 at SS, 331.7 ps

The change did not help. The worst slew pins are the scan enables of the register file's x and y gates
(`g_context[0].u_regfile.g_slot[4].u_y_gate.u_icg/SE`, 340.3 ps at FF), on nets of 68 and 85 loads
driven by BUFx24 buffers (`wire29704`, `wire29702`) that the ECO's own repair_design inserted: the
routed database before the ECO has no such cells. Those nets were sized against placement estimates
that came out about a third short of sign-off's extraction after routing, so a larger margin on the
same estimate moves the miss but does not remove it. The next ECO round has to time its new nets
from global route (or split such nets by fanout), not from placement.

The worst setup path is unchanged in kind: `tile_id_q[2]` through the queue's diagonal compare into a
select net that `place20338`, `place20337` and `place20335` (BUFx6f) spread over about 90 loads
(117 ps on the last stage alone, at 45 fF), then into `u_queue.mult_head[67]`; its capture clock is
28.5 ps earlier than its launch clock (`clkbuf_3_4__f` against `clkbuf_3_3__f`).

Sign-off of this tile (`signoff run signoff/qrd_tile.toml -j 3 --record`): see signoff-excerpts.txt.
