Release 1.3
===========

Release 1.3 brings the idle power of the released block back within the specification with a second
change in the metal layers alone, on the layout of release 1.2. The receive capture bank of spare
lanes 16 and 17 is now held while the receive map reads neither lane, through the enable of that
bank's existing clock gate. The frozen RTL and testbench stay as they are, and the change is the
patch ``eco/capture_hold.patch``, applied after ``eco/rtl.patch``. The testbench is the locked one,
unchanged.

Two whole runs were made, each a ``make signoff`` and then ``make handoff`` on a clean clone beside the
locked limits, with an empty build folder and 8 threads. The first, of commit ``0f39cd5``, passed
every check, but its flat setup fell from +24.7 to +12.1 ps, short of the +22.7 ps that this release
allows. The second, of commit ``a7a6ad5``, is the release run. Its pictures and ``runs/signoff.csv``
were committed as ``c649fda`` before ``make handoff``, so the manifest names a clean commit.

Where the idle power went
-------------------------

The idle power run on the routed block was split by instance group over the four partitions, in the
same build and with the same script (``make idle-power``, table ``groups.tsv``). The base is the layout
of release 1.2 before its first ECO, in which the unused spares still send zero. Figures are mW at
TT, with the SRAM macros left out.

.. list-table:: Standard-cell power of the four partitions by instance group, workload / idle, mW
   :header-rows: 1
   :widths: 34 22 22 22

   * - group
     - base
     - release 1.2
     - release 1.3
   * - transmit pin bank, lanes 16 and 17
     - 0.091 / 0.037
     - 0.300 / 0.275
     - 0.300 / 0.275
   * - transmit pin banks, lanes 0 to 15
     - 3.100 / 0.475
     - 3.104 / 0.475
     - 3.105 / 0.476
   * - transmit lane select and CRC
     - 1.641 / 0.070
     - 1.641 / 0.070
     - 1.641 / 0.070
   * - capture bank, lanes 16 and 17
     - 0.001 / 0.001
     - 0.268 / 0.309
     - 0.030 / 0.037
   * - capture banks, lanes 0 to 15
     - 2.070 / 0.320
     - 2.070 / 0.320
     - 2.070 / 0.320
   * - repair muxes and repaired banks
     - 1.662 / 0.250
     - 1.673 / 0.267
     - 1.664 / 0.251
   * - deskew
     - 8.227 / 1.371
     - 8.230 / 1.370
     - 8.231 / 1.370
   * - elastic buffer
     - 4.638 / 1.371
     - 4.638 / 1.371
     - 4.639 / 1.371
   * - ``rx_clk`` tree
     - 2.993 / 1.663
     - 3.025 / 1.695
     - 2.995 / 1.665
   * - ``core_clk`` tree
     - 1.273 / 0.609
     - 1.305 / 0.641
     - 1.305 / 0.641
   * - rest of the partitions
     - 4.384 / 1.121
     - 4.459 / 1.215
     - 4.487 / 1.250
   * - whole block, standard cells
     - 51.676 / 9.671
     - 52.387 / 10.487
     - 52.140 / 10.205
   * - idle share
     - 18.7%
     - 20.02%
     - 19.57%

Release 1.2's repeat of logical lane 15 on the unused spares added 0.82 mW to the idle run against
the base. Of that, 0.24 mW is in the transmit pin bank of the spares, 0.31 mW in the capture bank of
the same lanes at the partner, 0.17 mW in the repair muxes, clock trees and other logic of the
partitions, and 0.10 mW at the top. The transmit pin bank must keep
repeating lane 15, as the specification says, so the capture bank is the part that a change of the
receive side can take back. The release 1.3 column comes from the release run. The base and release
1.2 columns come from runs of the same script on those layouts, rebuilt by this release's scripts in a
trial build; their totals equal release 1.2's own run.

Release 1.3 takes 0.28 mW off the idle run and 0.25 mW off the workload. The capture bank of the
spares now clocks only in its few cycles of reset and map loads. Its compare logic still sees the
spares' data change against the held word, and that logic, which no longer ends at a clock gate that
the report's attribution reaches, moved into the rest of the partitions (+0.034 mW idle). The aim of
19.5% is missed by 0.07 points. What remains of the spares' idle power is the transmit pin bank
(0.238 mW more than the base), which the specification requires, and the capture bank's compare
logic, which the spares cannot remove without a change of the data path's compare.

The change
----------

The ECO stage compared the routed netlist of release 1.2 with the synthesis of the released RTL. It
found one changed point, the enable of ``u_capture.g_pair[8].u_bank.u_gate.u_icg``, and no register
whose data function changed. It wrote the new enable as a function of the old enable net and of the
sources that the new enable adds, and then read existing nets in place of those sources::

  metal eco: 1 changed points: u_capture.g_pair[8].u_bank.u_gate.u_icg
  metal eco: u_capture.g_pair[8].u_bank.u_gate.u_icg: enable reads 40 sources, 6 of them new: u_regs.rx_cfg_req, u_regs.rx_cfg_waiting, u_regs.u_rx_cfg_ack_sync.sync_out, u_rx_repair.u_map.q[29], u_rx_repair.u_map.q[30], u_rx_repair.u_map.q[31]
  metal eco:   adding u_rx_reset.stages[1]: 0 disagreeing rows left
  metal eco:   reading 4 existing nets: _03645_, _05716_, _13296_, net848
  metal eco:   4 spare cells for the enable of u_capture.g_pair[8].u_bank.u_gate.u_icg
  metal eco: through the 5 existing nets that the patch reads, before it: setup 144.9 ps, hold 42.4 ps
  metal eco: 4 spare cells used, 1 pins moved, 8 nets unwired, 0 emptied nets removed
  metal eco: 0 routing violations after detailed routing
  metal eco: through the changed pins, worst setup slack 179.9 ps, worst hold slack 129.6 ps
  metal eco: through the existing nets that the patch reads, after it: setup 103.0 ps, hold 55.5 ps

The four nets are the map-load strobe (``_05716_``), a decode of the map bits of logical lane 15
(``_13296_``), the map bit of logical lane 14's shift of two (``_03645_``) and a buffered copy of the
receive reset (``net848``). The patch is a ``NOR2x1``, a ``NAND2x1``, an ``OAI21x1`` and an ``INVx1``
in three islands, and it moves the clock gate's enable pin onto its output.

.. list-table:: Spares used by each change
   :header-rows: 1
   :widths: 18 82

   * - change
     - spares
   * - release 1.2, spare lanes
     - 21: ``spare_2_0_aoi21_0``, ``spare_2_0_nor2_1``, ``spare_3_0_aoi21_0``, ``spare_3_0_inv_0``,
       ``spare_3_0_inv_1``, ``spare_3_0_nand2_0``, ``spare_3_0_nand2_1``, ``spare_3_0_nor2_0``,
       ``spare_3_0_nor2_1``, ``spare_3_1_nor2_0``, ``spare_3_1_nor2_1``, ``spare_4_0_inv_0``,
       ``spare_4_0_inv_1``, ``spare_4_0_nand2_0``, ``spare_4_0_nand2_1``, ``spare_4_0_nor2_0``,
       ``spare_4_0_nor2_1``, ``spare_4_1_inv_0``, ``spare_4_1_nand2_0``, ``spare_4_1_nand2_1``,
       ``spare_4_1_nor2_0``
   * - release 1.3, capture hold
     - 4: ``spare_2_0_nor2_0``, ``spare_3_0_oai21_0``, ``spare_3_1_inv_1``, ``spare_3_1_nand2_0``

The partition keeps 110 of its 135 spare logic cells free. The stage's own report of what this change
touched against release 1.2 (``metal_touched.txt`` beside ``metal_summary.txt`` in the ECO's reports)
lists the 4 spares, the moved enable pin (from ``_13659_`` to ``eco2_net_3``) and 12 nets: the four
nets that the patch reads, the old enable net, the four new nets and the tie nets of the three
islands.

The first run
-------------

The first run's patch read the three receive-configuration registers and the map bits straight from
their outputs, with 8 spare cells up to 27 um away. It passed both sign-offs and every project check,
and its flat timing read::

  func  SS           12.07        0.00     22.93       0.00  setup PASS, parasitics PASS

against +24.74 ps in release 1.2. The worst path ran from ``u_regs.u_rx_cfg_ack_sync.sync_out`` into
the clock gate of ``u_deskew.g_lane[4].u_state``, in every partition. The synchronizer's ``SDFHx1``
output had gained two loads and 4.5 fF of wire to the spares (3 loads and 0.15 fF before, 5 and
4.64 fF after), its slew rose to 111 ps, and the path lost 53 ps (+65.2 to +12.1 ps in the ECO
stage's own timer). The ECO stage had timed only the paths through its new nets, which kept +164.6 ps.

The patch now reads nets that the base already forms from several sources, and a buffered copy where
a source is read alone, and the layout script times the existing nets that a patch reads before and
after it, and stops if they lose more than 2 ps below 30 ps of slack. On the release run's layout the
worst setup through those nets went from +144.9 to +103.0 ps, and flat setup is back at
+24.70 ps.

Sign-off
--------

::

  PASS  frozen       7 of 7 items passed, 42 s
          note: netlist: frozen.except allows 34 changes
  PASS  slack        30 of 30 items passed, 50 s
  PASS  equiv        5 of 5 items passed, 52 s
  PASS  rtl          6 of 6 items passed, 352 s
  PASS  mutants      2 of 2 items passed, 510 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       3 of 3 items passed, 72 s
  SIGNOFF PASS xdb_slice_metal: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
  PASS  frozen       4 of 4 items passed, 40 s
  PASS  equiv        6 of 6 items passed, 45 s
  PASS  slack        36 of 36 items passed, 69 s
  PASS  clocks       13 of 13 items passed, 549 s
  PASS  drc          3 of 3 items passed, 990 s
  PASS  mutants      2 of 2 items passed, 1078 s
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
     - 60
   * - top, base ``6_final.v``
     - 0
     - 0
     - 0
     - not judged
     - not judged

The partition kept its base layers, pins, pin order, outline, clock tree and netlist, with 34
exceptions: the 25 spares that the two changes use and the 9 cells whose pins they moved. Sign-off
refuses an exception that matches no change, and without the netlist kept no item flags a rewired
spare, so the netlist is kept as well. ``make metal-except`` passed on the list and failed, as it
must, on a list short of one spare.

The top's ``[frozen]`` was tried again with the base's DEF as the start and placement, base layers,
pins and pin order kept. Sign-off 1.6d still stops with ``frozen.start is the final layout itself``, so
the top keeps its release 1.2 configuration (ports, netlist, clock tree and logic from the base's
netlist), and ``make top-unchanged`` compared the top cell's own 304,907 shapes and 441,617 instances
of the released stream with the base's and failed, as it must, on a copy with one partition moved.

Equivalence
-----------

Sign-off's ``equiv`` now compares the layout with the released RTL's own synthesis. In release 1.2 the
same comparison left 192 registers undecided: bits 112 to 127 of every elastic buffer entry, the CRC
syndrome. Those registers keep their names, cells, clock gates and resets in both netlists, and only
the pairing of the syndrome's parity network differs (of the new synthesis' 517 gate functions in
those cones, 340 were not in the layout). Synthesis pairs that network by its timing estimate over the
whole partition, so an edit anywhere pairs it anew: a core_clk input delay changed in the constraints
alone gave 139 new gate functions, and a renamed signal none. The equivalence sweep could not bridge
two pairings in 633 s, while a BDD comparison of the two networks outside sign-off showed them equal.
The new RTL's syntheses now take the syndrome's 421 gates from the base's synthesis
(``flow/held_logic.py``, ``held=`` of the synthesis script), and the ECO plans stay the same. With
it, ``equiv`` proved 3,756 of 3,756 registers in 52 s. Sign-off's ``rtl`` compares the layout
with the RTL itself; 224 of 11,583 points, the syndrome bits among them, rest there on its 64 random
runs of 20,000 cycles, with no difference. The equivalence checker proved the layout equal to the
released RTL (``make equivalence-metal``)::

  make equivalence-metal: equivalent, exit 0 (the checker's verdict line is quoted in the tools' notes)

Worst paths
-----------

.. list-table:: Worst setup path at SS and hold path at FF of each level and mode (sign-off)
   :header-rows: 1
   :widths: 12 10 14 64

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
     - hold +7.6 ps
     - input ``eb_rd_skip`` to ``u_rx_check.skip_fault``
   * - partition
     - shift
     - setup +5,677 ps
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

Flat timing (ps), released block::

    mode  corner   setup WNS   setup TNS  hold WNS   hold TNS
    func  SS           24.70        0.00     22.93       0.00
    func  FF          125.88        0.00      9.84       0.00
    shift SS         5374.69        0.00     37.65       0.00
    shift FF         6220.18        0.00      8.47       0.00

The flat shift-mode hold is 1.4 ps under release 1.2's +9.8 ps, on the top's path from
``u_rxbuf.g_slice[2].u_head.q[38]`` to ``ingress_data[246]``. The top is unchanged. Its output budgets
in shift count from the mean ``scan_clk`` arrival over both levels, and the partition's clock wires
moved slightly where the router rerouted the touched nets (its published ``rx_clk`` insertion at the
pointer registers went from 348.2 to 348.4 ps). The first run, with a different patch, kept +9.8 ps.

Project checks
--------------

::

  metal except: PASS 34 exceptions, each a spare that an ECO uses or a cell whose pin it moves
  scan: PASS xdb_slice: 0 misses
  xcheck: PASS xdb_slice: 0 of 10 control outputs unknown after a reset
  top unchanged: PASS alvar_xdb's own shapes and instances are the base's
  scan: PASS alvar_xdb: 0 misses
  xcheck: PASS alvar_xdb: 0 of 7 control outputs unknown after a reset
  gray: PASS: 0 misses
  flat: PASS: 0 misses
  clocks: PASS
  idle power: block idle/workload 19.6% (limit 20%) PASS
  ack latency: PASS: 0 misses
  vt share: PASS: 0 misses
  holds: 309 hold cells in 290 trees, by stage: shift 5, tree 304
  holds: 2809 hold cells in 1999 trees, by stage: eco 92, shift 6, tree 2711
  spares: xdb_slice passed
  spares: alvar_xdb passed
  capture proof: PASS
  handoff: all 12 read-backs pass

Every project check passed, the hold-cell report included, and each bad case failed as it must.
The idle share is 10.205 of 52.140 mW, 19.57%. ``make handoff`` wrote 37 files, and its manifest
names the clean commit ``c649fda``.

Mutants
-------

Sign-off's draw on the released RTL caught 27 of 30 mutants over all modules and 18 of 20 in control
logic at the partition, and 29 of 30 and 17 of 20 at the top. Each survivor was taken in turn, with
the bench's runs repeated on each with a logger of every port, and with the capture proof where it
applies. Nine survive; five are equivalent at the ports, and four need a test that the locked
testbench cannot give in this release.

.. list-table:: Surviving mutants
   :header-rows: 1
   :widths: 8 8 34 50

   * - level
     - number
     - place and change
     - verdict
   * - partition
     - 9
     - ``xdb_rx_repair.sv:36``, the lane 15 term of the spare read condition stuck at 1, so the
       spare capture bank is clocked on every change
     - equivalent at the ports: this is release 1.2's capture bank, and the capture proof passes with
       it in place of release 1.3
   * - partition
     - 28
     - ``xdb_rx_status.sv:73``, a core reset no longer clears ``reading``
     - needs a test: during a core reset of 32 cycles or more the receive side goes on writing and
       ``eb_wr_ptr_gray`` steps; the next training start clears both, so the top's ports do not
       change. The specification must first say what the write side does in a core reset, and the
       test must watch the partition's pointer
   * - partition
     - 29
     - ``xdb_slice_regs.sv:423``, ``SKIP_FAULTS`` stops at 0xFFDF
     - needs a test: 65,503 SKIP faults are needed, one per retraining through the top; a
       partition-level run with a read of a non-SKIP entry in every SKIP slot would reach it in
       about 66 us
   * - partition
     - 91
     - ``xdb_deskew.sv:73``, ``rst_n`` dropped from ``train_start``
     - equivalent at the ports for every read that the crossing rule allows: it changes only the
       entry that the pointer does not name in the cycle where the receive reset acts, and that
       entry is written again before the pointer names it
   * - partition
     - 102
     - ``xdb_slice_regs.sv:485``, the core snapshot request toggles in every ring cycle
     - needs a test: ``STATUS`` reads come back one refresh fresher, which the register notes'
       bound on the snapshot's age allows; the notes must fix the refresh before a test can fail it
   * - top
     - 1
     - ``xdb_change_bank.sv:22`` in ``u_slice_2.u_deskew.g_lane[9].u_state``, the reset value of
       lane 9's bit slip is 2
     - needs a test: read ``DESKEW_FOUND_2`` of node 2 in the first cycles after a receive reset of
       module 2 on an idle link and expect 0 until the partner's frames arrive
   * - top
     - 102
     - ``xdb_slice_regs.sv:423`` in ``u_slice_0.u_regs``, ``SKIP_FAULTS`` wraps after 0xFFFF
     - needs a test: as partition mutant 29
   * - top
     - 104
     - ``xdb_link_tx.sv:151``, ``partner_up`` dropped from ``permit_next``
     - equivalent at the ports: the one slot where ``permit`` differs always carries the opening
       REPLAY or NAK, and the extra metadata clock edges load zeros into registers that hold zero
   * - top
     - 105
     - ``xdb_change_bank.sv:26`` in ``u_slice_1.u_rx_check.g_pair[1].u_bank``, the bank loads
       without a read
     - equivalent at the ports: the top uses that data only in the cycle after a read, when both
       hold the word read

The verdicts of 91, 104 and 105 rest on the RTL's argument and on ports equal in all ten runs with
and without each mutant, not on a proof. The stimuli named for 28 and top mutant 1 were shown with
forced resets from modules bound to the bench, and they are not tests. These four are open for the
next release that opens the testbench.

Against release 1.2
-------------------

.. list-table:: Released block of release 1.3 against release 1.2, same scripts
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2
     - release 1.3
   * - idle share
     - 20.02% (10.487 of 52.387 mW)
     - 19.57% (10.205 of 52.140 mW)
   * - setup at SS, partition / top / flat
     - +12.3 / +23.4 / +24.7 ps
     - +12.3 / +23.4 / +24.7 ps
   * - hold at FF, partition func / shift
     - +7.7 / +9.4 ps
     - +7.6 / +9.4 ps
   * - hold at FF, top func / shift
     - +11.5 / +12.2 ps
     - +11.5 / +12.2 ps
   * - hold at FF, flat func / shift
     - +9.8 / +9.8 ps
     - +9.8 / +8.5 ps
   * - spares used, partition
     - 21, 9 pins moved, 51 nets rerouted
     - 25, 10 pins moved, 60 nets rerouted
   * - ``equiv`` reference
     - the base's synthesis with the patch
     - the released RTL's own synthesis
   * - ``core_clk`` over both levels, across-level skew
     - 497.8 to 594.1 ps, 96.4 ps
     - 497.8 to 594.1 ps, 96.4 ps
   * - ``rx_clk`` insertion at the partition
     - 349.3 ps
     - 349.3 ps
   * - Gray buses, worst skew / delay
     - 26.4 / 109.7 ps
     - 26.4 / 109.7 ps
   * - ack latency, throughput
     - 13 cycles, 1,023 / 1,024
     - 13 cycles, 1,023 / 1,024
   * - hold repair cells, top / partition
     - 2,809 / 309
     - 2,809 / 309
   * - placed cells, top + 4 x partition
     - 103,512
     - 103,512
   * - static IR drop, partition / top
     - 0.15% / 1.44%
     - 0.15% / 1.44%
   * - outline, partition / top
     - 4,806.2 / 62,706 um2
     - 4,806.2 / 62,706 um2
   * - mutants caught, partition all / control; top all / control
     - 93.3% / 90%; 96.7% / 80%
     - 90% / 90%; 96.7% / 85%

Not checked
-----------

* The base was not signed off again. Its layouts are release 1.2's, rebuilt by the same scripts.
* The held capture bank keeps an unknown word after a receive reset until the first map load when the
  PHY drives unknown bits at the reset's end. No logic reads it, and the testbench's channel starts at
  zero, so no run meets this case.
* The aim of 19.5% for the idle share is not reached.
