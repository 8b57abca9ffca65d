Early sign-off of the constraints
=================================

``signoff run --early`` was run on each level's placed DEF of run 7, through trial
configurations under ``build/flow/signoff/`` (the project's own sign-off configurations
were not written yet). Each took 2 to 5 minutes.

First results:

.. code-block:: text

   tsdf_lane  FAIL sdc: adm_grant, cf_addr[0], ... no [[timing.port]] gives input_ns
              (the SDC has [0, 0.4815] ns as written at SS)
   tsdf_top   FAIL constrained: crossings/func: clk to aclk: no bound on the paths to
              u_rst.arst_csr_n$_DFF_P_/SI
   tsdf_top   FAIL sdc: load/shift: bi_ready[0], ... 4 fF (above 0 and at least 8)
   tsdf_top   FAIL sdc: input_delay/shift: bi_data[0], ... no [[timing.port]] gives input_ns

Causes and fixes:

- The partitions' locked limits give no port budgets; these follow the implementation
  and belong to each partition's own configuration. With ``[[timing.port]]`` entries for
  the 65% budgets (func: ``input_ns`` and ``output_ns`` of ``[0.0, 0.4815]``; shift:
  ``[0.0, 3.25]``; driver ``BUFx4_ASAP7_75t_R``, ``load_ff`` 4), ``tsdf_depth`` gave
  SIGNOFF PARTIAL, the best verdict of an early run.
- The top's aclk chain starts at ``scan_in[23]``, which the constraints had timed on
  ``clk``, and the functional-mode false path from the scan inputs removed the bound of
  that crossing. ``scan_in[23]`` and ``scan_out[23]`` are now timed on ``aclk``; the
  floorplan check holds the stitch to those two ports.
- The shift mode's limits give only the scan ports and a load of at least 8 fF on every
  port. The top's constraints now set 8 fF on every output in shift mode and keep the
  functional loads for func. Without port delays in shift mode the ``constrained`` check
  fails (509 inputs and 344 outputs with no delay); with false paths in their place the
  ``exceptions`` check fails (they match no path). The delays therefore stay as in func,
  and the top's configuration needs ``[[timing.port]]`` entries for ``bi_*``, ``bo_*``,
  ``di_*``, ``s_axi_*`` and ``irq`` in the shift mode with the functional budgets. With
  them the top gave SIGNOFF PARTIAL:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 149 s
   PASS  constrained  19 of 19 items passed, 150 s
   PASS  sdc          23 of 23 items passed, 150 s
   SIGNOFF PARTIAL tsdf_top (not signed off): 5 passed; ...

Not checked here: slack, clock latencies and reference pins, which only a whole run
judges.
