Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan (rows R), again for four cases found by reading
the plan (S1 to S4), once more by a fresh reviewer after the frame,
window and interface changes that followed (S5 to S23), and by another
fresh reviewer after the first routed runs changed the depth partition's
outline and return path (T1 to T8), and by a fresh reviewer of the grant-loop
change to ``u_depth`` made after the freeze (U1 to U9), and by a fresh
reviewer of the top grid's feed of the strip east of ``u_depth`` (V1 to V5),
and by a fresh reviewer of the top grid within the layout rules, the cut
partition pins and the spaced wires over the lanes (W1 to W5), and by a
fresh reviewer of the bump columns moved onto ``u_depth``'s centre line
(X1 to X6), and by a fresh reviewer of the loader's writes put ahead of the
reads (Y1 to Y5), and by a fresh reviewer of the pairing of depth frames with
block frames and of the commit snapshot (Z1 to Z11).
Each row gives the failing case that was shown, its severity, the fix now
in the plan or the interface specification, and the test or run that
covers it. Test names are testbench runs (``+test=NAME``) or model checks.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A port whose two presented entries hit one word, or two free banks,
       was granted twice in a cycle with one return path; a response was
       lost and its lane hung.
     - high
     - Two return paths per port with sequence numbers, reorder buffer in
       the pipe.
     - ``frames`` run (R1 scenes, results only: the grants are not visible at the ports); model check of two grants to one port
   * - R2
     - Arbitration after the distribution register re-presented a
       just-granted entry, so the lookahead served twice or fell to one
       candidate (82% service, under the throughput target).
     - high
     - Four oldest entries in the distribution register, previous grants
       broadcast and masked, sequence numbers on requests.
     - crossbar model on the workload; ``workload`` and ``frames`` runs
   * - R3
     - With frames back to back no lane is idle, so a commit "while idle"
       never applied or landed mid-frame, and the next frame's first block
       was judged against the old frame's rows.
     - high
     - Frame-start bit in the header; the dispatcher holds that block,
       applies the commit and restarts the window; ``di_sof`` waits.
     - ``frames`` run (two frames, ``di_sof`` early and late)
   * - R4
     - During a pause of the block stream nothing was reserved, the
       loader evicted rows the next in-order blocks needed, and they were
       flagged.
     - high
     - Reservation from header capture; ``release_row`` holds at the last
       captured ``v_lo`` when nothing is reserved.
     - ``window`` run (1,000-cycle block pause)
   * - R5
     - A block was admitted against a stale ``rows_loaded`` while its
       ``v_lo`` row was being overwritten, and read new depth without an
       error.
     - high
     - Loader overwrites row ``r`` only when ``r < release_row``;
       admission needs ``v_lo >= release_row``; both decided in the
       dispatcher.
     - ``window`` run (out-of-order block on a reloaded row)
   * - R6
     - Reservations ended at the last SRAM read, before the last depth
       requests reached the banks, so rows still in use were overwritten.
     - high
     - Reservation ends when the last depth response reaches the lane.
     - ``window`` run (blocks at the window edge, depth leading)
   * - R7
     - After a ``clk`` reset alone blocks were accepted with reset-value
       intrinsics and integrated without an error.
     - medium
     - Active set invalid after the reset; ``bi_ready`` and ``di_ready``
       low until a commit; commit and status answer SLVERR in reset.
     - ``resets`` run
   * - R8
     - An ``aclk`` reset alone lost errors raised in ``clk``, and one-cycle
       strobes were missed on every second edge.
     - medium
     - Sticky bits and counters in ``clk``, mirrored in ``aclk``; levels or
       two-cycle holds between the clocks.
     - ``crossing`` run
   * - R9
     - Under plain valid/ready one lane waiting for admission held a beat
       and stopped all four lanes.
     - medium
     - Per-lane ready, with the source presenting a lane's beat only while
       its ready is high; per-lane skid entries.
     - ``window`` run (one lane held while the others run)
   * - R10
     - Each block paid a load restart and an admission round trip.
     - medium
     - Load buffer at the lane pins pre-stages the next block; admission
       asked at header capture.
     - ``workload`` run (per-lane idle cycles printed)
   * - R11
     - The loss budget left out the admission round trip.
     - medium
     - Removed by R10; the budget lists every loss and needs 92% service
       per port.
     - crossbar model; ``workload`` run
   * - R12
     - The lanes, hub and strips did not fit the die, and the west lanes
       overlapped the keep-out.
     - medium
     - Die formula with strips, hub and channels; the keep-out lies in the
       hub by construction.
     - floorplan check script in CI
   * - R13
     - The 65% top share on partition ports seemed to leave no room for a
       partition's clock insertion.
     - medium
     - None needed: budgets count from the mean clock arrival at the
       registers, and the top balances its stations within 120 ps.
     - standalone partition runs; flat timing skew report
   * - R14
     - The plan said only out-of-order blocks wait for admission, which
       R4 to R6 showed false.
     - medium
     - Interlock rewritten.
     - the runs of R4 to R6
   * - S1
     - A 512 x 480 frame whose last block spans rows 300 to 340 stops the
       loader at row 363. At the next frame start the depth stream still
       carries old rows 364 to 479, which the loader would store as new
       row 0, or wait on for ever.
     - high
     - After a window restart the loader discards beats until ``di_sof``,
       and only that beat starts row 0.
     - ``discard`` run (512 x 480 frame, last block on rows 300 to 340)
   * - S2
     - The commit was applied at the last depth response of the old frame,
       about ten cycles before the back end finished its last voxels, so
       they were truncated and weighted with the next frame's values.
     - high
     - The frame-start hold waits until every earlier block has written
       back its last voxel (``adm_wb``); rows are still released at the
       last depth response.
     - ``frames`` run (F2: commit changing truncation and weights)
   * - S3
     - A, B, C in one lane with rows 10-20, 100-120, 12-30 and R = 64: C
       holds ``release_row`` at 12, so B's row 120 is never loaded, and B
       waits for C, which is behind it. The engine hangs.
     - high
     - At capture a block is also flagged when ``v_lo + R <= v_hi`` of an
       earlier reserved block that is not flagged.
     - ``window`` run (F3: case A, B, C); model check
   * - S4
     - With the per-lane ready the source passed a frame-start block on a
       full lane and sent an old-frame block after it, which was then
       integrated with the new pose and depth without an error.
     - high
     - The interface specification requires a frame-start header after
       every header of the previous frame and before any other header of
       its own frame. The testbench source asserts it.
     - assertion in every testbench run
   * - S5
     - A, B, C with rows 10-30, 20-40, 15-35 in three lanes: after all end,
       ``release_row`` fell back from 20 to C's 15 while rows 64 to 83 had
       already replaced ring rows 0 to 19, so a later block D (16-30) read
       wrong depth.
     - high
     - With nothing reserved ``release_row`` keeps its last value, so it
       never decreases within a frame.
     - ``window`` run (error prediction with a never-decreasing ``release_row``)
   * - S6
     - A frame-start block captured before the restart was checked against
       the old frame's ``release_row`` and flagged on every later frame.
     - high
     - The frame-start header is captured only after the restart, with
       ``release_row`` and ``rows_loaded`` at 0.
     - ``frames`` run
   * - S7
     - An error-flagged block waited for admission on rows it never reads,
       and a block whose voxels are all skipped never reported its last
       response, so both held the window for ever.
     - high
     - Flagged blocks are admitted at once; ``adm_done`` is the last voxel
       leaving the reorder stage, with or without depth.
     - ``window`` run (flagged blocks leave before their frame's depth)
   * - S8
     - Nothing tied a depth frame to a block frame, so a block stream that
       skipped frames integrated stale depth.
     - medium
     - Source rule: the depth stream carries exactly the frames that the
       block stream integrates, in order.
     - source assertion in the testbench
   * - S9
     - With a registered ready and 330 ps of port budget, the source could
       not see ``bi_ready`` in time to decide the same cycle's beat.
     - high
     - ``bi_ready[k]`` is a permission for the next cycle; every presented
       beat transfers.
     - permission assertion in every testbench run
   * - S10
     - The kit's SRAM models OR a write into the old word, so reused
       addresses read corrupted data in simulation.
     - high
     - The project's own models replace the word; the design holds read
       data itself, since the macro output is unknown after a cycle without
       an access.
     - every testbench run
   * - S11
     - If grants applied only to fully loaded blocks, each block lost four
       cycles to the grant round trip and the figure fell to about 864.
     - high
     - A grant may arrive before any word of its block; the lane counts
       grants.
     - ``workload`` run (figure and idle cycles)
   * - S12
     - Read literally, a port re-presented its two just-granted entries,
       which the banks masked, so it served at most one a cycle (86%).
     - medium
     - The two presented entries are chosen after masking, from all four.
     - crossbar model; ``xbar`` run
   * - S13
     - Shadow writes and a second commit during the 20-cycle broadcast gave
       a mixed pose or a lost commit, and the restart could reach the
       loader before the ``FRAME`` word.
     - medium
     - One-cycle snapshot of the shadow set, only the consumed commit
       cleared, and the order broadcast, restart, capture.
     - ``commits`` run (a commit written while a frame-start block waits for
       the last rows of its frame, with a new width; the next pose and its
       commit written as soon as each snapshot has cleared ``CTRL.COMMIT``,
       the first write before the capture, once with the commit first and
       once with ``T2`` to ``T0`` first)
   * - S14
     - A second commit before the first block changed ``FRAME`` under a
       window already being loaded.
     - medium
     - Every frame-start block restarts the window, the first after a reset
       too; the loader holds the first ``di_sof`` until then.
     - ``resets`` and ``frames`` runs
   * - S15
     - ``di_ready`` was said to fall at a ``di_sof`` beat, which a
       registered ready cannot do.
     - medium
     - The top holds the ``di_sof`` beat and those behind it; ``di_ready``
       falls once its buffer is full, and no beat is lost.
     - ``frames`` run (R3 with ``di_sof`` early and the block stream paused)
   * - S16
     - The 65% and 35% port shares fill the period, so 80 ps of legal skew
       failed flat timing with both levels closed.
     - medium
     - The top keeps 60 ps of its 481.5 ps for skew between port
       registers; hold closes against 0 ps.
     - flat timing across both levels (``make flat``): port skew 57.7 ps at
       SS and 34.4 ps at FF, limit 120 ps (run 57)
   * - S17
     - A clear held for two ``clk`` cycles could erase an error raised in
       the second.
     - medium
     - The clear acts in exactly one ``clk`` cycle, and an error in that
       cycle wins.
     - ``crossing`` run (clears swept across an error); the single cycle itself is not visible at the ports
   * - S18
     - Writes to read-only registers, address bits 1:0, reserved bits and
       several reset-time accesses had no stated outcome.
     - medium
     - Stated in the register map.
     - ``axi`` run
   * - S19
     - The SLVERR window around a ``clk`` reset depended on unstated
       synchronizer and mirror depths.
     - medium
     - Window bounded (in reset from 8 cycles after ``rst_n`` falls to 16
       after it rises), mirrors within 4 ``aclk`` cycles, stream rules
       after a reset.
     - ``resets`` and ``axi`` runs (window checked on every access)
   * - S20
     - The budget left out the depth stream: a 512 x 480 frame used to row
       479 needs at least 31,262 cycles.
     - medium
     - Depth-stream bound added to the budget; the workload frame is
       512 x 384.
     - ``workload`` run
   * - S21
     - ``FRAME_W`` of 600 passed the skip test but wrapped the 9-bit
       column.
     - medium
     - Supported ranges stated for ``FRAME_W`` and ``FRAME_H``.
     - none: unsupported values are not tested
   * - S22
     - The drawing shows ``u_csr`` beside ``u_depth`` but the die formula
       had no room for it at 40,000 depth cells.
     - low
     - ``h_depth`` is chosen so that ``u_depth``, ``u_csr``, a channel and
       the east strip fit the north band.
     - floorplan check script
   * - S23
     - ``TRUNC_RCP`` range and sign were not stated.
     - low
     - Unsigned, with ``TRUNC`` from 1 mm.
     - ``random`` runs
   * - T1
     - With the pixel picked in each bank, the return select registers at
       the ports fan out to all 16 banks and the picks come back through
       eight OR stages, so a bank at the row's end is about 2 x 221 um of
       wire and 8 gates from ``rs_data``: -248 ps at global route (run 16).
     - high
     - Each bank registers its own one-hot select and pixel from the access
       stage, a cycle before the output (commit 58f08fa); the latency is
       unchanged. The return chain then left the worst paths (run 22).
     - ``workload`` run (throughput 976); routed reports of ``tsdf_depth``
   * - T2
     - Global routing of ``u_depth`` still overflows after both changes,
       with a peak of about 140% at the pin edge of the centre banks.
     - high
     - No change to the outline. Global routing still ends over capacity
       (4,740 tracks on 4,669 edges in run 59), and detailed routing
       clears it: the router leaves no violation (runs 22 to 65).
     - ``tsdf_depth`` routed DRC count in ``make slack`` (0, run 60)
   * - T3
     - The narrower ``u_depth`` shrinks the bank channels (23.3 to 18.0 um),
       where the picks sit, and the placement density was changed in the
       same run, so the outline's own gain is not shown.
     - medium
     - The narrow outline and density 0.45 together took global routing
       from 51% to 17% of the partition over capacity (runs 15 and 16). At
       density 0.60 the narrow outline routes with no overflow report
       (run 22). A run of the new RTL on the 105 um outline was not made.
     - runs 13 to 16
   * - T4
     - ``u_depth`` sits against the east strip, so its port window is about
       65 um east of the hub's centre.
     - low
     - Open. Station-to-partition hops are judged by the top's timing and
       the flat port skew.
     - flat timing
   * - T5
     - The short paths from the centre banks' output registers to
       ``rs_data`` need hold repair at the fast corner.
     - low
     - The flow repairs hold at both corners from the clock tree on, and the
       ECO stage again on extracted parasitics.
     - routed reports at FF
   * - T6
     - The plan still gave 105 um for ``h_depth`` and about 30 um for
       ``u_csr``.
     - low
     - The plan's outline section gives the narrowest ``u_depth`` and the
       derived sizes.
     - floorplan check script
   * - T7
     - Utilization, aspect, channels and keep-out still meet the
       requirements with the new outline (59.9%, 1.504, 11.34 um, keep-out
       inside the hub with 2.2 um to spare each side).
     - note
     - none needed
     - floorplan check script
   * - T8
     - The 128 pixel-select nets run the whole row and toggle on every read.
     - note
     - Static drop of ``u_depth`` is judged by sign-off against its 1.0%
       share.
     - sign-off ir of ``tsdf_depth``
   * - U1
     - The word match must be the same function as before: the slot that presents
       each entry for every grant value, the order of the packed arrays, the
       diagonal, the symmetry and the pair within one port.
     - note
     - None needed. The synthesized netlist is proved equal to the RTL of the
       freeze commit 58f08fa.
     - ``make equiv-frozen``
   * - U2
     - The outline was derived again from the new netlist, which moved every
       level after the freeze (die 599.616 x 396.36 um) and widened the lanes,
       whose RTL had not changed.
     - high
     - The outline is sized from the cell areas frozen at 58f08fa, and the
       current netlists give only their utilization in it (``u_depth``
       60.4%, commit abec41c).
     - floorplan check script, runs 35 to 39
   * - U3
     - The first timing figure of the change came from a run that also had a
       second change, so the change's own gain was not shown.
     - medium
     - Each change was judged in runs of its own (runs 33 to 39, each pair
       differing in one change).
     - run records
   * - U4
     - The change shortens only the word compare. The bank address and enable
       registers are reached through the arbitration, which it leaves as it was.
     - medium
     - Open. After the change these ends are the worst of run 39 (-35.5 ps,
       banks 10 to 15).
     - routed reports of ``tsdf_depth``
   * - U5
     - A wrong match only delays a read, so the testbench and the mutants see it
       as extra cycles at most.
     - medium
     - Open for the testbench. The proof against the frozen RTL is the
       evidence, and all ten bench runs print the same cycle figures as
       before. Sign-off's mutant draw on the new RTL changed the match's slot
       for grant 2'b10, and the bench did not catch it (survivor 23; the
       level's score still passes). A coverage goal for merges under all 16
       grant pairs was not added.
     - ``make equiv-frozen``, bench
   * - U6
     - The table of presented slots stood in two modules, so a change to one
       alone would break merging without notice.
     - low
     - One package function, ``presented_slot``, serves the request port and
       the match.
     - ``make equiv-frozen``
   * - U7
     - The pending list and the plan's freeze paragraph still gave the figures
       of run 22.
     - low
     - Both follow the new runs.
     - ``make slack``
   * - U8
     - The change has a written reason from a report, as the freeze asks.
     - note
     - None needed.
     - run 22 record
   * - U9
     - The compares grow from 120 to 452, for 2.9% more logic area (9,061.5
       to 9,320.1 um2) and 980 fewer cells.
     - note
     - Recorded in the run record. The outline is unchanged (U2).
     - synthesis report
   * - V1
     - The strip's current reaches it through ``u_depth``'s M6 straps. If the
       top's drop analysis took the abstract's pin shapes as one node it would
       read too low, and if it found no path the strip would be an unconnected
       supply.
     - high
     - None needed for the connection. Sign-off's grid check found every shape
       connected, and its drop analysis models the pin shapes as wires: on run
       44, 21 M6 segments on each rail cross ``u_depth``'s east edge and carry
       2.96 mA (VDD) and 2.86 mA (VSS). The nearest M9 straps over ``u_depth``
       stand 6.5 um (VDD) and 31.5 um (VSS) from that edge.
     - sign-off grid and ir, run 44 and the whole run of run 48
   * - V2
     - ``u_depth``'s own drop analysis has no load at its east edge, so the
       strip's 3 mA on each rail adds drop in its straps' east ends that
       neither level's run counts against the 1.0% share, up to about 1.2 mV
       on VDD and 5.7 mV (0.8%) on VSS by hand.
     - high
     - Not fixed in this pass and listed in ``signoff/pending``. Top M8 over
       ``u_depth`` between its via stacks, or a strip grid of its own to the
       bumps, would keep the strip's current in top metal.
     - ``signoff/pending`` (depth-east-strip-current)
   * - V3
     - The plan did not say which level owns the M6 across the strip, so a
       load wire on M6 could short to partition shapes that the top's router
       cannot see.
     - medium
     - Every shape in the strip is drawn by the top's grid script as top
       metal, outside ``u_depth``'s outline, and the router avoids it. The
       plan says so.
     - router DRC of runs 47 and 48 (0), sign-off drc and lvs of the top
   * - V4
     - If ``u_depth`` is hardened again with other strap positions, the top's
       straps touch no pin and the strip floats, which only the top's run
       shows.
     - medium
     - The top's script finds ``u_depth``'s straps from its abstract at every
       run, and now stops the flow when none reaches the east edge.
     - the flow at the top in CI
   * - V5
     - The plan said that M8 covers the whole die, but it stops at
       ``u_depth``.
     - low
     - The Power section says where M8 stops and why.
     - none needed
   * - W1
     - The four lanes share one abstract but stand at two heights 138.24 um
       apart, which is no whole number of M8 periods (10.8 um), so the
       landings of one row of lanes miss the other row's M8 rows and two
       lanes would have no supply connection.
     - high
     - The abstract cuts the lanes' pins at the landings of both rows, so
       each lane has its own landings and half of the pieces carry no stack.
       The plan says so.
     - the top's grid and macros checks; the via stacks of run 53 on all four
       lanes
   * - W2
     - The partitions' own drop analyses still take their whole straps as
       supply pins, while the top feeds them at the landings only, so the
       straps between the landings (30 um spans on ``u_depth``'s M6) count at
       neither level: up to about 3.9 mV (0.55%) by hand on ``u_depth``, an
       upper bound that leaves out its M5 mesh.
     - medium
     - Each partition's analysis is fed at the landings, its power sources,
       with no change to its grid. The drops then exceeded the 1.0% share at
       the lanes' foot and at ``u_depth``'s ends. The top's VSS rows of M8 now
       start at the die's foot (run 66), and the lane reads 0.50% and 0.37%.
       At ``u_depth``'s ends no top strap of one rail crossed within 19.8 and
       26.6 um. A VSS bump column now stands on its centre line (run 68), and
       it reads 0.82% and 0.88%.
     - the rebuilt check on the sources; ``--only ir`` on run 57's
       partitions; the lane's whole run on run 60; ``--only power,ir`` on
       run 65's ``u_depth`` with run 68's landings
   * - W3
     - The Power section named only M8 and M9 at the top, so the top's own
       cells had no stated feed, and the keep-out cuts the hub's rails.
     - medium
     - The top's M1 and M2 rails rise through an M5 and M6 mesh to the M8
       rows and stop at the keep-out; the plan says so again.
     - the top's grid check and drop analysis
   * - W4
     - The via stacks' pads were said to be under the layout rules' limit,
       but the widest M6 and M7 wire width that the technology lists is
       0.544 um, below the pads' 0.628 um.
     - low
     - The 0.64 um limit is the deck's width rule for M6 and M7 (M6.W.2,
       M7.W.2), which the pads meet; the width list applies to routed wires.
       Sign-off's drc and routing checks judge both.
     - sign-off drc and routing of the top
   * - W5
     - Wider wires on every net over 200 um would also catch the depth
       stations' nets and could need more of the hub's M7 tracks than it has.
     - medium
     - Wider wires were dropped after run 51. Nets over 200 um keep three
       times the least spacing instead, which takes two tracks a net; run 53
       routed with 483 tracks of overflow on 424 edges (run 48: 418 on 409).
     - run 53
   * - X1
     - The ends of ``u_depth`` match in straps but not in bumps. The VDD
       column at 590.9 um has no bump, since one would end at 598.9 um on a
       598.752 um die, so the VDD strap at its east end is fed over M8 from
       bumps 43.2 um away (9.1 um before), and the east strip's nearest VDD
       bump moved from 20.8 to 54.9 um.
     - medium
     - Not changed in this pass. Shifting both columns by -0.2 um would fit
       that bump and give 96 VDD bumps, at the cost of another top run. The
       top's own share is what this case moves: its VDD drop is 1.55% on
       run 68 against 1.51% with the old columns (run 57), within its 2.0%.
     - the top's ``--only power,ir`` on run 68
   * - X2
     - The grid script's check held only that a VSS column lay within 0.1 um
       of ``u_depth``'s centre line, not what the rule is for, and would have
       refused the shift of X1.
     - medium
     - It now checks that each end of ``u_depth`` has a whole strap of each
       rail within 12 um; the old columns fail it at 20.8 um.
     - the grid script, seen to fail on the old columns
   * - X3
     - The plan said 11 um to a VSS strap where the distance is 11.7 um.
     - low
     - The plan says 12 um, as the grid script does.
     - none needed
   * - X4
     - The top's DEF holds one VDD strap on M9 at 1.3 um over the west strip
       that the pattern does not give, 3.1 um from the next VSS strap, near
       the 3 um at which the grid generator dropped straps before.
     - low
     - Left as it is, since no partition lands on it. A shift as in X1
       would take the gap under 3 um and needs the grid script to place only
       the pattern's straps first.
     - the top's grid and drc checks
   * - X5
     - The plan said the foot row of lanes has the straps that run farthest
       past their last landing. That holds for VDD only; for VSS the upper
       row's first landing is 6.6 um above the lane's foot, against at most
       5.0 um in the foot row.
     - low
     - The plan now says so. The upper row's VSS landings have not been
       analysed; by a uniform-load estimate that end stays below the VDD
       case that was analysed.
     - open
   * - X6
     - The plan's Measured size section said the outline was not yet frozen,
       against the Floorplan section.
     - low
     - The sentence is gone.
     - none needed
   * - Y1
     - A read presented alone into the bank that the loader writes in that
       cycle returns in 10 cycles, and neither the plan nor the interface
       said whether a loader write is a bank conflict, so a testbench from
       the interface would flag reads on every workload while a frame
       streams.
     - medium
     - The plan's round trip and the interface's depth read timing define a
       conflict as a cycle in which the bank reads another word or takes a
       depth write, each adding one cycle, with the write first and never on
       the word being read.
     - the round trip in flat timing counts conflict-free paths only; no
       testbench run times a single read against a write
   * - Y2
     - The crossbar tables that justified the hash came from the loader rule
       before this one, unlabelled, and the new rule's turned-wall service
       (88.1% worst in the review's copy) misses the 92% and 94% targets
       that earlier text set.
     - low
     - The tables name the loader rule they ran with, and the plan says that
       port service is a diagnostic and the throughput figure the target.
       The four other scenes were not run again under the new rule.
     - ``make test-model``; the workload runs print service and figure
   * - Y3
     - The Throughput text said the depth stream sets the pace throughout
       and that the turned wall equals the no-read wall, against its own
       figures, and put pipeline fill and drain at 350 cycles where the
       model gives 384.
     - low
     - The text now says the stream sets the start and leads later, gives
       the testbench's counts for the three walls, and the table says about
       380.
     - bench ``test=workload`` on the flat and turned walls
   * - Y4
     - The plan tied the loader's credits to writes, but discarded beats are
       never written, so by that text a reset or restart with 8 old beats
       pending would stop the stream for good.
     - low
     - The plan says that every beat taken returns its credit once it is
       written or discarded, as the interface's ``dl_credit`` row and the
       RTL do.
     - bench ``test=restart``, ``test=resets``
   * - Y5
     - The rule that a placed beat is written in the next cycle had no
       exception for a window restart in between, so a block with
       ``v_hi = 0`` could be admitted on an old row's count.
     - low
     - The plan says that a restart cancels the placed beat's write and
       ``rows_loaded`` starts again at 0, which the loader does.
     - bench ``test=restart`` (restarts with a beat ready); no run sweeps a
       restart around the last beat of a row
   * - Z1
     - A source that sends a whole depth frame before the frame-start header
       of its block frame, or holds a depth frame back until the last header
       of its block frame, stops both streams for good: the top holds the
       ``di_sof`` beat until the restart, and the loader stops ``R`` rows
       past ``release_row`` until later headers move it on. No rule forbade
       such a source, and the interface put the top's buffer behind a held
       ``di_sof`` at 24 beats.
     - medium
     - No design change, since both streams have bounded buffers. Section
       Frames on the two streams has the rule that neither source waits for
       a transfer on the other, with the three stalls behind it. The top
       takes the held ``di_sof`` beat and at most two beats behind it (three
       skid entries in ``u_di_io``, seen in simulation).
     - ``test=pairing`` holds ``di_sof`` beats at the top with ``di_ready``
       low; no run breaks the rule, which would hang, and the bench still
       allows 32 beats behind a held ``di_sof``
   * - Z2
     - The order of ``win_restart`` and ``dl_sof`` at ``tsdf_depth``'s ports
       and the loader's count of restarts less sequenced ``dl_sof`` beats
       were stated nowhere, so a partition testbench could send a ``dl_sof``
       ahead of its restart.
     - medium
     - The design keeps the order: the top's depth link sees a restart one
       register after ``tsdf_depth`` and sends a ``dl_sof`` only against a
       restart of its own, no earlier than the 3rd cycle after the pulse.
       The Partition ports section states this, the loader's rule (0 waits,
       1 loads, 2 or more discards the frame) and the bound of 15, derived.
     - ``test=pairing`` (counts 1 and 2, a depth frame discarded whole);
       count 0 cannot come from the top and no partition testbench drives
       it, and no run takes the count near 15
   * - Z3
     - The plan said that stale status can only make the loader or a lane
       wait, but across a restart ``rows_loaded`` falls to 0 while the
       dispatcher's copy still holds the old frame's count, so a held block
       captured just after the restart looked admissible on that count.
     - medium
     - The dispatcher already takes no rows after a restart until it has
       received a count of 0 and 16 cycles have passed. The plan says so.
     - ``test=pairing`` and ``test=restart`` capture held blocks two cycles
       after restarts from counts of 95 to 112 and check their voxels
   * - Z4
     - A commit pending when ``rst_n`` falls stays pending, since ``CTRL``
       is in the ``aclk`` domain, and is applied at once when the ``clk``
       domain leaves reset, with the shadow set as software may have
       partly rewritten it after the reset.
     - medium
     - The design behaves as described and is not changed. Section
       Configuration and frames states it, and software that reads
       ``CTRL.COMMIT`` at 1 after ``rst_n`` falls must leave the shadow set
       alone until ``ACTIVE_VALID`` reads 1.
     - ``test=crossing`` applies commits left pending over a ``clk`` reset;
       no run writes the shadow set during the reset
   * - Z5
     - A second commit written during a broadcast could be applied at once
       on the next decision.
     - medium
     - None needed: no decision is taken while a snapshot, broadcast or
       frame-start acknowledgement is in progress, and the decision after
       the broadcast sees ``ACTIVE_VALID`` at 1, so the commit waits for the
       next frame start. The Concurrent accesses list states this and the
       cases of a commit on the sample's own ``aclk`` edge (cleared with the
       commit it joins, nothing lost) and on the take's edge (kept pending).
     - ``test=commits`` (a commit pending during a frame-start broadcast);
       no run writes a second commit during a broadcast applied at once, or
       on the sample's or the take's edge
   * - Z6
     - The argument that a frame never sees a mixed set assumed that
       ``aresetn`` clears the pending commit and every shadow register on
       one ``aclk`` edge.
     - low
     - It does, and the ``clk`` domain samples both on one ``clk`` edge. The
       Resets section says so.
     - ``test=commit_reset`` (``aresetn`` swept over 95 cycles of a frame
       start's decision and 24 offsets of a commit applied at once, every
       block on one set whole)
   * - Z7
     - After an ``aresetn`` during a frame-start hold, software cannot tell
       whether its commit was taken or cleared: both read
       ``COMMIT_PENDING`` 0 and ``ACTIVE_VALID`` 1 with the shadow set at 0,
       and the active set is not readable.
     - low
     - The Resets section states the ambiguity, and that software writes
       the whole set and commits again, the frame start that consumes that
       commit being the first on a known set. A count of applied commits
       in a register, which would settle it, is not done.
     - ``test=commit_reset`` shows frames on both sets and accepts either
   * - Z8
     - No event was given for the rise of ``FRAME_HOLD``, and after a commit
       applied at once ``STATUS`` reads ``ACTIVE_VALID`` 0 and
       ``COMMIT_PENDING`` 0 for several ``aclk`` edges.
     - low
     - The rise follows the transfer of the frame-start header, or the
       capture of the header ahead of it when later, within the 5 ``aclk``
       edges of the other events (the 4th after a transfer in simulation).
       Both bits read 0 from the 3rd to the 12th ``aclk`` edge after the
       commit write's ``s_axi_bvalid`` rises, and the interface says to wait
       for ``ACTIVE_VALID``.
     - ``test=commits`` and ``test=discard`` read ``FRAME_HOLD`` set during
       holds; no run times the rise, and none times ``STATUS`` after a
       commit applied at once
   * - Z9
     - A source that leaves out a depth frame was said to hold the frame
       start seven frames later, but pairing is by count, so the omission
       shifts every later pairing without notice, and no hold follows
       while frames have depth to wait for.
     - low
     - Section Frames on the two streams says that pairing is by count, that
       a missing or extra depth frame is not detected, and that the hold
       comes only when block frames keep ending before their depth frames.
     - ``test=lag`` reaches the hold with seven flagged frames ahead; no run
       leaves out a depth frame
   * - Z10
     - The depth source's rules at a ``clk`` reset were missing: beats taken
       in the cycles after ``rst_n`` falls, while ``di_ready`` is still high,
       are lost with the reset.
     - low
     - Section Frames on the two streams now gives them beside the block
       source's: those beats and the rest of the depth frame in flight are
       lost, and the depth source starts again with the ``di_sof`` beat of
       the first block frame's depth frame after the reset.
     - ``test=resets`` (clk reset mid-frame, stray beats discarded before the
       first ``di_sof``); the bench drops ``di_valid`` as ``rst_n`` falls,
       so no beat transfers during the reset's first cycles
   * - Z11
     - Rules were stated more than once (the pairing rule three times, the
       frame-start order twice, the hold's seven frames three times), and the
       loader's bound of 16 was not derived; it is 15.
     - low
     - Each rule stands once in the interface specification, the loader's
       bound of 15 is derived in the Partition ports section, and the plan
       refers to the interface sections by title.
     - none needed
