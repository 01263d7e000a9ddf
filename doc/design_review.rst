colonia-qrd design review
=========================

The plan was reviewed against the requirements by working concrete cases through it. Each row below is a case that
broke the plan, the change made to the specification, and the test or run that covers it. Rows R1 to R11 come from
the first review of the plan, rows R12 to R17 from a second one. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At P = 960 the next pixel's row-0 products reach tile 0 while this pixel is still at row 40, so one set of
       sums mixes two pixels and a fault lands on the wrong result.
     - serious
     - Accumulators and a fault bit for each of the three contexts, with the context on `red_ctx`.
     - Bench run workload (every beat compared with the model); run fault (one fault in each context on three
       consecutive beats, flags checked on exactly those beats and clean ones around them).
   * - R2
     - A threshold or a 24-write signature update that straddles a slot boundary reaches a pixel already in flight,
       or reaches it half written.
     - serious
     - Working and committed sets, transfer on COMMIT only, the set applied at a slot boundary, tau and the
       signature copied into the context at LOAD.
     - Bench run commit (each result under exactly one set, one switch).
   * - R3
     - Rotations of row k + 1 leave the lanes before z[k] arrives, so a tile holds more factor elements than the
       register file has room for.
     - serious
     - Two rows each of R, R' and R'' for every context, valid bits on every entry, assertions on overrun.
     - Schedule simulation (occupancy for N = 40 to 52); RTL assertions during every bench run.
   * - R4
     - The reciprocal written to the spare word was never read.
     - minor
     - The forward step reads the reciprocal back from the bank before forming z and w.
     - Bench run workload (bit-exact results depend on the read-back word).
   * - R5
     - After a core reset alone the factor was initialized from the reset value of d0.
     - serious
     - The APB side sends its committed set again when the core leaves reset, and the core holds pixels until it
       has a set.
     - Bench run core_reset.
   * - R6
     - An APB reset alone pushed the reset values (zero signature) into the core, so every pixel became a target.
     - serious
     - An APB reset starts no transfer and the core keeps its set. The committed copy is not cleared by the APB
       reset, so a transfer that the core is capturing stays stable. A COMMIT that was on the bus while the APB
       reset was asserted is answered when the reset is released and commits nothing.
     - Bench runs apb_reset, both_resets and commit_reset.
   * - R7
     - Flip-flops behind a closed clock gate never see the synchronous reset.
     - serious
     - `qrd_clock_gate` holds its gate open while the domain's reset is asserted. The gate's latch adds no cycle,
       so the minimum reset length is set by the reset synchronizers and the tiles' extra reset register.
     - tests/xcheck/run.sh (four-state run from unknown flip-flops and SRAMs); tile and top unit tests from zero,
       all-ones and random starts. Sign-off's gate-level runs (gatesim) passed on the routed netlists of both
       levels in their whole runs (8 of 8 items in the threshold-swapped tile at commit 03678f7, 22 of 22 at
       the ninth top route at commit 71eef85), as they had at 554ad63, 35b089e, e13fb24 and 008db76.
   * - R8
     - At N = 52 a pixel is 832 bits and does not fit six 256 x 128 macros.
     - serious
     - A seventh macro (256 x 64, bands 48 to 51) above N = 48, with its place kept free in the spine, and 7
       column slots a tile.
     - Schedule simulation at N = 40 to 52; tile unit test at N = 40, 48 and 52, bit-exact against the model
       over overlapping pixels in all three contexts. The whole block at N = 52 is compared with the model over
       264 pixels (`make -C tb sim-bands`), which found the tiles left at 48 rows.
   * - R9
     - The pixel latency rested on a lane latency that was never derived.
     - serious
     - L = 18 from the 24 iterations that 16 fraction bits need, two pre-rotation and two gain stages; three
       contexts, P = 960 and S = 45 follow from it.
     - Schedule simulation with L = 18; bench figure cycles_per_pixel.
   * - R10
     - After a failed downdate every later result rests on a damaged factor, but only the failing pixel was
       flagged.
     - minor
     - The faulting row is left undowndated, the pixel carries `fault`, and `degraded` stays set until the next
       start.
     - Bench run fault.
   * - R11
     - A core reset at beat 10 of 24 joined the rest of that pixel to the next one, shifting every later pixel.
     - minor
     - After a core reset the feeder drops beats through the first `tlast`; a misplaced `tlast` drops the pixel.
     - Bench runs core_reset and framing.
   * - R12
     - A leaving pixel with y/x = 0.88 is beyond the hyperbolic CORDIC's range of 0.807, so the downdate ends on a
       wrong positive value and no fault is raised.
     - serious
     - An exact pre-rotation by m ln 2 (U >>> m, V << m in light-cone coordinates) brings every ratio below 1
       into range; the gain is unchanged.
     - Model test of ratios 0.8 to 0.99999 against double precision; lane unit test.
   * - R13
     - A reciprocal with 16 fraction bits keeps two or three significant bits when R[k][k] is large.
     - serious
     - The reciprocal word holds a 24-bit mantissa and the leading-one position of R''[k][k].
     - Model test of reciprocal precision over the whole range; multiplier unit test.
   * - R14
     - Full-range 16-bit pixels overflow the factor because no unit scales the bands.
     - serious
     - The operand rotator scales x, y and s by 2^-6 exactly (band << 12 in the lane word), and d0 is limited to
       28,000.
     - Model test with full-range pixels.
   * - R15
     - Rounding and gain errors accumulate in a factor that is never rebuilt.
     - serious
     - Software restarts at least every 4,096 pixels (COMMIT with start). The drift, measured by the model against
       double precision, grows linearly by about 3.7e-6 a pixel in the whitened metric (1.50e-2 at 4,096 pixels).
       Rounding the gain compensation would cut it 2.4 times but breaks the truncating arithmetic that the
       requirements fix. The worst-case bound (specification, section Drift bound) is 3.5e-2 a pixel and 137 at
       4,096 pixels, and holds only for leaving pixels of leverage at most 0.5, a window that stays within a factor
       of 4 of itself and a drift below 0.1, none of which the design enforces. It is about 9,000 times the
       measured drift and, taken a priori, closes only over the first 6 pixels, so the restart interval rests on
       the measurement and not on the bound.
     - model/drift.py (measurement); model/drift_bound.py (bound, its assumptions and the measured drift over
       4,096 pixels); open item in the README.
   * - R16
     - A pixel dropped for a misplaced `tlast` after 8 beats had already overwritten half of the leaving pixel.
     - serious
     - The whole pixel is staged; only an accepted pixel reaches the window, and the leaving pixel is read before
       the new one is written.
     - Bench run fault, which drops a short pixel and a pixel without `tlast` while the window is full.
   * - R17
     - The top's IR analysis sees the SRAMs but no power for the eight tiles.
     - serious
     - Each tile's power comes from its own run under the sustained workload and is applied in the top's analysis.
     - Sign-off's ir check of the top's whole run at commit 71eef85 (ninth route), which takes each tile's
       power from the tile's own run under the sustained workload (23.9 mW) and each SRAM's from its limits
       table: 0.73% on VDD and 0.72% on VSS against 2%, at 286.8 mW for the block; the tile's own run at
       03678f7 0.09% against 1%. A whole run of the top started while the tile's own run was still being
       written failed the levels check, and with it read no tile power (95.8 mW for the block).
