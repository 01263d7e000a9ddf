colonia-qrd specification
=========================

colonia-qrd keeps a QR factor of the background covariance of the last 256 pixels of an imager line stream and runs
the adaptive coherence estimator (ACE) on every pixel. Each pixel has N binned bands (N = 48 as built). For every
pixel the block

- folds the new pixel x into the upper-triangular factor R by Givens rotations (update),
- removes the pixel y that leaves the 256-pixel window by hyperbolic rotations (downdate),
- solves R^T z = x and R^T w = s by forward substitution, s being the target signature,
- reports w.z, z.z and w.w and the decision (w.z)^2 >= tau (w.w)(z.z).

The block runs at 1.024 GHz (976 ps) in ASAP7 and takes one pixel every 960 cycles, sustained. It is built as eight
copies of the hardened rotation tile `qrd_tile` and the top `colonia_qrd`, which holds the spine logic, the 14
SRAMs and the tiles. The ports, registers and result fields are in the colonia-qrd interface manual.

Sizes
-----

=============================== ================================ ===========================================
item                            value                            note
=============================== ================================ ===========================================
band count N                    48                               parameter `BANDS`, 40 to 52
tiles                           8                                column j of R in tile j mod 8
column slots a tile C           ceil(N/8)                        6 at N = 48, 7 at N = 49 to 52
pixel contexts                  3                                parameter `CONTEXTS`
slot length P                   960 cycles                       parameter `SLOT_CYCLES`
step length S                   45 cycles                        parameter `STEP_CYCLES`
lane latency L                  18 cycles                        issue to result in the register file
window                          256 pixels of N x 16 bits        six 256 x 128 SRAMs, seventh above N = 48
factor entry                    32 bits, 16 fraction bits        signed, in the factor banks
lane word                       36 bits, 18 fraction bits        signed
=============================== ================================ ===========================================

Cell counts and band count
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first syntheses (runs/tile-synthesis.rst, runs/tile-placement.rst) gave about 89,700 cells a tile, of which
11,368 are flip-flops and about 9,000 buffers and inverters, and about 29,000 cells for the top's own logic. The
lane and the multiplier take about 62,000 cells of a tile: 24 iterations of a 36-bit CORDIC at two iterations a
stage need both outcomes of a stage's second iteration to meet 976 ps at the slow corner. The register files take
6,580 flip-flops.

The band count changes only the register file's column slots (C = 6 at N = 41 to 48, 5 at N = 40), about 2,000
cells a tile for a slot, so no band count in the accepted range brings a tile near its estimate of 25,000 cells.
N = 48 is kept: it is the planned count, and it gives the 14 SRAMs of the requirements, where N = 40 would drop a
window SRAM and 8 bands to save under 3% of a tile. The tile's count was therefore above the first limit of its
sign-off configuration (75,000 cells).

The planned tile size is corrected to about 90,000 cells, the count of the first synthesis, and the tile's sign-off
configuration allows 180,000. The planned 25,000 cells had counted the lane and the multiplier at a fraction of
the size that 976 ps at the slow corner needs. The top's own logic, about 29,000 cells against its estimate of
18,000, stays within its limit of 36,000.

Arithmetic
----------

This section defines every result bit. The reference model (model/qrd_model.py) implements it, and the RTL matches
the model bit for bit. `>>>` is an arithmetic shift right, which truncates towards minus infinity. `sat36(v)`
clamps v to [-2^35, 2^35 - 1], `sat32` and `sat16` likewise.

Scaling
~~~~~~~

A band count p (unsigned 16 bits) enters the lane as p x 2^-6, which the lane word holds exactly as the integer
p << 12. The signature is scaled the same way. The largest value is then 1,024, a column norm over 256 pixels stays
below 16,384, and with d0 at most 28,000 every diagonal entry stays below 2^15.

A factor entry e (32 bits, 16 fraction bits) enters the lane as e << 2. A lane word v leaves for the bank as
`sat32(round(v / 4))`, where the rounding is half away from zero: `(v + 2) >>> 2` for v >= 0 and
`-((-v + 2) >>> 2)` for v < 0.

CORDIC lane
~~~~~~~~~~~

Every mode runs 24 iterations with the shift sequences

=========== =================================================================
mode        shifts s_0 to s_23
=========== =================================================================
circular    0, 1, 2, ..., 23
hyperbolic  1, 2, 3, 4, 4, 5, ..., 13, 13, 14, ..., 22 (4 and 13 repeated)
linear      0, 1, 2, ..., 23
=========== =================================================================

Iteration n takes (X, Y) to (X', Y') with shift s = s_n and direction bit d_n:

=========== ========================= ========================= =========================
mode        d_n = 1                   d_n = 0                   vectoring d_n
=========== ========================= ========================= =========================
circular    X + (Y>>>s), Y - (X>>>s)  X - (Y>>>s), Y + (X>>>s)  Y >= 0
hyperbolic  X - (Y>>>s), Y - (X>>>s)  X + (Y>>>s), Y + (X>>>s)  Y >= 0
linear      X, Y - (X>>>s)            X, Y + (X>>>s)            Y >= 0
=========== ========================= ========================= =========================

Both shifts of one iteration read the values from before it. In vectoring mode d_n follows from Y; in rotation
mode it is taken from a broadcast. No intermediate value leaves the 36-bit range for operands within the stated
ranges, so the iterations do not saturate (out of range, a value wraps at 36 bits after every second iteration, where the lane registers it).

Gain compensation multiplies a result by a 26-bit constant: `sat36((v * G) >>> 25)`, with Gc = 20,376,027 for
circular results and Gh = 40,516,878 for hyperbolic results (round(2^25/K) for the gains
K = 1.64676025812 and 0.82815936096 of the sequences above).

Lane operations:

- Circular vectoring (update, diagonal tile). X = R[k][k], Y = x[k]. The result R'[k][k] = comp_c(X_24) is kept as
  a lane word; d_0 to d_23 are broadcast.
- Circular rotation (update, other columns j > k). X = R[k][j] from the bank, Y = x[j]. R'[k][j] = comp_c(X_24) and
  x'[j] = comp_c(Y_24), both kept as lane words.
- Hyperbolic vectoring (downdate, diagonal tile). X = R'[k][k], Y = y[k]. With U = X + Y and V = X - Y, the row
  faults if U <= 0 or V <= 0 (then X <= |Y|). A faulting row, and every row of a pixel that is not downdated, is
  skipped: R''[k][k] = X and the broadcast carries skip = 1 (and fault = 1 for a fault), with m, n and the
  direction bits 0. Otherwise the row is pre-rotated by m ln 2 towards U = V, bl being the bit length of a positive
  number. If U >= V, then n = 0, m = (bl(U) - bl(V)) >> 1, U' = U >>> m and V' = sat36(V << m). If U < V (a
  negative y[k]), then n = 1, m = (bl(V) - bl(U)) >> 1, U' = sat36(U << m) and V' = V >>> m. m is at most 17. The
  iterations start from X_0 = (U' + V') >>> 1 and Y_0 = (U' - V') >>> 1, and R''[k][k] = comp_h(X_24). m, n and
  d_0 to d_23 are broadcast.
- Hyperbolic rotation (downdate, other columns). X = R'[k][j], Y = y[j]. With skip, R''[k][j] = X and y[j] is kept.
  Otherwise U, V, U', V', X_0 and Y_0 are formed as above with the broadcast m and n (U and V may have any sign here),
  R''[k][j] = comp_h(X_24) and y'[j] = comp_h(Y_24).
- Reciprocal (linear vectoring, diagonal tile, after the hyperbolic vectoring). X = max(R''[k][k], 1), taken as the
  lane word before write-back rounding, with its leading one at bit p. X is normalized to Xn = X << (34 - p), and the iterations run from (Xn, 2^34). The reciprocal word
  is {2'b00, p[5:0], q[23:0]} with q = 2 D - (2^24 - 1), where D is the direction bits read as a binary number with
  d_0 as its most significant bit. q x 2^-23 approximates 2^34 / Xn.

Every R'' entry is written back to the bank as `sat32(round(v / 4))`. The diagonal's reciprocal word goes to the
bank's spare word for that column.

Multiplier
~~~~~~~~~~

Each tile has one signed 36 x 36 multiplier with a shift and an adder behind it, and a latency M of 4 cycles from
issue to result. Its operations:

- z[k] = sat36((b[k] * q) >>> (p + 5)) and w[k] = sat36((c[k] * q) >>> (p + 5)), on the diagonal tile, with p and q
  from the reciprocal word of column k as read back from the bank.
- Forward step for column j > k: b[j] = sat36(b[j] - ((e * z[k]) >>> 16)) and c[j] = sat36(c[j] - ((e * w[k]) >>> 16)),
  with e = R''[k][j] as written to the bank (32 bits).
- Accumulation on the diagonal tile: A_wz += (w[k] * z[k]) >>> 16, A_zz += (z[k] * z[k]) >>> 16,
  A_ww += (w[k] * w[k]) >>> 16, in 64-bit accumulators (20 fraction bits), which cannot overflow.

b and c start each pixel as x and s.

Score
~~~~~

The reduction tree adds the eight tiles' accumulators of a context exactly. With the sums A_wz, A_zz and A_ww and
tau (16 bits, 16 fraction bits), the pixel is a target when A_wz^2 x 2^16 >= tau x A_ww x A_zz, computed exactly in
integers.

Drift bound
~~~~~~~~~~~

The factor is never rebuilt, so every rounding of the update and downdate stays in it until software restarts the
block. The drift is measured as in model/drift.py. With the window covariance A_t = d0^2 I + sum of x x^T over the
256 pixels of the window (scaled units), its Cholesky factor L_t and the stored factor R_t, the whitened drift is

.. math::

   \delta_t = \lVert L_t^{-1} (\hat R_t^T \hat R_t - A_t) L_t^{-T} \rVert_2 .

Exact rotations keep the signed Gram matrix of the rows in flight, R^T R + x x^T - y y^T. A rounding turns a row
pair W leaving a lane operation into W + D and adds W^T D + D^T W + D^T D to that matrix (negated for the leaving
pixel's row). Later rotations carry the changed rows but keep the sum, so the drift after T pixels is exactly the
sum of what each pixel added, and no error is amplified or damped by the rotations that follow it.

One column pair of a lane operation is off by at most beta. Every iteration truncates both shifted operands by
less than 1 LSB (2^-18), each later iteration n scales the pair by at most its norm, and the gain multiply scales by
G 2^-25 and truncates by less than 1 LSB:

.. math::

   \beta = \frac{G}{2^{25}} \sum_{n=0}^{23} \sqrt{2}\,(1 - 2^{-s_n}) \prod_{i>n} \lVert M_i \rVert + \sqrt{2},
   \qquad
   \lVert M_i \rVert = \sqrt{1 + 2^{-2 s_i}} \ \text{(circular)}, \quad 1 + 2^{-s_i} \ \text{(hyperbolic)}.

The hyperbolic sum also carries the pre-rotation's truncation, under 1 LSB in each of X_0 and Y_0, through all 24
iterations. A vectoring drops its Y_24. Induction on :math:`|Y_{n+1}| = \big||Y_n| - (X_n \ggg s_n)\big|` gives
:math:`|Y_{24}| < a X_{24} + c`, where a is the angle left after the last iteration and c collects the
truncations. With every diagonal below 2^15 (section Scaling), the dropped residual is rho < a (2^15 + 1 LSB) +
c G 2^-25. Gain compensation leaves the gain g = G K 2^-25, and write-back rounds each entry by at most 2 LSB.

============================== ================= =================
term                           circular          hyperbolic
============================== ================= =================
beta, one column pair          20.33 LSB         46.67 LSB
a                              1.19e-7           2.38e-7
c G 2^-25                      14.4 LSB          31.3 LSB
dropped residual rho           1,038 LSB         2,079 LSB
gain g - 1                     -1.54e-8          -6.18e-9
============================== ================= =================

A pixel's errors, stacked by operation over the N(N+1)/2 = 1,176 entries, have the 2-norms
||D_u|| <= 34.3 beta_c + rho_c = 6.62e-3 (update), ||D_d|| = 1.40e-2 (downdate) and ||D_w|| = 2.6e-4 (write-back),
in scaled units. Every window holds d0^2 I, so ||D L^-T|| <= ||D|| / d0. The rows that the pixel's operations
produce are bounded in the window's metric by the leverage lambda = y^T A_t^-1 y of the leaving pixel:
omega_u^2 = phi N (1 + lambda) for the rows of R' and the N - 1 reduced new pixels, omega_d^2 = phi (1 + (N - 1)
lambda) for the rows of R'' and the reduced leaving pixels, and omega_w^2 = phi for the written rows, where
phi = (1 + eta) / (1 - eta) allows for a drift eta already in the factor. An earlier window is measured in the
metric of the last one, A_t <= kappa A_T. One pixel then adds at most

.. math::

   b = \frac{2 \sqrt{\kappa}}{d_0} \sum_{o} \omega_o \lVert D_o \rVert
     + \frac{1}{d_0^2} \sum_{o} \lVert D_o \rVert^2
     + \kappa \sum_{o} \lvert g_o^2 - 1 \rvert\, \omega_o^2 ,

summed over update, downdate and write-back, and the drift after T pixels is at most B(T), the sum of b over the
pixels. The first 256 pixels are not downdated, so for them lambda = 0 and the downdate terms vanish.

The bound rests on these assumptions:

====================================== ============================================= =======================
assumption                             held by the design                            run of 4,096 pixels
====================================== ============================================= =======================
no wrap or saturation in the lane,     yes, for the input ranges of section Scaling  no range events
pre-rotation or banks
no downdate fault                      no, a fault is flagged on the result          no faults
d0 > 0                                 set by software, b scales as 1/d0             d0 = 16
leverage lambda <= 0.5                 no, only lambda <= y^T y / d0^2 (about        largest 0.32
                                       2e5 at d0 = 16)
stationarity kappa <= 4                no                                            largest 3.0
drift eta <= 0.1                       no                                            largest 0.015
====================================== ============================================= =======================

With N = 48 and d0 = 16 the bound and the measurement compare as follows:

====================================== ============== ==================
item                                   bound          measured
====================================== ============== ==================
one pixel, window filled               3.48e-2        3.7e-6 (slope)
one pixel in its own window            1.74e-2        0.41% of the bound
one pixel, first 256 pixels            1.28e-2
4,096 pixels                           137            1.50e-2
====================================== ============== ==================

The bound is a worst case. It takes every truncation at its extreme, aligns the errors of all 1,176 entries with
the weakest direction of the window, and aligns the reduced pixel vectors of all 48 rows. It is about 9,000 times
the measured drift. Taken a priori, the induction on eta closes only over the first 6 pixels (B + b <= 0.1), so the
bound does not support the restart interval of 4,096 pixels, which rests on the measurement. The gain term alone,
1.2e-5 a pixel, is three times the measured slope, and with a diagonal limit of 1,024 (the run's largest diagonal
is 943) in place of 2^15 the bound falls only to 1.56e-2 a pixel. A bound near the measurement would need a
statistical model of the truncation errors.

model/drift_bound.py computes the bound from the model's constants, runs model/drift.py over 4,096 pixels (seed 1,
d0 = 16, a report every 512 pixels), and checks on that run the assumptions (eta at every pixel, in that pixel's
window), the drift that each pixel adds against the bound of one pixel, and each reported drift against B(T). It
fails if drift.py does not run.

Schedule
--------

Pixel slots and contexts
~~~~~~~~~~~~~~~~~~~~~~~~

A slot counter divides time into slots of P = 960 cycles, from the end of the core reset. A pixel starts at a slot
boundary if a complete pixel is staged, the factor is initialized, no start is pending, and the result queue has
room for it and every pixel in flight. The queue's count frees a popped entry one cycle after the pop. A pixel started in slot number q uses context q mod 3. A pixel takes
(N + 4) S + 30 cycles (2,370 at N = 48, 2,550 at N = 52), less than 3P, so its context is free again when slot
q + 3 begins.

Steps
~~~~~

A pixel's life is a sequence of steps of S = 45 cycles from its slot boundary: LOAD (step -1), steps 0 to N + 1, and
REDUCE. The scheduler sends each tile a command for each step, which is in the tile's command input register in the
cycle before the step's offset 0. An operation issued at offset n has its operands in the lane or multiplier operand
register in that cycle. In step s:

- update of row s (s < N): the diagonal tile s mod 8 issues the circular vectoring at offset 0;
- downdate of row s - 1 (1 <= s <= N): the diagonal tile (s - 1) mod 8 issues the hyperbolic vectoring at offset 1,
  and its reciprocal at offset 19, as soon as R''[s-1][s-1] is in its register file;
- forward step of row s - 2 (2 <= s <= N + 1): the diagonal tile (s - 2) mod 8 issues z at offset 4 and w at
  offset 5 on the multiplier, and broadcasts them together from its broadcast register at offset 10;
- every tile reads the factor row s + 1 it holds (entries R[s+1][j], j >= s + 1) into its register file.

A broadcast that reaches a tile queues that tile's work for the row: circular rotations of its columns j > k,
hyperbolic rotations of its columns j > k, or forward steps of its columns j > k and, on the diagonal tile, the three
accumulations. Queued work issues in arrival order, one lane operation and one multiplier operation a cycle, and
gives way to the fixed-offset operations above. Two exceptions keep the recurrences short: the next column
(j = k + 1) of a broadcast row goes ahead of all older queued work, and on the diagonal tile the three accumulations
follow the forward steps of their row. Bank accesses go in the order: reciprocal write, reciprocal read,
write-backs, row reads.

Because contexts start P = 21 S + 15 cycles apart, the fixed-offset operations of the three contexts fall on
distinct cycles modulo S (offsets 0, 1, 4, 5, 19 and those plus 15 and 30), so they never meet in a lane, on the
multiplier or on the broadcast.

Recurrences and budgets
~~~~~~~~~~~~~~~~~~~~~~~

The update's recurrence is: vectoring issue (offset 0), direction bits in the tile's broadcast register at offset
15, in every tile's broadcast input register at offset 17, rotation of column s + 1 issued at offset 18 and its
x[s+1] in the register file at offset 36, before the next vectoring at offset 45. The downdate runs one cycle later.
The reciprocal of R''[s-1][s-1] is issued at offset 19 and ready at 37, written to the bank at 37 and read back into
the tile's input register by 42, before z needs it at offset 49.

The broadcast from the diagonal tile's output register to every tile's input register takes 2 cycles, and an operand
is in the lane or multiplier operand register the cycle after: 3 cycles in all. A factor bank read takes 5 cycles
(tile address register, SRAM, top read register, tile input register, operand register). Both are checked by
assertions in the testbench.

Row hazard: the next pixel reads row k in its step k - 1, at least P - 2S - 60 = 810 cycles after this pixel
wrote it back.

The schedule simulation in the reference model (model/schedule.py) replays this schedule cycle by cycle for
N = 40 to 52, checks every lane, multiplier, bank and broadcast slot, the register-file and accumulator use of each
context, the recurrences and the row hazard, and prints the latency and cycles a pixel.

Tile
----

The tile holds columns j = t + 8i (slot i = 0 to C - 1, while j < N) of its index t.

- CORDIC lane: operand register, two pre-rotation stages, twelve iteration stages of two iterations, two gain
  stages and the result register. The direction bits of a vectoring are in the broadcast output register 15
  cycles after issue.
- Register file, for each context and slot: x, y, b and c (lane words); the prefetched factor row R (32 bits, two
  rows); the updated row R' (lane words, two rows); the downdated row R'' (32 bits, two rows); and the diagonal
  values of the row in flight. Every entry has a valid bit, and use of an invalid entry fires an assertion.
- Multiplier with three 64-bit accumulators and a fault bit for each context.
- Lane controller: decodes commands and broadcasts into lane, multiplier and bank operations as in Schedule, keeps
  the queue of broadcast work, and drives the bank port.

Bank map of tile t, column slot i (column j = t + 8i): entry R[k][j] is at address base_i + k, with
base_i = i (t + 1) + 4 i (i - 1), and the reciprocal of R[j][j] is at address 255 - i. At N = 52 tile 3 uses 196
entry words and 7 spare words.

INIT writes all 256 words of the bank: d0 (from `opi_data`, entry format) at the diagonal addresses base_i + j,
and 0 elsewhere. It takes 256 cycles.

Top
---

- Pixel feeder: AXI4-Stream slave, staging register of N x 16 bits, framing checks, window address (pixel index
  mod 256) and fill count. The first 256 pixels after a start are not downdated (`warm`).
- Window store: `qrd_window_ram` wrappers around six `fakeram_256x128` (macro m holds bands 8m to 8m + 7, band 8m + i
  in bits [16i+15:16i]). At the LOAD step the leaving pixel is read, macro by macro, before the new pixel is written.
- Factor banks: `qrd_factor_ram` wrappers around eight `fakeram7_256x32`, bank t served by tile t only. Each read is
  registered in the top.
- Central network: the operand rotator (puts x, y and s of column slot i, bands t + 8i, on tile t's operand channel
  during LOAD, and d0 during INIT), the broadcast register (takes the one valid `bco_` of the cycle and drives
  `bci_` of all eight tiles), and the reduction tree (adds the eight tiles' `red_` sums and ORs their fault bits).
- Pass scheduler: slot counter, context steps and commands, start and INIT sequencing.
- Score unit: tau of each context, the ACE decision, result formatting, and the four-entry result queue.
- APB registers and the commit transfer: working set, committed set, and a toggle handshake that moves the
  committed set into the core (the set is held stable until the core acknowledges).
- Reset synchronizers (`qrd_reset_sync`), a bit synchronizer (`qrd_sync_bit`) and clock gates (`qrd_clock_gate`),
  each a wrapper.

Clocks, resets and modes
------------------------

The clocks, resets and their minimum lengths are in the interface manual, section Resets. Every clock gate is an
ICG cell inside `qrd_clock_gate`, with its test enable on `scan_en`, and its enable forced high while the domain's
reset is asserted, so that every gated flip-flop sees the synchronous reset. Port registers and reset
synchronizers are on ungated clocks. Before the clock tree is built, the flow splits every gate into clones of at
most 16 registers by place, sized to ICGx4, each sharing the gate's clock, enable and test enable. Each clone then
drives its registers directly, and the tree is built over the root net with gates and ungated registers as its
sinks (runs/qrd_tile-clock-tree.rst). The tile's `test_mode` input has no load.

In mode `func` both clocks run at their periods with `scan_en` = 0 and `test_mode` = 0. In mode `shift` both run at
100 MHz with `scan_en` = 1. Full scan, with chains inside a partition and a clock domain: two a tile, two core chains
and one APB chain in the top, 19 in all.

Floorplan
---------

The tile's core is its synthesized cell area, with every flip-flop counted as its scan twin, over the starting
utilization of 0.58. At 11,487 um2 of synthesized cells that gives a tile of 171.072 x 126.630 um
(runs/tile-synthesis-timing.rst). All tile pins lie on the long edge that faces the spine, with the clock pin at
its middle. The tile routes M1 to M5 and has its supply pins on M5, with its straps placed between the top's
reserved M7 tracks.

The block is a rectangle of 713.664 x 358.020 um (1.99 : 1):

- four tiles in the south row (R0, pin edge north) and four in the north row (MX, pin edge south), 8.64 um apart,
  so that the channels stay plain and below 10 um;
- a spine of 100.44 um between the rows, which holds the 84 um window SRAMs with their halos;
- each factor bank in the spine under its own tile, north banks in the north half, its pin edge facing its
  tile's column, with 1.08 um between the two banks of a column so that no bank pin touches the other bank;
- the six window SRAMs in three back-to-back pairs, each pin edge on its own channel of 12 um kept free of cells
  by soft blockages, and a free place with its channel for the seventh (N above 48);
- the pixel stream, APB, clock, reset and scan ports on the spine's span of the west edge, and the result stream on
  its east edge.

The top routes signals up to M7. M8 and M9 carry a supply mesh that reaches the tiles' M5 straps and the spine's
rails by via stacks. The spine's M5 straps and their stacks stop 2 um short of the tiles' pin edges, so that
every tile pin can leave on M5 or M6. Every third M7 track is blocked by an obstruction built from the M7 track grid, and no via
stack of the grid stands on one. `make reserved-tracks` counts the top's shapes on those tracks.

The static drop of 3% is shared as 1% inside a tile and 2% in the top. For the analysis each 256 x 32 bank draws
2 mW and each 256 x 128 macro 5 mW, and each tile its own power under the sustained workload.

RTL freeze
----------

The RTL is frozen at commit fbb1dd2, the last change to rtl/. The first full pass of the layout called for no
change to it. The outline that the freeze fixes is the tile's 171.072 x 126.630 um, from its measured cell area at
a starting utilization of 0.58, and the block's 713.664 x 358.020 um, from four tiles and three channels of
8.64 um across and two tiles and the spine of 100.44 um down. A later change to the RTL needs a reason from a
report, a review or a failing test.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - reason
   * - reduction tree
     - the first adder level sums the south and north tiles of one column (t and t + 4) in place of
       neighbouring tiles of one row
     - the top's global-route timing report: tile 4's partial sums reached the adder of tiles 4 and 5
       over about 300 um in the same cycle, 319 ps short at SS; the sum is exact, so results are
       unchanged
   * - block top
     - the tile instances take the block's band count (`BANDS`) in place of the tile's default
     - the whole-block model comparison at N = 52 (`make -C tb sim-bands`) failed from its first result,
       because every tile kept 48 rows; at N = 48 the synthesized netlist is byte for byte the same
   * - block top
     - the tiles take no parameter in the block's own build; a build at another band count sets
       theirs with the define QRD_TILE_BANDS, and an elaboration check holds it to the block's
     - the tile's sign-off (design check, bench/parameters) refuses a parameter override of the tile,
       and its mutant bench, which builds the mutated tile without parameters, stopped at the
       override (PINNOTFOUND)
   * - result queue
     - the occupancy counter that the scheduler reads takes the pop from a register, one cycle late
     - the top's sign-off after its third route: `m_axis_res_tready` reached the counter, which stands
       at the scheduler across the block from the result port, 47.9 ps short at SS; a count high by
       one for a cycle delays an admission by at most one slot and never lets the queue overflow
   * - tile work queue
     - the payload of the multiplier queue's head (context, row, z and w) loads by its own enable,
       only when a new row takes the head, while its control fields take the next operation as before
     - the tile's sign-off after its rebuilt route: from `tile_id_q` through the broadcast decode into
       a select net of about 90 loads spread over the whole head, 71.3 ps short at SS; the payload is
       the same in every operation of a row, so the result and the issue cycles are unchanged, and an
       assertion compares the payload with the whole head's select in every simulation

Clocking
--------

`clk` enters at the west edge and runs as a buffered trunk of BUFx16f stages, at most 90 um apart, along the
spine's centre line to the spine's centre. There it splits into a west and an east half, each ending in two taps,
one for each tile column. A tap drives its two tiles' clock pins and a branch buffer, under which the tree builder
builds the column's register tree and clock gates. A column holds the spine logic from the west face of the
window SRAM pair on its west side to that of the next pair, so that no column's tree reaches across a pair.

Every column is balanced to one block-wide target: the latest of the columns' tile registers (tile pin arrival
plus the tile's insertion delay from its Liberty, midway between the min and max clock tree paths at SS) and
their latest register groups. Chains of BUFx2 delay the tiles of an early column, the branch buffer of a column
whose registers are early, and each group (a clock gate, the ungated register tree, an SRAM clock buffer) that
is early within its column. Each SRAM's clock pin hangs on a buffer of its own, fed from one level above the
nearest register leaf of its column. The core reset synchronizer's last stage is clocked 150 ps early from its
own clock path, because the synchronized reset fans out across the block. Clock nets are routed on M4 to M7.
`apb_clk` drives only the APB registers and the synchronizers on its side, at the west end, through a tree of
its own.

The SDCs set no slew limit on clock paths (no `set_max_transition -clock_path`). Slew on the clock tree is held by
the Liberty limits that every net meets and by sign-off's clock-pin slew limit of 60 ps at TT.

At SS a stage has 976 ps less 30 ps of uncertainty, the 5% derate, the flip-flop's own delay and setup and about
18 ps for the scan multiplexer, which leaves about 750 ps of logic. The lane fits two iterations into that only by
forming both outcomes of the second iteration and selecting one at the end.
