Clean run of commit 0bc8edc
===========================

Run 11 cloned commit 0bc8edc into an empty folder and ran CI's flow commands with an
empty home folder: ``make -j2 place NUM_CORES=4``, ``make check check-fails slack``,
``make equiv equiv-fails`` and ``make -j3 early``. It took 11 min 34 s and exited 0.
The bench and the mutant check were run on their own beforehand (about 6 minutes for
the three levels side by side).

The drain packing had just changed (one constant index per word slot), so the top was
placed again: 70,206 cells and +0.3 ps at SS, against 70,388 cells and +5.5 ps in run 9.
The partitions were unchanged from run 8.

The equivalence check proved the placed netlist equal to the RTL at every level, in
37 s (lane), 18 s (depth) and 9 s (top), and found the gate changed in the broken copy.
The early sign-off gave SIGNOFF PARTIAL at every level, with placement, sdc, constrained
and exceptions passing. The equivalence log lines are in ``tools/logs/``.

The floorplan check passed every item at every level, and failed on the broken copy as
it must (a top cell in the keep-out, a lane pin on M6). The early runs read the
lock comparison as not applicable, because a clone outside the project's workspace has
nothing to compare with; in the working tree it passes.

Not checked in this run: clock trees, routing, hold with propagated clocks, the fast
corner, flat timing across the levels and IR drop.

The whole CI entry (``.ci/run``) then ran on a fresh clone of commit 0f6de10 with an
empty home folder: model checks, lock, bench and mutants at every level, placement,
the checks, the equivalence check and the early sign-off, in 16 min 34 s, exit 0. Its
placed slacks equal run 11's.
