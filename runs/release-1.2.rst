Release 1.2
===========

Release 1.2 adds islands of spare cells to both levels of release 1.1 and then changes one function
of the partition in the metal layers alone: an unused spare transmit lane repeats logical lane 15
instead of sending zero. The RTL and testbench of the base stay frozen, and the change is the patch
``eco/rtl.patch`` with its testbench patch ``eco/bench.patch``. ``make signoff`` and then
``make handoff`` ran once on a clean clone of commit ``a9f60be`` placed beside the locked limits, with
an empty build folder and 8 threads. The run built both base levels from synthesis to GDS, applied
the metal ECO to the partition, signed off both levels as released, and ran the project's checks and
measurements on the released block. The run's pictures and ``runs/signoff.csv`` were committed as
``6406e14`` before ``make handoff``, so the manifest names a clean commit. The base layouts were then
signed off in full in the same build folder (``signoff/xdb_slice.toml``, ``signoff/alvar_xdb.toml``).

Sign-off
--------

::

  PASS  frozen       5 of 5 items passed, 52 s
  PASS  slack        30 of 30 items passed, 73 s
  PASS  equiv        5 of 5 items passed, 266 s
  PASS  rtl          6 of 6 items passed, 595 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       2 of 2 items passed, 73 s
  SIGNOFF PASS xdb_slice_metal: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
  PASS  frozen       4 of 4 items passed, 54 s
  PASS  slack        36 of 36 items passed, 90 s
  PASS  clocks       13 of 13 items passed, 763 s
  PASS  drc          3 of 3 items passed, 1411 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS alvar_xdb_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The clone sat beside the locked limits, so ``lock`` passed at both levels. ``record`` is not
applicable because the run wrote ``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``).

.. list-table:: Frozen figures of the released levels
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - level, start
     - added
     - removed
     - resized
     - moved
     - nets rerouted
   * - partition, base ``6_final.def``
     - 0
     - 0
     - 0
     - 0
     - 51
   * - top, base ``6_final.v``
     - 0
     - 0
     - 0
     - not judged
     - not judged

The partition kept its base layers, pins, pin order, outline and clock tree. The top's start is its
base's netlist, since sign-off refuses a start that is the final layout itself (``frozen.start is the
final layout itself`` on the first try with the top's DEF and with a copy of it), and it kept its
ports, netlist, clock tree and logic. ``make top-unchanged`` then found the top cell's own 304,907
shapes and 441,617 instances of the released stream equal to the base's, and failed as it must on a
copy with one partition moved by 1 um.

The metal ECO stage::

  metal eco: 4 changed points: u_regs.u_tx_shadow.q[33], u_regs.u_tx_shadow.q[34], u_tx_path.u_map.q[32], u_tx_path.u_map.q[35]
  metal eco: 21 spare cells used, 9 pins moved, 30 nets unwired, 0 emptied nets removed
  metal eco: 0 routing violations after detailed routing
  metal eco: through the changed pins, worst setup slack 174.1 ps, worst hold slack 49.6 ps

The equivalence checker then proved the changed partition equal to the new RTL (``make
equivalence-metal``, exit 0). Its verdict line is quoted in the tools' notes.

Worst paths
-----------

.. list-table:: Worst setup path at SS and hold path at FF of each level and mode (sign-off)
   :header-rows: 1
   :widths: 12 10 12 66

   * - level
     - mode
     - slack
     - path
   * - partition
     - func
     - setup +12.3 ps
     - input ``eb_rd_addr[0]`` to the clock gate of ``u_rx_check.g_pair[5].u_bank``
   * - partition
     - func
     - hold +7.7 ps
     - input ``eb_rd_skip`` to ``u_rx_check.skip_fault``
   * - partition
     - shift
     - setup +5,678 ps
     - input ``ring_in_addr[13]`` to the clock gate of ``u_ring_node.u_word``
   * - partition
     - shift
     - hold +9.4 ps
     - ``u_regs.tx_cfg_timer[2]`` to ``u_tx_path.g_input[6].u_bank.q[9]``
   * - top
     - func
     - setup +23.4 ps
     - ``u_slice_0`` (its ``eb_rx_in_reset``) to the clock gate of ``u_ring.u_snapshot``
   * - top
     - func
     - hold +11.5 ps
     - input ``egress_data[47]`` to ``u_egress.g_slice[0].spare_word[47]``
   * - top
     - shift
     - setup +5,354 ps
     - input ``ring_in_addr[4]`` to ``u_slice_0``
   * - top
     - shift
     - hold +12.2 ps
     - ``u_egress.g_slice[0].head_word[41]`` to the SRAM ``u_link.u_replay.u_replay_ram_0``

Spare cells
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - partition
     - top
   * - grid
     - 17.5 um pitch, 5 x 3 nodes over the core less a 6 um band along the north edge
     - 28 um pitch, 14 x 6 nodes: 32 islands on free nodes, 22 moved into the south strip and SRAM channels, 30 dropped
   * - islands, cells
     - 15, 180
     - 54, 648
   * - by type
     - 30 each of ``INVx1``, ``NAND2x1``, ``NOR2x1``; 15 each of ``BUFx2``, ``AOI21x1``, ``OAI21x1``, ``SDFHx1``, ``TIEHIx1``, ``TIELOx1``
     - 108 each of ``INVx1``, ``NAND2x1``, ``NOR2x1``; 54 of every other type
   * - area
     - 17.9 um2
     - 64.6 um2
   * - share of placed cells
     - 1.03% (180 of 17,439)
     - 1.92% (648 of 33,756)
   * - worst reach of a type
     - 16.5 um (``INVx1``)
     - 18.5 um (``INVx1``)
   * - used by the metal ECO
     - 21: 8 ``NOR2x1``, 6 ``NAND2x1``, 5 ``INVx1``, 2 ``AOI21x1``, in 5 islands, at most 18.7 um from their anchors
     - none

The spare report reconstructs the partition's grid from the pitch over the whole core and so prints
its north row as dropped and the row below as moved by 6 um; the islands are those of the 5 by 3
grid above.

Project checks
--------------

::

  scan: PASS xdb_slice: 0 misses (/work/rel12f/build/released/xdb_slice/results/asap7/xdb_slice/base/6_final.v)
  xcheck: PASS xdb_slice: 0 of 10 control outputs unknown after a reset
  top unchanged: PASS alvar_xdb's own shapes and instances are the base's
  gray: PASS: 0 misses
  flat: PASS: 0 misses
  clocks: PASS
  idle power: block idle/workload 20.0% (limit 20%) FAIL
  ack latency: PASS: 0 misses
  vt share: PASS: 0 misses
  holds: FAIL no file /work/rel12f/build/released/xdb_slice/results/asap7/xdb_slice/base/4_1_cts.odb
  spares: xdb_slice passed
  spares: alvar_xdb passed

Two measurements failed in the run. The idle share is a miss of the released function: 10.487 of
52.387 mW at TT is 20.02%. The repeat of logical lane 15 on the unused spares, whose byte carries the
CRC and changes in every IDLE flit, clocks the transmit pin registers of lanes 16 and 17 and the
capture registers of the same lanes, which receive the partner's repeat, in idle. The base in the same build, whose spares still send zero, reads 18.7% (9.671 of 51.676 mW). The
hold-cell report looked for the tree stage's database under the released block's links, which hold
only the final files; it now reads the base's stage databases (commit ``012b87f``), since the metal
ECO adds no cell, and the figures below come from its run on the base in the same build.

Flat timing (ps), released block:

::

    mode  corner   setup WNS   setup TNS  hold WNS   hold TNS
    func  SS           24.74        0.00     22.93       0.00
    func  FF          125.88        0.00      9.84       0.00
    shift SS         5376.33        0.00     37.65       0.00
    shift FF         6221.87        0.00      9.84       0.00

The base's own sign-off
-----------------------

The base layouts, before the metal ECO, were signed off in the same build with the base's
configurations and frozen RTL and testbench::

  SIGNOFF PASS xdb_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
  FAIL  record       18 of 20 items passed, 0 s
          fail cell_area_um2: 4512.9, recorded as 4417 (within 88.3)
          fail wire_length_um: 3.5861e+05, recorded as 3.4961e+05 (within 6.99e+03)
  SIGNOFF FAIL alvar_xdb (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check of the top's base passed but ``record``, which compared its cell area and wire length with
release 1.1's figures in ``runs/signoff.csv``; the spares and the new hold cells add 2.2% and 2.6%.
The base's run was not made with ``--record``. Its two figures were renewed afterwards with
``signoff run signoff/alvar_xdb.toml --only placement,routing --record``, which this record's commit
carries. The base's worst slacks: partition setup +12.4 ps, hold +7.8 ps (func) and +9.4 ps (shift);
top setup +23.7 ps, hold +11.5 ps and +12.2 ps; flat setup +25.0 ps, hold +9.8 ps and +7.8 ps. The
base's idle share is 18.7% (9.671 of 51.676 mW), and its hold repair cells are 2,809 at the top and
309 in each partition.

Against release 1.1
-------------------

.. list-table:: Released block of release 1.2 against release 1.1, same scripts
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, partition / top / flat
     - +9.6 / +25.9 / +20.9 ps
     - +12.3 / +23.4 / +24.7 ps
   * - hold at FF, partition func / shift
     - +11.8 / +12.0 ps
     - +7.7 / +9.4 ps
   * - hold at FF, top func / shift
     - +6.9 / +12.9 ps
     - +11.5 / +12.2 ps
   * - hold at FF, flat func / shift
     - +6.0 / +6.0 ps
     - +9.8 / +9.8 ps
   * - placed cells, top + 4 x partition
     - 101,117 (33,097 + 4 x 17,005)
     - 103,512 (33,756 + 4 x 17,439), 102,144 without the spares
   * - hold repair cells, top / partition
     - 2,919 / 157
     - 2,809 / 309
   * - idle share
     - 18.9% (9.70 of 51.37 mW)
     - 20.02% (10.487 of 52.387 mW)
   * - ``core_clk`` over both levels, across-level skew
     - 504.6 to 578.6 ps, 74.0 ps
     - 497.8 to 594.1 ps, 96.4 ps
   * - ``rx_clk`` insertion at the partition
     - 320.3 ps
     - 349.3 ps
   * - Gray buses, worst skew / delay
     - 46.9 / 136.6 ps
     - 26.4 / 109.7 ps
   * - static IR drop, partition / top
     - 0.11% / 1.44%
     - 0.15% / 1.44%
   * - outline, partition / top
     - 4,806.2 / 62,706 um2
     - 4,806.2 / 62,706 um2


