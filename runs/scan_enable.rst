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

Fix: with ``SCAN_EN_FREE=1`` each level's constraints added ``set_false_path -setup
-from [get_ports scan_en]``. Sign-off reads the same files without the variable, so the
exception never reached it. After the fix the lane's worst ends were data paths again
(run 2), and repair no longer spent area on the enable tree for setup; electrical repair
still buffered it for slew and load. The false path stood until sign-off began to time
the enable in shift mode (below).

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
3.25 ns.

The partitions' timing views are written with ``scan_en`` free. With the constant (or the
flow's setup exception) the view's Liberty has no setup arc on ``scan_en``, so the top
could not time the enable into a partition.

Shift mode timed
----------------

Sign-off used to hold ``scan_en`` at 1 in shift mode, so no path from it was timed at any
level. With the enable timed, the first build of these constraints (the flow still with
its setup false path) missed setup at SS on every level, always from ``scan_en``:

.. code-block:: text

   tsdf_lane   fail setup/shift/SS: -0.39782 ns, scan_en to g_pipe[1].u_pipe.u_update.tw[6][20]$_DFF_P_/SE;
               1177 of 83108 endpoints miss
   tsdf_depth  fail setup/shift/SS: -0.18311 ns, scan_en to g_bank[0].u_bank.u_ram_gate.u_icg/SE;
               13 of 33622 endpoints miss
   tsdf_top    fail setup/shift/SS: -0.2162 ns, scan_en to u_lane0/scan_en; 1 of 59117 endpoints miss

The trees had never been repaired for setup. In the lane, ``scan_en`` ran 2.07 ns from
its pin through a chain of more than twenty buffers and inverters, and at the top
1.52 ns from the port to ``u_lane0``.

The flow now times the enable's setup against shift mode's own requirement. It has the
functional clock alone, so ``scan_en`` gets seven cycles (5184.9 ps) and an input delay
184.9 ps later than its shift budget (3434.9 ps in the partitions, 1684.9 ps at the top),
with the hold check on the launch edge. Read this way, the first build gave the same
``scan_en`` slack as shift mode to 0.1 ps. The few aclk flops that the top's enable
reaches keep a setup false path in the flow (742 ps of slack in shift mode).

Worst ``scan_en`` slack in shift mode (ps), from the flow's timing session on each final
database with its SPEF. The first build's setup at SS as sign-off reads it is given in
parentheses. Clock gates' test enables are included.

.. list-table::
   :header-rows: 1

   * - level
     - corner
     - first build, setup
     - first build, hold
     - second build, setup
     - second build, hold
   * - ``tsdf_lane``
     - SS
     - -435.0 (-397.8)
     - 85.1
     - 1054.1
     - 27.8
   * - ``tsdf_lane``
     - FF
     - 620.2
     - 34.5
     - 1341.8
     - 20.6
   * - ``tsdf_depth``
     - SS
     - -258.4 (-183.1)
     - 75.8
     - 189.5
     - 173.5
   * - ``tsdf_depth``
     - FF
     - 752.5
     - 30.8
     - 1001.2
     - 75.5
   * - ``tsdf_top``
     - SS
     - -242.2 (-216.2)
     - 53.3
     - 1068.3
     - 95.3
   * - ``tsdf_top``
     - FF
     - 1637.9
     - 22.0
     - 2366.4
     - 32.9

Flat timing of the first build read -242.2 and 53.3 ps at SS, 1637.9 and 22.0 ps at FF,
the top's own figures. Before the change every one of these was untimed. The counts of
unconstrained endpoints did not change: none in either mode in the partitions, and at the
top 34 in the flow's functional report and 10 in shift mode (the unread AXI inputs).

Both builds were of run 68's RTL, in a clone. The second build's enable trees cost the
lane 1,893 cells (123,470 to 125,363, cell area +0.7%) and u_depth 1,954 (81,277 to
83,231). The top grew by 5,584 cells (84,374 to 89,958, cell area +8.4%), which we have
not broken down. Functional setup at SS read 6.0 ps on the lane, -12.0 ps on u_depth and
-15.6 ps at the top, and u_depth's fast-corner hold -2.4 ps on three port inputs. Flat
timing passed shift mode at both corners but read 124.8 ps of port register skew between
u_depth and the top, against 120 ps.

Run 69
------

Run 69 carries the loader and frame changes of that commit's RTL. With the enable tree
repaired for shift mode, u_depth's router stopped with 142 violations in the crossbar's
band (82 shorts, 46 end-of-line rules), and three further calls from its own wires left
78, which the extraction of the ECO refused. u_depth's flow therefore leaves the enable's
setup to sign-off again, as before this change, and its shift-mode setup of ``scan_en``
stands open in the pending rows. The lane and the top keep the repair.

.. list-table::
   :header-rows: 1

   * - run 69
     - lane
     - u_depth
     - top
   * - cells
     - 125,363
     - 80,310
     - 92,140
   * - setup at SS, functional (flow)
     - +6.0 ps
     - +5.5 ps
     - -9.0 ps
   * - hold at FF (flow)
     - +4.6 ps
     - +9.5 ps
     - +11.3 ps

Flat timing of run 69 times ``scan_en`` in shift mode at 530.5 ps of setup and 59.8 ps of
hold at SS, and 1992.3 and 40.9 ps at FF, through u_depth's own tree as well, and reads
68.7 ps of port register skew at SS (u_depth to the top), 44.1 ps at FF.

Runs 70 to 72: u_depth's enable tree from clusters
--------------------------------------------------

The chains that run 69 left on u_depth's ``scan_en`` come from synthesis and the
timing-driven global placement: up to 19 levels of buffers and inverters, 786 cells in
all on 10,517 pins, spread over the block. ``flow/scan_tree.tcl`` now runs after global
placement, takes those cells out and drives the pins from a tree of clusters (at most 24
pins on a leaf buffer, 12 buffers on each buffer above; 480 cells in three levels, none
inverted). Read on run 69's global placement with the placement estimate and ideal
clocks, the worst enable setup in shift mode went from -107.7 ps to +984.4 ps with the
tree.

- Run 70 timed the enable's setup in the flow from the start, as in the lane. The
  timing-driven placement then weighed the enable's nets, and the placement repair
  ended at -48.7 ps of functional setup (+14.2 ps on run 69); global routing overflowed
  more and the router still had 386 violations at its seventh pass. The run was
  stopped.
- Run 71 leaves the enable's setup false until the clock tree and times it from there
  on, as shift mode needs. The placement repair ended at +22.6 ps, the router reached 0
  violations at its ninth pass, and the ECO left -4.9 ps at SS (listed). Run 71 was
  built twice: in the first build each tree buffer and its net had the same name, which
  the Verilog netlist can't hold and sign-off's netlist reader refused; the second, with
  the nets renamed, gave the same flow figures, and is the one the records name.
  Sign-off reads the shift-mode setup at SS as +446.2 ps on the second build (whole
  run), the worst of it ``scan_en`` to a clock gate's test enable, and +592.5 ps on the
  first (``--only slack,clocks,electrical``); run 69 read -790.4 ps.
- Run 72 aimed u_depth's ECO setup passes 8 ps past zero. They reached +1.2 ps, the
  hold pass then cost 6 ps of setup and was taken back, which left hold at FF at +0.1 ps
  in the flow; run 71's settings were kept.

.. list-table::
   :header-rows: 1

   * - u_depth
     - run 69
     - run 71
   * - cells
     - 80,310
     - 81,081
   * - setup at SS, functional (flow)
     - +5.5 ps
     - -4.9 ps (``scan_out[0]``, then an input through a hold buffer at -0.7 ps)
   * - hold at FF (flow)
     - +9.5 ps
     - +7.1 ps
   * - global routing overflow (the log's last overflow line)
     - 9,476 tracks on 8,191 edges
     - 8,667 tracks on 7,695 edges
   * - ``scan_en`` setup in shift mode at SS (sign-off, whole run)
     - -790.4 ps
     - +446.2 ps

Flat timing of run 71 times ``scan_en`` in shift mode at 1765.7 ps of setup and 57.5 ps
of hold at SS, and 2585.0 and 28.4 ps at FF.
