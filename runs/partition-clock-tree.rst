Partition clock trees
=====================

The partition's trees were built after placement at the slow corner, with clock wires estimated on
M5 and the skew bounded to 40 ps, then repaired at the slow and fast corners after the functional
constraints were read again with the tree in place.

First tree
----------

The first tree on the current netlist put the rx_clk registers at 358 to 365 ps from the partition
pin, over the 350 ps limit:

::

  clock core_clk slow: 509 registers, insertion 255.2 to 258.6 ps, mean 256.8 ps, spread 3.4 ps
  clock rx_clk slow: 2732 registers, insertion 358.1 to 365.1 ps, mean 362.3 ps, spread 7.0 ps
  clock rx_clk fast: 2732 registers, insertion 189.0 to 199.3 ps, mean 194.9 ps, spread 10.3 ps

The tree builder had filled its leaf clusters to 13 to 18 registers, so the 2,732 rx_clk registers
took 201 leaf buffers and ten levels (7,618 um of clock wire), and the clock gates of the receive
banks sat six buffers deep.

An earlier netlist of the same partition had come out at 264 ps with clusters of about 32, so the
builder's choice of cluster, not the floorplan, set the depth. Skew on purpose and the wait of one tree
for another were ruled out first, each by one build with the option changed, which gave the same tree.

Fix
---

Leaf clusters of up to 32 registers are now asked for (``XDB_CTS_CLUSTER_SIZE``). Every input port
that meets logic directly now gets a buffer, since sign-off wants one at each switching port and the
clock ports fed the root muxes bare. The paths from scan_in to the first cell of each chain, which the
functional constraints hold still, now get their hold repaired in a session of their own with the
shift constraints.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - first tree
     - clusters of 32
     - with port buffers
   * - rx_clk insertion (ps)
     - 358 to 365
     - 269 to 290
     - 290 to 320
   * - rx_clk mean (ps)
     - 362
     - 284
     - 314
   * - capture registers from the mean (ps)
     - 1.6
     - 5.4
     - 6.3
   * - core_clk insertion (ps)
     - 255 to 259
     - 231 to 246
     - 324 to 346
   * - tree levels (rx_clk)
     - 10
     - 7
     - 7
   * - hold buffers
     - 1,559
     - 837
     - 886 and 63 for shift

The port buffer on rx_clk adds about 30 ps to every register, and the builder now drives the core_clk
root mux through three buffers of its own, which adds about 100 ps to core_clk. The rx_clk mean stays
about 60 ps above the planned 250 ps, because the registers behind the receive bank gates sit one
gate and one buffer below the rest, and the builder delays the ungated registers to meet them.
