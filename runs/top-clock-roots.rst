Top clock roots and shift-mode hold
===================================

The top was built several times while its clock roots were changed. The table below compares the
flow as it was with the final flow, which was built from an empty folder on the committed RTL with
the egress bank fix, through global routing, and then routed past the setup stop for its router
figures and picture.

Shift-mode hold
---------------

The 754 ends that the shift repair found on the earlier top were not chain hops. Timed before the
shift repair at zero margin (the repair counts 15 ps more), with the functional inputs left to the
functional repair, they were:

.. list-table::
   :header-rows: 1

   * - ends
     - from, to
     - worst slack (ps)
   * - 576
     - partition phy_tx_data outputs to the phy_tx_data ports
     - -119.5
   * - 150
     - u_slice_k/ring_out_* to u_slice_k+1/ring_in_*
     - -118.8
   * - 12
     - the top's ring node to the ring_out ports
     - -29.5
   * - 4
     - scan_in ports to the first cells of the top's chains
     - -221.7
   * - 4
     - scan_in ports to the partitions' scan_in pins
     - -47.2
   * - 2
     - a partition's scan_out to its port, and one clock gate enable
     - -33.6

The functional constraints hold scan_clk at 0, so the tree builder never built it. One BUFx4 port
buffer drove both root muxes and the four partitions' scan_clk pins across the die, and its net had
300 to 670 ps of slew. The root muxes then passed scan_clk late:

::

  port_buffer13177/Y (BUFx4_ASAP7_75t_R)   slew 315.7   63.5
  _25120_/Y (OA222x2_ASAP7_75t_L)                    217.8  281.3   core mux
  _25121_/Y (OA222x2_ASAP7_75t_L)                    373.9  444.7   ring mux

The top's registers therefore shifted about 300 ps after their functional insertion, while the
partitions, whose views now carry scan_clk arcs, shifted from their own scan_clk pins at 250 to
310 ps. Every output and every path between partitions saw that gap.

The shift session now strengthens the port buffer, puts a buffer beside each root mux and drives the
partitions' scan_clk pins over a repeated branch, aimed at the arrival on each partition's core_clk
pin. The first cell of a chain on a late tree (the ring tree, or behind a bank gate) still sees
scan_in change up to 110 ps early, because the tester drives scan_in against the mean arrival. The
repair strung 530 buffers for one such end, so those scan inputs get delay cells at the pin, and the
rest is repaired only where it misses. The partitions' functional clock pins are now held still in
the shift constraints, since each partition's root muxes select its scan_clk pin in test mode.

Core clock insertion
--------------------

The tree builder drove the partitions' core_clk pins itself. On the first build of this series it
put them at 296 ps, so with the partition's published insertion of 232 to 253 ps both levels ended
at 528 to 582 ps, but on the earlier builds the top's own registers came out anywhere between 550
and 663 ps, depending on where the root gates and bank gates were placed.

The root mux and the two root gates are now placed beside the core_clk pin before the tree is built,
and the partitions' core_clk pins are taken off the tree. After the build the tree is padded behind
the root mux to a mean of 545 ps, and the four partition pins are driven from the root mux over a
repeated branch, earlier than that mean by the insertion that the partition's view publishes. The
partition pins ended within 5 ps of their target:

::

  clock repair: core_clk mean arrival 535.9 ps after 3 delay buffers, aim 545 ps
  clock repair: u_slice_0/core_clk slow: arrival 296.2 ps after 0 delay buffers, target 293.0 ps
  clock repair: clock core_clk slow: 4754 registers, insertion 538.6 to 562.3 ps, mean 548.2 ps
  clock repair: core_clk slow over both levels: 521.0 to 562.3 ps, skew 41.3 ps

Results
-------

The figures are at the slow corner unless noted. The last column is the committed RTL with the egress
bank fix; the others are earlier RTL, so their setup figures differ for that reason as well.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier top, flow as it was
     - flow as it was, egress fix in progress
     - final flow, committed RTL
   * - shift hold buffers at the top
     - 6,773
     - 3,608
     - 7 (all at chain inputs)
   * - shift hold buffers in the partition
     - 63
     - 38
     - 16
   * - core_clk at the top's registers (ps)
     - 611 to 644
     - 550 to 582
     - 539 to 562
   * - core_clk at the partitions' registers (ps)
     - not measured
     - 527 to 551
     - 521 to 545
   * - core_clk skew over both levels (ps)
     - not measured
     - 54
     - 41
   * - core_clk at the top's registers, fast corner (ps)
     - 330 to 353
     - 298 to 330
     - 291 to 312
   * - ring_clk at the top's registers (ps)
     - 737 to 740
     - 753 to 758
     - 756 to 765
   * - hold buffers after the tree, functional
     - 6,314
     - not recorded
     - 4,402
   * - worst setup at global route (ps)
     - -105.6 (routed)
     - -56.8
     - -41.2
   * - worst hold at global route (ps)
     - +24.8 (routed)
     - +23.0
     - +18.5

The final build stopped at global routing on its setup limit, with 0 tracks of overflow and
-214.8 ps of total setup slack. All five worst ends run from the pointer synchronizers in u_align into
eb_rd_* of u_slice_3 and u_slice_0, which arrive about 40 ps after the 400 ps that the top may use.
Routed past the stop, the top had no router violation, -21.5 ps of setup (-78.0 ps in total over six
ends) and +4.2 ps of hold in the flow's final report, and 40,197 cells in 5,042 um2 without fill, taps
and macros.

The sign-off command then ran its slack and clocks checks on the routed top, on extracted wires and
the partitions' views. Clocks passed: core_clk reaches the top's registers at a mean of 511 ps at SS
(279 ps at FF), the port registers lie within 10 ps of that mean, clock slew is 25.9 ps at most, and
the command's skew figure is 72 ps. Slack failed:

::

  fail setup/func/SS: -0.022465 ns, u_align.g_module[0].u_pointer_sync.sync_out[3]$_DFF_P_/QN
       to u_slice_3/eb_rd_addr[3]; 4 of 12730 endpoints miss
  fail hold/shift/SS: -0.1378 ns, phy_rx_data_3[33] to u_slice_3/phy_rx_data[33];
       576 of 7754 endpoints miss

Functional hold passed at every corner (+9.3 ps at FF). The shift misses are the 576 PHY inputs,
which the shift session leaves to the functional repair on purpose and which the shift constraints
time against the mean arrival of scan_clk, about 330 + 300 ps ahead of the partitions' capture
registers. Whether the tester holds these inputs while it shifts is a question for the constraints.

.. figure:: ../doc/images/alvar_xdb_routed_west.png

   The west third of the routed top, drawn without signal wires so that the cells and clock wires
   show. The whole die is in alvar_xdb_routed.png beside it.

Not checked
-----------

The insertion was measured on one placement of the final flow only, so its spread over placements
is not known. The placement estimate that the aim is judged by reads 548 ps where the extracted
wires give 511 ps, so the mean sits about 90 ps below the 600 ps that the plan holds it near, and
the aim could rise by some 35 ps. The partition pins' share of the padding moves with the aim, and the partitions ended
about 14 ps earlier than the top's mean, which costs the eb_rd_* paths into them that much setup.
Flat timing across the hierarchy was not run.
