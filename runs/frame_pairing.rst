Depth frames paired by count, and the commit snapshot
=====================================================

Two faults of the frame boundary were found after run 68 and mended in one RTL change,
which run 69 lays out together with the loader change of ``loader_priority.rst`` and the
scan enable timing of ``scan_enable.rst``.

Depth frame pairing
-------------------

The top's depth port (``u_di_io``) and the loader each kept one bit that said a window
restart had come since the last ``di_sof``. A block frame whose every block is
error-flagged reads no depth and can end before its depth frame starts. A second restart
then found the bit already set, so the late depth frame was loaded for the next block
frame, and every later frame used the depth frame before its own, with no status bit
set. The ``pairing`` run shows it on the RTL of run 68:

.. code-block:: text

   BENCH FAIL ...: frame 2: 6 of 6 blocks not integrated against depth frame 2, but against depth frame 1
   BENCH FAIL ...: frame 3: 6 of 6 blocks not integrated against depth frame 3, but against depth frame 2

Both places now count the restarts not yet matched by a ``di_sof``. The top sends a
``di_sof`` once its own restart has come, and the loader discards whole a depth frame
whose block frame has already ended. The first form of the mend held every frame start
until the previous frame's depth frame had started. The ``pairing`` run then stopped
both streams with every depth frame released, because its source sends the depth frames
of two flagged frames in a row only after a later frame's header:

.. code-block:: text

   BENCH FAIL pairing: no transfer on any stream for 3000 cycles with 13 blocks outstanding

The dispatcher now holds a frame start only while seven block frames wait for their
depth frames (``DEPTH_LAG``), which bounds the counts at 7 in ``u_di_io`` and 15 in the
loader. The ``lag`` run reaches that hold, and ``flagged_first`` puts a flagged frame
first after each reset.

Commit snapshot under aresetn
-----------------------------

``u_cfg`` decided a commit from the sample of the pending commit taken at the aclk edge
that opens the decision cycle, and loaded the snapshot one clk cycle later from a sample
taken after that edge. An ``aresetn`` reaching ``u_csr`` one or two clk cycles before
the decision cleared the shadow in between, and the engine applied an all-zero set. The
``commit_reset`` run sweeps ``aresetn`` across the decision:

.. code-block:: text

   BENCH FAIL ...: commit reset: aresetn 360 cycles after the block ahead went in, block 94 err 1, on neither set
   BENCH FAIL ...: commit reset: aresetn 0 cycles into a commit applied at once, ACTIVE_VALID 1, block 151 err 1 with 47 beats off the committed set

The snapshot, ``frame_rows`` and ``window_mode`` now load in the decision cycle from
the sample that decides the take. No register was added, and the take keeps its timing
toward ``u_csr``.

Runs
----

Every bench run passes on the mended RTL, and the five new tests (``pairing``,
``commit_reset``, ``restart``, ``lag`` and ``flagged_first``) share the last of the
twelve runs that sign-off takes.

Layout
------

Run 69 lays out the change at every level, from an empty ``build/`` in CI's rehearsal of
commit 7ed674c, whose three final DEFs equal those built on main stage by stage. The
dispatcher's depth count and the loader's wider count cost no measurable area at the
top; the top's cells grew from 86,917 to 92,140 with the shift-mode repair of the enable
tree.

.. list-table::
   :header-rows: 1

   * - top, flow's routed report
     - run 68
     - run 69
   * - setup at SS
     - -34.3 ps (TNS -633.8 ps)
     - -9.0 ps (TNS -68.4 ps)
   * - hold at FF
     - +10.1 ps
     - +11.3 ps
   * - global route over capacity
     - 761 tracks on 692 edges
     - 744 tracks on 548 edges
   * - router DRC
     - 0
     - 0

The worst paths are ``bo_ready``'s, as on runs 59 to 68; the depth stream's port
registers no longer miss setup in the flow. Sign-off of the top on run 69 (slack, clocks
and electrical only) found two new misses, the port buffer of ``s_axi_awvalid`` and the
skew of the east strip's port registers, both listed; their causes have not been traced.
