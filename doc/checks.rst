========================
Alvar-XDB project checks
========================

Alvar-XDB is built as a top, ``alvar_xdb``, that holds four placed copies of
the link partition ``xdb_slice``. The sign-off command times the levels and
checks their crossings, layout and testbench. The rest is left to the
project's own scripts: every scan chain shifts, no control output is unknown
after a reset, every Gray write-pointer bus keeps its skew and delay, the
levels meet timing when read flat, the idle link's standard-cell power stays
within 20% of full load, and the SLVT share stays within 35%. Each script reads the newest placed or routed
layout of a level, prints each check as it runs, and exits with a non-zero
code on any miss and on any input that it cannot read.


Running the checks
==================

You run the checks from the repository root. Each target places the levels
that it reads if they are not placed yet.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - target
     - script
     - what it reads
   * - ``make scan-check``
     - ``tests/scan/scan_check.py``
     - the netlist of each level, then a broken copy of it
   * - ``make xcheck``
     - ``tests/xcheck/xcheck.py``
     - the netlist of each level
   * - ``make gray-report``
     - ``flow/reports/gray_buses.py`` and ``gray_buses.tcl``
     - the layout, constraints and parasitics of both levels
   * - ``make flat-timing``
     - ``flow/reports/flat_timing.py`` and ``flat_timing.tcl``
     - the routed netlists and parasitics of both levels
   * - ``make idle-power``
     - ``flow/reports/idle_power.py`` and ``idle_power.tcl``
     - the routed partition, with the top's RTL and testbench
   * - ``make vt-share``
     - ``flow/reports/vt_share.py``
     - the routed DEF of each level

The simulations take the newest of ``6_final.v``, ``6_final.def``,
``3_place.v`` and ``3_place.def`` in the results folder of each level under
``build/``, and the Gray report takes the newer of the two DEF files. The top
is read together with the partition's netlist. You can
name the netlists yourself, as Verilog or DEF::

  python3 tests/scan/scan_check.py alvar_xdb --netlist TOP.def --partition SLICE.def
  python3 tests/xcheck/xcheck.py xdb_slice --netlist SLICE.v
  python3 flow/reports/gray_buses.py xdb_slice --router ROUTER --spef xdb_slice=SLICE.spef

Benches, logs and reports go to ``build/checks``. The two simulations run the
kit's cell models under the simulator command in ``tools/sim.sh``, with the
models' timing blocks off, so every cell is a zero-delay function. The kit
has models of its RVT cells only. For each LVT or SLVT cell in the netlist
the scripts write a wrapper that instantiates the RVT twin, because the
function does not depend on the threshold. A cell with neither a model nor a
twin stops the check. The SRAMs run the project's own model
``tb/fakeram_256x128.sv``.

Each check takes a few seconds a level on the current netlists.


Scan shift
==========

``scan_check.py`` first traces every chain in the netlist. It starts at
``scan_in[i]`` and follows the ``SI`` pins of the scan cells through
buffers and inverters until it reaches ``scan_out[i]``. At the top it enters
each partition at its ``scan_in`` pin and continues from its ``scan_out``
pin with the partition's own trace. ASAP7's scan cells have only a ``QN``
output, so each cell inverts, and the trace counts the inversion parity of
the whole chain as well as its length.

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

Note that ``scan_out`` counts as a control output. In functional mode it
shows the last cell of each chain, so a chain that ends on a register that no
reset clears makes it unknown. The check says whether an output is known,
not whether its value is right, which is the testbench's work. The cell
models are pessimistic where an unknown meets a clock gate or a mux, so a
miss can also come from the models and must be read in the waveform.


Gray pointer buses
==================

Each partition's ``eb_wr_ptr_gray`` crosses from its ``rx_clk`` register to
a two-stage synchronizer in the top. The limits on delay and bit-to-bit skew
are those of "Alvar-XDB specification", section "Gray pointer buses"
(800 ps and 150 ps). ``gray_buses.py`` runs ``gray_buses.tcl`` in the router
once for each corner, with the SS, TT and FF libraries of the thresholds that
the flow uses, and prints a table for each bus. It times three views:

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
two show how each level spends it. The flat view links both netlists, which
the level runs write from their layouts, and reads each level's parasitics,
the partition's under each of its four instances.

For every bit the report gives the late and early delay from the launching
clock pin, or from the partition pin at the top. The skew of a bus is its
latest late delay less its earliest early delay over all bits, and its delay
is the latest late delay. The bus passes when the skew is at most 150 ps and
the delay is under 800 ps at every corner. The constraints take the hold
check off these paths, so the early paths are found as unconstrained ones.

A placed level is timed with parasitics estimated from its placement. A
routed level beside a ``6_final.spef`` is timed with that file, and you can
give any extracted file with ``--spef LEVEL=FILE`` or ``GRAY_SPEF``. The top
runs at TT with the partition's slow timing view where no typical one is
built, which only sets the slew at the pins. Clocks are ideal or propagated
as the level's constraints say. The report leaves out crosstalk.


Flat timing
===========

The sign-off command times the top against the partition's timing views,
so its slack leaves out the paths inside the partitions and the skew of
``core_clk`` between the levels. ``flat_timing.py`` times the routed top
and its four partitions as one design. It links ``6_final.v`` of the top
over ``6_final.v`` of the partition, reads the top's ``6_final.spef`` and
the partition's ``6_final.spef`` under each of ``u_slice_0`` to
``u_slice_3``, and reads the top's constraints of the mode with every clock
propagated. Four sessions of ``flat_timing.tcl`` run in OpenROAD, one for
each mode and corner, two at a time with four threads each:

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
of the constraints. Two things differ from the top's own timing:

* The Gray pointer bound is taken without the partition's published
  ``rx_clk`` insertion, so each bit must reach its first synchronizer stage
  within 200 ps of its own pointer register. The script points
  ``XDB_SLICE_LATENCY`` at a file that does not exist.
* The top's constraints say nothing of the crossings inside a partition,
  which the partition's own constraints bound. In the functional mode the
  script sets the same exceptions on the flat clocks (one core period with
  clock latency left out, no hold check) between each ``rx_clk_N`` and
  ``core_clk`` and between each ``rx_clk_N`` and ``ring_clk``, both ways.

Besides the worst slack and the total negative slack, the report lists the
ten worst paths through a pin of a partition instance, and the ``core_clk``
arrival at every rising-edge register of both levels, SRAMs and clock
gates left out. Each register is taken midway between its early and late
arrival. The insertion must be at most 600 ps at every register and the
skew, the latest less the earliest over both levels, at most 100 ps. Full
path reports are kept in ``build/checks/flat/MODE_CORNER``.

You can name other results folders, for example a top from an earlier
build with the partition that it was built on::

  python3 flow/reports/flat_timing.py --top TOP_RESULTS --partition SLICE_RESULTS

The four sessions take about 13 minutes in all. The script fails on any
session that does not finish, on a negative judged slack and on an
insertion or skew over its limit. The timer counts
the nets that the parasitics leave out, and the script prints that count.


Idle power
==========

"Alvar-XDB specification" sets the standard-cell power of a trained link
that carries only IDLE and SKIP flits to at most 20% of the power under the
sustained workload. ``idle_power.py`` measures this ratio on the routed
partition, tested where it stands. It compiles the top's RTL and testbench
with ``u_slice_0`` taken from the partition's ``6_final.v``, so the other
three partitions stay RTL. The netlist runs on the kit's models of the
combinational cells. The kit's sequential models use state tables that the
compiled simulator cannot run, so the script writes a plain model of each
scan flop and clock gate that the netlist uses, and wrappers for the LVT
cells as the scan check does.

The testbench runs twice, and each run dumps the nets of ``u_slice_0`` for
one window:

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

``idle_power.tcl`` then reads the netlist with its ``6_final.spef`` at the
typical corner and the partition's functional constraints, annotates the
dump of the window and reports the power. The run fails when the
testbench reports an error, when a window does not open and close, when
less than 95% of the drivers (cell outputs and input ports) get their
activity from the dump, and when the ratio exceeds 20%. Each load takes the
activity of its driver. The bench build takes about 13 minutes and the two
runs with their power another 4. The partition holds no SRAM, so its whole
power is standard-cell power. A top run would need the SRAMs taken out of
the total.


Threshold mix
=============

``vt_share.py`` counts the cells of each level in its routed ``6_final.def``
by the threshold suffix of the master (``_R``, ``_L`` or ``_SL``). Fill,
tap and decap cells are left out, and at the top the partitions and SRAMs
count as macros. SLVT cells must be at most 35% of the standard cells of
each level. You can name the files yourself, as DEF or netlist::

  python3 flow/reports/vt_share.py xdb_slice=SLICE.def alvar_xdb=TOP.def


Results
=======

The checks were last run on 2026-12-20 on placed layouts (``3_place.def``).
The partition is the layout placed at 18:11 UTC from the partition RTL of
that afternoon, with a 12-entry buffer and a 5-bit pointer. The top is the
layout placed at 17:06 UTC, which holds the partition of 17:05 UTC (8
entries, 4-bit pointer) and a stand-in for the link logic. Its figures show
that the scripts work on a top, not how the final top behaves. The flat Gray
report needs both levels from one build, so it was run on the pair of 17:05
and 17:06 UTC.

.. list-table:: Scan shift
   :header-rows: 1
   :widths: 22 14 30 34

   * - level
     - scan cells
     - chains
     - result
   * - partition, 18:11
     - 3,756
     - 2,732, 509 and 515
     - pass, lengths and parity as traced
   * - partition, broken copies
     -
     -
     - both fail: the swap leaves 2,845 bits shifted, the cut leaves chain 0
       unknown from cell 1,366 on and 1,024 bits shifted
   * - top, 17:06
     - 14,734
     - 12 through the partitions (2,205, 504 and 515 each), 596, 596, 596
       and 50
     - pass, lengths and parity as traced
   * - top, broken copies
     -
     -
     - both fail: 14,535 and 14,138 bits shifted

Chain 0 of the partition (``rx_clk``) holds nearly three quarters of its
scan cells, so it sets the shift time of 2,732 cycles (27 us at 100 MHz).

.. list-table:: Unknown bits after reset
   :header-rows: 1
   :widths: 20 42 38

   * - level
     - control outputs
     - data outputs, not checked
   * - partition, 18:11
     - pass: all 10 known after every reset
     - ``phy_tx_data`` and ``rx_slice_data`` known
   * - top, 17:06
     - fail: ``scan_out`` bits 1, 4, 7, 10, 12, 13 and 14 unknown after
       every reset, the other 6 outputs known
     - ``ingress_data`` 432 of 432 and each ``phy_tx_data`` 128 of 144 bits
       unknown

The unknown ``scan_out`` bits are the ``core_clk`` chains. In that build
they end on transmit data registers of the stand-in (``tx_data``) and, in
each partition, on the transmit pin bank that these registers feed. No reset
clears either, and nothing loads them while no flit is sent. The scan stitch
has since been changed to end each chain on the second stage of its tree's
reset synchronizer where the chain holds one, which all partition chains and
two of the top's do. The other two top ``core_clk`` chains can still end on
a register that no reset clears, so the check must be run again on the first
placed top with the link logic.

.. list-table:: Gray pointer buses, in ps
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - bus, corner
     - partition delay / skew
     - top delay / skew
     - flat delay / skew
     - result
   * - partition of 18:11, SS
     - 96.5 / 15.9
     -
     -
     - pass
   * - partition of 18:11, TT
     - 67.4 / 10.9
     -
     -
     - pass
   * - partition of 18:11, FF
     - 51.1 / 8.5
     -
     -
     - pass
   * - ``u_slice_0``, SS
     - 104.6 / 22.6
     - 59.6 / 58.6
     - 166.3 / 84.0
     - pass
   * - ``u_slice_1``, SS
     - 104.6 / 22.6
     - 55.7 / 10.5
     - 162.6 / 34.4
     - pass
   * - ``u_slice_2``, SS
     - 104.6 / 22.6
     - 64.4 / 63.8
     - 163.6 / 83.3
     - pass
   * - ``u_slice_3``, SS
     - 104.6 / 22.6
     - 62.1 / 61.8
     - 163.8 / 84.6
     - pass

The rows of the four buses are from the pair of 17:05 and 17:06 UTC, at its
worst corner. Every bus passes at TT and FF too, with less delay and skew.
In ``u_slice_0``, ``u_slice_2`` and ``u_slice_3`` some bits pass a buffer in
the top that the others do not, which gives their flat skew of about 84 ps. All figures rest on parasitics estimated from placement, with ideal
clocks, so they are estimates. No routed or extracted layout has been
checked yet.


Results on the routed levels
============================

Flat timing, idle power and the threshold mix were run on 2026-12-20 on
routed layouts. The top of the current build is not routed yet, so the flat
timing ran on the pair from an earlier clean build: the top routed at
20:03 UTC and the partition routed at 20:00 UTC that it holds. The threshold
mix also covers the partition of the current build, routed at 20:06 UTC,
and idle power was measured on that partition alone.

.. list-table:: Flat timing, top of 20:03 with partitions of 20:00, in ps
   :header-rows: 1
   :widths: 14 12 16 16 14 14 14

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
     - result
   * - func
     - SS
     - -93.3
     - -1,323.9
     - 16.9
     - 0
     - setup fails
   * - func
     - FF
     - 98.2
     - 0
     - 1.7
     - 0
     - hold passes
   * - shift
     - SS
     - 5,239.1
     - 0
     - -81.8
     - -461.2
     - setup passes
   * - shift
     - FF
     - 6,103.4
     - 0
     - -52.8
     - -404.6
     - hold fails

In the functional mode the worst setup paths run from ``egress_data`` to
the enables of the egress bank gates (``u_egress.g_slice[k].u_head`` and
``u_spare``, -93.3 to -61.6 ps), the miss that the top shows on its own.
The worst path through a partition boundary starts at
``u_slice_3/u_rx_check.crc_ok`` and ends at ``u_align.slot_count[8]``
(-74.2 ps). Nine more boundary paths miss, from ``crc_ok`` of
``u_slice_3`` into ``u_align`` and from ``u_align.code_here[4]`` to the
bank gate enables of ``u_slice_3/u_rx_check`` (down to -33.1 ps). The Gray
pointer bits pass their 200 ps bound by 6.2 ps at the least. Functional
hold passes at both corners, with 1.7 ps left on ``ring_in_data`` into the
override registers of ``u_slice_0``.

Every shift-mode hold miss ends on a clock gate enable and starts at an
input port with its minimum input delay of 0: ``egress_valid`` and
``egress_data`` into the egress bank gates (down to -81.8 ps at SS), and
``ring_in_valid``, ``ring_in_data`` and ``ring_in_addr`` into the register
gates of ``u_slice_0`` (down to -61.8 ps).

.. list-table:: core_clk insertion at SS, in ps
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - level
     - registers
     - least
     - mean
     - most
   * - top
     - 4,644
     - 551.8
     - 572.3
     - 586.0
   * - ``u_slice_0``
     - 509
     - 548.2
     - 566.4
     - 574.2
   * - ``u_slice_1``
     - 509
     - 541.4
     - 559.6
     - 567.3
   * - ``u_slice_2``, ``u_slice_3``
     - 509 each
     - 544.6
     - 562.8
     - 570.5
   * - all
     - 6,680
     - 541.4
     - 569.4
     - 586.0

The skew across the hierarchy is 44.6 ps at SS and 31.3 ps at FF, where
the insertion runs from 288.7 to 320.0 ps. Both pass. The timer counts
2,193 drivers without parasitics, which are unloaded SRAM outputs and
unused full-adder outputs, and 1,336 top nets that drive a partition input
and are only partly annotated. The part inside the partition, from the pin
to its input buffer, is short. Crosstalk is left out.

.. list-table:: Idle power of the partition of 20:06 as ``u_slice_0``, TT, in mW
   :header-rows: 1
   :widths: 16 18 14 14 12 12 14

   * - run
     - window, ns
     - sequential
     - combinational
     - clock
     - total
     - drivers annotated
   * - workload
     - 3,114 to 11,306
     - 3.11
     - 3.05
     - 1.21
     - 7.37
     - 18,301 of 18,301
   * - idle
     - 2,441 to 5,613
     - 0.65
     - 0.53
     - 0.63
     - 1.81
     - 18,301 of 18,301

The idle run takes 24.6% of the workload's power, over the 20% limit, so
the check fails. The clock tree is the largest part of the idle figure:
its 0.63 mW is about half of its power under the workload, because the
receive clock and the ungated ``core_clk`` branch never stop. Split by
instance, the idle run spends 0.57 mW in clock buffers, 0.26 mW in
``u_eb_store`` and 0.21 mW in ``u_deskew``, which still switch on the
IDLE stream, and 0.37 mW in logic that carries no unit name. Both runs
passed the testbench on the routed netlist of ``u_slice_0`` (seed 1,
throughput 1,023 flits per 1,024 cycles each way, ack latency 13 cycles).
Only the partition was measured. The top and the other three partitions
ran as RTL, and no figure was taken for the top.

.. list-table:: Threshold mix
   :header-rows: 1
   :widths: 26 14 14 14 12 20

   * - level
     - cells
     - RVT
     - LVT
     - SLVT
     - result
   * - partition, 20:06
     - 17,761
     - 13,882
     - 3,879
     - 0
     - pass, 0% SLVT
   * - partition, 20:00
     - 18,336
     - 13,781
     - 4,555
     - 0
     - pass, 0% SLVT
   * - top, 20:03
     - 45,476
     - 37,829
     - 7,647
     - 0
     - pass, 0% SLVT

The flow builds with RVT and LVT cells only, so no SLVT cell is placed.
The top's count holds its own cells and leaves out its 12 SRAMs and 4
partitions.
