Runs
====

Each row is one run of the flow on the RTL of the working tree at the time of its synthesis. Slack
is setup at the slow corner and hold at the fast corner. Placed rows are after repair from
estimated parasitics with ideal clocks, and their overflow is global placement's final density
overflow. Routed rows give sign-off's slack from its own extraction, global route's overflow and
sign-off's count of router markers.

========================= ================= ========== ========== ========= ======== ===== ===============
run                       stage reached     WNS        TNS        hold      overflow DRC   area (um2)
========================= ================= ========== ========== ========= ======== ===== ===============
tile, first               global placement  -591 ps    -618.6 ns  not timed 0.10     none  12,837
tile, second              placed, repaired  -433 ps    -477.3 ns  +1.8 ps   0.10     none  13,624
tile, third               placed, repaired  -459 ps    -537.8 ns  +1.8 ps   0.098    none  13,826
top, trial                placed, repaired  -38.6 ps   -187.5 ps  -10.8 ps  0.10     none  views of the tile's floorplan
top, first                placed, repaired  -921 ps    -118.2 ns  -628 ps   0.0999   none  190,940 with macros
top, second               placed, repaired  -67.7 ps   -293.7 ps  -10.1 ps  0.099    none  190,940 with macros
tile, fourth (clean)      placed, repaired  -18.6 ps   -50.2 ps   +1.9 ps   0.099    none  13,309
top, third (clean)        placed, repaired  -26.0 ps   -764.6 ps  -11.4 ps  0.0998   none  189,788 with macros
tile, stock gated tree    tree (stopped)    -271.5 ps  -18.4 ns   -44.6 ps  none     none  13,720
tile, first route         routed, signoff   -84.7 ps   -28.9 ns   -46.4 ps  0        2     13,885
top, first route          detailed route    -96.8 ps   -9.9 ns    +9.5 ps   0        591   routed tile's views
tile, ECO                 ECO, global route +5.0 ps    0          +10.0 ps  0        open  14,217
tile, ECO routed          routed, signoff   -59.5 ps   -3.9 ns    -11.8 ps  0        0     14,217
top, second route         routed, signoff   -45.8 ps   -134.8 ps  -5.8 ps   0        0     tile views before ECO
top, third route          routed, signoff   -47.9 ps   -117 ps    met       0        0     sign-off cut off in drc
tile, rebuilt, ECO 20%    routed, signoff   -71.3 ps   -3.88 ns   -17.5 ps  0        0     14,155
top, fourth route         routed, signoff   -40.9 ps   -150 ps    -5.0 ps   0        0     rebuilt tile's views
top, grid stacks (test)   power grid only   n/a        n/a        n/a       n/a      0     60 x 52 um test die
top, hop plan (trial)     global route      -36.4 ps   -0.43 ns   +2.2 ps   0        none  fourth route's tile views
tile, payload enable      placed, repaired  -49.9 ps   -8.67 ns   not timed 0.193    none  13,626
tile, ECO rounds          ECO, 3 rounds     +0.1 ps    0          +15.0 ps  0        open  14,813
top, fifth route          ECO, 3 rounds     +2.2 ps    0          +5.0 ps   0.195    open  previous tile's views
tile, ECO rounds routed   routed, signoff   -26.5 ps   -0.98 ns   -20.9 ps  0        0     14,746
top, sixth route          ECO, 1 round      +5.8 ps    0          +10.1 ps  0        open  rebuilt tile's views
tile, second ECO          ECO, 3 rounds     +4.4 ps    0          +13.7 ps  0        open  14,896
tile, second ECO routed   routed, signoff   -157.7 ps  -2.94 ns   +10.8 ps  0        0     14,828
top, seventh route        ECO, 3 rounds     -40.1 ps   -0.79 ns   +11.5 ps  0        open  second ECO route's tile views
tile, third ECO           ECO, 3 rounds     -46.6 ps   -0.88 ns   +10.8 ps  0        open  from 14,828
top, seventh route        routed, signoff   -74.0 ps   -0.33 ns   met       0        0     second ECO route's tile views
tile, third ECO routed    routed, signoff   -165.6 ps  -1.22 ns   met       0        0     14,835
top, third tile views     global route      -41.7 ps   -0.20 ns   +19.6 ps  0        none  third ECO route's tile views
tile, spread pins (trial) global route      -115.6 ps  -80.5 ns   -49.9 ps  0        none  placed at -38.1 ps
tile, spread pins         routed, sign-off  -119.7 ps  -50.76 ns  -43.1 ps  0        0     stages 2-8 of the trial
tile, spread pins, ECO    routed, sign-off  -21.9 ps   -0.36 ns   +3.0 ps   0        0     one ECO, its route
tile, threshold swap      routed, signoff   +10.1 ps   0          +3.0 ps   0        0     14,759, SIGNOFF PASS
top, eighth route         routed, sign-off  -11.5 ps   -0.30 ns   +6.8 ps   0        0     threshold-swap tile
top, eighth, swap         threshold swap    +10.4 ps   0          +6.8 ps   0        0     flow on sign-off SPEF
top, eighth route         routed, signoff   +10.9 ps   0          +6.8 ps   0        0     5,887, SIGNOFF PASS
tile, threshold swap      routed, signoff   +10.1 ps   0          +3.0 ps   0        0     again at 03678f7, PASS
top, ninth route          routed, sign-off  -36.5 ps   -0.33 ns   +4.2 ps   0        0     corrected tile models
top, ninth, ECO routed    routed, sign-off  -15.2 ps   -15.2 ps   +9.5 ps   0        0     one ECO, two rounds
top, ninth, swap          threshold swap    +14.5 ps   0          +9.5 ps   0        0     flow on sign-off SPEF
tile, release run         routed, signoff   +10.1 ps   0          +3.0 ps   0        0     clean clone, PASS
top, release run, swap    threshold swap    +14.6 ps   0          +1.2 ps   0        0     flow on sign-off SPEF
top, release run          routed, signoff   met        0          met       0        0     clocks FAIL, port skew
top, pixel balance ECO    ECO, 3 rounds     +1.4 ps    0          +12.0 ps  0        open  pixel leaf -3 ps, f4f4ef4
top, pixel balance routed threshold swap    +12.6 ps   0          -4.2 ps   0        0     clocks pass, 27.4 ps skew
top, ECO hold 30 ps       ECO, 3 rounds     +1.4 ps    0          +24.3 ps  0        open  555 hold buffers, 11bff7e
tile, second release      routed, signoff   +10.1 ps   0          +3.0 ps   0        0     clean clone, PASS
top, second release, swap threshold swap    +15.3 ps   0          +14.0 ps  0        0     flow on sign-off SPEF
top, second release       routed, signoff   +15.3 ps   0          +14.0 ps  0        0     record FAIL, cell area
tile, release 1.0         routed, signoff   +10.1 ps   0          +3.0 ps   0        0     same clone, PASS
top, release 1.0          routed, signoff   +15.3 ps   0          +14.0 ps  0        0     PASS, release bars
tile, release candidate   routed, signoff   +10.1 ps   0          +3.0 ps   0        0     FAIL, power time-out
tile, APB mend            routed, signoff   +10.1 ps   0          +3.0 ps   0        0     ce92b47, PASS
top, APB mend route       routed, sign-off  -16.8 ps   -0.64 ns   -2.9 ps   0        0     ce92b47, 29,562 cells
top, APB mend ECO         ECO, 2 rounds     +10.9 ps   0          +27.4 ps  0        open  151 hold buffers
top, APB mend ECO routed  port guard        not read   not read   not read  0        0     bit 18 at +49.2 ps
tile, supply connection   routed, signoff   +10.1 ps   0          +4.0 ps   0        0     68455f7, PASS
top, supply connection    ECO, rounds       +10.4 ps   0          +18.8 ps  0        open  68455f7, route -21.0 ps
tile, sixth release       routed, signoff   +10.1 ps   0          +4.0 ps   0        0     29c7fe5, PASS
top, sixth release swap   threshold swap    +10.2 ps   0          +16.1 ps  0        0     flow on sign-off SPEF
top, sixth release        routed, signoff   +10.0 ps   0          +16.1 ps  0        0     FAIL, slew 328.8 ps
top, slew repair route    slew ECO route    not read   not read   not read  0        78    0ecc91a, router
top, ECO slew split       threshold swap    +10.6 ps   0          +18.5 ps  0        0     a43798e, no slew miss
tile, seventh release     routed, signoff   +10.1 ps   0          +4.0 ps   0        0     e513f36, PASS
top, seventh release swap threshold swap    +10.6 ps   0          +18.5 ps  0        0     flow on sign-off SPEF
========================= ================= ========== ========== ========= ======== ===== ===============

The top's first route row is against the routed tile's views, with its slack after the tree and repair
from placement estimates (global route then read -279.8 ps and -132.3 ps, colonia_qrd-route-1.rst), and the detailed router's marker count after its tenth iteration, when
the run had stopped converging (15,601, 2,409, then 594 in the ninth and 591 in the tenth). It had
written no routed database when this table was written.

The rows top, third route, tile, rebuilt, and top, fourth route give sign-off's figures from their whole
runs (signoff-excerpts.txt holds the last two); the third route's sign-off was cut off in drc when the
machine stopped; the fourth's ran whole and fails drc in the top's power grid (colonia_qrd-route-4.rst). The tile and top were
rebuilt by one `make route-top` from an empty build folder, at commit 008db76.

The tile's ECO routed row and the top's second route give sign-off's figures from the whole runs of
both levels (signoff-excerpts.txt); the tile's DRC column is the detailed router's count, and sign-off's
routing and DRC results are in the excerpts. The top's second route was built against the tile's views from
before the ECO and signed off with the views after it (colonia_qrd-route-2.rst).

The tile's ECO row gives the ECO session's own slack, with sign-off's parasitics on the nets it left
alone and placement estimates on the nets it changed, at a 5 ps setup and 10 ps hold margin. Its
detailed route and sign-off were still to come when the row was written.

Records:

- tile-synthesis.rst: the first synthesis and the outline that follows from it
- scan-swap.rst: the scan swap that odb refused, and its fix
- tile-grid.rst: strap width and offset between the reserved M7 tracks
- top-floorplan.rst: bring-up of the top's stages on trial views
- reserved-tracks.rst: the count of shapes on reserved tracks, failing on a bad grid
- check-floorplan.rst: the floorplan and scan check, failing on a bad input
- tile-placement.rst: the tile's four placements and the paths that miss
- tile-synthesis-timing.rst: ABC mapped for delay, which closed the tile at placement
- top-placement.rst: the top's placements and their views
- qrd_tile-clock-tree.rst: the stock tree's skew over the clock gates, the gates split and sized, and
  the global route's kept-back capacity
- qrd_tile-route.rst: the tile's first route and sign-off run, and what is left for the ECO
- colonia_qrd-route-1.rst: the top's clock trunk, its balance by hand, and its first route
- colonia_qrd-route-2.rst: the router markers at the tiles' pin edge, the columns' clocks, and the top's second route
- qrd_tile-eco.rst: the tile's ECO from sign-off's parasitics, its clock gates, scan enables,
  setup, hold and min-area markers
- colonia_qrd-route-3.rst: the tile's views from sign-off's parasitics, the top's ECO stages, and the
  third route, whose sign-off was cut off in drc
- qrd_tile-eco-margin.rst: the tile rebuilt from a clean build folder with the ECO's slew margin at a
  fifth, which moved the scan-enable slew miss and did not remove it
- colonia_qrd-route-4.rst: the top rebuilt with the result queue's registered pop, its ECO at a fifth of
  slew margin, and what sign-off reads after one ECO round
- colonia_qrd-grid-stacks.rst: the grid's M5-to-M8 via stacks, cut pitch, row bound and M7 end pads, on
  a test die with the flow's deck
- colonia_qrd-hop-plan.rst: the placement plan for the broadcast hop, the APB leaves and the pixel port
  registers, tried to global route
- parasitics-agreement.rst: the flow's timing against sign-off's parasitics on the same paths, and the
  ECO rounds that follow from it
- views-check.rst: the hand-off views and the Liberty check, failing on the models' missing on-chip
  variation
- qrd_tile-eco-rounds.rst: the tile with the queue's payload enable, the scan-enable tree and three ECO
  rounds
- colonia_qrd-route-5.rst: the top with the new grid stacks and placement plan, on the previous tile's
  views, and sign-off's drc of its first route
- qrd_tile-eco-second.rst: why the ECOs kept no wires, the ECO's route along a fresh global route, its
  whole sign-off, and a second ECO on it
- colonia_qrd-route-6.rst: the top's placement plan on the rebuilt tile's views, to its ECO
- colonia_qrd-route-7.rst: the top on the views of the tile's second ECO route, its hop repeaters given
  room to grow, and its whole sign-off
- qrd_tile-eco-third.rst: the kept-wire trials, a third ECO, its route with critical-net precedence, and
  its whole sign-off; the north port band as the limit of the three attempts
- qrd_tile-threshold-swap.rst: the tile with spread pins, one ECO and the threshold-swap ECO that keeps
  every wire, and its whole sign-off (SIGNOFF PASS)
- colonia_qrd-route-8.rst: the top on the threshold-swapped tile's views, with its own threshold swap
- tile-models.rst: the tile's models made tables over clock and input transition with the tile's own
  derates, which the views check and flat timing of the eighth route bear out
- colonia_qrd-route-9.rst: the top built again on the corrected tile models
- release-run-6.rst: the fifth run's build folder carried on at 29c7fe5: the tile passed again, the top's
  sign-off failed on the slew of one scan-enable net and on the record's count of excepted endpoints, and the
  slew repair stage of 0ecc91a left 78 router markers
- release-run-5.rst: `make signoff` under the release bars at 68455f7 from an empty build folder; the tile's
  sign-off passed with the supply connection, and the top's run went on past the record
- release-run-1.rst: `make signoff` under the release bars from a fresh clone, whose tile repeated the build
  exactly and whose top, packed in another order by an address-ordered floorplan, missed port skew
- release-run-2.rst: `make signoff` under the release bars from a fresh clone at 11bff7e: the tile passed, the
  top passed every design check (port skew 31.1 ps) and failed the record check on its cell area, which the
  ECO's hold margin had raised by 7%
- release-1.0.rst: `make signoff` under the release bars again in the second release run's clone at 7edb8ee, with
  every stage up to date, and the views built and checked there
- release-run-3.rst: `make signoff` under the release bars from a fresh clone at b3e7a1e, which doubles the
  sign-off's time-outs: the tile's routed, ECO and final databases byte-identical
  to the second release run's; stopped with the working session, without a verdict
- release-run-4.rst: `make signoff` under the release bars at ce92b47 with the APB register mend: the tile passed
  on the third release run's databases, and the top's flow stopped at the port guard on bit 18 of the pixel word
- supply-check.rst: supply pins on no net after each stage, before every stage that adds cells connected them
- colonia_qrd-pixel-balance.rst: the pixel leaf balanced again in the top's ECO on sign-off's parasitics, the
  port guard after the ECO's route, and the ECO's hold margins set from what its route took from hold

The ECO rows of this session (tile, ECO rounds and top, fifth route) give the ECO's reading after its
last round, with sign-off's parasitics on every kept wire and global routes on the changed nets, before
the ECO's detailed route; the grid test row counts the flow's deck markers in the stack rules.
colonia_qrd_placed.png and colonia_qrd_routed.png show the seventh route's top, and qrd_tile_placed.png and
qrd_tile_routed.png the tile of qrd_tile-eco-third.rst, placed and after its third ECO's route, written by
`make images`. The seventh route's and the third ECO's routed rows give sign-off's figures from their whole runs
at commit e13fb24 (signoff-excerpts.txt). The rows on the third tile views and the spread pins give the global-route stage's own estimates
(the tile's grt stage repairs no hold).
The rows from the spread pins' route on give the flow's own timing on sign-off's SPEF of the routed
database at the threshold-swap stage's input and output (the timer agrees with sign-off on the same
parasitics, parasitics-agreement.rst), except the threshold swap's tile row, which gives its whole sign-off
run at commit 554ad63, and the top's signoff row, its whole run at commit 35b089e.
The ninth route's rows give the flow's own timing on sign-off's SPEF at its detailed route, its ECO's route and
its threshold swap; its whole sign-off run at commit 71eef85 passes with +14.5 ps at SS and +9.5 ps at FF
(colonia_qrd-route-9.rst). The tile's second threshold-swap row is its whole run again at 03678f7, beside the
ninth route's build, with the figures of the first. The pictures are now those of the ninth route's top and of
the threshold-swapped tile.
The release run's rows come from a fresh clone (release-run-1.rst): the tile's is its sign-off under the release
bars, the top's swap row the flow's own timing on sign-off's SPEF, and the top's last row its sign-off, whose slack
check passed and whose clocks check failed on the skew at the port registers (51.0 ps against 48.8 ps).
The pixel balance rows are the top at 0e68020's floorplan in the build folder: the ECO rows give the ECO's
reading after its last round, the routed row the flow's own timing on sign-off's SPEF at the threshold swap and
sign-off's clocks check alone on the final database.
The second release run's rows come from its fresh clone (release-run-2.rst): the tile's and the top's last rows
are their sign-off runs under the release bars, the top's swap row the flow's own timing on sign-off's SPEF.
The release 1.0 rows are the sign-off runs under the release bars in the same clone at 7edb8ee, on the same
databases, and the release candidate row the tile's sign-off at 3181548, which failed on the power check's
40-minute time-out (release-1.0.rst). colonia_qrd_placed.png and colonia_qrd_routed.png now show release 1.0's top.
The APB mend rows come from release-run-4.rst: the tile's is its sign-off under the release bars at ce92b47 on the
third release run's databases, the top's route row the flow's own timing on sign-off's SPEF at the ECO's input,
its ECO row the ECO's reading after its last round, and its last row the port guard on sign-off's SPEF of the
ECO's routed database, which stopped the flow before the threshold swap and sign-off.
The supply connection rows come from release-run-5.rst: the tile's is its sign-off under the release bars at
68455f7, the top's the ECO's reading after its last round. The sixth release rows come from release-run-6.rst, on
the same build folder at 29c7fe5: the tile's and the top's last rows are their sign-off runs under the release bars,
the top's swap row the flow's own timing on sign-off's SPEF, and the slew repair row the detailed router's marker
count at the end of the slew repair's route at 0ecc91a, on a database that no sign-off has read, and the ECO
slew split row the flow's own timing on sign-off's SPEF at the threshold swap of the top built at a43798e.
The seventh release rows come from release-run-7.rst, a run from an empty build folder at e513f36 (stage inputs
of a43798e): the tile's is its sign-off under the release bars, the top's swap row the flow's own timing on
sign-off's SPEF at the threshold swap.
