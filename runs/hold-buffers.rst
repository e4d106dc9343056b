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

Hold repair cells of the routed partition
-----------------------------------------

You run the same report on the partition with ``--level xdb_slice``. It was run on the layouts that
``make gds`` built from commit ``149bffb``. The partition's final files were written at 08:36 UTC on
2026-12-21. The top of the same build gives exactly the 8,121 cells and class counts of the recorded
layouts above. The partition is timed with its own constraints and a 15 ps ``HOLD_SLACK_MARGIN``.
Its ports are named by interface: PHY receive data (``phy_rx_data`` on ``rx_clk``), the top
(``tx_slice_*`` and ``eb_*`` inputs on ``core_clk``) and the ring (``ring_in_*``). The report finds
1,238 hold repair cells in 1,139 trees: 1,216 that the repair named ``hold*``, 6
``scan_entry_delay*`` cells and 16 port buffers that the repair resized to delay cells.

.. list-table:: Hold repair cells of the partition by the class of their tightest endpoint
   :header-rows: 1

   * - class
     - cells
     - endpoints
     - placed at the tree stage
     - in the shift session
     - at global route
     - not needed on the extracted wires
   * - register SI, functional and shift
     - 879
     - 875
     - 781
     - 0
     - 98
     - 10
   * - register D from ``phy_rx_data`` ports
     - 194
     - 109
     - 0
     - 0
     - 194
     - 194
   * - register D from top ports (``tx_slice_data`` 122, ``tx_slice_slot`` 4, ``tx_slice_mode`` 2,
       ``eb_*`` 4)
     - 132
     - 125
     - 129
     - 0
     - 3
     - 4
   * - register D from ring ports (``ring_in_data`` 17, ``ring_in_addr`` 4)
     - 21
     - 21
     - 17
     - 0
     - 4
     - 0
   * - register D from registers
     - 6
     - 6
     - 6
     - 0
     - 0
     - 2
   * - shift mode only (``scan_entry_delay``)
     - 6
     - 3
     - 0
     - 6
     - 0
     - 0
   * - output ports, clock gate enables
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - together
     - 1,238
     - 1,139
     - 933
     - 6
     - 299
     - 210

The report gives these pin groups:

::

  class                   pin group                                         cells  ends   skew  window  chain   bare   setup
  register SI             u_eb_store.g_entry[].stored[]                       762   760  -24.4    -9.5   16.8   -5.5   755.9
  register D, PHY input   phy_rx_data to u_capture.g_pair[].u_bank.q[]        194   109 -184.0  -156.9   33.3   26.1   754.4
  register D, top input   tx_slice_data to u_tx_path.g_input[].u_bank.q[]     122   115    9.9    35.1   37.9  -19.0   302.0
  register D, ring input  ring_in_data to u_regs.g_override[].u_bank.q[]       17    17   18.1    44.6   25.8  -17.9  2170.9
  register SI             u_deskew.g_pair[].u_deskewed.q[]                     16    15  -20.8    -9.2   16.2   -1.0   758.5
  register SI             u_regs.u_rx_shadow.q[]                               16    16  -21.0    -8.4   17.1   -4.2  4769.9
  register SI             u_deskew.g_pair[].u_delay2.q[]                       13    13  -21.0    -4.8   15.8    2.0   768.6
  register SI             u_deskew.g_pair[].u_delay1.q[]                       13    12  -24.4    -7.5   16.9   -1.2   758.7
  register SI             u_deskew.g_lane[].u_state.q[]                        13    13  -20.2   -10.3   16.4    0.6   763.0

The partition has no SRAMs, so the scan hops take 71% of its cells against 45% at the top. Most of
them (762) sit on the hops through the elastic buffer entries, ``u_eb_store.g_entry[].stored[]``. The
cause is the one seen at the top. A hop from ``QN`` to the next cell's ``SI`` has only the register's
clock-to-output delay against the hold check, the uncertainty and the margin. The median hop keeps
9.6 ps without its cell, so most of these cells (one ``HB1xp67``, or one ``BUFx2`` at global route)
serve the 15 ps margin and not a hold violation. With a margin 10 ps lower, 865 of the 879 cells
would go.

The 194 cells on ``phy_rx_data`` are a class that the top does not have. Every one was placed at
global route and none is needed on the extracted wires, where the tightest of these paths keeps
26.1 ps without its cells. Their tightest corner is the slow one, where the capture registers see
``rx_clk`` shortly before the PHY data changes at 350 ps. By its log (``5_1_grt.log``), the
global-route repair found 214 endpoints below the margin, started from a worst hold slack of 6.5 ps
at ``u_capture.g_pair[5].u_bank.q[6]`` and inserted 299 buffers.

One more timer session, outside the script, puts ``rx_clk`` at that register at 359.2 ps at SS with
the global-route estimates in ``5_1_grt.odb``, and at 338.7 ps with the extracted parasitics of
``6_final.odb``. The data path is the same in both (about 380.7 ps without the cells). The estimate
thus puts the capture clock 20.5 ps late, which made the repair buffer paths that meet the margin on
the routed wires.

The top inputs need real delay, as ``egress_data`` does at the top. Their 0 ps minimum input delay
counts from the mean ``core_clk`` arrival, and the ``u_tx_path`` input banks sit behind their bank
gates about 10 ps later. With only a port buffer on the path, the tightest endpoint misses hold by
19 ps without its cells and the margin by 34 ps. An earlier capture clock by 20 ps would free about 101 of the 122 ``tx_slice_data`` cells. The ring
inputs behave the same way at 18 ps of skew. No output port and no clock gate enable has a hold
cell in the partition, while the top's outputs took 443 cells, 355 of them in the shift session.

Recovery for release 1.1
------------------------

Release 1.0.1 (``make signoff`` at ``149bffb``, the layouts of release 1.0) carried 1,238 hold repair
cells in each partition and 8,121 at the top, as ``make hold-report`` counts them with the ECO
stage's margins of 9 and 8 ps as the bar for a spare cell. Release 1.1 carries 157 and 2,919. The
figures below are from the same script on both builds. The after column is the build that
``make signoff`` of release 1.1 made (record "Release 1.1").

.. list-table:: Hold repair cells by class, release 1.0.1 and release 1.1
   :header-rows: 1

   * - level
     - class
     - 1.0.1
     - 1.1
   * - partition
     - register ``SI`` (scan hops)
     - 879
     - 2
   * - partition
     - register ``D`` from the PHY inputs
     - 194
     - 0
   * - partition
     - register ``D`` from the top's inputs
     - 132
     - 131
   * - partition
     - register ``D`` from the ring inputs
     - 21
     - 19
   * - partition
     - register ``D`` from registers, shift mode only
     - 12
     - 5
   * - partition
     - together
     - 1,238
     - 157
   * - top
     - register ``SI`` (scan hops)
     - 3,686
     - 40
   * - top
     - SRAM inputs
     - 1,939
     - 1,312
   * - top
     - register ``D`` from ports (``egress_data``)
     - 1,361
     - 1,228
   * - top
     - register ``D`` from registers
     - 670
     - 84
   * - top
     - output ports
     - 443
     - 245
   * - top
     - partition inputs, clock-gate enables, shift mode only
     - 22
     - 10
   * - top
     - together
     - 8,121
     - 2,919

Four changes removed them, each at the cause that the first part of this record found.

Scan hops. The chains were stitched by place at global placement, before the tree existed, so
consecutive cells often hung on different leaf nets. ``flow/scan_order.tcl`` now stitches each chain
again once the tree is built. Every chain keeps its cells, length, ports and last cell, and the rest
follow the tree: the cells of one leaf net together, nearest first, the leaf nets in the order of their
drivers from the root. On the partition of ``149bffb`` this put 3,539 of 3,753 hops on a shared leaf
net, against 1,432 before. The scan hops went from 879 to 2 cells in the partition and from 3,686 to
40 at the top, and ``make scan-check`` passes at both levels with the chain lengths unchanged.

Margins. The tree stage repairs against the placement estimate. ``make hold-estimate`` (new) times
every endpoint under that estimate, under the global-route estimate and on the extracted wires of the
routed layouts of release 1.0.1. For the endpoints within 30 ps of a miss, the estimate shows this
much more slack than the extracted wires at FF:

.. list-table:: Optimism of the flow's wire estimates against extraction, FF, ps
   :header-rows: 1

   * - level
     - mode
     - estimate
     - endpoints
     - median
     - 95th percentile
     - 99th percentile
   * - partition
     - func
     - placement
     - 3,196
     - -0.09
     - 3.46
     - 7.62
   * - partition
     - func
     - global route
     - 3,183
     - -0.08
     - 2.59
     - 4.41
   * - partition
     - shift
     - placement
     - 2,979
     - -0.22
     - 2.02
     - 3.37
   * - top
     - func
     - placement
     - 1,761
     - 0.04
     - 5.13
     - 11.66
   * - top
     - func
     - global route
     - 2,152
     - -0.27
     - 5.14
     - 11.00
   * - top
     - shift
     - placement
     - 1,817
     - 0.05
     - 4.52
     - 9.52

The tree stage now repairs to the 5 ps that sign-off must keep plus the 95th percentile: 9 ps in the
partition and 10 ps at the top, where 15 ps stood. The timing ECO stage repairs what is left on the
extracted wires. Before relying on it, its own timer was compared with sign-off's. On the layouts of
release 1.0.1 it read the partition's functional hold at FF 3.4 ps more kindly than sign-off (+12.5
against +9.1 ps) and the top's 0.9 ps less kindly (+13.6 against +14.5 ps). On a trial build it read
the top's 2.2 ps more kindly (+6.3 against +4.1 ps, at an SRAM input). Its hold margins are
therefore 9 ps in the partition and 8 ps at the top, and 12 ps for the top's shift mode, whose ports
the flat timing counts from the mean over both levels, 5 to 8 ps before the top's own.

The router's hold repair. Its log shows it going on after every endpoint had met its margin, with the
worst slack above the margin and the total at zero for a dozen more passes while the buffers
climbed: 774 buffers in the shift session for one endpoint 0.9 ps short, about 2,800 of 3,160 at
global routing, and 4,099 in an ECO for three endpoints. Global routing now repairs no hold
(``XDB_ROUTE_HOLD_MARGIN``), and the shift session and the ECO stage put one delay cell at each
endpoint under the margin (``flow/hold_repair.tcl``), the smallest that meets it, while the
endpoint's setup stays at the lower of its own and the setup margin. The 194 partition cells on the
PHY inputs, which the global-route repair placed against its late estimate of ``rx_clk``, went with
it.

The ECO stage on both modes. The ECO stage repaired the functional mode only, and the shift mode's
hold was left to the tree stage. It now runs a second session on the shift mode. At the top it also
trims the clock on the extracted wires before it repairs: the root's delay buffers put the top's
registers where release 1.0 had them against the partitions' clock pins (267 ps after their mean at
SS in the functional mode, 195 ps after at FF in the shift mode), and the read decision's early branch
is trimmed for its setup within 50 ps of the top's mean. The first builds without these trims missed
by 9 to 19 ps against the partitions (estimate error of the delay cells at the root), and the top's
setup fell to +8.9 ps, and a later one's flat shift hold to -0.4 ps.

What is left: the SRAM inputs keep 1,312 cells, of which 594 are spare against the 8 ps ECO margin,
since the tree stage repairs them against the placement estimate. The ``egress_data`` inputs keep
1,228, nearly all needed, because their 0 ps minimum delay counts from the mean arrival and the bank
registers sit about 17 ps later behind their gates. The top's outputs keep 245 from the shift
session of the ECO.

Not done
--------

The estimates take each endpoint's slack without its cells and do not rebuild the tree, so the
driver's new load and the repair's own overshoot are left out. At the top the partitions are read as
their timing views. The late ``rx_clk`` estimate was compared at one capture register only, and no
change to the global-route repair or its margin was tried.

The report takes about 5 s at the top and 3 s at the partition. With
``--case tests/cases/hold_cells_cut.tcl``, which disables the kit's delay cells in timing, it fails
with exit code 2 at both levels: on 5,887 endpoints without a hold check at the top and 1,407 at the
partition (layouts of ``149bffb``). Before the partition was added, the script also counted the
inputs of the disabled delay cells and gave 6,129 at the top for the same layouts (6,479 on
``f800968``).
