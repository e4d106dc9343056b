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
no routed layout and no sign-off of this RTL from this build.

Second build
------------

The stop took the latest of every ``core_clk`` sink, the SRAMs' clock pins included, while the summary
line above it and the clock report judge the 600 ps limit at registers. The top's registers reached
592.6 ps by the stage's estimate and the partitions' 578.3 ps, so the 600.5 ps was an SRAM clock pin.
Each SRAM hangs on the branch net that lets it reach its registers' mean less the 20 ps lead, or else
on the one that makes it least late, and the first pass of the stage put the replay buffer's SRAMs 41
to 44 ps after that aim (``u_replay_ram_0``: 427.3 ps against 385.7 ps, before the root's delay
buffers). Release 2.0's build read the same way, 425 to 464 ps against 428 to 435 ps, but its root
took three delay buffers and this one four, about 35 ps more, because the top's tree came out earlier
on this placement.

Commit ``d2322bf`` counts registers alone in the stop, as the summary and the clock report do, and
fails on a clock with no register found. The placement and the tree are unchanged, so the second
build (``make gds NUM_CORES=8`` on a checkout of ``d2322bf``, build folder outside the checkout) read
the same figures and went on through routing and the timing ECO stage.

.. code-block:: text

   clock repair: core_clk latest register 592.6 ps at slow, stop at 600 ps
   clock repair: core_clk skew over both levels 65.2 ps at slow, stop at 85 ps
   global route: overflow 1 tracks, worst setup slack -40.0 ps, total -51.8 ps, worst hold slack -25.2 ps
   eco: after the ECO: worst setup slack 9.7 ps, total 0.0 ps, worst hold slack 8.6 ps, total 0.0 ps

``make signoff`` on that build (8 threads) gave SIGNOFF PASS at both levels, 27 and 28 checks, with
``lock`` not applicable because the checkout did not sit beside the locked limits, and every project
measurement passed. The release run repeated it from a clean clone of the release commit (record
"Release 2.1").

.. list-table:: Routed top, SS unless named
   :header-rows: 1

   * - figure
     - release 2.0
     - this build
   * - top setup slack, sign-off
     - +27.7 ps
     - +7.7 ps
   * - top hold slack at FF, func and shift, sign-off
     - +14.0 and +14.0 ps
     - +7.7 and +7.7 ps
   * - ``core_clk`` over both levels, clock report
     - 506.1 to 574.2 ps
     - 513.6 to 576.2 ps
   * - skew across the levels
     - 68.2 ps
     - 62.6 ps
   * - top's mean ``core_clk`` arrival
     - 556.9 ps
     - 561.9 ps
   * - SRAM clock pins less their registers' mean
     - not recorded
     - -14.5 to +18.6 ps
   * - hold repair cells at the top
     - 2,475
     - 3,149
   * - of them at SRAM write data inputs
     - 1,300
     - 1,946

The top's setup slack now binds on the read decision, from ``u_align``'s pointer synchronizers into
``u_slice_3``'s read address, and its hold slack on an SRAM write data input, ``u_replay_ram_0``
``wd_in[45]``. The hold cells at the SRAM write data inputs rose by 646. Their pin group's hold window at FF
went from 26.4 to 52.0 ps (hold-cell report): 5 ps of it is the margin on the SRAM's hold time, and
13 ps is the SRAM clocks' place, 6.9 ps ahead of their launching registers against 20.1 ps in release
2.0. The count stays under the limit of 4,000 but exceeds release 2.0's own aim of 3,090
(release 1.3's 2,809 plus 10%).

One replay of the tree stage on the same placement also offered the root clock gates' own output nets
to the SRAMs, which the stage passes by (the gates stand beside the ``core_clk`` pin). It hung every
SRAM on the same net as before and gave the same figures, so no gate net scored better under the
stage's wire estimate of 1.5 ps a micron; the scores were not printed. A trunk of its own from a gate
to each SRAM pair was not tried.
