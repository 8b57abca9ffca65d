u_depth: the loader's write choice ahead of the busy flags (not taken)
=====================================================================

u_depth's setup at SS still misses on the paths from the grant and request-slot
registers to the enable, write-enable and address registers of banks 8 to 15 (sign-off
-29.7 ps on run 57, 102 ends). We read the 20 worst of them on run 57's routed database
at SS, split into cell and wire delay:

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - cells
     - cell delay (ps)
     - wire delay (ps)
   * - ``granted[4]`` to ``g_bank[10].u_bank.ce_q``
     - -36.0
     - 27
     - 544
     - 53
   * - ``g_port[5].u_req.slot_q[2][17]`` to ``g_bank[12].u_bank.ce_q``
     - -27.6
     - 25
     - 566
     - 32
   * - 20 worst
     - -36.0 to -21.1
     - 16 to 28
     - 516 to 605
     - 27 to 58

The miss is logic depth, not wire or fanout. The worst path spends about 250 ps from the
grant register through the presentation mux of ``depth_req`` and the OR of the eight
ports into the bank's busy flag, then about 315 ps in ``depth_load``: each slot looks
up its bank's busy flag, the age order picks the oldest free beat, and the chosen slot
is decoded to the bank's write select and the shared write word. The loader's age order
depends only on its own slot registers, yet it was evaluated after the late busy flags.

Change tried
------------

The loader derives from its slot registers alone, for each bank, its oldest ready beat,
that beat's word and which other banks hold older ready beats. A bank is then written
when it is idle and every bank with an older ready beat is busy, so the busy flags pass
one OR and one AND to each bank's enable and address select. A second step gives the
loader's own slot registers (``chosen_q``, ``used_q``, ``ready_q``) the same choice slot
by slot. Each bank gets its own write word, so the port list of ``depth_load`` changes.
No register and no cycle changes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - equivalence with the frozen RTL (``make equiv-frozen``, 58f08fa)
     - equivalent at both steps; the planted swapped gate is found
   * - bench (lock, design, bench at the top)
     - 14 of 14 pass, throughput 976
   * - synthesis of u_depth
     - 60,824 to 62,619 cells, registers unchanged (10,381)

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - ECO
     - flow WNS / TNS at SS (ps)
     - SLVT
     - sign-off setup (``--only slack``)
   * - run 57 (frozen loader)
     - both corners in one session
     - -42.5 / -4,169.0
     - 31.3%
     - -29.7 ps, 102 ends
   * - first step
     - both corners in one session
     - -20.2 / -1,960.1
     - 30.2%
     - -23.6 ps, 180 ends
   * - second step
     - one corner at a time (run 60's)
     - -35.1 / -3,959.4
     - 24.5%
     - -33.1 ps, 213 ends
   * - second step, return chain kept as a net
     - one corner at a time
     - -33.6 / -3,836.7
     - 23.6%
     - -15.7 ps, 106 ends, one output at -0.6 ps

The bank enable and address ends moved from -29.7 ps to between -6.6 and -15.7 ps, but
other ends now lead and move by 10 to 20 ps from one layout to the next: the input port
registers of the request ports, placed 75 to 86 um from their pins on average, the
loader's chosen-slot register, the loader's new ordering logic itself, the return chain
and the grant loop. The return chain kept as a net of its own was merged back into OR
cells by the repair, so its better sign-off figure is placement variation, and it was
taken back. No layout of the change closed, so the change was not taken into the RTL.

Not run: a whole sign-off of any of these layouts, flat timing at the top, a second
placement seed. The next steps are holding u_depth's request input registers at their
pins after global placement, as the top does for its output stream, and a flatter form
of the loader's ordering.
