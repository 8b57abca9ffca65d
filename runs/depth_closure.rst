Depth partition: repair effort and the first row under the pins
================================================================

Two runs on the depth partition after run 22, each from its placement, with six threads.
Neither was taken into the flow. Both were built in a clone of commit 2557c43 with the
change below and nothing else.

Repair effort (run 29)
----------------------

Run 22 ends at -68.6 ps, on the grant loop (``granted`` back to ``granted`` through the
presentation mux, the word compare, each bank's arbitration and the OR across the bank
row) and on the request slots to the banks' address and enable registers. The placement
repair had reported that room was not short and that further steps gained less than
they cost at the default price of area. Run 29 set the repair's higher effort and a
price of 10% of area for 1% of period in every repair step (placement, after the tree,
after global routing).

It rebuilt 7,414 cones at placement and ended worse at every stage:

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - TNS (ns)
     - hold FF (ps)
     - cell area (um2)
     - SLVT
   * - 22
     - -68.6
     - -9.03
     - 0.2
     - 10,882.7
     - 30.0%
   * - 29
     - -82.9
     - -13.08
     - 7.4
     - 11,207.1
     - 37.7%

SLVT went over the specification's 35%. A copy of run 29 that also allowed 30 ps of useful
skew in the clock tree gave the same figures to the last digit, so that option did not act
under the 30 ps skew limit. Neither setting is kept.

First row under the pins (run 30)
---------------------------------

Sign-off read 35.1 mV (5.02%) on VSS at the south edge near x = 222 um in run 22, and
under 4.3 mV everywhere else. The DEF shows why: along the pins on the south edge (x = 111
to 295 um) the power grid has no via stack from the first row's VSS rail at y = 0 to the
M5 straps, while the VDD rail at y = 0.27 um has all of them. Cells in that stretch of
the first row draw their current along the rail alone.

Run 30 keeps the first row free of cells from 108.6 to 297.8 um, in pieces between the
row's taps (a hook after the power grid, ``edge_rows.tcl``, not committed). The first
try blocked the taps too, and detailed placement stopped (DPL-0033).

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - TNS (ns)
     - hold FF (ps)
     - cell area (um2)
     - SLVT
     - DRC
   * - 22
     - -68.6
     - -9.03
     - 0.2
     - 10,882.7
     - 30.0%
     - 0
   * - 30
     - -89.5
     - -11.93
     - 1.6
     - 11,081.0
     - 34.3%
     - 0

The blockage takes 51 um2 of a row, yet placement, the tree and repair came out another
way, and the worst path moved to ``g_bank[14].u_bank.ce_q`` (-86.7 ps) and bank 0's
address registers. The ECO's repair lost (-94.9 ps) and was taken back. The IR drop of
run 30 was not read by sign-off before this record was written, so the fix is not taken
into the flow; it stays the next step for the VSS drop, with the timing read over more
than one placement.
