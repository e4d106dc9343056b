Clock closure of the second release
===================================

Three items were open on the layouts of ``f800968``: the read decision into ``u_slice_3`` kept only
+5.9 ps of setup at SS, flat timing missed shift-mode hold by 21.2 ps at FF on the top's outputs, and
the ``core_clk`` registers sat at a mean of 555.6 ps at SS against the 600 ps that the neighbouring
pipelines count from. All three are clock problems, and they pull against each other, so they were
worked on together over twelve builds of the top (``gds1`` to ``gds12``, the ones that decided something below), each from the clock tree
stage on, with the partition rebuilt where its scripts changed. Every figure in this record comes from
the sign-off command's ``--only slack,electrical`` run, ``make clock-report`` or ``make flat-timing``
on the build named, all at SS unless a corner is given.

The read decision
-----------------

The path starts at the second stage of a pointer synchronizer and ends at a partition's
``eb_rd_addr`` pin, whose view carries the partition's read multiplexer and slice check behind it.
On the ``f800968`` layout at SS::

  sync_out[1] clock to output                      85 ps
  compare, AND over four modules, column mux      225 ps
  wire from the middle of the block to u_slice_3   119 ps   (4 repeaters)
  setup of the partition view at eb_rd_addr       283 ps   (read mux, CRC and change compares inside)
  slack                                           +5.9 ps

The placer had already put every module's second stage and the read control at the middle of the
block (x = 150 to 165 um, with the partitions' read pins at 43 um and 340 um). The path into
``u_slice_0`` from the same start had +12.5 ps, so centring the control exactly would have gained about
3 ps, and the wire is not the larger part of the path. The cycle itself is fixed by the buffer's skew
tolerance: the cycle model gives ``EB_DEPTH - 4.94`` words with a registered read address and
``EB_DEPTH - 4.00`` with a Gray bus of 280 ps, so neither a pipeline stage nor a longer Gray bus is
free.

The registers that launch the decision take nothing but the synchronizer's first stage (a wire) and the
read pointer's next value, so they can be clocked early. ``flow/early_clock.tcl`` hangs the 60
registers (``XDB_EARLY_REGISTERS``: the second stages and the code registers beside them) on a buffer
of their own, driven from a net higher up the ``core_clk`` tree, with delay cells ahead of it until
their mean is ``XDB_EARLY_SKEW`` ahead of where it was. The first stage keeps 0.9 ns less the first
stage's wire and the earlier edge to resolve.

The partitions' registers are the capture side, so how far they sit after the early registers is the
gain, while the top's skew limit of 80 ps bounds how early the registers may go.

The shift-mode hold of the top's outputs
----------------------------------------

In the shift mode the tester drives and samples the ports against the mean ``scan_clk`` arrival over
the whole block, and the partitions' ``rx_clk`` trees, 10,928 of the 20,001 registers, shifted about
80 ps after the top's. Two changes put every tree at one mean:

* the partition's shift session delays the ``scan_clk`` input of each root mux until its tree's mean
  meets the longest tree's (``XDB_SHIFT_BALANCE``), and publishes the mean in its view
  (``slice_scan_latency``);
* the top's shift session delays the ``scan_clk`` input of its ``core_clk`` root mux until its
  registers reach that mean plus ``XDB_SHIFT_TOP_OFFSET``.

Balancing the partition's trees made its ring tree later, and ``ring_in_addr`` into ``u_slice_0`` then
missed shift hold by 0.8 ps at FF in the top's sign-off (``gds4``). The ring inputs are now repaired
in the shift session too, since they have 2.5 ns in the functional mode.

The ``core_clk`` insertion
--------------------------

The top's registers are padded behind the root mux to the aim, and the partitions' pins are driven from
the root mux to the aim less their published insertion. A delay buffer is a step of about 35 ps at SS,
so the last buffers take slower cells until the arrival is within 5 ps (``trim_delays`` and
``add_delays`` in ``flow/partition_branch.tcl``). The kit's delay cells were tried beside the partition
pins and left out there, because extraction put one 24 ps later than the flow's estimate (``gds8``).

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - read decision
     - top skew
     - latest register
     - flat shift hold FF
   * - ``f800968``
     - recorded layouts
     - +5.9
     - 34.9
     - 574.7
     - -21.2
   * - ``gds2``
     - early registers (40 ps), SRAM lead, aim 584 ps, top ``scan_clk`` balanced
     - +31.5
     - not run
     - 604.9 (miss)
     - +0.8
   * - ``gds3``
     - aim 574 ps; two partition branches took no buffer and stayed 25 ps early
     - +13.3
     - not run
     - 606.2 (miss)
     - -2.5
   * - ``gds4``
     - aim 584 ps, partitions 12 ps earlier, early registers 60 ps, partition trees balanced in shift
     - -2.1
     - not run
     - not run
     - sign-off shift hold -0.8
   * - ``gds5``
     - finer trims, ring inputs repaired in shift
     - -8.3
     - not run
     - not run
     - not run
   * - ``gds7``
     - early registers walk up the tree until the gain is met
     - +31.9
     - 90.9 (miss)
     - 603.5 (miss)
     - -10.6
   * - ``gds8``
     - aim 569 ps, early registers 55 ps, trims by the closest cell
     - above +28
     - 76.9
     - 600.4 (miss, a delay cell beside ``u_slice_3``'s pin)
     - not run
   * - ``gds10``
     - partition branches trimmed by buffers only, early registers 50 ps
     - above +27.8
     - 71.0
     - 576.8
     - -0.5
   * - ``gds12``
     - top's shift registers aim 30 ps after the partitions' mean; the recorded layouts
     - +28.3
     - 70.8
     - 576.9
     - +5.3

``gds11`` set the shift offset to 20 ps and came out identical to ``gds10``, because the first delay
already met the target within its 5 ps tolerance; ``gds12`` at 30 ps took the stronger cell.

Result
------

On the recorded layouts (``gds12``, whole sign-off runs with ``--record`` and ``make measurements``),
the read decision into ``u_slice_3``::

  early_clock_buffer/Y (BUFx12f)                0.5268 ^
  sync_out[1]/CLK                               0.5313 ^
  u_slice_3/eb_rd_addr[2]                       0.9422 v
  u_slice_3/core_clk                            1.2595 ^
  library setup time                           -0.2727
                                                0.0283   slack (MET)

.. list-table::
   :header-rows: 1

   * - figure
     - ``f800968``
     - recorded layouts
   * - top setup at SS, worst path
     - +5.9 ps, read decision
     - +26.4 ps, a Gray pointer bit; read decision +28.3 ps
   * - top hold at FF, both modes
     - +9.1 ps
     - +14.5 ps
   * - flat timing, shift hold at FF
     - -21.2 ps
     - +5.3 ps
   * - ``core_clk`` at SS over both levels, earliest, mean, latest
     - 529.5, 555.6, 574.7 ps
     - 494.8, 552.8, 576.9 ps
   * - ``core_clk`` skew at SS, top and across levels
     - 34.9, 45.2 ps
     - 70.8, 82.1 ps
   * - ``scan_clk`` at SS over all registers, mean and spread
     - 625.9, 106.0 ps
     - 656.8, 70.8 ps
   * - top cells placed and routed, hold cells named by the repair
     - 41,323, 8,455
     - 38,203, 8,101

The ``core_clk`` mean stays where it was. The latest register, a partition's, must stay under 600 ps,
the partitions must sit after the early registers that launch into them, and the top's skew limit
bounds how early those may go. A partition pin moves in steps of about 25 ps, and ``gds2``, one step
later, had its latest register at 604.9 ps. The integration notes say how the chip can move the
block's clock instead.
