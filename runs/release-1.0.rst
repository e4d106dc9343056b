Release 1.0
===========

``make signoff`` and then ``make handoff`` ran once on a clean clone of commit ``8f49928`` with 8
threads, 63 minutes in all. ``make signoff`` rebuilt both levels from synthesis, through the timing ECO
stage (which found nothing below its margins at either level), to GDS, and the DEF files of both levels
came out identical to those of the recorded run (record-signoff in ``runs/runs.rst``). Both sign-off
runs passed, their record checks included, and so did every project check. ``make handoff`` wrote
every view and failed three of its twelve constraint read-backs.

Sign-off
--------

::

  PASS  slack        30 of 30 items passed, 88 s
  PASS  clocks       16 of 16 items passed, 355 s
  PASS  drc          3 of 3 items passed, 661 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS xdb_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  PASS  slack        36 of 36 items passed, 204 s
  PASS  ir           2 of 2 items passed, 929 s
  PASS  drc          3 of 3 items passed, 1481 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS alvar_xdb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone, which has no locked limits beside it; the copies in ``signoff/``
were compared with the lock in the working tree.

Worst paths at SS (setup) and FF (hold):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
   * - partition
     - +7.9 ps, ``eb_rd_addr[3]`` to the clock gate of ``u_rx_check.g_pair[5]``
     - +9.1 ps
   * - top
     - +26.4 ps, a Gray pointer bit into ``u_align.g_module[0]``; the read decision into ``u_slice_3``
       +28.3 ps
     - +14.5 ps
   * - flat, both levels
     - +18.8 ps, ``ingress_ready`` to ``u_rxbuf.read_go``
     - +12.5 ps (func), +5.3 ps (shift, ``u_egress.egress_ready`` to its port)

Project checks
--------------

::

  scan: PASS alvar_xdb: 0 misses
  xcheck: PASS alvar_xdb: 0 of 7 control outputs unknown after a reset
  gray: PASS: 0 misses
  flat: PASS: 0 misses
  clocks: PASS
  idle power: block idle/workload 18.5% (limit 20%) PASS
  ack latency: ack_latency_cycles 13 (at most 16) PASS
  vt share: PASS: 0 misses
  holds: 8121 hold cells in 5898 trees, by stage: route 3237, shift 900, tree 3984

The scan, reset and floorplan checks passed at both levels, and every deliberately broken copy or bad
case failed as it must. The Gray buses, idle power and ack latency, items 6 to 8 of the
requirements, were measured on this run's routed design: worst bus 44.1 ps of skew and 137.3 ps of
delay (``u_slice_0``, flat, SS), idle power 18.5% (9.75 of 52.60 mW), ack latency 13 cycles with
1,023 flits per 1,024 cycles each way.

Hand-off views
--------------

``make handoff`` wrote the GDS (one stream with top cell ``alvar_xdb``), both abstracts, the Liberty
views of both levels at SS, TT and FF, both netlists, the SPEF of both levels at each corner, the twelve
constraint files, the PHY view, both pin tables and the Gray crossing report into ``build/handoff``.
The top's abstract and Liberty views parsed with 2,167 pins. Nine of the twelve constraint read-backs
passed; the partition's shift-mode files failed::

  handoff: FAIL xdb_slice_shift_SS: hold 32.45 ps against sign-off's 40.80 ps
  handoff: FAIL xdb_slice_shift_TT: hold 16.56 ps against sign-off's 23.39 ps
  handoff: FAIL xdb_slice_shift_FF: hold 2.67 ps against sign-off's 11.83 ps
  handoff: FAIL 3 of 12 read-backs

The read-back first times the committed constraints in the hand-off session and holds them to
sign-off's figures within 5 ps. The session runs in the router, where the sign-off helper finds the
mean ``scan_clk`` arrival by its own code and chose a different reference register from sign-off's.
Since the partition's trees are balanced in shift, their registers now spread further about that mean
than on the earlier layouts, and the choice moved hold by 7 to 9 ps. A trial with the sessions in
OpenROAD, sign-off's timer, on a copy of this run's build also failed three: the partition's shift
file at SS and the top's at SS and TT, where its figures came out 11 to 15 ps more optimistic than
sign-off's, so it was not taken. The
manifest was not written, since the target stops at the failed read-back. The miss stands in
``signoff/pending`` as ``handoff_readback``.
