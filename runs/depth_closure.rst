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
row's taps (a hook after the power grid, given at the end of this record). The first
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
address registers. The ECO's repair lost (-94.9 ps) and was taken back.

``signoff run --only ir`` on run 30 passes both rails, against 5.02% on VSS in run 22::

    drop/VDD  0.37714 % (at most 1), 2.64 mV at clkbuf_leaf_1_clk (366.714, 52.65)
    drop/VSS  0.43314 % (at most 1), 3.03 mV at clkbuf_leaf_173_clk (186.678, 58.86)

So the cause is confirmed. The hook is not yet in the flow, because its run was 21 ps
worse on setup and the top has not been built on it; it should go in with the timing
judged over more than one placement. The hook, run as ``POST_PDN_TCL`` of the depth
partition, was:

.. code-block:: tcl

   source $::env(FLOW_DIR)/util.tcl

   # FIRST ROW UNDER THE PINS
   # The M5 pins on the south edge leave no room for the via stacks onto the first row's VSS
   # rail, so cells in that row under the pins would draw their current along the rail alone
   # (35 mV at the south edge, run 22). That row is kept free of cells along the pins' span,
   # with one M5 strap pitch beside it.
   set block [ord::get_db_block]
   set die [$block getDieArea]
   set west {}
   set east {}
   foreach bterm [$block getBTerms] {
     if {[$bterm getSigType] in {POWER GROUND}} {
       continue
     }
     set box [$bterm getBBox]
     if {[$box yMin] != [$die yMin]} {
       continue
     }
     if {$west eq {} || [$box xMin] < $west} {
       set west [$box xMin]
     }
     if {$east eq {} || [$box xMax] > $east} {
       set east [$box xMax]
     }
   }
   if {$west eq {}} {
     utl::error FLW 971 "no pin on the south edge"
   }

   set lowest {}
   foreach row [$block getRows] {
     set box [$row getBBox]
     if {$lowest eq {} || [$box yMin] < [$lowest yMin]} {
       set lowest $box
     }
   }
   # The row's taps stay, so the blockage is laid in pieces between them.
   set margin [::dbu 2.976]
   set from [expr {$west - $margin}]
   set to [expr {$east + $margin}]
   set taps {}
   foreach inst [$block getInsts] {
     set box [$inst getBBox]
     if {[$box yMin] == [$lowest yMin] && [$box xMax] > $from && [$box xMin] < $to} {
       lappend taps [list [$box xMin] [$box xMax]]
     }
   }
   set pieces 0
   set start $from
   foreach tap [lsort -integer -index 0 $taps] {
     lassign $tap tap_west tap_east
     if {$tap_west > $start} {
       odb::dbBlockage_create $block $start [$lowest yMin] $tap_west [$lowest yMax]
       incr pieces
     }
     set start [expr {max($start, $tap_east)}]
   }
   if {$to > $start} {
     odb::dbBlockage_create $block $start [$lowest yMin] $to [$lowest yMax]
     incr pieces
   }
   utl::info FLW 972 "First row kept free from [::microns $from] to [::microns $to] um in $pieces pieces"
