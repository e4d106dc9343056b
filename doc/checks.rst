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
cycles, the SLVT share stays within 35%, and the clock trees meet their
limits over both levels. Each script reads a placed or routed layout of a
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
     - the routed top's database and parasitics, its tree, shift and
       global-route databases, and the partition's timing views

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

On the layouts of commit f800968 both levels pass, and every broken copy
fails.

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
     - 1,585 each
     - inverted
   * - top
     - 14
     - ``core_clk``
     - 1,584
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
     - 20,005
     - 2,796
     - pass, every chain shifts at its traced length and parity
   * - top, broken
     -
     -
     - both fail: the swap leaves chain 12 with 1,057 cells and 19,477 bits
       shifted, and the cut stops chain 12 after 792 cells (18,420 bits
       shifted)

The top holds 4,981 scan cells of its own and 3,756 in each partition. The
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

On the layouts of commit f800968 both levels pass, and both broken copies
fail on ``scan_out`` alone, with one bit unknown after every reset.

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
     - ``u_link.u_tx.tx_slice_slot[3]``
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

On the layouts of commit f800968, timed with both levels' ``6_final.spef``,
every bus passes at every corner. The rows give the delay and skew in ps.

.. list-table:: Gray pointer buses, layouts of f800968
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - bus
     - corner
     - partition delay / skew
     - top delay / skew
     - flat delay / skew
   * - ``u_slice_0``
     - SS
     - 107.4 / 17.7
     - 3.8 / 2.9
     - 111.8 / 21.9
   * - ``u_slice_1``
     - SS
     - 107.4 / 17.7
     - 0.5 / 0.4
     - 105.7 / 19.3
   * - ``u_slice_2``
     - SS
     - 107.4 / 17.7
     - 29.4 / 29.4
     - 137.1 / 51.3
   * - ``u_slice_3``
     - SS
     - 107.4 / 17.7
     - 0.7 / 0.6
     - 105.3 / 19.5
   * - worst bus
     - TT
     - 73.9 / 11.8
     - 21.4 / 21.4 (``u_slice_2``)
     - 95.2 / 35.3 (``u_slice_2``)
   * - worst bus
     - FF
     - 55.4 / 9.1
     - 17.1 / 17.0 (``u_slice_2``)
     - 71.5 / 26.4 (``u_slice_2``)

The partition's pointer register, inverter and port buffer take about
107 ps at SS. At the top most bits reach their synchronizer within 4 ps of
the partition pin. Bit 1 of ``u_slice_2`` passes a buffer that timing
repair placed (``rebuffer10433``) and takes 29.4 ps, which makes
``u_slice_2`` the worst bus. It uses 17% of the delay limit and 34% of the
skew limit. The flat delay of a bit differs from the sum of the two levels
by a few ps, because the partition run loads each pin with the constraints'
5 fF and the flat run with the top's real wire.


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

On the layouts of commit f800968 every net with a load is annotated. Each
session excuses 1,079 drivers without a load (845 unused full-adder carry
outputs and 234 unused SRAM outputs) and 4 tie cells. The check fails on
shift-mode hold at FF. Shift-mode hold is below zero at SS too, where the
session is judged on setup and prints hold for information.

.. list-table:: Flat timing, layouts of f800968, in ps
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
     - 16.2
     - 0
     - 35.0
     - 0
     - setup passes
   * - func
     - FF
     - 111.5
     - 0
     - 12.3
     - 0
     - hold passes
   * - shift
     - SS
     - 5,316.4
     - 0
     - -4.9
     - -23.2
     - setup passes
   * - shift
     - FF
     - 6,168.5
     - 0
     - -21.2
     - -848.7
     - hold fails

The worst functional setup path runs from the input ``ingress_ready`` to
``u_rxbuf.backing_count[1]`` (16.2 ps). Through a partition pin the worst
runs from ``sync_out[1]`` of the pointer synchronizer of ``u_slice_0`` in
``u_align`` to ``skip_ok`` in ``u_slice_3/u_rx_check`` (23.7 ps).
Functional hold keeps 12.3 ps at FF, on a scan input between two
elastic-buffer entries inside each partition, and 15.2 ps through a
partition pin, on ``ring_in_data[4]`` into the override registers of
``u_slice_0``.

Shift-mode hold misses on the top's outputs by 21.2 ps at FF and by 4.9 ps
at SS. At FF 176 outputs fail (174 bits of ``ingress_data``,
``egress_ready`` and ``ingress_valid``, TNS -848.7 ps), and at SS 9 outputs
(8 bits of ``ingress_data`` and ``egress_ready``). The report keeps only
the 20 worst paths, so these counts come from a repeat of each session that
lists every failing end, with the same WNS and TNS. The cause is the
output budget, which counts from the mean ``scan_clk`` arrival. In the flat
run that mean takes in the partitions' registers, and its reference
register (``u_slice_3/u_rx_check.g_pair[4].u_bank.q[13]``) sees
``scan_clk`` at 362.0 ps at FF, while the top's registers launch at about
278 ps (``u_egress.egress_ready`` at 278.4 ps). The top's own sign-off
counts the budget from its own registers and passes. The miss stands in
``signoff/pending`` under ``flat_timing``, and balancing ``scan_clk``
across the levels is the next step.

Over both levels ``core_clk`` reaches the registers from 529.5 to 574.7 ps
at SS (skew 45.2 ps) and from 280.8 to 315.5 ps at FF (skew 34.8 ps), so
insertion and skew pass, and the latest register is 25.3 ps under the
600 ps limit. "Clock tree results" gives the figures by level.

Because the report failed, ``make flat-timing`` stopped before its second
run, so the case without the pointer nets was not repeated on these
layouts. Crosstalk is left out.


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
  ``build/checks/power/units.tsv``.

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
ten, in about 5 GB of memory. The workload's dump takes 2.2 GB of disk.

``make idle-power-slice`` (``--level partition``) measures one partition
alone. It runs the top's RTL with ``u_slice_0`` taken from the routed
netlist.

Idle power results
------------------

On the layouts of commit f800968 the testbench passed both runs on the
routed netlists (seed 1), and every one of the 118,010 drivers took its
activity from the dump in both windows. The parasitics left out 4,028 pins
on nets that cross a partition pin and 1,083 outputs without a load, and no
other pin.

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
     - 3.34
     - 1.16
     - 34.7%
     - 12.0%
   * - top
     - other cells
     - 20.02
     - 1.27
     - 6.4%
     - 13.1%
   * - four partitions
     - clock tree
     - 4.82
     - 2.56
     - 53.1%
     - 26.4%
   * - four partitions
     - other cells
     - 25.09
     - 4.70
     - 18.7%
     - 48.5%
   * - block
     - all
     - 53.27
     - 9.70
     - 18.2%
     - 100%

The windows are 3,114 to 11,306 ns for the workload and 2,441 to 5,613 ns
for the idle run. The idle run takes 18.2% of the workload's standard-cell
power, so the check passes with 1.8 points to spare. The SRAM macros, left
out, took 33.93 mW in the workload window and 23.06 mW in the idle one.
Each partition takes about 1.82 mW when idle. Under the workload
``u_slice_0`` takes 7.18 mW and the others 7.58 mW, because slice 0 carries
the header and only 96 bits of metadata.

The four partitions idle at 24.3% of their own workload power. The block
passes because the top's own cells other than its clock tree fall to 6.4%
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
     - 3.24
     - 1.76
     - 18.2%
   * - elastic-buffer entries (``u_eb_store.g_entry[*]``), four partitions
     - 4.42
     - 1.14
     - 11.8%
   * - the top's ``core_clk`` tree
     - 3.27
     - 1.10
     - 11.3%
   * - ``core_clk`` trees of the four partitions
     - 1.49
     - 0.71
     - 7.3%
   * - transmit pin registers (``u_tx_path.g_pins[*].u_bank``), four partitions
     - 3.00
     - 0.50
     - 5.1%

The receive clocks never stop. The elastic buffer loads one whole 128-bit
entry on every ``rx_clk`` edge, whatever it holds, because the stored CRC
syndrome follows the slot number even when the payload stays zero. The
transmit pin registers change on every IDLE flit, whose CRC and ack fields
change.


Ack latency
===========

"Alvar-XDB specification" limits the time from a flit's last slice at the
PHY pins to its ack on the transmit pins to 16 core cycles. The testbench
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

The figures are from the layouts of commit f800968, seed 1, and the
workload run of ``idle_power.py`` printed the same three. The check fails
on any testbench error and on a missing or failing figure. The cells run
without delays, so the figure counts the cycles of the routed logic, and
the sign-off timing covers whether each cycle is met. The run takes about
half a minute.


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
   ==========================================================  =================  ======================================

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

Clock tree results
------------------

On the layouts of commit f800968 all 78 items pass. The tables are at SS,
in ps.

.. table:: ``rx_clk`` from the partition pin

   ============================  =========  ========  =====  ======  =====  ================
   run                           registers  earliest  mean   latest  skew   capture off mean
   ============================  =========  ========  =====  ======  =====  ================
   partition                     2,732      279.4     295.4  303.7   24.3   2.8
   flat, each ``u_slice_k``      2,732      278.6     294.7  303.0   24.3   2.8
   ============================  =========  ========  =====  ======  =====  ================

The mean lies about 45 ps above the clock plan's aim of 250 ps and leaves
47 ps to the limit. At FF the flat trees run from 152.6 to 165.9 ps.

.. table:: ``core_clk`` from the block pin

   ================================  =========  ==============  ==============  ==============  =====
   registers of                      registers  earliest        mean            latest          skew
   ================================  =========  ==============  ==============  ==============  =====
   top                               4,754      529.5           550.7           564.4           34.9
   each partition, flat              509        556.5 to 559.9  565.3 to 568.7  571.3 to 574.7  14.8
   both levels, flat                 6,790      529.5           555.6           574.7           45.2
   partition alone, from its pin     509        253.0           261.8           267.8           14.8
   ================================  =========  ==============  ==============  ==============  =====

The skew across the hierarchy is 37.2 ps at TT and 34.8 ps at FF. The
mean of 555.6 ps is about 44 ps short of the 600 ps that matches the
neighbouring pipelines. The top drives the partitions' ``core_clk`` pins at
304.3 to 307.5 ps. Through the views, the top run puts each partition's
registers at 556.3 to 559.7 ps on average, about 9 ps earlier than the
flat run.

.. table:: ``ring_clk`` from the block pin

   ================================  =========  ========  =====  ======  =====
   registers of                      registers  earliest  mean   latest  skew
   ================================  =========  ========  =====  ======  =====
   top                               227        620.3     628.6  630.6   10.4
   partitions, flat                  2,060      614.3     622.3  630.2   16.0
   both levels, flat                 2,287      614.3     622.9  630.6   16.4
   ================================  =========  ========  =====  ======  =====

.. table:: ``scan_clk`` from the block pin, shift mode, flat

   ================================  =========  ========  =====  ======  =====
   registers of                      registers  earliest  mean   latest  skew
   ================================  =========  ========  =====  ======  =====
   top, ``core_clk`` tree            4,754      562.5     583.7  597.4   34.9
   top, ``ring_clk`` tree            227        619.9     628.2  630.3   10.4
   partitions, ``core_clk`` trees    2,036      590.9     606.6  619.1   28.1
   partitions, ``ring_clk`` trees    2,060      581.0     594.5  607.4   26.4
   partitions, ``rx_clk`` trees      10,928     630.9     653.7  668.5   37.7
   all                               20,005     562.5     625.9  668.5   106.0
   ================================  =========  ========  =====  ======  =====

Every register has a rising ``scan_clk`` arrival. The partitions' ``rx_clk``
trees shift about 70 ps after the top's ``core_clk`` tree (42 ps at FF), so
a chain that passes between them needs its lock-up latch. The same spread
moves the flat mean against which the top's outputs miss shift-mode hold
(see "Flat timing results").

The SRAM clock pins sit from 9.7 ps before to 19.5 ps after the mean of
their neighbouring registers at SS, and from 8.5 ps before to 12.2 ps after
at FF. The partition holds 1,084 cells named ``hold`` and 231 other
``HB*`` cells among its 17,971, and the top 8,455 and 28 among its own
41,323, which makes 13,743 hold repair cells among the 113,207 of the whole
block.

The case run puts the latest ``core_clk`` register at 681.6 ps with
152.1 ps of skew across the hierarchy, fails on both and exits with code 1.


Hold repair cells
=================

``make hold-report`` traces the top's hold repair cells to the endpoints
that they delay. A cell counts when the repair named it (``hold*``,
``scan_entry_delay*``) or when its master is one of the kit's delay cells
(``HB*``). The cells behind one driver form a tree, and the script times
the worst path through the head of each tree to each endpoint behind it,
in both modes at the slow and fast corners. The endpoint's slack less the
delay through the tree is its slack without the cells. Each cell is then
counted in the class of the tightest endpoint behind it: SRAM inputs by pin
group, partition inputs by pin group, output ports, register ``D`` pins
(from ports or from registers), register ``SI`` pins, and endpoints timed in
the shift mode alone. The report gives each class its cells and endpoints,
the stage that placed them, the capture less launch clock arrival and the
setup slack of the same endpoints, and how many cells an earlier capture
clock (or a lower margin) by 10, 20 and 30 ps would free. The report judges
no limit. It fails when a session cannot be read, on any line it does not
parse, and when an endpoint behind a hold cell has no hold check in any
session. The second run of the target disables the delay cells with
``tests/cases/hold_cells_cut.tcl`` and must fail with exit code 2.


Results on the routed levels
============================

Every result in this document comes from the layouts of commit f800968,
which ``make gds`` built on 2026-12-20. The partition was routed at
22:30 UTC and is unchanged since commit 4e9a067, and the top was routed at
23:33 UTC over it. Both levels give SIGNOFF PASS on these layouts. The
checks ran on them between 23:36 and 23:50 UTC.

.. list-table:: Project checks on the layouts of f800968
   :header-rows: 1
   :widths: 24 16 60

   * - target
     - result
     - figure
   * - ``make scan-check``
     - pass
     - 16 chains and 20,005 scan cells shift, and every broken copy fails
   * - ``make xcheck``
     - pass
     - no control output unknown after any reset
   * - ``make gray-report``
     - pass
     - worst bus ``u_slice_2``, 137.1 ps and 51.3 ps of skew flat at SS
   * - ``make flat-timing``
     - fail
     - shift-mode hold -21.2 ps at FF and -4.9 ps at SS on the top's
       outputs, while functional setup (+16.2 ps) and hold (+12.3 ps) pass
   * - ``make idle-power``
     - pass
     - 18.2% of the workload's standard-cell power
   * - ``make ack-latency``
     - pass
     - 13 cycles, 1,023 flits per 1,024 cycles each way
   * - ``make vt-share``
     - pass
     - no SLVT cell at either level
   * - ``make clock-report``
     - pass
     - 78 items pass, and the late-branch case fails as it must
   * - ``make idle-power-slice``
     - not run
     -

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
     - 17,971
     - 14,699
     - 3,272
     - 0
     - pass, 0% SLVT
   * - top
     - 41,323
     - 35,786
     - 5,537
     - 0
     - pass, 0% SLVT

The flow builds with RVT and LVT cells only, so no SLVT cell is placed.
The top's count holds its own cells and leaves out its 12 SRAMs and 4
partitions.
