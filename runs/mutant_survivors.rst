Mutant survivors of the lane and the top
========================================

The survivors are those of the last whole runs (the lane's on run 22's layout, the
top's run 57). For each we read the RTL at the mutated line, found the mutated cell in
that run's netlist and worked out what changes at the top's ports. Candidate scenes were
run one mutant at a time on the run's own mutated netlist (``+signoff_mutant=N``).
Nothing under ``rtl/`` was changed. u_depth's eight survivors were not attempted.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - place
     - verdict
   * - lane
     - 108
     - ``voxel_order.sv:154``, ``slot_valid[29]`` of pipe 0 not cleared by reset
     - killed by the range run's drained reads on every reorder slot
   * - top
     - 102
     - ``lane_ctrl.sv:345``, ``left`` of lane 3 pipe 0 resets to 1
     - killed by the range run's lone last voxel of pipe 0
   * - lane
     - 2
     - ``voxel_order.sv:104``, bit 8 of the issued row stuck at 1
     - equivalent at the top: u_depth reads row bits 6:0 at most
   * - lane
     - 4, 24
     - ``voxel_recip.sv:76`` and ``:59``, the reciprocal off by one for some divisors
     - equivalent: the quotient estimate stays within one, and the remainder correction
       gives the same result (bit-exact model over 3.28 million cases each; no proof)
   * - lane
     - 103
     - ``lane_setup.sv:185``, ``run`` never clears
     - equivalent at the top: the sequencer repeats identical values until a new start
   * - lane
     - 5
     - ``lane_ctrl.sv:351``, ``entered`` of pipe 1 never counts
     - surviving: a kill needs pipe 1's last read to wait over about 16 cycles with
       seven voxels behind it; a frame with heavy bank contention did not reach it
   * - top
     - 5
     - ``voxel_order.sv:109``, ``retire_last`` inverted for the low entries
     - surviving: the lane's end of reads can come early by pipe 0's lag, never lost; a
       kill needs that lag to let the window reload a row that pipe 0 still reads
   * - top
     - 24
     - ``depth_match.sv:23``, port 7 slot 1 against port 6 slot 0, address bit 1
     - surviving: a frame of same-bank pairs that differ only in that bit did not line
       the two slots up

Lane 108 shows only when a depth read waits at retirement while its slot still holds
its reset value. Retirement normally trails issue by the first read's wait, so later
reads reach retirement as their responses land. The new scene sends 32 rounds of one
block per lane, each reading depth for one voxel of each pipe, with the block stream
paused before every round, so each slot is used once from reset::

   [11614] BENCH FAIL range: block 116 (0,0,0) lane 0 voxel x0 y0 z7: got def36fec,
           expected def36df3, was db0b6fa3 [spec Voxel arithmetic]

Top 102 needs a block's last voxel on pipe 0 to be updated after the earlier voxels
have left. The lone-last-voxel rounds now also run for (6, 7, 7) with the camera tilted
further, and the mutant closes pipe 0's clock gate with that voxel in the update::

   [65643] BENCH FAIL range: no transfer on any stream for 3000 cycles with
           33 blocks outstanding

Runs at the commit of these scenes, in a separate build:

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``--only lock,design,bench`` (top)
     - bench passes, 10 runs, 30.5 s of RTL simulation on a loaded machine
   * - ``--only lock,design,bench,mutants`` (lane)
     - 26 of 30 and 19 of 20 caught (18 before); 108 caught by the range run
   * - ``--only lock,design,bench,mutants`` (top)
     - 28 of 30 and 20 of 20 caught (19 before); 102 caught by the range run

The range run grows from 56,077 to 73,581 simulated cycles. Every mutant that the last
whole runs caught is still caught. Not run: gate-level simulation and coverage with the
new scenes, and u_depth's mutants.
