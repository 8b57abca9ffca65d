Pin placement
=============

The pin scripts first gave the pin placer one region for each group of pins
(``set_io_pin_constraint -region``) and let it place them. On the top (run 3) it stopped:

.. code-block:: text

   [ERROR PPL-0076] Constraint with 24 pins on region 264.52um-285.52um on the BOTTOM
   edge does not have available slots.

The region holds 437 slots on M5 alone. The stop needs both long west-edge groups:
the bottom groups placed alone, and beside either west group alone. A later lane outline
stopped the same way on its ``rq_`` group (52 pins in 15.6 um of the east edge), with
an outline that had placed the run before. The fault thus follows the outline, not the
number of pins, and could not be worked around by sizes.

Fix: every pin of every level is placed by the flow's own ``edge_pins`` procedure
(``flow/util.tcl``), one ``place_pin`` a pin, group after group along its edge, on the
tracks of its layer. Neighbouring pins alternate between two layers where two are given
(M4 and M6 on the top's west and east edges, M5 and M7 on its north edge). The pin
placer no longer runs, so the stock step that places pins is skipped and the order of
the pins is the one that the scripts state. All three levels placed their pins in under
0.4 s; the floorplan check finds every pin on its edge, layer and stretch.

Not checked: the order within a group is by name, not by the placement of the cells
behind the pins.
