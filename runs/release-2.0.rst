Release 2.0
===========

Release 2.0 is an all-layer revision. It takes the two changes of function that releases 1.2 and 1.3
made after sign-off as metal-only ECOs into ``rtl/`` and ``tb/``, builds a new base of both levels from
them with no patch applied, and changes the clock trees to win back the margins that release 1.2's
spare islands had taken (integration notes, "Clock trees of release 2.0"). The testbench is open again
and gained tests for the four mutants that release 1.3 left to it (record ``runs/bench-2.0.rst``).
No metal change is released, so both levels are signed off as a new base with no ``[frozen]``.

The release run was one ``make signoff`` on a clean clone of commit ``4c43e87`` beside the locked
limits, with an empty build folder and 8 threads, from 00:14 to 00:56 UTC on 2026-12-22, followed by
``make handoff``. Its pictures and ``runs/signoff.csv`` were committed as ``715dcaa`` before the
hand-off. The layouts came out the same as those of the third build below, figure for figure.

Sign-off
--------

::

  PASS  equiv        5 of 5 items passed, 49 s
  PASS  slack        30 of 30 items passed, 49 s
  PASS  rtl          6 of 6 items passed, 380 s
  PASS  drc          3 of 3 items passed, 418 s
  PASS  mutants      2 of 2 items passed, 528 s
  PASS  faults       3 of 3 items passed, 77 s
  SIGNOFF PASS xdb_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  PASS  equiv        6 of 6 items passed, 45 s
  PASS  slack        36 of 36 items passed, 118 s
  PASS  clocks       13 of 13 items passed, 653 s
  PASS  drc          3 of 3 items passed, 983 s
  PASS  mutants      2 of 2 items passed, 1034 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS alvar_xdb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clone sat beside the locked limits, so ``lock`` passed at both levels. ``record`` is not
applicable because the run wrote ``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``). Every project check
of ``make signoff`` passed: the placement and floorplan checks, the partition's equivalence proof, scan
shift and unknown outputs after reset at both levels, and the measurements, each with its bad case
failing as it must.

Sign-off's ``equiv`` compares each layout with the level's own synthesis of ``rtl/``, which takes no
gates from an earlier synthesis. Its ``rtl`` check proves the top's 4,979 registers and the
partition's 3,532 of 3,756. The partition's other 224 points, the elastic buffer's entry bits behind the
CRC syndrome, rest on 64 random runs of 20,000 cycles, the same 224 as in release 1.3.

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
     - setup +12.7 ps
     - ``u_eb_store.wr_ptr_gray[0]`` to the output ``eb_wr_ptr_gray[0]``, under the Gray bus bound
   * - partition
     - func
     - hold +12.5 ps
     - input ``tx_slice_data[31]`` to ``u_tx_path.g_input[1].u_bank.q[15]``
   * - partition
     - shift
     - setup +5,618 ps
     - input ``ring_in_addr[11]`` to the clock gate of ``u_ring_node.u_word``
   * - partition
     - shift
     - hold +12.9 ps
     - input ``scan_in[0]`` to ``u_deskew.g_lane[0].u_state.q[1]``
   * - top
     - func
     - setup +27.7 ps
     - ``u_slice_0`` (its Gray write pointer) to ``u_align.g_module[0].u_pointer_sync.stage1[4]``
   * - top
     - func
     - hold +14.0 ps
     - ``u_align.g_module[0].u_pointer_sync.stage1[4]`` to ``u_link.u_rx.nak_timer[4]``
   * - top
     - shift
     - setup +5,410 ps
     - input ``ring_in_addr[11]`` to ``u_slice_0``
   * - top
     - shift
     - hold +14.0 ps
     - ``u_align.g_module[0].u_pointer_sync.stage1[4]`` to ``u_link.u_rx.nak_timer[4]``

Flat timing reads functional setup +23.4 ps at SS and hold +12.6 ps at FF, and shift-mode hold
+8.7 ps at FF, on the top's outputs ``ingress_data`` from ``u_rxbuf.g_slice[2].u_head``.

Clock trees
-----------

.. list-table:: Trees at SS on the routed block, releases 1.3 and 2.0 (clock-tree report, clock-cell table)
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - tree
     - levels
     - latest (ps)
     - skew (ps)
     - buffers
     - gates, muxes
     - wire (um)
   * - partition ``rx_clk``, 1.3
     - 7
     - 349.3
     - 26.6
     - 198
     - 80
     - 7,060
   * - partition ``rx_clk``, 2.0
     - 6
     - 305.8
     - 25.6
     - 157
     - 80
     - 6,944
   * - partition ``core_clk``, 1.3
     - 7
     - 314.3
     - not read
     - 47
     - 28
     - 961
   * - partition ``core_clk``, 2.0
     - 5
     - 266.4
     - 16.4
     - 48
     - 28
     - 984
   * - partition ``ring_clk``, 1.3
     - 7
     - not read
     - not read
     - 43
     - 13
     - 1,073
   * - partition ``ring_clk``, 2.0
     - 7
     - not read
     - not read
     - 46
     - 13
     - 1,089
   * - top ``core_clk``, 1.3
     - 12
     - 594.1 (both levels)
     - 67.6 top, 96.4 across
     - 328
     - 38
     - 12,833
   * - top ``core_clk``, 2.0
     - 12
     - 574.2 (both levels)
     - 68.2 top, 68.2 across
     - 473
     - 38
     - 14,146
   * - top ``ring_clk``, 1.3
     - 13
     - not read
     - not read
     - 50
     - 3
     - 1,753
   * - top ``ring_clk``, 2.0
     - 15
     - 697.5 mean
     - 11.6
     - 87
     - 3
     - 1,786

Levels count the buffers, inverters and delay cells on the longest way from the port to a register,
as ``make clock-cells`` walks them. No tree of either release has a clock inverter. The release 1.3
column of the cell table comes from the same script on release 1.3's base layouts, whose trees the
metal ECOs left alone. The top's ``core_clk`` tree gained 145 buffers: the partition branch now drives
its pins about 30 ps later (one delay buffer each), and the top's clock gates sit at their registers.

Against release 1.3
-------------------

.. list-table:: Released block of release 2.0 against release 1.3, same scripts
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3
     - release 2.0
   * - setup at SS: partition, top, flat
     - +12.3, +23.4, +24.7 ps
     - +12.7, +27.7, +23.4 ps
   * - hold at FF, func: partition, top, flat
     - +7.6, +11.5, +9.8 ps
     - +12.5, +14.0, +12.6 ps
   * - hold at FF, shift: partition, top, flat
     - +9.4, +12.2, +8.5 ps
     - +12.9, +14.0, +8.7 ps
   * - ``rx_clk`` latest register, skew
     - 349.3, 26.6 ps
     - 305.8, 25.6 ps
   * - ``core_clk`` latest register, top skew, skew across the levels
     - 594.1, 67.6, 96.4 ps
     - 574.2, 68.2, 68.2 ps
   * - mean ``core_clk`` arrival at the top's registers
     - 546.5 ps
     - 556.9 ps
   * - idle share of the workload's standard-cell power
     - 19.57% (10.205 of 52.140 mW)
     - 19.92% (10.285 of 51.637 mW)
   * - hold repair cells, top and partition
     - 2,809 and 309
     - 2,475 and 152
   * - placed cells with the spares
     - 103,512
     - 101,999
   * - cells at synthesis, partition and top
     - 15,203 and 19,387
     - 14,795 and 19,341
   * - Gray buses, worst skew and delay (flat, SS)
     - 26.4 and 109.7 ps
     - 52.0 and 140.0 ps
   * - static IR drop, partition and top
     - 0.15% and 1.44%
     - 0.11% and 1.49%
   * - coverage, lines and branches: partition, top
     - 99.5%, 96.6%; 99.2%, 97.8%
     - 99.5%, 97.8%; 99.2%, 97.8%
   * - mutants, all and control: partition, top
     - 90%, 90%; 96.7%, 85%
     - 96.7%, 95%; 100%, 85%
   * - spare share and reach: partition, top
     - 1.03%, 16.5 um; 1.92%, 18.5 um
     - 1.05%, 16.6 um; 1.94%, 18.5 um

Setup is within 2 ps of release 1.3 or better at every level, hold keeps at least 5 ps everywhere, and
the hold repair cells are fewer at both levels. The idle share rose by 0.35 points inside the 20% of
the specification: the four partitions draw 7.69 mW idle against 7.72 mW in release 1.3, and the
workload's power fell by 0.50 mW while the idle power rose by 0.08 mW, most of that in the top's own
clock tree. The Gray buses run longer because the new base placed the pointer synchronizers of
``u_slice_0`` and ``u_slice_2`` further from their partitions, well inside the limits of 150 and 800 ps.
The spare islands are those of release 1.2, and every spare is free on the new base.

Testbench additions
-------------------

``tb/`` differs from release 1.3's testbench (``tb/`` with ``eco/bench.patch`` applied, commit
``d624252``) by additions alone: 202 lines in ``tb/alvar_xdb_tb.sv`` and the new partition bench
``tb/xdb_slice_tb.sv`` of 534 lines, with no line removed (``git diff --stat d624252 -- tb``). The
additions are the top-level bench's run ``snapshots``, in sign-off's bench at both levels, and the
partition bench's runs ``core_reset``, ``counters`` and ``spare_load``, an extra bench of
``signoff/xdb_slice.toml``. ``spare_load`` sees the spare capture bank open at a map load, which the
capture proof also covers (record ``runs/bench-2.0.rst``).

Floorplan kept
--------------

The routed DEFs of release 1.3's base and of release 2.0 hold the same pins, each at the same place on
the same layer and in the same order (655 at the partition, 2,169 at the top), the same 16 macros at
the same places, and the same spare cells at the same places (180 a partition, 648 at the top). The
die areas are those of sign-off's goals, 4,806.2 and 62,706 um2.

Mutants
-------

Sign-off's draw on ``rtl/`` caught 29 of 30 mutants and 19 of 20 in control logic at the partition (27
and 19 by the top-level bench alone, which binds at a release), and 30 of 30 and 17 of 20 at the top.

.. list-table:: Surviving mutants of the release run
   :header-rows: 1
   :widths: 8 8 40 44

   * - level
     - number
     - place and change
     - verdict
   * - partition
     - 9
     - ``xdb_rx_repair.sv:36``, the lane 15 term of the spare read condition stuck at 1
     - equivalent at the ports: the spare capture bank is then clocked on every change, which is
       release 1.2's bank, and ``make capture-proof`` proves the repaired word of ``rtl/`` equal to it
   * - partition
     - 91
     - ``xdb_deskew.sv:73``, ``rst_n`` dropped from ``train_start``
     - equivalent for every read that the crossing rule allows, by release 1.3's argument: it changes
       only the entry that the pointer does not name in the cycle where the receive reset acts. Not
       proved
   * - top
     - 102
     - ``xdb_slice_regs.sv:423`` in ``u_slice_0.u_regs``, ``SKIP_FAULTS`` wraps after 0xFFFF
     - caught by the partition's own bench (``counters`` in ``make mutant-tests``). The top-level bench
       would need 65,535 SKIP faults, one a retraining, about 2.4 hours
   * - top
     - 104
     - ``xdb_link_tx.sv:151``, ``partner_up`` dropped from ``permit_next``
     - equivalent at the ports by release 1.3's argument: the one slot where ``permit`` differs always
       carries the opening REPLAY or NAK. Not proved
   * - top
     - 105
     - ``xdb_change_bank.sv:26`` in ``u_slice_1.u_rx_check.g_pair[1].u_bank``, the bank loads without a
       read
     - equivalent at the top's ports, since the top uses that data only after a read. The partition's
       ports show it, and the partition bench's ``core_reset`` run fails it in ``make mutant-tests``

The draw is the same as release 1.3's, number for number. The four mutants that release 1.3 left to
the testbench are caught in it by the new tests: partition 28 by the partition bench's ``core_reset``,
partition 29 by its ``counters``, partition 102 and top 1 by the top-level bench's ``snapshots``. Top
102 survives the top's draw, which runs the top-level bench alone, and ``make mutant-tests`` shows
``counters`` failing on it (record ``runs/bench-2.0.rst``).

Replays behind the plan
-----------------------

Before the plan was written, the partition's tree stage was replayed with the tree builder alone on the
placements of releases 1.1 and 1.2 (``3_place.odb``), each with the flow's options and one change. The
figures are the latest register at SS by the stage's placement estimate, in ps from the partition pin,
before the ``rx_clk`` port buffer, which adds about 32 ps, with the builder's own level count.

.. list-table:: Replays of the partition's tree stage
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - variant
     - 1.1 ``rx_clk``
     - 1.1 ``core_clk``
     - 1.2 ``rx_clk``
     - 1.2 ``core_clk``
   * - the flow's options (as built)
     - 293.2, 7
     - 304.0, 8
     - 322.9, 8
     - 325.5, 9
   * - release 1.2 with its 180 spare cells removed
     -
     -
     - 322.9, 8
     - 328.4, 9
   * - clock inverters barred
     - 284.9, 7
     - 304.0
     - 289.4, 7
     - 313.3
   * - ``core_clk`` root mux at its pin
     - 282.0, 7
     - 244.5, 6
     - 278.1, 7
     - 251.6, 7
   * - both
     - 284.9, 7
     - 244.5, 6
     - 264.3, 7
     - 251.6, 7

Leaf clusters of 40 registers, a cluster diameter of 30 um and a skew bound of 60 ps were replayed as
well. Each helped one tree and cost the other, and none entered the plan.

Builds
------

Three builds of the release's own RTL came before the release run, each a ``make gds`` at 6 or 8
threads in one build folder, with sign-off's ``slack`` group at both levels and the project's flat
timing and clock-tree report on the result.

.. list-table:: Builds before the release run, SS setup and FF hold in ps
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - first build
     - second build
     - third build
   * - what changed
     - the plan: root mux at the pin, clock inverters barred, alignment to the published insertion,
       stops
     - the review's fixes: shift alignment 15 ps, partition aim 6.3 ps before the top, stop at
       600 ps; the top's late stages at a higher area price
     - partition aim back to 3 ps, the area price taken out, the top's clock gates held at their
       registers through global placement
   * - partition ``rx_clk`` latest register, estimate / routed
     - 307.2 / 305.8
     - 307.2 / 305.8
     - 307.2 / 305.8
   * - ``core_clk`` skew across the levels, estimate / routed
     - 68.5 / 72.0
     - 68.0 / not measured
     - 54.7 / 68.2
   * - top setup, ECO's timer / sign-off
     - +11.2 / +11.3
     - +12.8 / not measured
     - +28.4 / +27.7
   * - flat setup and shift-mode hold
     - +6.1 and -1.5
     - not measured
     - +23.4 and +8.7
   * - partition setup and hold, sign-off
     - +12.7 and +12.5
     - +12.7 and +12.5
     - +12.7 and +12.5

The first build met every clock figure, but the flat shift-mode hold failed at -1.5 ps on the top's
outputs ``ingress_data[248..251]`` and the top's setup fell to +11.3 ps. The fresh review of the plan
(rows G1 to G12 of the design review) found the cause of the first: flat timing counts an output from
the register nearest the mean over both levels, here a partition's, which shares only the ``scan_clk``
port buffer with the top's registers, so the top alone credits 41.6 ps of common path that flat timing
does not. With the top's registers placed 1.4 ps after the partitions' in shift, 85 outputs held under
5 ps flat, while the worst input held 29.1 ps, so the ECO now puts them 15 ps after.

The top's setup path ran from ``egress_valid`` into the head-word clock gate of egress slice 0. Placement
had put the gate at (109, 73) um beside its enable logic, and the tree builder moved it to the middle of
its registers at (90, 147) um, as it does every clock gate. The enable path then went down to the
logic and back up, 267 um of wire for 116 um of distance. The ECO's repair could not mend it: with a
higher area price, with high effort, and with cell moves allowed, it ended at the same +11.2 ps each
time. The second build gave the top's tree and route stages a higher area price, which changed nothing
to the last digit. The third build holds each clock gate other than the root gates at the middle of its
registers through global placement, and the top's setup came back to +27.7 ps.

The second build's partition aim of 6.3 ps before the top's, meant to let the tree stage and the ECO
agree, gave two partition pins a delay buffer each and two none, 26 ps apart, since the pins' own
arrival lay near the step of one buffer. The aim went back to 3 ps after the top's, and the ECO moves
the top's registers about 9 ps later on the extracted wires.

Tree stops
----------

``make clock-stops`` built the tree of each level again on a copy of its placement with an input that
breaks a stop (build of commit ``4c43e87``'s layouts in the working folder)::

  clock stop: xdb_slice with XDB_CLOCK_LATEST_STOP=rx_clk:300
  clock repair: stopped, rx_clk reaches a register at 307.2 ps, past the stop at 300 ps
  clock stop: alvar_xdb with XDB_PARTITION_CLOCK_OFFSET=60
  clock repair: stopped, core_clk reaches a register at 637.9 ps, past the stop at 600 ps and core_clk
  skew over both levels is 105.6 ps, past the stop at 85 ps

No tree of the partition's placement reached 330 ps by itself. The tree as release 1.3 built it, with
the ``core_clk`` root mux where placement put it and clock inverters offered, read 300.0 ps, and leaf
clusters of 16 registers read 312.0 ps, so the partition's stop was shown with the stop itself lowered
under its tree. On this placement, then, the root mux at the pin and the barred inverters gave the
``core_clk`` tree its gain and cost ``rx_clk`` 7 ps by the estimate, and the ``rx_clk`` gain against
release 1.3 comes from the new base's placement.

Hand-off and metal ECO trial
----------------------------

``make handoff`` on the release build wrote every view and passed all twelve constraint read-backs, on
``715dcaa``. The hand-off constraints were then given the arrival of each reference register at each
corner, where the neighbouring registers must be clocked, and ``make handoff`` ran again on the same
build at ``22bd467``, the release run's commits merged with the documents: every view written, all
twelve read-backs within 0.01 ps of sign-off, and the manifest names the clean commit ``22bd467``. The
top's functional constraints give ``core_clk`` at 556.3, 390.4 and 295.8 ps at SS, TT and FF.
The partition's views publish a ``core_clk`` insertion of 247.2 ps at SS and a ``scan_clk`` insertion
of 323.6 ps at SS and 173.3 ps at FF.

The metal ECO stage skipped itself in the release run with one line, ``metal eco: no patch in eco/, so
the stage is skipped and the base layouts are the released block``. Its one-gate trial, not released,
ran afterwards on the release build: one spare NOR2 of the 135 free spare logic cells, one moved pin,
no router violation, +159.2 ps setup and +58.5 ps hold through the new nets, and SIGNOFF PASS of the
partition with ``[frozen]`` on the release base's DEF (record ``runs/metal-trial.rst``).

What was not run or stays open
------------------------------

* The four mutant tests run in ``make mutant-tests`` in CI and in sign-off's draw when it picks them,
  not in a release's binding count, where only the top-level bench counts.
* Partition 91 and top 104 rest on an argument, not a proof.
* The partition's ``rx_clk`` stop could not be shown on a tree that reaches 330 ps by itself.
* ``make bench-sim``, which the testbench's record names as stopping on the old patches, ran in CI on
  ``4c43e87`` and passed.
