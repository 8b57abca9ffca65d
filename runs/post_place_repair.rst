Post-placement repair
=====================

The first full-size placements of ``tsdf_lane`` and ``tsdf_depth`` ran the stock
placement steps only: global placement (timing driven), port buffering, electrical repair
and detailed placement. Timing repair waits for the clock tree in the stock flow, so the
placed slack was that of the synthesized logic with placement wires:

.. code-block:: text

   tsdf_lane   cells 117081  setup_wns_ps -229.2  setup_tns_ps -155957.6
   tsdf_depth  cells 65255   setup_wns_ps -342.8  setup_tns_ps -214775.5

The targets are judged at placement, so the placement stage now ends with the stock
post-placement repair step (``3_6_place_repair_timing``), and ``build/LEVEL/place.odb``
is its database. With it (run 2 in the table) the worst paths stayed where synthesis had
put them, and the total fell by a half:

.. list-table::
   :header-rows: 1

   * - level
     - WNS before
     - WNS after
     - TNS before
     - TNS after
   * - tsdf_lane
     - -229.2
     - -252.4
     - -155,957.6
     - -80,006.8
   * - tsdf_depth
     - -342.8
     - -206.2
     - -214,775.5
     - -100,576.6

The RTL changed between the two runs, so the lane's WNS does not compare one to one.
The worst paths of run 2 were in the RTL:

- ``tsdf_lane``: ``u_cfg.trunc_rcp`` to the partial products of
  ``g_pipe[*].u_pipe.u_update.u_mul_obs``, about 20 cells deep with full adders, needing
  a period of 993 ps.
- ``tsdf_depth``: ``g_bank[11].u_bank.grant`` to ``g_bank[0].u_bank.waiting_q``, the
  crossbar's grant loop, needing 947 ps.

Both were handed to the RTL. The RTL of run 6 no longer has them.
