Routed partitions and the first routed top
==========================================

Runs 19 to 26 took both partitions and the top to GDS with the RTL of commit 58f08fa
(each bank registers its own return select). Every run used six threads; the stage keys
hold the thread count, so CI runs with six too.

The ECO's own figures
---------------------

The ECO stage timed the routed database straight from the extraction. On u_depth that
read +9.3 ps of setup where the final report and sign-off read far less, and the hold
repair that followed looked like a loss of 130 ps. Probes on the same database:

.. code-block:: text

   extract_parasitics, then timing             setup   +4.4 ps   hold -37.2 ps (SS)
   write_spef and read_spef, then timing        setup  -80.8 ps   hold +21.4 ps (SS)
   sign-off (--only slack, run 20's layout)     setup -236.3 ps   hold -33.2 ps (FF)

The ECO now times through a SPEF, like the final report and sign-off, and keeps the
routed database where its repair does not mend hold or loses setup. With that, on run
22's u_depth it read -80.8 / -2.5 ps, inserted hold buffers, routed 2,295 nets again and
ended at -68.6 / +8.0 ps, which the final report confirms.

Depth partition
---------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at SS (ps)
     - hold at FF (ps)
   * - 20
     - density 0.45, 70 ps of hold in hand at the SRAM pins up to routing
     - -235.7
     - -33.9
   * - density trial
     - as 20 at density 0.60, ECO taken back
     - -80.8
     - -10.5
   * - 22
     - density 0.60, ECO through a SPEF
     - -68.6
     - +0.2

At 0.45 the placer spread the arbitration and loader logic over the whole partition;
at 0.60 the narrow partition still routes, with no overflow report and no violation.
The worst paths run from the request slots and grant registers at the ports to the
banks' address, enable and write registers, 26 to 36 cells deep across the bank row.
They stay open (signoff/pending).

Top
---

.. list-table::
   :header-rows: 1

   * - run
     - stopped at
     - cause
   * - 18
     - clock tree: 432 ps of slew at registers
     - the strip and corner regions are closed to clock buffers, so the strips'
       registers were clocked from the channels; regions now leave a 2.16 um column
   * - 19, 22
     - global route: no access point for 631 pins of u_depth
     - the abstract's blockages reached 0.023 um past the outline and shut in the M5 pins
       on its south edge; they are cut to the outline, and the top's netlist stage now
       follows the partitions' LEFs, which it did not before
   * - 24
     - global route: 9% of the die over capacity, up to 490% at the west strip
     - the strip region held u_bo_io's named registers while its unnamed logic stood
       outside: 2,815 of its nets crossed the lanes
   * - 25
     - GDS, setup -139.3 ps
     - without regions the output port registers stood far from the west edge, 26 to
       34 repeaters from their pins
   * - 26
     - detailed route: 3,919 violations, with 195% at the hub
     - only the port registers (617 west, 130 east, 42 north) were held to the strips
       and the corner; the hub crowded, and the regions were taken out again
   * - 27, 28
     - GDS, setup -139.3 and -114.8 ps
     - run 27 repeated run 25 exactly; in run 28 the constraints keep the scan ports'
       hold in the flow, after flat timing found -74.2 ps of shift-mode hold at the top's
       first scan flops

aclk is balanced to clk by a chain of eight BUFx4 at its port: the top's clk registers
wait for the partitions' insertion (about 390 ps), and before the chain aclk reached its
registers 237 ps earlier than clk reached the top's.
