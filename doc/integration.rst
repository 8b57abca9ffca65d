Chip integration
================

``tsdf_top`` goes into the SoC as a hard block. The SoC supplies two related clocks,
two asynchronous resets, the sources of the block and depth streams, the sink of the
output stream, an AXI4-Lite master and the supplies at the bumps. A keep-out in the
block is left for a thermal monitor, which is not part of ``tsdf_top``. The ports,
registers and stream formats are given in Cichlid-TSDF interface, and the outline, pin
places and bump places in Floorplan. Here we give what the SoC must provide and what it
may assume. Figures are from run 71 unless another run is named; the layout figures of
Floorplan are from run 68, whose floorplan run 71 keeps.

Clocks
------

- ``clk`` is the core clock, 740.7 ps (1.35 GHz). ``aclk`` is ``clk`` divided by two in
  the SoC, 1481.4 ps, delivered on its own port with its rising edges aligned with those
  of ``clk``.
- The two clocks are related, and every crossing between them is a timed path. The
  constraints define both at their ports with rising edges at 0 and the same uncertainty
  (22 ps for setup, 8 ps for hold). Beyond those, the crossing paths of run 71 tolerate
  ``aclk`` arriving at its pin up to 40.1 ps after ``clk`` and up to 80.0 ps before it.
  The late bound is the worst hold slack from ``clk`` to ``aclk`` at FF, and the early
  bound the worst hold slack from ``aclk`` to ``clk`` at FF. Setup at SS leaves more
  (232.0 ps from ``aclk`` to ``clk`` and 231.6 ps the other way). ``make crossing``
  writes these four figures.
- Both pins are on M5 at the south end of the hub. Inside the block, a chain of buffers
  at the ``aclk`` port brings the two clocks to the crossing registers within one buffer
  of each other.
- In shift mode (``scan_en`` at 1) both clocks run at 5 ns. Chains 0 to 22 shift on
  ``clk`` and chain 23 (``scan_in[23]`` to ``scan_out[23]``) on ``aclk``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain. Both are active
low and asynchronous at the pins, and each passes a two-flop synchronizer in its own
domain, so the SoC can assert and release them without regard to either clock. Each must
stay low for at least 32 ``clk`` cycles (``rst_n``) or 16 ``aclk`` cycles (``aresetn``)
while both clocks run, and either can be asserted alone. After ``rst_n`` the active
configuration is invalid and ``bi_ready`` and ``di_ready`` stay low until a commit is
applied. A commit left pending from before ``rst_n`` is applied as soon as the ``clk``
domain leaves reset, with the shadow set as it then stands, so software must not write
the shadow set while such a commit waits (Cichlid-TSDF interface, sections Resets and
Configuration and frames).

Stream sources
--------------

The design checks none of these rules, and the sources in the SoC must keep them
(Cichlid-TSDF interface, sections Block input stream and Frames on the two streams):

- ``bi_ready[k]`` is a registered permission for the next cycle. The source presents a
  beat for lane ``k`` only in a cycle that follows one with ``bi_ready[k]`` high, and that
  beat always transfers. A source that holds a beat until it sees ready does not fit this
  port.
- A header with ``frame_start`` transfers after every header of the previous frame and
  before any other header of its own frame, whatever lanes they go to. The source must
  wait for the lane of a frame-start block rather than pass it.
- The first block after a ``clk`` reset has ``frame_start`` set (one without it is
  taken as if it had), and every lane starts again at the first beat of a block. The sink
  discards an output block cut short by ``rst_n``.
- Within a frame, headers come with ``v_lo`` non-decreasing. Other orders are legal and
  cost stalls or error-flagged blocks.
- The depth stream carries one depth frame for every block frame, in the same order,
  also for a frame whose every block is error-flagged. Pairing is by count, so a depth
  frame left out or added goes unnoticed and shifts every later pairing.
- Neither source waits for a transfer on the other stream, since each stream can stall
  until the other moves.
- After a ``clk`` reset the depth source starts again with the ``di_sof`` beat of the
  depth frame of the first block frame.

The output stream (``bo_*``) and the depth stream (``di_*``) are plain valid/ready.

Port timing
-----------

We constrain the ports as below. The delay is the part of the period left to the SoC,
from its launching edge to the pin for inputs and from the pin to its capturing edge for
outputs, and every minimum delay is 0 ps. Budgets count from the mean clock arrival at
the registers of the top, about 600 ps after the edge at the clock pin (record Port
budgets from the register that sign-off counts from), and the timing views carry that
insertion.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay (ps)
     - driver
     - load (fF)
   * - ``bi_valid``, ``bi_lane``, ``bi_last``, ``bi_data``, ``bi_user``, ``bo_ready``
     - ``clk``
     - 330
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``bi_ready``, ``bo_valid``, ``bo_lane``, ``bo_last``, ``bo_data``, ``bo_user``
     - ``clk``
     - 330
     -
     - 4
   * - ``di_valid``, ``di_sof``, ``di_data``
     - ``clk``
     - 400
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``di_ready``
     - ``clk``
     - 400
     -
     - 10
   * - ``s_axi_*`` inputs
     - ``aclk``
     - 590
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``s_axi_*`` outputs, ``irq``
     - ``aclk``
     - 590
     -
     - 8
   * - ``scan_in``, ``scan_out`` (shift mode only)
     - ``clk``, bit 23 on ``aclk``
     - 1,500
     - ``BUFx4_ASAP7_75t_R``
     - 8
   * - ``scan_en``
     - none
     - held at 0 (func) or 1 (shift)
     - ``BUFx4_ASAP7_75t_R``
     -
   * - ``rst_n``, ``aresetn``
     - none
     - asynchronous, no budget
     - ``BUFx4_ASAP7_75t_R``
     -

In shift mode the stream and AXI4-Lite ports keep these delays and every output is
loaded with 8 fF.

Supplies
--------

VDD and VSS each come in through a square grid of bumps at 50 um, VDD offset by 25 um
from VSS in both directions. The VSS bumps stand at 15.9 um plus multiples of 50 um in x
and in y from the die's south-west corner, so that a VSS column lies on ``u_depth``'s
centre line. Each 16 um bump lands on two 2 um M9 straps of its rail, and
the grid below is described in Cichlid-TSDF plan, section Power. The drop limit of 3%
per rail counts from the bumps down, 2.0% in the top and 1.0% in each partition, so the
package and the SoC grid ahead of the bumps are outside it.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - from
   * - bumps
     - 88 VDD, 96 VSS
     - Floorplan, bump table
   * - supply of the drop analysis
     - 0.70 V
     - the top's power and drop run on run 71
   * - power of the block (estimate)
     - 648.2 mW, of which 4 x 104.3 mW in the lanes and 167.1 mW in ``u_depth``
     - the top's power and drop run on run 71, with the partitions' own runs
   * - current per rail (estimate)
     - about 0.93 A, a mean of 10.5 mA a VDD bump and 9.6 mA a VSS bump
     - 648.2 mW at 0.70 V
   * - static drop in the top
     - 1.38% on VDD, 1.35% on VSS
     - the top's power and drop run on run 71
   * - static drop in ``u_depth``, fed at the top's landings
     - 0.88%, the worse rail (VSS; 0.80% on VDD)
     - ``u_depth``'s whole sign-off run on run 71
   * - static drop in the lane, fed at the top's landings
     - 0.49%, the worse rail
     - the lane's release run on run 71

The power is an estimate, because each SRAM is counted at a fixed 4 mW
(``fakeram_256x64``) or 7 mW (``fakeram_256x128``) with a typical view only, and the
activity comes from the workload run of the testbench.

Keep-out and monitor
--------------------

The thermal monitor goes in the 40 x 40 um keep-out centred at (W/2, H/3), inside the
hub. Within the keep-out and its 2 um halo the block has no cells, rows, taps or rails
and no wiring on M1 to M4. Its signal wires on M5 to M7 and its supply grid on M5 to M9
pass over the keep-out (Floorplan, keep-out tables). ``tsdf_top`` has no port, pin or
supply connection for the monitor.

Views
-----

``make handoff`` writes for each level its LEF, Liberty views at the slow (SS), typical
(TT) and fast (FF) corners, the netlist, the SPEF, the SDC of each mode (``func`` and
``shift``, with the port budgets' reference register resolved) and the GDS. The kit has
one extraction model, so one SPEF serves every corner.

- The slow corner is SS at 0.63 V and 100 C. Cells and nets carry 5% of OCV derate.
- The SRAMs have a typical view only and are derated by 10% at every corner. Every
  timing figure of a path through an SRAM is therefore an estimate.
- The Liberty views are timing models of the routed level with its parasitics, written
  one corner at a time from the constraints without a driving cell. They carry the
  level's clock insertion.
- ``u_depth``'s views of run 71 give its inputs the setup times of its routed paths. Its
  own run misses the port budgets by up to 7.7 ps on 12 inputs; the top's paths into
  them meet setup (flat timing +2.2 ps at SS). Its clock pin meets its minimum period by
  2.2 ps at SS in the top's run.
- The partitions' LEFs cut their supply pins to the landings of the top's via stacks, so
  they fit the top's grid only.

Not signed off
--------------

``tsdf_lane`` is signed off on run 71 (release run, SIGNOFF PASS). ``u_depth`` is open
on functional setup against its port budgets (-7.7 ps on 12 inputs), and the top is open
through the levels check on ``u_depth`` alone; its whole run's other failures were of our
configuration and order of runs (Sign-off runs). The open rows of ``signoff/pending`` and
the gaps of this note:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - drc of the top
     - run 57's marker came from supply metal past ``u_depth``'s outline that its abstract
       hid; the abstracts keep it as blockage since. Run 66's drc, run 68's with the
       default draw and with another, and run 71's (default draw, pass) are given in
       Sign-off runs
     - 57, 66, 68, 71
   * - drc coverage
     - the deck ran on 480 of the top's 2,400 windows and 108 of ``u_depth``'s 540, and
       markers of rules that stock blocks break are not judged
     - 57
   * - setup of ``u_depth`` at SS
     - -7.7 ps in its own sign-off run on 12 inputs to their port registers, against
       the port budgets; flat timing, with the top's real drivers, meets setup (+2.2 ps)
     - 71
   * - drop inside the lanes of the upper row
     - the lanes are analysed with the landings of the foot row only; the upper row's
       first VSS landing stands 6.6 um above a lane's foot, against at most 5.0 um there
     -
   * - endpoints not timed in functional mode
     - 34 (AXI4-Lite address and protection bits, scan inputs and first scan flops)
     -
   * - monitor
     - no wiring or supply for it is defined
     -
   * - skew between ``clk`` and ``aclk`` at the pins
     - the crossing paths tolerate ``aclk`` 40.1 ps late and 80.0 ps early against
       ``clk``; the SoC must deliver the two within that
     - 71
   * - scan
     - shift is simulated without delays, and capture is not simulated
     -
