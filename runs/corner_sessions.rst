Corner sessions, a 3:2 die and the partitions' edges
=====================================================

Runs 59 to 63 move the die to 3:2, make the ECO time each corner as sign-off does, and
close the two ways in which the top met its partitions' edges badly. All runs are at
full size with 6 threads.

Outline
-------

Snapping the partitions' places down to the 2.16 um grid had taken 3.51 um out of the
height, so the frozen die was 598.752 x 395.55 um (W/H 1.514, 236,836 um2), outside the
die-area goal of 238,400 to 239,600 um2. ``flow/floorplan.py`` now sets the height to
W / 1.5 on the 0.27 um row grid and leaves the residue as a band north of ``u_depth``.
The die is 598.752 x 399.06 um (W/H 1.5004, 238,937 um2); no partition, channel or pin
of a partition moves, and the keep-out's centre moves up 1.17 um with H/3. The
floorplan check holds the aspect to 0.2%, and ``make check-fails`` plants the old
height in a copy of the top's DEF, which it catches::

   caught  tsdf_top    die aspect               DIEAREA

ECO one corner at a time
------------------------

Port budgets count from the register nearest the mean clock arrival, which is chosen
when the constraints are read. The ECO timed both corners in one session, so it counted
from a register that neither corner's sign-off picks, and its readings differed from
the flow's slow-corner report (the top: 0.0 ps in the ECO, -3.9 ps in the report, run 57).

Run 59 split the ECO into a setup pass at SS, a hold pass at FF and a setup check at SS.
The lane's ECO then saw its -0.7 ps and repaired it (+12.2 ps), and the top went from
-3.9 to +7.5 ps. In u_depth the fast corner alone read -1.1 ps of hold at two ``dl_data``
port registers, and its hold repair reached +10.4 ps but cost 15 ps of setup at SS, so
the check took it back. The hold pass therefore loads both corners (run 60), so that its
buffers keep the slow corner's setup; its port budgets count from a compromise register,
which the 5 ps hold margin covers, and the fast corner's own report judges the result.
The tree-stage repair now also reads the constraints after the placement parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - run 57 SS / FF
     - run 60 SS / FF
   * - tsdf_lane
     - -0.7 / +5.7
     - +12.2 / +5.7
   * - tsdf_depth
     - -42.5 / +5.7
     - -35.8 / +6.4
   * - tsdf_top
     - -3.9 / +8.7
     - +1.1 / +9.5

u_depth's flow report now reads what its ECO reads (-35.8 ps, TNS -2.15 ns).

Long wires in the lane channel
------------------------------

Run 60's top kept two slew misses after the ECO's design repair: nets from the hub to
buffers 190 and 224 um west in the channel between ``u_lane0`` and ``u_lane1``, which the
router ran on M4 there::

   load_slew13133/A                      320.00  374.56  -54.56 (VIOLATED)
   load_slew15167/A                      320.00  362.73  -42.73 (VIOLATED)

The repair judges slew on its own wire estimate and left them, with a slew margin of 30
ps as well (10,267 nets rerouted, setup -44.3 ps, taken back) and with a 200 um wire
length limit (setup -7.6 ps, taken back). The ECO now puts a buffer halfway along any
wire over 100 um whose load misses its slew limit, at the load's height. Run 61: three
buffers, no slew miss, setup +0.8 ps.

Supply metal past the partitions' outlines
------------------------------------------

Sign-off's drc of run 57 found one M3 corner-to-corner marker 0.02 um below
``u_depth``'s south edge. It lies between a top M3 wire end and the M3 pad of a VSS via
stack of ``u_depth``'s first row rail, which hangs 0.017 um below the outline (M5 0.023
um). The abstracts cut every blockage back to the outline, so that ``u_depth``'s south
M5 pins stay reachable (run 22), and that hid the pads: the router ended its wire 0.031
um from the outline and 0.014 um from the pad. The router's own check along every
partition edge found four more such gaps at the lanes in run 57 and two in run 60;
only ``u_depth``'s, where the shapes do not overlap, counts under M3.S.6, and the deck's
windows missed the others or judged them by its line-end rules.

Every supply shape from M2 up that crosses a partition's outline now goes back into its
abstract's blockage with its own width as rule width (2,285 shapes in the lane, 2,823 in
``u_depth``). Run 62 routed the top against them: the moved wires cost setup before the
ECO (-56.0 ps), which the ECO took to -0.5 ps. A second setup pass (run 63) rerouted 50
nets and left the same -0.5 ps, on the input ``bo_ready`` to ``u_bo_io.count[2]``, whose
clock arrives 64 ps before the mean.

Routed repair
-------------

Run 64 gives the second setup pass the place-and-route tool's repair of the routed
database, which routes and extracts in rounds of its own, wherever the pass's own
repair leaves setup below zero (``tools/eco_routed.tcl``). The top went from -0.5 to
+1.3 ps. On u_depth it read -37.9 ps against -36.0 ps, and the pass was taken back
(run 65, which left u_depth's layout and abstract as in run 60, byte for byte in the
abstract).

Sign-off of run 63's top (``--only slack,electrical``) read -2.9 ps on the same path
where the flow read -0.5 ps. The two count the input budget from different registers,
6 ps apart in clock arrival (``u_station.lane_rs_data[91]`` against
``u_station.lane_rs_valid[0]``), because sign-off extracts the parasitics with its own
session::

   fail setup/func/SS: -0.002855 ns (at least 0), bo_ready to u_bo_io.count[2]$_DFF_P_/D;
        2 of 39844 endpoints miss, by 0.004972 ns in all

The repair with a 6 ps target and every small gain allowed also stopped at +1.4 ps on a
copy, so the flow cannot yet hold a margin against that difference on this path.

The lanes' VSS row
------------------

Fed at the landings of the top's via stacks, run 57's lane read 1.04% of VSS drop
against its 1.0% share, at the foot of the bottom row of lanes. The top's M8 rows of
each net repeat every 10.8 um, but the VSS rows were counted from VDD's first row and
began at 15.3 um, so no VSS row ran at 4.5 um, where the lane's abstract keeps a pin
band. Run 66 starts each net's rows at the lowest place on the die. The new row moved the
top's placement, and the ECO ended at -17.3 ps (TNS -54.7 ps) on ``bo_ready`` to
``u_bo_io``'s control registers (``filled``, ``out_free``, ``count``), which stand in the
hub about 280 um from the pin; runs 59 to 64 read -0.5 to +7.5 ps on the same ends. The
ECO's first setup pass fixed three slew misses with a buffer halfway but lost 3 ps and
was taken back, and the routed repair of the second pass took -18.6 to -17.2 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane SS / FF
     - depth SS / FF
     - top SS / FF
   * - 59
     - 3:2 die, ECO by corner (hold at FF alone)
     - +12.2 / +5.7
     - -36.0 / -1.1
     - +7.5 / +6.2
   * - 60
     - hold pass with both corners
     - +12.2 / +5.7
     - -35.8 / +6.4
     - +1.1 / +9.5
   * - 61
     - buffer halfway on long wires (top ECO only)
     -
     -
     - +0.8 / +9.5
   * - 62
     - supply metal past the outline in the abstracts
     -
     -
     - -0.5 / +9.5
   * - 63
     - second setup pass (top ECO only)
     -
     -
     - -0.5 / +9.5
   * - 64
     - routed repair in the second setup pass (top)
     -
     -
     - +1.3 / +7.9
   * - 65
     - the same, u_depth (taken back)
     -
     - -35.8 / +6.4
     -
   * - 66
     - VSS rows from the lowest place on the die
     -
     -
     - -17.3 / +10.7

The router's DRC count is 0 at every level. Global routing of run 62's top overflows by
738 tracks on 690 edges (run 57: 833 on 780). Runs 61 to 64 redid only the top's stages
and the partitions' abstracts; the partitions' layouts are run 60's.
