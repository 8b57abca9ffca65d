Stale steps under parallel make
===============================

With ``make -j2`` for two partitions side by side, the top's placement (run 4) stopped
at its repair step:

.. code-block:: text

   [ERROR ORD-0007] .../tsdf_top/base/3_5_place_dp.odb does not exist.

The stock flow's sub-make inherits the project's job slots and ran
``do-3_6_place_repair_timing`` beside ``do-place``, so the repair started before the
database that it reads was written. On the partitions the same race had read the
database of the run before, which still lay in the results folder, without an error.
Run 4's ``tsdf_depth`` figure (-29.0 ps) came from such a stale database; the same RTL
placed in order gives -49.8 ps.

Fix: the stock flow is called with ``-j1``, each step of the placement stage is a call
of its own, and a stage first removes the results of its own and later steps. Runs 5
and 6 repeated exactly, figure for figure, which they had not done before.
