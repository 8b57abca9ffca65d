Hub links of the top
====================

Run 8 placed the top at -317.4 ps. Its worst paths came from the RTL:

.. code-block:: text

   aresetn -> irq                       -317.4   29 cells, about 550 ps of wire
   bo_ready -> u_bo_io.bo_data enable   -200.1   293 loads
   u_bo_io.write_ptr -> u_bo_io.entry   -144.2   180 um of wire
   u_merge.out_valid -> u_bo_io.entry   -143.3   176 um of wire
   rst_n -> di_ready                     -78.6

The ports were ANDed with the raw reset pins, which enter at the south end of the hub,
while ``irq`` leaves on the north edge and ``di_ready`` on the east edge. The output
stream's merger sits in the hub and its port registers in the west strip, about 270 um
apart, and logic sat at both ends of that wire.

Fix (commit d4275b3):

- The ports are driven straight from their registers, which the registered reset
  distribution clears by the third edge of their clock. The interface specification now
  gives 4 cycles for a port to go quiet after its reset pin falls.
- Every signal between the hub and the west strip, the east strip and the AXI corner
  goes through a plain transport register and a plain capture register. The credits
  grew to cover the longer loops (8 output credits, 4 input entries a lane).
- ``bo_ready`` reaches only the 8 group selects of the output register, each with its
  own copy of the valid register.

.. list-table::
   :header-rows: 1

   * - figure
     - run 8
     - run 9
   * - WNS (ps)
     - -317.4
     - 5.5
   * - TNS (ps)
     - -19,835.8
     - 0.0
   * - hold, ideal clocks (ps)
     - 26.0
     - 0.9
   * - cells
     - 59,717
     - 70,388
   * - cell area (um2)
     - 9,808.3
     - 11,695.2

The worst end of run 9 is ``bo_ready`` to ``u_bo_io.port_word[219]``. The ``bo_ready``
pin sits at the north end of the ``bo_*`` pins, so run 10 moved ``bo_ready`` and
``bo_valid`` into the middle of the output data pins. It placed the top at -224.8 ps,
with the output register's ends 150 to 225 ps short and 14,000 more cells, so the pin
order went back to run 9's. The cause was not found. The 0.9 ps of hold with ideal clocks
comes from the short transport paths and needs a look after the clock tree.
