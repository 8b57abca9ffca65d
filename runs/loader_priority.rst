u_depth: the loader's write ahead of the reads
==============================================

The first sustained workload stopped at row 325 of the 512 x 384 frame, so the depth
stream finished long before the lanes needed its last rows and hid how slowly it was
loaded. On a wall that fills the frame the testbench gave 872 per mille, and 849 with the
wall turned, under the 875 of the plan. With CX moved so that no voxel reads depth the
same wall gave 944.

Cause
-----

The loader wrote only to banks without a read candidate and forced its oldest beat over
the reads after it had lost 8 cycles. The depth stream brings one beat a cycle over an
eight-cycle credit loop with eight credits, and the loader writes at most one beat a
cycle, so the loop has no slack: every cycle in which all ready beats lost their banks to
reads delayed the rest of the frame. On the flat wall the model counts 3,487 such cycles
(3,952 on the turned wall), and the last image row was loaded at cycle 28,066 in place of
24,579. The lanes then waited on rows. A read port that loses a cycle to a write catches
up, because it can be served twice in a cycle on its two return paths.

We first brought the model's loader in line with the RTL (one beat sequenced a cycle, the
write no earlier than two cycles after arrival, one starvation count on the oldest ready
beat, credits back four cycles after the write). Its cycle counts then lay within 0.2% of
the testbench's on all four scenes, and within 0.5% on the turned wall as it is now
committed (30,073 against 30,145 before, 27,151 against 27,279 after). The earlier model's loader took every beat at once
and returned its credit two cycles after the write.

Fix
---

The loader's ready beat now takes its bank in every cycle, and the bank's read candidates
wait. Forcing the oldest beat when the slots fill and a lower starvation limit were tried
in the model first and recovered little, because the loss comes from short conflicts and
the slots never fill. With the write ahead of the reads a placed beat is written in the
next cycle, so at most one slot is ready, and the age order, the starvation count and the
banks' busy flags left the write choice. ``depth_load`` lost its ``bank_busy`` input and
``write_forced`` output, ``depth_bank`` its ``any_request`` output. The ports of
``u_depth`` did not change.

.. list-table::
   :header-rows: 1

   * - scene
     - model before
     - model after
     - testbench before
     - testbench after
   * - flat wall, cycles (figure)
     - 29,389 (871.1)
     - 27,153 (942.8)
     - 29,343 (872)
     - 27,118 (944)
   * - turned wall, cycles (figure)
     - 30,073 (851.3)
     - 27,151 (942.9)
     - 30,145 (849)
     - 27,279 (938)
   * - turned wall about its centre, cycles (figure)
     - 29,529 (866.9)
     - 27,151 (942.9)
     - 29,555 (866)
     - 27,128 (943)
   * - no-read wall, cycles (figure)
     - 27,144 (943.1)
     - 27,144 (943.1)
     - 27,104 (944)
     - 27,104 (944)
   * - first workload, cycles (figure)
     - 26,251 (975.2)
     - 26,252 (975.2)
     - 26,224 (976)
     - 26,225 (976)
   * - loader cycles lost to reads, flat / turned wall
     - 3,487 / 3,952
     - 0 / 0
     -
     -
   * - worst port service, flat / turned wall
     - 96.05% / 91.01%
     - 93.64% / 85.59%
     -
     -

Other rules in the model (flat wall / wall turned about its centre, figure): forced at
six used slots 871.1 / 866.8, at four used slots 878.4 / 877.3, starvation limit 2
872.7 / 878.3.

The turned wall first measured 30,005 to 30,191 cycles on the old loader. The committed
scene of commit ebb5a2f turned the volume and the plane about the wall's centre and gave
29,555. With the rotation taken into the pose and the flat wall's translation kept, the
scene now in ``tests/cases/workload_turned``, the old loader gives 30,145 cycles in the
testbench and 30,073 in the model, and the model serves the oldest presented entry of
each port in 90.40% to 91.70% of its pending cycles. Turned about the camera's centre
the scene gives 29,649 (model, yaw then roll) and 30,007 (roll then yaw); about the
wall's centre with the other orders and signs, 29,386 to 29,720. The depth noise does
not change the cycle counts.

Every run of ``tb/runs.txt`` passes with the change, every block's checksum matches on
all four scenes, and the two workload runs fail on the old loader::

    [29651] BENCH FAIL workload: throughput 872 per mille is below 875 [spec throughput goal of the workload, 875 per mille]
    [30453] BENCH FAIL workload: throughput 849 per mille is below 875 [spec throughput goal of the workload, 875 per mille]

Each lane had 22,942 cycles without an output beat on the flat wall before and 20,717
after, of 29,343 and 27,118.

Hand mutations, each run through all twelve bench runs:

.. list-table::
   :header-rows: 1

   * - mutation
     - result
   * - the bank serves its reads in the cycle of a write
     - caught by 11 runs (all but ``axi``), checksums wrong from block 1
   * - the write is not held off in the cycle of a restart
     - not caught by the twelve; caught by ``restart`` (below)
   * - the bank clocks its output register in the cycle of a write
     - not caught; no port is served from it, so only power changes
   * - the write takes the youngest ready beat (before the age order was removed)
     - not caught; at most one beat is ready, which showed the age order was dead logic

The restart mutant writes one old-frame beat that the restart also drops, so the loader
returns two credits for it. None of the twelve runs reaches a restart with a beat ready and
then holds the stream at the window long enough for the extra credit to overflow the slots.
The ``restart`` run does: ten 256-pixel frames of 144 to 160 rows at full rate, whose
frame-start block covers rows 0 to 63 and holds the loader at row 64, and 1 to 4 blocks
behind it on rows 60 to 84 or more. Each of the nine restarts after the first comes while
the old frame streams at rows 95 to 103 of the loader with one beat ready, in slot 0, 1 or
2, and every frame holds at row 64 (counted with a display in a scratch copy of
``depth_load``, on the current RTL).
On the mutant the next hold at row 64 takes a ninth beat with all eight slots used, the rows
behind it come out one beat late, and the run fails from frame 1 on with 983 failures::

    [8649] BENCH FAIL restart: block 3 (-1,-1,0) lane 1 voxel x0 y0 z0: got 00080c08, expected 0008126e, was 0000ca08 [spec Voxel arithmetic]

On the current RTL it passes in 50,751 cycles (about 7 s of simulation).

Synthesis of ``tsdf_depth`` (estimate before layout):

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - area (um2)
     - latest path
   * - before
     - 60,824
     - 10,381
     - 30,578.4
     - request slot to a bank's address register, 2 ps to spare
   * - after
     - 59,086
     - 10,377
     - 30,407.2
     - request slot to the grant register, 2 ps to spare

Layout
------

Run 69 lays out the change. The write choice no longer waits for the banks' busy flags,
which were u_depth's worst paths, and u_depth meets setup in the flow for the first time:

.. list-table::
   :header-rows: 1

   * - u_depth, flow's routed report
     - run 65 (before)
     - run 69
   * - setup at SS
     - -35.8 ps (TNS -2.15 ns)
     - +5.5 ps
   * - hold at FF
     - +6.4 ps
     - +9.5 ps
   * - cells
     - 81,277
     - 80,310
   * - SLVT share
     - 31.3%
     - 30.7%

Equivalence of the final netlist with the new RTL is part of CI (``make equiv``); the
proof against the frozen RTL of commit 58f08fa no longer applies, since cycles changed.
Not checked: scenes with more conflicts than the walls (the 9 mm voxel scene had the worst
port service before), and the restart run with the clock period or the block and depth
rates varied.
