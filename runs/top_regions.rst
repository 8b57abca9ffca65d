Top regions and the scan swap
=============================

Run 5 placed the top for the first time. Its worst path ran from a port register of the
block output stream to its own pin:

.. code-block:: text

   Startpoint: u_bo_io.bo_data[38]$_DFFE_PP_
   Endpoint: bo_data[38] (output port clocked by clk)
     1   62.5   25.3   27.7   92.0 v rebuffer5778/Y (BUFx16f_ASAP7_75t_SL)
     1    0.8   48.3  372.5  464.5 v rebuffer5779/Y (HB1xp67_ASAP7_75t_SL)
                            -240.5   slack (VIOLATED)

The register stood at x = 265.6 um in the hub, 266 um from its pin on the west edge, and
belonged to no group, though the floorplan log said that the west strip region held
1,526 cells. The region script ran before the scan swap, and the swap makes every flop
anew (remove, create under the same name, reconnect), so the new flops left their
groups.

Fix: the scan swap runs first in the floorplan hook, and it also carries a flop's group
over to its scan twin. Run 6 placed ``u_bo_io``, ``u_bi_io``, ``u_di_io`` and ``u_csr``
in their strips and corner, and the output-port paths left the list of failing ends.

.. list-table::
   :header-rows: 1

   * - figure
     - run 5
     - run 6
   * - WNS (ps)
     - -240.5
     - -184.9
   * - TNS (ps)
     - -17,060.1
     - -17,669.7
   * - worst start
     - ``u_bo_io.bo_data[38]`` (register)
     - ``bo_ready`` (port)

Run 6's worst paths were the RTL's: ``bo_ready`` reaches the load enable of the 293 bits
of ``u_bo_io.bo_data`` and ``bo_user`` through 13 cells, after its 330 ps input budget.
