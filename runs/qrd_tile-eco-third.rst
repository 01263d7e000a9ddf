Tile: third ECO and its route
=============================

The second ECO's route (qrd_tile-eco-second.rst) left setup at -95.2 ps, the outputs at -157.7 ps and slew
up to 622 ps on 72 pins, all at the north port edge, on nets that its global route had detoured in its
congestion iterations. This run repairs that database once more on sign-off's parasitics and routes it
along a fresh global route that gives the worst tenth of the nets by slack precedence in those iterations
(`-critical_nets_percentage 10`, commit 87e4e6e).

Kept wires
----------

Two trials were to show what the detailed router does with kept wires in its first iteration. Neither
finished, so the cause of the 26,000 markers of the second ECO's kept-wire route is still not found:

- on the second ECO's database (12_eco.odb, 107,971 wired nets) the router reached 26,484 markers after
  iteration 0 again, and the process was stopped by the machine's memory limit in iteration 1, because a
  views run had been started beside it;
- on the routed database of the second ECO (13_eco_route.odb, no change at all) it stopped with DRT-1231 (a
  scan flop's SE pin with no access point, `g_context[1].u_regfile.g_slot[1].b_stored[35]`) after a fifth
  of iteration 0, with 0 markers so far and 25 GB in use.

The router does read a database's wires as its initial routing and keeps such nets in its first three
iterations (its incremental rip-up mode). Its track assignment still ran over all 992,232 guides, as in a
whole route (463,074 vertical and 316,850 horizontal wires), and iteration 0 took 7 min 14 s and 31.9 GB
against 8 min 53 s and 31.7 GB for the whole route of 13_eco_route. A kept-wire route is not used.

ECO
---

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS
     - hold at FF
   * - 13_eco_route on sign-off's parasitics (ECO input)
     - -157.7 ps, TNS -2.94 ns
     - +10.8 ps
   * - after repair, the ECO's own reading (placement estimates on changed nets)
     - +15.0 ps
     - +10.8 ps
   * - after round 1 (267 changed nets from global route)
     - -58.4 ps, TNS -1.66 ns
     - +10.8 ps
   * - after round 2 (279 changed nets)
     - -47.7 ps
     - +10.8 ps
   * - after round 3 (281 changed nets)
     - -46.6 ps, TNS -0.88 ns
     - +10.8 ps

With a 5 ps hold margin the ECO added no hold buffer. Rounds 2 and 3 changed 20 and 2 nets and stopped,
because repair estimates the nets it touches from placement and reads them as met. The worst path after
round 3 runs from `bci_row_q[1]` into `u_queue.mult_head[18]`; its BUFx6f `place16335` drives 12 loads
spread over 55 um (x = 59 to 114 um at y = 119 um) at 45.7 fF on its global route, and the next buffer takes
213.7 ps. Every cell of the worst paths and of the slew misses (up to 434 ps at `_137556_/A`) lies in the
band y = 113 to 122 um under the north edge.

Route
-----

The fresh global route with critical nets still needed 14 congestion iterations, as in 13_eco_route, and
came to 671,253 um (671,681 um before).
The detailed route converged in eight iterations (33,551, 5,986, 4,605, 235, 22, 5, 5 and 0 markers, 2,768 s
with the global route).

Sign-off
--------

Whole run of the final database at commit e13fb24 (`signoff run signoff/qrd_tile.toml -j 6 --record`),
against the second ECO's route:

.. list-table::
   :header-rows: 1

   * - item
     - second ECO routed
     - third ECO routed
   * - setup, func, SS
     - -95.2 ps, 67 endpoints, TNS -2.58 ns
     - -165.6 ps, 57 endpoints, TNS -1.22 ns
   * - setup, func, TT
     - -7.4 ps, 1 endpoint
     - -47.1 ps, 2 endpoints
   * - output setup
     - -157.7 ps, 3 endpoints
     - met
   * - hold
     - met, +10.8 ps at FF
     - met
   * - slew at SS (limit 320 ps)
     - 622 ps, 72 pins
     - 570 ps, 48 pins

The output paths are repaired, and the route has moved the miss to the inputs. The worst path now runs from
`bci_data[48]` through its port buffer `input34224`, which drives one hold buffer 13 um away
(94.3, 122.0 to 107.5, 123.1 um) at 33.2 fF, so the hold buffer takes 216.8 ps:

::

   1   33.2273    0.2760    0.0832    1.0782 ^ input34224/Y (BUFx2_ASAP7_75t_R)
   1    2.9318    0.0392    0.2168    1.2950 ^ hold35605/Y (BUFx2_ASAP7_75t_R)
                                       -0.1656   slack (VIOLATED)

`bci_data[43]` has the same shape (`input34219`, 29.1 fF to a cell 12.5 um away). The second ECO's route had
detoured net34445 in the same way (4.2 to 32.5 fF between two cells 13 um apart). Each fresh global route
detours a different few nets in the band under the north pins (M5 pins at y = 126.5 um, port buffers, the
broadcast row registers and the ECO's hold buffers between y = 113 and 126 um), and the critical-net
precedence did not keep them, because these nets read met on the ECO's placement estimates. The routed
picture (qrd_tile_routed.png) shows M4 and M5 crowded over the north-west half of the tile.

Three ECO-and-route attempts at the tile's setup have now been made: the ECO rounds of
qrd_tile-eco-rounds.rst and the second ECO of qrd_tile-eco-second.rst, each with its route, and this one. The
best whole-run setup is still the first attempt's -26.5 ps. What limits every attempt is the north port
band's congestion, which the ECOs have not cleared while the detailed router cannot route from kept wires.

The band's crowding starts at the pins. All 377 signal pins of the tile lie on its north edge on M5, and
the pin placer, asked for two tracks between pins, packed the 156 broadcast pins into 16 um of it (bci_data
at 86.7 to 93.5 um, bco_data at 94.6 to 101.4 um), so their nets funnel through one narrow column of M4 and
M5 into the band. With six tracks between pins (commit b1c1539) a trial build spreads them over 86.6 to
134.1 um, within the broadcast group's own share of the edge, and placed at -38.1 ps (TNS -14.97 ns)
against the current tile's -49.9 ps (TNS -24.07 ns), with the same global placement overflow (0.193). Its global route
needed 4 congestion iterations instead of 9 and 633,969 um instead of 641,481 um, and read -115.6 ps (TNS
-80.5 ns) at SS against -136.4 ps (TNS -99.3 ns) on its estimates; its detailed route has not run. The tile must be built again for it, and the
band's density and the input hold repair ahead of routing are the next measures if the global route still
detours there.

Notes
-----

- The digests of stages 11_eco_route and 13_eco_route were written again without running them. Their script
  gained the critical-net option (which they do not set) and, before 13_eco_route ran, the taking off of kept
  wires (a no-op on 10_eco.odb, whose 115,456 nets hold no wire). An empty build folder runs them again.
- A first start of this route ran beside the top's detailed route and was stopped by the machine's memory
  limit in iteration 1.
