Sign-off runs
=============

Whole runs of ``signoff run signoff/LEVEL.toml -j 3`` or ``-j 4`` on the layouts of runs 22
(partitions) and 28 (top), commit 38d146b. Each took over an hour on the loaded machine.

Lane (run 22's layout)
----------------------

.. code-block:: text

   PASS  placement, size, grid, structure, lvs, equiv, design, crossings, slack (36 of 36),
         corners, macros, coverage, bench, power, ir, routing, exceptions, constrained,
         clocks, sdc, drc, gatesim, parasitics, electrical
   FAIL  rtl          5 of 6 items passed
         fail registers: 42 of 28512 registers' next states differ from the RTL:
         g_pipe[0].u_pipe.u_update.u_mul_obs.p[44], ... and 37 more
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for tsdf_lane
   figures: setup_slack_ns=0.016461 hold_slack_ns=0.00499 clock_latency_ns=0.370
            clock_skew_ns=0.0182 port_skew_ns=0.0091 ir_drop_pct=0.246 power_mw=116.05
            drc_violations=0
   SIGNOFF FAIL tsdf_lane (not signed off): 25 passed; failed: rtl, record; open: mutants

The 42 registers are the top bits of the observation product, which only its saturation
compare reads and which synthesis rebuilds; the equivalence check proves the routed
netlist equal to the RTL. They are listed under ``[[retimed]]`` since; the rtl check was
not run again.

Depth partition (run 22's layout)
---------------------------------

.. code-block:: text

   PASS  placement, size, grid, design, lvs, macros, equiv, crossings, rtl, bench,
         routing, coverage, parasitics, electrical, corners, power, gatesim, clocks,
         drc, mutants and the rest
   FAIL  structure    fail unread_input: 38 unread inputs not listed under [[allow]]
   FAIL  slack        fail setup/func/SS: -0.067012 ns, g_port[6].u_req.slot_valid_q[0]
                      to g_bank[11].u_bank.addr_q[1]; 244 of 23105 endpoints miss
                      fail output_setup/func/SS: -0.012087 ns, rs_seq[2]
   FAIL  ir           fail drop/VSS: 5.0186 % (at most 1), 35.1 mV at (222.507, 0)
   ERROR record       runs/signoff.csv has no row for tsdf_depth
   SIGNOFF FAIL tsdf_depth (not signed off): 24 passed; failed: structure, ir, slack, record

Top (run 28's layout), as far as the run had come
-------------------------------------------------

.. code-block:: text

   FAIL  structure    fail unread_input: 10 unread inputs: s_axi_araddr[0], s_axi_araddr[1],
                      s_axi_arprot[0..2] and 5 more
   FAIL  crossings    fail unlisted/func: 20 crossings with no [[crossing]] entry:
                      scan_in[15] (asynchronous) to u_lane3.scan_in[3] (clk)
   FAIL  slack        fail setup/func/SS: -0.035881 ns, bo_ready to u_bo_io.port_word[44]
                      fail output_setup/func/SS: -0.051679 ns, port_word[283] to bo_user[27]
                      fail min_period/func/SS: -0.068645 ns at u_depth/clk
   PASS  constrained, sdc, coverage, gatesim and others reported so far

The run had not ended when this record was written; its verdict is not claimed.
