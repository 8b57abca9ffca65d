Port budgets from the register that sign-off counts from
========================================================

Runs 57 and 58, on main. Run 57 is every level from its ECO on, with the top from its
floorplan, since u_depth's abstract changed; run 58 is u_depth alone from its
floorplan, with a change that was not taken.

What sign-off found
-------------------

On run 56, the top's sign-off read -16.3 ps of setup from ``di_data`` to the port
registers ``u_di_io.port_data`` in the east strip, where the flow's routed report read
+8.1 ps. The input budget of the depth stream (400 ps) counts from the register whose
clock arrives nearest the mean arrival of all registers, and that register is chosen
when the constraints are read (``at_mean_arrival`` in the constraints; the
specification's timing section counts port budgets from the mean clock arrival).

- Sign-off reads its parasitics first and then the constraints, so it counts from
  ``u_bo_io.entry[7][166]``, whose clock arrives at 608.7 ps (late) in its extraction.
- The flow's ECO and its timing sessions read the constraints first, on a timing
  without wires, and counted from another register, whose clock arrives at 568.4 ps as
  routed: 27 ps before the mean (595.2 ps for sign-off's register in the flow's own
  extraction). Setup from the inputs read that much better, hold that much worse.
- The ECO of run 56 therefore read hold at 1.2 ps and put one more hold buffer on each
  of those inputs (``hold52974`` on ``di_data[126]``), on top of six from the tree's
  repair. At the fast corner the same input then kept 40.8 ps more hold than it needs
  once timed from the mean.

The change: ``flow/session.tcl`` and ``flow/eco.tcl`` read the constraints after the
parasitics. The ECO also repairs slew limits where it finds them missed, and a repair
that leaves more slew misses is taken back; hold that stood above the ECO's 5 ps margin
may fall as far as the margin, where before any loss of hold took the repair back.

Run 57
------

- ``tsdf_lane``: the ECO reads +12.2 ps and 5.8 ps of hold and repairs nothing, as in
  run 22. The final DEF is the same file as run 22's; the GDS differs only in its time
  stamps, and the build keeps the stream that the lane's whole sign-off run judged.
- ``u_depth``: the ECO goes from -46.9 ps and 0.1 ps of hold to -36.0 ps and 6.4 ps
  (run 39: -47.6 and 3.7 to -35.5 and 10.5). Sign-off's ``--only slack`` reads -29.7 ps,
  102 of 23,105 endpoints (run 39: -32.2 ps, 86), all grant and request-slot registers
  to the bank enable and address registers at the far end of the bank row. The flow's
  routed report reads -42.5 ps (TNS -4.17 ns): with the SS corner alone, it counts the
  return stream's outputs from a register that reads 13 ps worse there than sign-off's
  does; sign-off has no output among its worst ends. Not followed further.
- ``tsdf_top``, rebuilt from its floorplan: the ECO reads -7.4 ps and 8.7 ps of hold and
  no slew miss, and repairs setup to 0.0 ps. The flow's report reads -3.9 ps (TNS
  -42.1 ps) at the same port registers, counting from the SS corner's register alone.
  Sign-off's ``--only slack,electrical`` on run 57 reads setup +0.8 ps, hold +6.4 ps,
  and no slew, load or fanout miss at any corner of either mode; the two slew pins of
  run 56 are gone. The only timing miss left is u_depth's own pulse width at the top
  (-36.2 ps), which its timing view carries. Global route ends with 833 tracks over
  capacity on 780 edges (run 56: 375 on 330); detailed routing leaves no marker.

Run 58: a setup margin for u_depth (not taken)
------------------------------------------------

u_depth's worst paths read -0.1 ps after the tree and -46.9 ps routed. Run 58 gave its
repairs from the tree on a 40 ps setup margin. The repair after the tree could not reach
it (-33.6 ps, 73.6 ps short of the margin, against -0.1 ps without), and the routed
database read -53.6 ps before the ECO and -54.0 ps after: 18 ps worse than run 57, though
with less TNS (-1.58 ns against -4.17 ns), and with 41.6% SLVT cells, over the 35% limit. The
paths are 26 cells of request, grant and enable logic; the loss after the tree is the
crossbar's wires round the crowded centre (4,127 tracks over capacity on 4,103 edges).

Two trials in a scratch folder, not runs of the flow, on run 57's routed u_depth: the
place-and-route tool's own repair on the routed database reached -30.4 ps, and -28.9 ps
with a higher price on period; a routed round of useful skew gained setup (-39.7 ps) and
lost hold (-13.8 ps), and was undone. Neither closes u_depth; neither is in the flow.
