Hold repair cells of the routed top
===================================

``flow/reports/hold_cells.py`` was run on the routed top of commit ``f800968`` (the layouts of the
clean ``make signoff`` run, read from a copy of that build). It finds 8,483 hold repair cells: 8,455
that the repair named ``hold*``, 10 ``scan_entry_delay*`` cells of the shift session, and 18 port
buffers and rebuffers that repair resized to delay cells. The cells form 5,647 trees, each behind one
driver, and reach 5,663 endpoints.

Method
------

The script reads ``6_final.odb`` with its extracted parasitics in the router's timer, in four
sessions: the functional and shift constraints, each at the slow and fast corners. It walks every
tree from its head, takes the worst hold path through the head to each endpoint behind it, and
subtracts the delay from the head's input to where the path leaves the tree. That gives the endpoint's
slack without its cells, and the tightest session over both modes and corners sets how much delay
the endpoint needs against the 15 ps ``HOLD_SLACK_MARGIN``. Each cell is counted once, in the class of
the tightest endpoint behind it. The stage that placed a cell is found by looking its name up in
``4_1_cts.odb`` (the tree stage), ``4_cts.odb`` (the shift session) and ``5_1_grt.odb``.

Results
-------

.. list-table:: Hold repair cells by the class of their tightest endpoint
   :header-rows: 1

   * - class
     - cells
     - endpoints
     - placed at the tree stage
     - at global route
     - not needed on the extracted wires
   * - register SI, functional and shift
     - 3,403
     - 2,821
     - 1,465
     - 1,938
     - 1,689
   * - SRAM input (``wd_in`` 3,225, ``addr_in`` 25, ``we_in`` 8, ``ce_in`` 4)
     - 3,262
     - 1,938
     - 1,827
     - 1,435
     - 1,563
   * - register D from ``egress_data`` ports
     - 1,597
     - 753
     - 1,384
     - 213
     - 81
   * - register D from registers
     - 211
     - 147
     - 146
     - 65
     - 112
   * - shift mode only (``scan_entry_delay``)
     - 10
     - 4
     - 0
     - 0
     - 1
   * - partition inputs, output ports, clock gate enables
     - 0
     - 0
     - 0
     - 0
     - 0

The last column counts cells in front of endpoints that would meet the 15 ps margin at every corner
and in both modes without them. The repairs placed them against estimated wires, and at global route
the repair also kept adding cells to endpoints with positive slack until each reached the margin. By
its log, 178 endpoints missed hold when it started, the total hold slack reached zero at 1,519
buffers, and 2,146 more took the worst slack from 9.3 to 21.7 ps.

The report gives the clock arrivals behind each pin group at the fast corner in the functional mode:

::

  class               pin group                                  cells  ends   skew  window  chain   bare   setup
  SRAM input          wd_in                                       3225  1906   -5.8    50.1   31.6  -34.2    76.3
  register D, port    egress_data to u_egress.g_slice[].spare_word 870   442   11.9    44.0   63.1  -62.7   100.0
  register SI         u_rxbuf.g_slice[].g_backing[].u_entry.q[]    822   654  -16.2   -11.9   17.7  -26.0   626.9
  register D, port    egress_data to u_egress.g_slice[].head_word  720   305   11.1    46.1   52.7  -50.0    63.2
  register SI         u_rxbuf.g_slice[].u_head.q[]                 496   416  -12.3   -19.1   15.0  -22.7   611.5

The skew is the capture clock arrival less the launch arrival (median, ps), and the window is the
required time less the launch arrival, so it adds the hold check, the 8 ps uncertainty and the
reconvergence credit. Bare is the least slack without the cells and setup the least setup slack of
the same endpoints at the slow corner.

The classes have three different causes:

* The SRAM inputs see no adverse skew. Their clocks are hung at the mean of their own registers and
  come 6 ps early on the median, but the SRAM model's hold check is 50 ps at the fast corner, which
  no register-to-SRAM path covers without delay.
* The ``egress_data`` inputs count their 0 ps minimum delay from the mean arrival, while the egress
  bank registers sit behind their bank gates about 11 ps later. The path holds only a port buffer, so
  each bit needs 50 to 60 ps of delay cells.
* The scan hops (``Q`` to the next cell's ``SI``) already have favourable skew (capture 15 ps ahead of
  launch) and need only a few ps beyond the register's clock-to-output delay to meet the margin. They
  are timed in the functional mode as well, because a scan cell keeps its ``SI`` check whatever
  ``scan_en`` holds, and in the shift mode the same trees carry ``scan_clk``.

No cell sits in front of a partition input pin. The partitions' ``core_clk`` pins are driven about
90 ps ahead of the top's registers at the fast corner, and the published hold check at the pins (67 ps at the fast
corner) leaves the top's paths into them over 100 ps of hold slack (101 ps at ``u_slice_0/eb_rd_addr[0]``).
Driving the partitions' pins earlier or later therefore removes no hold cells at the top.

Recommended change
------------------

The clock-tree change that removes most cells is to hang each SRAM clock 20 ps ahead of the mean of
its registers instead of at the mean. The report estimates, from each endpoint's slack without its
cells, that 3,147 of the 3,262 SRAM-input cells would go (2,873 at 10 ps, 3,245 at 30 ps). That is
37% of the top's hold cells. The cost falls on the SRAM paths alone. The figures for the SRAM
outputs come from one more timer session on the same layout, outside the script:

.. list-table:: Cost of hanging the SRAM clocks 20 ps earlier
   :header-rows: 1

   * - path
     - now (ps)
     - after (ps, estimated)
   * - setup into SRAM inputs, slow corner
     - +76.3
     - +56.3
   * - setup from SRAM outputs, slow corner
     - +47.7
     - +67.7
   * - hold from SRAM outputs, fast corner
     - +171.4
     - +151.4

The top's worst setup paths, the read decision into ``eb_rd_addr`` at +5.9 ps, start and end at
registers and partition pins and are not touched. The change is one offset in the SRAM target of the
clock repair script.

Lowering ``HOLD_SLACK_MARGIN`` would free more (about 6,940 cells at 5 ps, including 3,317 of the scan
hops that no clock change reaches) and costs no setup, but it leaves 5 ps against the change from
estimated to extracted wires. Pulling the egress bank registers 20 ps earlier would free about 890 of
the 1,597 egress-port cells but moves the bank gates' clock pins with them, and the enable paths into
those gates are among the top's tightest setup paths. The scan hops would mainly need chains ordered
along the clock tree, which is a stitching change and not a clock-tree one.

The change made
---------------

The SRAM clocks now lead their registers by 20 ps (``XDB_SRAM_CLOCK_LEAD`` in the top's settings),
since the setup it costs stays on paths with over 50 ps to spare. On the recorded layouts of the
second release (record "Clock closure of the second release") the report gives:

.. list-table::
   :header-rows: 1

   * - class
     - cells, ``f800968``
     - cells, recorded layouts
   * - register SI
     - 3,403
     - 3,686
   * - SRAM input
     - 3,262
     - 1,939
   * - register D from ports
     - 1,597
     - 1,361
   * - register D from registers
     - 211
     - 670
   * - output port
     - 0
     - 443
   * - shift mode only, partition inputs, clock-gate enables
     - 10
     - 22
   * - together
     - 8,483
     - 8,121

The SRAM inputs took 1,323 cells fewer, about 42% of the estimate of 3,147, and the setup into the
write data pins is +75.8 ps at SS. The rest of the estimate went to the other classes, which moved
with the new clock structure: the ring inputs and the outputs now get hold repair in the shift
session (355 cells on ``phy_tx_data``), and the register-to-register paths took 459 cells more at
global routing. The top has 38,203 placed cells against 41,323. The other levers above stay for a
later area and power recovery.

Not done
--------

The estimates take each endpoint's slack without its cells and do not rebuild the tree, so the
driver's new load and the repair's own overshoot are left out. The partition's own 1,315 hold cells were not traced. The report reads
only the top, with the partitions as their timing views.

The report takes 4 s. With ``--case tests/cases/hold_cells_cut.tcl``, which disables the kit's delay
cells in timing, it fails with exit code 2 on 6,479 endpoints that have no hold check left in any
session.
