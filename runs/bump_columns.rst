Bump columns over u_depth
=========================

u_depth's own drop analysis, fed where the top's M9 straps land on its M6 straps, read
1.17% on VDD and 1.88% on VSS against its 1.0% share (run 57's u_depth, and again on
run 65's). Both worst points were SRAMs at its ends. With the bump columns at 25 um
(VDD) and 0 um (VSS) plus multiples of 50 um, no VDD strap crossed u_depth's first
19.8 um and the last VSS strap ended 26.6 um short of its east edge, so the current of
the end banks ran that far along u_depth's M6 straps.

u_depth is 442.4 um wide, which is no whole number of 25 um half-periods, so no shift
of the pattern puts both ends at a boundary between the rails' groups of straps. We
searched the shift in 0.1 um steps for the smallest distance from either end to the
first strap of each rail. The best is symmetric: a VSS column on u_depth's centre line
(365.9 um), which leaves a VDD strap within 5.7 um and a VSS strap within 11.7 um of
each end. The columns are now 15.9 um (VSS) and 40.9 um (VDD) plus multiples of 50 um,
and the grid script stops the flow if the floorplan moves u_depth's centre off a VSS
column. The bump count changes from 96 VDD and 77 VSS to 88 VDD and 96 VSS.

.. list-table::
   :header-rows: 1

   * - rail
     - columns at 25 and 0 um (run 57's landings)
     - columns at 40.9 and 15.9 um (run 68's landings)
   * - VDD
     - 1.17%, 8.2 mV at g_bank[0]
     - 0.82%, 5.74 mV at g_bank[4]
   * - VSS
     - 1.88%, 13.1 mV at g_bank[15]
     - 0.88%, 6.15 mV at g_bank[1]

The new figures come from ``signoff run signoff/tsdf_depth.toml --only power,ir`` on
run 65's u_depth (unchanged, DEF sha256 ``4c42b1a2a763``) with the landings of run 68.
u_depth's power in that run was 168.3 mW.

The output stream's control (run 67)
------------------------------------

Run 66 missed setup at ``u_bo_io``'s control registers (``count``, ``filled``,
``out_free``), which take ``bo_ready`` from the west pin about 280 um away in the hub.
Run 67 moved those registers and ``block_out`` to the west strip beside the pin after
global placement, for their next-state gates to follow. It made matters worse:

.. code-block:: text

   -105.2 15 272.9 bo_ready u_bo_io.count[2]$_DFF_P_/D
   -90.1 12 259.9 bo_ready u_bo_io.count[0]$_DFF_P_/D
   -84.4 14 87.4 bo_ready u_bo_io.port_word[125]$_DFFE_PP_/D

The decision whether to pop the head entry is one gate shared with ``read_hot``, which
stays in the hub to select the head, so that gate stayed there and the path ran from
the pin to the hub and back (272.9 um of wire). The strip's registers also take their
clock 70 ps before the register that the input budget counts from, which costs setup
on every path from ``bo_ready``. The move was taken back. A copy of the shared gate in
the strip would mend the first cause but not the second.

Run 68
------

Run 68 is the top with the new bump columns alone. Its placement differs from run 66
although no cell-level input changed, since the via stacks to u_depth moved and the
placer's routing estimate sees them. The ECO ends at -34.3 ps on two groups:
``bo_ready`` to the control registers as before (-34.3 ps), and ``di_data`` to
``u_di_io``'s port registers in the east strip (-27.0 ps), whose clock arrives 89 ps
before the budgets' reference, so that the flow put hold buffers on the inputs (eight
on ``di_data[5]``) which then cost setup. The routed repair of the ECO's second setup
pass reached -11.5 ps in its own session, and -38.5 ps once routed and extracted, and
was taken back.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup (ps)
     - TNS (ps)
     - hold FF (ps)
     - cells
     - overflow
   * - 66
     - as committed before
     - -17.3
     - -54.7
     - 10.7
     - 83,884
     - 757 tracks on 684 edges
   * - 67
     - bump columns, control registers in the west strip
     - -105.2
     - -23,361.4
     - 9.5
     - 90,952
     - 993 tracks on 906 edges
   * - 68
     - bump columns
     - -34.3
     - -633.8
     - 10.1
     - 86,917
     - 761 tracks on 692 edges

Not done: the top's timing at these ports was not closed in this pass. The clock of
the two strips, early against the hub's registers, is the common cause of both groups
and is the next thing to change.
