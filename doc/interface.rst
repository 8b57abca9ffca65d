Cichlid-TSDF interface
======================

This document gives what is seen at the ports and registers of ``tsdf_top``
and of its two hardened partitions, ``tsdf_lane`` and ``tsdf_depth``. A
testbench can be written from it alone. The voxel arithmetic is given in
full in the section of that name, so that an independent model matches the
design bit for bit.

Conventions
-----------

- All buses are little-endian, bit 0 is the least significant.
- A transfer on a valid/ready pair happens on a rising ``clk`` edge at which
  both are high. Once raised, a valid stays high and its data stays stable
  until the transfer, except where this document says otherwise.
- "Cycle" means a ``clk`` cycle unless ``aclk`` is named.
- Signed fields are two's complement. ``>>>`` is an arithmetic shift right,
  which rounds toward minus infinity, and ``floor(a / b)`` is exact integer
  division rounded toward minus infinity.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 740.7 ps
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 1481.4 ps, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``aresetn``
     - in
     - 1
     - async
     - reset of the ``aclk`` domain, active low
   * - ``bi_valid``
     - in
     - 1
     - clk
     - block input beat valid
   * - ``bi_ready``
     - out
     - 4
     - clk
     - per-lane ready, registered
   * - ``bi_lane``
     - in
     - 2
     - clk
     - lane of the beat
   * - ``bi_last``
     - in
     - 1
     - clk
     - last (64th) beat of a block
   * - ``bi_data``
     - in
     - 256
     - clk
     - eight voxels
   * - ``bi_user``
     - in
     - 57
     - clk
     - block header, valid on the first beat of each block
   * - ``bo_valid``
     - out
     - 1
     - clk
     - block output beat valid
   * - ``bo_ready``
     - in
     - 1
     - clk
     - output ready
   * - ``bo_lane``
     - out
     - 2
     - clk
     - lane that integrated the block
   * - ``bo_last``
     - out
     - 1
     - clk
     - last beat of a block
   * - ``bo_data``
     - out
     - 256
     - clk
     - eight updated voxels
   * - ``bo_user``
     - out
     - 37
     - clk
     - block coordinate and error flag, valid on every beat
   * - ``di_valid``
     - in
     - 1
     - clk
     - depth beat valid
   * - ``di_ready``
     - out
     - 1
     - clk
     - depth ready
   * - ``di_sof``
     - in
     - 1
     - clk
     - first beat of a depth frame
   * - ``di_data``
     - in
     - 128
     - clk
     - eight depth pixels
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     -
     - aclk
     - AXI4-Lite write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - aclk
     - AXI4-Lite write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - aclk
     - AXI4-Lite write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     -
     - aclk
     - AXI4-Lite read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - aclk
     - AXI4-Lite read data
   * - ``irq``
     - out
     - 1
     - aclk
     - interrupt, active high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 24
     -
     - scan chain outputs

``awprot`` and ``arprot`` are ignored.

Block input stream
------------------

A block is 64 beats of 256 bits. Beat ``b`` holds the eight voxels
``x = 0..7`` of row ``y = b mod 8`` in slice ``z = b / 8``; voxel ``x`` is in
bits ``32x+31 : 32x``. A voxel holds the TSDF value in bits 15:0 (signed,
Q1.15, full scale is one truncation distance) and the weight in bits 31:16
(unsigned).

The stream interleaves the blocks of the four lanes beat by beat. Each beat
names its lane in ``bi_lane``, and the beats of one lane form that lane's
blocks in order, ``bi_last`` on the 64th.

This departs from plain valid/ready. ``bi_ready[k]`` is a registered
permission for lane ``k``: when it is high in cycle ``t``, the source may
present one beat for lane ``k`` in cycle ``t + 1``, and that beat is
accepted. The source presents a beat for lane ``k`` only in a cycle that
follows a cycle with ``bi_ready[k]`` high, so every presented beat
transfers, and the source acts only on registered values. A lane whose
ready is low never stalls the others. Two beats for one lane may follow each
other only while its ready stays high.

``bi_user`` on the first beat of a block is its header:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``bx``
     - block coordinate x, signed, in blocks
   * - 23:12
     - ``by``
     - block coordinate y, signed
   * - 35:24
     - ``bz``
     - block coordinate z, signed
   * - 45:36
     - ``v_lo``
     - first image row the block projects to, clamped to the frame
   * - 55:46
     - ``v_hi``
     - last image row the block projects to, clamped to the frame
   * - 56
     - ``frame_start``
     - the first block of a new depth frame

The source must keep these ordering rules, which the design does not check:

- Within a frame, headers come in projection order, with ``v_lo``
  non-decreasing. Blocks out of this order are legal and cost stalls or
  error-flagged blocks, never wrong depth.
- A header with ``frame_start`` transfers after every header of the
  previous frame and before any other header of its own frame, whatever
  lanes they go to. The source must therefore wait for the lane of a
  frame-start block rather than pass it.
- The first block after a ``clk`` reset has ``frame_start`` set. If it does
  not, it is treated as if it had.

The rules that tie the block stream to the depth stream, and those for a
``clk`` reset, are given in Frames on the two streams.

Block output stream
-------------------

The output stream carries every block back in the same beat format, with
``bo_lane`` naming the lane that integrated it. It is plain valid/ready on
``bo_valid`` and ``bo_ready``. The beats of one block are contiguous
within its lane's sequence but beats of different lanes interleave freely.
Each lane returns its blocks in the order it received them. The order of
blocks of different lanes on the output is free.

``bo_user`` holds ``{err, bz, by, bx}`` of the block on every beat. ``err``
is 1 when the block was error-flagged by the depth window interlock and
every voxel is returned unchanged.

Depth stream
------------

The depth frame is 16-bit depth in millimetres, 0 meaning no measurement.
Beats arrive in raster order, eight pixels per beat, pixel ``k`` of the beat
in bits ``16k+15 : 16k`` and the leftmost pixel in bits 15:0. A row of
``FRAME_W`` pixels is ``FRAME_W / 8`` beats. ``di_sof`` marks the first beat
of each frame. The stream is plain valid/ready on ``di_valid`` and
``di_ready``.

Beats that are not ``di_sof`` are loaded while the loader is in a frame,
and otherwise accepted and discarded. The loader is in a frame from the
``di_sof`` beat that starts it until the next window restart, so the beats
before the first ``di_sof`` after a ``clk`` reset are discarded, and so are
the beats of a depth frame that remain when the window restarts for the
next frame. Beats past row ``FRAME_H - 1`` of a frame are also accepted and
discarded. A depth frame may end before row ``FRAME_H - 1`` when no block
of its frame needs a row that it lacks.

Frames on the two streams
-------------------------

The depth stream carries one depth frame for every block frame, in the same
order, also for a frame whose every block is error-flagged. Pairing is by
count: the n-th ``di_sof`` beat after a ``clk`` reset starts the depth frame
of the n-th block frame. The design cannot check this rule. A depth frame
that is left out pairs every later block frame with the depth frame of the
block frame after it, and one too many pairs them with the one before, with
no error flag and no hold.

A ``di_sof`` beat waits at the top until the window restart of its own block
frame (Configuration and frames). The top takes that beat and at most two
beats behind it, and ``di_ready`` then stays low until the restart. No beat
is lost. A block frame whose every block is error-flagged reads no depth and
can end before its depth frame starts. That depth frame is accepted and
discarded whole when it comes, and the next ``di_sof`` beat is judged in the
same way. Block frames can so run ahead of their depth frames, up to the
limit of the frame-start hold. The hold is reached only when block frames
keep ending before their depth frames start, and ``FRAME_HOLD`` then stays
1 until the ``di_sof`` beat of the oldest missing depth frame comes.

Neither source may wait for a transfer on the other stream, because each
stream can stall until the other moves:

- ``di_ready`` stays low from a held ``di_sof`` beat until the window
  restart of its block frame, which comes only after the frame-start header
  of that frame has transferred and every earlier block has written back its
  last voxel.
- ``di_ready`` falls once the loader has reached row ``release_row + R``
  (Depth window interlock). With no block reserved, ``release_row`` stays at
  the ``v_lo`` of the last header captured, so only later headers move it
  on.
- ``bi_ready[k]`` falls while the blocks of lane ``k`` wait for rows of
  their depth frame.

A source that sends a whole depth frame before the frame-start header of
its block frame, or that holds a depth frame back until the last header of
its block frame has transferred, can therefore stop both streams for good.

At a ``clk`` reset:

- The block source starts every lane again at the first beat of a block,
  and blocks that were in flight are lost. The output stream can end in the
  middle of a block when ``rst_n`` is asserted, and the sink discards that
  partial block.
- Depth beats that transfer after ``rst_n`` falls, while ``di_ready`` is
  still high (Resets), are lost with the reset, and so is the rest of the
  depth frame in flight. The depth source starts again with the ``di_sof``
  beat of the depth frame of the first block frame after the reset.

Register map
------------

Registers are 32 bits at word addresses in the AXI4-Lite space; address
bits 1:0 are ignored. Writes honour ``wstrb`` byte by byte. Bits not named
below read as 0 and ignore writes, so ``FRAME`` written with 0xFFFFFFFF
reads back 0x83FF03FF. An address not listed answers SLVERR, and so does a
write to a read-only register; neither has an effect. A commit takes
effect as pending once both the write address and the write data
handshakes have completed.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x54534446
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``COMMIT``: writing 1 sets the pending commit, writing 0 has no
       effect, reads give the pending commit. Bit 1 ``IRQ_EN``.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``ACTIVE_VALID``, bit 1 ``COMMIT_PENDING``, bit 2 ``FRAME_HOLD``
       (a frame-start block is held), bit 3 ``BUSY`` (from a block's first
       input beat until its last output beat)
   * - 0x00C
     - ``ERROR``
     - W1C
     - 0
     - bit 0 ``WINDOW``: a block was error-flagged by the depth window
       interlock
   * - 0x010
     - ``BLOCKS_OUT``
     - RO
     - 0
     - blocks whose last beat left on the output stream, wrapping
   * - 0x014
     - ``ERROR_BLOCKS``
     - RO
     - 0
     - error-flagged blocks, wrapping
   * - 0x020
     - ``FRAME``
     - RW
     - 0
     - bits 9:0 ``FRAME_W`` (pixels, a multiple of 8), bits 25:16
       ``FRAME_H`` (rows), bit 31 ``WIN_MODE`` (0: 64 rows, frames up to
       512 pixels wide; 1: 128 rows, up to 256 pixels wide)
   * - 0x024
     - ``TRUNC``
     - RW
     - 0
     - truncation distance, unsigned Q16.16 mm, from 1 mm (0x00010000)
   * - 0x028
     - ``TRUNC_RCP``
     - RW
     - 0
     - unsigned, ``floor(2^47 / TRUNC)``, written by software
   * - 0x02C
     - ``WEIGHT``
     - RW
     - 0
     - bits 15:0 ``W_OBS`` (observation weight), bits 31:16 ``W_MAX``
   * - 0x030 to 0x03C
     - ``FX``, ``FY``, ``CX``, ``CY``
     - RW
     - 0
     - intrinsics, unsigned Q16.16 pixels
   * - 0x040 to 0x060
     - ``R00``, ``R01``, ``R02``, ``R10`` ... ``R22``
     - RW
     - 0
     - ``Rij``: camera axis ``i`` displacement for one voxel step along
       volume axis ``j``, signed Q16.16 mm
   * - 0x064 to 0x06C
     - ``T0``, ``T1``, ``T2``
     - RW
     - 0
     - camera position of the centre of voxel (0, 0, 0), signed Q16.16 mm

The registers from ``FRAME`` to ``T2`` are the shadow set. Their index in
the configuration broadcast is ``(offset - 0x020) / 4``, 0 to 19.

``ACTIVE_VALID``, ``FRAME_HOLD``, ``BUSY``, ``ERROR``, ``BLOCKS_OUT`` and
``ERROR_BLOCKS`` belong to the ``clk`` domain. A read accepted on the 5th
``aclk`` edge after an event that changes one of them, or later, returns the
new value. The events are:

- the first input beat of a block for ``BUSY``, and the last output beat of
  a block for ``BLOCKS_OUT`` and ``BUSY``;
- the capture of a header for ``ERROR``, ``ERROR_BLOCKS`` and the fall of
  ``FRAME_HOLD``;
- the transfer of a frame-start header, or the capture of the header ahead
  of it when that comes later, for the rise of ``FRAME_HOLD`` (the 4th
  ``aclk`` edge after a transfer in simulation);
- the end of a commit's broadcast for ``ACTIVE_VALID``.

While the ``clk`` domain is in reset, a read of ``STATUS``, ``ERROR``,
``BLOCKS_OUT`` or ``ERROR_BLOCKS``, a write of ``ERROR``, and a write of
``CTRL`` with ``wstrb[0]`` and bit 0 set answer SLVERR and have no effect (a
``CTRL`` write answered SLVERR changes ``IRQ_EN`` neither). The ``clk``
domain counts as in reset, for this rule, from no later than 8 ``clk``
cycles after ``rst_n`` falls until no later than 16 ``clk`` cycles after it
rises; an access accepted later is served normally. ``irq`` is
``IRQ_EN and ERROR.WINDOW``.

Software keeps ``FRAME_W`` a multiple of 8 from 8 to the window's width
(512 pixels in mode 0, 256 in mode 1) and ``FRAME_H`` from 1 to 1023.
Other values are not supported.

Concurrent accesses:

- The slave takes one read and one write at a time. A read and a write of
  the same register accepted on the same ``aclk`` edge: the read returns
  the value from before the write.
- A write of 1 to ``ERROR.WINDOW`` acts in exactly one ``clk`` cycle, the
  5th after its handshakes. An error raised in that cycle leaves the
  bit set, and so does an error raised in any later cycle, so no error is
  lost.
- A write of ``CTRL`` and a read of ``STATUS`` on the same edge: the read
  returns ``COMMIT_PENDING`` from before the write.
- A commit write while another commit is being applied, at a frame start
  or at once. The design decides on a commit only while no snapshot,
  broadcast or frame-start acknowledgement is in progress, and it samples
  the pending commit and the shadow set on one ``aclk`` edge. A commit that
  became pending before that edge is consumed by the snapshot. One that
  becomes pending on that edge is not in the sample but is cleared with the
  commit that is, and nothing is lost, since the slave completes one write
  at a time and every shadow write answered before it is in the snapshot.
  One that becomes pending on the next ``aclk`` edge, at which the slave
  samples the take, or later stays pending. The first decision after the
  broadcast sees ``ACTIVE_VALID`` at 1, so that commit is applied at the
  next frame start, also after a commit applied at once.

Configuration and frames
------------------------

The configuration is double-buffered. Software writes the shadow registers
and sets ``CTRL.COMMIT``. Applying a commit takes a snapshot of the whole
shadow set in one ``clk`` cycle that is also an ``aclk`` edge, clears the
pending commit it consumed (a later commit write sets it again), and then
broadcasts the snapshot to the lanes and ``tsdf_depth``, one word a cycle.
Shadow writes after the snapshot belong to the next commit. A commit is
applied in one of two events:

- While ``ACTIVE_VALID`` is 0 (after a ``clk`` reset), a pending commit is
  applied at once, and ``ACTIVE_VALID`` becomes 1. For a commit accepted
  from the 14th ``clk`` cycle after ``rst_n`` rises, its snapshot holds every
  shadow write answered before the commit and none answered after it.
- At a frame start, as below.

Applying a commit clears ``CTRL.COMMIT`` at the snapshot, but
``ACTIVE_VALID`` rises only at the end of the broadcast. After a commit
applied at once, reads accepted from the 3rd to the 12th ``aclk`` edge after
the one at which ``s_axi_bvalid`` of the commit write rises return both
``COMMIT_PENDING`` and ``ACTIVE_VALID`` at 0 (in simulation), so software
waits for ``ACTIVE_VALID``, not for ``COMMIT_PENDING``, to know that the
commit is applied. ``bi_ready`` and ``di_ready`` are low while
``ACTIVE_VALID`` is 0.

A frame-start block is held before the capture of its header, and no other
header is taken, until every earlier block has written back its last voxel
and fewer than seven earlier block frames still wait at the top for their
depth frames to start. Then, in this order, the pending commit, if any, is
applied and its broadcast completes, the depth window restarts (every
reservation is gone, ``release_row`` and ``rows_loaded`` are 0), and the
held block is captured and checked against the new frame. A frame therefore
never sees a mixed configuration, and the last voxels of a frame are updated
with its own truncation and weights. The first frame-start block after a
``clk`` reset restarts the window in the same way.

After a ``clk`` reset the active set is invalid. ``CTRL`` belongs to the
``aclk`` domain and keeps a pending commit over a ``clk`` reset. Such a
commit is applied at once when the ``clk`` domain leaves reset, about 20
cycles after ``rst_n`` rises, with the shadow set as it stands then.
Software that reads ``CTRL.COMMIT`` at 1 after ``rst_n`` falls must
therefore leave the shadow set alone until ``ACTIVE_VALID`` reads 1, or the
first frames run on a set that is partly rewritten. With no commit pending,
software sets ``CTRL.COMMIT`` again once the ``clk`` domain is out of reset.

Depth window interlock
----------------------

The depth partition holds a window of ``R`` consecutive image rows
(``R`` is 64 or 128 by ``WIN_MODE``) as a ring. ``rows_loaded`` counts the
rows of the current frame that are fully written. Headers are captured one
at a time, in the order in which they transfer on the block input stream,
and "earlier" below means earlier in that order. The dispatcher keeps a
reservation for each block from the capture of its header until its last
depth response has reached its lane, and computes ``release_row``:

- the lowest ``v_lo`` among reserved blocks that are not error-flagged;
- with none, its last value, so it never decreases within a frame;
- 0 after a window restart, until the first capture.

``release_row`` counts a capture from the 7th cycle after it, and the end
of a reservation from the 8th cycle after the lane's ``adm_done``. A header
captured before then is checked against the older value, which is never
higher.

A block's reservation ends when its lane reports ``adm_done``: its last
voxel has left the reorder stage of every pipe, with its depth or with
none needed, so a block whose voxels are all skipped also ends. The loader
writes image row ``r`` only when ``r < R`` or ``r - R < release_row``, as
last received. A block that is not error-flagged is admitted to the depth
reads of its lane when ``v_hi < rows_loaded``, as last received. An
error-flagged block is admitted at once, since it reads no depth.

A block is error-flagged at the capture of its header when any of these
holds:

- ``v_lo < release_row``;
- ``v_hi - v_lo >= R``, or ``v_hi < v_lo``, or ``v_hi >= FRAME_H``;
- ``v_lo + R <= v_hi`` of some earlier reserved block that is not
  error-flagged, so that no block can wait for rows that a later block
  holds.

An error-flagged block is processed with every voxel written back
unchanged, sets ``ERROR.WINDOW`` and counts in ``ERROR_BLOCKS`` at the
capture of its header. Capture comes after the header's transfer and before
the block's first output beat. Its reservation does not hold
``release_row``. The top tracks at most three
blocks per lane.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 32 ``clk`` cycles
     - every lane, the depth window, the streams, the active configuration
       (``ACTIVE_VALID`` = 0), ``ERROR``, ``BLOCKS_OUT``, ``ERROR_BLOCKS``,
       ``FRAME_HOLD``
     - the shadow registers, ``CTRL``
   * - ``aresetn``
     - 16 ``aclk`` cycles
     - the shadow registers, ``CTRL`` (pending commit and ``IRQ_EN``), the
       AXI4-Lite slave
     - the active configuration and all ``clk``-domain state

Both clocks run during a reset. A domain's ports go quiet no later than 4
cycles of its clock after its reset pin falls, since the reset reaches them
through the synchronizer and the registered distribution. From then until 8
cycles after ``rst_n`` rises, ``bi_ready``, ``di_ready`` and ``bo_valid``
are low. From then until 4 ``aclk`` cycles after ``aresetn`` rises, ``s_axi_awready``,
``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
are low and ``irq`` is low. A transfer offered in the first cycle in which
the ready is high is accepted.

``aresetn`` clears the pending commit and every shadow register on the same
``aclk`` edge, and the ``clk`` domain samples the pending commit and the
shadow set on the same ``clk`` edge, so a snapshot never pairs a commit from
before the reset with a shadow set cleared by it. A commit that is pending
when ``aresetn`` falls is either taken before the reset reaches ``CTRL`` or
cleared by it. While ``ACTIVE_VALID`` is 0 the two cases differ in
``ACTIVE_VALID``. At a frame start both leave ``COMMIT_PENDING`` at 0,
``ACTIVE_VALID`` at 1 and the shadow set at 0, and the active set cannot be
read, so software cannot tell whether the held frame and the frames after
it run on the committed set or on the one before. Software that needs a
known set after an ``aresetn`` writes the whole shadow set and sets
``CTRL.COMMIT`` again. The frame start that consumes that commit
(``CTRL.COMMIT`` reads 0 again) and every later one run on that set.

Voxel arithmetic
----------------

Every quantity below is an integer. Sizes are the widths of the results,
which wrap in two's complement. Q16.16 means a value in units of 2^-16.

Camera position of the block origin, signed 48 bits, Q.16 mm, with
``(i, j, k) = 8 * (bx, by, bz)``::

    Cx = R00*i + R01*j + R02*k + T0
    Cy = R10*i + R11*j + R12*k + T1
    Cz = R20*i + R21*j + R22*k + T2

Homogeneous position of the block origin and increments, signed 48 bits,
Q.16 (the intrinsics folded in)::

    Oxh  = (FX*Cx  + CX*Cz)  >>> 16
    Oyh  = (FY*Cy  + CY*Cz)  >>> 16
    Ozh  = Cz
    Dxh_a = (FX*R0a + CX*R2a) >>> 16     for a = 0, 1, 2 (volume axis)
    Dyh_a = (FY*R1a + CY*R2a) >>> 16
    Dzh_a = R2a

Voxel ``(x, y, z)`` of the block has
``xh = Oxh + x*Dxh_0 + y*Dxh_1 + z*Dxh_2`` and likewise ``yh`` and ``zh``,
each signed 48 bits.
The pipes reach these values by exact additions.

Projection. A voxel is skipped when ``zh < 2^16`` (nearer than 1 mm) or
``zh >= 2^32``. Otherwise::

    e  = position of the leading one of zh          (16 to 31)
    m  = zh >> (e - 15)                              (2^15 <= m < 2^16)
    r  = floor(2^32 / m)                             (2^16 < r <= 2^17)
    a  = floor(xh * r / 2^(e + 16))                  (u in half pixels)
    b  = floor(yh * r / 2^(e + 16))
    u  = (a + 1) >>> 1                               (nearest pixel)
    v  = (b + 1) >>> 1

The voxel is skipped when ``u < 0``, ``u >= FRAME_W``, ``v < v_lo`` or
``v > v_hi`` of its block, or the block is error-flagged. A voxel that is
not skipped reads depth ``d`` of pixel ``(u, v)``.

Update. The voxel is left unchanged when it is skipped, when ``d = 0``, or
when ``sdf < -TRUNC``, with::

    sdf  = d * 2^16 - zh                             (signed, Q.16 mm)

Otherwise, with ``tsdf`` and ``w`` the old voxel::

    obs  = clamp((sdf * TRUNC_RCP) >>> 32, -32767, 32767)
    wsum = w + W_OBS                                 (17 bits)
    tsdf' = floor((tsdf*w + obs*W_OBS) / wsum)
    w'    = min(wsum, W_MAX)

With ``W_OBS = 0`` and ``w = 0``, ``wsum`` is 0 and the voxel is left
unchanged.

Partition ports
---------------

Every partition port is driven by a register or captured in a register at
the pin. ``rst_n`` of a partition is synchronous and already synchronized.
Scan ports are declared in the RTL with the outputs tied low; scan chains
are stitched in the layout.

``tsdf_lane`` (parameter ``PIPES``, 1 or 2, default 2; ``P = PIPES``):

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
   * - ``ld_valid``
     - in
     - 1
     - load word valid
   * - ``ld_first``
     - in
     - 1
     - first word of a block, with ``ld_user``
   * - ``ld_data``
     - in
     - 64
     - two voxels (word ``a`` of a block is bits ``64(a mod 4)+63 : 64(a mod 4)`` of beat ``a / 4``)
   * - ``ld_user``
     - in
     - 57
     - ``{err, v_hi, v_lo, bz, by, bx}``
   * - ``ld_credit``
     - out
     - 1
     - one pulse for each load word the lane has taken out of its load buffer; the lane starts with 8 credits
   * - ``adm_grant``
     - in
     - 1
     - pulse: the lane's next block in order that is not yet granted may read depth; a grant can arrive before any of its words. The lane counts at most 7 grants that its reads have not yet used.
   * - ``adm_done``
     - out
     - 1
     - pulse: a block's last depth response has reached the lane (blocks in order)
   * - ``adm_wb``
     - out
     - 1
     - pulse: a block's last voxel is written back (blocks in order)
   * - ``dn_valid``, ``dn_first``, ``dn_last``
     - out
     - 1
     - drain word valid, first and last word of a block
   * - ``dn_data``
     - out
     - 64
     - two voxels, in load order
   * - ``dn_user``
     - out
     - 37
     - ``{err, bz, by, bx}``, with every word
   * - ``dn_credit``
     - in
     - 1
     - one pulse for each drain word the top has freed; the lane starts with 16 credits
   * - ``cf_valid``, ``cf_addr``, ``cf_data``
     - in
     - 1, 5, 32
     - configuration broadcast, one active word per cycle
   * - ``rq_valid``
     - out
     - P
     - depth request of pipe ``p``
   * - ``rq_u``, ``rq_v``, ``rq_seq``
     - out
     - 9P, 10P, 5P
     - pixel column, image row and sequence number of pipe ``p`` at ``[9p +: 9]`` and so on
   * - ``rq_credit``
     - in
     - P
     - one pulse for each request queue entry freed; each pipe starts with 16 credits
   * - ``rs_valid``
     - in
     - 2P
     - response on return path ``j`` of pipe ``p`` at bit ``2p + j``
   * - ``rs_seq``, ``rs_data``
     - in
     - 10P, 32P
     - sequence number and depth of each return path, at ``[5(2p+j) +: 5]`` and ``[16(2p+j) +: 16]``

``ld_credit`` is returned when a word leaves the lane's load buffer for its
load SRAM. While the load SRAM still holds the block being read, the buffer
fills and the credits stop, so the next block's first eight words wait at
the lane and its load starts in the cycle after the last read. Each voxel
that is not skipped sends exactly one request. Each pipe keeps at most 32
requests outstanding, so a sequence number is never reused
before its response arrives. Responses are never refused.

``tsdf_depth``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     -
   * - ``rq_valid``, ``rq_u``, ``rq_v``, ``rq_seq``
     - in
     - 8, 72, 80, 40
     - requests of port ``n = 2 * lane + pipe``
   * - ``rq_credit``
     - out
     - 8
     - one pulse for each freed request queue entry (16 a port)
   * - ``rs_valid``, ``rs_seq``, ``rs_data``
     - out
     - 16, 80, 256
     - two return paths a port, at ``2n + j``
   * - ``dl_valid``, ``dl_sof``, ``dl_data``
     - in
     - 1, 1, 128
     - depth load beats
   * - ``dl_credit``
     - out
     - 1
     - one pulse for each load beat taken (8 at reset)
   * - ``win_release``
     - in
     - 10
     - ``release_row``
   * - ``win_restart``
     - in
     - 1
     - pulse: restart the window for the next frame
   * - ``win_rows``
     - out
     - 11
     - ``rows_loaded``
   * - ``cf_valid``, ``cf_addr``, ``cf_data``
     - in
     - 1, 5, 32
     - configuration broadcast (``tsdf_depth`` keeps ``FRAME``)

From the 3rd cycle after a ``win_restart`` pulse, ``win_rows`` counts the
rows of the new frame, 0 until its first row is written. The loader
sequences no beat in the cycle in which it takes the restart, and it drops a
beat placed but not yet written.

The loader counts the window restarts less the ``dl_sof`` beats it has
sequenced, and judges each ``dl_sof`` beat by that count when the beat is
the oldest not yet sequenced:

- at 0 the beat waits, and the beats behind it wait with it;
- at 1 the beat starts the frame and is loaded;
- at 2 or more the beat belongs to a block frame that has already ended,
  and it is discarded with every beat up to the next ``dl_sof``.

The top sends the n-th ``dl_sof`` beat after a reset no earlier than the
3rd cycle after the n-th ``win_restart`` pulse, since its depth link sees
the restart through one more register than ``tsdf_depth`` does. The count is
therefore at least 1 at every ``dl_sof`` beat from the top. It is also at
most 15. The top lets a frame start only while fewer than 7 of its restarts
are ahead of the ``dl_sof`` beats it has sent (Configuration and frames), so
with that frame's own restart at most 7 are ahead. At most 8 beats, and so
at most 8 ``dl_sof`` beats, can lie between the top's depth link and the
loader's sequencer, one for each of the link's credits. The loader's counter
holds 31.

Each depth port presents its two oldest entries among those of its
distribution register not granted in the previous cycle.

Depth read timing. From the lane's request register to the lane's response
register a request without bank conflict takes 9 cycles: one to the
station, one into ``tsdf_depth``, five inside it, one to the station and
one to the lane. A request meets a bank conflict in a cycle when its
bank reads another word or takes a depth write, and each such cycle adds
one to its round trip. The depth write goes first. A read and a write
never meet on one word. Requests of different ports to the same 128-bit word in
one cycle are all served by one read. A port can be served twice in a
cycle, once on each return path. Responses of one port can arrive out of
order.
