Top sign-off
============

The top was built with ``make gds`` at commit ``a0427af`` on the signed-off partition and run
through the whole sign-off with ``signoff run signoff/alvar_xdb.toml -j 8``. It placed at +28.3 ps,
stopped short of its limit at global routing (-41.2 ps, overflow 0) and routed with no router
violation. The whole run took 19 minutes and ended in SIGNOFF FAIL with 25 checks passed:

::

  FAIL  slack        32 of 36 items passed
        fail setup/func/SS: -0.022465 ns, u_align.g_module[0].u_pointer_sync.sync_out[3]$_DFF_P_/QN
             to u_slice_3/eb_rd_addr[3]; 4 of 12730 endpoints miss
        fail hold/shift/SS: -0.1378 ns, phy_rx_data_3[33] to u_slice_3/phy_rx_data[33];
             576 of 7754 endpoints miss
  FAIL  crossings    8 of 9 items passed
        fail other/u_link.eb_train_req: matches no crossing
  FAIL  gatesim      0 of 20 items passed
        fail synth/test=workload: fails from ones: 11250 ERROR module 3 reports receive state 7
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 33.485 % (at most 2), 234 mV at u_rxbuf.u_rxbuf_b_ram_3.u_ram
  PASS  drc, lvs, routing, clocks, electrical, power, equiv, rtl, bench, coverage, mutants, levels,
        goals and the rest

Causes and fixes
----------------

- The gate simulation failed from an all-ones start in every run because the testbench's status
  watch judged the ring's output 11 ns into the run, before the ring reset had acted. The watch now
  judges only the words that it sent. ``--only gatesim`` then passed 20 of 20.
- The crossing entry for the training request was left from the first plan; the request now
  crosses inside each partition, so the entry matched nothing and is gone. ``--only crossings``
  then passed 8 of 8.
- The supply feed points covered only the west 220 um of the 387 um die. Feed points across the
  whole width cut the drop from 33.5% to 5.7%, still at the east receive-buffer SRAM; the figure
  with a column on the east edge strap is in the table of runs. It stays open.
- The setup miss is the read decision from the pointer synchronizers of module 0 to the far
  partition, which crosses the block in one cycle by design (the elastic buffer's skew tolerance
  rests on it). It is left to an ECO on the routed top.
- The shift-mode hold miss is on the 576 PHY receive inputs against scan_clk: they reach only the
  partitions' capture registers' data pins and the clock-gate enables of those banks, which carry
  nothing while the chains shift. A false path with its proof, or padding, is still to be chosen.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - -22.5 ps (4 ends)
   * - hold slack, func, FF
     - +9.3 ps
   * - hold slack, shift, FF
     - -81.5 ps (576 PHY inputs)
   * - core_clk mean arrival, SS, extracted
     - 511 ps
   * - clock skew (worst clock), slew at TT
     - 72.4 ps, 25.9 ps
   * - placed cells, all levels
     - 40,197 at the top, 111,209 with the four partitions
   * - power in the workload run
     - 124.5 mW with 48 mW for the twelve SRAMs
   * - router violations, DRC markers beyond a stock block's
     - 0, 0
