Tile placement
==============

The tile went through `make place-tile` four times, each on the RTL of the working tree at the
time of its synthesis. The RTL changed under every run, so each row belongs to its own snapshot.

========= ============ ========== ===================== ============ ============ =========
run       synthesized  flops      stage reached         WNS (SS)     TNS (SS)     hold (FF)
========= ============ ========== ===================== ============ ============ =========
first     98,306       11,511     global placement      -591 ps      -618.6 ns    not timed
second    88,240       11,187     placed and repaired   -433 ps      -477.3 ns    +1.8 ps
third     89,716       11,368     placed and repaired   -459 ps      -537.8 ns    +1.8 ps
fourth    88,790       11,374     placed and repaired   -18.6 ps     -50.2 ps     +1.9 ps
========= ============ ========== ===================== ============ ============ =========

Setup is at the slow corner after repair, with 5% derates, 30 ps of uncertainty, scan flops and
ideal clocks, from estimated parasitics. The third run is the functional mode, timed one corner a
session (build/flow/qrd_tile/6_place.slow.rpt and .fast.rpt). The second run's figures were taken
with scan_en free, before the flow set the functional mode for its figures. The first run was
stopped in repair because its RTL had been replaced, so its slack is the one repair started from.

The first three runs miss the target of -49 ps by the netlist's logic depth, not by placement. The second
run's netlist, timed before placement with no wire at all, was already 431 ps short in the lane:

.. code-block:: text

   Startpoint: u_lane.u_prerot.start_skip$_DFF_P_
   Endpoint: u_lane.iterate[0].u_stage.out_y[35]$_DFF_P_
     ... 5 buffers of fanout, a 3:2 compression (XNOR, XOR), a 36-bit carry chain (OA21, AO21, MAJ)
          1348.9   data arrival time
          -431.0   slack (VIOLATED)

After placement the worst endpoints of the third run, by register group, were:

=============================================== ========= ============
register group                                  endpoints worst slack
=============================================== ========= ============
u_lane.u_x_gain.result, u_lane.u_y_gain.result  72        -459 ps
u_lane.iterate[*].u_stage.out_x, out_y          840       -457 ps
u_lane.u_x_gain / u_y_gain partial sums         150       -443 ps
u_lane.u_prerot.start_x, start_y, measure_*     58        -439 ps
u_mult.product, u_mult.out_data                 81        -421 ps
u_lane.op_x, op_y                               72        -410 ps
u_accum.g_context[*].g_sum[*].stored            162       -398 ps
u_mult.op_a, op_acc, op_b                       108       -393 ps
u_queue.mult_head                               88        -159 ps
=============================================== ========= ============

Repair changed 3,103 cells and added 187 buffers, and gained about 2 ps: each of these is one long
adder or compressor between two registers, and 100 ps of each miss is wire and load that
placement added to the bare logic. The fourth run shows that most of it came from ABC's stock speed script, which ignores the
delay target and maps long adders as ripple chains. Placement itself is healthy: global placement ended at 9.8% overflow, repair left no slew,
capacitance or fanout violation, check-floorplan held every rule (58.0% starting utilization,
64.4% after placement, chains of 5,684 and 5,684 flops), and the early sign-off run passed on the
placed database. Hold was met at both corners without hold repair (+17.4 ps slow, +1.8 ps fast),
with ideal clocks.

The fourth run, mapped by the delay-driven ABC script at 700 ps (tile-synthesis-timing.rst), meets
the target at placement: 15 endpoints fail, the worst by 18.6 ps (u_lane.op_y[11] to
u_lane.u_prerot.measure_prerotation[4]), then u_lane.u_prerot.start_x (-5.6 ps) and u_lane.op_x,
op_y (-2.9 ps). Its die is 171.072 x 126.630 um, with 100,447 cells after placement and 13,309 um2
(62.3% of the core), and check-floorplan held every rule.

Not checked: routing, clock tree, and timing at the routed corners.
