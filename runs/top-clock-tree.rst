Top clock tree and global route
===============================

The top was built on the routed partition's views, whose arcs carry the partition's own trees. The
tree builder therefore drives each partition's core_clk pin earlier by the partition's insertion, and
the constraints add the published rx_clk insertion at the pointer registers (309 ps) to the bound on
each Gray pointer bit. The SRAM clock pins are taken off their nets before the build and hung on their
own branch afterwards.

SRAM clocks
-----------

The first way of hanging an SRAM put its clock pin on the leaf net of the nearest register of its
branch, with the delay buffers beside the SRAM. The receive-buffer branch has no register of its own
ahead of the bank clock gates, so the walk stopped at the branch net, and the wire to the SRAM on that
net slowed every register behind it. On leaf nets the long wires did the same in a smaller way:

::

  clkbuf_leaf_1__07096_/Y (BUFx24_ASAP7_75t_R)  fanout 11, 89.7 fF, 83.2 ps at the fast corner
  clock repair: sram u_rxbuf.u_rxbuf_a_ram_1.u_ram: clock 718.3 ps, its registers 593.2 ps

The SRAM pin is now joined through a strong buffer placed beside a tree buffer's net, chosen so that
the buffer and the wire leave the SRAM close to the mean arrival of the registers that it reads from
and writes to, and delay buffers beside the SRAM make up the rest. Each SRAM's figure is taken again
once all twelve are hung.

Hold
----

Each SRAM input needs about 55 ps of hold at every corner, and the dont-use list bars the kit's delay
cells with every other fractional size, so hold repair at first strung plain buffers on about 1,700
SRAM inputs. The delay cells are now freed for hold repair alone. Hold in the shift mode is repaired in
a session of its own, which leaves the functional inputs to the functional repair: padding those
against the mean arrival of scan_clk over all trees took 3,017 buffers on functional input paths.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless noted)
     - leaf nets, buffers at the SRAM
     - buffer beside the branch
     - strong buffer, second pass
   * - core_clk at the top's registers (ps)
     - 570 to 670
     - 568 to 585
     - 571 to 598
   * - SRAM clocks against their registers (ps)
     - -5 to +125
     - -2 to +89
     - -13 to +49
   * - core_clk at the partitions' pins (ps)
     - 238 to 248
     - 238 to 248
     - 238 to 248
   * - hold buffers after the tree, functional
     - 7,364
     - 7,373
     - 6,407
   * - hold buffers after the tree, shift
     - 3,017
     - 1,536
     - 781
   * - worst setup at global route (ps)
     - -106.5
     - -82.0
     - -77.2
   * - total setup at global route (ps)
     - -1,831
     - -1,504
     - -1,133
   * - worst hold at global route (ps)
     - +5.5
     - +6.8
     - +12.9
   * - global route overflow (tracks)
     - 0
     - 0
     - 0

The partition's own core_clk tree takes 324 to 346 ps, so its registers see the clock at 562 to
594 ps, against 571 to 598 ps at the top's registers: 36 ps across the hierarchy at the slow corner.
ring_clk reaches the top's ring registers at about 700 ps, balanced with the partitions' ring trees.

Setup
-----

Five ends still miss at global route, so the flow stops there. The worst run from the egress pins into
the enables of the egress bank clock gates:

::

  Startpoint: egress_data[322] (input port clocked by core_clk)
  Endpoint: u_egress.g_slice[3].u_head.u_gate.u_icg
  slack (VIOLATED) -77.2

The path takes the 500 ps input budget, a 112-bit compare of the bank's new word with the word it holds
and the gate's 52 ps setup, while the gate's clock pin sits 130 to 170 ps ahead of the registers that
it clocks. No tree setting closes that, and the fix belongs in the RTL (a registered load decision or
a split compare) or in the input budget. The eb_rd_addr paths into u_slice_3 missed by about 60 ps
before repair at global route and met after it.

Routed once past the stop, for its picture and router figures, the top ended with no router violation
and 44,701 cells (5,422 um2 without fill, taps and macros), of which 10,892 are hold buffers: 6,407
after the tree, 781 for shift and 3,704 more at global route, where the kit's delay cells are barred
again. Its worst setup slack was -68.3 ps on extracted wires.

Tree depth
----------

The next build of the top, on partition views that differed only by the hold buffers of the
partition's global route, placed the top differently and put its registers at 644 to 663 ps, over
the 600 ps limit, with -106.3 ps of setup at global route. There the ungated registers wait behind a
chain of fanout-1 buffers (BUFx2, BUFx2, BUFx3, BUFx6f, about 120 ps) for the branches behind two
levels of clock gates, the root gate and a bank gate. The top's insertion therefore moves with the
placement of the gated banks by some 70 ps, and the 600 ps limit is not held by the flow as it stands.
The partition's global route went back to the plain hold buffers, which had given the 571 to 598 ps
build.

Views with scan_clk
-------------------

The partition's views are now written with the test inputs free and scan_clk running, so that the top's
shift mode sees the partitions' scan arcs. On those views, from a clean build, the top placed with
-89.7 ps, its registers came out at 611 to 644 ps, and hold repair in the shift mode found 754 failing
chain hops (worst -221.7 ps at u_ring.u_shadow.q[57] SI, total -52,059 ps) where the build before had
17, and took 6,773 buffers for them. Routed past the stop, that top had no router violation, -105.6 ps
of setup and +24.8 ps of hold. The worst of them is the first cell of the ring_clk chain,
captured at 1,023 ps while scan_in[15] counts from the mean arrival of scan_clk over all registers,
745 ps. In the shift mode scan_clk reaches the ring_clk root mux 163 ps after the core_clk one, through
a BUFx4 at the scan_clk pin that drives both muxes and the four partitions. A BUFx16f there changed
little (6,621 shift hold buffers against 6,773) and was dropped. The rest of the 754 hops were not
traced.

What was not done: flat timing across the hierarchy, sign-off of the top and the shift-mode timing of
the functional inputs were not checked.
