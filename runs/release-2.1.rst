Release 2.1
===========

Release 2.1 is an all-layer revision of release 2.0 with two changes. The link's TRAIN flits carry
the fresh echo, and a fresh end counts the partner's aligned and up flags only from TRAIN flits with
it (link protocol, "Training" and "Link-up"). The top's constraints give the SRAM's setup and hold
checks the 10% margin of its delays. The partition's RTL and constraints are unchanged. The top's
tree stage counts registers alone in its insertion stop (record "Layout of the fresh echo"). No metal
change is released, so both levels are signed off as a new base with no ``[frozen]``.

The release run was one ``make signoff`` on a clean clone of commit ``cd48c09`` beside the locked
limits, with an empty build folder and 8 threads, from 21:19 to 22:05 UTC on 2026-12-22, followed by
``make handoff``, ``make capture-proof``, ``make mutant-tests`` and ``make clock-stops``. Its pictures
and ``runs/signoff.csv`` were committed with this record. The layouts came out the same as those of
the second build in the record "Layout of the fresh echo", figure for figure, and the partition's DEF,
netlist and parasitics are release 2.0's.

Sign-off
--------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 81 s
  PASS  equiv        5 of 5 items passed, 124 s
  PASS  bench        17 of 17 items passed, 306 s
  PASS  coverage     3 of 3 items passed, 321 s
  PASS  drc          3 of 3 items passed, 464 s
  PASS  mutants      2 of 2 items passed, 586 s
  SIGNOFF PASS xdb_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 57 s
  PASS  slack        36 of 36 items passed, 69 s
  PASS  bench        21 of 21 items passed, 324 s
  PASS  clocks       13 of 13 items passed, 580 s
  PASS  drc          3 of 3 items passed, 1060 s
  PASS  mutants      2 of 2 items passed, 1141 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS alvar_xdb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote ``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``).
Every project check of ``make signoff`` passed: the placement and floorplan checks, the partition's
equivalence proof, scan shift and unknown outputs after reset at both levels, and the measurements,
each with its bad case failing as it must ("Alvar-XDB project checks", section "Release 2.1").

.. list-table:: Worst paths of the top (sign-off); the partition's are release 2.0's
   :header-rows: 1
   :widths: 10 16 74

   * - mode
     - slack
     - path
   * - func
     - setup +7.7 ps
     - ``u_align.g_module[0].u_pointer_sync.sync_out[2]`` to ``u_slice_3/eb_rd_addr[2]``, the read
       decision
   * - func
     - hold +7.7 ps
     - ``u_egress.g_slice[0].head_word[29]`` to ``u_replay_ram_0`` ``wd_in[45]``, at FF
   * - shift
     - setup +5,269 ps
     - input ``ring_in_addr[4]`` to ``u_slice_0/ring_in_addr[4]``
   * - shift
     - hold +7.7 ps
     - the same SRAM input as in the functional mode, at FF

.. list-table:: Against release 2.0
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - top setup, sign-off
     - +27.7 ps
     - +7.7 ps
   * - top hold, func and shift, sign-off
     - +14.0 and +14.0 ps
     - +7.7 and +7.7 ps
   * - flat setup, func hold, shift hold
     - +23.4, +12.6, +8.7 ps
     - +16.1, +11.0, +11.0 ps
   * - ``core_clk`` over both levels, skew, SS
     - 506.1 to 574.2 ps, 68.2 ps
     - 513.6 to 576.2 ps, 62.6 ps
   * - top's mean ``core_clk`` arrival, SS
     - 556.9 ps
     - 561.9 ps
   * - hold repair cells, top
     - 2,475
     - 3,149
   * - idle share
     - 19.92%
     - 19.73%
   * - top IR drop
     - 1.49%
     - 1.39%
   * - placed cells with the spares
     - 101,999
     - 102,572
   * - control mutants caught at the top
     - 85%
     - 80%

The top's hold cells exceed the aim of 3,090 that release 2.0 set itself, and stay under the limit of
4,000. The record "Layout of the fresh echo" gives the cause: the SRAM's hold check carries 5 ps more,
and the SRAMs' clocks sit 13 ps later against their write data registers than in release 2.0. Top
mutant 108 is new in sign-off's draw and survives. It inverts bit 7 of ``rx_incoming`` at link-up,
which no flit reads before a REPLAY loads the whole field, by reading the RTL and not by a proof.

Hand-off
--------

``make handoff`` wrote the views into ``build/handoff`` and read each one back:

::

  handoff: alvar_xdb_func_SS: alvar_xdb_func_SS.sdc read alone gives setup 7.70 ps and hold 21.92 ps; sign-off 7.70 and 21.93 ps, from the same registers
  handoff: alvar_xdb_func_FF: alvar_xdb_func_FF.sdc read alone gives setup 232.05 ps and hold 7.71 ps; sign-off 232.05 and 7.71 ps, from the same registers
  handoff: alvar_xdb_shift_FF: alvar_xdb_shift_FF.sdc read alone gives setup 6148.13 ps and hold 7.71 ps; sign-off 6148.13 and 7.71 ps, from the same registers
  handoff: all 12 read-backs pass
  handoff: alvar_xdb_slow reads back with the abstract's 2167 pins

The three bad constraint files and the bus over its skew limit of the hand-off's own cases were
refused, as they must be. The clone then held the run's pictures and ``runs/signoff.csv`` uncommitted,
so the manifest names commit ``cd48c09`` "with local changes"; those files are the ones committed
with this record, and nothing that the layouts are built from had changed.

``make capture-proof`` proved the repaired word of ``rtl/`` equal to release 1.2's, and both faults
failed. ``make mutant-tests`` passed every run of both benches and failed each of the 10 mutants in
its run, the three of the fresh echo in ``retrain``. ``make clock-stops`` ended the partition's tree
stage at 307.2 ps against a stop of 300 ps, and the top's at 638.7 ps and 111.7 ps of skew with its
partition pins 60 ps late.
