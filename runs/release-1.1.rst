Release 1.1
===========

Release 1.1 recovers the hold repair cells of release 1.0.1 without touching the function: the RTL,
the testbench and the constraints are unchanged. ``make signoff`` and then ``make handoff`` ran once on
a clean clone of commit ``08a93c9`` placed beside the locked limits and testbench, with an empty build
folder and 8 threads (62 minutes). The run rebuilt both levels from synthesis through the timing ECO
stage to GDS. Its ECO stage wrote the same log lines as the last trial build, which had given the
same figures.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        30 of 30 items passed, 77 s
  PASS  clocks       16 of 16 items passed, 425 s
  SIGNOFF PASS xdb_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        36 of 36 items passed, 291 s
  PASS  ir           2 of 2 items passed, 643 s
  PASS  drc          3 of 3 items passed, 1530 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS alvar_xdb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone sat beside the locked files, so ``lock`` compared the limits and the testbench with the lock
and passed at both levels. ``record`` is not applicable because the run wrote ``runs/signoff.csv``
(``SIGNOFF_ARGS=--record``), whose new figures this commit carries.

Project checks
--------------

::

  scan: PASS alvar_xdb: 0 misses (/work/rel11/build/alvar_xdb/results/asap7/alvar_xdb/base/6_final.v)
  xcheck: PASS alvar_xdb: 0 of 7 control outputs unknown after a reset (/work/rel11/build/alvar_xdb/results/asap7/alvar_xdb/base/6_final.v)
  gray: PASS: 0 misses
  flat: PASS: 0 misses
  clocks: PASS
  idle power: block idle/workload 18.9% (limit 20%) PASS
  ack latency: ack_latency_cycles 13 (at most 16) PASS
  vt share: PASS: 0 misses
  holds: 157 hold cells in 147 trees, by stage: shift 5, tree 152
  holds: 2919 hold cells in 2169 trees, by stage: eco 262, shift 4, tree 2653

Flat timing (ps):

::

  mode  corner   setup WNS   setup TNS  hold WNS   hold TNS  result
  func  SS           20.94        0.00     17.33       0.00  setup PASS, parasitics PASS
  func  FF          112.03        0.00      5.96       0.00  hold PASS, parasitics PASS
  shift SS         5328.19        0.00     30.59       0.00  setup PASS, parasitics PASS
  shift FF         6207.13        0.00      5.99       0.00  hold PASS, parasitics PASS

The top's timing ECO stage, functional session then shift session::

  eco: core_clk at slow: top registers at 556.6 ps, then 550.9 ps, against the partitions' core_clk pins plus 267 ps, 552.1 ps, over 3 cells
  eco: early registers' paths 19.7 ps, then 28.5 ps; their mean arrival 511.1 ps, then 505.1 ps, against the top's mean of 550.8 ps (least 500.8 ps), over 2 branch cells
  eco: 14 delay cells added in front of hold endpoints, 0 left out for their setup, 0 endpoints left under 8 ps
  eco: after the ECO: worst setup slack 20.5 ps, total 0.0 ps, worst hold slack 8.3 ps, total 0.0 ps
  eco: scan_clk at fast: top registers at 361.9 ps, then 361.9 ps, against the partitions' scan_clk pins plus 195 ps, 361.7 ps, over 2 cells
  eco: 248 delay cells added in front of hold endpoints, 0 left out for their setup, 0 endpoints left under 12 ps
  eco: after the ECO: worst setup slack 5288.1 ps, total 0.0 ps, worst hold slack 12.1 ps, total 0.0 ps

The stage's own view of the top's setup (+20.5 ps) sits 5 ps below sign-off's (+25.9 ps) on this layout.

Hold repair cells
-----------------

::

    class                     cells   ends   tree  shift  route    eco  spare   -10 ps   -20 ps   -30 ps
    register D, top input       131    123    131      0      0      0      2       92      121      131
    register D, ring input       19     19     19      0      0      0      2       14       19       19
    shift mode only               5      3      0      5      0      0      0        1        2        3
    register SI                   2      2      2      0      0      0      0        2        2        2
    together                    157    147

    class                 cells   ends   tree  shift  route    eco  spare   -10 ps   -20 ps   -30 ps
    SRAM input             1312   1106   1311      0      0      1    594     1247     1301     1311
    register D, port       1228    687   1218      0      0     10    105      542      795      998
    output port             245    245      0      0      0    245     77      238      241      243
    register D               84     83     84      0      0      0     84       84       84       84
    register SI              40     40     40      0      0      0     38       40       40       40
    shift mode only           6      4      0      4      0      2      1        3        4        5
    partition input           4      4      0      0      0      4      4        4        4        4
    together               2919   2169

.. list-table:: Before and after, on the same scripts
   :header-rows: 1

   * - figure
     - release 1.0.1
     - release 1.1
   * - hold repair cells, top
     - 8,121
     - 2,919
   * - hold repair cells, each partition
     - 1,238
     - 157
   * - placed cells, top (no fill or taps)
     - 38,203
     - 33,097
   * - placed cells, each partition
     - 18,070
     - 17,005
   * - placed cells, block
     - 110,483
     - 101,117
   * - die area, top and partition (um2)
     - 62,706 and 4,806.2
     - 62,706 and 4,806.2
   * - standard-cell area, top and partition (um2)
     - 4,786.5 and 2,843.8
     - 4,417.0 and 2,774.0
   * - workload standard-cell power at TT, routed block (mW)
     - 52.60
     - 51.37
   * - idle standard-cell power at TT (mW) and share
     - 9.75, 18.5%
     - 9.70, 18.9%
   * - setup at SS: partition, top, flat
     - +7.9, +26.4, +18.8 ps
     - +9.6, +25.9, +20.9 ps
   * - hold at FF, functional mode: partition, top, flat
     - +9.1, +14.5, +12.5 ps
     - +11.8, +6.9, +6.0 ps
   * - hold at FF, shift mode: partition, top, flat
     - +11.8, +14.5, +5.3 ps
     - +12.0, +12.9, +6.0 ps
   * - static IR drop, top (VDD, VSS)
     - 1.54%, 1.24%
     - 1.44%, 1.18%

Every worst setup stays at or above release 1.0's figure less 2 ps (partition +5.9 ps, top +24.4 ps,
flat +16.8 ps), and every hold at FF keeps at least +5 ps at each level and flat in both modes. The
placed count falls below the specification's estimate of about 112,000 cells, which counts the
function. The cells removed were hold repair cells and carried none of it.

The idle share rises as full-load power falls, since the removed cells sat mostly on paths that
toggle at full load and the idle run's power is almost all clock tree and registers that stay clocked.
Here it rose from 18.5% to 18.9% (full load 52.60 to 51.37 mW, idle 9.75 to 9.70 mW), under the 20%
limit, so no cut of idle power was needed.

Hand-off
--------

::

  handoff: xdb_slice_func_SS: xdb_slice_func_SS.sdc read alone gives setup 9.55 ps and hold 28.76 ps; sign-off 9.55 and 28.76 ps, from the same registers
  handoff: xdb_slice_func_TT: xdb_slice_func_TT.sdc read alone gives setup 46.76 ps and hold 19.61 ps; sign-off 46.76 and 19.61 ps, from the same registers
  handoff: xdb_slice_func_FF: xdb_slice_func_FF.sdc read alone gives setup 65.13 ps and hold 11.84 ps; sign-off 65.13 and 11.84 ps, from the same registers
  handoff: xdb_slice_shift_SS: xdb_slice_shift_SS.sdc read alone gives setup 5665.97 ps and hold 34.47 ps; sign-off 5665.97 and 34.47 ps, from the same registers
  handoff: xdb_slice_shift_TT: xdb_slice_shift_TT.sdc read alone gives setup 6096.31 ps and hold 22.99 ps; sign-off 6096.31 and 22.99 ps, from the same registers
  handoff: xdb_slice_shift_FF: xdb_slice_shift_FF.sdc read alone gives setup 6332.46 ps and hold 12.04 ps; sign-off 6332.46 and 12.04 ps, from the same registers
  handoff: alvar_xdb_func_SS: alvar_xdb_func_SS.sdc read alone gives setup 25.86 ps and hold 16.53 ps; sign-off 25.86 and 16.53 ps, from the same registers
  handoff: alvar_xdb_func_TT: alvar_xdb_func_TT.sdc read alone gives setup 172.59 ps and hold 11.28 ps; sign-off 172.59 and 11.28 ps, from the same registers
  handoff: alvar_xdb_func_FF: alvar_xdb_func_FF.sdc read alone gives setup 246.13 ps and hold 6.90 ps; sign-off 246.13 and 6.90 ps, from the same registers
  handoff: alvar_xdb_shift_SS: alvar_xdb_shift_SS.sdc read alone gives setup 5299.79 ps and hold 42.38 ps; sign-off 5299.79 and 42.38 ps, from the same registers
  handoff: alvar_xdb_shift_TT: alvar_xdb_shift_TT.sdc read alone gives setup 5876.37 ps and hold 27.65 ps; sign-off 5876.37 and 27.65 ps, from the same registers
  handoff: alvar_xdb_shift_FF: alvar_xdb_shift_FF.sdc read alone gives setup 6196.79 ps and hold 12.92 ps; sign-off 6196.80 and 12.92 ps, from the same registers
  handoff: all 12 read-backs pass
  handoff: the three bad constraint files were refused
  handoff: the bus over its skew limit was refused
  handoff: manifest of 37 files in /work/rel11/build/handoff/MANIFEST.rst

``make handoff`` ran on the same build straight after (6 minutes) and passed every read-back within
0.01 ps of sign-off, refused its bad cases and wrote the manifest. The manifest and each constraint
file name the commit "with local changes": those are the layout pictures and ``runs/signoff.csv``
that ``make signoff`` itself rewrote in the clone, which this commit carries. No source file
changed.

What was not done
-----------------

The SRAM inputs keep 1,312 hold cells, 594 of which the report finds not needed on the extracted wires.
The tree stage repairs them against the placement estimate with the router's own repair, and the ECO
stage only adds cells. The flat hold keeps +6.0 ps at FF in both modes, 1 ps above the 5 ps asked for.
The ECO stage's own timer differs from sign-off's by 2 to 3 ps on hold and 3 to 14 ps on setup, and
its margins carry those differences rather than removing them.
