=======================
Alvar-XDB specification
=======================

Alvar-XDB is one of the four cross-die bridges on each die of a switch whose
packet pipeline is split across two dies. It takes 54 bytes of metadata per
cycle from the egress pipeline, sends them to the partner die over a parallel
die-to-die link, and delivers the partner's metadata to the ingress pipeline.
The link has four modules, each with 16 data lanes and two spare lanes at
8 Gb/s. The PHY sits outside the block on its south side, deserializes 8:1 and
forwards one receive clock per module.

Every 64-byte flit travels as four 16-byte slices, one per module. A slice
carries 14 payload bytes and its own CRC-16. The partner's bytes arrive on four
receive clocks, pass an elastic buffer per module into ``core_clk``, and are
joined again into one flit by a single read control that serves all four
buffers. A sequence number that both ends count implicitly, a cumulative ack
in every flit, a 256-flit replay buffer and credits for a 512-entry receive
buffer make the link lossless. The ports are listed in "Alvar-XDB interface".


Levels, modes and clocks
========================

The block is built in ASAP7 as one top level that holds four copies of one
hardened partition and twelve SRAM macros.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 20

   * - level
     - module
     - instances
     - planned cells
   * - top
     - ``alvar_xdb``
     - 1
     - 16,000 of its own
   * - partition
     - ``xdb_slice``
     - ``u_slice_0`` to ``u_slice_3``, west to east
     - 24,000 each

The four copies are identical and have no parameters of their own. A copy
learns its place from the ring address, never from a parameter. The modes are
``func`` and ``shift``. In ``shift`` only ``scan_clk`` runs.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - clock
     - period
     - source
     - clocks
   * - ``core_clk``
     - 1.000 ns
     - local PLL (line rate / 8), also the PHY transmit word clock
     - top datapath and control, SRAMs, each partition's transmit path,
       buffer read and CRC check
   * - ``rx_clk_0`` to ``rx_clk_3`` (``rx_clk`` in the partition)
     - 0.9997 ns
     - PHY receive clock of module N, 1 GHz ± 300 ppm
     - capture, repair, deskew, buffer write
   * - ``ring_clk``
     - 5.0 ns
     - management
     - register ring
   * - ``scan_clk``
     - 10.0 ns
     - tester, through a test mux at each clock root
     - every register in ``shift``

The receive periods are constrained at the fast end of the range. All four
receive clocks are the partner's ``core_clk`` forwarded once per module, so
they share one frequency and differ only in phase. Against the local
``core_clk`` they drift by up to 600 ppm. The timing corner is SS, 0.63 V,
100 C with 5% OCV, 30 ps of setup uncertainty and 8 ps of hold uncertainty.

Signals that cross between clocks do so only in the ways below.

.. list-table::
   :header-rows: 1
   :widths: 32 24 44

   * - crossing
     - from, to
     - scheme
   * - elastic-buffer write pointer, one Gray bus per partition
     - partition ``rx_clk`` to top ``core_clk``
     - two-stage synchronizer in the top, beside the read control
   * - elastic-buffer words
     - ``rx_clk`` to ``core_clk`` in the partition
     - read only at entries that the synchronized pointer shows written
   * - receive domain in reset, lanes aligned
     - ``rx_clk`` to ``core_clk``
     - two-stage synchronizer on a level, inside the partition
   * - training request
     - ``core_clk`` to ``rx_clk``
     - four-phase request and acknowledge, each level held until the other
       side has seen it, so any low time of ``eb_train_req`` works
   * - first read after alignment
     - ``core_clk`` to ``rx_clk``
     - two-stage synchronizer on a level that stays high until the next
       training start
   * - repair maps and deskew offsets
     - ``ring_clk`` to ``rx_clk`` and ``core_clk``
     - request and acknowledge, loaded into the using domain's copy only at
       its training start
   * - counters, found offsets, status
     - ``rx_clk`` and ``core_clk`` to ``ring_clk``
     - snapshot by request and acknowledge
   * - counter clears
     - ``ring_clk`` to the counter's domain
     - carried by the snapshot handshake
   * - resets
     - pins to each domain
     - two-stage reset synchronizer per domain


Data flow
=========

Transmit
--------

A word taken from ``egress_valid`` and ``egress_data`` enters a two-entry skid
buffer. The transmit builder picks what goes in each slot: a DATA flit from the
skid buffer when it holds a word and the partner has credit, a flit from the
replay buffer during a replay, or a CREDIT, IDLE, NAK, REPLAY, SKIP or TRAIN
flit, or a MARKER or ZERO word during training. It writes each new sequenced
flit into the replay buffer, puts the ack into the header last, and puts fresh
credits only into new flits, because a replayed flit keeps the credits stored
with it. The builder's register drives ``tx_slice_data`` into all four
partitions. Each partition registers the slice, makes its CRC over the payload
and the slot number, shifts the 16 lanes onto 18 by its transmit repair map,
and drives the pin register.

Receive
-------

In each partition the capture registers beside the pins take the 144 PHY bits
on ``rx_clk``. The receive repair shifts 18 lanes onto 16 by the receive map,
and the deskew applies each lane's bit slip and word delay. The aligned slice
is written into the elastic buffer, one entry per ``rx_clk`` cycle once
training has started the buffer. The top
synchronizes the four write pointers and drives one read address into all four
partitions. Each partition reads its entry, checks the CRC against the top's
slot count and registers the result at its output. The link receive logic,
beside ``u_slice_0``, merges the four CRC results, checks the sequence and
decides ack or NAK in one cycle. An accepted DATA flit is written into the
receive buffer. The receive buffer feeds a three-entry output queue that drives
the ingress port, and each entry read out of the buffer frees one credit for
the partner.


Slice and flit format
=====================

A slice is 128 bits. Byte L travels on logical lane L, and bit b of byte L is
slice bit ``8*L+b``.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - field
     - slice bits
     - content
   * - payload
     - ``[111:0]``
     - bytes 0 to 13
   * - CRC
     - ``[127:112]``
     - ``crc16_slice(slot[3:0], payload)``, or its inverse in a SKIP slice

The CRC uses the polynomial 0x1021 and the start value 0xFFFF, with no final
inversion. It runs MSB first over the 116 bits ``{slot[3:0], payload[111:0]}``,
where ``slot`` is the slot number of the word. The non-zero start makes a dead
module's all-zero slice fail. The slot bits make a slice from another slot
fail, because the check is made after the buffer against the top's own slot
count. A flit is accepted only when all four slices pass.

A flit is four slices, slice k travelling in module k. Slice 0 carries the
16-bit header in payload bits ``[15:0]`` and metadata bytes 0 to 11. Slices 1,
2 and 3 carry metadata bytes 12 to 25, 26 to 39 and 40 to 53. The bit order of
the metadata is given in "Alvar-XDB interface" under "Egress and ingress", and
the header fields and type codes under "Link protocol".

Every slice of a SKIP flit has a zero payload and the CRC
``~crc16_slice(slot[3:0], 0)``. A partition reports ``rx_slice_skip_ok`` when
the word it reads in a SKIP slot is exactly that.

Slots
-----

Each end's transmitter counts slots from its own core reset, one slot per
``core_clk`` cycle, in a free-running 10-bit counter. SKIP slots and the
training frames fall at fixed slot numbers, given under "Link protocol". The
receiver keeps its own count of the slots it reads, so it knows where each
SKIP lies before the word arrives and needs no look-ahead flag.


Training frames
===============

A training frame is 32 slots long. Its first word is a MARKER, in which every
logical lane carries 0xFF, and fifteen ZERO words follow, in which every lane
carries 0x00. Neither has a CRC. TRAIN flits fill the rest of the frame.

Each partition finds, per lane, the bit slip at which the lane shows 0xFF
followed by fifteen 0x00 words. It then delays the early lanes by whole words
so that all 16 line up on the latest one, waits for the next MARKER on all 16
lanes and writes it into entry 0 of its elastic buffer, as described under
"Write side". The frame layout, the TRAIN flit fields with their aligned,
fresh, up, session and echo flags, and how the two ends come up are described
in "Link protocol". Every link-up, fresh or not, opens the sequenced stream
with a REPLAY.

.. include:: link.rst


Elastic buffer and read control
===============================

Each partition holds ``EB_DEPTH`` entries of 128 bits. The write side never
stalls, because the PHY cannot be held, and so it has no read pointer. All
read control sits in the top.

Depth
-----

The requirements allow 6 to 12 entries and plan 8. The design uses 12, so
``EB_AW`` is 4 and the pointer is 5 bits wide (``EB_PW``) in a cyclic Gray
code of 24 states. The depth was chosen by cell count. Synthesis at SS with
RVT cells gives the partition sizes below. Even the deepest buffer leaves the
partition well under its planned size, and each entry adds a word of module
skew tolerance and no latency.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``EB_DEPTH``
     - partition cells
     - registers
   * - 6
     - 14,034
     - 2,967
   * - 8
     - 14,435
     - 3,224
   * - 12
     - 15,063
     - 3,738

Write side
----------

From the receive reset and from each training start until the marker is
written, the write pointer holds ``eb_gray(2*EB_DEPTH-1)``. The marker is
written into entry 0 and the pointer steps to ``eb_gray(0)`` on the same edge.
Slot 1 of the frame follows into entry 1, and then the write side holds, with
the pointer at ``eb_gray(1)``, until the top has made its first read. Writing
resumes from slot 2 of a later frame into entry 2. Slots 0 to 15 of every
training frame are the same, so the buffer reads as one unbroken frame. All
four partitions see the first read at the same time and resume in the same
frame, even when they found their markers in different frames. Without the
hold, a partition that caught its marker one frame before another would hold
every slot 8 entries away from the others (32 slots modulo 24 pointer
states), and one read address could not serve both. The timing of the hold
and the limit on the top's first read are given in "Alvar-XDB interface",
section "Training start and buffer start".

From then on one entry is written on every ``rx_clk`` edge, and the pointer,
which names the newest entry written, advances with it. The pointer follows
the cyclic Gray code of ``2*EB_DEPTH`` states, so exactly one bit changes per
step, also across the wrap and at the marker. An entry is loaded only on its
own write enable. Each entry holds the payload and, in place of the received
CRC, its syndrome against the payload, so the read side compares the syndrome
with ``crc16_slice(slot, 0)`` alone.

A core reset clears the partition's note of the first read, and the receive
domain then holds its writes again in the same way. It writes on until the
next word in a slot that is 2 modulo 32, holds that word back and keeps the
pointer on the entry of the word before it, which lies in a slot that is 1
modulo 32. That word comes at most 35 ``rx_clk`` cycles after the core reset
takes effect: two cycles for the crossing, one to clear the release count and
at most 32 for the frame. The pointer rests there through the core reset and
after it. The writes resume, from a slot that is 2 modulo 32, only after the
partition sees a first read again, and the top's read control makes none
before the next training start.

Read control
------------

The top synchronizes each partition's pointer in two stages placed just north
of that partition, beside the read control. The visible fill of a module is
the number of entries that its synchronized pointer shows written and that
have not been read. The latest module is the one with the smallest visible
fill. The read control decides from the second synchronizer stage, and in
each cycle it does exactly one of the following:

* It reads the next entry when the latest module's visible fill is one or
  more.
* It drops a SKIP when the next entry lies in a SKIP slot and the latest
  module's visible fill is two or more. It then reads the entry after the SKIP,
  and the read pointer and the slot count advance by two. In the first frame
  after a start it drops ZERO words in the same way, as described below.
* It inserts a bubble otherwise. ``eb_rd_en`` is low and the slot count stays.

The decision and the read are made in the same cycle. The top compares each
synchronized Gray code with the codes of the next two entries, which it
prepares in registers a cycle ahead, and drives ``eb_rd_en``, ``eb_rd_addr``,
``eb_rd_slot`` and ``eb_rd_skip`` through that compare and one multiplexer.
Because the two codes differ in one bit, the pointer shows both entries
exactly when it differs from the first code in a bit where the two codes
agree. Each module's compare has its own copy of these registers, and each
partition has its own copy of the read registers and of the multiplexer, so
only the compare results cross the width of the block in that cycle.
Each partition samples the selected entry, checks it and loads its registered
``rx_slice_*`` outputs at the end of that cycle, so the result appears in the
cycle after ``eb_rd_en``. A partition must never register ``eb_rd_*`` on
entry, because that would add a cycle to the write-to-read lag below.

A SKIP that is not dropped is read like any other word, and each partition
checks it. A bubble only delays the receive side. It costs no flit, because a
bubble occurs only when the partner's clock is the slower.

Alignment on the marker
-----------------------

When training starts (a rising ``train_active`` or ``eb_train_req``), the read
control stops. It ignores ``eb_aligned`` for 16 cycles, so that each partition
has dropped its old alignment. It then waits until it has seen each
``eb_aligned`` low, all four high, and every synchronized pointer past its
resting value. It starts at entry 0, the marker, with its slot count at 0
modulo 32.

During this first frame it also drops ZERO words (slots 1 to 14) while the
latest module's visible fill is two or more, so that the latest module
reaches the lowest fill before the first TRAIN flit. The first frame ends with
its last ZERO word, or after one frame time if the reads stall. Later only SKIP
slots are dropped.

The slot count takes its upper bits from the number field of the first TRAIN
flit that passes all four CRCs, and ``rx_aligned`` rises then. Until then no
SKIP is dropped or checked, and a SKIP in slot 31 of a frame simply fails as a
TRAIN flit.

Faults
------

Outside the first frame after a start, the read control raises ``rx_fault``
while any module's visible fill, taken modulo ``2*EB_DEPTH``, is above
``EB_DEPTH - 2`` or has wrapped below zero, or while any ``eb_aligned`` is low.
The limit is the latest module's largest visible fill of 2 words plus the
tolerated module skew of ``EB_DEPTH - 4`` words. A fill above it means an
overrun, and a wrapped fill means a pointer that moved back after a receive
reset. The link then drops to training, as it does for a receive reset or a
SKIP slot without a SKIP (see "Link protocol"). The fill checks and the start
condition take each synchronized pointer one cycle after the read decision
does, so that the second synchronizer stage drives only the read compare.

An entry that is overwritten before its read holds a word ``EB_DEPTH`` slots
later. Its CRC fails because 12 is not a multiple of 16, so an overrun shows
as a CRC error and costs a replay.

Skew tolerance
--------------

Module skew is the time by which the earliest module writes a word ahead of
the latest module, counted in words. The read control waits for the latest
module, so the earliest one must hold its word until the read. If the latest
module writes word n at time t, the earliest writes word ``n + EB_DEPTH`` into
the same entry at ``t + (EB_DEPTH - skew)`` words, and the read must sample the
entry before then.

The time from the latest module's write to the read sample is at most the sum
of these:

* the Gray bus delay, 200 ps as constrained (see "Gray pointer buses"), and
  50 ps for a change that resolves one edge late,
* up to one cycle until the next ``core_clk`` edge, where the first
  synchronizer stage takes the pointer,
* one cycle for the second synchronizer stage,
* one cycle in which the read control decides and the partition samples the
  entry at its end,
* up to 0.61 of a cycle after a drift step, when two words became visible on
  one edge and the read runs one entry behind until the next SKIP drop
  (1,023 words at 600 ppm).

This is 3.86 ns. With 50 ps kept between the read sample and the overwriting
write, the tolerance is ``EB_DEPTH - 3.94`` words, counted in steps of 1/16 of
a word. The model
``model/eb_cycle_model.py`` steps both clocks through the synchronizer and the
read rule, at 32 phases and -600, -300, 0, +300 and +600 ppm over 40,000
cycles each, and finds the largest skew that never overwrites an entry
before its read. You run it as
``python3 model/eb_cycle_model.py``. It ends with PASS against
``EB_DEPTH - 4`` at every allowed depth.

.. list-table::
   :header-rows: 1
   :widths: 14 22 18 18 28

   * - depth
     - tolerance, words
     - whole words
     - ``EB_DEPTH - 4``
     - first plan, registered address
   * - 6
     - 2.06
     - 2
     - 2
     - 1.06
   * - 8
     - 4.06
     - 4
     - 4
     - 3.06
   * - 12
     - 8.06
     - 8
     - 8
     - 7.06

The first plan registered the read address in the top, so the partitions
sampled the entry one cycle after the decision. That cycle is in the lag of
every word, and the model gives that rule ``EB_DEPTH - 4.94`` words
(``--registered-address``), one word short of ``EB_DEPTH - 4`` at every
depth. The unit test of the buffer confirmed it, with one entry overwritten at
+300 ppm. Because the review's first finding asks for ``EB_DEPTH - 4`` words
(see "Design review"), the register was taken out. The read now costs no cycle
of its own, and the ack latency is one cycle shorter. The price is a tight
path from the top's synchronizers through the read decision to the partition
pins, which the budgets in "Alvar-XDB interface" bound.

To give that path room, the layout clocks the second synchronizer stages and
the code registers beside them about 55 ps ahead of the other ``core_clk``
registers of the top. The model is unchanged by it, since the sample then comes
earlier and never later. The first stage has that much less of the cycle to
resolve before the second stage samples it.

The tolerance rests on the 200 ps bound of the constraints and not only on the
800 ps limit of the requirements. At an 800 ps Gray bus the same model gives
``EB_DEPTH - 4.56`` words (``--gray-delay 0.8``), 7 whole words at depth 12.

Gray pointer buses
------------------

Each bus runs from the pointer register in the partition to the first
synchronizer stage in the top. Its delay must stay under 800 ps and its
bit-to-bit skew within 150 ps. The constraints hold each path of the bus to
200 ps from the pointer register's clock pin. The partition's constraints
allow 120 ps of it up to the partition pin, and the top's constraints bound
the whole path, counted from the partition's ``rx_clk`` pin as 200 ps plus the
insertion of the receive tree that the partition's view publishes. That leaves
about 80 ps for the top's own wires. With a clock to output of at least 50 ps every bit
then arrives between 50 and 200 ps after its edge, which keeps the skew
within 150 ps. Because consecutive pointer values are 1 ns apart, a skew under
150 ps means that a synchronizer never samples two changing bits. The model
finds at most 3 words written that the read control cannot yet see (the
Gray-bus age), and a visible fill of at most 2 in the latest module.


Latency and throughput
======================

Ack latency by cycle
--------------------

The ack latency runs from the ``rx_clk`` edge after which the last bit of the
flit is on ``phy_rx_data_N``, on the latest lane of the latest module, to the
``core_clk`` edge after which ``phy_tx_data_0`` carries the first header whose
number field acknowledges that flit. It must not exceed 16 cycles. The worst
case follows the latest module.

.. list-table::
   :header-rows: 1
   :widths: 8 50 20 22

   * - step
     - register or delay
     - clock
     - cycles, worst
   * - 1
     - capture register beside the pins
     - ``rx_clk``
     - 1
   * - 2
     - receive repair register
     - ``rx_clk``
     - 1
   * - 3
     - bit slip and word delay register
     - ``rx_clk``
     - 1
   * - 4
     - buffer entry and write pointer
     - ``rx_clk``
     - 1
   * - 5
     - Gray bus and late resolution
     - none
     - 0.25
   * - 6
     - phase to the next ``core_clk`` edge, first synchronizer stage
     - ``core_clk``
     - 1
   * - 7
     - second synchronizer stage
     - ``core_clk``
     - 1
   * - 8
     - read decision, partition read, CRC check and output register, and up
       to 0.61 of a cycle more while the read runs one entry behind after a
       drift step
     - ``core_clk``
     - 1.61
   * - 9
     - CRC merge, sequence check and ack decision
     - ``core_clk``
     - 1
   * - 10
     - ack written into the header of the builder's register
     - ``core_clk``
     - 1
   * - 11
     - partition input register
     - ``core_clk``
     - 1
   * - 12
     - CRC and transmit repair into the pin register
     - ``core_clk``
     - 1
   * -
     - total, rounded up to whole cycles
     -
     - 12 (11.86)

Steps 6 and 8 together never exceed 2.61 cycles, because the read runs behind
only right after two words became visible on one edge, when the phase wait is
at its shortest. A slot that cannot carry the ack (see "Ack latency" in "Link
protocol") holds it back by one more cycle. One such slot gives 13 cycles, and
two in a row give 14, which leaves 2 of the 16.

The workload run of the testbench (``+test=workload``, module skew 7.75 words,
0 ppm, a 160-cycle round trip) measures exactly this worst case with one SKIP
slot in the path, as listed under "Throughput".

Throughput
----------

Each direction carries one flit per ``core_clk`` cycle less one SKIP slot in
every 1,024, with both ends' clocks at the same frequency. A slower partner
sends fewer flits, so throughput is measured at equal frequencies. The
testbench reports these figures, and the last column gives the workload run.

.. list-table::
   :header-rows: 1
   :widths: 34 14 38 14

   * - figure
     - limit
     - measured as
     - workload
   * - ``tx_flits_per_1024_cycles``
     - at least 1023
     - DATA flits leaving ``phy_tx_data`` per 1,024 cycles with egress always
       valid and the partner always ready
     - 1023
   * - ``rx_flits_per_1024_cycles``
     - at least 1023
     - words taken from ingress per 1,024 cycles with the partner sending
       at full rate and ``ingress_ready`` high
     - 1023
   * - ``ack_latency_cycles``
     - at most 16 in every run
     - the largest ack latency of the run, as defined above
     - 13


Replay buffer and credits
=========================

A flit leaves the transmit builder, reaches the pins within 3 cycles, crosses
the partner round trip of at most 160 cycles and the partner's ack latency of
at most 16, and its ack reaches this end's replay control within another 13.
With this end's 16-cycle budget standing for the 3 and the 13, a flit waits at
most 192 cycles for its ack. At one flit per cycle 192 flits are then
unacknowledged, so the window of 256 never stops the sender and leaves 64
spare. The 1,024-value sequence space is four times the window.

The receive buffer holds 512 entries in banks A (even entries) and B (odd
entries) of four RAMs each, 256 entries per RAM. RAM k of a bank holds slice
k's metadata, 96 bits for slice 0 and 112 for the others, so no write crosses
between columns. A credit is owed when an entry is read out of the buffer, and
it comes back used in a DATA flit after at most 192 cycles, by the same sum as
above. The buffer therefore needs 192 entries to run at full rate, and the
other 320 absorb a stall of the ingress pipeline of up to 320 cycles before the
partner runs out of credit.

The SRAM's read data is valid for one cycle, so the receive buffer reads only
into a free entry of the three-entry output queue and never repeats a read.
Three entries keep one word per cycle flowing behind a registered
``ingress_ready``. A read has priority in its bank. A write that meets it
waits in the one-entry staging register and retires in the next cycle, when
the read has moved to the other bank, so one register absorbs every conflict.

Across a training the credits are counted in two parts. When training starts,
at the end of the link's first training state, each end latches its free
receive-buffer entries and advertises that number in its TRAIN flits. Entries
freed after the latch are counted separately and owed to the partner at
link-up, fresh or not. After a fresh restart the partner's credit is the
advertised number, and the separate count returns the rest, so no entry is
credited twice or never. The rules are given in "Link protocol".


Lane repair and deskew
======================

Each direction of each module has its own repair map, an 18-bit mask of failed
physical lanes with at most two bits set. Logical lane L travels on the L-th
working physical lane in ascending order, so the lanes above a failed one shift
up by one and the spares 16 and 17 take up the slack. The receive map is used
in ``rx_clk`` and the transmit map in ``core_clk``. Chip software writes both
ends' maps through their rings, so that a failed wire is left out at both ends.

On transmit, the map selects for each physical lane P the byte of logical lane
P, P-1 or P-2, or zero. A failed lane sends zero. A spare that has not failed
and carries no logical lane is unused, which is lane 16 while no lane has
failed and lane 17 while fewer than two have. An unused spare repeats in every
word the byte that logical lane 15 sends in that word. Lane 16 selects it with
a shift of one and lane 17 with a shift of two. The unused spares therefore
carry the training frames in every training.

The lanes follow the core domain's copy of the map. After ``core_rst_n`` that
copy is the default, with no lane failed, until the first training start
loads ``TX_REPAIR``. In that window a lane named as failed sends what the
default gives it, its own logical lane or, on a spare, logical lane 15.

The repeat keeps every spare driven. A spare held at zero would not toggle
until a repair put data on it. The partner could not measure it meanwhile, and
a lane that stays at one level for a long time cannot be told from an open
wire. The receive side ignores every physical lane that its map does not
select, and the repeated byte changes nothing else. Release 1.2 changed the
unused spares from zero to this repeat.

On receive, the capture bank of the spares, which registers physical lanes 16
and 17 beside their pins, is clocked only while the receive domain's map
selects lane 16 or 17, and in the cycle in which that domain loads a map at a
training start. It is otherwise held, since the repeat of logical lane 15
would load it in almost every IDLE word. The other eight capture banks are
clocked whenever their input changes. A new map that selects a spare finds in
the bank the word of the load cycle, in the first cycle in which it reads
it, so the repaired word into deskew is the same in every cycle as with the
bank always clocked. A held bank keeps the last word that it took, which no
logic reads.

* While ``rx_rst_n`` is asserted, the bank is clocked like the others. The
  receive domain's map returns to its default, which selects no spare, so the
  bank is held from the first cycle after the reset until a training start
  loads a map that selects a spare.
* ``core_rst_n`` and ``ring_rst_n`` alone leave the receive domain's map, and
  with it the bank, as they are.
* A repair map written on the ring while traffic runs changes nothing until
  the next training start, at which the bank opens for the load.
* In scan shift, with ``test_mode`` high, every capture bank is clocked
  through its clock gate's test enable.

Release 1.3 added this hold, to keep the idle power within its limit.

.. list-table:: Transmit spares by failed lanes
   :header-rows: 1
   :widths: 40 30 30

   * - failed lanes
     - physical lane 16
     - physical lane 17
   * - none
     - logical lane 15, repeated
     - logical lane 15, repeated
   * - one data lane
     - logical lane 15
     - logical lane 15, repeated
   * - lane 16 alone
     - zero
     - logical lane 15, repeated
   * - lane 17 alone
     - logical lane 15, repeated
     - zero
   * - two data lanes
     - logical lane 14
     - logical lane 15
   * - one data lane and lane 16
     - zero
     - logical lane 15
   * - one data lane and lane 17
     - logical lane 15
     - zero
   * - lanes 16 and 17
     - zero
     - zero

Deskew finds, per lane, a bit slip of 0 to 7 and a word delay of 0 to 2, which
reaches 23 UI against the required 16 UI. You can read the found values and
override them on the ring.

Every map and override exists twice. The ring-side register holds what was
last written, with a valid bit that a write sets and a ring reset clears. The
using domain holds its own copy, which the data path uses. At each training
start the using domain reloads its copy from the ring-side register if the
valid bit is set, and keeps its copy otherwise. The receive domain's training
start is the rising edge of ``eb_train_req`` in ``rx_clk``, and the core
domain's is the same rising edge of ``eb_train_req``, at the end of START. A
domain's own reset returns its copy to the default, in which no lane is
repaired, deskew comes from the search and both transmit spares repeat logical
lane 15.
Because the next training start reloads a valid ring-side value, a reset of
one domain never leaves the link without its repair, and a write never changes
the lanes in the middle of traffic.


Idle power
==========

With the link trained and carrying only IDLE and SKIP flits, standard-cell
power must stay at or below 20% of the workload run. No data is scrambled and
idle payloads are zero, so the registers that carry metadata can stand still.

* Each wide register bank is clocked only when its next word differs from the
  word it holds. Apart from the egress skid buffer and the receive buffer's
  capture bank, every gated bank is an ``xdb_change_bank``, which compares the
  next word with the word that it holds after the last multiplexer that
  selects its input. The top therefore sends the partitions no changed flag. A flag
  made where the word enters the block and carried with it would describe the
  wrong pair of words. For example, an egress word repeated after an IDLE flit
  would be marked unchanged, and the gated bank would send the IDLE's zeros
  with a good CRC.
* The egress skid buffer loads its spare entry on every accepted transfer,
  and its head entry on every transfer that goes straight into it, without a
  compare. A compare of ``egress_data`` would leave too little of the 500 ps
  input budget for the enable of the bank's clock gate. A refill of the head
  from the spare entry still compares, because a register precedes it. An
  idle egress port accepts nothing, so both entries stand still while the
  link carries only IDLE and SKIP flits.
* The capture bank of the receive spares, physical lanes 16 and 17, is
  clocked only while the receive map reads it (see "Lane repair and
  deskew"). The unused transmit spares repeat logical lane 15, whose byte
  changes with every IDLE flit.
* The receive buffer's capture bank loads the metadata of every DATA flit
  that reaches the receive stage, without a compare, because the partitions'
  outputs arrive too late in the cycle for one. IDLE and SKIP flits never
  load it.
* Each elastic-buffer entry loads only on its own write enable, so one entry
  in ``EB_DEPTH`` is clocked per cycle.
* Header, type, flag and control registers stay on the ungated branch. The
  top's root clock gates cover only the metadata branches and their SRAMs,
  because the SRAM model charges clock energy whether or not it is enabled.
* Each root-gate enable is computed one cycle ahead from its branch's own work
  and registered beside the gate on a balanced clock. Both gates are held open
  while the core domain is in reset, so that the gated banks clear.
* The transmit branch runs while a sequenced flit is built and for one cycle
  after, to load zeros.
* The receive branch runs while a DATA flit reaches the receive stage (known
  from its type field a cycle before the write), while a write waits in the
  staging register, while a read can be issued into a free output-queue
  entry, while a read is in flight, and while the queue holds data. ``ingress_ready`` plays no part in the enable. An enable that
  waited for it could stop the queue with its last word inside, or stop reads
  while credits are owed, and the link would deadlock.

Resets
======

Each reset pin is asynchronous and passes a two-stage synchronizer in its own
domain, and all logic uses a synchronous reset. Count the rising edges of the
domain's clock from the first one that the pin change meets with setup (edge
1). When the pin falls, the synchronized reset is low after edge 2, and the
registers take their reset values at edge 3. When the pin rises, the
synchronized reset releases after edge 2, and edge 3 ends the first cycle
after reset. You can assert and release each reset alone, at any time.

No port accepts a transfer while the logic behind it is in reset.
``egress_ready`` and ``ingress_valid`` are registers that the core reset
clears. A ring node in reset forwards no valid word. While a receive domain is
in reset its capture registers go on sampling the PHY, but nothing is written
into its buffer and its pointer rests. While the core domain is in reset the
top's read control holds ``eb_rd_en`` low, and the partition's read side, on
the same reset, takes nothing.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - reset alone
     - what it does
     - what the ports show meanwhile
     - first cycle after it ends
   * - ``core_rst_n``
     - Clears the top's core domain and the partitions' transmit and read
       sides. The skid, replay and receive buffers count as empty, sequence,
       ack and credit state and the error counters of the top and the partitions
       return to zero, the slot
       counter restarts and the transmit maps return to the default. The end
       keeps its fresh flag until, after link-up, a good non-TRAIN flit shows
       the partner up. The partner latches that flag from the TRAIN flits
       until its own link-up, so a lost TRAIN frame cannot hide the reset.
       A partner that is up notices the reset at the latest at the third
       SKIP slot that its read control reaches after the first word sent in
       the reset, within 3,100 cycles of that word reaching its pins, and
       takes egress words until then. At the next link-up both ends restart
       the sequence, and the partner counts its unacknowledged flits as lost,
       those words included. Each partition's receive domain stops writing
       its buffer, as given under "Write side".
     - ``egress_ready`` and ``ingress_valid`` are low. ``ingress_data`` reads
       zero from edge 4, one edge after the other registers, because the reset
       first opens the gate of its metadata branch. ``phy_tx_data`` carries
       zeros until training frames start.
     - ``egress_ready`` and ``ingress_valid`` are still low. Training starts,
       and the transmit maps reload from valid ring-side registers.
   * - ``rx_rst_n_N``
     - Clears module N's repair, deskew and write side and returns its
       receive map and offsets to the default. The pointer holds
       ``eb_gray(2*EB_DEPTH-1)``. The partition raises ``eb_rx_in_reset`` and
       the link drops to training with sequence, replay and credit state kept.
     - Words already in the receive buffer still leave through ingress. No new
       flit is accepted. Egress fills the skid buffer and then holds
       ``egress_ready`` low.
     - ``eb_rx_in_reset`` is still high, because it crosses to ``core_clk``
       through two stages. The module waits for the next training start,
       which the link makes as soon as no partition reports a receive reset,
       then reloads valid maps and offsets and searches the lanes. The link
       resumes with a REPLAY from the oldest unacknowledged flit, and no word
       is lost.
   * - ``ring_rst_n``
     - Clears the ring transport and the ring-side registers, which include
       the valid bits of maps and overrides and the sticky error bits. The
       data path and its map copies keep running, and the counters keep
       counting in their own domains.
     - Each node in ring reset forwards words with ``valid`` low, so
       ``ring_out_valid`` is low and words entering are lost. Traffic goes on.
     - A word presented at ``ring_in_*`` is performed. Counters and status
       read 0 until the first snapshot after the reset, whose timing the
       register tables give.

A core reset loses every word that its end holds in the skid, replay and
receive buffers, including words taken at egress in the two cycles before the
reset takes effect. Words already in the partner's receive buffer are still
delivered by the partner, and no word is ever delivered twice.


Clock trees
===========

``core_clk`` enters at the middle of the north edge. A test mux and then the
root clock gates sit there. The gated branches feed the top's metadata
datapaths and their SRAMs. The control logic and the partitions' ``core_clk``
pins hang on the ungated branch. Every ``core_clk`` register of both levels
has an insertion delay of at most 600 ps from the block pin, with the mean held
near 600 ps to match the neighbouring pipelines. Skew is at most 80 ps within
the top and 100 ps across the hierarchy. The top drives each partition pin
earlier by the partition's published latency.

Each ``rx_clk`` feeds a short tree of at most 350 ps from the partition pin with
80 ps of skew. The PHY changes its data 350 ps after the pin edge, so the
capture registers must be clocked by about 330 ps at the latest, which leaves
room for 5% derate, the 8 ps hold uncertainty and the register's hold time.
The target mean of the whole tree is about 250 ps, and the capture registers
sit within 50 ps of that mean.

Each SRAM's clock pin is balanced with its own input and output registers
rather than hung on a tree of its own, and its input hold at the fast corner is
met with the fewest delay cells. The number of hold buffers at each level is
recorded with the cell count.

In ``shift``, ``scan_clk`` reaches the ``core_clk`` and ``rx_clk`` trees at
very different times. Each scan chain stays within one tree, and a lock-up
latch goes wherever a chain must pass from one tree to another.


Floorplan and derived sizes
===========================

The outline is a rectangle of about 2.5 to 1.

* The four partitions stand in a row along the south edge, ``u_slice_0`` at
  the west, with 10 um channels between them that hold no cells (at most
  12 um). A strip of full-width rows along the die's south edge, outside every
  macro halo, holds the top's port buffers.
* Above partition k stand the receive-buffer RAMs ``u_rxbuf_a_ram_k`` and
  ``u_rxbuf_b_ram_k``, mirrored so that their pin edges face a shared logic
  channel. The replay pairs 0 and 1, and 2 and 3, stand between the columns in
  the same way. SRAMs are placed in R0 and MY only. Every row segment between
  SRAMs is at least 16 um long, because rows under 14 um beside a macro get no
  taps, and a narrower gap is blocked.
* The link receive control sits above ``u_slice_0``, because the ack loop runs
  through slice 0. Replay, credit and receive-buffer control sit at the centre,
  one register stage from every column.
* Egress and ingress pins lie on the north edge, each slice's bytes above its
  column. The ring enters at the west and leaves at the east. PHY pins lie on
  the south edge under their partition in lane order, with the receive and
  transmit bits of each lane side by side.
* A partition has its PHY pins south, its top interface north and its ring
  pins west and east. It routes M1 to M5, and the top routes M1 to M7.
* SLVT cells are at most 35% of the cells at each level.

The sizes follow from the planned cell counts. Until synthesis gives the real
cell area, the estimate takes a mean of 0.13 um² per cell, which assumes about
one cell in eight is a scan flop (``SDFHx1``, 0.36 um²) and the rest average
0.09 um². Each SRAM is 16.72 x 84 um, 1,404 um².

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - item
     - derivation
     - estimate
   * - partition cell area
     - 24,000 x 0.13 um²
     - 3,120 um²
   * - partition area at 58%
     - 3,120 / 0.58
     - 5,380 um², about 89 x 60 um
   * - top cell and SRAM area
     - 16,000 x 0.13 + 12 x 1,404 um²
     - 18,930 um²
   * - top free area at 52%
     - 18,930 / 0.52
     - 36,400 um²
   * - channels
     - 3 x 10 um x 60 um
     - 1,800 um²
   * - outline
     - sum, at 2.5 to 1
     - 59,700 um², about 386 x 155 um

This agrees with the first estimate of about 400 x 160 um. The height must hold
the south strip, a partition, an 84 um SRAM and the north port rows, which
leaves about 10 um for the strips and halos at 155 um. If the synthesized
partition comes out taller, the outline grows in height first. Utilization is
measured after placement with the scan flops in, as the top's own cells and
SRAMs over the core area less the partitions and channels.

The static IR-drop limit of 3% per rail is shared out as 1.0% inside a
partition and 2.0% at the top, because the two drops add. The analysis takes
4 mW for each SRAM, all twelve being active at full load.
