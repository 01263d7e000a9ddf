Pixel leaf balanced in the top's ECO
====================================

The first release run's top failed sign-off's clocks check on the skew of `clk` at its port registers, 51.0 ps
against 48.8 ps at SS (release-run-1.rst). The registers over the limit were the pixel stream's, on the leaf of
their own (`clock_pixel`) that the clock-tree hook delays by a chain of BUFx2 stages to the other port registers'
mean. The chain is sized on placement estimates, and nothing after the tree's stage measured it again.

Cause
-----

The top at commit 0e68020 (the floorplan ordered by name), routed in the build folder, was read on sign-off's
parasitics of its routed database (the ECO's input) at the three corners. The flow now reads the port registers
against the mean clock arrival of all of `clk`'s registers, which is what the port budgets count from
(`mean_clock_arrival` of the SDC's helper) and what sign-off holds them to:

.. code-block:: text

   routed, slow: mean of clk's registers 614.8 ps; 42 pixel port registers +63.1 to +67.0 ps, 268 other port registers -21.4 to +12.6 ps
   routed, fast: mean of clk's registers 405.0 ps; 42 pixel port registers +30.1 to +34.4 ps, 268 other port registers -18.4 to +6.8 ps
   routed, typical: mean of clk's registers 482.1 ps; 42 pixel port registers +43.0 to +47.0 ps, 268 other port registers -19.4 to +9.1 ps
   pixel chain at slow: 9 stages of 22.9 ps, pixel registers +63.1 to +67.0 ps about the mean

Routed, a stage of the chain takes 22.9 ps at SS where the tree's stage estimated 18.7 ps, so the nine stages
came out 38 ps slower than planned; and the tree's stage aimed at the other port registers' mean, which lies
above the mean of all registers. Both errors have the same sign, and the leaf landed 65 ps late.

Change (commit f4f4ef4)
-----------------------

- flow/colonia_qrd/port_balance.tcl: the port registers' offsets from `clk`'s mean at each corner, the stage
  delay measured on the chain, and the whole number of stages to take out of the chain (or add) that brings the
  pixel registers nearest the mean at the worst corner, allowing for the mean's own move.
- flow/colonia_qrd/eco.tcl: the ECO applies it first, on sign-off's parasitics, ahead of its whole global route
  and its repairs, which then time the pixel port paths against the new clock. A first trial took the stages out
  after the incremental global route had started, and the end of that route crashed (signal 11), as taking a
  stage out in the global-route stage's balance had stopped it with EST-0104.
- flow/colonia_qrd/port_guard.tcl, a stage after the ECO's detailed route (`11_eco_route.ports.rpt`): on
  sign-off's parasitics of that database (the threshold swap's input), the flow stops where a port register is
  further from the mean than 5% of the period less 5 ps (43.8 ps). The guard fails on the unbalanced routed
  database above: `worst port register offset 67.0 ps, limit 43.8 ps`.

ECO stage at f4f4ef4, build folder
----------------------------------

.. code-block:: text

   pixel chain at slow: 9 stages of 22.9 ps, pixel registers +63.1 to +67.0 ps about the mean
   pixel chain at fast: 9 stages of 12.5 ps, pixel registers +30.1 to +34.4 ps about the mean
   pixel chain at typical: 9 stages of 16.4 ps, pixel registers +43.0 to +47.0 ps about the mean
   pixel chain: 3 stages off, worst pixel register then 7.0 ps from the mean
   pixel chain: 6 stages after the balance
   port registers after the ECO rounds, changed nets from global route, slow: mean 613.8 ps; 42 pixel port registers -3.3 to +0.7 ps, 268 other port registers -20.5 to +13.5 ps
   port registers after the ECO rounds, changed nets from global route, fast: mean 404.4 ps; 42 pixel port registers -5.4 to -1.2 ps, 268 other port registers -17.7 to +7.4 ps
   port registers after the ECO rounds, changed nets from global route, typical: mean 481.3 ps; 42 pixel port registers -4.0 to +0.0 ps, 268 other port registers -18.7 to +9.9 ps

The ECO's own reading after its three rounds was +1.4 ps of setup at SS and +12.0 ps of hold at FF, before its
detailed route and the threshold swap.

Routed at f4f4ef4, build folder
-------------------------------

The ECO's detailed route of every net, sign-off's extraction of it, the guard, the threshold swap and the final
stages then ran in the build folder, and sign-off's clocks check alone (`signoff run --only clocks`) on the final
database:

.. code-block:: text

   guard:    worst port register offset 12.1 ps, limit 43.8 ps (5% of 976.0 ps less 5.0 ps)
   sign-off: port_skew/func/SS/clk 0.027356 ns (at most 0.0488), u_feeder.beat_data_q[18]$_DFF_P_/CLK at 0.6164, mean 0.589; 0 of 307 port registers over
             port_skew/func/TT/clk 0.024508 ns, port_skew/func/FF/clk 0.022933 ns; clock-pin slew 40.7 ps at TT; clocks: pass

The skew passed, but the guard had read 12.1 ps where sign-off read 27.4 ps. The register that sign-off names,
`beat_data_q[18]`, is on bit 18 of the pixel word, and the tree hook's list of port registers leaves out every port
with the index 18, meant for the APB scan chain's `scan_in[18]` and `scan_out[18]` only. The guard and the balance
now take the ports of that chain alone out, and the pixel group from the registers on the leaf itself. So listed,
the guard reads this database as sign-off does, to the tenth of a picosecond:

.. code-block:: text

   slow, registers on the pixel leaf: 42, -4.4 to -0.5 ps about the mean of 589.0 ps
   slow, other port registers: 269, -12.1 to +27.4 ps about the mean of 589.0 ps
   fast, registers on the pixel leaf: 42, -5.6 to -1.4 ps about the mean of 384.4 ps
   fast, other port registers: 269, -12.0 to +22.9 ps about the mean of 384.4 ps
   typical, registers on the pixel leaf: 42, -4.5 to -0.5 ps about the mean of 459.4 ps
   typical, other port registers: 269, -12.0 to +24.5 ps about the mean of 459.4 ps
   worst port register offset 27.4 ps, limit 43.8 ps (5% of 976.0 ps less 5.0 ps)

The tree hook's own list is unchanged, so bit 18's pixel registers stay on column 0's tree rather than on the
pixel leaf. That is a weakness of the clock-tree stage, left as it is for this release: the registers land where
column 0's tree puts them, which was +27.4 ps here, and the guard now sees them.

Hold after the ECO's route
--------------------------

The same route read hold at FF at -4.2 ps on sign-off's parasitics (one endpoint, a scan path from
`g_window[3].u_window.address_q[2]` in column 1 into `g_window[2].u_window.address_q[0]/SI` in column 0, whose
clocks arrive 63 ps apart), and +1.2 ps at TT; setup was +12.6 ps at SS. The ECO's last reading before its route
had been +12.0 ps at FF. The first release run had lost 13.9 ps the same way (+15.1 to +1.2 ps). The ECO's detailed
route of every net re-routes the clock trees as well, so it takes that much from its hold, and the ECO's margins
(10 ps in the first round, 15 in the later ones) left too little. Commit 11bff7e repairs hold 30 ps over the SDC's
in every round, which leaves about 14 ps after a loss of that size.

ECO stage at 11bff7e, build folder
----------------------------------

With the new margins the ECO's first round added 555 hold buffers (13 at 10 ps), and its rounds ended at:

.. code-block:: text

   corner slow setup_wns_ps 1.4 setup_tns_ps 0.0 hold_wns_ps 53.7 hold_tns_ps 0.0
   corner fast setup_wns_ps 143.8 setup_tns_ps 0.0 hold_wns_ps 24.3 hold_tns_ps 0.0
   corner typical setup_wns_ps 97.8 setup_tns_ps 0.0 hold_wns_ps 38.6 hold_tns_ps 0.0

The third round left hold at FF at +24.3 ps, short of the 30 ps asked, with setup at +1.4 ps at SS holding the
repair back (it repairs hold only where setup keeps 0 ps). The stage took 982 s (468 s before).

The ECO's detailed route of this database did not finish in the build folder: it was stopped twice, at 00:57 and
01:56, by a watch on free memory that keeps the second release run alive (the release run's tile models and
sign-off, then its top's detailed route, beside it). So the hold after the route at these margins is first read in
the second release run (release-run-2.rst), whose top is this database: its floorplan (a35c19aa) and clock-tree
stage (adc69ada) are byte-identical to the build folder's.
