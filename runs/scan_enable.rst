Scan enable in the flow
=======================

The flow reads the functional constraints with ``scan_en`` free (``SCAN_EN_FREE=1``),
so that hold repair after the clock tree also sees the shift paths. The first repair
of the lane then reported the clock gates' test enables as its worst ends:

.. code-block:: text

   Iter | ... |    WNS   |    TNS     |  Viol  |  Worst
      0 | ... | -322.629 | -2797131.6 |  26655 | g_sram\[2\].u_gate.u_icg/SE
  final | ... | -265.487 | -1755532.8 |  24537 | g_pipe\[1\].u_gate.u_icg/SE

``scan_en`` is a partition port with the 65% budget, and it reaches every scan flop and
clock gate, so its buffer tree could never fit in the rest of a 740.7 ps cycle. Its
setup only needs to meet the 5 ns shift period.

Fix: with ``SCAN_EN_FREE=1`` each level's constraints add ``set_false_path -setup -from
[get_ports scan_en]``. Sign-off reads the same files without the variable, so the
exception never reaches it. After the fix the lane's worst ends were data paths again
(run 2), and repair no longer spent area on the enable tree for setup; electrical repair
still buffers it for slew and load.

What sign-off times
-------------------

In functional mode ``scan_en`` is 0 by case analysis. In shift mode it is timed like any
other input, setup and hold, to every scan mux and to the test enable of every clock
gate:

.. list-table::
   :header-rows: 1

   * - level
     - input delay in shift mode (-max / -min)
     - from
   * - ``tsdf_top``
     - 1.5 ns / 0 on ``clk``
     - the scan ports' budget
   * - ``tsdf_lane``, ``tsdf_depth``
     - 3.25 ns / 0
     - the test group of the port budgets (65% of 5 ns)

The top's 1.5 ns plus its own wire to a partition pin must fit in the partition's
3.25 ns. The flow keeps the hold check of ``scan_en`` at every level, so that hold repair
sees the enable tree.

The partitions' timing views are written with ``scan_en`` free. With the constant (or the
flow's setup exception) the view's Liberty has no setup arc on ``scan_en``, so the top
could not time the enable into a partition.
