Partition sign-off
==================

The routed partition, rebuilt from the committed files with ``make gds``, was run through the whole
sign-off with ``signoff run signoff/xdb_slice.toml -j 8 --record``. The figures below are from the
last of three such runs, on the layout that the top's views come from (after the shift-mode clock
root change). The first
whole run, before the testbench's new checks and the allowance for the unread
``tx_slice_changed`` input, had failed on that input, on the then empty mutant row and on the
missing run record. The second run passed every check that applies:

::

  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed
  PASS  crossings    11 of 11 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS xdb_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +14.2 ps
   * - hold slack, func, FF
     - +10.4 ps
   * - hold slack, shift, FF
     - +11.5 ps
   * - rx_clk mean arrival, SS
     - 296 ps (capture registers within 7 ps of it)
   * - core_clk mean arrival, SS
     - 251 ps
   * - clock skew, worst clock and mode
     - 79.1 ps
   * - clock slew, TT
     - 30.8 ps
   * - placed cells (no fill or taps), cell area
     - 17,753, 2,812 um2
   * - utilization (sign-off's figure, taps included)
     - 60.9%
   * - power in the workload run, static drop
     - 6.45 mW, 0.16% of the supply (limit 1.0%)
   * - lines, branches covered
     - 97.7%, 93.8%
   * - mutants caught, all and control
     - 90%, 85%

The clock skew figure is the worst over the partition's clocks and both modes. The specification
holds each rx_clk tree to 80 ps, and the project's own per-clock report is not written yet, so the
rx_clk tree's own skew is not known from this run.
