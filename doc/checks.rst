========================
Alvar-XDB project checks
========================

Alvar-XDB is built as a top, ``alvar_xdb``, that holds four placed copies of
the link partition ``xdb_slice``. The sign-off command times the levels and
checks their crossings, layout and testbench. The rest is left to the
project's own scripts: every scan chain shifts, no control output is unknown
after a reset, every Gray write-pointer bus keeps its skew and delay, the
levels meet timing when read flat, the idle link's standard-cell power stays
within 20% of full load, the routed block acknowledges a flit within 16
cycles, the SLVT share stays within 35%, the clock trees meet their
limits over both levels, and every logic cell has each type of spare cell
near it. Each script reads a placed or routed layout of a
level, prints each check as it runs, and exits with a non-zero code on any
miss and on any input that it cannot read.


Running the checks
==================

You run the checks from the repository root. Each target builds the levels
that it reads if they are not built yet. The Gray report needs placed
levels, and every other target needs routed ones. ``make signoff`` runs the
scan and reset checks of each level before its sign-off, and then
``make -k measurements``, which runs the other targets of the table except
``idle-power-slice`` and goes on past a failing one.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - target
     - script
     - what it reads
   * - ``make scan-check``
     - ``tests/scan/scan_check.py``
     - the routed netlist of each level, then broken copies of it
   * - ``make xcheck``
     - ``tests/xcheck/xcheck.py``
     - the routed netlist of each level, then a broken copy of it
   * - ``make gray-report``
     - ``flow/reports/gray_buses.py`` and ``gray_buses.tcl``
     - the layout, constraints and parasitics of both levels
   * - ``make flat-timing``
     - ``flow/reports/flat_timing.py`` and ``flat_timing.tcl``
     - the routed netlists and parasitics of both levels
   * - ``make idle-power``
     - ``flow/reports/idle_power.py`` and ``idle_power.tcl``
     - the routed netlists and parasitics of both levels, with the testbench
   * - ``make idle-power-slice``
     - ``flow/reports/idle_power.py`` and ``idle_power.tcl``
     - the routed partition, with the top's RTL and testbench
   * - ``make ack-latency``
     - ``flow/reports/block_ack_latency.py``
     - the routed netlists of both levels, with the testbench
   * - ``make vt-share``
     - ``flow/reports/vt_share.py``
     - the routed DEF of each level
   * - ``make clock-report``
     - ``flow/reports/clock_tree.py`` and ``clock_tree.tcl``
     - the routed netlists and parasitics of both levels and the
       partition's timing views
   * - ``make hold-report``
     - ``flow/reports/hold_cells.py`` and ``hold_cells.tcl``
     - the routed database and parasitics of each level, its tree, shift
       and global-route databases, and at the top the partition's timing
       views
   * - ``make hold-estimate``
     - ``flow/reports/hold_estimate.py`` and ``hold_estimate.tcl``
     - the routed database and parasitics of each level, and at the top the
       partition's timing views
   * - ``make spare-report``
     - ``flow/reports/spare_cells.py``
     - the routed DEF and floorplan of each level
   * - ``make capture-proof``
     - ``tests/capture_hold/run.sh`` and ``capture_hold.sby``
     - the lane capture and receive repair RTL of ``rtl/`` and of a copy
       with the spare bank's hold taken out, which is release 1.2's capture
       bank, then copies of ``rtl/`` with a fault in the hold
   * - ``make mutant-tests``
     - ``tests/mutant_tests/run.py`` and ``tools/bench.sh``
     - ``rtl/``, then copies of it with each mutant of
       ``tests/cases/mutants`` and the capture bank fault without the map
       load, each under the bench run named for it
   * - ``make metal-except``
     - ``flow/metal_except.py``
     - the partition's metal sign-off configuration and both ECO plans, then
       a list short of one spare

The scan and reset checks read the routed ``6_final.v`` in the results
folder of each level under ``build/`` and fail when it is missing. The Gray
report takes the newer of ``3_place.def`` and ``6_final.def``. The top is
read together with the partition's netlist. You can point the scripts at
another build folder with ``--build``, or name the netlists yourself, as
Verilog or DEF, which is how you check a placed level::

  python3 tests/scan/scan_check.py alvar_xdb --build OTHER_BUILD
  python3 tests/scan/scan_check.py alvar_xdb --netlist TOP.def --partition SLICE.def
  python3 tests/xcheck/xcheck.py xdb_slice --netlist SLICE_PLACED.def
  python3 flow/reports/gray_buses.py xdb_slice --router ROUTER --spef xdb_slice=SLICE.spef

Benches, logs and reports go to ``build/checks``. The scan and reset checks
run the kit's cell models under the simulator command in ``tools/sim.sh``,
with the models' timing blocks off, so every cell is a zero-delay
function. The kit has models of its RVT cells only. For each LVT or SLVT
cell in the netlist the scripts write a wrapper that instantiates the RVT
twin, because the function does not depend on the threshold. A cell with
neither a model nor a twin stops the check. The SRAMs run the project's own
model ``tb/fakeram_256x128.sv``.

On the routed netlists the scan check takes 2 s for the partition and 6 s
for the top, and 7 s and 22 s with ``--broken``. The reset check takes 2 s
and 7 s a run.


Testbench runs
==============

The top-level testbench puts the design against a behavioural partner die
that follows the link chapter of the specification. Its receiver keeps the
slot count that it found at its last training start, as the design's does,
so it reads the design's words after a core reset of the design against
the old count. A pin monitor decodes the design's transmit words, and a
scoreboard in each direction fails any word that is repeated or reordered
and allows losses only across the core resets that the run names. You select
a run with ``+test=NAME``. ``make bench-sim`` runs all of them in the
simulator, and sign-off runs them in Verilator. Each run ends with ``BENCH
PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - run
     - what it does
   * - ``workload``
     - sustained traffic both ways over a 160-cycle round trip and 7.75 words
       of module skew. It requires 1,023 flits per 1,024 cycles each way,
       measures the ack latency and then adds egress backpressure.
   * - ``idle``
     - a burst each way, then three SKIP periods of an idle link with the
       design's ingress held, in which the design may send only IDLE and
       SKIP. A core reset ends the run.
   * - ``ppm_fast``, ``ppm_slow``
     - traffic with all four receive clocks 300 ppm fast or slow, so the
       read control must drop SKIP slots or insert bubbles
   * - ``errors``
     - failed flits of every type both ways, a lost NAK and a lost REPLAY,
       acks held back until the no-progress timer replays, corrupted SKIP
       slices and random bit errors
   * - ``credits``
     - both ingress ports stalled until both ends have no credit, then
       released
   * - ``repair``
     - failed lanes both ways, lanes at 0 and 16 UI, maps written in
       mid-traffic and a lane beyond the deskew's reach
   * - ``resets``
     - each receive reset, the core reset and the ring reset alone in
       mid-traffic, with repaired lanes
   * - ``retrain``
     - retrains from either end, also while the other end comes up or
       still echoes the previous session (see below), and partner core
       resets with a lost TRAIN frame or held over a retrain
   * - ``ring``
     - the register ring's five nodes, its timing, the sticky bits and the
       counters
   * - ``snapshots``
     - a receive reset of each partition with its offsets read right after
       it, and the refresh of a partition's counters
   * - ``core_reset_after_up_flag``
     - a core reset of one end 0 to 50 cycles after its first up flag in a
       training of session 0, with traffic both ways (see below)

The run ``core_reset_after_up_flag`` covers the case of that name in the
link chapter. The round trip is 158 cycles, with 81 words of delay to the
partner and 66 to 68 back. Before each reset the end is brought to session
3 and then retrained from UP, so that neither end is fresh. The design is
reset at 21 offsets (0 to 15, 17, 25, 33, 42 and 50 cycles) and the partner
at 7 (0, 4, 9, 17, 26, 38 and 50 cycles). Each case must end in a fresh
restart of both ends within 6,000 cycles, in which the reset end comes up
once and only after the other end has latched its fresh flag, and the link
must then stay up and carry words both ways for 600 cycles. The monitor
takes the design's decision from the fresh flag and fresh echo of its last
training. A fresh restart must open with an ack of 0 and REPLAY(0).

A reset end can only come up wrongly when it aligns again on frames of the
training that the reset cut short. This depends on the phase between the two
ends' frames, and with the design it happens only at offsets up to about
17 cycles. The run therefore fails when no design reset shows the design
aligned before the partner has started a new training, or when in either
direction the other end never resumed first. In the current run the design
aligns on such frames in 4 of its 21 resets, both in the simulator and in
sign-off's bench, and the partner in all 7 of its resets. The run takes
73,000 core cycles, about 5 s in the simulator and 6.7 s in sign-off's
bench.

Each check of the run is seen to fail on a mutant in
``tests/cases/mutants``, which ``make mutant-tests`` runs. Every mutant
below fails the run with the message shown as its first error. The last
two are faults of the partner model (see below).

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - check
     - mutant
     - first failure
   * - fresh restart of both ends within 6,000 cycles
     - ``partner_fresh_only_while_fresh``
     - no fresh restart at both ends within 6000 cycles of the partner's
       core reset
   * - the reset end comes up only after the other end latched its fresh
       flag (design reset)
     - ``flags_without_fresh_echo``
     - the design came up 201 cycles after its core reset, but the partner
       has not latched its fresh flag
   * - the link stays up and carries words both ways for 600 cycles
     - ``fresh_credits_zero``, ``retrain_on_up_flag``
     - 0 outbound and 444 inbound words delivered after the recovery, and
       the link trained again after its recovery
   * - a fresh restart opens with an ack of 0 and REPLAY(0)
     - ``fresh_ack_kept``, ``fresh_replay_from_ack_base``
     - fresh restart of the design, but its first IDLE acks 591, and but it
       opens with REPLAY(567)
   * - the run meets both halves of its case
     - ``start_40_cycles``
     - the run missed its case (no design reset aligned on stale frames)
   * - the reset end comes up once (partner reset)
     - ``partner_retrain_on_session_0_up`` (partner model)
     - the partner came up 2 times after its own core reset, once expected
   * - the reset end comes up only after the other end latched its fresh
       flag (partner reset)
     - ``partner_flags_without_fresh_echo`` (partner model)
     - the partner came up 66 cycles after its core reset, but the design
       does not echo its fresh flag

The mutant ``flags_without_fresh_echo`` is the rule of the RTL before the
fresh echo, and it fails at the design's reset 9 cycles after its up flag,
as that RTL did. ``start_40_cycles`` is a legal design, because START may
last longer than 8 cycles, so only the run's own coverage check fails.

Two checks are not reached first by any fault of the RTL that was tried,
so each is shown failing on a fault planted in the partner model. The
mutant tests apply these patches to a copy of the bench file, as they do
the RTL mutants to a copy of ``rtl/``.

* The reset end coming up more than once. A design that comes up before
  the partner has latched its fresh flag fails the check above at that
  link-up and ends the run. Later, once the partner has latched the flag,
  a second link-up needs a retrain, and the faults that cause one
  (``retrain_on_up_flag``, an up flag dropped in UP, a switch on the
  aligned flag) fail the run before its first reset or at the 600-cycle
  check instead. The partner fault ``partner_retrain_on_session_0_up``
  reaches it. A fresh partner in UP, before it has seen the design up,
  retrains on the design's TRAIN flits with the up flag that echo session
  0. After its core reset at offset 0 it therefore comes up, retrains once
  into session 1 while still fresh and comes up again, and the run fails
  with "the partner came up 2 times after its own core reset, once
  expected". The same check after a design reset, where the design would
  have to come up twice, is reached by no fault that was tried.
* The partner coming up before the design echoes its fresh flag (partner
  reset). The partner counts the design's flags only with the fresh echo
  while it is fresh, so no fault of the design can bring it up without that
  echo. The partner fault ``partner_flags_without_fresh_echo`` drops that
  rule. At its core reset at offset 0 the partner comes up on frames of the
  training that the reset cut short, and the run fails with "the partner
  came up 66 cycles after its core reset, but the design does not echo its
  fresh flag".

The counts of each case are taken at the clock edge that asserts the
reset. Before that was so, a partner that switched to UP in the half cycle
between the count and its reset was taken to have come up after it, and
the second check failed on the legal ``start_40_cycles``.

The partner also checks the fresh echo of the design's TRAIN flits. The
design latches the partner's fresh flag until its link-up and sends it back
in every TRAIN flit, so once a TRAIN flit of a training carries the fresh
echo, every later one must carry it too, up to the design's first normal
flit. That includes the flit in slot 31 of the last frame, which the design
builds after its switch to UP. The partner applies the rule only over an
unbroken run of frame words at consecutive slots of its own count: a MARKER
in slot 0 of each frame, ZERO words in slots 1 to 15 and good TRAIN flits
numbered with their slot in slots 16 to 31. A core reset of the design, a
failed word or a restart of the partner's receiver therefore ends the run.
Every run meets the rule at the first link-up after reset, where the design
has latched the fresh flag of the partner, and the runs with a partner core
reset meet it again later.

A second check of the partner covers the design's way into GOING_UP. The
design may take the partner's aligned flag only when it echoes the design's
current session, and while the design is fresh only with the fresh echo as
well. The partner notes the first slot in which it sent its aligned flag
with each echo, with and without the fresh echo, and drops the note when it
sees the design train in another session. The design's first up flag of a
training must then arrive at least the shortest channel round trip after
that slot, which is the word delay of both directions without either end's
pipeline. Over all runs of the unchanged RTL the smallest margin is 16
slots, in ``core_reset_after_up_flag``.

The run ``retrain`` meets that check where a stale echo could matter. It
retrains the partner from UP, and as soon as the partner has aligned again
it fails the design's words to the partner on module 1 and retrains the
design through ``LINK_CONTROL``. The partner then sees no good flit of the
design's new training and goes on sending its aligned flag with the echo of
the previous session, for longer than the design takes to align again. The
run fails when the design has not aligned again while the partner still
echoes the old session, or when it sends its up flag in its new session
within the 200 cycles that follow. Then the words get through, and the link
must come up after one training of the partner and lose no word. The case
adds about 2,000 core cycles to the run, 18,900 in all.


Scan shift
==========

``scan_check.py`` first traces every chain in the netlist. It starts at
``scan_in[i]`` and follows the ``SI`` pins of the scan cells through
buffers and inverters until it reaches ``scan_out[i]``. The buffers include
the hold buffers (``HB1xp67`` to ``HB4xp67``) that the flow puts on scan
paths to meet hold in the shift mode. At the top it enters each partition
at its ``scan_in`` pin and continues from its ``scan_out`` pin with the
partition's own trace. ASAP7's scan cells have only a ``QN`` output, so
each cell inverts, and the trace counts the inversion parity of the whole
chain as well as its length.

.. list-table:: Chains
   :header-rows: 1
   :widths: 24 30 46

   * - chain
     - level
     - clock tree
   * - ``3k``, ``3k+1``, ``3k+2``
     - partition ``u_slice_k`` (its chains 0, 1 and 2)
     - ``rx_clk``, ``core_clk``, ``ring_clk``
   * - 12, 13, 14
     - top
     - ``core_clk``
   * - 15
     - top
     - ``ring_clk``

The trace fails a level when a chain forks, loops, stops or ends at another
chain's ``scan_out``, when a scan cell is on no chain, when a scan enable
pin is not driven from ``scan_en`` through buffers alone, when a flop or
latch has no scan, and when a chain holds cells of two clock trees. The
clock tree of a cell is the functional clock port that reaches its clock pin
through buffers, clock gates and the test mux.

The simulation then holds ``test_mode`` and ``scan_en`` at 1, the functional
clocks and data inputs at 0 and the resets at 1, and pulses ``scan_clk`` at
100 MHz from an unknown start. It shifts a random pattern into every chain at
once, 64 bits longer than the longest chain. For each chain the script finds
the delay and inversion at which the pattern leaves ``scan_out``. That must
be exactly the traced length and parity, and the pattern must come out
whole. The shifted lengths must also add up to the number of scan cells of
the level, so a chain that loses cells fails even where it still shifts.

With ``--broken`` the script writes two copies of the netlist to a temporary
folder: one in which the ``SI`` pins of two cells of the longest chain are
swapped, and one in which a cell's ``SI`` is cut. It runs the whole check on
each copy and passes only if both fail. ``make scan-check`` runs this after
the check of each level.

The check does not cover shift timing, because the cells have no delay, nor
hold between clock trees, which the shift-mode timing of sign-off checks. It
does not capture or measure test coverage. Negative-edge scan cells and
lock-up latches are reported as faults, because the trace does not model
them, and the current netlists have none.

Scan results
------------

In run record-signoff, on the layouts of commit 314b0cc, both levels pass,
and every broken copy fails.

.. list-table:: Scan chains of the routed levels
   :header-rows: 1
   :widths: 22 22 14 12 30

   * - level
     - chain
     - clock tree
     - cells
     - parity
   * - partition
     - 0
     - ``rx_clk``
     - 2,732
     - same
   * - partition
     - 1
     - ``core_clk``
     - 509
     - inverted
   * - partition
     - 2
     - ``ring_clk``
     - 515
     - inverted
   * - top
     - 0 to 11
     - through ``u_slice_0`` to ``u_slice_3``
     - as above
     - as above
   * - top
     - 12, 13
     - ``core_clk``
     - 1,584 each
     - same
   * - top
     - 14
     - ``core_clk``
     - 1,582
     - same
   * - top
     - 15
     - ``ring_clk``
     - 227
     - inverted

.. list-table:: Scan shift results
   :header-rows: 1
   :widths: 22 14 14 50

   * - level
     - scan cells
     - shift cycles
     - result
   * - partition
     - 3,756
     - 2,796
     - pass, every chain shifts at its traced length and parity
   * - partition, broken
     -
     -
     - both fail: the swap leaves chain 0 with 1,821 cells and 2,845 bits
       shifted, and the cut stops chain 0 after 1,366 cells, so its pattern
       never comes out (1,024 bits shifted)
   * - top
     - 20,001
     - 2,796
     - pass, every chain shifts at its traced length and parity
   * - top, broken
     -
     -
     - both fail: the swap leaves chain 12 with 1,056 cells and 19,473 bits
       shifted, and the cut stops chain 12 after 792 cells (18,417 bits
       shifted)

The top holds 4,977 scan cells of its own and 3,756 in each partition. The
``rx_clk`` chains set the shift length of 2,732 cycles (27.3 us at
100 MHz). Each partition chain passes its pattern whole through the top,
and no chain holds cells of two clock trees.


Unknown outputs after reset
===========================

``xcheck.py`` simulates a level in four states from a start in which every
register is unknown, with ``test_mode``, ``scan_en``, ``scan_clk`` and the
scan inputs at 0 and every other input at its idle value (0, and 1 for
``ingress_ready`` and the resets). Every functional clock runs at its own
period (1.0 ns, 0.9997 ns for each receive clock with its own phase, and
5.0 ns). The bench then:

1. watches the outputs for 20 ns before any reset,
2. asserts every reset together for 150 ns, releases them, waits 100 ns and
   watches the outputs for 100 ns,
3. does the same with each reset alone: ``core_rst_n``, ``ring_rst_n`` and
   each ``rx_rst_n``, one after the other.

A control output passes when none of its bits is unknown during any of the
windows after a reset. The first window must show unknown control outputs,
or the start was not unknown and the run proves nothing. The wide data buses
are left out and reported for information only.

With ``--broken`` the script drives ``scan_out[0]`` of a copy of the netlist
from an added scan cell on ``core_clk`` that no reset reaches, and passes
only if that copy fails on ``scan_out`` and on no other output.
``make xcheck`` runs this after the check of each level.

.. list-table:: Outputs
   :header-rows: 1
   :widths: 16 50 34

   * - level
     - control outputs, checked
     - data outputs, reported only
   * - partition
     - ``eb_aligned``, ``eb_rx_in_reset``, ``eb_wr_ptr_gray``,
       ``ring_out_addr``, ``ring_out_data``, ``ring_out_valid``,
       ``ring_out_write``, ``rx_slice_crc_ok``, ``rx_slice_skip_ok``,
       ``scan_out``
     - ``phy_tx_data``, ``rx_slice_data``
   * - top
     - ``egress_ready``, ``ingress_valid``, ``ring_out_addr``,
       ``ring_out_data``, ``ring_out_valid``, ``ring_out_write``,
       ``scan_out``
     - ``ingress_data``, ``phy_tx_data_0`` to ``_3``

Note that ``scan_out`` counts as a control output. In functional mode each
bit shows the last cell of its chain. Chip integration can share these pins
with functional ones or feed them to a test controller that also runs in
functional mode, and an unknown value there spreads into the chip's own
simulation. Each chain must therefore end on a register that a reset clears.
The check says whether an output is known, not whether its value is right,
which is the testbench's work. The cell models are pessimistic where an
unknown meets a clock gate or a mux, so a miss can also come from the
models and must be read in the waveform.

Reset results
-------------

In run record-signoff, on the layouts of commit 314b0cc, both levels pass,
and both broken copies fail on ``scan_out`` alone, with one bit unknown
after every reset.

.. list-table:: Unknown bits after reset, routed levels
   :header-rows: 1
   :widths: 14 24 34 28

   * - level
     - resets
     - control outputs
     - data outputs, not checked
   * - partition
     - all, ``core_rst_n``, ``ring_rst_n``, ``rx_rst_n``
     - pass: 10 outputs, 62 bits, known after every reset
     - ``phy_tx_data`` (144) and ``rx_slice_data`` (112) known
   * - top
     - all, ``core_rst_n``, ``ring_rst_n``, ``rx_rst_n_0`` to ``_3``
     - pass: 7 outputs, 68 bits, known after every reset
     - ``ingress_data`` (432) and ``phy_tx_data_0`` to ``_3`` (144 each)
       known

Every control output of both levels is unknown before the first reset
except ``rx_slice_crc_ok`` and ``rx_slice_skip_ok``, so the start is
unknown. The ``scan_out`` bits are known because every chain ends on a
register that a reset clears:

.. list-table:: Last cell of each chain
   :header-rows: 1
   :widths: 20 50 30

   * - chain
     - last cell
     - cleared by
   * - partition 0, 1, 2
     - ``u_rx_reset``, ``u_core_reset`` and ``u_ring_reset``, each
       ``stages[1]``
     - ``rx_rst_n``, ``core_rst_n``, ``ring_rst_n``
   * - top 12
     - ``u_link.u_tx.tx_slice_slot[0]``
     - ``core_rst_n``
   * - top 13
     - ``u_clocks.u_core_reset.stages[1]``
     - ``core_rst_n``
   * - top 14
     - ``u_link.u_tx.tx_slice_mode[1]``
     - ``core_rst_n``
   * - top 15
     - ``u_clocks.u_ring_reset.stages[1]``
     - ``ring_rst_n``

The scan stitch places these ends. It gives each chain the register that
matches ``XDB_CHAIN_ENDS`` nearest the middle of the chain's band, and it
stops with an error when a clock tree has fewer such registers than chains.
The top has one reset synchronizer for its three ``core_clk`` chains, so
its ``XDB_CHAIN_ENDS`` (in ``flow/alvar_xdb/config.mk``) also names the
transmit builder's slot and mode registers, which the core reset clears.


Gray pointer buses
==================

Each partition's ``eb_wr_ptr_gray`` crosses from its ``rx_clk`` register to
a two-stage synchronizer in the top. The limits on delay and bit-to-bit skew
are those of "Alvar-XDB specification", section "Gray pointer buses"
(800 ps and 150 ps), and hold at every corner. ``gray_buses.py`` times
three views, each at SS, TT and FF with the libraries of the thresholds
that the flow uses. It runs ``gray_buses.tcl`` in the router once for each
view and corner and prints a table for each bus of each view:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - view
     - from
     - to
   * - partition
     - the pointer register's clock pin
     - the ``eb_wr_ptr_gray`` pin
   * - top
     - the ``u_slice_k/eb_wr_ptr_gray`` pin
     - the ``D`` pin of the first synchronizer stage
   * - flat
     - the pointer register's clock pin in ``u_slice_k``
     - the ``D`` pin of the first synchronizer stage

Only the flat view covers the whole bus that the limits apply to. The other
two show how each level spends it. The top is timed with the partition's
timing view of the same corner, or with the slow one where no other is
built, which only sets the slew at the pins. The flat view links both
netlists, which the level runs write from their layouts, and reads each
level's parasitics, the partition's under each of its four instances.

For every bit the report gives the late and early delay from the launching
clock pin, or from the partition pin at the top. The skew of a bus is its
latest late delay less its earliest early delay over all bits, and its delay
is the latest late delay. The bus passes when the skew is at most 150 ps and
the delay is under 800 ps at every corner. A top delay of 0.0 ps is real
where the synchronizer stands at the pin.

Every session reads the project's functional constraints of its level
(``xdb_slice_func.sdc`` or ``alvar_xdb_func.sdc``). The flow's own
``6_final.sdc`` cannot serve, because its driving cells name the slow
library, which is not loaded at TT and FF. The constraints take the hold
check off the pointers, so the script takes that exception back after
reading them and the timer reports the early paths. On a routed level the
clocks are propagated, and on a placed one they are ideal.

A placed level is timed with parasitics estimated from its placement. A
routed level beside a ``6_final.spef`` is timed with that file, and you can
give any extracted file with ``--spef LEVEL=FILE`` or ``GRAY_SPEF``. The
report leaves out crosstalk.

Gray bus results
----------------

In run record-signoff, on the layouts of commit 314b0cc and timed with both
levels' ``6_final.spef``, every bus passes at every corner. The rows give
the delay and skew in ps.

.. list-table:: Gray pointer buses, layouts of 314b0cc
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - bus
     - corner
     - partition delay / skew
     - top delay / skew
     - flat delay / skew
   * - ``u_slice_0``
     - SS
     - 107.8 / 19.4
     - 30.0 / 26.8
     - 137.3 / 44.1
   * - ``u_slice_1``
     - SS
     - 107.8 / 19.4
     - 0.4 / 0.2
     - 105.1 / 19.2
   * - ``u_slice_2``
     - SS
     - 107.8 / 19.4
     - 25.8 / 25.3
     - 129.5 / 41.2
   * - ``u_slice_3``
     - SS
     - 107.8 / 19.4
     - 0.2 / 0.2
     - 103.2 / 18.5
   * - worst bus
     - TT
     - 73.9 / 12.4
     - 22.9 / 19.7 (``u_slice_0``)
     - 96.3 / 30.4 (``u_slice_0``)
   * - worst bus
     - FF
     - 55.6 / 9.9
     - 18.9 / 15.7 (``u_slice_0``)
     - 72.9 / 22.7 (``u_slice_0``)

The partition's pointer register, inverter and port buffer take about 108 ps
at SS. At the top most bits reach their synchronizer within 6 ps of the
partition pin. Bit 4 of ``u_slice_0`` runs about 75 um to its synchronizer
through a buffer that timing repair placed (``rebuffer10042``) and takes
30.0 ps, which makes ``u_slice_0`` the worst bus. Bit 4 of ``u_slice_2``
passes a repeater of the length repair (``max_length19018``) and takes
25.8 ps. The worst bus uses 17% of the delay limit and 29% of the skew
limit. The flat delay of a bit differs from the sum of the two levels by a few ps,
because the partition run loads each pin with the constraints' 5 fF and the
flat run with the top's real wire.


Flat timing
===========

The sign-off command times the top against the partition's timing views,
so its slack leaves out the paths inside the partitions and the skew of
``core_clk`` between the levels. ``flat_timing.py`` times the routed top
and its four partitions as one design. It links ``6_final.v`` of the top
over ``6_final.v`` of the partition, reads the top's ``6_final.spef`` and
the partition's ``6_final.spef`` under each of ``u_slice_0`` to
``u_slice_3``, and reads the top's constraints of the mode with every clock
propagated. ``make flat-timing`` runs four sessions of ``flat_timing.tcl``
in the router's timer, one for each mode and corner, two at a time with
four threads each:

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - mode
     - corner
     - judged
     - constraints
   * - func
     - SS
     - setup
     - ``alvar_xdb_func.sdc``
   * - func
     - FF
     - hold
     - ``alvar_xdb_func.sdc``
   * - shift
     - SS
     - setup
     - ``alvar_xdb_shift.sdc``
   * - shift
     - FF
     - hold
     - ``alvar_xdb_shift.sdc``

The other check of each session is printed too, for information. The
derates (5% on cells and nets, 10% on the SRAM) and uncertainties are those
of the constraints. Three things differ from the top's own timing:

* The Gray pointer bound is taken without the partition's published
  ``rx_clk`` insertion, so each bit must reach its first synchronizer stage
  within 200 ps of its own pointer register. The script points
  ``XDB_SLICE_LATENCY`` at a file that does not exist.
* The top's constraints say nothing of the crossings inside a partition,
  which the partition's own constraints bound. In the functional mode the
  script sets the same exceptions on the flat clocks (one core period with
  clock latency left out, no hold check) between each ``rx_clk_N`` and
  ``core_clk`` and between each ``rx_clk_N`` and ``ring_clk``, both ways.
* Each level bounds a raw reset by half a period of its domain, the top up
  to the partition pin and the partition from there. In the functional
  mode a reset that enters a partition is bounded by the whole period
  (1,000 ps for ``core_rst_n``, 999.7 ps for ``rx_rst_n_N`` and 5,000 ps for
  ``ring_rst_n``), and a reset into the top's own synchronizers keeps the
  top's half.

Every net with a load must be annotated. A net that crosses a partition pin
has a piece in each file, and the timer joins the two pieces at the pin.
The script checks two things:

* Before the sessions, every port of the partition must have its net in
  the partition's file, and every pin of each partition instance must lie on
  a net of the top's file. The timer counts a driver as annotated when only
  the top's piece of its net is there, so this is the only check that finds
  a missing piece of the partition.
* In each session the timer lists the drivers that have no parasitics, or
  only some of their loads. The script excuses drivers without a load and
  tie cells, prints both counts, and fails on any other driver.

Besides the worst slack and the total negative slack, the report lists the
ten worst paths through a pin of a partition instance, and the ``core_clk``
arrival at every rising-edge register of both levels, SRAMs and clock
gates left out. Each register is taken midway between its early and late
arrival. The insertion must be at most 600 ps at every register and the
skew, the latest less the earliest over both levels, at most 100 ps. Full
path reports and the list of unannotated drivers (``unannotated.tsv``)
are kept in ``build/checks/flat/MODE_CORNER``.

You can name other results folders, for example a top from an earlier
build with the partition that it was built on, or run some sessions
alone::

  python3 flow/reports/flat_timing.py --top TOP_RESULTS --partition SLICE_RESULTS --timer ROUTER
  python3 flow/reports/flat_timing.py --only func_SS --timer ROUTER

``--drop-net NAME`` writes a copy of the partition's parasitics without the
net of that name or of that driver pin (``INSTANCE/PIN``) and times with
the copy. ``make flat-timing`` runs the full report, and then the func SS
session without the net of ``u_eb_store.wr_ptr_gray[0]$_DFFE_PP_/QN`` and
without that of the pin ``eb_wr_ptr_gray[1]``, which must fail on both with
exit code 1.

The four sessions take about 17 s in all. The script fails on any session
that does not finish, on a negative judged slack, on a driver with a load
but no parasitics, and on an insertion or skew over its limit.

Note that OpenSTA in OpenROAD (26Q2) loses the partition's piece of every
net that crosses a partition pin, so under ``--timer openroad`` the
parasitics check fails on about 2,400 drivers.

Flat timing results
-------------------

In run record-signoff, on the layouts of commit 314b0cc, every net with a
load is annotated. Each session excuses 1,074 drivers without a load (840
unused full-adder carry outputs and 234 unused SRAM outputs) and 4 tie
cells. Every judged check passes, and so does every check that a session
prints for information.

.. list-table:: Flat timing, layouts of 314b0cc, in ps
   :header-rows: 1
   :widths: 12 10 16 16 14 14 18

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - result
   * - func
     - SS
     - 18.8
     - 0
     - 20.2
     - 0
     - setup passes
   * - func
     - FF
     - 110.9
     - 0
     - 12.5
     - 0
     - hold passes
   * - shift
     - SS
     - 5,532.6
     - 0
     - 20.2
     - 0
     - setup passes
   * - shift
     - FF
     - 6,265.3
     - 0
     - 5.3
     - 0
     - hold passes

The worst functional setup path runs from the input ``ingress_ready`` to
``u_rxbuf.read_go`` (18.8 ps). Through a partition pin the worst runs from
bit 4 of the Gray write pointer in ``u_slice_0`` to its first synchronizer
stage (33.6 ps), and the read decision from ``sync_out[1]`` of the first
pointer synchronizer in ``u_align`` to the clock-gate enables of
``u_slice_3/u_rx_check`` keeps 43.2 ps. Functional hold keeps 12.5 ps at
FF, on a scan input between two elastic-buffer entries inside
``u_slice_1``, and 22.7 ps through a partition pin, on ``ring_in_addr[6]``
into the ring node of ``u_slice_0``.

Shift-mode hold passes on the top's outputs with 5.3 ps at FF, on
``egress_ready``. At SS the worst shift-mode hold path is the worst
functional one at SS, between two registers of ``u_rxbuf`` (20.2 ps), and
the worst output keeps 36.3 ps (``ingress_data[22]``). The output
budget counts from the mean ``scan_clk`` arrival over both levels, which
the reference register (``u_slice_3/u_eb_store.g_entry[2].stored[100]``)
sees at 385.7 ps at FF. The top's registers shift after the
partitions' mean (see "Clock tree results"), so ``u_egress.egress_ready``
launches at 331.2 ps and its output reaches the pin at 396.2 ps, after the
required 390.9 ps.

Over both levels ``core_clk`` reaches the registers from 494.8 to 576.9 ps
at SS (skew 82.1 ps) and from 272.4 to 314.6 ps at FF (skew 42.2 ps), so
insertion and skew pass, and the latest register is 23.1 ps under the
600 ps limit. "Clock tree results" gives the figures by level.

The second run of ``make flat-timing``, without the partition's nets of
``u_eb_store.wr_ptr_gray[0]$_DFFE_PP_/QN`` and ``eb_wr_ptr_gray[1]``,
fails as it must with exit code 1. The pin check finds no net for
``eb_wr_ptr_gray[1]`` in the partition's file, and the func SS session
finds the pointer register's output in each of the four partitions with a
load but no parasitics. Crosstalk is left out.


Idle power
==========

"Alvar-XDB specification" sets the standard-cell power of a trained link
that carries only IDLE and SKIP flits to at most 20% of the power under the
sustained workload. ``idle_power.py`` measures this ratio on the whole
routed block. It compiles the testbench over the top's ``6_final.v`` and
the partition's ``6_final.v``, which stands for each of ``u_slice_0`` to
``u_slice_3``. The SRAMs run the testbench's model
``tb/fakeram_256x128.sv``. The netlists run on the kit's models of the
combinational cells under the simulator command in ``tools/sim.sh``, with
every cell a zero-delay function, and with wrappers for the LVT cells as
the scan check writes them. The kit's sequential models turn a clock edge
from an unknown enable into an unknown output, so a change bank that starts
unknown would never load. The script therefore writes a plain model of each
scan flop and clock gate, which loads on every rising edge as the RTL does.

The testbench runs twice, and each run dumps the nets of both netlist levels
and the pins of their cells for one window:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - window
   * - ``+test=workload``
     - the throughput window, 8,192 core cycles that start 2,048 cycles after
       the traffic does
   * - ``+test=idle``
     - from ``FIGURE idle_start_ns`` to ``FIGURE idle_end_ns``, three SKIP
       periods of an idle link with a non-zero ack

``idle_power.tcl`` then weighs both windows side by side in OpenROAD at
the typical corner. It links the top over the partition, reads the top's
``6_final.spef`` and the partition's ``6_final.spef`` under each partition
instance (``read_spef -path``), reads the top's functional constraints with
every clock propagated, and annotates the dump. The power of the SRAM
macros, the Macro group of the report, is left out of every figure, because
the limit counts standard cells only. The script prints:

* the totals of both runs and their ratio;
* the power of the top's own cells and of each partition, split into clock
  tree and other cells;
* the fifteen units that take the most idle power. The full list goes to
  ``build/checks/power/units.tsv``;
* the four partitions' power by instance group: the transmit pin bank of
  the spare lanes and the other pin banks, the transmit lane select and
  CRC, the capture bank of the spare lanes and the other capture banks, the
  repair muxes and repaired banks, deskew, the elastic buffer, the
  ``rx_clk`` and ``core_clk`` trees and the rest. A clock gate counts with
  the bank that it clocks. The table goes to ``groups.tsv``.

A clock tree cell is one that a clock port reaches through buffers,
inverters, muxes and clock gates, and the sum of these cells is printed
beside the timer's own Clock group. Registers and clock gates keep their RTL
path in the netlist, and a unit is that path without the bit, with
generate indices merged (``u_eb_store.g_entry[*]``). Every other cell goes
to the unit of the nearest register, clock gate, SRAM or pin that its
output reaches. The port buffers form a unit of their own, and cells that
feed only the scan inputs count as ``scan and test``.

The check fails when the testbench reports an error, when a window does not
open and close, when any driver (cell output or input port) takes no
activity from the dump, when the cells do not add up to the total within
1%, and when the ratio exceeds 20%. It also fails on a pin without
parasitics, except on a net that crosses a partition pin, which the two
parasitic files cover in two pieces, and on an output without a load. Note
that OpenROAD loses the partition's piece of such a net (see "Flat
timing"), so the power leaves out the wire of the nets that partition
outputs drive and the partition's piece of the nets into the partitions.
The two simulations take about two minutes and the two power sessions about
ten, in about 5 GB of memory. The workload's dump takes about 2.1 GB of disk.

``make idle-power-slice`` (``--level partition``) measures one partition
alone. It runs the top's RTL with ``u_slice_0`` taken from the routed
netlist.

Idle power results
------------------

In run record-signoff, on the layouts of commit 314b0cc, the testbench
passed both runs on the routed netlists (seed 1), and every one of the
115,283 drivers took its activity from the dump in both windows. The
parasitics left out 3,706 pins on nets that cross a partition pin and 1,078
outputs without a load, and no other pin.

.. list-table:: Standard-cell power of the routed block, TT, in mW
   :header-rows: 1
   :widths: 16 20 16 16 16 16

   * - part
     - kind
     - workload
     - idle
     - idle/workload
     - share of idle
   * - top
     - clock tree
     - 3.39
     - 1.11
     - 32.7%
     - 11.4%
   * - top
     - other cells
     - 19.04
     - 1.31
     - 6.9%
     - 13.4%
   * - four partitions
     - clock tree
     - 4.92
     - 2.55
     - 51.8%
     - 26.2%
   * - four partitions
     - other cells
     - 25.25
     - 4.78
     - 18.9%
     - 49.1%
   * - block
     - all
     - 52.60
     - 9.75
     - 18.5%
     - 100%

The windows are 3,114 to 11,306 ns for the workload and 2,441 to 5,613 ns
for the idle run. The idle run takes 18.5% of the workload's standard-cell
power (9.748 of 52.600 mW), so the check passes with 1.5 points to spare.
The SRAM macros, left out, took 33.93 mW in the workload window and
23.06 mW in the idle one. Each partition takes about 1.83 mW when idle.
Under the workload ``u_slice_0`` takes 7.24 mW and the others 7.65 mW,
because slice 0 carries the header and only 96 bits of metadata.

The four partitions idle at 24.3% of their own workload power. The block
passes because the top's own cells other than its clock tree fall to 6.9%
of their workload power, since the root gates stop its metadata branches.
``make idle-power-slice`` was not run on these layouts. The largest idle
units are:

.. list-table:: Largest idle units of the routed block, TT, in mW
   :header-rows: 1
   :widths: 50 16 16 18

   * - unit
     - workload
     - idle
     - share of idle
   * - ``rx_clk`` trees of the four partitions
     - 3.40
     - 1.81
     - 18.6%
   * - elastic-buffer entries (``u_eb_store.g_entry[*]``), four partitions
     - 4.42
     - 1.18
     - 12.1%
   * - the top's ``core_clk`` tree
     - 3.33
     - 1.06
     - 10.8%
   * - ``core_clk`` trees of the four partitions
     - 1.43
     - 0.65
     - 6.7%
   * - transmit pin registers (``u_tx_path.g_pins[*].u_bank``), four partitions
     - 3.01
     - 0.49
     - 5.0%

The receive clocks never stop. The elastic buffer loads one whole 128-bit
entry on every ``rx_clk`` edge, whatever it holds, because the stored CRC
syndrome follows the slot number even when the payload stays zero. The
transmit pin registers change on every IDLE flit, whose CRC and ack fields
change.


Ack latency
===========

"Alvar-XDB specification" limits the time from the last bit of a flit at the
PHY pins, on the latest lane of the latest module, to its ack on the
transmit pins to 16 core cycles. The testbench
measures it at the pins in every run with traffic. ``make ack-latency``
runs ``block_ack_latency.py``, which compiles the same bench on the routed
block as the idle-power check, runs ``+test=workload`` and reads its
figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - limit
     - routed block
   * - ``ack_latency_cycles``
     - at most 16
     - 13
   * - ``tx_flits_per_1024_cycles``
     - at least 1,023
     - 1,023
   * - ``rx_flits_per_1024_cycles``
     - at least 1,023
     - 1,023

The figures are from run record-signoff on the layouts of commit 314b0cc,
seed 1, and the workload run of ``idle_power.py`` printed the same three.
The check fails on any testbench error and on a missing or failing figure.
The cells run without delays, so the figure counts the cycles of the routed
logic, and the sign-off timing covers whether each cycle is met. The run
takes about half a minute.


Threshold mix
=============

``vt_share.py`` counts the cells of each level in its routed ``6_final.def``
by the threshold suffix of the master (``_R``, ``_L`` or ``_SL``). Fill,
tap and decap cells are left out, and at the top the partitions and SRAMs
count as macros. SLVT cells must be at most 35% of the standard cells of
each level. You can name the files yourself, as DEF or netlist::

  python3 flow/reports/vt_share.py xdb_slice=SLICE.def alvar_xdb=TOP.def


Clock trees
===========

The sign-off command measures the clock trees of one level at a time, so
its figures leave out the registers of the other level. ``clock_tree.py``
measures every tree of the partition, the top and the flat hierarchy, and
judges them against the limits of "Alvar-XDB specification", section
"Clock trees". You run the whole report, or a part of it, with::

  make clock-report
  python3 flow/reports/clock_tree.py --timer ROUTER --levels flat --corners SS --modes func

The script runs ``clock_tree.tcl`` in the router's timer, which ``make``
passes as ``--timer``, once for each level, mode (func and shift) and
corner (SS, TT and FF), with one corner's libraries in each session. The
partition is read alone with its own constraints, the top with the
partition's timing view of the corner, and the flat hierarchy as flat
timing reads it, with the top's constraints. Every clock is propagated.
The 18 sessions run two at a time with four threads each and take about
25 s.

The parasitics are checked as in "Flat timing". A flat run stops when a
partition pin lacks a piece of its net in either file, and a session stops
when a driver with a load has no parasitics. OpenSTA cannot run the report,
because in the shift mode it carries only the falling edge of ``scan_clk``
through an ``ICGx2`` gate whose test enable is held at 1, so most
registers get no rising arrival.

Each register is taken midway between the early and late arrival of its
rising clock edge, as the sign-off clock check takes it. SRAMs and clock
gates are not counted as registers. Insertion is counted from the block
pin, except that ``rx_clk`` is counted from the partition pin (read flat,
from the first cell behind ``u_slice_k/rx_clk``). The limits are judged
at SS, and TT and FF are printed for information:

.. table::

   ==========================================================  =================  ======================================
   item                                                        limit              judged in
   ==========================================================  =================  ======================================
   ``rx_clk`` insertion, latest register                       350 ps             partition, flat for each ``u_slice_k``
   ``rx_clk`` skew                                             80 ps              partition, flat for each ``u_slice_k``
   capture registers (``u_capture``) off the ``rx_clk`` mean   50 ps              partition, flat for each ``u_slice_k``
   ``core_clk`` insertion, latest register                     600 ps             top, flat over both levels
   ``core_clk`` skew within the top                            80 ps              top, flat
   ``core_clk`` skew across the hierarchy                      100 ps             flat
   ``ring_clk`` and ``scan_clk`` arrival, rising               at every register  every session
   ``rx_clk`` insertion, latest register                       330 ps (aim)       partition, flat for each ``u_slice_k``
   ``core_clk`` skew across the hierarchy                      85 ps (aim)        flat
   ==========================================================  =================  ======================================

The two aims are release 2.0's, inside the limits, and a miss of either
fails the report like a missed limit.

The report also lists the top's arrival at each partition clock pin with
the insertion that the view gives behind it, each SRAM clock pin against
the mean of the registers that feed it and take its outputs, and the hold
repair cells of each level (cells named ``hold*``, and other cells of the
kit's ``HB*`` masters, which also serve as port buffers and as delay cells
at scan inputs). These have no limit.

The script exits with code 1 on a missed limit, and with code 2 when a
file is missing, a session fails or the parasitics are incomplete. Logs
and ``clock_tree.json`` go to ``build/checks/clocks``. ``--case FILE``
sources a Tcl file after the constraints of each session. After the full
report, ``make clock-report`` runs ``tests/cases/clock_late_partition_pin.tcl``
on the flat hierarchy at SS. It sets the first cell behind
``u_slice_1/core_clk`` to 150 ps, and the run must exit with code 1.

``make clock-cells`` walks each tree of the routed levels from its port on
the database and writes ``build/checks/clock_cells/LEVEL.tsv``: the levels
(buffers, inverters and delay cells on the longest way to a register), the
registers and the clock pins of SRAMs and partitions it reaches, the
buffers, inverters, delay cells, clock gates and muxes, and the wire. It
has no limit, and it fails when a port has no net or the database is
missing.

The tree stage of each level stops the build when its own estimate at the
slow corner passes a stop: at the partition when an ``rx_clk`` register lies
past 330 ps, at the top when the ``core_clk`` skew across the levels lies
past 85 ps or a ``core_clk`` register of either level past 600 ps, and at
the top when the partition's views publish no insertion. ``make
clock-stops`` builds the tree again on a copy of each level's placement with
an input that breaks a stop, and fails unless each run ends on its stop.

Clock tree results
------------------

In run record-signoff, on the layouts of commit 314b0cc, all 78 items
pass. The tables are at SS, in ps.

.. table:: ``rx_clk`` from the partition pin

   ============================  =========  ==============  ==============  ==============  =====  ================
   run                           registers  earliest        mean            latest          skew   capture off mean
   ============================  =========  ==============  ==============  ==============  =====  ================
   partition                     2,732      294.2           311.9           321.2           27.0   6.7
   flat, each ``u_slice_k``      2,732      293.4 to 293.5  311.1 to 311.2  320.4 to 320.5  27.0   6.7
   ============================  =========  ==============  ==============  ==============  =====  ================

The mean lies about 62 ps above the clock plan's aim of 250 ps, and the
latest register is 28.8 ps under the limit. At FF the flat trees run from
160.1 to 177.1 ps.

.. table:: ``core_clk`` from the block pin

   ================================  =========  ==============  ==============  ==============  =====
   registers of                      registers  earliest        mean            latest          skew
   ================================  =========  ==============  ==============  ==============  =====
   top                               4,750      494.8           549.9           565.6           70.8
   each partition, flat              509        544.0 to 545.6  559.1 to 560.7  575.4 to 576.9  31.4
   both levels, flat                 6,786      494.8           552.8           576.9           82.1
   partition alone, from its pin     509        262.9           278.0           294.3           31.4
   ================================  =========  ==============  ==============  ==============  =====

The top's earliest registers are the 60 that launch the read decision,
which are clocked early on purpose, at a mean of 496.7 ps, about 53 ps
ahead of the top's mean. Without them the top's registers span 537.6 to
565.6 ps. The skew across the hierarchy is 55.7 ps at TT and 42.2 ps at
FF. The mean of 552.8 ps is about 47 ps short of the 600 ps that matches
the neighbouring pipelines. "Alvar-XDB chip integration", section "Core
clock", says why.
The top drives the partitions' ``core_clk`` pins at 283.4 to 284.5 ps.
Through the views, the top run puts each partition's registers at 553.9 to
555.5 ps on average, about 5 ps earlier than the flat run.

.. table:: ``ring_clk`` from the block pin

   ================================  =========  ========  =====  ======  =====
   registers of                      registers  earliest  mean   latest  skew
   ================================  =========  ========  =====  ======  =====
   top                               227        661.6     674.1  679.0   17.3
   partitions, flat                  2,060      656.6     675.0  683.6   27.0
   both levels, flat                 2,287      656.6     674.9  683.6   27.0
   ================================  =========  ========  =====  ======  =====

.. table:: ``scan_clk`` from the block pin, shift mode, flat

   ================================  =========  ========  =====  ======  =====
   registers of                      registers  earliest  mean   latest  skew
   ================================  =========  ========  =====  ======  =====
   top, ``core_clk`` tree            4,750      615.3     670.4  686.1   70.8
   top, ``ring_clk`` tree            227        659.8     672.2  677.1   17.3
   partitions, ``core_clk`` trees    2,036      630.3     650.9  673.2   42.9
   partitions, ``ring_clk`` trees    2,060      639.9     662.0  673.7   33.8
   partitions, ``rx_clk`` trees      10,928     627.4     650.6  666.0   38.6
   all                               20,001     615.3     656.8  686.1   70.8
   ================================  =========  ========  =====  ======  =====

Every register has a rising ``scan_clk`` arrival. In the shift mode each
partition balances its own three trees, which its run alone puts at means
of 342.1 to 353.5 ps from its pin. The top delays the ``scan_clk`` input of
its ``core_clk`` root mux until its registers reach the partitions' mean
plus an offset. The top's ``core_clk`` tree therefore shifts about 20 ps
after the partitions' ``rx_clk`` trees at SS (8 ps at FF), which gives the
top's outputs their shift-mode hold margin (see "Flat timing results").
The spread over all registers is that of the top's ``core_clk`` tree
alone, whose earliest registers are again the read decision's.

The flow aims each SRAM clock pin 20 ps ahead of the mean of its
registers. On the routed top the report puts the pins from 28.6 ps before
to 17.5 ps after the mean of their neighbouring registers at SS, and from
20.2 ps before to 6.0 ps after at FF. The partition holds 1,216 cells named
``hold`` and 22 other ``HB*`` cells among its 18,070, and the top 8,101 and
21 among its own 38,203, which makes 13,074 hold repair cells among the
110,483 of the whole block.

The case run puts the latest ``core_clk`` register at 698.2 ps with
203.4 ps of skew across the hierarchy, fails on both and exits with code 1.


Hold repair cells
=================

``make hold-report`` traces the hold repair cells of each level to the
endpoints that they delay, the partition first. A cell counts when the
repair named it (``hold*``, ``scan_entry_delay*``) or when its master is one
of the kit's delay cells (``HB*``). Delay cells that the clock scripts place
in the trees, whose names hold ``clock``, ``scan_root`` or ``scan_tree``,
are left out, because they lead to register clock pins. The cells behind one
driver form a tree, and the script times the worst path through the head of
each tree to each endpoint behind it, in both modes at the slow and fast
corners, with the level's own constraints. An input of a plain gate at which
a constant stops the trace is no endpoint and is left out. The endpoint's
slack less the delay through the tree is its slack without the cells. Each
cell is then counted in the class of the tightest endpoint behind it: SRAM
inputs by pin group, partition inputs by pin group, output ports, register
``D`` pins (from ports or from registers), register ``SI`` pins, and
endpoints timed in the shift mode alone. In the partition the ports are
named by their interface: PHY (``phy_rx_data``, ``phy_tx_data``), top
(``tx_slice_*``, ``rx_slice_*``, ``eb_*``), ring and scan. The report gives
each class its cells and endpoints, the stage that placed them, the capture
less launch clock arrival and the setup slack of the same endpoints, and how
many cells an earlier capture clock (or a lower margin) by 10, 20 and 30 ps
would free. The report judges no limit. It fails when a session cannot be
read, on any line it does not parse, and when an endpoint behind a hold cell
has no hold check in any session. You choose the level with
``--level xdb_slice`` or ``--level alvar_xdb`` (the default), and
``make hold-report-slice`` and ``make hold-report-top`` run one level. Each
level writes to its own folder, ``build/checks/holds/LEVEL``. The second run
of each level disables the delay cells with
``tests/cases/hold_cells_cut.tcl`` and must fail with exit code 2.

The stage that placed a cell is found by its name in the tree stage's, the
shift session's and the global route's databases, and a cell in none of them
was placed by the timing ECO stage. A cell is unneeded when every endpoint
behind it meets the level's ECO hold margin (``flow/eco.mk``) at every corner
and in both modes without it. The clock scripts' delay cells at the root
(``*clk_delay*``) are left out with the other tree cells.

``make hold-estimate`` times every endpoint of each level in both modes at
SS and FF three times in one session: with the placement estimate that the
tree stage repairs against, with the global-route estimate, and with the
extracted wires of ``6_final.spef``. For the endpoints within 30 ps of a hold
miss it prints how much slack each estimate shows beyond the extracted wires
(median, 95th and 99th percentile, most), and the worst slack under each.
The tree stage's hold margin in each level's settings is the 5 ps that
sign-off must keep plus the 95th percentile at FF. The report judges no
limit and is not part of ``make signoff``. It fails when a session cannot be
read or a slack line is not understood.


Spare cells
===========

``make spare-report`` reads the routed DEF of each level and reports its
spare cells (see the integration notes, section "Spare cells"): the grid, the
islands and which nodes were moved or dropped, the cells of each type and
their area, and their share of the level's placed cells. For every spare type
it finds the logic cell furthest from its nearest spare of that type,
measured in a straight line between cell centres. Taps, fillers, decaps and
macros are not counted as placed cells. The script checks that:

* every island holds exactly the cells of ``XDB_SPARE_CELLS``, each with its
  name, and every spare input is on the island's tie-low net, which reaches
  no other cell,
* no spare output drives a load,
* the spares are 1 to 2% of the placed cells (``XDB_SPARE_SHARE``),
* every logic cell has each spare type within ``XDB_SPARE_REACH`` (20 um).

It exits with 1 on a miss and 2 on an input that it cannot read. The third
run of the target reads ``tests/cases/spare_cells_far.def``, a small layout
whose only island lies in one corner of 600 logic cells, and must fail on the
reach with exit code 1. You can run the script on a placed level as well::

  python3 flow/reports/spare_cells.py xdb_slice --def build/xdb_slice/results/asap7/xdb_slice/base/3_place.def

The other reports count the spares apart. The placement report and the
floorplan check give the utilization with and without them and count the
spare flops apart from the scan flops, the clock-tree report and the hold-cell
report give the hold repair cells as a share of the placed cells with and
without the spares, and the idle power report gives the spares' power and the
idle ratio without them. The scan check leaves the spare flops out, since they
are on no chain.

Spare cell results
------------------

On the levels of release 1.2 (run release-1.2) both levels pass every check
of the script, and the case fails on the reach as it must (38.1 um against
20 um). The report lays the partition's grid over the whole core and so
prints the north row, which the band along the north edge leaves out, as
dropped and the row below it as moved by 6 um.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - figure
     - partition ``xdb_slice``
     - top ``alvar_xdb``
   * - pitch set, grid
     - 17.5 um, 5 x 3 nodes below a 6 um north band
     - 28 um, 14 x 6 nodes, 27.5 x 26.3 um
   * - islands
     - 15, none moved or dropped
     - 54, 22 moved into the south strip and the SRAM channels, 30 dropped
   * - spare cells
     - 180 (30 each of ``inv``, ``nand2``, ``nor2``, 15 of every other type)
     - 648 (108 each of ``inv``, ``nand2``, ``nor2``, 54 of every other type)
   * - spare area
     - 17.9 um2
     - 64.6 um2
   * - share of the placed cells
     - 1.03% (180 of 17,439)
     - 1.92% (648 of 33,756)
   * - worst reach (type)
     - 16.5 um (``inv``)
     - 18.5 um (``inv``)

.. list-table:: Figures with and without the spares, base of release 1.2
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - partition, with / without
     - top, with / without
   * - utilization after placement
     - 59.1% / 58.7%
     - 52.9% / 52.7%
   * - placed cells
     - 17,439 / 17,259
     - 33,756 / 33,108

The spares draw only leakage, 0.1 uW at TT in the released block, so the
idle ratio is the same with and without them. The floorplan check counts 15
spare flops in the partition and 54 at the top apart from the scan flops, and
the placement checks list the same number of spare flop pins without a
clock.

Results on the routed levels
============================

Release 2.1
-----------

Run release-2.1 was a whole ``make signoff`` from a clean clone of commit
cd48c09 on 2026-12-22, between 21:19 and 22:05 UTC, followed by
``make handoff``, ``make capture-proof``, ``make mutant-tests`` and
``make clock-stops``. No patch stood in ``eco/``, so the metal ECO stage
skipped itself and the released block is the routed base of both levels.
The partition's layout came out as release 2.0's, with the same DEF, netlist
and parasitics.

.. list-table:: Project checks on the released block of release 2.1
   :header-rows: 1
   :widths: 24 16 60

   * - target
     - result
     - figure
   * - ``make scan-check``
     - pass
     - every chain shifts at both levels, and every broken copy fails
   * - ``make xcheck``
     - pass
     - no control output unknown after any reset
   * - ``make gray-report``
     - pass
     - worst delay 140.3 ps and skew 46.9 ps (both ``u_slice_0``) flat at SS
   * - ``make flat-timing``
     - pass
     - functional setup +16.1 ps at SS and hold +11.0 ps at FF, shift-mode
       hold +11.0 ps at FF
   * - ``make clock-report``
     - pass
     - ``rx_clk`` 305.8 ps at the latest register (aim 330 ps); ``core_clk``
       513.6 to 576.2 ps at SS, 60.1 ps in the top and 62.6 ps across the
       levels (aim 85 ps)
   * - ``make clock-cells``
     - written
     - partition ``rx_clk`` 6 levels and 157 buffers, ``core_clk`` 5 and 48;
       top ``core_clk`` 13 and 356
   * - ``make idle-power``
     - pass
     - 19.73% of the workload's standard-cell power (10.223 of 51.814 mW)
   * - ``make ack-latency``
     - pass
     - 13 cycles, 1,023 flits per 1,024 cycles each way
   * - ``make vt-share``
     - pass
     - no SLVT cell at either level
   * - ``make hold-report``
     - pass
     - 3,149 hold repair cells at the top and 152 in each partition
   * - ``make spare-report``
     - pass
     - partition 1.05% and 16.6 um, top 1.91% and 18.5 um
   * - ``make capture-proof``
     - pass
     - the repaired word of ``rtl/`` proved equal to release 1.2's, and both
       faults fail
   * - ``make mutant-tests``
     - pass
     - every run of both benches passes, and each of the 10 mutants fails its
       run
   * - ``make clock-stops``
     - pass
     - each level's tree stage ends on its stop: the partition's ``rx_clk``
       at 307.2 ps against a stop of 300 ps, the top's ``core_clk`` at
       638.7 ps and 111.7 ps of skew with its partition pins 60 ps late

Release 2.0
-----------

Run release-2.0 was a whole ``make signoff`` from a clean clone of commit
4c43e87 on 2026-12-22, between 00:14 and 00:56 UTC, followed by
``make handoff``, ``make clock-cells``, ``make capture-proof``,
``make mutant-tests`` and ``make clock-stops``. No patch stood in ``eco/``,
so the metal ECO stage skipped itself and the released block is the routed
base of both levels.

.. list-table:: Project checks on the released block of release 2.0
   :header-rows: 1
   :widths: 24 16 60

   * - target
     - result
     - figure
   * - ``make scan-check``
     - pass
     - every chain shifts at both levels, and every broken copy fails
   * - ``make xcheck``
     - pass
     - no control output unknown after any reset
   * - ``make gray-report``
     - pass
     - worst delay 140.0 ps (``u_slice_0``) and skew 52.0 ps
       (``u_slice_2``) flat at SS
   * - ``make flat-timing``
     - pass
     - functional setup +23.4 ps at SS and hold +12.6 ps at FF, shift-mode
       hold +8.7 ps at FF
   * - ``make clock-report``
     - pass
     - ``rx_clk`` 305.8 ps at the latest register (aim 330 ps); ``core_clk``
       506.1 to 574.2 ps at SS, 68.2 ps in the top and across the levels
       (aim 85 ps)
   * - ``make clock-cells``
     - written
     - partition ``rx_clk`` 6 levels and 157 buffers, ``core_clk`` 5 and 48;
       top ``core_clk`` 12 and 473
   * - ``make idle-power``
     - pass
     - 19.92% of the workload's standard-cell power (10.285 of 51.637 mW)
   * - ``make ack-latency``
     - pass
     - 13 cycles, 1,023 flits per 1,024 cycles each way
   * - ``make vt-share``
     - pass
     - no SLVT cell at either level
   * - ``make hold-report``
     - pass
     - 2,475 hold repair cells at the top and 152 in each partition
   * - ``make spare-report``
     - pass
     - partition 1.05% and 16.6 um, top 1.94% and 18.5 um
   * - ``make capture-proof``
     - pass
     - the repaired word of ``rtl/`` proved equal to release 1.2's, and both
       faults fail
   * - ``make mutant-tests``
     - pass
     - every run of both benches passes, and each mutant fails its run
   * - ``make clock-stops``
     - pass
     - each level's tree stage ends on its stop

Release 1.3
-----------

Run release-1.3 was a whole ``make signoff`` from a clean clone of commit
a7a6ad5 on 2026-12-21, between 20:36 and 21:25 UTC, followed by
``make handoff``. The released block is the partition after both metal ECOs
and the top as built.

.. list-table:: Project checks on the released block of release 1.3
   :header-rows: 1
   :widths: 24 16 60

   * - target
     - result
     - figure
   * - ``make metal-except``
     - pass
     - 34 frozen exceptions, each a spare that an ECO uses or a cell whose
       pin it moves, and the list short of one spare fails as it must
   * - ``make scan-check``
     - pass
     - every chain shifts at both levels, and every broken copy fails
   * - ``make xcheck``
     - pass
     - no control output unknown after any reset
   * - ``make top-unchanged``
     - pass
     - the top cell's own shapes and instances are the base's, and the
       copy with one partition moved fails as it must
   * - ``make gray-report``
     - pass
     - worst bus ``u_slice_0``, 109.7 ps and 26.4 ps of skew flat at SS
   * - ``make flat-timing``
     - pass
     - functional setup +24.7 ps at SS and hold +9.8 ps at FF, shift-mode
       hold +8.5 ps at FF
   * - ``make idle-power``
     - pass
     - 19.57% of the workload's standard-cell power (10.205 of 52.140 mW)
   * - ``make ack-latency``
     - pass
     - 13 cycles, 1,023 flits per 1,024 cycles each way
   * - ``make vt-share``
     - pass
     - no SLVT cell at either level
   * - ``make clock-report``
     - pass
     - ``core_clk`` 497.8 to 594.1 ps at SS, 96.4 ps across the levels;
       ``rx_clk`` 349.3 ps at the latest register
   * - ``make hold-report``
     - pass
     - 2,809 hold repair cells at the top and 309 in each partition
   * - ``make spare-report``
     - pass
     - see "Spare cell results"
   * - ``make capture-proof``
     - pass
     - the repaired words of releases 1.2 and 1.3 proved equal, and both
       faults fail

Release 1.2
-----------

Run release-1.2 was a whole ``make signoff`` from a clean clone of commit
a9f60be on 2026-12-21, between 16:05 and 17:07 UTC, followed by the base's
own sign-off and measurements in the same build. The released block is the
partition after the metal ECO and the top as built.

.. list-table:: Project checks on the released block of release 1.2
   :header-rows: 1
   :widths: 24 16 60

   * - target
     - result
     - figure
   * - ``make scan-check``
     - pass
     - every chain shifts at both levels, and every broken copy fails
   * - ``make xcheck``
     - pass
     - no control output unknown after any reset
   * - ``make top-unchanged``
     - pass
     - the top cell's own shapes and instances are the base's, and the
       copy with one partition moved fails as it must
   * - ``make gray-report``
     - pass
     - worst bus ``u_slice_0``, 109.7 ps and 26.4 ps of skew flat at SS
   * - ``make flat-timing``
     - pass
     - functional setup +24.7 ps at SS and hold +9.8 ps at FF, shift-mode
       hold +9.8 ps at FF, and the case without the pointer nets fails as it
       must
   * - ``make idle-power``
     - fail
     - 20.02% of the workload's standard-cell power (10.487 of 52.387 mW),
       over 20%: the unused spares repeat lane 15 in idle
   * - ``make ack-latency``
     - pass
     - 13 cycles, 1,023 flits per 1,024 cycles each way
   * - ``make vt-share``
     - pass
     - no SLVT cell at either level
   * - ``make clock-report``
     - pass
     - every item passes (``core_clk`` 497.8 to 594.1 ps at SS, 96.4 ps
       across the levels), and the late-branch case fails as it must
   * - ``make hold-report``
     - fail in the run, pass on the base
     - the run looked for the tree stage's database under the released
       block's links; on the base in the same build it counts 2,809 hold repair cells at the top and 309 in each partition, which the metal ECO leaves as they are
   * - ``make spare-report``
     - pass
     - see "Spare cell results"

Release 1.1
-----------

Run release-1.1 was a whole ``make signoff`` from a clean clone of commit
08a93c9 on 2026-12-21, between 11:05 and 12:07 UTC. It gave SIGNOFF PASS at
both levels and ran every check below on its own layouts.

.. list-table:: Project checks on the layouts of release 1.1
   :header-rows: 1
   :widths: 24 16 60

   * - target
     - result
     - figure
   * - ``make scan-check``
     - pass
     - 16 chains and 20,001 scan cells shift, and every broken copy fails
   * - ``make xcheck``
     - pass
     - no control output unknown after any reset
   * - ``make gray-report``
     - pass
     - worst bus ``u_slice_0``, 136.6 ps and 46.9 ps of skew flat at SS
   * - ``make flat-timing``
     - pass
     - functional setup +20.9 ps at SS and hold +6.0 ps at FF, shift-mode
       hold +6.0 ps at FF, and the case without the pointer nets fails as it
       must
   * - ``make idle-power``
     - pass
     - 18.9% of the workload's standard-cell power (9.70 of 51.37 mW)
   * - ``make ack-latency``
     - pass
     - 13 cycles, 1,023 flits per 1,024 cycles each way
   * - ``make vt-share``
     - pass
     - no SLVT cell at either level
   * - ``make clock-report``
     - pass
     - every item passes (``core_clk`` 504.6 to 578.6 ps at SS, 74.0 ps
       across the levels), and the late-branch case fails as it must
   * - ``make hold-report``
     - pass
     - 2,919 hold repair cells at the top and 157 in the partition, and the
       case without delay cells fails as it must at both levels

Release 1.0
-----------

The sections above, where they give figures, and the rest of this section
come from run record-signoff, a whole
``make signoff`` on the layouts that ``make gds`` built at commit 314b0cc
on 2026-12-21. The partition's GDS was written at 04:12 UTC and the top's
at 04:15 UTC. The run checked the scan chains and resets of each level and
gave SIGNOFF PASS at both, and then ran ``make -k measurements`` on the
same layouts. The checks ran between 04:17 and 05:09 UTC.

.. list-table:: Project checks on the layouts of 314b0cc
   :header-rows: 1
   :widths: 24 16 60

   * - target
     - result
     - figure
   * - ``make scan-check``
     - pass
     - 16 chains and 20,001 scan cells shift, and every broken copy fails
   * - ``make xcheck``
     - pass
     - no control output unknown after any reset
   * - ``make gray-report``
     - pass
     - worst bus ``u_slice_0``, 137.3 ps and 44.1 ps of skew flat at SS
   * - ``make flat-timing``
     - pass
     - functional setup +18.8 ps at SS and hold +12.5 ps at FF, shift-mode
       hold +5.3 ps at FF, and the case without the pointer nets fails as it
       must
   * - ``make idle-power``
     - pass
     - 18.5% of the workload's standard-cell power
   * - ``make ack-latency``
     - pass
     - 13 cycles, 1,023 flits per 1,024 cycles each way
   * - ``make vt-share``
     - pass
     - no SLVT cell at either level
   * - ``make clock-report``
     - pass
     - 78 items pass, and the late-branch case fails as it must
   * - ``make hold-report``
     - fail, then pass on a second run
     - 8,121 hold repair cells at the top in 5,898 trees, and the case
       without delay cells fails as it must
   * - ``make idle-power-slice``
     - not run
     -

``make hold-report`` failed in the recorded run with exit code 2, which
stopped ``make signoff`` at its end. The report followed the kit's delay
cells that trim the clock roots (``scan_root_delay18030`` among them) into
register clock pins, which have no hold check, and counted 4,766 endpoints
without one. Once the report left the clock trees' delay cells out (commit
6680ed4), the target was run again alone on the same layouts at 05:10 UTC.
It passed, and its case run failed with exit code 2 as it must. Every
other target passed in the recorded run itself.

.. list-table:: Threshold mix
   :header-rows: 1
   :widths: 26 14 14 14 12 20

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
     - result
   * - partition
     - 18,070
     - 14,963
     - 3,107
     - 0
     - pass, 0% SLVT
   * - top
     - 38,203
     - 32,459
     - 5,744
     - 0
     - pass, 0% SLVT

The flow builds with RVT and LVT cells only, so no SLVT cell is placed.
The top's count holds its own cells and leaves out its 12 SRAMs and 4
partitions.
