Third release run
=================

The tile's sign-off at the release candidate 3181548 failed on the power check's 40-minute time-out
(release-1.0.rst). Commit b3e7a1e sets `patience = 2` in signoff/qrd_tile.toml and signoff/colonia_qrd.toml,
which doubles every time-out of the sign-off's tools and changes nothing else. The second release run's clone and
build folder were no longer on the machine, so `make signoff SIGNOFF_FLAGS=--release` was started at b3e7a1e in a
fresh clone (/work/release3) with an empty build folder, at the pinned thread counts, at 20:02 on 2026-12-27.

Tile
----

The tile's routed, ECO, threshold-swap and final databases came out byte-identical to the second release run's
(the hashes that its record gives), and its synthesis and placement gave the same cell count and slack, so the flow
repeats exactly on this machine as well. The tile reached its final database at 00:58, after 4 h 56 min:

================ ============================== ==========
stage            output                         run time
================ ============================== ==========
1_synth.v        88,648 cells, as before        180 s
5_global_place                                  872 s
6_place          -38.1 ps, TNS -14.97 ns (SS)   596 s
7_cts                                           233 s
7_repair                                        622 s
8_grt                                           465 s
9_route          SHA-256 8ed6bdc2               4,050 s
10_eco           SHA-256 4a5f5ee5               3,923 s
11_eco_route     SHA-256 44192154               4,964 s
12_vt_swap       SHA-256 4ce6ea22               847 s
final            SHA-256 437705d4               39 s
================ ============================== ==========

The three parasitics stages (the ECO's input, the threshold swap's and the views') are the only stages whose
inputs b3e7a1e changed. They took 264 s, 276 s and 430 s, and the ECO and the threshold swap, which read the
first two, wrote the same databases as in the second run.

How the run ended
-----------------

The run stopped with the working session at about 02:00 on 2026-12-28, during the tile's sign-off and the tile's
timing models, and gave no verdict. Its build folder survived on the machine. In the next session the tile's
sign-off under the release bars ran again on those databases at 6c0d9cf (documents only over b3e7a1e), in a clone
whose build folder was that folder, and passed lock, size, placement, design, structure, equiv, grid, lvs and bench
before it was stopped, after 43 minutes, for the run at ce92b47 (release-run-4.rst). That run signed off the same
tile databases, copied into its own build folder.

What this run shows
-------------------

The tile's flow repeats bit for bit on this machine, at the same thread counts. Built from empty, `make
signoff` takes longer than one working session: the tile alone took 4 h 56 min to its final database, and the
top's build, the tile's sign-off beside it, the top's sign-off and flat timing come after it, about 7 h 17 min in
all in the second release run. Release 1.0 is declared only at a commit whose `make signoff` passes, so the next
run goes on in this clone from the stages already built where its build folder is still there, which takes about
3 h 20 min, and otherwise starts again from empty.
