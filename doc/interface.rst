===================
Alvar-XDB interface
===================

Alvar-XDB joins the egress and ingress pipelines of one switch pipeline to a
parallel die-to-die link. The top level, ``alvar_xdb``, holds four copies of
the link partition ``xdb_slice`` (``u_slice_0`` to ``u_slice_3``, west to east),
and each partition serves one link module of 16 data lanes and two spare lanes.
This chapter lists every port of both levels, the register ring, and the
outcome wherever two requests can meet on one address or resource. The
behaviour behind the ports is given in the specification.

Every budget in the tables is an external delay. It counts from the clock edge
at the registers on the far side of the port, which for ``core_clk`` are clocked
at the mean arrival of the block's own registers. "Alvar-XDB chip integration"
gives that arrival for each corner under "Core clock". An input budget is the
time the outside takes after that edge, and an output budget is the time the
outside needs before the next edge. All ports are active high unless the name
ends in ``_n``.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 62

   * - name
     - width
     - dir
     - meaning
   * - ``core_clk``
     - 1
     - in
     - Core clock. It clocks the top, the SRAMs and the transmit and
       elastic-buffer read side of every partition, and it is the PHY
       transmit word clock.
   * - ``rx_clk_0`` to ``rx_clk_3``
     - 1
     - in
     - Receive clock forwarded by the PHY for module N. It goes straight to
       ``u_slice_N.rx_clk``.
   * - ``ring_clk``
     - 1
     - in
     - Register ring clock.
   * - ``scan_clk``
     - 1
     - in
     - Shift clock, used only while ``test_mode`` is high.
   * - ``core_rst_n``
     - 1
     - in
     - Core domain reset, asynchronous.
   * - ``rx_rst_n_0`` to ``rx_rst_n_3``
     - 1
     - in
     - Reset of the receive domain of module N, asynchronous.
   * - ``ring_rst_n``
     - 1
     - in
     - Reset of the ring transport and ring-side registers of every node,
       asynchronous.

The periods and sources of the clocks are given in the specification under
"Levels, modes and clocks". Each reset may be asserted and released at any
time and alone, and each is synchronized in two stages inside the block. What
each does is given in the specification under "Resets".


Top-level ports
===============

PHY
---

.. list-table::
   :header-rows: 1
   :widths: 20 6 5 11 18 40

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``phy_rx_data_N``
     - 144
     - in
     - ``rx_clk_N``
     - input 350 ps after ``rx_clk_N`` at the block pin
     - One 8-bit word of each of the 18 physical lanes of module N.
   * - ``phy_tx_data_N``
     - 144
     - out
     - ``core_clk``
     - output 350 ps, from the mean arrival of the block's registers
     - One 8-bit word of each of the 18 physical lanes of module N, driven by
       the pin register in ``u_slice_N``.

Bit ``8*L+b`` of a PHY word is bit b of physical lane L. Lanes 0 to 15 carry
the data and lanes 16 and 17 are the spares. Bit 0 of a lane's word is the
first on the wire. A lane that the transmit repair map names as failed is
driven with zeros once a training start after the core reset has loaded the
map. A spare that has not failed and carries no logical lane
repeats in every word the byte that logical lane 15 sends in that word. While
no lane has failed, both spares repeat it. The specification gives the lanes
of every map under "Lane repair and deskew".

On ``phy_rx_data_N`` the partition registers lanes 16 and 17 only while its
receive map selects one of them, and in the cycle in which it loads a map at a
training start. The other lanes are registered in every cycle. What an
unused spare carries does not matter to the receiver, and the repaired data
is the same as if both spares were registered in every cycle.

The PHY samples ``phy_tx_data_N`` on its own ``core_clk`` pin. Chip integration
must clock that pin at the mean arrival of the block's registers, which
"Alvar-XDB chip integration" gives for each corner under "Core clock".

Egress and ingress
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 11 12 48

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``egress_valid``
     - 1
     - in
     - ``core_clk``
     - input 500 ps
     - The egress pipeline offers a word.
   * - ``egress_data``
     - 432
     - in
     - ``core_clk``
     - input 500 ps
     - Metadata of one flit (54 bytes).
   * - ``egress_ready``
     - 1
     - out
     - ``core_clk``
     - output 500 ps
     - The block takes a word at the next edge. Driven by a register.
   * - ``ingress_valid``
     - 1
     - out
     - ``core_clk``
     - output 500 ps
     - The block offers a word. Driven by a register.
   * - ``ingress_data``
     - 432
     - out
     - ``core_clk``
     - output 500 ps
     - Metadata of one received DATA flit. Driven by registers.
   * - ``ingress_ready``
     - 1
     - in
     - ``core_clk``
     - input 500 ps
     - The ingress pipeline takes a word at the next edge.

A word is transferred at a rising edge of ``core_clk`` at which valid and
ready are both high. The rules are:

* You may raise, hold or drop ``egress_valid`` and change ``egress_data`` in
  any cycle. Only transferred words count. ``egress_ready`` may be high while
  the link is down, and up to two words then wait in the egress skid buffer.
* Once ``ingress_valid`` is high it stays high, with ``ingress_data`` unchanged,
  until the word is transferred. You may change ``ingress_ready`` in any cycle,
  and no word is lost or repeated when you do.
* Ingress delivers the metadata of every accepted DATA flit exactly once and
  in the order in which the partner's egress took them. Across a core reset of
  either end, words may be lost but are never repeated or reordered.
* While the core domain is in reset, and in the first cycle after it,
  ``egress_ready`` and ``ingress_valid`` are low, and ``ingress_data`` reads
  zero once the reset has taken effect. The edges at which a reset takes
  effect and ends are given in the specification under "Resets".

The bit order is the same in both directions. ``meta[95:0]`` (``egress_data``
or ``ingress_data``) travels in slice 0 payload bits ``[111:16]``,
``meta[207:96]`` in slice 1, ``meta[319:208]`` in slice 2 and
``meta[431:320]`` in slice 3, each in payload bits ``[111:0]``. The slice
format is given in the specification under "Slice and flit format".

Ring
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 10 12 49

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - input 2.5 ns
     - The word on ``ring_in_*`` is an access.
   * - ``ring_in_write``
     - 1
     - in
     - ``ring_clk``
     - input 2.5 ns
     - High for a write, low for a read.
   * - ``ring_in_addr``
     - 16
     - in
     - ``ring_clk``
     - input 2.5 ns
     - Node position in ``[15:12]``, register index in ``[11:0]``.
   * - ``ring_in_data``
     - 32
     - in
     - ``ring_clk``
     - input 2.5 ns
     - Write data. Ignored by a read.
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_addr``,
       ``ring_out_data``
     - 1, 1, 16, 32
     - out
     - ``ring_clk``
     - output 2.5 ns
     - The word leaving the last node, driven by its registers.

The ring enters at the west edge and leaves at the east edge. The word format
and addressing are given below under "Register ring".

Test
----

.. list-table::
   :header-rows: 1
   :widths: 14 6 5 10 12 53

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``test_mode``
     - 1
     - in
     - static
     -
     - Low in ``func``. High in ``shift``, where it selects ``scan_clk`` at
       every clock root, turns every clock gate on and holds every reset
       synchronizer released.
   * - ``scan_en``
     - 1
     - in
     - ``scan_clk``
     - input 3.0 ns
     - Shift enable.
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - input 3.0 ns
     - Chain inputs.
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - output 3.0 ns
     - Chain outputs.

Chain ``3*k+j`` is chain j of ``u_slice_k`` (0 on the ``rx_clk`` tree, 1 on
``core_clk``, 2 on ``ring_clk``). Chains 12 to 14 are the top's ``core_clk``
chains and chain 15 its ``ring_clk`` chain. In ``func``, ``test_mode`` and
``scan_en`` are low.


Partition ports
===============

Every partition port has the same name and width in all four copies, and no
copy has a parameter of its own. The partition's ``core_clk`` pin hangs on the
top's ungated branch, and the top drives it earlier by the partition's
published clock latency, so that a budget below counts from the same clock as
the top's registers.

Clocks, resets, PHY, ring and test
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 5 10 17 40

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``rx_clk``, ``core_clk``, ``ring_clk``, ``scan_clk``
     - 1
     - in
     -
     -
     - As at the top. ``rx_clk`` of ``u_slice_N`` is ``rx_clk_N``.
   * - ``rx_rst_n``, ``core_rst_n``, ``ring_rst_n``
     - 1
     - in
     - async
     -
     - Raw resets, each synchronized inside in its own domain.
   * - ``phy_rx_data``
     - 144
     - in
     - ``rx_clk``
     - input 350 ps after ``rx_clk`` at the pin
     - As ``phy_rx_data_N``. Captured by registers placed beside the pins.
   * - ``phy_tx_data``
     - 144
     - out
     - ``core_clk``
     - output 350 ps
     - As ``phy_tx_data_N``. Driven by the pin register.
   * - ``ring_in_*``, ``ring_out_*``
     - 50
     - in, out
     - ``ring_clk``
     - input 2.5 ns, output 2.5 ns
     - Ring word, the same fields as at the top. The input comes from the
       west neighbour and the output goes to the east neighbour.
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     -
     - as at the top
     - As at the top.
   * - ``scan_in``, ``scan_out``
     - 3
     - in, out
     - ``scan_clk``
     - 3.0 ns
     - Chains 0 (``rx_clk``), 1 (``core_clk``) and 2 (``ring_clk``).

Elastic buffer, receive slice and status
----------------------------------------

``EB_DEPTH`` is 12, so ``EB_AW`` is 4 and ``EB_PW`` is 5.

.. list-table::
   :header-rows: 1
   :widths: 18 8 5 9 20 40

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``eb_wr_ptr_gray``
     - ``EB_PW``
     - out
     - ``rx_clk``
     - 120 ps from the register's clock pin to the partition pin
     - Write pointer in the cyclic Gray code of ``2*EB_DEPTH`` states
       (``eb_gray`` of the package). Driven straight from one ``rx_clk``
       register. It names the last entry written, counted modulo
       ``2*EB_DEPTH``.
   * - ``eb_rd_en``
     - 1
     - in
     - ``core_clk``
     - input 400 ps
     - Read the entry at ``eb_rd_addr`` this cycle.
   * - ``eb_rd_addr``
     - ``EB_AW``
     - in
     - ``core_clk``
     - input 400 ps
     - Entry to read, the same in all four partitions.
   * - ``eb_rd_slot``
     - 4
     - in
     - ``core_clk``
     - input 400 ps
     - Low four bits of the slot number of the word read, for the CRC.
   * - ``eb_rd_skip``
     - 1
     - in
     - ``core_clk``
     - input 400 ps
     - The word read lies in a SKIP slot.
   * - ``rx_slice_data``
     - 112
     - out
     - ``core_clk``
     - output 600 ps
     - Payload of the word read in the previous cycle.
   * - ``rx_slice_crc_ok``
     - 1
     - out
     - ``core_clk``
     - output 600 ps
     - The CRC of that word matches ``crc16_slice(eb_rd_slot, payload)``.
   * - ``rx_slice_skip_ok``
     - 1
     - out
     - ``core_clk``
     - output 600 ps
     - The word is a good SKIP slice for ``eb_rd_slot`` (payload zero, CRC
       ``~crc16_slice(slot, 0)``).
   * - ``eb_train_req``
     - 1
     - in
     - ``core_clk`` level
     - input 400 ps
     - Training request from the top. Every rising edge starts a training of
       the receive domain and a lane search.
   * - ``eb_aligned``
     - 1
     - out
     - ``core_clk``
     - output 600 ps
     - The lanes are aligned and the marker was written at entry 0 since the
       last rising edge of ``eb_train_req``. Synchronized inside.
   * - ``eb_rx_in_reset``
     - 1
     - out
     - ``core_clk``
     - output 600 ps
     - The receive domain is in reset. Synchronized inside.

The partition samples ``eb_rd_*`` at the end of the cycle in which they
arrive and never registers them on entry, so the top drives them in the cycle
of its read decision. The three ``rx_slice_*`` outputs are registered and show
the word whose read was requested by ``eb_rd_en`` in the previous cycle. In a
cycle that follows no read, ``rx_slice_data`` holds its last value, so that an
idle read path does not toggle, and ``rx_slice_crc_ok`` and
``rx_slice_skip_ok`` are low.

The pointer register changes on the same edge as the entry that it names.
From the receive reset and from every training start until the marker is
written, the pointer holds ``eb_gray(2*EB_DEPTH-1)``. The marker goes into
entry 0, after which the pointer reads ``eb_gray(0)``, so that step changes one
bit. Slot 1 follows into entry 1, and the write side then holds until the top
has made its first read. Once it resumes, it writes one entry on every
``rx_clk`` edge. The hold and its timing are given below under "Training start
and buffer start". A core reset stops the writes again, and the pointer then
stands still until the first read after the next training start, as the
specification gives under "Write side". The whole path from the pointer
register to the top's first synchronizer stage is one Gray bus, held to
200 ps. The partition's
constraints allow 120 ps of it from the pointer register to the pin, and the
top's constraints bound the whole path to 200 ps from the pointer register's
clock pin, which leaves about 80 ps for the wires and buffers of the top.

``eb_aligned`` falls in the cycle after the partition first sees
``eb_train_req`` high, stays low until the receive domain has dropped its old
alignment, and rises about 3 ``core_clk`` cycles after the marker is written.
``eb_train_req`` may stay low for as little as one ``core_clk`` cycle between
two trainings, because the request crosses to ``rx_clk`` by a four-phase
handshake.

Transmit slice
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 6 5 9 12 48

   * - name
     - width
     - dir
     - clock
     - budget
     - meaning
   * - ``tx_slice_data``
     - 112
     - in
     - ``core_clk``
     - input 400 ps
     - Slice payload for this slot, from a top register.
   * - ``tx_slice_mode``
     - 2
     - in
     - ``core_clk``
     - input 400 ps
     - ``TX_FLIT`` (payload with its CRC), ``TX_SKIP`` (SKIP slice),
       ``TX_MARKER`` (every lane 0xFF) or ``TX_ZERO`` (every lane 0x00).
   * - ``tx_slice_slot``
     - 4
     - in
     - ``core_clk``
     - input 400 ps
     - Low four bits of the transmit slot number, for the CRC.

The partition registers these inputs, then makes the CRC and applies the
transmit repair map into the pin register, so a word reaches
``phy_tx_data`` two cycles after it leaves the top's register. In
``TX_SKIP``, ``TX_MARKER`` and ``TX_ZERO`` the payload input is ignored.


Register ring
=============

The ring carries a 50-bit word (``valid``, ``write``, ``addr[15:0]``,
``data[31:0]``) from the west pin through five nodes to the east pin, in this
order: ``u_slice_0``, ``u_slice_1``, ``u_slice_2``, ``u_slice_3``, top node.
Each node holds the word for one ``ring_clk`` cycle. A word sampled from
``ring_in_*`` at edge k leaves on ``ring_out_*`` after edge k+4, and you may
present a new word in every cycle.

Every node registers every word once and forwards it with ``addr[15:12]``
decremented by one, modulo 16. A node owns the word when ``addr[15:12]`` is 0
on arrival, so the node position is 0 to 3 for ``u_slice_0`` to ``u_slice_3``
and 4 for the top node. ``addr[11:0]`` is the register index inside the node.

* An owned read forwards the word with ``data`` replaced by the register's
  value. Reads have no side effects.
* An owned write performs the write and forwards the word unchanged apart from
  the address.
* A word that no node owns leaves the ring with only its address changed.
* While ``valid`` is low the other fields carry no meaning.
* An index with no register reads 0 and ignores writes.

So a read of index I in node P leaves the ring with ``addr`` equal to
``{(P - 5) mod 16, I}`` and the value in ``data``.

Error status bits are sticky and cleared by writing one. Counters saturate at
their largest value and are cleared by a write of any value to their own
index. Each repair map and each deskew override has a valid bit, which a write
sets and a ring reset clears. The data path uses its own copy of a map or
offset, loaded only when its module starts training. The details are in the
specification under "Lane repair and deskew" and "Resets".

.. include:: registers_slice.rst

.. include:: registers_top.rst


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - Ring write to a counter, and hardware events that count
     - The counter lives in the domain of its events, and the clear crosses
       to it by request and acknowledge. The order of the clear and the events
       during that crossing is free, within the time that the register tables
       give. A read after the clear never returns a count from before it.
   * - Ring read of a counter or status while it changes
     - The read returns one snapshot, so all fields of a register agree. The
       register tables give its largest age.
   * - Ring write of one to a sticky error bit, and a new error in the same
       cycle
     - The error wins and the bit stays set.
   * - Two ring accesses to one register in consecutive cycles
     - They are performed in ring order. For a ring-side register (a map, an
       override or a control field) a read right after a write returns the
       written value. For a counter or status the rule above holds.
   * - Ring write to a repair map or deskew override while its module trains
     - The value is held in the ring-side register. The module's copy is not
       changed until its next training start.
   * - Read and write in one receive-buffer bank in the same cycle
     - The read wins. The write waits in the staging register and retires in
       the next cycle, when the read has moved to the other bank.
   * - A new write that meets a read while the staging register is full
     - Entries alternate banks in order for both writes and reads, so the
       staged write never meets the next read. It retires in the same cycle
       that the new write takes the staging register, and no write is lost.
   * - NAK while a replay is running
     - A NAK for the same number while the replay guard holds that number is
       ignored. A NAK for another number, or one that comes after the guard
       has expired, restarts the replay from its number with its own REPLAY
       flit. The guard time is given in "Link protocol".
   * - NAK timer expiry and a good REPLAY in the same cycle
     - The NAK is still sent, with ``rx_expected`` as it then stands. The
       sender serves it like any other NAK, by the row above, so it costs at
       most one replay and no flit is lost.
   * - SKIP drop due at the slot where the read control realigns
     - Alignment wins. While it realigns, the read control issues no read and
       drops nothing, and it restarts at entry 0 with the marker. A marker is
       in a slot that is 0 modulo 32 and a SKIP in one that is 31 modulo 32,
       so the two never fall on one word.
   * - Retrain request while training
     - Training starts again from its first state, as a request does in any
       link state.
   * - ``eb_train_req`` rises again before the receive domain has answered
       the previous rise
     - The partition holds the pending request until the receive domain has
       seen it, then drops it and raises it once more. Every rise that came
       meanwhile is served by that one further training, which starts after
       the last of them.
   * - Retrain request, TRAIN frames from the partner and a module's
       receive reset in the same cycle
     - One training starts. It leaves its first state only when no partition
       reports a receive reset.
   * - Egress word offered while the link is down
     - It is taken while the skid buffer has room and sent once the link is
       up and credit is available.
