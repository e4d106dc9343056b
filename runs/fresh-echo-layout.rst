Layout of the fresh echo
========================

The link's training now carries a fresh echo in every TRAIN flit, and a fresh end counts the
partner's aligned and up flags only with it (link protocol, "Training" and "Link-up"). The top's
constraints now derate the SRAM's setup and hold checks by 10% as well as its delays, so both are
timed at 55 ps. Both changes need a new layout of the top. The partition's RTL and constraints did
not change.

A first build of both levels from commit ``228bfab`` (``make gds NUM_CORES=7``, build folder outside
the checkout) routed the partition, ran its timing ECO and wrote its views. The top placed with
+16.4 ps of setup slack and then stopped in the clock tree stage, as its stop is meant to:

.. code-block:: text

   clock repair: core_clk slow over both levels: 527.4 to 592.6 ps, skew 65.2 ps
   clock repair: worst setup slack 0.5 ps, worst hold slack 16.6 ps
   clock repair: cells 37136, 12 SRAMs hung on the tree, 24 ports buffered, -64 cells added in setup repair, 2897 hold buffers
   clock repair: core_clk latest register 600.5 ps at slow, stop at 600 ps
   clock repair: stopped, core_clk reaches a register at 600.5 ps, past the stop at 600 ps

.. list-table::
   :header-rows: 1

   * - figure, SS
     - release 2.0, sign-off
     - this build, tree stage
   * - partition registers
     - 506.1 to 574.2 ps (both levels)
     - 558.4 to 578.3 ps
   * - latest ``core_clk`` register
     - 574.2 ps
     - 600.5 ps
   * - skew across the levels
     - 68.2 ps
     - 65.2 ps

The partition's registers sit about 250 ps after its ``core_clk`` pin, and the pins were reached at
320.7 to 324.3 ps. The release 2.0 record gives no pin arrivals, so how much longer the top's branch
came out on this placement was not measured, and the register at 600.5 ps was not identified before
the run ended. No second layout was made. The tree stage left 2,897 hold buffers, against 2,475 hold
cells at release 2.0's sign-off; the two figures come from different stages, and the share of the
5 ps more of SRAM input hold in the rise was not read. Nothing after the tree stage ran, so there is
no routed layout and no sign-off of this RTL. Release 2.0 stays the last signed-off block.
