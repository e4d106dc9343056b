Testbench of release 2.0
========================

Release 2.0 takes the function changes of releases 1.2 and 1.3 into ``rtl/``, and its testbench is
open again. Release 1.3 left four mutants of sign-off's draw alive that needed a test the locked
testbench could not give: a core reset's effect on the receive write pointer (partition 28), the
16-bit SKIP fault count at its top (partition 29, top 102), the refresh of the status snapshot
(partition 102) and a deskew offset read right after a receive reset (top 1). The specification now
states each behaviour that those tests check, and the testbench gained two kinds of test:

* the top-level bench's run ``snapshots``, in sign-off's own bench at both levels, which reads every
  module's ``DESKEW_FOUND`` registers right after its receive reset on an idle link, and reads a
  partition's ``CRC_ERRORS`` in 30 consecutive ring cycles while one bit of every word to that module
  is flipped;
* the partition's own bench ``tb/xdb_slice_tb.sv``, an extra bench of ``signoff/xdb_slice.toml``,
  which drives the partition's pins directly. Its run ``core_reset`` watches ``eb_wr_ptr_gray``
  through a core reset, ``counters`` takes ``SKIP_FAULTS`` and ``CRC_ERRORS`` to 0xFFFF with a bad
  read in every core cycle, and ``spare_load`` loads a map onto spare 16 while the spare capture bank
  holds a word from before the load.

The write pointer is a port of the partition but not of the top, and a SKIP fault at the top needs a
SKIP slot, which comes once in 1,024 slots and drops the link to training. The 65,535 faults would take
about 97 million core cycles, 2.4 hours of the top-level bench in Verilator, so those two tests stand in
the partition's bench. Its ``counters`` run costs about 134,000 core cycles and 1.5 s in Verilator.

The release 1.3 record said that the testbench cannot see the spare capture bank open at a map load,
because deskew searches again after every load. The partition's bench can: with only zeros on every
lane after a receive reset, and 0xFF held in the spare bank from the reset, a bank that stays shut at
the load feeds that 0xFF to logical lane 15 and the search finds the lane without a marker.

Runs
----

``make mutant-tests`` runs every run of both benches in the team's simulator, then each mutant of
``tests/cases/mutants`` and the capture bank fault without the map load, each under its own run:

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - patch
     - run
     - first failure
   * - ``reading_core_reset``
     - ``core_reset``
     - the pointer still stepped 78.6 ns after the core reset pin fell
   * - ``skip_count_stop``
     - ``counters``
     - ``SKIP_FAULTS`` reads 0xFFDF where 0xFFFE is due
   * - ``skip_count_wrap``
     - ``counters``
     - ``SKIP_FAULTS`` reads 0x3E7 after 1,000 faults past the top
   * - ``core_snapshot_every_cycle``
     - ``snapshots``
     - ``CRC_ERRORS`` of module 1 went from 52 to 57 in one refresh
   * - ``slip_reset_value``
     - ``snapshots``
     - module 0 lane 9 shows slip 2, 53.0 ns after its receive reset
   * - ``slice_data_load``
     - ``core_reset``
     - the read outputs changed in 29 of 36 cycles without a read
   * - ``capture_hold_load``
     - ``spare_load``
     - lane 15 found (``LANE_STATUS`` 0x8000) on zeros after the map load

Sign-off's function checks ran with 4 threads, the partition on commit ``1039313`` with ``--only
lock,design,bench,coverage,mutants,faults`` and the top on ``1fbfe21``, whose top-level sources and
configuration are the same, with ``--only lock,design,bench,coverage,mutants``.
Both gave SIGNOFF PARTIAL with every check that ran passing, and the lock check had nothing to compare
in this checkout.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - partition
     - top
   * - bench
     - 11 runs pass
     - 11 runs pass
   * - coverage, lines and branches
     - 99.5%, 97.8% (own bench alone 99.5%, 96.6%)
     - 99.2%, 97.8%
   * - mutants, all
     - 29 of 30 (own bench alone 27 of 30)
     - 30 of 30
   * - mutants, control
     - 19 of 20
     - 17 of 20
   * - faults
     - 3 of 3 fail the bench
     - not configured

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - level
     - number
     - place and change
     - verdict
   * - partition
     - 9
     - ``xdb_rx_repair.sv:36``, the lane 15 term of the spare read condition stuck at 1
     - equivalent at the ports: the spare bank is then clocked on every change, which is release 1.2's
       bank, and ``make capture-proof`` proves the repaired word of ``rtl/`` equal to it
   * - partition
     - 91
     - ``xdb_deskew.sv:73``, ``rst_n`` dropped from ``train_start``
     - equivalent for every read that the crossing rule allows, as in release 1.3: it changes only the
       entry that the pointer does not name in the cycle where the receive reset acts
   * - top
     - 102
     - ``xdb_slice_regs.sv:423`` in ``u_slice_0.u_regs``, ``SKIP_FAULTS`` wraps after 0xFFFF
     - not reachable by the top-level bench (see above); the partition bench's ``counters`` run fails
       it in ``make mutant-tests``
   * - top
     - 104
     - ``xdb_link_tx.sv:151``, ``partner_up`` dropped from ``permit_next``
     - equivalent at the ports by release 1.3's argument, not proved
   * - top
     - 105
     - ``xdb_change_bank.sv:26`` in ``u_slice_1.u_rx_check.g_pair[1].u_bank``, the bank loads without a
       read
     - equivalent at the top's ports, because the top uses that data only after a read; the
       partition's port breaks its rule, which the partition bench's ``core_reset`` run fails in
       ``make mutant-tests``

At the partition, mutants 28 and 29 are caught by the partition's bench alone, which sign-off does not
count at a release. Its own bench alone then catches 27 of 30 and 19 of 20, within the bars of 85% and
70%.

What was not run
----------------

``make bench-sim`` stops at ``make metal-sources``, whose patches are gone from ``eco/``. Its runs were
made directly with ``tools/bench.sh design.json``: all 11 pass, and an unknown run fails as it must.
