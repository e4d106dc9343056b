Spare cells in both levels
==========================

The base of release 1.2 is release 1.1 with islands of spare cells at both levels
(``flow/spare_cells.tcl``, placed after the power grid and before global placement). The islands are
fixed obstacles to the placer, so every build with them is a new layout. This record gives the builds
that decided the grid and the repairs around it, before the release run (record "Release 1.2").

First build
-----------

The first build put islands on a 17.5 um grid over the partition's whole core (20 islands, 240 cells)
and on a 28 um grid at the top (54 islands, 648 cells). Sign-off's slack check passed at both levels,
but the partition's setup fell to +0.6 ps at SS against +9.6 ps in release 1.1, and the flat timing
failed::

  figures: ... setup_slack_ns=0.000589 hold_slack_ns=0.011774        (partition)
  func  SS  -34.16  -34.16  23.12  0.00  setup FAIL, parasitics PASS  (flat)
  -34.2  u_slice_0/u_rx_status.u_sync.sync_out[2]$_DFF_P_/QN -> u_ring.u_snapshot.u_gate.u_icg/ENA

The partition's worst path is the read decision, from ``eb_rd_addr`` at the north pins through the
decode into the check banks' clock-gate enables. Its cells sat at y = 45.9 to 52.6 um, and the
islands of the top grid row stood at y = 47 um across them (``spare_1_3`` at x = 26.2 um among the
gate-enable logic at x = 24.1 to 27.5 um, ``spare_2_3`` just below the address decode). The timing
ECO read the path at -3.1 ps and left it, since the partition's setup margin was -7 ps.

The flat miss came from the partition's ``core_clk`` tree. Its register at ``sync_out[2]`` was clocked
at 662.8 ps flat, against 594.4 ps in release 1.1. Trial placements of the partition with the grid at
20, 17.5 and 16 um gave the tree a mean of 363, 350 and 297 ps at SS after the tree stage, against
287 ps without spares: on the wider grids the tree builder made the tree two levels deeper, and the
partition's published insertion rose from 261 to 327 ps, which took its registers to 620 ps at the
top, past the 600 ps limit, with 117 ps of skew across the levels.

A shift-mode hold cell that the timing ECO put on a Gray pointer output took the output's functional
bound to -56 ps in one trial, since the shift session did not see the functional setup. The shift
session now takes the functional session's setup slack at each endpoint as the most that a cell may
add.

Fixes
-----

* The partition's grid leaves out a 6 um band along the north edge (``XDB_SPARE_KEEPOUT``), so no
  island stands in the read decision's cells. The grid keeps its 17.5 um pitch and becomes 5 by 3
  nodes (15 islands, 180 cells). The north rows stay within the 20 um reach of the islands below.
* The partition's setup margin in the timing ECO is 6 ps, since the stage's timer read the read path
  only 3.7 ps slower than sign-off on this layout, where the old margin of -7 ps had been set from a
  difference of 14 ps on release 1.0.
* At the top, sign-off counts an input budget from the register nearest the mean clock arrival, which
  it picks in its own session. On the release candidate it read the hold of ``egress_data[410]`` into
  its head-word register at -2.4 ps at FF, where the stage read +7.8 ps. Endpoints whose hold path
  starts at an input port of the top got the functional hold margin plus 8 ps. On that build the
  flat timing then read a ring input into ``u_slice_0`` at +4.6 ps at FF, where the stage read
  +14.4 ps through the partition's timing view, so the extra is 14 ps: 74 delay cells in the top's
  functional ECO session, and +9.8 ps of flat hold in both modes.

.. list-table:: Builds with spare cells (sign-off slack check, ps)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - build
     - partition setup SS
     - partition hold FF
     - top setup SS
     - top hold FF
   * - release 1.1, no spares
     - +9.6
     - +11.8
     - +25.9
     - +6.9
   * - first build, 17.5 um over the whole core
     - +0.6
     - +11.8
     - +28.7
     - +10.2
   * - release candidate, north band free, margin 6 ps
     - +12.4
     - +7.8
     - +24.7
     - -2.4
   * - the same with the top's port hold extra of 8 ps
     - +12.4
     - +7.8
     - +24.4
     - +7.8
   * - release run, port hold extra of 14 ps
     - +12.3
     - +7.7
     - +23.4
     - +11.5

On the release candidate the partition's published ``core_clk`` insertion is 294.3 ps (277.4 to
303.6 ps), 34 ps above release 1.1's and 33 ps below the first build's, and the top's sign-off
``clocks`` check passed. A build with a 16 um grid over the whole core, which kept the tree within
10 ps of the build without spares, gave +11.0 ps of setup at the top, +12.4 ps of flat setup and
+2.8 ps of flat shift-mode hold, and puts islands back across the read decision, so it was not taken.

The top's setup moved by up to 1 ps with each change of the top's hold repair (+24.7, +24.4, +23.7
and +23.4 ps), on the path from a partition's ``eb_rx_in_reset`` into the ring snapshot gate's
enable. It stays 0.5 ps under release 1.1's less 2 ps and is listed as open.
