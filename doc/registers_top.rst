Top registers
=============

The top's register node is the fifth and last node of the register ring, after ``u_slice_3``
and before the east pins. You address it with position nibble 4 (``ring_in_addr[15:12] = 4``)
and put the register index in ``ring_in_addr[11:0]``. A word takes one ``ring_clk`` cycle per
node, so a read that enters at the west pins leaves at the east pins five cycles later with
the value in ``ring_out_data`` and the position nibble decremented to ``0xF``. An index
without a register reads 0 and ignores writes. Reads have no side effects.

The registers live in ``ring_clk``, while the link state and the event counters live in
``core_clk``. The node keeps a shadow copy of the core-side values and refreshes it by a
snapshot handshake that repeats about every five ``ring_clk`` cycles. A read therefore returns
values that are consistent with each other but up to ten ``ring_clk`` cycles old. The retrain
request travels the other way by its own handshake.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Index
     - Name
     - Access
     - Reset
     - What a write does
   * - 0x000
     - ``LINK_CONTROL``
     - RW
     - 0
     - Writing 1 to bit 0 requests a retrain. Bit 0 reads 1 until ``core_clk`` has taken the
       request, which takes a few ``ring_clk`` cycles. Writing 0 has no effect.
   * - 0x001
     - ``LINK_STATUS``
     - RO
     - 0
     - Ignored.
   * - 0x002
     - ``LINK_NUMBERS``
     - RO
     - 0
     - Ignored.
   * - 0x003
     - ``RXBUF_STATUS``
     - RO
     - 0 until the first snapshot, then 512
     - Ignored.
   * - 0x004
     - ``ERROR_STATUS``
     - W1C
     - 0
     - Each bit written as 1 is cleared. Bits written as 0 are kept.
   * - 0x008
     - ``CRC_ERROR_COUNT``
     - RW
     - 0
     - A write of any value clears the counter.
   * - 0x009
     - ``NAK_SENT_COUNT``
     - RW
     - 0
     - A write of any value clears the counter.
   * - 0x00A
     - ``REPLAY_COUNT``
     - RW
     - 0
     - A write of any value clears the counter.
   * - 0x00B
     - ``SKIP_FAULT_COUNT``
     - RW
     - 0
     - A write of any value clears the counter.
   * - 0x00C
     - ``FILL_FAULT_COUNT``
     - RW
     - 0
     - A write of any value clears the counter.
   * - 0x00D
     - ``SEQ_DROP_COUNT``
     - RW
     - 0
     - A write of any value clears the counter.

Fields
------

Bits that the tables do not list read 0.

.. list-table:: ``LINK_STATUS``
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``up``
     - The link is up and carries normal flits.
   * - 3:1
     - ``state``
     - Training and link state as the link chapter of the specification numbers it.
   * - 4
     - ``fresh``
     - This end's core domain has left reset and has not yet seen the partner up since.
   * - 5
     - ``partner_fresh``
     - The partner reported a fresh core domain.
   * - 6
     - ``rx_aligned``
     - The four elastic buffers are aligned and the receive slot count is known.
   * - 10:7
     - ``rx_in_reset``
     - One bit per partition: its receive domain is held in reset.
   * - 25:16
     - ``credits``
     - Credits held for sending DATA flits to the partner.

.. list-table:: ``LINK_NUMBERS``
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``tx_seq``
     - Sequence number of the next new sequenced flit.
   * - 25:16
     - ``rx_expected``
     - Sequence number the receiver expects next.

.. list-table:: ``RXBUF_STATUS``
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``free``
     - Free receive-buffer entries (0 to 512). Entries that wait in the staging register count
       as held.

.. list-table:: ``ERROR_STATUS``
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Set when
   * - 0
     - ``crc_error``
     - A flit failed its CRC check.
   * - 1
     - ``skip_fault``
     - A SKIP slot did not hold a SKIP slice.
   * - 2
     - ``fill_fault``
     - An elastic buffer's visible fill left its range (0 to ``EB_DEPTH`` - 2 words), or a
       partition lost its alignment while the buffers were being read.
   * - 3
     - ``seq_drop``
     - A sequenced flit was dropped by the sequence check.
   * - 4
     - ``link_down``
     - The link went from up to training.
   * - 8:5
     - ``rx_reset``
     - One bit per partition: its receive domain was seen in reset.

The counters hold 16 bits in ``[15:0]`` and stop at 0xFFFF. ``FILL_FAULT_COUNT`` counts each
rising edge of the fill fault, and the other counters count each event pulse of the link.

Writes that meet hardware updates
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Outcome
   * - ``LINK_CONTROL``
     - A write of 1 while bit 0 still reads 1 joins the pending request, so the link sees one
       retrain request. Write 1 again after bit 0 reads 0 to request another.
   * - ``ERROR_STATUS``
     - A clear and a hardware set of the same bit in the same ``ring_clk`` cycle leave the bit
       set, so no error is lost.
   * - Counters
     - The clear reaches ``core_clk`` with the next snapshot, within ten ``ring_clk`` cycles.
       Events before that moment are discarded, and an event in the cycle in which the clear is
       applied is counted, so the counter then reads 1. Until the clear has been applied the
       counter reads 0.
   * - Status
     - Writes are ignored. A read returns one snapshot, so all fields of a read agree with
       each other.

Resets
------

A ring reset (``ring_rst_n``) clears ``LINK_CONTROL``, ``ERROR_STATUS``, the shadow copy and
any counter clear that has not yet been applied. The counters themselves are not cleared. The
first snapshot arrives four ``ring_clk`` cycles after the reset ends, so a read that enters the
ring in the first cycle after the reset already returns current status. Until then status and
counters read 0.

A core reset (``core_rst_n``) clears the counters and the link state, and the next snapshot
shows them as cleared. ``ERROR_STATUS`` keeps its bits and sets none, not even ``link_down``, so
you can still see what happened before the reset.

Receive buffer bank conflicts
-----------------------------

The receive buffer holds 512 entries in two banks of four SRAMs. Bank A holds the even entries
and bank B the odd ones, and SRAM k of each bank holds the metadata of slice k. Entries are
written in order as the link accepts DATA flits and read in order into the three-entry ingress
output queue, so consecutive writes and consecutive reads each alternate between the banks.

A read has priority. When a write meets a read in the same bank, the write waits in the
staging register and retires in the next cycle. In that cycle the read, if any, is in the other
bank, because the read pointer has moved on by one entry, and the next write is also in the
other bank. The staging register is therefore always free again when the next conflict comes,
and one flit per cycle still enters the buffer. At full rate most writes pass through the
staging register.

A read is issued only for an entry that is already in its SRAM, so an entry in the staging
register is never read, and only when a queue entry is free, counting the read still in flight.
An entry leaves the buffer, and returns its credit to the link, in the cycle after its read is
issued.
