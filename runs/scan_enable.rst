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
clock gate, so its buffer tree could never fit in the rest of a 740.7 ps cycle. Sign-off
times the enable only in the shift mode (5 ns), where it is 1 by case analysis.

Fix: with ``SCAN_EN_FREE=1`` each level's constraints add ``set_false_path -setup -from
[get_ports scan_en]``. Sign-off reads the same files without the variable and gets the
case analysis instead, so the exception never reaches it. After the fix the lane's worst
ends were data paths again (run 2), and repair no longer spent area on the enable tree
for setup; electrical repair still buffers it for slew and load.
