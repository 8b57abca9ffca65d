Sign-off runs
=============

Top, whole run on run 71 (commit ab03d7b)
-----------------------------------------

``signoff run signoff/tsdf_top.toml --record -j 8`` on run 71's top, 142 minutes beside
u_depth's whole run and the CI rehearsal.

.. code-block:: text

   FAIL  crossings    5 of 6 items passed, 194 s
         fail unlisted/shift: 4 crossings with no [[crossing]] entry: aresetn (asynchronous)
              to u_rst.u_sync_aclk.stage (clk), rst_n (asynchronous) to u_rst.u_sync_clk.stage (clk).
   PASS  electrical   13 of 13 items passed, 382 s
   PASS  slack        42 of 42 items passed, 387 s
   PASS  clocks       16 of 16 items passed, 2304 s
   PASS  ir           2 of 2 items passed, 2659 s
   PASS  mutants      2 of 2 items passed, 3336 s
   PASS  lvs          7 of 7 items passed, 3403 s
   PASS  drc          3 of 3 items passed, 8473 s
         note: the deck ran on 480 of the die's 2400 windows; --seed draws others
   FAIL  levels       0 of 2 items passed, 0 s
         fail tsdf_lane: no run of its own has judged this GDS; see 'signoff help levels'
         fail tsdf_depth: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL tsdf_top (not signed off): 28 passed; failed: crossings, levels; not
            applicable: frozen, antenna, faults, record

Setup +5.5 ps and hold +10.8 ps in functional mode (run 69: -8.5 ps and +11.3 ps), shift
mode's setup +528.4 ps at SS, port skew 15.4 ps in functional mode (46.9 ps), slew within
its limit, every input port buffered, drc pass (480 of 2,400 windows), lvs, equivalence,
bench, coverage (99.9% of lines, 99.7% of branches) and mutants (28 of 30, 19 of 20).

Both failures are ours, and neither is a fault of the layout:

- crossings: the configuration listed the reset pins' crossing into their synchronizers
  for functional mode alone, and this run reports it in shift mode too. The synchronizers
  have no scan twin and stay out of the chains, so shift mode keeps the same crossing;
  the entry now names both modes. Why run 68's whole run did not report it was not
  traced.
- levels: the run was started while u_depth's whole run was still going, and the lane's
  release run had judged the lane's GDS of main's build, which differs from the one in
  this build in the date fields alone (2,070 bytes; both from the final DEF
  639a6bf3bed3). With u_depth's report written and the judged lane GDS put in place,
  ``--only crossings,levels`` gave crossings PASS (6 of 6) and levels OPEN: the lane
  passes, and u_depth's report says OPEN.
- The same cause left the partitions' power out of this run's power and drop (63.8 mW,
  the top's own cells; 0.89% and 0.88%). ``--only power,ir`` with the partitions' runs
  in place gave 648.2 mW (the top's cells, 4 x 104.3 mW in the lanes and 167.1 mW in
  u_depth, from their own runs) and a drop of 1.38% on VDD and 1.35% on VSS, against
  2.0%.

The whole run was not repeated. Its ``--record`` wrote the top's figures to
``runs/signoff.csv``, among them 63.8 mW of power, which leaves the partitions out; that
figure has to be recorded again with the partitions' runs in place before a release run
of the top compares against it.

u_depth, whole run on run 71 (commit ab03d7b)
---------------------------------------------

``signoff run signoff/tsdf_depth.toml --record -j 4`` on run 71's u_depth (final DEF
a39b16d96b5a), 81 minutes beside the top's runs. A first whole run of the first build of
run 71 stopped at the netlist reader (a tree buffer and its net had one name) and was
stopped; its ``--only slack,clocks,electrical`` on that build had read the same setup
miss and a shift-mode setup of +592.5 ps.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 351 s
   PASS  equiv        6 of 6 items passed, 1016 s
   OPEN  slack        35 of 36 items passed, 1939 s
         fail setup/func/SS: -0.007692 ns (at least 0), rq_u[25] to rq_u_q[25]$_DFF_P_/D;
              12 of 23105 endpoints miss, by 0.03347 ns in all [open: ...]
   PASS  bench        15 of 15 items passed, 2493 s
   PASS  clocks       10 of 10 items passed, 3064 s
   PASS  ir           2 of 2 items passed, 3309 s
   PASS  drc          3 of 3 items passed, 4400 s
   PASS  mutants      2 of 2 items passed, 4853 s
   SIGNOFF OPEN tsdf_depth (not signed off): 28 passed; open: slack; not applicable:
            frozen, antenna, levels, faults, record

Open on functional setup alone: -7.7 ps on 12 input-to-port-register paths at SS (run 69:
+0.8 ps). Shift mode's setup at SS is +446.2 ps, the worst of it ``scan_en`` to a clock
gate's test enable (run 69: -790.4 ps); hold +6.6 ps (+9.0 ps); port skew 26.1 ps against
37.0 ps (38.7 ps); drop 0.80% VDD and 0.88% VSS; power 167.1 mW; mutants 26 of 30 and 16
of 20. ``--record`` wrote the level's figures to ``runs/signoff.csv``.

Lane, release run on run 71 (commit 67db371)
---------------------------------------------

``signoff run signoff/tsdf_lane.toml --release -j 4`` on the lane of run 69, whose final
DEF (639a6bf3bed3) run 71 repeats byte for byte, after the recorded figures had been
renewed. 106 minutes, beside flow runs.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2453 s
   PASS  clocks       10 of 10 items passed, 3718 s
   PASS  bench        15 of 15 items passed, 4007 s
   PASS  ir           2 of 2 items passed, 5667 s
   PASS  drc          3 of 3 items passed, 5868 s
   PASS  mutants      2 of 2 items passed, 6352 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS tsdf_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Setup +8.4 ps and hold +2.4 ps in functional mode, +1,059 ps of setup in shift mode at
SS, port skew 16.3 ps, drop 0.49%, power 104.3 mW, throughput 944, mutants 26 of 30 and
19 of 20.

Lane, release run on run 69 (commit 7ed674c)
---------------------------------------------

``signoff run signoff/tsdf_lane.toml --release -j 4`` on run 69's lane, whose enable tree
the flow now repairs for shift mode's setup. Every check passed but ``record``, which
compares the run's figures with ``runs/signoff.csv``. They moved with this commit: the
workload is the wall that fills the frame, and shift mode now times ``scan_en``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2049 s
   PASS  drc          3 of 3 items passed, 5382 s
   PASS  ir           2 of 2 items passed, 5389 s
   PASS  mutants      2 of 2 items passed, 5895 s
   FAIL  record       12 of 15 items passed, 0 s
         fail bench_throughput_permille: 944, recorded as 976 (within 19.5)
         fail power_mw: 104.34, recorded as 116.05 (within 2.32)
         fail timed_endpoints: 1.3876e+05, recorded as 1.1099e+05 (within 2.22e+03)
   SIGNOFF FAIL tsdf_lane (not signed off): 29 passed; failed: record

Setup +8.4 ps and hold +2.4 ps in functional mode, +1,059 ps of setup in shift mode at
SS, drop 0.49%. After the run, ``--only slack,power,bench --record`` and ``--only
exceptions,constrained --record`` renewed the recorded figures; the release run has not
been repeated on them.

u_depth, whole run on run 69 (commit 7ed674c)
---------------------------------------------

``signoff run signoff/tsdf_depth.toml --record -j 4`` on run 69's u_depth, beside the
lane's runs and CI's rehearsal. Functional mode meets setup and hold at every corner for
the first time. Shift mode misses setup on ``scan_en``, whose tree the flow leaves to
electrical repair in u_depth (listed), and five port registers take their clock more
than 5% of the period before the mean, a miss that run 65 did not have and that was
listed after the run:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 2189 s
         fail setup/shift/SS: -0.79036 ns (at least 0), scan_en to
              g_bank[2].u_bank.u_out_gate.u_icg/SE; 2485 of 33622 endpoints miss
   FAIL  clocks       9 of 10 items passed, 3463 s
         fail port_skew/func/SS/clk: 0.038704 ns (at most 0.037035), dl_credit$_DFF_P_/CLK
              at 0.2697, mean 0.3084; 5 of 721 port registers over
   PASS  ir           2 of 2 items passed, 3653 s
   PASS  drc          3 of 3 items passed, 4555 s
         note: the deck ran on 108 of the die's 540 windows; --seed draws others

Setup at SS +0.8 ps and hold at FF +9.0 ps in functional mode (run 65: -32.9 ps of
setup), drop 0.86% at 167.2 mW, mutants 26 of 30 and 16 of 20. The run ended SIGNOFF
FAIL with 27 checks passed, failed on clocks and open on slack. ``--record`` was given,
but a run that fails writes no figures, so ``runs/signoff.csv`` still holds run 65's.

Top, slack, clocks and electrical on run 69 (commit 7ed674c)
------------------------------------------------------------

``signoff run signoff/tsdf_top.toml --only slack,clocks,electrical -j 4`` on run 69's
top, with run 69's partitions as hardened blocks. Two rows of the pending list had
nothing under them any more (the slew of four pins and u_depth's pulse width) and were
removed after the run, and two new misses were listed:

.. code-block:: text

   FAIL  electrical   12 of 14 items passed, 863 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_awvalid
         fail pending/slew/*/*: nothing fails under the pending row tsdf_top:electrical:slew/*/*
   FAIL  slack        41 of 43 items passed, 866 s
         fail pending/min_period/func/SS: nothing fails under the pending row
         fail setup/func/SS: -0.008456 ns (at least 0), bo_ready to u_bo_io.count[2]$_DFF_P_/D;
              11 of 39866 endpoints miss, by 0.0583 ns in all
   FAIL  clocks       15 of 16 items passed, 2049 s
         fail port_skew/func/SS/clk: 0.046933 ns (at most 0.037035),
              u_di_io.port_data[5]$_DFF_P_/CLK at 0.5219, mean 0.5688; 16 of 776 port registers over

Hold is met at every corner (+11.0 ps), shift mode at both corners, and the slew limit
everywhere. Neither the top's drc nor its drop nor the levels check has been run on run
69, and this run was not repeated with the new pending rows.

Top, whole run on run 68 (commit 87a2776)
-----------------------------------------

``signoff run signoff/tsdf_top.toml --record -j 8`` on run 68's top, with run 60's lanes
(their release run) and run 65's u_depth (its whole run below) as hardened blocks. It ran
beside the CI rehearsal and the second drc draw, and took 158 min.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1464 s
         fail slew/func/SS: 4 pins over; worst load_slew13299/A 0.3955 ns (at most 0.32),
              load_slew13381/A 0.3732 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed, 1470 s
         fail setup/func/SS: -0.040751 ns (at least 0), bo_ready to u_bo_io.count[2]$_DFF_P_/D;
              46 of 39844 endpoints miss, by 0.5742 ns in all
         fail min_period/func/SS: -0.036032 ns (at least 0), u_depth/clk
   ERROR ir           1 of 2 items passed, 2283 s
         error drop/VDD: power.sources: ['M9', 37.9, 390.9] lies on no wire of VDD
   PASS  clocks       16 of 16 items passed, 3093 s
   PASS  lvs          7 of 7 items passed, 3721 s
   PASS  drc          3 of 3 items passed, 9457 s
         note: the deck ran on 480 of the die's 2400 windows; --seed draws others
         note: 321708 markers lie in 17 rules that stock blocks break too, and are not judged
   OPEN  levels       1 of 2 items passed, 0 s
   figures: power_mw=698.32 setup_slack_ns=-0.040751 hold_slack_ns=0.009917
            die_area_um2=2.3894e+05 bench_throughput_permille=976
   SIGNOFF FAIL tsdf_top (not signed off): 26 passed; failed: ir, electrical; open: slack,
            levels; not applicable: frozen, antenna, faults, record

Levels is open because u_depth's whole run is OPEN. Everything else passes: lock, rebuilt, size, placement, design, structure, crossings,
grid, rtl, equiv, bench (15 runs), parasitics, corners, power (698.3 mW), coverage,
macros, gatesim, mutants (28 of 30 and 20 of 20), exceptions, constrained, sdc and
routing. Port skew, which failed on run 66 at the output stream's control registers,
passes.

The drop analysis stopped on a source point of the project's making. The grid generator
ends the VDD straps west of u_depth at 388.685 um, below the top row of VDD bumps that
the new columns bring (390.9 um), so five points lay off the wires. ``bumps.tcl`` now
puts such a point on the part of its strap under the bump (commit 0db2f20), and
``--only power,ir`` on the same layout with the mended sources reads:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1452 s
   PASS  ir           2 of 2 items passed
         drop/VDD 1.5459 % (at most 2), 10.8 mV at clkbuf_leaf_17_clk (109.404, 134.73)
         drop/VSS 1.3086 % (at most 2), 9.16 mV at clkbuf_leaf_96_clk (280.206, 190.62)

With the partitions' shares the worst rail is VDD at 1.55% + 0.82% = 2.37% through
u_depth, within the 3% limit.

The four slew misses are the far ends of nets of 200 to 227 um from the hub to buffers
in the channel between u_lane0 and u_lane1. The ECO's first setup pass put a buffer
halfway on each and left none, but lost setup (-34.7 to -49.6 ps) and was taken back,
since a pass is judged on setup ahead of slew. They stand in ``signoff/pending``.

Top, drc with another draw on run 68 (commit 1ec538f)
-----------------------------------------------------

``signoff run signoff/tsdf_top.toml --only drc --seed 2 -j 8`` on run 68's top, which
draws other windows than the default. It ran beside other runs and took 130 min:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 7774 s
         note: the deck ran on 480 of the die's 2400 windows; --seed draws others
         note: 320341 markers lie in 17 rules that stock blocks break too, and are not judged

Every wire, via and pin of the database is in the GDS, and no marker falls outside the
classes that stock blocks break. With run 66's drc (default draw) the top's drc has now
been run on two draws of 480 windows each, on two layouts; neither covers the whole die.

Lane, release run on run 60 (commit fde3b50)
--------------------------------------------

``signoff run signoff/tsdf_lane.toml --release -j 6`` on run 60's lane (final DEF sha256
``6fbf1c0cf865``), rebuilt from an empty ``build/``, with its drop sources at the top's
landings. The lane's own files are the same through commit d8d4048. It took 68 min, and
every check passed under the release bars, with nothing pending:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 995 s
   PASS  drc          3 of 3 items passed, 3680 s
         note: the deck ran on 71 of the die's 351 windows; --seed draws others
         note: 40317 markers lie in 9 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 3936 s
   PASS  mutants      2 of 2 items passed, 4042 s
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_throughput_permille=976 synth_cells=1.1002e+05 die_area_um2=33796
            power_mw=116.05 period_ns=0.7407 setup_slack_ns=0.016461 hold_slack_ns=0.00499
   SIGNOFF PASS tsdf_lane: 30 passed; not applicable: frozen, antenna, levels, faults

Setup is +16.5 ps at SS (``ld_user[45]`` to its input register), hold +5.0 ps at FF (a
scan input to the first flop of a chain), drop 0.50% on VDD and 0.37% on VSS, mutants
26 of 30 and 19 of 20, lines and branches 100%.

u_depth, whole run on run 65 with run 68's landings (commit 1ec538f)
--------------------------------------------------------------------

``signoff run signoff/tsdf_depth.toml -j 6`` on run 65's u_depth (DEF sha256
``4c42b1a2a763``), with its drop sources at the landings of the top's M9 straps under
the bump columns of run 68 (``runs/bump_columns.rst``). It took 47 min. Only setup is
open, on the same paths as before; the drop now passes on both rails:

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 981 s
         fail setup/func/SS: -0.032922 ns (at least 0), g_port[4].u_req.slot_q[0][16]$_DFFE_PP_/QN
              to g_bank[10].u_bank.ce_q$_DFF_P_/D; 98 of 23105 endpoints miss, by 0.9704 ns in all
   PASS  ir           2 of 2 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2603 s
         note: the deck ran on 108 of the die's 540 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2820 s
   figures: power_mw=168.34 setup_slack_ns=-0.032922 hold_slack_ns=0.008267 die_area_um2=52673
   SIGNOFF OPEN tsdf_depth (not signed off): 29 passed; open: slack; not applicable:
            frozen, antenna, levels, faults

The drop is 0.82% on VDD (5.74 mV at ``g_bank[4]``) and 0.88% on VSS (6.15 mV at
``g_bank[1]``), against 1.17% and 1.88% with the old columns.

u_depth, whole run on run 65 (commit 672b3bb)
---------------------------------------------

``signoff run signoff/tsdf_depth.toml -j 4`` on run 65's u_depth, whose layout the CI
rehearsal of commit 2dc3872 repeated byte for byte in its DEF, with its drop sources at
the landings of the top's M9 straps.

.. code-block:: text

   OPEN  slack        35 of 36 items passed, 1216 s
         fail setup/func/SS: -0.032922 ns (at least 0), g_port[4].u_req.slot_q[0][16]$_DFFE_PP_/QN
              to g_bank[10].u_bank.ce_q$_DFF_P_/D; 98 of 23105 endpoints miss, by 0.9704 ns in all
   OPEN  ir           0 of 2 items passed, 2098 s
         fail drop/VDD: 1.1716 % (at most 1), 8.2 mV at g_bank[0].u_bank.u_ram.u_ram (8.36, 76.944)
         fail drop/VSS: 1.8779 % (at most 1), 13.1 mV at g_bank[15].u_bank.u_ram.u_ram (433.688, 76.944)
   PASS  drc          3 of 3 items passed, 2693 s
         note: the deck ran on 108 of the die's 540 windows; --seed draws others
   figures: power_mw=168.34 setup_slack_ns=-0.032922 hold_slack_ns=0.008267 die_area_um2=52673
   SIGNOFF OPEN tsdf_depth (not signed off): 28 passed; open: ir, slack; not applicable:
            frozen, antenna, levels, faults

Setup reads -32.9 ps against -29.7 ps on run 57, on the same class of paths (the flow's
report reads -35.8 ps). The drop is as on run 57's u_depth, since the landings and the
partition's grid are unchanged: no VDD strap of the top crosses the first 19.8 um from
its west edge, and the last VSS strap ends 26.6 um short of its east edge.

Top, partial run on run 66 (commit 672b3bb)
-------------------------------------------

``signoff run signoff/tsdf_top.toml --only`` every check but bench, coverage, mutants
and drc (which take the longest and were run elsewhere or not at all this time), on run
66's top with run 60's lanes and run 65's u_depth. u_depth's whole run was in progress
beside it, so its report held no power, and the top counted u_depth at the Liberty
figure only: the power (528.3 mW against 696.9 mW on run 57) and the drop below are
therefore too low and are not taken as results.

.. code-block:: text

   FAIL  slack        40 of 42 items passed, 966 s
         fail setup/func/SS: -0.014072 ns (at least 0), bo_ready to u_bo_io.filled$_DFF_P_/D;
              8 of 39844 endpoints miss, by 0.06186 ns in all
         fail min_period/func/SS: -0.036032 ns (at least 0), u_depth/clk [open]
   FAIL  clocks       13 of 16 items passed, 1976 s
         fail port_skew/func/SS/clk: 0.056165 ns (at most 0.037035), u_bo_io.count[0]$_DFF_P_/CLK
              at 0.6381, mean 0.5819; 4 of 776 port registers over
   PASS  ir           2 of 2 items passed, 2184 s (u_depth's power left out, see above)
   ERROR goals        2 of 3 items passed, 0 s (bench not run, so no throughput figure)
   figures: die_area_um2=2.3894e+05 setup_slack_ns=-0.014072 hold_slack_ns=0.008429
   SIGNOFF FAIL tsdf_top (not signed off): 22 passed; failed: slack, clocks, goals; not run:
            bench, coverage, mutants, frozen, antenna, drc, levels, faults, record

The 22 checks that pass include lvs, gatesim, equiv, crossings, routing, electrical,
placement and the die-area goal on the 3:2 die. ``signoff run signoff/tsdf_top.toml --only drc -j 12`` on the same layout, with the
default draw of windows, took 64 min:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3827 s
         fail pending/rule/M3.S.6: nothing fails under the pending row tsdf_top:drc:rule/M3.S.6: remove the row
         note: the deck ran on 480 of the die's 2400 windows; --seed draws others
         note: 320084 markers lie in 16 rules that stock blocks break too, and are not judged

No rule that stock blocks keep is broken in these windows, so the pending row of run 57's
marker was removed. A run with another ``--seed`` was not made.

Both new failures sit at the output
stream's control registers in the hub: ``bo_ready`` crosses the lane channel from its
west pin to them (the flow reads -17.3 ps), and the clock of the count registers arrives
56 ps after the mean, over the 5% that port registers may stray. Both are in
``signoff/pending``.

Lane, whole run on run 60 (commit 44587f5)
------------------------------------------

``signoff run signoff/tsdf_lane.toml -j 4`` on run 60's lane, whose layout the CI
rehearsal of commit 2dc3872 repeated byte for byte in its DEF, with the drop sources at
the landings of the top's grid of run 66, which has the VSS row at 4.5 um. An earlier
start of the same run was killed by the machine running out of memory, with other runs
beside it, and gave no verdict.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, lvs, macros, equiv, electrical,
         parasitics, corners, slack, crossings, bench, power, coverage, routing,
         exceptions, clocks, constrained, sdc, gatesim, drc, rtl, record, ...
   ERROR rebuilt      0 of 1 items passed, 0 s
         error run: rebuilt.built: there is no file build/tsdf_lane/power.toml
   FAIL  ir           2 of 3 items passed, 4303 s
         fail pending/drop/VSS: nothing fails under the pending row tsdf_lane:ir:drop/VSS: remove the row
   PASS  drc          3 of 3 items passed, 4630 s
         note: the deck ran on 71 of the die's 351 windows; --seed draws others
   figures: power_mw=116.05 setup_slack_ns=0.016461 hold_slack_ns=0.00499 die_area_um2=33796
   SIGNOFF FAIL tsdf_lane (not signed off): 28 passed; failed: ir, rebuilt; not applicable:
            frozen, antenna, levels, faults

Both failures are of the project's making, not of the layout. The built copy of the
drop sources, which ``make signoff`` writes before it starts the runs, had not been
built for this run; it was built afterwards and equals the committed copy. The VSS row
at the die's foot took the lane's VSS drop from 1.04% to 0.37%, so the pending row
for it had nothing under it and was removed after the run. The drop items themselves pass:

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - worst place
   * - VDD
     - 0.497% (3.48 mV, at most 1%)
     - clkbuf_0_clk (262.87, 0.81)
   * - VSS
     - 0.368% (2.57 mV)
     - the SRAM of ``g_sram[0]`` (8.36, 106.99)

Setup at SS reads +16.5 ps and hold +5.0 ps in sign-off (the flow's report +12.2 ps and
+5.7 ps). No whole run of the lane has been made since, so the lane is not signed off.

Partitions' drop fed at the top's landings (commit e70bf5c, run 57's partitions)
--------------------------------------------------------------------------------

The partitions' drop analyses took their whole supply straps as pins, while the top feeds
them only where its via stacks land, so the straps between the landings counted at
neither level. Each partition's power sources are now the landings themselves, written by
``flow/landings.tcl``. Every source point lies on the centre of a via stack in run 57's
top DEF, and every stack over a partition has its point: 1,056 VDD and 979 VSS on each
lane at the foot of the die, 1,056 and 1,068 on each lane of the upper row, 792 and 770
on u_depth. The lanes at the foot have no VSS row at 4.5 um, although their abstract
keeps a pin there, because the grid's rows start at their offset from the die's foot.

``signoff run signoff/LEVEL.toml --only ir -j 1`` on run 57's partitions (the lane's DEF
repeats run 22's), with the floorplan data of the 399.06 um outline, which leaves every
landing where it was. The upper row of lanes ran from a configuration in the build
folder that differs only in its sources.

.. code-block:: text

   tsdf_lane, lanes at the foot of the die
   FAIL  ir           1 of 2 items passed, 4957 s
         fail drop/VSS: 1.0444 % (at most 1), 7.31 mV at clkbuf_leaf_7__004921_ (178.362, 3.24)
         note: static, with ideal supplies: VDD at the 1056 points of power.sources; VSS at the 979 points of power.sources
   tsdf_lane, upper row of lanes
   PASS  ir           2 of 2 items passed, 4929 s
   tsdf_depth
   FAIL  ir           0 of 2 items passed, 1394 s
         fail drop/VDD: 1.1716 % (at most 1), 8.2 mV at g_bank[0].u_bank.u_ram.u_ram (8.36, 76.944)
         fail drop/VSS: 1.8777 % (at most 1), 13.1 mV at g_bank[15].u_bank.u_ram.u_ram (433.688, 76.944)

.. list-table::
   :header-rows: 1

   * - level and rail
     - whole straps as pins
     - at the top's landings
     - worst place
     - with the top's drop (run 57)
   * - lane VDD
     - 0.25% or less (run 22)
     - 0.50% (foot), 0.41% (upper row)
     - clkbuf_0_clk (262.87, 0.81)
     - 2.01%
   * - lane VSS
     - 0.25% or less (run 22)
     - 1.04% (foot), 0.37% (upper row)
     - clkbuf_leaf_7__004921_ (178.36, 3.24)
     - 2.59%
   * - u_depth VDD
     - 0.41%
     - 1.17%
     - g_bank[0]'s SRAM (8.36, 76.94)
     - 2.68%
   * - u_depth VSS
     - 0.45%
     - 1.88%
     - g_bank[15]'s SRAM (433.69, 76.94)
     - 3.43%

The last column adds the top's worst drop on the rail (1.51% VDD, 1.55% VSS) to the
partition's, which bounds the sum from above. The 3% budget is met on both rails of the
lane and on u_depth's VDD, and missed on u_depth's VSS.

Each worst place lies where the straps run farthest from a landing. In the lanes at the
foot, the first VDD row is 9.9 um and the first VSS row 15.3 um above the foot (8.2 um
and 6.6 um at the ends of the upper row's straps), so the lanes at the foot stand in for
all four. On u_depth, no VDD strap of the top crosses its first 19.8 um from the west
edge, and its last VSS strap ends 26.6 um short of the east edge, where no VSS column
of the top fits on the die. Away from those ends, between the top's columns, u_depth's
drop stays within 5.9 mV (0.84%) on VDD and 5.7 mV (0.81%) on VSS.

The three drops over 1.0% are listed in ``signoff/pending`` in place of the hand bound
that stood for this. A second ``--only ir`` run on u_depth with those rows ended with ir
OPEN.
The partitions' layouts and the top's grid are not changed. Closing u_depth's VSS end
would take a VSS strap of the top over its east end, or a grid of its own there, and the
lanes' VSS foot a VSS row of the top below 15.3 um. Neither was tried, and the lane's
row was not run again under its pending row.

Depth partition, third whole run (commit a70ea62, run 57's layout)
------------------------------------------------------------------

``signoff run signoff/tsdf_depth.toml -j 4`` on run 57's u_depth, whose ECO reads the
constraints after the parasitics. It took 61 minutes beside CI's build and flat timing.

.. code-block:: text

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure,
         crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
         parasitics, clocks, electrical, sdc, constrained, exceptions, record
   OPEN  slack        fail setup/func/SS: -0.029736 ns (at least 0), granted[4]$_DFF_P_/QN
                      to g_bank[10].u_bank.ce_q$_DFF_P_/D; 102 of 23105 endpoints miss,
                      by 0.9096 ns in all
   PASS  ir           drop/VDD 0.40971 % (at most 1), drop/VSS 0.45229 %
   PASS  drc          the deck ran on 108 of the die's 540 windows; 87518 markers lie in
                      12 rules that stock blocks break too, and are not judged
   figures: power_mw=168.34 setup_slack_ns=-0.029736 hold_slack_ns=0.007768
   SIGNOFF OPEN tsdf_depth (not signed off): 27 passed; open: slack; not applicable:
            frozen, antenna, rebuilt, levels, goals, faults

The only open item is the setup miss listed in ``signoff/pending``
(``tsdf_depth:slack:setup/func/SS``). This run's report is the one that the top's levels
and power checks read.

Top, first whole run (commit a70ea62, run 57's layout)
------------------------------------------------------

``signoff run signoff/tsdf_top.toml -j 4 --record`` on run 57's top, with the
partitions' whole runs in ``build/signoff`` (the lane's on run 22's layout, whose DEF run
57 repeats, and u_depth's third run above). It took 3 h 26 min, with CI's build beside it
for half an hour; drc took most of it.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, placement, design, grid, equiv, crossings, rtl,
         bench, parasitics, electrical, corners, macros, lvs, exceptions, constrained,
         clocks, sdc, routing, coverage, power, gatesim, ir, mutants, goals
   OPEN  slack        41 of 42 items passed
         fail min_period/func/SS: -0.036217 ns (at least 0), u_depth/clk; 5 of 5 endpoints
         miss, by 0.03918 ns in all [open]
   PASS  ir           VDD at the 192 points of power.sources, 1.51 %; VSS at 154 points, 1.55 %
   PASS  mutants      2 of 2 items passed; survivors 5 (rtl/voxel_order.sv:109), 24
                      (rtl/depth_match.sv:23) and 102 (rtl/lane_ctrl.sv:345) are named
   FAIL  drc          3 of 4 items passed, 12259 s
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at
         (155.19, 276.46) in tsdf_top; stock blocks have none
         note: the deck ran on 480 of the die's 2400 windows; --seed draws others
         note: 316698 markers lie in 16 rules that stock blocks break too, and are not judged
   OPEN  levels       fail tsdf_depth: build/signoff/tsdf_depth/report.json says OPEN
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: power_mw=696.93 setup_slack_ns=0.000768 hold_slack_ns=0.006417
            die_area_um2=2.3684e+05 cell_area_um2=12976 wire_length_um=1.0715e+06
   SIGNOFF FAIL tsdf_top (not signed off): 27 passed; failed: drc; open: slack, levels;
            not applicable: frozen, antenna, faults, record

This is the top's first whole run that ended. Setup and hold pass at every corner of both
modes; what stays open is u_depth's own setup miss, which its timing view carries as the
pulse width at u_depth/clk, and levels, since u_depth is open. The one drc marker lies
0.02 um below u_depth's south-west corner (u_depth's outline starts at y = 276.48), between
two M3 shapes of the top that were not traced in this pass; it is listed in
``signoff/pending`` since (``tsdf_top:drc:rule/M3.S.6``), and no run has read that row yet.
The top's figures are the first in ``runs/signoff.csv``.

Top, slack and electrical on run 57 (commit a70ea62)
----------------------------------------------------

``--only slack,electrical`` on run 57's top, before the pending rows of run 56's setup
and slew misses were removed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail pending/slew/func/SS: nothing fails under the pending row
         tsdf_top:electrical:slew/func/SS: remove the row (and the same for TT, FF and shift)
   FAIL  slack        41 of 43 items passed
         fail pending/setup/func/SS: nothing fails under the pending row
         tsdf_top:slack:setup/func/SS: remove the row
         fail min_period/func/SS: -0.036217 ns (at least 0), u_depth/clk; 5 of 5 endpoints
         miss [open]
   figures: period_ns=0.7407 setup_slack_ns=0.000768 hold_slack_ns=0.006417

Setup (+0.8 ps) and hold (+6.4 ps) pass at every corner of both modes, and no slew, load
or fanout limit is missed; run 56 read -16.3 ps and two slew pins. The rows were removed.
u_depth's pulse width is its own worst path, which its timing view carries.

Depth partition, second whole run (commit 552e3ee, run 39's layout)
-------------------------------------------------------------------

``signoff run signoff/tsdf_depth.toml`` on the same layout as the whole run of commit
7ac49d9 below, after its stale record row was removed. It took about 30 minutes.

.. code-block:: text

   PASS  record       15 of 15 items passed, 0 s
   figures: bench_throughput_permille=976 synth_cells=60808 die_area_um2=52673 ...
            power_mw=168.32 period_ns=0.7407 setup_slack_ns=-0.03224 hold_slack_ns=0.008934
   SIGNOFF OPEN tsdf_depth (not signed off): 27 passed; open: slack; not applicable:
            frozen, antenna, rebuilt, levels, goals, faults

The only open item is the setup miss listed in ``signoff/pending``
(``tsdf_depth:slack:setup/func/SS``, -32.2 ps). This run's report is the one that the
top's levels and power checks read.

Top, whole run on run 48 (commit 18eb29f)
-----------------------------------------

``signoff run signoff/tsdf_top.toml -j 3 --record`` on run 48's layout, with the
partitions' whole runs below in ``build/signoff``. A first start of it was stopped by
the machine running out of memory beside a CI run; this is the second. What follows is
what it had printed when this record was written. Mutants passed (2 of 2) after 2 h 6 min;
drc had checked 227 windows of the top after a further hour and was still running, and
levels and record had not run. The verdict of this run is not claimed.

.. code-block:: text

   PASS  lock, rebuilt, size, structure, design, placement, grid, crossings, equiv,
         parasitics, macros, corners, rtl, lvs, coverage, exceptions, constrained,
         clocks, sdc, power, bench, routing, gatesim, mutants
   FAIL  slack        41 of 43 items passed
         fail pending/setup/func/SS: nothing fails under the pending row (removed since)
         fail min_period/func/SS: -0.035742 ns, u_depth/clk [open]
   OPEN  electrical   fail slew/func/SS: 53 pins over; worst load_slew15963/A 0.5144 ns
                      (at most 0.32), and the same pins in every mode and corner
   OPEN  ir           fail drop/VDD: 5.1301 % (at most 2), 35.9 mV at _058120_ (588.681, 370.17)
                      fail drop/VSS: 7.1903 % (at most 2), 50.3 mV at _085553_ (588.87, 369.9)

Setup and hold pass at every corner and mode. The slew pins are the ends of the wires
from the hub to the west strip over u_lane0 and u_lane1 (``load_slew15963`` at 9.8 um is
driven from 276.8 um). The drop is discussed in ``runs/top_strip_supply.rst``.

Lane and depth partition, whole runs on commit 7ac49d9
------------------------------------------------------

``signoff run signoff/LEVEL.toml -j 3`` on the layouts that CI builds at commit 7ac49d9
(runs 22 and 39), the depth partition with ``--record``. Each took about two hours beside
the top's runs. The partitions' scripts and RTL have not changed since, and CI's build of
commit a1d0094 repeated their final timing reports exactly.

.. code-block:: text

   tsdf_lane
   PASS  every check of the lane: lock, placement, size, structure, design, grid, lvs,
         crossings, macros, equiv, bench, routing, coverage, parasitics, electrical,
         power, slack, corners, ir, gatesim, rtl, drc, exceptions, constrained, clocks,
         sdc, mutants, record (15 of 15 figures within 2% of runs/signoff.csv)
   figures: power_mw=116.05 setup_slack_ns=0.016461 hold_slack_ns=0.00499
   SIGNOFF PASS tsdf_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
         goals, faults

.. code-block:: text

   tsdf_depth
   OPEN  slack        fail setup/func/SS: -0.03224 ns, g_port[4].u_req.slot_q[0][16] to
                      g_bank[10].u_bank.ce_q; 86 of 23105 endpoints miss, by 0.8938 ns in all
   FAIL  record       fail pending/run: nothing fails under the pending row
                      tsdf_depth:record:run: remove the row
                      note: 13 figures were written to runs/signoff.csv, not compared
   PASS  the other 26, among them bench, coverage, mutants, gatesim, rtl, equiv, lvs, drc,
         ir, electrical and clocks
   figures: power_mw=168.32 setup_slack_ns=-0.03224 hold_slack_ns=0.008934
   SIGNOFF FAIL tsdf_depth (not signed off): 26 passed; failed: record; open: slack

The lane is signed off. The depth partition failed only on its stale record row, which
is removed since, so a run now would end OPEN on its setup; that run was not made. Its
figures, the first for the depth partition in ``runs/signoff.csv``, include the power
that the top's drop analysis gives it.


Lane, whole run on commit 9112c45 (run 22's layout)
---------------------------------------------------

``signoff run signoff/tsdf_lane.toml -j 3 --record`` on the lane as CI builds it at commit
9112c45, which repeats run 22 exactly. It took 1 h 50 min beside other runs.

.. code-block:: text

   PASS  bench, coverage, mutants, gatesim, size, equiv, structure, crossings, placement,
         macros, grid, routing, power, ir, drc, lvs, corners, parasitics, slack (36 of 36),
         clocks, electrical, sdc, constrained, exceptions, design, lock
   FAIL  rtl          7 of 8 items passed
         fail pending/registers: nothing fails under the pending row
         tsdf_lane:rtl:registers: remove the row
   FAIL  record       0 of 1 items passed
         fail pending/run: nothing fails under the pending row tsdf_lane:record:run: remove the row
         note: 13 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_permille=976 synth_cells=1.1002e+05 cell_area_um2=19626
            power_mw=116.05 setup_slack_ns=0.016461 hold_slack_ns=0.00499
   SIGNOFF FAIL tsdf_lane (not signed off): 26 passed; failed: rtl, record

Every check of the lane passed on the layout itself: the mutants at 26 of 30 with the new
frames of the range run, and the rtl check with the product bits under ``[[retimed]]``
(293 of 83,928 compare points rest on 20,000 random cycles, not a full proof). The two
failures are the stale pending rows of those items, which are removed since.
``runs/signoff.csv`` is the file that this run's ``--record`` wrote. After the removal,
``--only rtl,record`` passed rtl (7 of 7) and ended ERROR on record, which needs the
figures of a whole run. A whole run after the removal, which would give the verdict, was
not made.

Top and depth partition, partial runs on commit 9112c45
-------------------------------------------------------

``--only slack,clocks,electrical,ir`` on the top of run 43 and ``--only
slack,clocks,electrical`` on u_depth of run 39; their pending rows carry the figures.

.. code-block:: text

   tsdf_top
   OPEN  slack        fail setup/func/SS: -0.076251 ns, bo_ready to u_bo_io.bo_valid$_DFF_P_/D;
                      31 of 39844 endpoints miss
                      fail min_period/func/SS: -0.035742 ns, u_depth/clk
   FAIL  electrical   fail slew/func/SS: 33 pins over; worst rebuffer28282/A 0.5307 ns (at most 0.32)
   FAIL  ir           fail drop/VDD: 22.547 % (at most 2), 158 mV at clkbuf_leaf_323_clk (592.11, 360.45)
                      fail drop/VSS: 7.2127 % (at most 2), 50.5 mV at clkbuf_leaf_323_clk
   PASS  clocks       16 of 16 items passed

.. code-block:: text

   tsdf_depth
   FAIL  slack        fail setup/func/SS: -0.03224 ns (at least 0), g_port[4].u_req.slot_q[0][16]$_DFFE_PP_/QN
                      to g_bank[10].u_bank.ce_q$_DFF_P_/D; 86 of 23105 endpoints miss, by 0.8938 ns in all
                      fail pending/output_setup/func/SS: nothing fails under the pending row (removed since)
   PASS  electrical   13 of 13 items passed
   PASS  clocks

The slew misses are nets from the hub to the port registers in the west strip that cross
u_lane0 or u_lane1 for about 270 um, where no repeater can stand. The drop is the top's
first reading and its cause was not looked for.


Whole runs of ``signoff run signoff/LEVEL.toml -j 3`` or ``-j 4`` on the layouts of runs 22
(partitions) and 28 (top), commit 38d146b. Each took over an hour on the loaded machine.

Lane (run 22's layout)
----------------------

.. code-block:: text

   PASS  placement, size, grid, structure, lvs, equiv, design, crossings, slack (36 of 36),
         corners, macros, coverage, bench, power, ir, routing, exceptions, constrained,
         clocks, sdc, drc, gatesim, parasitics, electrical
   FAIL  rtl          5 of 6 items passed
         fail registers: 42 of 28512 registers' next states differ from the RTL:
         g_pipe[0].u_pipe.u_update.u_mul_obs.p[44], ... and 37 more
   OPEN  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
   ERROR record       runs/signoff.csv has no row for tsdf_lane
   figures: setup_slack_ns=0.016461 hold_slack_ns=0.00499 clock_latency_ns=0.370
            clock_skew_ns=0.0182 port_skew_ns=0.0091 ir_drop_pct=0.246 power_mw=116.05
            drc_violations=0
   SIGNOFF FAIL tsdf_lane (not signed off): 25 passed; failed: rtl, record; open: mutants

The 42 registers are the top bits of the observation product, which only its saturation
compare reads and which synthesis rebuilds; the equivalence check proves the routed
netlist equal to the RTL. They are listed under ``[[retimed]]`` since; the rtl check was
not run again.

Depth partition (run 22's layout)
---------------------------------

.. code-block:: text

   PASS  placement, size, grid, design, lvs, macros, equiv, crossings, rtl, bench,
         routing, coverage, parasitics, electrical, corners, power, gatesim, clocks,
         drc, mutants and the rest
   FAIL  structure    fail unread_input: 38 unread inputs not listed under [[allow]]
   FAIL  slack        fail setup/func/SS: -0.067012 ns, g_port[6].u_req.slot_valid_q[0]
                      to g_bank[11].u_bank.addr_q[1]; 244 of 23105 endpoints miss
                      fail output_setup/func/SS: -0.012087 ns, rs_seq[2]
   FAIL  ir           fail drop/VSS: 5.0186 % (at most 1), 35.1 mV at (222.507, 0)
   ERROR record       runs/signoff.csv has no row for tsdf_depth
   SIGNOFF FAIL tsdf_depth (not signed off): 24 passed; failed: structure, ir, slack, record

Top (run 28's layout), as far as the run had come
-------------------------------------------------

.. code-block:: text

   FAIL  structure    fail unread_input: 10 unread inputs: s_axi_araddr[0], s_axi_araddr[1],
                      s_axi_arprot[0..2] and 5 more
   FAIL  crossings    fail unlisted/func: 20 crossings with no [[crossing]] entry:
                      scan_in[15] (asynchronous) to u_lane3.scan_in[3] (clk)
   FAIL  slack        fail setup/func/SS: -0.035881 ns, bo_ready to u_bo_io.port_word[44]
                      fail output_setup/func/SS: -0.051679 ns, port_word[283] to bo_user[27]
                      fail min_period/func/SS: -0.068645 ns at u_depth/clk
   PASS  constrained, sdc, coverage, gatesim and others reported so far

The run had not ended when this record was written; its verdict is not claimed.
