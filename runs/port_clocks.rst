Port register clocks and port buffers
=====================================

Two items of sign-off's clock and electrical checks failed on run 69 that no change of
the RTL had caused (``runs/signoff.rst``, run 69):

- Port skew. Sign-off holds the clock arrival of every register on a port path within
  5% of the period (37.0 ps for ``clk``) of the mean over all the clock's registers, each
  taken midway between its early and late arrival. u_depth's load-link registers
  (``dl_credit``, ``dl_sof_q`` and three ``dl_data_q`` bits) read 38.7 ps early, the top's
  east-strip depth registers (16 of ``u_di_io.port_data``) 46.9 ps early.
- Port buffers. ``s_axi_awvalid`` met an AND gate of u_csr's write decode with no buffer
  between.

Cause of the skew
-----------------

The tree builder keeps all sinks of a clock within its own 30 ps skew bound around the
tree's own target, not around the mean of all registers, and the routed clock does not
end where the tree's estimate puts it. On run 69's u_depth after the tree, with the
placement estimate, no port register stood more than 12 ps from the port registers' mean
and the load-link registers were not among the earliest. Measured the way sign-off
measures (a session of the flow on each final database with its SPEF, against the mean
of every ``clk`` register, SRAMs and partitions aside), the load-link registers were
36.5 ps early once routed, and the top's east strip 48.3 ps early. These came within
2.2 ps of sign-off's figures (38.7 and 46.9 ps).

Mend: ``flow/port_clock.tcl`` finds the port registers as the registers on paths from
input ports or to output ports (clocks, resets and scan ports aside), measures them
against the mean on the routed extraction in the ECO's setup passes, and gives those
more than 25 ps early a buffer in front of their clock pins, one buffer for each clock
net. A pass that leaves as many early registers is taken back.

Cause of the missing port buffer
--------------------------------

The stock placement inserts a buffer at every input port, and the placement's timing
repair may then rebuild the logic behind it. In run 69 it merged ``s_axi_awvalid``'s
buffer into the AND gate (``remap16390``) of the write decode; the databases before that
repair still had the buffer. Mend: ``flow/tsdf_top/port_buffers.tcl`` runs after that
repair and gives every input port whose net reaches anything but one buffer (``BUF`` or
the hold buffers ``HB``) a kept buffer at its pin. On run 69's database it added one, for
``s_axi_awvalid``; on run 71's, whose repair had merged ``bo_ready``'s buffer instead, it
added one for ``bo_ready``.

Run 71
------

.. list-table::
   :header-rows: 1

   * - figure
     - u_depth
     - top
   * - port registers (``clk``)
     - 713
     - 776
   * - early by over 25 ps before the ECO
     - 3
     - 131
   * - delay buffers added
     - 1
     - 15
   * - worst distance from the mean, flow, after
     - 22.9 ps
     - 20.3 ps
   * - port skew, sign-off ``--only slack,clocks,electrical``
     - 26.1 ps (38.7 ps on run 69)
     - 15.4 ps (46.9 ps on run 69)
   * - input ports that meet logic with no buffer, same run
     - none
     - none (``s_axi_awvalid`` on run 69)

The top's flow setup went from -9.0 ps (run 69) to +6.4 ps, and sign-off's from -8.5 ps
to +5.5 ps: the ``bo_ready`` paths to the output stream's control registers, missed on
runs 59 to 69, now meet. The top's layout differs in more than these buffers (its
placement follows u_depth's new abstract), so the gain is not the buffers' alone.
