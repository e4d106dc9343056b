Link protocol
=============

The link carries one 64-byte flit per core cycle in each direction. Every
flit travels as four 16-byte slices, one per partition, and each slice has its
own CRC over its 14 payload bytes and the low four bits of the slot number.
The link logic in the top (``xdb_link``) decides what each transmit slot
carries, checks the sequence of every received flit, acknowledges it, asks for
a replay when a flit fails, and brings the link up through training.

This chapter gives you the rules that each end follows, normal operation
first, then training, then the tables of what each end does on each event.

Flits
-----

Slice 0 payload bits [15:0] hold the header ``{type[2:0], credit[2:0],
number[9:0]}``. The metadata fills the rest of slice 0 and slices 1 to 3 (see
the slice format in the interface chapter).

.. list-table:: Flit types
   :header-rows: 1

   * - Code
     - Type
     - Sequenced
     - Number field
     - Credit field
     - Metadata
   * - 0
     - SKIP
     - no
     - not used
     - 0
     - fixed SKIP pattern in every slice
   * - 1
     - IDLE
     - no
     - cumulative ack
     - 0
     - zero
   * - 2
     - DATA
     - yes
     - cumulative ack
     - 0 to 7
     - 54 bytes
   * - 3
     - CREDIT
     - yes
     - cumulative ack
     - 1 to 7
     - zero
   * - 4
     - NAK
     - no
     - next sequence number the receiver expects
     - 0
     - zero
   * - 5
     - REPLAY
     - no
     - sequence number of the first replayed flit
     - 0
     - zero
   * - 6
     - TRAIN
     - no
     - transmit slot number
     - 0
     - training fields, see `Training`_
   * - 7
     - (unused)
     - no
     - \-
     - \-
     - treated as a failed flit

A flit is good when its slot is not a SKIP slot, all four slice CRCs pass and
its type is not 0 or 7. Any other flit outside a SKIP slot is a failed flit.
The partitions check SKIP slots themselves, and a SKIP slot is never a flit.

Slot 1023 of every 1,024 transmit slots is a SKIP slot in every state,
training included.

Sequence numbers and acks
-------------------------

Sequence numbers are implicit and count modulo 1,024. The sender numbers its
sequenced flits (DATA and CREDIT) in the order in which it first sends them,
starting at 0 after a fresh restart. No flit carries its own sequence number.
Instead the receiver keeps two counters:

``rx_incoming``
   The number that the next sequenced flit to arrive carries. It advances by
   one with every good sequenced flit in the NORMAL receive state, and a
   REPLAY(S) sets it to S.

``rx_expected``
   The number of the next flit to be accepted, so every flit below it has
   been accepted exactly once.

The number field of every DATA, CREDIT and IDLE flit carries the sender's own
``rx_expected`` as a cumulative ack: it acknowledges every flit below that
number. A NAK(S) also acknowledges every flit below S.

The sender keeps ``tx_seq`` (the number of the next new sequenced flit) and
``ack_base`` (the oldest unacknowledged flit). An ack A moves ``ack_base`` to A
only when ``0 < (A - ack_base) mod 1024 <= (tx_seq - ack_base) mod 1024``.
Any other ack is ignored. The sender starts a new sequenced flit only while
``(tx_seq - ack_base) mod 1024 < 255`` held at the end of the previous cycle,
so at most 256 flits are unacknowledged. The 256-flit window covers the 160-cycle partner round trip
plus 16 cycles of ack latency at each end (192 cycles).

The receiver classifies a good sequenced flit by
``d = (rx_incoming - rx_expected) mod 1024``:

.. list-table:: Sequence check of a good sequenced flit (NORMAL state)
   :header-rows: 1

   * - d
     - Meaning
     - Action
   * - 0
     - the expected flit
     - accept it, add its credits, advance both counters
   * - 768 to 1023
     - a copy of an accepted flit (replayed)
     - discard it together with its credits, advance ``rx_incoming``
       (``seq_drop``)
   * - 1 to 767
     - a gap
     - send a NAK and wait for a REPLAY, as for a failed flit

Credits
-------

Each end has a receive buffer of 512 entries. Every accepted DATA flit takes
one entry, and every entry that the ingress port frees is owed back to the
partner as one credit. Credits travel only in the credit field of sequenced
flits, so a flit lost to a CRC error is replayed with its credits and each
credit counts once. The sender takes ``min(owed, 7)`` credits into every new
sequenced flit, and adds the credit field of every accepted sequenced flit to
its own ``credits``. A new DATA flit needs one credit. A replayed flit keeps
the credit field that it was first sent with, and only its number field is
rewritten with the current ack.

A CREDIT flit goes in every slot in which no DATA can go, for lack of an
egress flit or of a credit, while credits are owed and the window has room.
It uses no receive-buffer entry and no credit, so two ends that both reach
zero credit still return credits to each other.

NAK and replay
--------------

Receiver
~~~~~~~~

The receiver has two states, NORMAL and WAIT_REPLAY. On a failed flit in
NORMAL it sends one NAK(``rx_expected``), enters WAIT_REPLAY and starts the
NAK timer. In WAIT_REPLAY it discards every sequenced flit with its credits
and ignores further failed flits. When the NAK timer reaches 512 cycles
without a REPLAY, the receiver sends the NAK again and restarts the timer. A
good REPLAY(S) sets ``rx_incoming`` to S and the state to NORMAL in every
receive state, so a second replay of the same flits is discarded by the
sequence check, never delivered twice.

Sender
~~~~~~

A replay from S sends REPLAY(S) and then resends the stored flits from S up to
``tx_seq - 1`` in order. New DATA and CREDIT flits wait until the replay has
finished. Acks received meanwhile move ``ack_base`` only. They never move S
or the replay pointer, because the receiver numbers every flit after the
REPLAY from S. A replay starts on three events:

* a NAK(S) with S inside the window (``0 <= (S - ack_base) mod 1024 <=
  (tx_seq - ack_base) mod 1024``), unless the replay guard holds the same S
* the no-progress timer, which reaches 512 cycles while flits are
  unacknowledged and ``ack_base`` has not moved, and replays from
  ``ack_base``
* every link-up, which replays from ``ack_base`` (0 after a fresh restart,
  see `Link-up`_).

Starting a replay restarts the no-progress timer and starts the replay guard
with its S. For 256 cycles the guard makes the sender ignore a NAK for the
same S, because such a NAK was sent before the receiver saw the REPLAY. 256
cycles is longer than the 192-cycle round trip and shorter than the 512-cycle
NAK timer, so a NAK repeated after a lost REPLAY is still served. A NAK with
another S, or a NAK after the guard has expired, restarts the replay from its
S at once, also in the middle of a replay. Flits of the aborted replay that
are already in the transmit pipeline still go out ahead of the new REPLAY,
which is safe because the receiver numbers them by the old replay.

When the NAK timer and the no-progress timer expire together (the REPLAY of a
replay was lost), the sender starts one replay from its timer and ignores the
NAK by the guard. Even when two replays of the same flits do go out, the
receiver discards the second copy by the sequence check.

Replay buffer
~~~~~~~~~~~~~

The replay buffer holds 256 flits in four 256 x 128 SRAMs. RAM k holds the
112 payload bits of slice k, and RAM 0 holds the header with them. A new
sequenced flit is written at entry ``tx_seq[7:0]`` as it is sent. A CREDIT
flit is stored with zero metadata. Entries from ``ack_base`` to
``tx_seq - 1`` are live, and the window rule keeps a new flit from
overwriting one of them. During a replay the entries from the replay pointer
up stay live even when acks pass them, which is safe because no new flit is
written until the replay ends.

Training
--------

Every transmitter sends 32-slot frames while it trains, aligned to slot 0
modulo 32: a MARKER word in slot 0, ZERO words in slots 1 to 15 and TRAIN
flits in slots 16 to 31, except the SKIP slot. A TRAIN flit has the header
``{TRAIN, 0, slot[9:0]}`` and the fields below in slice 0. Every other payload
bit is zero.

Each partition sends the frame words on its 16 logical lanes. Its unused
transmit spares repeat logical lane 15 and carry the frames as well, while a
failed lane stays at zero (see "Lane repair and deskew"). The receiving
partition captures the spares only while its receive map reads one of them,
and in the cycle of each map load, so the frames on an unused spare are not
registered.

.. list-table:: TRAIN flit fields
   :header-rows: 1

   * - Bits of slice 0 payload
     - Field
     - Set when
   * - [16]
     - aligned
     - this end's receiver is aligned (``rx_aligned``) and takes good TRAIN
       flits
   * - [17]
     - fresh
     - this end's core domain has left reset and has not yet seen the partner
       up since
   * - [18]
     - up
     - this end has seen the partner aligned, and sends normal flits from the
       first frame boundary after it has seen the partner's up flag or a good
       non-TRAIN flit
   * - [20:19]
     - session
     - this end's training number, 0 in the first training after a core
       reset and incremented at every later START
   * - [22:21]
     - echo
     - the session of the last good TRAIN flit received from the partner,
       valid with aligned
   * - [23]
     - fresh echo
     - this end has latched the partner's fresh flag (``partner_fresh``)
       since its own last link-up
   * - [33:24]
     - free entries
     - the free receive-buffer count latched at training start (0 to 512)

Link states
~~~~~~~~~~~

.. list-table:: Link states (``link_state``)
   :header-rows: 1

   * - Code
     - State
     - Transmit
     - ``eb_train_req``
   * - 0
     - START
     - frames, aligned 0
     - low
   * - 1
     - ALIGN
     - frames, aligned 0
     - high
   * - 2
     - READY
     - frames, aligned 1
     - high
   * - 3
     - GOING_UP
     - frames, aligned 1, up 1
     - high
   * - 4
     - UP
     - normal flits
     - low

``train_active`` equals ``eb_train_req``, so both rise together at every
training and receive align restarts each time. A training starts in START,
which holds them low for at least 8 cycles and until no partition reports its
receive domain in reset. At the end of START the end latches
``rxb_free_count`` as its advertised free entries. The 8 cycles let every
receive-buffer write that was under way finish first, because no flit is
accepted once training has started. ``rxb_free_count`` already includes the
entry whose ``rxb_freed`` pulse comes in the same cycle, so
``freed_since_latch`` counts the pulses after the latch cycle. For the first
16 cycles of ALIGN the end ignores ``rx_aligned`` and ``rx_fault``, which
still show the previous alignment until receive align has restarted.

In START, ALIGN, READY and GOING_UP the receiver uses only good TRAIN flits
and ignores every other flit. From every good TRAIN flit it keeps the
partner's session, and from every one with the aligned flag the partner's
free entries. It latches the partner's fresh flag until its own link-up, so
that a lost TRAIN frame cannot hide a core reset of the partner, and sends it
back as the fresh echo.

The aligned and up flags count only when the echo equals this end's own
session. The echo ties the partner's report to the current training: without
it, an end that retrains can come up on an up flag that the partner sent for
the training before, while the partner is already up and accepting flits of
the old sequence (see `Model results`_).

A core reset sets the session to 0, so the training after a core reset can
have the same session as the training that the reset cut short. The
partner's last frames of that training still arrive for up to a round trip
(160 cycles) after the reset, which is longer than the end takes to align
again, and their echo matches. While its own fresh flag is set, an end
therefore counts the aligned and up flags only from TRAIN flits with the
fresh echo set as well. Such a flit shows that the partner has latched this
end's fresh flag, so the partner's next link-up is fresh too, and no flag
sent before a core reset counts after it.

.. list-table:: Training transitions
   :header-rows: 1

   * - State
     - Event
     - Next state
   * - any
     - core reset
     - START, with ``fresh`` set
   * - any
     - ``retrain_request``, or a partition in receive reset
     - START
   * - START
     - 8 cycles done and no partition in receive reset
     - ALIGN
   * - ALIGN
     - ``rx_aligned``, from the 16th cycle
     - READY
   * - READY
     - good TRAIN flit with aligned 1 and echo equal to the own session,
       and with fresh echo 1 while ``fresh`` is set
     - GOING_UP
   * - GOING_UP
     - good TRAIN flit with up 1 and echo equal to the own session, and
       with fresh echo 1 while ``fresh`` is set
     - GOING_UP, ready to switch
   * - GOING_UP
     - good non-TRAIN flit
     - GOING_UP, ready to switch
   * - READY, GOING_UP
     - good TRAIN flit with up 0
     - not ready to switch
   * - GOING_UP
     - ready to switch, and the transmit slot is 0 modulo 32
     - UP
   * - ALIGN, READY, GOING_UP
     - 4,096 cycles since START without reaching UP
     - START
   * - ALIGN (from the 16th cycle), READY, GOING_UP
     - ``rx_fault``
     - START

Link-up
~~~~~~~

At the switch to UP the end decides how to resume. The restart is fresh when
its own ``fresh`` flag or the latched ``partner_fresh`` is set. Both ends
reach the same decision. A fresh end reaches GOING_UP only through a TRAIN
flit with the fresh echo, so the partner has latched its fresh flag and
decides fresh at its own next link-up, and a fresh end keeps its fresh flag
set until it has seen the partner up.

An end that is not fresh can still come up on the aligned and up flags that
the partner sent just before a core reset, and resume. No link-up of the
partner pairs with that one. The partner, now fresh, does not come up until this end echoes its
fresh flag, and its words after the reset carry a new slot count. This end
retrains at the first good TRAIN flit with the up flag clear or at the first
SKIP slot that it reads (see `Retraining`_), latches the fresh flag and then
makes a fresh restart like the partner. Egress words that it accepted in
between are lost, and none is repeated or reordered.

.. list-table:: State at link-up
   :header-rows: 1

   * - Item
     - Fresh restart
     - Resume (neither end fresh)
   * - ``tx_seq``, ``ack_base``
     - 0, and unacknowledged flits are lost
     - kept
   * - ``rx_expected``
     - 0
     - kept
   * - receive state
     - WAIT_REPLAY with the NAK timer started
     - WAIT_REPLAY with the NAK timer started
   * - ``credits``
     - the partner's advertised free entries
     - kept
   * - owed credits
     - ``freed_since_latch``
     - kept, plus every entry freed during training
   * - replay
     - REPLAY(0)
     - REPLAY(``ack_base``) and a resend of every unacknowledged flit
   * - ``partner_fresh``
     - cleared
     - cleared

After the switch the end sends IDLE flits until a good non-TRAIN flit shows
that the partner is up too (``partner_up``). Until then it ignores failed
flits and TRAIN flits with the up flag, because the partner may still be
finishing its last frames. Once ``partner_up`` is set it clears its own
``fresh`` flag and may send NAK, REPLAY and sequenced flits. No sequenced flit
is sent before that, so no egress flit is taken into a sequence that the
partner has not joined.

Every link-up, fresh or not, opens the sequenced stream with a REPLAY, and
every receiver starts in WAIT_REPLAY. Because sequence numbers are implicit,
a receiver cannot ignore a failed flit that might have been sequenced. The
opening REPLAY makes the failed flits that it ignores before ``partner_up``
harmless: until the REPLAY arrives it discards every sequenced flit anyway,
and the REPLAY itself sets ``partner_up``. A lost opening REPLAY is recovered
by the NAK timer or the no-progress timer like any other.

Retraining
~~~~~~~~~~

An end in UP returns to START on any of these events. The sequence, ack,
replay and credit state are kept, and the fresh flags decide at the next
link-up whether they are used.

* ``retrain_request`` from the register ring (in any state)
* a partition reports its receive domain in reset (``eb_rx_in_reset``, in any
  state)
* ``rx_fault`` (fill out of range)
* a SKIP slot that does not hold a SKIP in all four slices (``skip_fault``)
* a good TRAIN flit with the up flag clear, or any good TRAIN flit after
  ``partner_up``, which means the partner has started training.

Events by state
---------------

The tables give what the receive side does with each good or failed flit and
what the transmit side sends.

.. list-table:: Receive side in UP
   :header-rows: 1

   * - Flit
     - Before ``partner_up``
     - NORMAL
     - WAIT_REPLAY
   * - failed
     - ignore
     - send NAK(``rx_expected``), go to WAIT_REPLAY, ``crc_error``
     - ``crc_error`` only
   * - DATA, CREDIT
     - set ``partner_up``, then as WAIT_REPLAY
     - sequence check, take the ack
     - discard with credits, take the ack (``seq_drop``)
   * - IDLE
     - set ``partner_up``, take the ack
     - take the ack
     - take the ack
   * - NAK(S)
     - set ``partner_up``, then as the sender rules
     - ack S, replay from S (sender rules)
     - ack S, replay from S (sender rules)
   * - REPLAY(S)
     - set ``partner_up``, ``rx_incoming`` = S, go to NORMAL
     - ``rx_incoming`` = S
     - ``rx_incoming`` = S, go to NORMAL
   * - TRAIN, up 1
     - ignore
     - retrain
     - retrain
   * - TRAIN, up 0
     - retrain
     - retrain
     - retrain

.. list-table:: Sender events in UP
   :header-rows: 1

   * - Event
     - No replay
     - Replay pending or running
   * - ack A inside the window
     - ``ack_base`` = A, restart the no-progress timer
     - the same, S and the replay pointer stay
   * - NAK(S) inside the window, guard not holding S
     - ``ack_base`` = S, replay from S
     - ``ack_base`` = S, restart the replay from S
   * - NAK(S) inside the window, guard holding S
     - ``ack_base`` = S
     - ``ack_base`` = S
   * - ack or NAK outside the window
     - ignore
     - ignore
   * - no-progress timer at 512
     - replay from ``ack_base``
     - replay from ``ack_base`` (the timer stops while a REPLAY waits)
   * - retrain event
     - keep every counter
     - keep every counter, the replay restarts at link-up

.. list-table:: Transmit priority in UP (first that applies)
   :header-rows: 1

   * - Order
     - Flit
     - Condition
   * - 1
     - SKIP
     - slot is 1023 modulo 1024
   * - 2
     - IDLE
     - ``partner_up`` clear
   * - 3
     - NAK(``rx_expected``)
     - a NAK is pending
   * - 4
     - REPLAY(S)
     - a replay has started and its REPLAY has not gone
   * - 5
     - replayed flit
     - the replay pointer is below ``tx_seq`` and the permit is set, else IDLE
   * - 6
     - DATA
     - an egress flit, a credit, room in the window and the permit
   * - 7
     - CREDIT
     - credits owed, room in the window and the permit
   * - 8
     - IDLE
     - always

Pipeline
--------

Receive stage
~~~~~~~~~~~~~

The partitions register the four slices with their CRC results. In the next
cycle the receive stage merges the CRCs, decodes the header, makes the
sequence check and the ack or NAK decision, and updates ``rx_expected``,
``rx_incoming`` and the receive state. Its results are registered:
``rx_accept`` (the top writes the previous cycle's metadata into the receive
buffer), the received ack, credits, NAK and REPLAY for the transmit side, and
the NAK request.

Transmit pipeline
~~~~~~~~~~~~~~~~~

The transmit side selects the content of slot s two cycles ahead:

.. list-table:: Transmit pipeline for slot s
   :header-rows: 1

   * - Cycle
     - Work
   * - s-2
     - select the flit by the priority table, pop the egress flit for DATA,
       update ``tx_seq``, credits and the replay pointer, and drive the replay
       RAMs (read at the replay pointer, or write the new flit at
       ``tx_seq[7:0]``)
   * - s-1
     - the metadata stage register holds the egress flit, or the replay RAMs
       give the stored flit. The header gets the current ``rx_expected`` as
       its number
   * - s
     - the output register drives ``tx_slice_*`` to the partitions
   * - s+1, s+2
     - partition input register, then CRC and lane repair into the pin
       register

A read and a write of the replay RAMs never meet, because each slot performs
at most one of them in cycle s-2. The select stage reads only registers. For
a flit that the receive stage checks in cycle c, its credits count in the
selection of cycle c+2. Its ack or NAK is checked against the window in cycle
c+1 and acts in the selection of cycle c+3, which is safe because acks arrive
in order. A NAK overrides the replay pointer that the selection in the same
cycle moved, and flits already selected go out ahead of the new REPLAY. The
stalls are the window, the credits and the permit of the metadata clock. The
only bypass is the ack, which the header takes from ``rx_expected`` in cycle s-1,
after the selection.

Ack latency
~~~~~~~~~~~

The link adds three cycles to the ack path: the sequence check, the header in
the output register and the partition input register. The specification
derives the whole path cycle by cycle in "Ack latency by cycle". The ack
waits one more slot whenever the slot after the check carries SKIP, NAK or
REPLAY.

Transmit clock gating
~~~~~~~~~~~~~~~~~~~~~

The metadata stage register, the metadata bits of the output register
(slice 0 bits [111:34] and slices 1 to 3) and the replay RAMs run on the gated
``tx_meta_clk``. The header, the training fields (slice 0 bits [33:0]), the
mode and every control register run on the ungated clock.
``tx_meta_clock_enable`` is a register whose value in cycle E-1 enables edge E.
It is set for an edge that loads the output register with a sequenced flit,
for the edge after that (to load zeros), and for an edge whose RAM access may
serve a sequenced flit. The last of these must be known two cycles ahead, so
the select stage may choose a sequenced flit only when its permit, registered
one cycle earlier from the same conditions, is set. After an idle gap the
first sequenced flit therefore goes one slot later than it could.

Ports
-----

Every port of ``xdb_link`` is on ``clk`` (the ungated ``core_clk`` branch),
except the gated ``tx_meta_clk``. The rules above define their meaning, and
the table gives the timing that the rest of the top relies on.

.. list-table:: Link ports
   :header-rows: 1

   * - Port
     - Direction
     - Timing and meaning
   * - ``rx_valid``, ``rx_slot``, ``rx_skip_slot``
     - in
     - the four partition outputs hold one slot this cycle
   * - ``rx_slice_data0`` to ``3``, ``rx_crc_ok``, ``rx_skip_ok``
     - in
     - partition outputs, of which only slice 0's header and training fields
       are decoded
   * - ``rx_aligned``, ``rx_fault``, ``eb_rx_in_reset``
     - in
     - levels from receive align and the partitions
   * - ``eg_valid``, ``eg_data``
     - in
     - egress skid head, from registers
   * - ``eg_pop``
     - out
     - combinational, takes the head this cycle (cycle s-2 of its slot)
   * - ``rxb_freed``
     - in
     - one receive-buffer entry freed this cycle
   * - ``rxb_free_count``
     - in
     - free entries, counting only entries freed in earlier cycles
   * - ``retrain_request``
     - in
     - one-cycle pulse
   * - ``rx_accept``
     - out
     - registered, the previous cycle's slot is an accepted DATA flit
   * - ``train_active``, ``eb_train_req``
     - out
     - registered levels, see `Link states`_
   * - ``tx_slice_data0`` to ``3``, ``tx_slice_mode``, ``tx_slice_slot``
     - out
     - registered, slot s in cycle s
   * - ``tx_meta_clock_enable``
     - out
     - registered, its value in cycle E-1 enables edge E, and it is set during
       reset
   * - ``link_up``, ``link_state``, ``fresh``, ``partner_fresh``
     - out
     - status from registers
   * - ``tx_seq``, ``rx_expected``, ``credits``
     - out
     - counters from registers
   * - ``crc_error``, ``nak_sent``, ``replay_started``, ``skip_fault``,
       ``seq_drop``
     - out
     - registered one-cycle event pulses

Model checking
--------------

Two Murphi models checked these rules before the RTL was written. ``make
model`` builds and runs both with 4 threads. Each run stops with an error
trace at the first failed check, except the run without the fresh echo rule,
which must find an error.

.. list-table:: Models and results
   :header-rows: 1

   * - Model
     - Size
     - Checks
     - States
     - Time
   * - messages, CRC failures
     - sequence modulo 4, window 1, buffer 1, credit field 0 to 1, one-flit
       channels, at most 2 failed flits, no retraining
     - numbering, overrun, window, replay entries, liveness
     - 4,760,409
     - 71 s
   * - messages, retraining and core reset
     - as above, no failed flit, one retrain or core reset
     - numbering, overrun, window, replay entries
     - 26,886,538
     - 84 s
   * - messages, core reset in session 0
     - as above, starting on a quiet link with end 0 just retrained from
       session 3, every pair of sequence counts, one core reset
     - numbering, overrun, window, replay entries
     - 5,858,570
     - 18 s
   * - messages, core reset in session 0, without the fresh echo rule
     - as above
     - must fail
     - 186,000 to 190,000 to the error, by thread timing
     - 1 s
   * - pipeline
     - sequence modulo 8, window 2, buffer 2, one register of link delay each
       way, at most 2 failed flits and 1 early timer expiry
     - numbering, overrun, replay entries, liveness
     - 2,032,303
     - 60 s

No check fails with the rules as written here, and the run without the fresh
echo rule fails as it must (see `Model results`_). The whole ``make model``
takes about four and a quarter minutes. You can run the failing variant alone
with ``make -C model messages-before-fresh-echo``, which passes only when the
checker prints an error trace.

The message model has two ends, each with the training states, the fresh and
partner flags, sessions, sequence and ack counters, credits, owed credits,
the receive buffer, the replay buffer and both receive states. Each direction
is a FIFO that holds one flit. A flit that the checker chooses to fail arrives
as a failed flit, and a MARKER or ZERO word is a failed flit too. Every
accepted flit carries, as a check only, the number under which it was sent,
and the receiver asserts that it accepts it under that number and discards
copies under theirs. The checks are: no flit accepted under another number
(which covers order, loss and duplicates), no receive-buffer overrun, credits
plus the partner's held entries within the buffer, no replay of a freed entry,
no write over a live entry, and no ack, NAK or REPLAY outside the window. The
liveness check requires that from every state both ends can reach UP with
nothing unacknowledged and every credit back.

The session is 0 after a core reset and steps at every later START. A core
reset restarts the end's slot count, so the partner fails every later word of
that end until it has aligned again, and it retrains by itself (a SKIP fault
in UP or the training timeout). Alignment drops the partner's words from its
earlier trainings, but its frames of the current training still arrive, also
those sent before this end's own core reset. From reset, an end needs four
retrains to reach session 0 again, which is too deep for the checker, so the
third run starts just after the fourth. Both ends were up, quiet and not
fresh in session 3, and end 0 has just entered START of session 0. The sequence counts of the two directions take every value.

The pipeline model steps one direction cycle by cycle with the stages of
`Pipeline`_: select two cycles ahead with the permit, replay RAM access,
output register with the ack written last, link register, receive stage in
one cycle, the registered ack, NAK and credits back to the sender, and the
window check a cycle before an ack or NAK acts. The return direction carries
IDLE, NAK and CREDIT and never fails.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Sizes: a window of 1 (message model) and 2 (pipeline model), a receive
  buffer of 1 and 2 entries and credit fields of 1 bit. A window of 2 in the
  message model took over ten minutes.
* Failures are bounded: at most two failed flits, and either failures or one
  retrain or core reset, never both in one run. The retraining run has no
  liveness check, because that pass alone took over five minutes.
* The session 0 run starts only from a quiet link with both sessions at 3.
  A core reset in a retraining that began with flits unacknowledged or a
  replay under way is not checked. The run has no liveness check, which
  would add about a minute. The reference model runs the same case with a
  partner round trip of 157 cycles and shows that both ends come up fresh
  and carry traffic again.
* The replay guard is left out of the message model, which therefore lets
  every NAK start a replay. This only adds behaviour.
* Timers fire as free events, but only while no flit is on its way toward the
  end that times out. In the pipeline model a timer may fire early once, and
  the NAK timer fires freely once the REPLAY has been lost. With two early
  expiries the run took five and a half minutes.
* IDLE flits go only while the channel is empty, SKIP slots are left out (a
  SKIP fault is one more retrain event, and after a core reset of the partner
  a free one) and the receive slot count, lane alignment and elastic buffers
  are abstracted. Alignment keeps the partner's frames of its current
  training, but with one-flit channels at most one frame from before a core
  reset arrives after it, where the link has up to a round trip of them.
* Frame boundaries are not modelled. An end in GOING_UP may switch at any
  time once it is ready.

Decisions
~~~~~~~~~

These rules were not fixed by the architecture and are decided here:

* the receiver keeps ``rx_incoming`` apart from ``rx_expected``, and a
  REPLAY sets only ``rx_incoming``
* every link-up opens with a REPLAY and puts the receiver in WAIT_REPLAY
* the up flag means "switch at the next frame boundary once the partner is
  seen up", and the session and echo fields tie both flags to the current
  training
* a fresh end takes the flags only with the fresh echo, because the session
  restarts at 0 after a core reset
* the free entries are taken only from TRAIN flits with the aligned flag
* the NAK guard lasts 256 cycles and restarts with every replay, whatever
  started it
* a sequenced flit ahead of ``rx_expected`` is handled like a failed flit
* the permit makes a sequenced flit wait one slot after an idle gap.

Model results
~~~~~~~~~~~~~

The message model found the faults below in earlier versions of these rules.
Each is fixed above and is a testbench case.

#. A receiver ignored failed flits until it saw the partner up. When the
   partner's first flit after link-up was a DATA flit and failed, the next
   DATA flit was taken as sequence 0, so one flit was lost and the rest were
   shifted. Fix: every link-up opens with a REPLAY, and every receiver starts
   in WAIT_REPLAY.
#. An ack can overtake the replay pointer, so the sender resends flits that
   are already acknowledged. This is safe, because the receiver discards them
   by the sequence check and no new flit is written during a replay, but the
   replay must still read those entries.
#. An end that retrained while the partner was coming up took the partner's
   up flag and free entries from the previous training. The partner, already
   up, accepted a DATA flit of the old sequence after it had advertised its
   free entries, and the retrained end then held one credit more than the
   partner's buffer had room for. Fix: the session and echo fields.
#. A core reset soon after an end's up flag, in a training of session 0 with
   neither end fresh, let the two ends decide differently at link-up. The
   session 0 run without the fresh echo rule finds it after 21 steps. End 0 is
   retrained, end 1 follows, and both align in session 0. End 1 sends its up
   flag and is reset, which puts it in session 0 again. End 0 takes the up
   flag sent before the reset and resumes, and its own last frame, with echo 0,
   lets end 1 come up fresh. End 0's next ack then lies outside end 1's window
   ("ack outside the window"). On the link the ends go on with different
   sequence state, and the link does not recover. Fix: the fresh echo. The
   reference model shows the same with a 157-cycle round trip and a reset of
   either end 4 cycles after its first up flag, and with the rule its link
   recovers.
   The testbench case is ``core_reset_after_up_flag``.

Two more traces were faults of the models, not of the rules: a TRAIN flit from
before a retraining delivered after the receiver had aligned again (fixed by
discarding the partner's words from its earlier trainings at alignment), and
a pipeline run that used up its timer budget before a REPLAY was lost (fixed
by letting the NAK timer fire once no REPLAY can come).

The link's own testbench found one fault of the RTL. The TRAIN flit selected
last before the switch to UP was built after it, with the up flag clear, and
the partner retrained at every link-up. The flags now stay set in UP.

Cases for the testbench
-----------------------

``linkup_first_flit_fails``
   Corrupt the first sequenced flit after a link-up at one end. Every flit
   must arrive once and in order, after a NAK and a replay.

``ack_overtakes_replay``
   Start a replay by the no-progress timer (hold back acks for 512 cycles),
   then release them so that the acks pass the replay pointer. The receiver
   must count the resent flits as ``seq_drop`` and deliver none twice.

``retrain_while_partner_comes_up``
   Request a retrain at one end in the GOING_UP state of the other, with
   traffic queued at both ends. No credit may exceed the partner's free
   entries, and no flit may be delivered twice or out of order.

``last_train_flit_before_up``
   Bring the link up with every frame phase between the two ends (0 to 31
   slots). Both ends must come up once, without a retrain.

``fresh_flag_lost_frame``
   Reset one end's core in mid-traffic and fail the first TRAIN frame it
   sends with the fresh flag. Both ends must still make a fresh restart, and
   ``partner_fresh`` must stay set until the partner's link-up.

``core_reset_after_up_flag``
   Reset one end's core 0 to 50 cycles after its first up flag, in a
   training of session 0 that it started from UP, with a round trip of 158
   cycles and the other end reading the reset end's words against its own
   slot count. The other end may resume on the flags sent before the reset,
   but both ends must then make a fresh restart, the reset end must come up
   only once, and no flit may be delivered twice or out of order. Run it
   with either end reset, at offsets that include some at which the reset
   end aligns again on frames of the training that the reset cut short.

``initial_credit_after_stall``
   Stall ingress at one end until its buffer holds 300 entries, reset the
   other end's core, and release ingress during training. The fresh end's
   ``credits`` must equal the advertised free entries, and the stalled end
   must return every entry freed after the latch.

``resume_without_fresh``
   Request a retrain at one end in mid-traffic. Both ends must keep sequence
   and credits, resume with a REPLAY from the oldest unacknowledged flit, and
   lose no flit.

``nak_during_replay``
   Fail one flit, then fail a flit of the replay. The sender must restart the
   replay from the second NAK's number.

``replay_in_normal_state``
   Hold back acks until the no-progress timer replays while the receiver is
   in NORMAL. The copies must be dropped with their credits.

``lost_replay_both_timers``
   Fail a flit, then fail the REPLAY that answers the NAK. The NAK timer and
   the no-progress timer expire within a cycle of each other. One replay may
   be ignored by the guard, and no flit may be delivered twice.

``both_ends_zero_credit``
   Stall both ingress ports until both ends reach zero credit with egress
   full, then release them. CREDIT flits must restart the traffic.

``replayed_flit_keeps_credits``
   Fail a DATA flit that carries credits. After the replay the partner's
   ``credits`` must count them once, and the replayed header must carry the
   current ack.
