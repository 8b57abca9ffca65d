Cichlid-TSDF plan
=================

Cichlid-TSDF is the TSDF voxel integration engine of an XR headset SoC. It
fuses each depth frame into a voxel volume kept in system memory as 8x8x8
blocks of 32-bit voxels (16-bit TSDF, 16-bit weight). Blocks stream in on
the west edge, are integrated by four identical lanes against a window of
the depth frame held in a depth partition, and stream out again on the west
edge. The engine is built in ASAP7 at 1.35 GHz, about 320,000 cells and 32
SRAM macros as placed, in three levels: two hardened partitions and the top.
The ports, registers and the exact arithmetic are given in the interface
specification.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - copies
     - SRAMs
     - cells (estimate)
     - routing layers
   * - lane
     - ``tsdf_lane``
     - 4 (``u_lane0`` to ``u_lane3``)
     - 4 x ``fakeram_256x64``
     - 65,000
     - M1 to M5
   * - depth partition
     - ``tsdf_depth``
     - 1 (``u_depth``)
     - 16 x ``fakeram_256x128``
     - 30,000 to 40,000
     - M1 to M6
   * - top
     - ``tsdf_top``
     - 1
     - none
     - 28,000
     - M1 to M7, power on M8 and M9

Data flow and rates
-------------------

Peak rate is 8 voxels per cycle: four lanes of two voxel pipes, one voxel
per pipe per cycle. A lane takes 256 cycles per block, so the engine
completes one block every 64 cycles and each block stream moves one
256-bit beat per cycle. A lane writes its load SRAM 64 bits per cycle, so
it takes one beat every four cycles, and the input stream interleaves four
blocks beat by beat. Each beat names its lane, and ``bi_ready[k]`` is a
registered per-lane permission for the next cycle, so a lane that waits
never stalls the others and the source acts only on registered values. This
departs from plain valid/ready, which would let one waiting lane hold a beat
and stop all four.

The size parameter is ``PIPES``, voxel pipes per lane, 2 by default and
accepted from 1 to 2. The top never overrides it. At 1 a lane reads a word
every two cycles and the rate halves.

Lane
----

Each lane holds four 256x64 SRAMs. Two alternate between loading and
reading, and two between writing back and draining. A block is read only
once it is fully loaded and admitted. The write-back of a block ends a pipe
latency after its last read, so the write and drain roles swap on their own
event. An 8-word load buffer at the lane's pins holds the first words of
the next block, so its load starts in the cycle after the last read and the
lane runs without a bubble between blocks.

- ``lane_setup`` computes the homogeneous block origin and the three
  increments during the load of each block, with one shared pipelined
  multiplier, since it has 256 cycles.
- ``voxel_pipe`` (``PIPES`` copies) steps the position by exact additions,
  forms the reciprocal of depth, projects to a pixel, issues a depth read
  with a sequence number, reorders responses, truncates and applies the
  weighted running average.
- ``lane_pair`` joins the pipes' results into one word, because the macro
  has no write mask. ``lane_ctrl`` sequences the roles and ``lane_cfg``
  holds the lane's copy of the active configuration.

Each pipe runs on a clock gate of its own. The gate is open while the pipe
holds a block, while any of its pins is active and for eight cycles after.
A block is held from the take of its first voxel until its last voxel has
left the reorder stage and the pipe, and three-bit counters of blocks
entered, answered and left track this.

Depth partition
---------------

The window is a ring of image rows of the 16-bit depth frame: 64 rows of up
to 512 pixels, or 128 rows of up to 256 pixels (32,768 pixels either way).
A bank word holds one tile of eight horizontally adjacent pixels, so 4,096
tiles fill 16 banks of 256 words. With ring row ``r = v mod R`` and tile
column ``c = u >> 3``, the tile goes to bank
``(c[3:0] + 8 r + 8 c[5:4]) mod 16``, which is
``{c[3] ^ c[4] ^ r[0], c[2:0]}``, at word ``{r, c[5:4]}`` (``{r, c[4]}``
with 128 rows). Horizontally and vertically adjacent tiles fall in
different banks.

Each of the eight read ports (one per voxel pipe) queues up to 16 requests.
A distribution register holds the port's four oldest unserved entries, and
the port presents its two oldest to the banks in every cycle. Entries
granted in the previous cycle are masked by a grant broadcast, which takes
one crossing per cycle, so the loop from grant to the next presentation
never crosses the partition twice in one stage. Each bank arbitrates on its
own and serves every presented candidate whose word equals the winner's
with the same read. A port's oldest presented entry goes ahead of second
entries, then the older entry wins, and remaining ties go to a port
priority that rotates every cycle. A port can win two banks, or have both
entries in one word, so it has two return paths. The loader's write goes
ahead of the reads: a beat is written in the cycle after it is placed in
the window, and the read candidates of its bank wait. The depth stream
brings one beat a cycle over a credit loop of eight cycles with eight
credits and the loader writes at most one, so a write cycle lost to reads
would delay the rest of the frame, whereas a read port can be served twice
in a later cycle. A loader write is a bank conflict for the reads that
it delays, and adds a cycle to their round trip. A read and a write never
meet on one word, since the loader overwrites only rows below
``release_row``. Every beat taken from the link returns its credit once it
is written or discarded, so the beats discarded after a reset or a window
restart never stop the stream. A window restart cancels the write of a
beat that is placed but not yet written, and ``rows_loaded`` starts again
at 0.

Depth window interlock and frames
---------------------------------

Admission and release of rows are both decided in the dispatcher, so stale
status can only make the loader or a lane wait. Each block header carries
its projected row span ``[v_lo, v_hi]``. A block is reserved from the
capture of its header until its last depth response reaches its lane.
``release_row`` is the lowest ``v_lo`` among reserved blocks that are not
error-flagged. The loader may overwrite row ``r`` only when
``r < release_row``, and a block is admitted when ``v_hi < rows_loaded``.
The minimum over the twelve reservation slots is a tree of four registered
stages, so ``release_row`` counts a capture from the 7th cycle after it and
the end of a reservation from the 8th cycle after ``adm_done``. A header
checked earlier sees the older value, which is never higher. The loader
works from the same value, received later, so a block let through this way
still finds its rows in the window. The overlap rule below reads the slots
themselves and sees every reservation in time.

A window restart is the one place where a stale count could let a block
through, because ``rows_loaded`` falls to 0 in the loader while counts of
the old frame are still on their way back to the dispatcher. After a
restart the dispatcher therefore takes no rows at all until it has received
a count of 0 and 16 cycles have passed, which covers the round trip of five
cycles, and only then uses the counts it receives.

A block is error-flagged at capture, and written back unchanged, when its
``v_lo`` is below ``release_row``, when its span does not fit the window or
the frame, or when an earlier reserved block reaches ``R`` rows or more
beyond its ``v_lo``. The last rule keeps the deadlock argument true for
legal out-of-order blocks: the oldest reserved block can always load its
rows, because every younger block's ``v_lo`` lies less than ``R`` rows
below its ``v_hi`` and its own span is under ``R``, and so it always
completes.

A frame-start block is held before its load, and no other header is taken,
until every earlier block has written back its last voxel and the depth
stream is not too far behind (interface specification, section
Configuration and frames). Then the pending commit is applied, the window
restarts and the held block goes ahead. Waiting for the write-back, and not
only for the last depth response, keeps the last voxels of a frame on their
own truncation and weights, because the back end reads them about ten
cycles after the response. After a restart the loader discards the old
frame's remaining beats until ``di_sof``. A frame whose blocks are all
error-flagged can end before its depth frame starts, so the top and the
loader each count the restarts not yet matched by a ``di_sof``, and the
loader discards a whole depth frame whose block frame has already ended.
The frame-start hold keeps both counts small. The sources' rules are given
in the interface specification, section Frames on the two streams, and the
loader's rule and bound in its section Partition ports.

Clocks, resets and modes
------------------------

``clk`` is the core clock, 740.7 ps. ``aclk`` is the AXI4-Lite clock,
1481.4 ps, divided from ``clk`` in the SoC and delivered phase-aligned on
its own port. The two are synchronous and crossings between them are timed
paths. Every signal from the ``aclk`` domain holds for two ``clk`` cycles,
and every one from the ``clk`` domain is a level, except the commit take.
The take is high for exactly one ``clk`` cycle that ends on an ``aclk``
edge, and ``u_csr`` samples it on that edge. Both clocks enter side by side
at the south end of the hub.

``rst_n`` and ``aresetn`` are asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain and then a registered distribution
tree. All other flops reset synchronously, because ASAP7 scan flops have no
asynchronous reset. The minimum low times (32 ``clk`` and 16 ``aclk``
cycles) cover the synchronizer, the distribution depth and a two-cycle
level crossing with margin.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 5 ns and
``scan_en`` is 1. Each lane and ``u_depth`` has four chains and the top has
four (three on ``clk``, one on ``aclk``), 24 in all. Chains never mix
clocks. Clock gates wrap ``ICGx1_ASAP7_75t_R`` with the test enable tied to
``scan_en``.

Floorplan
---------

The die is a 3:2 rectangle whose topology follows the data flow and the
thermal monitor keep-out.

.. code-block:: text

    north edge: s_axi_*, irq
    +------+----------------------------------------------+-+
    | CSR  |  u_depth: 16 x 256x128 in one row, north      | |
    | aclk |  crossbar and return logic along its south    |E| <- di_*
    +------+---------------------+----+-------------------+ |
    |W     u_lane1 (R0)          |    |  u_lane3 (MY)      | |
    |                            | H  |                    | |
    |---------------------------[ K  ]--------------------| |
    |W     u_lane0 (R0)          | U  |  u_lane2 (MY)      | |
    |                            | B  |                    | |
    +----------------------------+----+--------------------+-+
     W: bi_*, bo_*      south: clocks, resets, scan at the hub

Sizes follow from synthesis:

- lane area ``A_lane = (cell area + 4 x 702.2 um2) / 0.64``;
- depth area ``A_depth = (cell area + 16 x 1404.5 um2) / 0.60``;
- die ``W = 2 x (12 + w_lane) + 48`` and ``H = 2 x h_lane + 12 + 12 + h_depth``
  (a 12 um channel between the lane rows and one below ``u_depth``), with
  ``W = 1.5 H``.

With the estimates (0.15 um2 a cell) a lane is 19,620 um2 and ``u_depth``
45,000 um2. ``u_depth`` and ``u_csr`` share the north band, with the east
strip and a 12 um channel beside them, so ``w_depth <= W - 12 - 12 - w_csr``.
We first aimed ``u_depth`` at 105 um (one macro row of 84 um plus its
logic), which gave a 481.2 x 320.8 um die with the estimates. The first
routed runs overflowed the 21 um logic band at its centre, where every
request and return crosses the macro row horizontally; over the macros
only M6 runs that way, and M7 is vertical and above the partition's limit.
``u_depth`` is therefore as narrow as its macro row allows (16 macros of
16.72 um, seven 4.32 um gaps and eight 18.036 um channels, 442.4 um on the
site grid),
and ``h_depth = A_depth / w_depth`` gives the logic band all the height
that the area allows. The lane then follows from the die formula.

With the netlists of commit 58f08fa (``build/flow/floorplan.json``) the
outline is:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - utilization
   * - ``tsdf_lane``
     - 263.52 x 128.25
     - 64.0%
   * - ``u_depth``
     - 442.368 x 119.07
     - 59.9%
   * - die
     - 598.752 x 399.06 (W / H = 1.5004, 238,937 um2)
     - 
   * - channels
     - 9.99
     - 
   * - band north of ``u_depth``
     - 3.51
     - 

The places of the partitions are snapped down to the 2.16 um grid where rows and M4
tracks meet, which rounds both channels down and left the stack of lane rows, channels
and ``u_depth`` 3.51 um short of ``W / 1.5``. The die keeps ``H = W / 1.5`` on the 0.27
um row grid, and the residue lies as a band between ``u_depth`` and the north edge,
where it is no channel between partitions. The keep-out follows ``H / 3``.

RTL freeze is declared at commit 58f08fa, after the last two changes that
the routed runs called for (design review, rows T1 to T3). The outline is
fixed from these formulas with the frozen netlists' areas: 18,811.5 um2 of
lane cells and 9,061.5 um2 of ``u_depth`` cells. The grant-loop change after
the freeze (design review, rows U1 to U9) took ``u_depth`` to 9,320.1 um2
of cells, 60.4% of the same outline, which stays as it was.

The keep-out is 40 x 40 um centred at ``(W/2, H/3)``, with a 2 um halo, so
a 44 x 44 um blockage for cells and for M1 to M4. With the estimates its
centre is at (240.6, 106.9) um. The hub spans ``W/2 +- 24`` um, so the
blockage leaves 2 um of hub on each side, and ``H/3`` falls in the channel
between the lane rows (95.9 to 107.9 um). The hub is a logic region, not a
plain channel. Every other gap between partitions is a plain channel of at
most 12 um.

All lane pins are on the inner edge on M4. ``u_lane0`` and ``u_lane1`` sit
at R0 and ``u_lane2`` and ``u_lane3`` are mirrored (MY), so all four present
the same pins to the hub at the same distance. ``u_depth`` keeps its
macros in one row along its north edge, its request and response pins at
the centre of its south edge and its load pins at its east end.

The block streams' nets between the hub and the west strip cross
``u_lane0`` or ``u_lane1`` for about 265 um on M6, where no repeater can
stand. Most of their load is the coupling to the wires beside them, so
every signal net of the top that spans over 200 um keeps three times the
least spacing (0.096 um) on M6 and M7, which keeps its far end within the
0.32 ns slew limit. Repeaters on the channel between the lanes congested
global routing (run 45), and wires five times the least width broke M6's
rule of rectangular shapes at their vias (run 51).

Power
-----

The top grid is M8 and M9 straps, fed from bumps at 50 um pitch for each
rail, staggered by 25 um between the rails. These bumps are the top's power
sources. M9 is at most 2 um wide in the layout rules, so a bump's 16 um
footprint lands on two 2 um M9 straps of its rail, 6 um apart, rather than
on a pad of its own, and one more strap on each side of the footprint makes
four a column. The sources are the centres of the two straps under each
bump. A VSS column stands on ``u_depth``'s centre line (365.9 um from the
west edge), so that both ends of ``u_depth`` lie at the same place in the
pattern, within 6 um of a VDD strap and 12 um of a VSS strap. With the
columns at 0 and 25 um, ``u_depth``'s first 19.8 um crossed no VDD strap and
its last 26.6 um no VSS strap, and its own drop at its end SRAMs was 1.17%
and 1.88% against its 1.0% share. M8 rows 1.6 um wide alternate between the rails every 5.4 um.
They lie in the gaps between ``u_depth``'s pairs of M6 supply straps, so
that the rows beside ``u_depth`` can be carried over its east end to the
strip east of it, where no bump fits. The numbers are kept in one place
(``flow/tsdf_top/grid.tcl``) for the top's grid script and the partitions'
abstracts.

In the top regions the M1 and M2 rails rise through an M5 and M6 mesh to
the M8 rows, and the rails stop at the keep-out. A lane's grid ends on M5
and ``u_depth``'s on M6, with their supply pins there. The top drops via
stacks from M8 onto the lanes' M5 straps and from M9 onto ``u_depth``'s M6
straps. Each stack keeps its M6 and M7 pads under 0.64 um across the
layer's direction, the layout rules' limit for those layers.

A partition's abstract cuts its supply pins to the places where these stacks
land, so that the top's drop analysis feeds each partition where the top's
grid meets it. The two rows of lanes stand 138.24 um apart, which is no
whole number of M8 periods, so the lanes' one abstract has the landings of
both rows, and in each lane half of them carry no stack. Each partition's
own drop analysis is fed at the same landings, so the straps between them
count in the partition's share. The lanes are analysed with the landings of
the row at the foot of the die, whose VDD straps run farther past their
last landing (up to 10.4 um against 8.2 um in the upper row). For VSS the
upper row's first landing stands 6.6 um above the lane's foot, against at
most 5.0 um in the foot row, and that row has not been analysed.

The 3% static IR drop limit of each rail is shared as 2.0% at the top
(bumps to partition pins and top cells) and 1.0% inside each partition,
since the drops add. SRAMs are modelled at 4 mW (``fakeram_256x64``) and
7 mW (``fakeram_256x128``).

Timing budgets
--------------

The slow corner is SS 0.63 V 100 C and the fast corner FF, with 5% OCV
derate on cells and nets and 10% on the SRAMs, which have a typical view
only. Setup uncertainty is 22 ps and hold 8 ps. A stage has 740.7 ps; about
50 ps of clock-to-output, 25 ps of setup, the 22 ps uncertainty and about
35 ps of derate leave about 600 ps of logic and wire.

Depth round trip without bank conflict, from a lane's request register to
its response register (a request meets a conflict in each cycle in which
its bank reads another word or takes a loader write, and each such cycle
adds one):

.. list-table::
   :header-rows: 1

   * - cycle
     - register reached
   * - 1
     - top station, request
   * - 2
     - ``u_depth`` input register
   * - 3 to 7
     - distribution, bank request, SRAM access, SRAM output, ``u_depth``
       output register
   * - 8
     - top station, response
   * - 9
     - lane response register

The distribution register is the one stage beyond the minimum and pays for
``u_depth``'s width. Every lane uses the same path length in cycles.

Partition ports are registered at the pin, so each partition closes
standalone with 65% of the period (481.5 ps) as the external delay on every
port, which leaves 259 ps for its register and pin wire. Of the 481.5 ps the
top keeps 60 ps for clock skew between the two port registers, so its own
wire and station path has 421 ps. Hold is closed inside each partition
against an external minimum delay of 0 ps. One set holds for all four lane
placements, mirrored or not, and another for ``u_depth``. Both stand by port
group in ``constraints/budgets.tcl``, which the partitions' constraints and
the flat timing script read.

Flat timing on the layouts of runs 60, 65 and 68 gives each group's worst
slack through its pins (setup at SS and hold at FF, in ps). Every group
holds in every placement:

.. list-table::
   :header-rows: 1

   * - lane group
     - pins
     - ``u_lane0`` (R0)
     - ``u_lane1`` (R0)
     - ``u_lane2`` (MY)
     - ``u_lane3`` (MY)
   * - load (``ld_*``)
     - 124
     - 64.1 / 50.2
     - 62.5 / 55.1
     - 64.3 / 47.9
     - 71.8 / 47.1
   * - admission (``adm_*``)
     - 3
     - 87.0 / 199.0
     - 273.4 / 71.5
     - 122.4 / 127.5
     - 234.4 / 67.3
   * - drain (``dn_*``)
     - 105
     - 110.0 / 41.2
     - 256.1 / 42.7
     - 111.8 / 41.5
     - 267.7 / 39.5
   * - configuration (``cf_*``)
     - 38
     - 311.6 / 51.3
     - 227.7 / 49.3
     - 308.6 / 47.9
     - 333.5 / 44.2
   * - depth request (``rq_*``)
     - 52
     - 115.4 / 99.7
     - 150.5 / 54.3
     - 59.7 / 105.4
     - 271.4 / 52.7
   * - depth response (``rs_*``)
     - 88
     - 67.3 / 114.8
     - 161.5 / 93.7
     - 127.6 / 75.4
     - 171.0 / 53.9
   * - reset and scan
     - 10
     - 379.1 / 71.0
     - 341.1 / 84.0
     - 375.8 / 65.0
     - 357.2 / 80.0

.. list-table::
   :header-rows: 1

   * - ``u_depth`` group
     - pins
     - setup at SS / hold at FF
   * - request (``rq_*``)
     - 208
     - 145.2 / 31.1
   * - response (``rs_*``)
     - 352
     - 120.4 / 52.5
   * - depth load (``dl_*``)
     - 131
     - 356.8 / 50.3
   * - window (``win_*``)
     - 22
     - 243.8 / 53.9
   * - configuration (``cf_*``)
     - 38
     - 85.3 / 83.5
   * - reset and scan
     - 10
     - 443.7 / 43.4

The figures are ``build/flat/func_SS/port_groups.rpt`` and
``build/flat/func_FF/port_groups.rpt`` of ``make flat`` on this commit
with the budget file, whose final DEFs equal those of runs 60, 65 and 68. Budgets count from the mean
clock arrival at the registers. The top's tree balances its stations to the
partitions' register arrivals, and registers at communicating ports of
different partitions stay within 120 ps of each other.

Top ports: block streams 330 ps of input and output delay, depth stream
400 ps, AXI4-Lite and ``irq`` 590 ps of the 1481.4 ps ``aclk`` period, scan
ports 1.5 ns in shift mode. SLVT is at most 35% of cells at every level.

Throughput
----------

The sustained workload is a synthetic scene of 400 blocks issued in
projection order, with the depth frame streamed from the same start. The
figure is ``1000 x 400 x 64 / cycles``, from the first beat accepted on
either input to the last beat of the output, and must be at least 875, so
at most 29,257 cycles for 25,600 cycles of work.

The scene is a flat wall 2 m in front of the camera that fills the
512 x 384 frame (FX = FY = 300, CX = 256, CY = 192 pixels). The volume has
10 mm voxels, its axes along the camera's and its voxel (0, 0, 0) at
(-520, -1278, 2000) mm. It holds 32 rows of blocks one block deep, with
``bx`` from 0 to 11 in even rows and 0 to 12 in odd rows, and the headers
cover rows 0 to 17 for ``by = 0`` up to 366 to 383 for ``by = 31``. They
are sorted by ``v_lo`` and then ``bx`` and go to the lanes in turn. The
depth frame is a plane at 2,035 mm with 12 mm of noise and 2% of the
pixels 0. The same wall turned by 0.3 rad of yaw and 0.1 rad of roll in
the pose, with the translation kept, is held to the same figure.

.. list-table::
   :header-rows: 1

   * - loss
     - cycles
   * - first rows of the frame before the first admission (18 rows of 64 beats)
     - about 1,160
   * - pipeline fill and drain
     - about 380
   * - block turnaround in a lane
     - 0
   * - bank conflicts and loader writes
     - at most 2,100

The depth stream sets the start. The first admission waits for 18 image
rows, and the second and third rows of blocks start just as their last
image rows land. After that the stream gains on the lanes, since a row of
blocks is 12.5 blocks (800 cycles of lane work) and needs 12 more image
rows, which the stream delivers in 768 cycles. Early in the frame it has no
slack, so a write cycle lost to reads would hold the lanes. This is why the
loader's writes go ahead of the reads. The read ports absorb the conflicts
instead, and their service alone does not bound the figure: on the turned
wall the worst port is served in 85.6% of its pending cycles (model), and
the testbench counts 27,118 and 27,279 cycles on the flat and turned walls
against 27,104 on the same wall with no depth reads. Port service is
printed by the model and the testbench as a diagnostic, and the figure
above is the target. A frame used down
to row 479 could not reach 875.

Crossbar model results
----------------------

The reference model's cycle-level crossbar decided the hash and the
arbitration, with the loader then writing only into banks without read
candidates, on the first sustained workload (a tilted plane with relief at
1.3 to 1.7 m, 6 mm voxels, 400 blocks sorted by ``v_lo`` down to row 325
of a 512 x 384 frame). With the first mapping, bank ``(c + 4r) mod 16`` and
plain oldest-first arbitration, the worst port was served in 87.6% of its
pending cycles. Most lost grants were between lanes two blocks apart, whose
words were 4 tiles and one row apart and shared a bank. The new hash
separates them.

.. list-table::
   :header-rows: 1

   * - figure (model, ``model/run_workload.py``)
     - first mapping
     - final mapping
   * - worst port service, cycles served of cycles pending
     - 87.61%
     - 94.76%
   * - mean port service
     - 91.3%
     - 95.35%
   * - cycles with a bank conflict
     - 9,449
     - 5,660
   * - cycles, first input beat to last output beat
     - 26,252
     - 26,251
   * - throughput figure
     - 975.2
     - 975.2

The figure does not move with the hash on this scene: two return paths and
16-entry queues absorb the conflicts, and the one-beat-per-cycle streams
set the pace. On four other generated scenes the worst port ranged from
90.6% (9 mm voxels) to 94.9%, with the same loader rule.

The loader's rule was decided on the wall scenes of section Throughput,
with the model's loader built as the RTL's: one beat sequenced a cycle, a
write no earlier than two cycles after a beat arrives, and credits back at
the source four cycles after a beat is written or discarded. The model's cycle counts lie within
0.2% of the testbench's on the flat and no-read walls and on the first
workload, and within 0.5% on the turned wall. The no-read wall moves CX so that no voxel reads depth.

.. list-table::
   :header-rows: 1

   * - figure (model)
     - idle banks only, forced after 8 lost cycles
     - ahead of the reads
   * - flat wall, cycles (figure)
     - 29,389 (871.1)
     - 27,153 (942.8)
   * - turned wall, cycles (figure)
     - 30,073 (851.3)
     - 27,151 (942.9)
   * - no-read wall, cycles (figure)
     - 27,144 (943.1)
     - 27,144 (943.1)
   * - first workload, cycles (figure)
     - 26,251 (975.2)
     - 26,252 (975.2)
   * - loader cycles lost to reads, flat / turned wall
     - 3,487 / 3,952
     - 0 / 0
   * - last image row loaded, flat wall
     - cycle 28,066
     - cycle 24,579
   * - worst port service, flat / turned wall
     - 96.05% / 91.01%
     - 93.64% / 85.59%
   * - mean port service, flat / turned wall
     - 96.90% / 91.64%
     - 94.15% / 87.69%

Two milder rules recover little. Forcing the oldest beat once six of the
eight slots are used changes nothing, because the credit loop leaves the
slots nearly empty, and at four slots it gives 878.4 and 877.3. A
starvation limit of 2 gives 872.7 and 878.3. These two pairs are the flat
wall and the wall turned about its centre, the turned wall until the
rotation went into the pose. The model leaves out AXI,
resets, commits and output back-pressure, and its lane latencies are
estimates.

Measured size
-------------

The first full synthesis came out well above the estimates. We keep
``PIPES = 2``, because at 1 the rate halves and the throughput figure
would fall to about 490, under the locked 875.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized (trial)
     - placed (flow)
     - largest parts
   * - lane, ``PIPES = 2``
     - 65,000
     - 97,584
     - 117,194
     - two voxel pipes, about 41,000 cells each
   * - lane, ``PIPES = 1``
     - 
     - 53,572
     - not placed
     - 
   * - depth partition
     - 30,000 to 40,000
     - 49,854
     - 65,990
     - return select, about 25,000 (16 paths x 128 sources x 16 bits), now
       picked in each bank (54,473 synthesized at commit 9efe512)
   * - top
     - 28,000
     - 52,620
     - 70,388
     - gearboxes, drain and output buffers, hub transport registers

A voxel pipe holds an exact reciprocal and floor division, a 50-entry
context store and a 32-slot reorder buffer, and each multiplier is
pipelined to 600 ps. The lane at about 110,000 synthesized cells is at the
size that the sign-off command is known to fit on this machine in one
level, so a whole sign-off run of the lane is a risk to watch. The
outline follows the measured areas (Floorplan above).

Verification and sign-off
-------------------------

The interface specification and the reference model come before the RTL.
Simulation uses the project's own SRAM models, whose write replaces the
word, because the kit's models OR the new data into the old.
The model computes the voxel arithmetic bit for bit and models the
crossbar cycle by cycle, and it decides the tiling, hash and arbitration
on the workload. The self-checking top-level testbench is written from the
interface specification by an author other than the RTL's, with its own
implementation of the arithmetic. Its workload runs, on the flat and the
turned wall, print the throughput figure, and the flat wall's gives the
activity for power. It also runs blocks whose last
voxel is the only one that reads depth, each the last block of its lane
before a frame start, at every value of the pipe's block counters. A gate
that closed on such a voxel would stop the output stream.

The sign-off command checks each level; the project's own scripts cover the
scan shift through every chain, a four-state reset check, flat timing across
both levels with the skew between partitions' port registers, the SLVT
share, utilization, channel widths, keep-out, pin sides, macro orientation
and routing layers.
