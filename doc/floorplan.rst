Floorplan
=========

The die of ``tsdf_top`` is a 3:2 rectangle. The four lanes stand in a 2x2 block in the
south, ``u_lane0`` and ``u_lane1`` at R0 on the west and ``u_lane2`` and ``u_lane3``
mirrored (MY) on the east. The hub runs up the vertical axis between the two columns of
lanes. ``u_depth`` spans the north band from the ``u_csr`` corner in the north-west to the
east strip. A strip of top logic runs along the west edge below the ``u_csr`` corner and
another along the whole east edge. Partition sizes and places come from the outline that
``flow/floorplan.py`` derives from the frozen cell areas, with the formulas of the plan
(Cichlid-TSDF plan, section Floorplan). Every figure below is in the generated tables at
the end of this note.

Data flow
---------

The shape follows the path of a block and of its depth reads.

- Blocks enter and leave on the west edge (``bi_*``, ``bo_*``). The output stream's port
  registers stand in the west strip at their pins, and the wires between them and the
  hub cross ``u_lane0`` or ``u_lane1`` on M6. No repeater can stand over a lane, so
  those nets keep three times the least spacing.
- Every link between a lane and the top (load, admission, drain, configuration, depth
  requests and responses) meets the hub. Each lane has all its pins on M4 on the edge
  that faces the hub, and the east pair is mirrored, so all four lanes present the same
  pin order to the hub at the same distance.
- ``u_depth`` keeps its 16 SRAMs in one row along its north edge. Its request and
  response pins sit at the centre of its south edge and its depth load pins on its east
  edge, beside the east strip where the depth stream (``di_*``) enters. Because
  ``u_depth`` stands against the east strip, the centre of its south edge lies about
  65 um east of the hub's axis (Design review, row T4).
- The AXI4-Lite slave sits in the ``u_csr`` corner below its pins on the north edge.
  Clocks, resets and scan enter on the south edge at the foot of the hub.

Keep-out
--------

We leave a keep-out of 40 x 40 um centred at (W/2, H/3) free for a thermal monitor. The
blockage adds a 2 um halo on every side and holds no cells and no routing on M1 to M4,
and the rows that cross it are cut so that no tap or rail lands inside. W/2 is the
hub's axis and H/3 falls in the channel between the two rows of lanes, so the blockage
lies inside the hub with about 2 um of hub left on each side. Top wires on M5 to M7 and
the grid on M5 to M9 pass over it, and the table gives their count per layer.

Height of the die
-----------------

We size the die with the plan's formulas, which stack two lane rows, two 12 um channels
and ``u_depth`` to a height of W / 1.5. Snapping the places to the 2.16 um grid, where
rows and M4 tracks meet, rounds both channels down, so the stack ends a few microns
short of that height. We keep the die at W / 1.5 on the 0.27 um row grid and leave the
residue between ``u_depth`` and the north edge (the north band in the tables), where it
is no channel between partitions. The height can change without moving a partition, the
hub or a channel. Only the keep-out, which follows H/3, and the pins of the west and
east edges, which spread up to the north edge, move with it.

Pins
----

Pins are placed one by one on the tracks of their layer. Where an interface has two
layers, neighbouring pins alternate between them. The pitch in the tables is the span
of the group divided by the number of gaps between its pins, and "closest" is the
smallest of those gaps. The partition tables are in the partition's own coordinates at
R0, so the east edge in the lane table faces west in ``u_lane2`` and ``u_lane3``.

Regenerating the tables
-----------------------

The tables are written by ``make floorplan-record`` from the final DEFs of the three
levels, the outline in ``build/flow/floorplan.json``, the grid in
``flow/tsdf_top/grid.tcl`` and the bump points in ``signoff/tsdf_top.power.toml``.
``FLOORPLAN_RUN`` names the run that built the DEFs. The target stops with an error
when a file is missing or cannot be read, or when the DEFs and the outline disagree, and
the tables are then left as they were.

.. include:: floorplan_tables.rst
