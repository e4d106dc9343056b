==========================
Alvar-XDB chip integration
==========================

Alvar-XDB is placed beside the die-to-die PHY, with its four link partitions
``u_slice_0`` to ``u_slice_3`` in a row along its south edge, west to east,
each above the PHY module that it serves. The PHY deserializes eight bits per
lane and forwards one receive clock per module. The block sends transmit
words back on ``core_clk``, which is also the PHY's transmit word clock.
Egress and ingress meet the switch pipeline on the north edge, and the
register ring passes through the block from west to east. The ports and their
budgets are listed in "Alvar-XDB interface". This chapter gives what the chip
must provide so that the block's timing, supply and test hold once it is
placed, and what the chip may assume of the block.


Pins
====

The signal pins lie on M5 along the north and south edges and on M4 along the
west and east edges, each 0.024 um wide. Their order follows the data flow.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - edge
     - pins
     - order
   * - south, under ``u_slice_N``
     - ``phy_rx_data_N``, ``phy_tx_data_N``, ``rx_clk_N``, ``rx_rst_n_N``
     - Each pin stands straight under the partition pin that it connects
       to. Lanes 0 to 17 run west to east, with the eight receive bits and
       then the eight transmit bits of a lane side by side, lowest bit
       first. ``rx_clk_N`` and ``rx_rst_n_N`` stand between lanes 8 and 9.
   * - north, above ``u_slice_k``
     - ``scan_in`` and ``scan_out`` bits ``3k`` to ``3k+2``, and the
       metadata bytes that slice k carries
     - West to east, ``scan_in[3k]``, ``scan_out[3k]`` and so on, then for
       each byte its eight ``egress_data`` bits and its eight
       ``ingress_data`` bits, lowest first. The column above ``u_slice_0``
       holds bytes 0 to 11, and the columns above ``u_slice_1`` to
       ``u_slice_3`` hold bytes 12 to 25, 26 to 39 and 40 to 53.
   * - north, middle, between the columns of ``u_slice_1`` and
       ``u_slice_2``
     - core clock, handshakes, core reset and test controls
     - West to east, ``scan_in[12]`` to ``scan_in[15]``, ``egress_valid``,
       ``egress_ready``, ``test_mode``, ``scan_clk``, ``core_clk``,
       ``core_rst_n``, ``scan_en``, ``ingress_valid``, ``ingress_ready``,
       ``scan_out[12]`` to ``scan_out[15]``.
   * - west
     - ring input
     - South to north, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_write``, ``ring_in_addr[0]`` to ``[15]`` and
       ``ring_in_data[0]`` to ``[31]``, from above the port strip along the
       south edge to 1 um short of the north-west corner.
   * - east
     - ring output
     - South to north, ``ring_out_valid``, ``ring_out_write``,
       ``ring_out_addr[0]`` to ``[15]`` and ``ring_out_data[0]`` to ``[31]``,
       over the same height as the west edge.

The position of every pin is written by ``make handoff`` (see "Hand-off
views"). Place each PHY module under its partition so that its lane pins line
up with the block's, because the receive wires of a module must stay short
and matched to its clock (see "Receive clocks").


Clocks
======

In the functional mode the block runs on ``core_clk``, the four receive
clocks and ``ring_clk``, and in the shift mode on ``scan_clk`` alone. Their
periods and sources are given in "Alvar-XDB specification", section "Levels,
modes and clocks". The figures below come from the clock-tree report of
"Alvar-XDB project checks", section "Clock trees", on the routed layouts of
release 2.1, with each register taken midway between its early and late
arrival. The limits and
aims apply at SS.

.. list-table:: Clock insertion, in ps
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - figure
     - limit or aim
     - SS
     - TT
     - FF
   * - ``core_clk`` from the block pin, mean of the top's registers
     - near 600 (aim)
     - 561.9
     - 395.2
     - 301.0
   * - ``core_clk`` from the block pin, mean of each partition's registers
     -
     - 564.9 to 569.4
     - 402.4 to 405.4
     - 310.2 to 313.0
   * - ``core_clk`` from the block pin, earliest register of both levels
     -
     - 513.6
     - 359.7
     - 272.4
   * - ``core_clk`` from the block pin, latest register of both levels
     - 600
     - 576.2
     - 408.9
     - 316.1
   * - ``rx_clk`` from the partition pin, mean
     - about 250 (aim)
     - 297.9
     - 210.3
     - 160.9
   * - ``rx_clk`` from the partition pin, latest register
     - 350 (330 aim)
     - 305.8
     - 216.4
     - 166.0
   * - ``ring_clk`` from the block pin, mean of the top's registers
     -
     - 618.2
     - 437.6
     - 333.8
   * - ``scan_clk`` in shift from the block pin, mean of all registers
     -
     - 655.5
     - 461.1
     - 351.7
   * - ``scan_clk`` in shift, latest less earliest register
     -
     - 132.5
     - 80.9
     - 56.2

Release 2.0 read ``core_clk`` from 506.1 to 574.2 ps over both levels at SS,
with the top's mean at 556.9 ps, and ``scan_clk`` in shift spread over
94.7 ps. In release 2.1 the top's ``ring_clk`` registers shift 112 ps
before its ``core_clk`` registers at SS (means of 576.3 and 688.5 ps), which
makes most of the 132.5 ps, and the shift mode's hold is signed off with them
there.
Release 1.3, whose trees the spare islands of release 1.2 had moved, read
``core_clk`` from 497.8 to 594.1 ps over both levels at SS, with the top's
mean at 546.5 ps and the partitions' means at 584.1 to 585.0 ps, and
``rx_clk`` at a mean of 341.3 ps and 349.3 ps at the latest register (FF:
``core_clk`` 256.0 to 332.6 ps, ``rx_clk`` 179.8 and 186.4 ps). "Clock trees
of release 2.0" explains the change.

Core clock
----------

``core_clk`` enters at the middle of the north edge. A test mux and the root
clock gates stand beside the pin, and the top's tree leaves them for the
top's registers and SRAMs. The partitions' ``core_clk`` pins hang on a branch
of their own from the root mux. Each pin is driven earlier by the insertion
that the partition's timing view publishes, so the registers of both levels
meet at one mean. The tree stage aims both by the placement estimate, and the
timing ECO stage then trims the root's delay buffers on the extracted wires,
so that the top's registers sit 6.3 ps after the partitions' at SS by the
insertion that the partition's views publish, and in the shift mode 15 ps
after them at FF (see "Clock trees of release 2.0"). Since the published
insertion leaves out the driving cell on the partition's clock pin, the
top's registers sit 3 to 8 ps before the partitions' at SS on the routed
block, and 15 ps after them at FF in the shift mode.

The specification allows at most 600 ps from the block pin at every register
and holds the mean near 600 ps to match the neighbouring pipelines. The
budgets of the egress, ingress and PHY transmit ports count from the measured
mean arrival at the top's registers, not from 600 ps. You must therefore
clock the neighbouring pipelines' registers and the PHY's ``core_clk`` pin at
that arrival, at each corner. A neighbour that is clocked later than the
mean loses the difference from its setup budget into the block and from its
hold margin on the block's outputs, and one clocked earlier loses it the
other way round. The hand-off constraints name the register nearest that
mean at each corner (see "Hand-off views").

The mean at SS stays 38 ps short of 600 ps, at 561.9 ps over the top's
registers. The latest register, one of ``u_slice_3``'s, sits 14 ps after it
at 576.2 ps, and the top's own latest at 573.7 ps. The tree stage aims the
mean where its own estimate, which reads the latest register 15 to 27 ps later than the extracted wires, keeps that
register under its stop at 600 ps. The read decision's registers sit about
50 ps ahead of the top's mean (see below), which with the top's own spread
takes 60 of the 80 ps that the top's skew may take. Release 2.1's mean is
5.0 ps later than release 2.0's 556.9 ps, so you must clock the
neighbouring pipelines' registers and the PHY's ``core_clk`` pin that much
later, at 561.9, 395.2 and 301.0 ps at SS, TT and FF, or give up as much
setup budget into the block and hold margin on its outputs.
If the neighbouring pipelines must be clocked at 600 ps, delay the block's
``core_clk`` ahead of its pin by the difference at each corner. The block's
own figures from the pin are then unchanged.

Two groups of ``core_clk`` sinks are clocked ahead of the tree on purpose.
The read decision's launching registers, which are the second stages of the
write-pointer synchronizers and the code registers beside them in
``u_align``, hang on a net higher up the tree and are clocked
about 50 ps at SS ahead of the top's mean, where the timing ECO stage trims
their branch on the extracted wires. The read decision crosses the block
into the partitions in one cycle, while these registers' own inputs leave most
of the cycle unused. Each SRAM's clock pin is aimed 20 ps ahead of the mean of
the registers that it reads from and writes to, so that the SRAM's 55 ps input
hold takes fewer delay cells. Where no branch net of the tree is early enough
near an SRAM, its clock comes later: on the routed top the pins sit from
14.5 ps ahead of that mean to 18.6 ps after it at SS. Neither group drives a
port.

PHY clocking
------------

The PHY is given as a timing view in ``views/xdb_phy_slow.lib``,
``views/xdb_phy_typical.lib`` and ``views/xdb_phy_fast.lib`` (cell
``xdb_phy``), one file for each ASAP7 corner. The files are written by
``views/phy_view.py``. Change the script and run it again rather than editing
a view::

    python3 views/phy_view.py

The view shows the PHY's pins as the block sees them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 20 50

   * - PHY pin
     - dir
     - reference
     - timing
   * - ``rx_clk_0`` to ``rx_clk_3``
     - out
     - own pin
     - forwarded receive clock, 0.9997 ns at the fastest
   * - ``phy_rx_data_N[143:0]``
     - out
     - ``rx_clk_N`` at the PHY pin
     - launched 350 ps after the rising edge
   * - ``core_clk``
     - in
     - own pin
     - transmit word clock, 1.000 ns
   * - ``phy_tx_data_N[143:0]``
     - in
     - ``core_clk`` at the PHY pin
     - setup 350 ps, hold 0 ps

Receive timing counts from the PHY pins, so you create each receive clock on
the ``rx_clk_N`` pin of the PHY and wire it straight to the block's
``rx_clk_N`` port.

Transmit timing counts from the mean arrival of ``core_clk`` at the block's
registers. The PHY samples the transmit words on its own ``core_clk`` pin,
and no clock is forwarded with them.

.. note::

   Chip integration must balance the clock latency at the PHY's ``core_clk``
   pin with the block's ``core_clk`` registers, at the mean arrival given in
   the table above for each corner. If the PHY took its edge at the root of
   the chip's tree instead, the block's registers would launch a whole
   insertion after that edge, and the transmit words would miss the 350 ps
   budget.

Both the PHY view and the block's constraints state the same figures. A
change to one of them must be made in both.

Receive clocks
--------------

Each ``rx_clk_N`` passes a port buffer and goes straight to
``u_slice_N.rx_clk``. Behind that pin a short tree of the partition clocks
the capture registers, repair, deskew and the write side of the elastic
buffer. The PHY launches its data 350 ps after the ``rx_clk_N`` edge, and the
constraints count that budget from the block pin, not from the mean arrival.
The latest register of each tree stays under 350 ps from the partition pin,
and the 144 capture registers sit within 50 ps of their tree's mean.

The capture registers' hold margin is what remains of the 350 ps after their
insertion, the register's hold time, the 8 ps of hold uncertainty and the
derate. Any delay by which your ``rx_clk_N`` wire exceeds the data wires of
its module comes off that margin, so keep the clock wire short and matched to
its data.

The four receive clocks are asynchronous to ``core_clk`` and to each other,
and the block needs no phase relation between them. The modules may arrive
up to 8 words apart (``EB_DEPTH - 4`` at the depth of 12), as derived in
"Alvar-XDB specification", section "Skew tolerance".

Ring clock
----------

``ring_clk`` enters at the west edge with the ring input. The 2.5 ns budgets
of ``ring_in_*`` and ``ring_out_*`` count from the mean arrival at the top's
ring registers. The ring clock is asynchronous to every other clock, and the
block crosses into and out of it by request and acknowledge, so you may run
it from any source between 25 and 200 MHz.

Clock trees of release 2.0
--------------------------

Release 2.0 builds both levels again and wins back the tree margins that
releases 1.2 and 1.3 lost. In release 1.3 the partition's latest ``rx_clk``
register sat at 349.3 ps against the 350 ps limit, and ``core_clk`` spread
96.4 ps across the levels against 100 ps (clock-tree report of its release
run). Both came from the partition's tree builder, which made one more level
of each partition tree on the placement that the spare islands caused. The
netlist, the tree options, the balance aims and the clock wire were the same
as in release 1.1, and a replay of the tree stage on release 1.2's placement
with the islands removed built the same tree.

.. list-table:: Where the time went, latest register at SS
   :header-rows: 1
   :widths: 52 16 16 16

   * - tree
     - release 1.1
     - release 1.2
     - change
   * - ``rx_clk`` root tree levels behind the tree root
     - 1
     - 2
     - +23.3 ps before the gates
   * - ``rx_clk`` latest register from the partition pin
     - 320.3 ps
     - 349.3 ps
     - +29.0 ps
   * - partition ``core_clk``, pin to root mux input
     - 76.8 ps
     - 94.3 ps
     - +17.5 ps
   * - partition ``core_clk``, latest register from its pin
     - 293.3 ps
     - 314.3 ps
     - +21.0 ps
   * - top ``core_clk`` branch, partition pin
     - 285.3 ps
     - 279.8 ps
     - -5.5 ps
   * - ``core_clk`` skew across the levels
     - 74.0 ps
     - 96.4 ps
     - +22.4 ps

The top could not absorb the partition's growth. Its branch to the
partition pins was already at its shortest, and the timing ECO placed the
top's registers 267 ps after the pins' mean, a figure measured on release
1.0, so the partition's 21 ps went straight into the skew across the levels.

Release 2.0 aims at 330 ps for the latest ``rx_clk`` register, 80 ps of
``rx_clk`` skew, 600 ps at every ``core_clk`` register, 80 ps of ``core_clk``
skew at the top and 85 ps across the levels, all at SS on the routed block
from the project's clock-tree report. Replays of the tree stage on the
placements of releases 1.1 and 1.2 gave the changes below. Their gains are
placement estimates until routing confirms them.

.. list-table:: Changes to the trees
   :header-rows: 1
   :widths: 36 64

   * - change
     - effect
   * - The partition's ``core_clk`` root mux is placed beside its pin on the
       north edge before the tree is built (``XDB_ROOT_CLOCK``), as the top's
       is.
     - The mux sat 43 um south of the pin behind three buffers. The replays
       put the latest ``core_clk`` register 60 to 74 ps earlier. The mux
       lands in the 6 um band along the north edge that the spare grid
       leaves free, so the islands do not move.
   * - The partition's tree builder gets no clock inverters
       (``XDB_CLOCK_DONT_USE``).
     - The replays built the ``rx_clk`` tree in seven levels on both
       placements, 264 to 285 ps at the latest register by the placement
       estimate before the port buffer, about 300 to 315 ps once routed.
   * - The partition's tree stage stops when its estimate puts an ``rx_clk``
       register past 330 ps (``XDB_CLOCK_LATEST_STOP``).
     - The builder's level count flips with small changes of the placement.
       Release 1.2's tree stage read 354.9 ps and went on, and routing moved
       the latest register by 5.6 ps.
   * - The top's timing ECO places its registers 6.3 ps after the
       partitions' registers at SS by their published insertion, counted
       from the mean of the partitions' ``core_clk`` pins, in place of
       267 ps after the pins.
     - 6.3 ps is the relation of releases 1.0 and 1.1, which met every path
       across the boundary. The partitions' earlier registers then move the
       top's registers with them, so the first change does not push the
       top's latest register past 600 ps or widen the skew across the
       levels. The published insertion is timed without the driving cell
       that the block's constraints put on the partition's clock pin, about
       12 ps at SS, so on the routed block the top's registers sit 6 to
       9 ps before the partitions', as they did in release 1.1. The tree
       stage still aims the partitions' registers 3 ps after the top's aim,
       so the ECO moves the top's registers about 9 ps later. An aim at the
       ECO's relation left two partition pins with a delay buffer and two
       without, 26 ps apart.
   * - The top's tree stage stops when its estimate puts the ``core_clk``
       skew across the levels past 85 ps or a ``core_clk`` register of either
       level past 600 ps (``XDB_CLOCK_SKEW_STOP``, ``XDB_CLOCK_LATEST_STOP``),
       and it stops when the partition's views publish no insertion.
     - The estimate read 68.0 ps of skew in release 1.3 and the latest
       register 15 to 27 ps later than the extracted wires in this release's
       builds. The clock-tree report judges the routed block against the
       limits and against these aims after the ECO has moved the top.
   * - In the shift mode the top's timing ECO places its registers 15 ps
       after the partitions' registers at FF by their published ``scan_clk``
       insertion, which the partition's views now give for FF as well,
       counted from the mean of the partitions' ``scan_clk`` pins, in place
       of 195 ps after the pins.
     - Flat timing counts the top's shift-mode outputs from the register
       nearest the mean over both levels, which is often a partition's and
       shares only the ``scan_clk`` port buffer with the top's registers.
       The top alone gives these outputs up to 40 ps of common-path credit
       that flat timing does not. On the first build, with the top's
       registers 1.4 ps after the partitions', 85 outputs held under 5 ps
       flat and the worst input 29 ps. Each ps by which the top moves later
       gives its outputs about 0.76 ps and takes about as much from its
       inputs.
   * - The top's clock gates other than the root gates are held at the
       middle of their registers through global placement.
     - The tree builder moves every clock gate there. Placed like any cell,
       a gate sat beside its enable logic, up to 150 um away, and the move
       stretched its enable path across the die. On the first build the
       path from ``egress_valid`` into the head-word gate of slice 0 ran
       2.3 times the distance and the top's setup fell to +11.3 ps.

The rest stays as it was. The partition's ``rx_clk`` mean still aims at
250 ps and is padded at its port, its shorter trees still take delay on the
``scan_clk`` inputs of their root muxes until every tree shifts at the
longest tree's mean, and the top still delays its own ``scan_clk`` until its
registers shift 30 ps after the partitions' mean by the tree stage's
estimate. The outline, the pins, the macros and the spare islands are those
of release 1.2.

The partition's published ``core_clk`` insertion falls by the gain of the
first change, and each partition pin is driven later by as much, so the
block's own figures from the ``core_clk`` pin move little. The mean
``core_clk`` arrival at the top's registers, which the neighbouring
pipelines must match (see "Core clock"), is given for release 2.1 in the
table of "Clocks" and in the hand-off constraints, which name the register
nearest it.

Constraints
===========

The block is timed in two modes, each with its own SDC in
``flow/constraints``. Times are in ps and capacitances in fF.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - mode
     - SDC
     - case analysis
   * - func
     - ``alvar_xdb_func.sdc``
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_clk`` at 0
   * - shift
     - ``alvar_xdb_shift.sdc``
     - ``test_mode`` and ``scan_en`` at 1, resets at 1, functional clocks at 0

Port budgets count from the mean clock arrival at the block's registers, so
the SDC must be read again once the clock tree is built. The committed files
find the register nearest that arrival with the sign-off command's own SDC
procedures and read only where that command is installed. For chip timing you
read the hand-off constraints instead, which name that register (see
"Hand-off views").

Set the environment variable ``TIMING_VIEW=1`` to read the same files without
their ``set_driving_cell`` lines, as you must when you write timing models,
because a driving cell on a clock port would be counted into every arc of the
model.


Supply
======

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V. Its supply pins
are the top level's M7 straps, which run north to south over the whole die,
0.544 um wide, with one strap of each net every 5.4 um. The ``VSS`` straps are
centred at x = 1.864 um plus multiples of 5.4 um, and each ``VDD`` strap lies
0.672 um east of a ``VSS`` strap. Below them the top's grid uses M6 and M5
straps and M1 and M2 rails. Each partition's supply pins are its own M5
straps, which the top's M6 straps cross and join over the partition, so a
partition draws its current through the top's grid.

Your M8 straps must cross the block east to west and join every M7 strap that
they cross, at least along three bump rows at y = 25, 75 and 125 um from the
block's south edge. The top's static drop, as sign-off reports it, counts
from these 216 crossings of each net, taken as ideal supplies, and includes
4 mW for each SRAM, all twelve being active at full load. The partition's
drop counts from its own M5 supply pins.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 28 24 24 24

   * - level
     - limit
     - ``VDD``
     - ``VSS``
   * - partition ``xdb_slice``
     - 1.0%
     - 0.11%
     - 0.12%
   * - top ``alvar_xdb``
     - 2.0%
     - 1.44%
     - 1.18%

The two levels' drops add, and their limits make up the 3% per rail of the
block. The drop in your M8 and M9 grid and in the bumps comes on top of
it and is not part of the block's share. Fewer crossings raise the top's drop
quickly, because the current then spreads along M7 and across M6. An earlier
layout fed at every fourth strap pair dropped 4.18% on ``VDD`` (run record
"Top closure: read decision, shift inputs and supply grid", section "Supply
grid").

The block's standard cells take 51.4 mW at TT on the sustained workload and
9.7 mW with the link trained and carrying only IDLE and SKIP flits, 18.9% of
full load, on the routed block with its extracted wires (``make idle-power``,
run release-1.1). The SRAM models add 33.9 and 23.1 mW, which the kit's
typical-only view charges for every clock edge, and which the figures above
leave out. The receive clock trees and the elastic buffers take most of the
idle power, because the receive clocks never stop.


Resets
======

Each reset pin is asynchronous and passes a two-stage synchronizer in its own
domain inside the block. The partitions synchronize their own copies. You may
assert and release each reset alone, at any time and with no relation to any
clock. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 12 40 34

   * - reset
     - domain
     - what it does alone
     - what the ports show meanwhile
   * - ``core_rst_n``
     - ``core_clk``
     - Clears the top and the partitions' transmit and read sides. The
       skid, replay and receive buffers count as empty, sequence, ack and
       credit state and the error counters return to zero, and the transmit
       maps return to the default. At the next link-up both ends restart the
       sequence, and the words that this end held are lost.
     - ``egress_ready`` and ``ingress_valid`` are low and ``ingress_data``
       reads zero. ``phy_tx_data_N`` carries zeros until training frames
       start.
   * - ``rx_rst_n_N``
     - ``rx_clk_N``
     - Clears module N's repair, deskew and write side and returns its
       receive map and offsets to the default. The link drops to training
       with sequence, replay and credit state kept, and resumes with a replay
       from the oldest unacknowledged flit, so no word is lost.
     - Words already in the receive buffer still leave through ingress. No
       new flit is accepted, and egress fills the skid buffer and then holds
       ``egress_ready`` low.
   * - ``ring_rst_n``
     - ``ring_clk``
     - Clears the ring transport and the ring-side registers, with the valid
       bits of the maps and overrides and the sticky error bits. The data
       path and its own copies of the maps keep running.
     - ``ring_out_valid`` is low and words entering the ring are lost.
       Traffic goes on.

The edges at which each reset takes effect and ends, and what the first cycle
after it shows, are given in "Alvar-XDB specification", section "Resets".


Scan shift
==========

In the shift mode your test controller shifts 16 scan chains at
``scan_clk``, 100 MHz, and holds the other pins as below for the whole shift.
In the functional mode it holds the test pins as the last column gives.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - pin
     - shift
     - func
   * - ``test_mode``
     - 1, which selects ``scan_clk`` at every clock root, opens every clock
       gate and holds every reset synchronizer released
     - 0
   * - ``scan_en``
     - 1
     - 0
   * - ``scan_clk``
     - 100 MHz
     - 0
   * - ``scan_in[15:0]``
     - pattern, input budget 3.0 ns
     - 0
   * - ``scan_out[15:0]``
     - chain ends, output budget 3.0 ns
     - not sampled
   * - ``core_clk``, ``ring_clk``, ``rx_clk_0`` to ``rx_clk_3``
     - 0
     - running
   * - ``core_rst_n``, ``ring_rst_n``, ``rx_rst_n_0`` to ``rx_rst_n_3``
     - 1
     - functional

Note that the shift constraints hold the functional clocks low, so you must
stop ``rx_clk_N`` at the PHY as well while the chains shift. ``scan_en`` is
held at 1 throughout, so a capture cycle is not covered by the block's
constraints. The functional ports are timed against ``scan_clk`` in shift
with the same 3 ns budgets as the scan ports, except ``phy_rx_data_N``, whose
paths carry nothing while the chains shift.

``scan_clk`` reaches each clock tree through the test mux at its root. In each
partition the muxes of the shorter trees take delay on their ``scan_clk``
input until every tree shifts at the longest tree's mean. The top delays the
``scan_clk`` input of its ``core_clk`` root mux until its registers shift at
the partitions' mean. Every register of the block therefore shifts near one
arrival (see "Clocks"), and the 3 ns budgets count from it.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 16 30 18 16 20

   * - ``scan_in`` and ``scan_out`` bit
     - chain
     - clock tree
     - cells
     - output
   * - ``3k``
     - chain 0 of ``u_slice_k``
     - ``rx_clk_k``
     - 2,732
     - as shifted in
   * - ``3k+1``
     - chain 1 of ``u_slice_k``
     - ``core_clk``
     - 509
     - inverted
   * - ``3k+2``
     - chain 2 of ``u_slice_k``
     - ``ring_clk``
     - 515
     - inverted
   * - 12
     - top
     - ``core_clk``
     - 1,584
     - as shifted in
   * - 13
     - top
     - ``core_clk``
     - 1,584
     - as shifted in
   * - 14
     - top
     - ``core_clk``
     - 1,582
     - as shifted in
   * - 15
     - top
     - ``ring_clk``
     - 227
     - inverted

The kit's scan cells have only an inverting output (``QN``), so every cell of
a chain inverts. A chain with an odd number of cells passes its pattern out
inverted, and the last column gives what the scan check found. Each chain
stays within one clock tree, so no chain needs a lock-up latch. The longest
chain sets the number of shift cycles.

The chains are stitched by place when the cells are placed, and stitched
again along the clock tree once the tree is built. Each chain keeps its
cells, its length, its ports and its last cell, which a reset sets, and its
other cells follow the tree: the cells of one leaf net together, the leaf
nets in the order of their drivers from the root. Consecutive cells then
share their clock path almost to the register, so a scan hop needs no hold
delay beyond its own clock-to-output time. The order of cells within a chain
therefore changes with the layout, and you take it from the netlist (the scan
check prints each chain's trace).
``make scan-check`` traces and shifts every chain on the routed netlists and
prints each chain's length and inversion.


SRAMs
=====

The twelve SRAMs are the kit's ``fakeram_256x128`` (single port, 256 x 128,
16.72 x 84 um, all pins on one long edge on M4). The kit provides it as an
abstract and a Liberty view at the typical corner only (clock to output
218 ps, setup and hold 50 ps). Every corner uses that view with 10% of derate
on its delays each way and 10% more on its setup and hold times (55 ps), so
every figure on an SRAM path is an estimate. This covers the
slack into and out of the SRAMs, the hold cells at their inputs and the
SRAMs' clock lead.

The SRAM cell in the GDS is empty, because the kit has no layout for it. You
must place the real memory's layout under the cell name
``fakeram_256x128``, with the same outline and pins, and time the block again
with the real memory's views at each corner. The IR analysis takes 4 mW for
each SRAM. If the real memory draws more, the top's drop must be analysed
again.

The netlist simulations use the block's own model ``tb/fakeram_256x128.sv``,
which overwrites the addressed word. The kit's simulation model ORs each
write into the old word, so it must not be used in chip simulation.


Spare cells
===========

Both levels carry islands of spare cells, so that a late change of function
can be made in the metal layers alone. The islands are placed after the power
grid and before global placement, so the logic is placed around them, and
they stay where they are through every later step.

Each island holds exactly twelve cells, abutted in one row in this order, with
the tie-low cell near the middle to keep the tie net short:

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 38

   * - type
     - cell
     - count
     - pins tied to the island's tie-low net
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - ``A``
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - ``A``, ``B``
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - ``A1``, ``A2``, ``B``
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - ``A``
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     - drives the tie net
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - drives a net of its own with no load
   * - ``oai21``
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - ``A1``, ``A2``, ``B``
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - ``A``, ``B``
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - ``D``, ``SE``, ``SI``, ``CLK``

An island is 4.43 um long and 1.2 um2 in area. The list stands in
``XDB_SPARE_CELLS`` in ``flow/common.mk``, and ``flow/spare_cells.tcl`` builds
the islands at both levels.

Grid and placement
------------------

The islands stand on a grid over the level's core. Each axis of the core is
cut into equal steps no longer than the level's pitch (``XDB_SPARE_PITCH`` in
the level's ``config.mk``), and a node sits in the middle of each step. A node
on free rows gets the free slot nearest to it in its step, clear of taps,
end caps, macros with their row halo and placement blockages. A node over a
partition, an SRAM, a halo or a blockage is moved or dropped. The node whose
step holds most free rows out of reach of the islands placed so far goes
first and is moved to the free slot nearest the middle of those rows. A node
whose step is already within reach of its neighbours' islands is dropped, and
so is a moved island whose whole reach is covered by others.

Every logic cell must have each spare type within 20 um
(``XDB_SPARE_REACH``), measured in a straight line between cell centres, and
the spares must make up 1 to 2% of the level's placed cells
(``XDB_SPARE_SHARE``). The partition's core is open, so its grid is regular.
The partition's grid leaves out a 6 um band along its north edge
(``XDB_SPARE_KEEPOUT``). The read address from the top enters there, and its
decode into the check banks' clock-gate enables, the partition's latest path,
sits in that band. With islands across it the path lost 9 ps of setup. The
rows of the band stay within reach of the islands below it.

The islands change the placement and with it the clock trees. With them the
partition's published ``core_clk`` insertion is 33.8 ps later than in
release 1.1, and its latest register 21 ps later from its pin on the
extracted layout, which the top's tree alignment passes into the skew across
the levels (see "Clock trees of release 2.0"). A
change of the RTL or the floorplan can move the tree again, so check the
partition's published ``core_clk`` insertion after every rebuild
(``build/xdb_slice/views/xdb_slice_latency.tcl``).

At the top the free rows form a strip along the south edge, a band above the
partitions and channels between the SRAM columns. An island on every node of
a 22 um grid would make about 2.4% of the top's cells there, so the top's
pitch is 28 um and most of its islands are moved into the strip and the
channels. Reaching every free row within 20 um then takes 54 islands, which
is close to 2% of the top's cells.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - level
     - pitch set
     - grid, steps
     - islands
   * - partition
     - 17.5 um, north band of 6 um left out
     - 5 x 3, 17.5 x 15.7 um
     - 15, every node on free rows
   * - top
     - 28 um
     - 14 x 6, 27.5 x 26.3 um
     - 54 of 84: 32 on free nodes, 14 moved into the south strip and 8
       into the SRAM channels, 30 dropped

Names and ties
--------------

Every spare instance is named ``spare_<column>_<row>_<type>_<n>``, with the
grid column counted from the west and the row from the south, for example
``spare_2_1_nand2_0``. The island's tie nets are ``spare_<column>_<row>_lo``
and ``spare_<column>_<row>_hi``. No other instance or net of either level
starts with ``spare_``. Every input of every spare cell, the flop's ``D``,
``SE``, ``SI`` and ``CLK`` included, is on the island's tie-low net. The
outputs have no net. The tie-high output drives ``spare_<column>_<row>_hi``
and nothing else, for a change that needs a constant one.

The spares are placed as fixed and marked dont_touch, and so are their tie
nets, so the repairs, the hold repair, the register threshold swap, the
timing ECO stage and detailed placement leave them alone. The scripts that
walk the cells (scan stitch and order, the threshold swap, the hold repair
and the ECO stage) also pass by every name that starts with ``spare_``. The
spare flops stay out of the scan chains and out of the clock trees, since
their clock is tied low. The placement checks list the pins of the spare
flops as known unclocked endpoints and fail on any other, and the
equivalence proof of the placed partition leaves the spares out, since they
drive nothing. Sign-off's structure, crossing, placement and slack checks
need no entry for them.

Using a spare
-------------

A change of function after sign-off uses the spares through the metal ECO
stage, ``make metal``, described under "Changes after sign-off". The stage
takes a used spare's inputs off the tie net and its dont_touch mark off for
the rewiring, puts the mark back, and moves no cell. A later ECO takes only
the spares that the earlier ones left on their tie nets, and names its new
nets with a prefix of its own. Each spare used leaves its island with fewer
cells of that type. The spare report (``make spare-report``) reads the base
layout, in which every spare is free, and the ECO plan prints how many spare
logic cells are still free (all 135 of the partition on the base of release
2.0, and 110 after release 1.3's two changes).
A spare flop put to use stays off the scan chains.


Hand-off views
==============

You build the hand-off views with ``make handoff`` once ``make signoff`` has
routed both levels and signed them off. The target writes every view afresh
into ``build/handoff`` from the routed databases and the sign-off runs, reads
each one back in a fresh session, and fails if a view is missing or a
read-back disagrees. Nothing in the folder is committed. Release 2.0 has no
metal ECO, so the views come from the routed base of both levels. After a
metal ECO they come from the released block, ``build/released``: the
partition's layout, netlist, parasitics and timing models are the ECO's, and
the top's layout is its base's, with its GDS merged again with the changed
partition. The partition's abstract is the same before and after an ECO.
The partition's timing models are written one corner in each session, with
its ``core_clk`` and ``scan_clk`` insertions published beside them in
``xdb_slice_latency.tcl`` (``core_clk`` at SS, ``scan_clk`` at SS and FF),
the figures to which the top's registers were aligned.
``build/handoff/MANIFEST.rst`` lists each file with the step that made it,
the commit, whether the work tree had local changes, and the layouts that the
views come from.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file in ``build/handoff``
     - contents
   * - ``gds/alvar_xdb.gds``
     - the whole block as one stream with top cell ``alvar_xdb``, holding
       four ``xdb_slice`` and twelve ``fakeram_256x128``
   * - ``gds/alvar_xdb_cells.csv``
     - the cells of that stream
   * - ``lef/alvar_xdb.lef``
     - abstract of the block with its signal pins, blockages and the
       ``VDD`` and ``VSS`` straps on M7
   * - ``lef/xdb_slice.lef``
     - abstract of the partition, as the top was built with it
   * - ``lib/alvar_xdb_{slow,typical,fast}.lib``
     - timing models of the block in the functional mode, at SS, TT and FF
   * - ``lib/xdb_slice_{slow,typical,fast}.lib``
     - timing models of the partition, written from its routed layout
   * - ``lib/xdb_phy_{slow,typical,fast}.lib``
     - the PHY view of "PHY clocking"
   * - ``netlist/alvar_xdb.v``, ``netlist/xdb_slice.v``
     - routed netlists, the top with the partitions and SRAMs as instances
   * - ``spef/LEVEL_{SS,TT,FF}.spef``
     - extracted wires of each level at each sign-off corner
   * - ``sdc/LEVEL_MODE.sdc`` or ``sdc/LEVEL_MODE_CORNER.sdc``
     - constraints of each level and mode (``func``, ``shift``), one file
       for all corners where sign-off counted the budgets from the same
       registers at every corner, and one a corner otherwise
   * - ``pins/LEVEL_pins.csv``
     - pin order of each level, with every signal port's direction, side,
       layer, position along the edge, width and x and y, in microns
   * - ``reports/gray_buses.rpt``, ``reports/gray_buses_flat.csv``
     - delay and bit-to-bit skew of each Gray pointer bus at SS, TT and FF,
       per bit and flat across both levels, against 800 ps and 150 ps

Each constraint file is the committed SDC of its level and mode as sign-off
timed it, written out with every loop and variable resolved, so it reads on
its own, with no other file and without the sign-off command. Clocks are
propagated. The header names the commit and the layout that the file was
written from, so write the files again after any change to the layout.

A port budget counts from the mean clock arrival at the registers. The file
gives each clock's budgets ``-reference_pin`` of the register that sign-off
found nearest that mean, on the same layout and extracted wires, and the
header lists those registers. With the register named, your timer credits
the clock path that a port's launching or capturing register shares with it,
as sign-off did, and the file gives sign-off's slack. Sign-off chooses the
register afresh in each of its sessions, one a mode and corner, and on the
layouts of release 1.0.1 it chose a different register at each corner in
every mode of both levels. Every constraint file of that release is
therefore written for one corner, and you read it on the netlist and SPEF of
that corner.

Time the shift mode with the clock-gate cells' clock arc free of its
``when`` condition, as sign-off does. The kit's ``ICGx*`` cells condition
the rising ``CLK`` to ``GCLK`` arc on the enables, and with the test enable
held at 1 in the shift mode OpenSTA then passes no rising edge through the
gates. The registers behind them go untimed, and the shift mode reads
optimistic (the partition's hold at FF reads +14.8 ps with the kit's files
against +11.8 ps with the condition removed).

``make handoff`` reads every constraint file back in OpenROAD, the timer
that sign-off runs, with the cell libraries that sign-off read. The router's
own timer counts an output's hold from the late arrival at the reference
register, where OpenROAD counts it from the early one. On the partition's
shift file at FF it gives +4.2 ps of hold at ``scan_out[1]`` against
OpenROAD's +40.5 ps, so it cannot reproduce sign-off's figures.

The timing models of the block are written with one corner loaded and
without the port driving cells (``TIMING_VIEW=1``, see "Constraints"). They
cover the functional mode only.


Changes after sign-off
======================

A change of function that comes after sign-off is made in the metal layers
alone, on spare cells that every level carries. The base layout keeps its
cells, places, clock trees and pins, so the change needs no new base masks,
no new placement and no new sign-off of what it leaves untouched.

Release 1.1 carried no spare cells. The base of release 1.2 is therefore
release 1.1 with spare islands added at both levels, placed, routed and
signed off in full like any new layout. Release 1.2 then makes one change of
function in the partition on that base, in the metal layers alone. The top's
layout does not change.

The spare islands are described under "Spare cells".

The change of release 1.2
-------------------------

An unused spare transmit lane now repeats logical lane 15 instead of sending
zero (specification, "Lane repair and deskew"). The data path already
offers logical lane 15 to both spares, as a shift of one on physical lane 16
and of two on lane 17. The change therefore lies in the transmit map alone.
The ring side now computes those two codes for an unused spare in place of
the zero code, and the core domain's copy of the map starts from them after
``core_rst_n``. The RTL change was the patch ``eco/rtl.patch``, and the
testbench change ``eco/bench.patch``. Both are part of ``rtl/`` and ``tb/``
from release 2.0 on.

The ECO stage (``make metal``) synthesizes the patched RTL and compares its
netlist with the base's routed netlist register by register, on random
inputs with the scan enable and test mode low. Four registers have a new
next state, and no output changes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - register
     - clock
     - new next state
   * - ``u_regs.u_tx_shadow.q[33]``, bit 1 of lane 16's code
     - ``ring_clk``
     - set when lane 16 failed or two lanes below it failed (it was set
       unless exactly one had)
   * - ``u_regs.u_tx_shadow.q[34]``, bit 0 of lane 17's code
     - ``ring_clk``
     - set when lane 17 failed (it was also set while fewer than two lanes
       below it had)
   * - ``u_tx_path.u_map.q[32]``, bit 0 of lane 16's code
     - ``core_clk``
     - set by ``core_rst_n`` (it was cleared)
   * - ``u_tx_path.u_map.q[35]``, bit 1 of lane 17's code
     - ``core_clk``
     - set by ``core_rst_n`` (it was cleared)

For each of them the stage finds every base net that carries the register's
old data function, including inverted copies that feed the bank's
compare-on-change logic, and moves the loads that lead only to that register
or to its bank's clock gate onto the new function. It builds the new
function from existing nets with at most three spare gates where it can, and
otherwise maps the new netlist's cone onto the spare types alone. On the
base of release 1.2 that takes 21 spare cells in five islands (eight ``NOR2x1``, six
``NAND2x1``, five ``INVx1`` and two ``AOI21x1``) and moves 9 pins: six
cells for the three simple registers, and 15 for the decode of a failed lane
17, which the base never formed on its own. The stage checks the patched
netlist against the new one before it touches the layout: exhaustively over
the inputs of each changed function, and on random inputs at every register
and output, also with the changed banks holding nearly their next word.

.. image:: images/xdb_slice_metal.png
   :width: 600
   :alt: the partition after the metal ECO, with the spare islands, the used spares and the cells whose pins moved

The picture (``flow/metal_image.py``, drawn by ``make metal`` in release 1.3)
shows release 1.3's partition with its spare islands in red, the 21 spares that the
change of release 1.2 used in yellow, the 4 of release 1.3 in green, and the
cells whose pins the changes moved in blue.

Each patch gate goes on the nearest free spare of its type to the base pins
that its part of the patch joins. The layout script reconnects those spares'
inputs from their tie net, connects their outputs, moves the pins, takes the
wires off every touched net and routes them again incrementally. It stops if
any cell was added, removed, resized or moved. It then extracts the new
wires and times every path through the new nets at SS and FF, and stops if
one misses its setup or hold. No timing repair is run, since none is
needed. The two ``u_tx_shadow`` bits are ``ring_clk`` paths with 5 ns. The
two ``u_map`` bits and the enable of their bank's clock gate are
``core_clk`` paths, and the bank's data starts at the ``u_tx_shadow``
registers under the 1 ns bound between ``ring_clk`` and ``core_clk``. Each
gets one or two gates and some wire more than in the base.

The result is proved equal to the patched RTL by the equivalence checker
(``make equivalence-metal``) and signed off at both levels with
``signoff/xdb_slice_metal.toml`` and ``signoff/alvar_xdb_metal.toml``. The
partition's configuration holds its base layout under ``[frozen]``, with the
base layers, pins, pin order, outline and clock tree kept. Its ``except``
list stays empty, since the used spares keep their places and masters and no
kept item flags them, and its goals allow no cell to be added, removed,
resized or moved. Sign-off compares the changed layout with the base's
synthesized netlist carrying the same patch (``equiv``), which the stage
writes, and with the patched RTL itself (``rtl``). The new RTL synthesized on
its own makes other choices in logic that the change leaves alone, and
sign-off left 192 of its registers undecided against the layout.

The top's configuration reads the partition's new views and GDS. Sign-off
refuses a ``[frozen]`` start that is the final layout itself, and the top's
layout is its base's, so its start is the base's netlist, which keeps the
ports, the netlist, the clock tree and the logic. ``make top-unchanged``
compares the top cell's own shapes and instances in the released stream with
the base's, for the placement, base layers and pins.

The change of release 1.3
-------------------------

Release 1.2 raised the block's idle power to 20.02% of its full-load
power, over the specification's 20%. The spares that repeat logical lane 15
send a byte that changes in every IDLE flit, so the partition's capture bank
of physical lanes 16 and 17, which the receive map leaves unread while no
lane has failed, loads a new word in almost every cycle. Release 1.3 holds
that bank whenever the receive map does not read it. The transmit side is
left as it is, because the spares must keep repeating lane 15.

The capture bank of lanes 16 and 17 is a change bank like the other eight
pairs, and its clock gate opens only when its input differs from the word
that it holds. Its load condition was always true. It becomes true only in
the cycles in which the receive map selects lane 16 or 17, and in the cycle
in which a map is loaded:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - spare capture bank
   * - ``rx_rst_n`` asserted
     - loads in every cycle, as every capture bank does
   * - functional mode, map selects neither lane 16 nor 17
     - held
   * - functional mode, map selects lane 16 or 17 (logical lane 15 on
       either, or logical lane 14 on lane 16)
     - loads on change, like the other pairs
   * - cycle of a map load at a training start (``rx_cfg_load``)
     - loads on change, whatever the old and new maps select
   * - training start whose map is not valid, or whose request times out
     - no map load, so the bank follows the map that it kept
   * - scan shift (``test_mode`` high)
     - clocked in every cycle through the clock gate's test enable
   * - back from scan shift without a reset
     - follows whatever map the shift left in the receive domain
   * - ``core_rst_n`` or ``ring_rst_n`` alone
     - no effect, since the receive map is held in the receive domain

The receive map changes only at a map load, so a bank that the new map
selects has taken the word of the load cycle by the next cycle, which is
the first cycle in which the repair muxes read it under that map. The
repaired word into deskew is therefore the same in every cycle as in
release 1.2, and no output of the partition changes. A map written over the
ring while traffic runs waits in the shadow registers until the next
training start, as before, and does not touch the bank.

The change stays within the metal layers. It changes the enable of one
existing clock gate, ``u_capture.g_pair[8].u_bank.u_gate.u_icg``, and adds no
register and no branch to the clock tree. The new enable still opens in
reset, and opens on a change only while the load condition holds. The load
condition is a function of three bits of the receive map and of the map-load
strobe, which the base already forms near the repair logic. The ECO stage
compares the release 1.2 partition with the new RTL's netlist, finds the
clock gate whose enable changes, builds the new enable from the old enable
net and the few sources that the change adds, maps that function onto free
spare types, and moves the gate's enable pin onto the result. Where a group
of sources is already combined in a net of the base, the patch reads that net,
so that the registers' own outputs, which drive tight paths of their own,
take no load. On the layout of release 1.2 the patch reads the map-load
strobe, a decode of logical lane 15's map bits, lane 14's map bit and a
buffered copy of the receive reset, and takes 4 spare cells in three islands
(``NOR2x1``, ``NAND2x1``, ``OAI21x1`` and ``INVx1``). The layout script also
times the existing nets that the patch reads, before and after it, and stops
if they lose more than 2 ps below 30 ps of slack. The spares of release 1.2
stay as they are, and no base cell is added, moved, removed or resized. The RTL change was the patch ``eco/capture_hold.patch``, applied
after ``eco/rtl.patch``, and is part of ``rtl/`` from release 2.0 on. The testbench does not change.

The change is checked by the locked testbench, including its repair runs
with one and two failed lanes and the retraining after a map change, and by
a deliberate fault that holds the spare bank while the map reads it, which
the testbench must catch. The testbench cannot see the opening in the cycle
of a map load, because deskew searches again after every load.

The claim that the repaired word does not change is therefore also proved
formally by ``make capture-proof``, which ``make test`` runs. The proof feeds
the lane capture and receive repair of release 1.2 and of release 1.3 with the
same free inputs (``rst_n``, ``test_mode``, ``map_load``, ``map_valid``,
``map_select`` and the PHY data) and shows by induction that their repaired
words are equal in every cycle from the second clock edge after a receive
reset on. The first cycle after a one-cycle reset is left out, because the
reset edge loads the repaired word from the power-up state of the capture
banks in either release. The clock gate cell is modelled as a latch that
passes the enable while the clock is low. The proof must also fail on two
faults in the hold condition, one without the map-load term and one without
logical lane 15's term.

The partition is signed off with its base layout under ``[frozen]``, with its
netlist kept as well, so that the spares of both changes and the cells whose
pins the changes moved are listed as exceptions.

Keeping the base's sources
--------------------------

The RTL, testbench and layout scripts of the base stay as they were signed
off, so that ``make gds`` rebuilds the base layout exactly, and the ECO
always starts from that layout. A change lives only as patches in ``eco/``,
which ``make metal`` applies in name order to a copy in ``build/metal`` and
maps as one change onto the base's spares. ``make signoff`` builds the base,
applies the ECO and signs off the result. ``make signoff-base`` signs off
the base layouts as they stand before the ECO.

From release 2.0 on, the changes of releases 1.2 and 1.3 are part of
``rtl/`` and ``tb/``, and ``eco/`` holds no patch. ``make metal`` then says
so in one line and does nothing, and ``make signoff`` signs off the base
levels as the released block. ``eco/README.rst`` says how a change goes in.

Asking for the next fix
-----------------------

To request another change after sign-off, give the RTL change and its
testbench change as patches against ``rtl/`` and ``tb/`` for ``eco/``, with
the specification's new text. The ECO stage reports the registers that the
change touches and the spares that it would use. A change fits the metal
layers when its new logic maps onto the free spares within reach of the
registers that it changes, and when it adds no register beyond the spare
flip-flops and no clock-tree branch. Anything larger needs a new placement.

``make metal-trial`` runs the stage on the current base with a one-gate
trial change from ``tests/cases``, which is no function of the block, and
signs off the partition after it. Run it on each new base, so that the stage
is known to work there before a real change needs it. Its ``[frozen]``
exceptions name the spares of that base, and ``make metal-trial-except-list``
writes them again.
