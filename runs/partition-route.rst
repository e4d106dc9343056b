Partition routing and first sign-off
====================================

The partition was routed on M2 to M5 after its tree, filled and streamed to GDS, and its views were
written again from the routed layout, one corner in each session, for the top. The sign-off command
then ran its slack, electrical and clocks checks on the routed partition.

First routed partition
----------------------

Global routing left 4 tracks over the adjusted capacity on 4 gcell edges, all with free tracks, and
detailed routing ended with no violation. Sign-off failed on two counts:

::

  fail port_buffers: 6 ports meet logic with no buffer or pad between: core_clk, rx_clk, scan_clk,
       scan_in[0], scan_in[1] and 1 more
  fail output_setup/func/SS: -0.004167 ns, u_eb_store.wr_ptr_gray[0]$_DFFE_PP_/QN to eb_wr_ptr_gray[0]
  fail hold/shift/SS: -0.081674 ns, scan_in[0] to u_eb_store.g_entry[6].stored[15]$_DFF_P_/SI;
       3 of 3874 endpoints miss

The clock ports fed the root muxes directly, and the stock port buffering passes by scan_in, which
the functional constraints hold at 0. For the same reason the flow never timed scan_in against the
first cell of each chain, whose clock arrives about 300 ps after the pin. The pointer bit needs 108 ps
from its register to the pin (the scan cell's inverted output, an inverter and the port buffer) and
was held to 100 ps.

Fix
---

After the tree every input port that meets logic gets a buffer, a second session repairs hold with the
shift constraints and writes the tree stage again, and the constraints now allow 120 ps from the
pointer register to the pin.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed partition
     - after the fix
   * - global route overflow (tracks)
     - 4
     - 3
   * - router violations
     - 0
     - 0
   * - worst setup, flow, slow (ps)
     - -4.5
     - +4.0
   * - sign-off setup func SS (ns)
     - -0.0042
     - +0.0095
   * - sign-off hold func FF (ns)
     - +0.0106
     - +0.0088
   * - sign-off hold shift SS (ns)
     - -0.0817
     - +0.0375
   * - sign-off clock skew (ns)
     - 0.083
     - 0.075
   * - sign-off rx_clk mean arrival SS (ns)
     - 0.272
     - 0.305
   * - sign-off port buffers
     - 6 ports bare
     - none bare
   * - cells (no fill or taps)
     - not recorded
     - 18,336
   * - hold buffers (tree, shift, global route)
     - 837, none, not recorded
     - 886, 63, 273

After the fix the three checks pass (slack 30 of 30 items, electrical 13 of 13, clocks 16 of 16),
with 75 ps of clock skew, 56 ps of port skew and 26 ps of clock slew.

What was not checked: the equivalence of the routed netlist, DRC and LVS of the GDS, IR drop and the
other sign-off checks were not run in this record.
