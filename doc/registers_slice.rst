Partition registers
===================

Each link partition (``xdb_slice``) has one node on the register ring. The node sits on
``ring_clk`` and holds the repair maps, the deskew overrides, the training results and the error
counts of its link module. The receive path and the transmit path never read these registers
directly. Each domain keeps its own copy of what it uses, loaded only at a training start, and each
domain sends its status and counts to the ring side as snapshots.

Addressing
----------

You reach a partition by its position on the ring. ``addr[15:12]`` is the position, counted from
the west pin: 0 for ``u_slice_0`` up to 3 for ``u_slice_3``, and 4 for the top. ``addr[11:0]`` is
the register index in the table below. An index that is not listed reads 0 and ignores writes.
Reads have no side effects.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 10 52

   * - Index
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``STATUS``
     - RO
     - 0x0000_0C00 at depth 12
     - Receive domain in reset, alignment, training state, buffer depth
   * - 0x001
     - ``RX_REPAIR``
     - RW
     - 0
     - Failed physical receive lanes, valid bit
   * - 0x002
     - ``TX_REPAIR``
     - RW
     - 0
     - Failed physical transmit lanes, valid bit
   * - 0x003
     - ``LANE_STATUS``
     - RO
     - 0
     - Per lane: aligned, fixed by an override
   * - 0x004
     - ``CRC_ERRORS``
     - RO, write clears
     - 0
     - Count of slices that failed their CRC
   * - 0x005
     - ``SKIP_FAULTS``
     - RO, write clears
     - 0
     - Count of SKIP slots that held no SKIP slice
   * - 0x008 to 0x00B
     - ``DESKEW_OVERRIDE_0`` to ``_3``
     - RW
     - 0
     - Forced bit slip and word delay for lanes 4n to 4n+3, valid bit
   * - 0x00C to 0x00F
     - ``DESKEW_FOUND_0`` to ``_3``
     - RO
     - 0
     - Bit slip and word delay in use for lanes 4n to 4n+3

Bits that the tables do not list read 0. All reset values are those after ``ring_rst_n``. The
read-only registers show snapshots, so after a ring reset they return to their live values within
one refresh (see `Snapshots`_). The depth field of ``STATUS`` is a constant.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 25 63

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``rx_in_reset``
     - The receive domain is held in reset, as ``eb_rx_in_reset`` reports it to the top.
   * - 1
     - ``aligned``
     - ``eb_aligned`` as the top sees it.
   * - 2
     - ``training``
     - ``eb_train_req`` is high.
   * - 3
     - ``rx_aligned``
     - The receive domain has written the marker at buffer index 0 since its last training start.
   * - 6:4
     - ``rx_state``
     - Receive training state: 0 loading the maps and overrides, 1 bit search, 2 word delay
       measurement, 3 waiting for the marker, 4 aligned.
   * - 15:8
     - ``depth``
     - ``EB_DEPTH``, the number of elastic-buffer entries.

Bits 0 to 2 come from the core domain and bits 3 to 6 from the receive domain, so the two groups
can be up to one refresh apart.

Repair maps
-----------

``RX_REPAIR`` names the physical receive lanes that the partition must skip, and ``TX_REPAIR`` the
physical transmit lanes that it must drive with zeros. A link module has 18 physical lanes, 0 to 17,
for 16 logical lanes. Both registers have the same fields.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 4:0
     - ``lane0``
     - First failed physical lane, 0 to 17.
   * - 5
     - ``enable0``
     - ``lane0`` is failed.
   * - 12:8
     - ``lane1``
     - Second failed physical lane, 0 to 17.
   * - 13
     - ``enable1``
     - ``lane1`` is failed.
   * - 31
     - ``valid``
     - Read only. Set by any write to the register, cleared by ``ring_rst_n``.

Logical lane L uses the L-th good physical lane, counting from lane 0. With no failed lane,
logical lanes 0 to 15 use physical lanes 0 to 15, and on transmit the spares 16 and 17 repeat
logical lane 15. With lane 5 failed, logical lanes 5 to 15 move to physical lanes 6 to 16, and
lane 17 repeats logical lane 15. A lane number above 17 has no effect, and naming one lane in both
fields is the same as naming it once. The transmit map of one end must equal the receive map of its
partner, because the partner expects logical lane L on the same physical lane that this end sends
it on. A failed transmit lane, spare or not, carries zero from the first training start after a
core reset, when the core domain loads its copy of the map. The receive side ignores the
physical lanes that its map leaves unused, and holds the capture registers of lanes 16 and 17 while
its copy of ``RX_REPAIR`` selects neither of them. The specification gives the transmit lanes of
every map, and when the spares' capture registers are clocked, under "Lane repair and deskew".

A write changes only the ring-side register. The receive domain loads its copy of ``RX_REPAIR`` at
each of its training starts, when ``eb_train_req`` rises, and the core domain loads its copy of
``TX_REPAIR`` when it sees the same rising edge. The copy is loaded only if ``valid`` is set. If
``valid`` is clear, the domain keeps the copy that it has. To take a lane back into use, write the
register with its enable bit clear, so that ``valid`` is set, and start a training.

The core domain's copy does not hold the fields of ``TX_REPAIR``. It holds, for each physical lane
P, a choice of logical lane P, P-1 or P-2, or zero, which the ring side works out from the register
when it copies it for a training start. An unused spare chooses logical lane 15, which lane 16 takes
with a shift of one and lane 17 with a shift of two.

Deskew
------

Each logical lane is deskewed by a bit slip of 0 to 7 and a word delay of 0 to 2 words. The slip
s gives the word ``({raw[n], raw[n-1]} >> s)[7:0]`` of the repaired lane, so it equals the bit
offset of the channel. The word delay then lines the lane up with the latest lane. Training finds
both values from the 32-slot training frame. A lane is bit-aligned at slip s when it shows 0xFF
followed by fifteen 0x00 words. The word delays are then measured in the next frame from the last
of those fifteen zero words on every lane, not from the 0xFF itself, because a byte of a TRAIN
flit can also be 0xFF (the low byte of the slot number in slot 255, or a CRC byte).

The partition starts the bit search again when the word delay measurement has not ended within 64
``rx_clk`` cycles, or when the marker has not appeared on every lane within 64 cycles after the
measurement. ``STATUS.rx_state`` then returns to 1. This is part of normal training, because the
search often starts while the partner still sends flits. The last data byte before the partner's
zero words can read as 0xFF followed by fifteen 0x00 words at a wrong slip, and a lane that takes
that slip never completes the measurement. Such a restart adds three frames (96 cycles) to the
training.

``DESKEW_FOUND_n`` shows the values in use, whether searched or forced, in one byte per lane. A
receive reset sets every lane to slip 0 and word delay 0. A lane keeps these until the search finds
its marker or a training start loads an override for it, so a lane that has carried only zero
bytes since the reset reads 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 8k+2 : 8k
     - Bit slip of lane 4n+k
   * - 8k+4 : 8k+3
     - Word delay of lane 4n+k

``DESKEW_OVERRIDE_n`` forces the values of lanes 4n to 4n+3, one byte per lane.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Meaning
   * - 8k+2 : 8k
     - ``slip``
     - Bit slip of lane 4n+k.
   * - 8k+4 : 8k+3
     - ``word``
     - Word delay of lane 4n+k, 0 to 2.
   * - 8k+5
     - ``enable``
     - Lane 4n+k takes ``slip`` and ``word`` instead of searching.
   * - 31
     - ``valid``
     - Read only. Set by any write, cleared by ``ring_rst_n``.

At a training start the receive domain loads the four lanes of every override register whose
``valid`` is set. An enabled lane is fixed at the written values, and a lane whose ``enable`` is
clear goes back to searching. Lanes of an override register whose ``valid`` is clear keep what they
had. The search then lines the other lanes up on the latest lane, where a fixed lane counts with its
own word delay. A fixed lane cannot be delayed further, so if you force a lane too early the
marker never appears on all lanes together, and ``STATUS.rx_state`` keeps returning to 1.

LANE_STATUS
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Meaning
   * - 15:0
     - Lane L has its bit slip, found by the search or fixed by an override.
   * - 31:16
     - Lane L is fixed by an override.

Training start and buffer start
-------------------------------

Every rising edge of ``eb_train_req`` starts a training, however short the low time before it,
and one ``core_clk`` cycle low is enough. The core domain passes the request on as a level that it
holds until the receive domain has seen it, and a request that rises again before the receive
domain has answered is followed by one more start. ``eb_aligned`` stays low from the cycle after
the rising edge until the receive domain has written a new marker.

After the marker (entry 0) and slot 1 (entry 1) the receive domain holds its writes, and the write
pointer stays at ``eb_gray(1)``. The partition notes the first read that the top makes while
``eb_aligned`` is high, and 11 ``rx_clk`` cycles after seeing it the receive domain writes again,
from slot 2 of the next frame into entry 2. Slots 0 to 15 of every training frame are the same,
so the buffer then reads as one unbroken frame. All four partitions see the first read at the same
time, which is tied to the last marker written, so they all go on in the same frame even when
they found their markers in different frames. This holds for a module skew of up to 8 words if the
top makes its first read within 8 ``core_clk`` cycles after the last ``eb_aligned`` rises. The
hold costs about one frame of training time.

Error counts
------------

The core domain checks every slice that the top reads from the elastic buffer. ``CRC_ERRORS``
counts reads at slots that are not SKIP slots whose CRC fails against the slot number.
``SKIP_FAULTS`` counts reads at SKIP slots whose slice is not a SKIP slice (zero payload and the
inverted CRC). Neither counts while ``eb_train_req`` is high, because training frames hold marker
and zero words without a CRC. Frame words read while ``eb_train_req`` is low, in START and in the
frame after a link-up, do count in ``CRC_ERRORS``, though not in the top's ``CRC_ERROR_COUNT``.
Both counters are 16 bits wide in ``[15:0]`` and stop at 0xFFFF.

A write of any value to a counter clears it. The ring side reads 0 from the cycle after the write,
and the clear travels to the core domain with the next snapshot request. The counter then restarts
from the events of the cycle in which the clear arrives, and events between the write and that
cycle are discarded. A read returns 0 until the first snapshot taken after the clear has come back,
then the count since the clear.

Snapshots
---------

``STATUS``, ``LANE_STATUS``, ``DESKEW_FOUND_n`` and the counters are copies that the ring side
refreshes without pause, each source domain by its own request and acknowledge. The ring side
toggles the request, the source domain sees it through a two-flop synchronizer and on its next edge
takes its snapshot and toggles the acknowledge, and the acknowledge crosses back through two
``ring_clk`` flops. On the ``ring_clk`` edge that follows, the ring side loads its copies from the
snapshot and toggles the next request. Each refresh therefore takes exactly three ``ring_clk``
cycles, and the copies of one domain change at most once in any three consecutive ``ring_clk``
cycles, and in every third while the source changes in every cycle. The fields of one domain are
always from the same cycle. A value that you read was taken between three and six ``ring_clk``
cycles (15 to 30 ns) before the node sampled your read.

While the receive domain is held in reset, its fields read as zero or as their last values, and
``STATUS.rx_in_reset``, which comes from the core domain, shows the reset. A read that the node
samples six ``ring_clk`` cycles after the reset has ended shows a snapshot taken after it.

The maps and overrides go the other way. At a training start the using domain sends a request to
the ring side, which copies its registers into a shadow in one ring cycle and acknowledges, and the
domain loads its copy from the stable shadow. If the ring side does not answer within 128 cycles
of the requesting domain's clock, for example because ``ring_rst_n`` is held, training goes on with
the copies that the domain has.

Writes that meet hardware updates
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Register
     - Outcome
   * - ``RX_REPAIR``, ``TX_REPAIR``, ``DESKEW_OVERRIDE_n``
     - Hardware never writes these. A write in the same ring cycle as the shadow copy of a
       training start is either taken whole by that training start or left whole for the next,
       never mixed. A write outside training changes no lane in use.
   * - ``CRC_ERRORS``, ``SKIP_FAULTS``
     - The clear wins. An event in the core cycle in which the clear arrives is counted as the
       first event after the clear, and every earlier event is discarded.
   * - ``STATUS``, ``LANE_STATUS``, ``DESKEW_FOUND_n``
     - The write is ignored, and the next refresh shows the live value as usual.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect on the registers and copies
   * - ``ring_rst_n``
     - Clears the ring-side registers, their valid bits, the shadows and the snapshot copies.
       The lanes in use, the receive and transmit copies and the counters in the core domain do
       not change.
   * - ``rx_rst_n``
     - Returns the receive copies to the default: no lane repaired and every lane searched. The
       next training start loads ``RX_REPAIR`` and the override registers whose ``valid`` is set.
       Until a loaded copy selects lane 16 or 17, their capture registers are held.
   * - ``core_rst_n``
     - Returns the transmit copy to the default (no lane repaired, both spares repeating logical
       lane 15) and clears both counters. The next training start loads ``TX_REPAIR`` if its
       ``valid`` is set.
