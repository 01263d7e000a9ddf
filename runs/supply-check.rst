Supply pins after each stage
============================

`make check-supply` (flow/check_supply.tcl) was run read-only on every stage database of the tile built by the
third release run at b3e7a1e (final database 437705d4). The flow then ran `global_connect` only in the power grid,
route, ECO and final stages, so every cell added in between kept its supply pins on no net until the route, and
the scan-enable tree's dont_touch buffers until the final stage, because `global_connect` skips dont_touch cells
(ODB-0383):

==================== ============================ ===========================================
stage                supply pins off their supply cells
==================== ============================ ===========================================
4_pdn                0 of 181,938
5_global_place       36,918 of 208,060            buffers of the timing repair
6_place              38,674 of 209,816            19,337 cells of 26 kinds, all but 6 buffers
7_cts                41,644 of 212,786
7_repair, 8_grt      49,912 of 221,054
9_route              1,116 of 434,720             558 dont_touch scan-enable buffers
10_eco to 12_vt_swap 1,116 of 444,394             the same
final                0 of 444,394
==================== ============================ ===========================================

The database's own two rules (VDD and VSS) connect every one of those pins, as a copy of 6_place.odb and of
9_route.odb connected by them shows (all 209,816 and all 434,720 pins on their supply), so the rules were
complete and the connection came late.

Each stage that adds cells now calls `connect_supplies` (flow/common/open.tcl) before it saves its database: the
global and detailed placement, the clock tree and its repair, global route, the detailed route and the ECO, with
the dont_touch cells released for the connection. With the change, the tile built to global route at f30f9d7
(`make route-tile` stopped before the detailed route) has every supply pin of its placed database on its net
(209,816) and reads the same as the third release run's at placement (-38.1 ps, TNS -14.97 ns, the same
wirelength) and at global route (-115.6 ps at SS, -49.9 ps of hold at FF, 633,969 um). The layouts signed off so
far were built without it, and their final databases have every supply pin connected.
