# Alvar-XDB reference model

from dataclasses import dataclass, field

# Link geometry
LANES = 16
PHY_LANES = 18
SPARE_LANES = PHY_LANES - LANES
SLICES = 4
PAYLOAD_BITS = 112
SLICE_BITS = 128
META_BITS = 432
HEADER_BITS = 16

# Slot and sequence spaces
SLOT_BITS = 10
SLOT_MODULUS = 1 << SLOT_BITS
SEQ_BITS = 10
SEQ_MODULUS = 1 << SEQ_BITS
TRAIN_FRAME = 32
WINDOW = 256
RXBUF_ENTRIES = 512
TIMER_LIMIT = 512
MAX_FLIT_CREDITS = 7

# Flit types
TYPE_SKIP = 0
TYPE_IDLE = 1
TYPE_DATA = 2
TYPE_CREDIT = 3
TYPE_NAK = 4
TYPE_REPLAY = 5
TYPE_TRAIN = 6
TYPE_NAMES = {
    TYPE_SKIP: "SKIP",
    TYPE_IDLE: "IDLE",
    TYPE_DATA: "DATA",
    TYPE_CREDIT: "CREDIT",
    TYPE_NAK: "NAK",
    TYPE_REPLAY: "REPLAY",
    TYPE_TRAIN: "TRAIN",
}
SEQUENCED_TYPES = (TYPE_DATA, TYPE_CREDIT)

# Transmit slice modes
TX_FLIT = 0
TX_SKIP = 1
TX_MARKER = 2
TX_ZERO = 3

# Transmit map entry of a lane that sends zero
SELECT_ZERO = 3

# TRAIN flit flags in slice 0 payload[23:16]
TRAIN_ALIGNED = 1 << 0
TRAIN_FRESH = 1 << 1
TRAIN_UP = 1 << 2
TRAIN_SESSION_SHIFT = 3
TRAIN_ECHO_SHIFT = 5
TRAIN_FRESH_ECHO = 1 << 7
SESSIONS = 4

CRC_POLY = 0x1021
CRC_INIT = 0xFFFF

PAYLOAD_MASK = (1 << PAYLOAD_BITS) - 1
SLICE_MASK = (1 << SLICE_BITS) - 1
META_MASK = (1 << META_BITS) - 1
MARKER_SLICE = SLICE_MASK
ZERO_SLICE = 0

# Metadata columns: (low bit of meta, width, low bit in the slice payload)
META_FIELDS = (
    (0, 96, HEADER_BITS),
    (96, 112, 0),
    (208, 112, 0),
    (320, 112, 0),
)


def field_mask(width):
    return (1 << width) - 1


# CRC-16


def crc16_bits(message, width, crc=CRC_INIT):
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (message >> position)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc16_slice(slot, payload):
    message = ((slot & 0xF) << PAYLOAD_BITS) | (payload & PAYLOAD_MASK)
    return crc16_bits(message, PAYLOAD_BITS + 4)


# Slices


def slice_payload(slice_word):
    return slice_word & PAYLOAD_MASK


def slice_crc(slice_word):
    return (slice_word >> PAYLOAD_BITS) & 0xFFFF


def make_slice(slot, payload):
    payload &= PAYLOAD_MASK
    return (crc16_slice(slot, payload) << PAYLOAD_BITS) | payload


def slice_crc_ok(slot, slice_word):
    return slice_crc(slice_word) == crc16_slice(slot, slice_payload(slice_word))


def skip_slice(slot):
    return (~crc16_slice(slot, 0) & 0xFFFF) << PAYLOAD_BITS


def slice_skip_ok(slot, slice_word):
    return slice_word == skip_slice(slot)


def transmit_slice(mode, slot, payload):
    """Slice that the partition sends for one top-level transmit word."""
    payload &= PAYLOAD_MASK
    if mode == TX_FLIT:
        return make_slice(slot, payload)
    if mode == TX_SKIP:
        return ((~crc16_slice(slot, payload) & 0xFFFF) << PAYLOAD_BITS) | payload
    if mode == TX_MARKER:
        return MARKER_SLICE
    if mode == TX_ZERO:
        return ZERO_SLICE
    raise ValueError(f"unknown transmit mode {mode}")


# Header and flits


def pack_header(flit_type, credit, number):
    return ((flit_type & 0x7) << 13) | ((credit & 0x7) << 10) | (number & 0x3FF)


def unpack_header(header):
    return (header >> 13) & 0x7, (header >> 10) & 0x7, header & 0x3FF


@dataclass
class Flit:
    flit_type: int
    credit: int = 0
    number: int = 0
    meta: int = 0
    train_flags: int = 0
    train_free: int = 0

    def header(self):
        return pack_header(self.flit_type, self.credit, self.number)

    def name(self):
        return TYPE_NAMES.get(self.flit_type, f"type{self.flit_type}")


def flit_payloads(flit):
    """Four 112-bit slice payloads of a flit, slice 0 first."""
    if flit.flit_type == TYPE_SKIP:
        return [0] * SLICES
    payloads = []
    for meta_low, width, payload_low in META_FIELDS:
        column = (flit.meta >> meta_low) & field_mask(width)
        payloads.append(column << payload_low)
    payloads[0] |= flit.header()
    if flit.flit_type == TYPE_TRAIN:
        payloads[0] |= (flit.train_flags & 0xFF) << 16
        payloads[0] |= (flit.train_free & 0x3FF) << 24
    return payloads


def encode_flit(slot, flit):
    if flit.flit_type == TYPE_SKIP:
        return [skip_slice(slot)] * SLICES
    return [make_slice(slot, payload) for payload in flit_payloads(flit)]


def payloads_to_meta(payloads):
    meta = 0
    for payload, (meta_low, width, payload_low) in zip(payloads, META_FIELDS):
        meta |= ((payload >> payload_low) & field_mask(width)) << meta_low
    return meta


@dataclass
class ReceivedFlit:
    flit: Flit
    crc_ok: list
    skip_ok: list

    def good(self):
        return all(self.crc_ok) and self.flit.flit_type not in (TYPE_SKIP, 7)


def decode_flit(slot, slices):
    payloads = [slice_payload(word) for word in slices]
    flit_type, credit, number = unpack_header(payloads[0] & 0xFFFF)
    flit = Flit(flit_type, credit, number, payloads_to_meta(payloads))
    if flit_type == TYPE_TRAIN:
        flit.train_flags = (payloads[0] >> 16) & 0xFF
        flit.train_free = (payloads[0] >> 24) & 0x3FF
        flit.meta = 0
    return ReceivedFlit(
        flit,
        [slice_crc_ok(slot, word) for word in slices],
        [slice_skip_ok(slot, word) for word in slices],
    )


# Slot schedule and training frame


def is_skip_slot(slot):
    return slot % SLOT_MODULUS == SLOT_MODULUS - 1


def frame_word_kind(slot):
    """What a training transmitter sends in a slot: SKIP, MARKER, ZERO or TRAIN."""
    if is_skip_slot(slot):
        return "SKIP"
    position = slot % TRAIN_FRAME
    if position == 0:
        return "MARKER"
    if position < TRAIN_FRAME // 2:
        return "ZERO"
    return "TRAIN"


def train_flags(aligned=False, fresh=False, up=False, session=0, echo=0, fresh_echo=False):
    flags = (session % SESSIONS) << TRAIN_SESSION_SHIFT | (echo % SESSIONS) << TRAIN_ECHO_SHIFT
    if aligned:
        flags |= TRAIN_ALIGNED
    if fresh:
        flags |= TRAIN_FRESH
    if up:
        flags |= TRAIN_UP
    if fresh_echo:
        flags |= TRAIN_FRESH_ECHO
    return flags


def train_session(flags):
    return (flags >> TRAIN_SESSION_SHIFT) % SESSIONS


def train_echo(flags):
    return (flags >> TRAIN_ECHO_SHIFT) % SESSIONS


def train_flit(slot, aligned=False, fresh=False, up=False, free_entries=RXBUF_ENTRIES, **fields):
    flags = train_flags(aligned, fresh, up, **fields)
    return Flit(TYPE_TRAIN, 0, slot % SLOT_MODULUS, 0, flags, free_entries)


def training_slices(slot, aligned=False, fresh=False, up=False, free_entries=RXBUF_ENTRIES, **fields):
    kind = frame_word_kind(slot)
    if kind == "SKIP":
        return [skip_slice(slot)] * SLICES
    if kind == "MARKER":
        return [MARKER_SLICE] * SLICES
    if kind == "ZERO":
        return [ZERO_SLICE] * SLICES
    return encode_flit(slot, train_flit(slot, aligned, fresh, up, free_entries, **fields))


# PHY lane view


def slice_to_lanes(slice_word):
    return [(slice_word >> (8 * lane)) & 0xFF for lane in range(LANES)]


def lanes_to_slice(lane_bytes):
    slice_word = 0
    for lane, value in enumerate(lane_bytes):
        slice_word |= (value & 0xFF) << (8 * lane)
    return slice_word


def phy_word(physical_bytes):
    return lanes_to_slice(physical_bytes)


def phy_lanes(word):
    return [(word >> (8 * lane)) & 0xFF for lane in range(PHY_LANES)]


def repair_lanes(failed_mask):
    """Physical lane that carries each logical lane, for an 18-bit failed-lane mask."""
    good = [lane for lane in range(PHY_LANES) if not (failed_mask >> lane) & 1]
    if len(good) < LANES:
        raise ValueError(f"failed-lane mask {failed_mask:05x} leaves {len(good)} good lanes")
    return good[:LANES]


def transmit_select(failed_mask=0):
    """Shift of each physical transmit lane (0, 1 or 2), or SELECT_ZERO where the lane sends zero."""
    carried = repair_lanes(failed_mask)
    select = []
    for lane in range(PHY_LANES):
        if (failed_mask >> lane) & 1:
            select.append(SELECT_ZERO)
        elif lane in carried:
            select.append(lane - carried.index(lane))
        else:
            # An unused spare repeats logical lane 15, so that the partner sees it toggle
            select.append(lane - (LANES - 1))
    return select


def pack_select(select):
    """Transmit map as the 36-bit word of the core domain's copy, lane 0 in bits [1:0]."""
    return sum(entry << (2 * lane) for lane, entry in enumerate(select))


def transmit_repair(lane_bytes, failed_mask=0):
    """Logical lane bytes to 18 physical lane bytes. Failed lanes carry zero."""
    physical = []
    for lane, entry in enumerate(transmit_select(failed_mask)):
        physical.append(0 if entry == SELECT_ZERO else lane_bytes[lane - entry])
    return physical


def receive_repair(physical_bytes, failed_mask=0):
    return [physical_bytes[source] for source in repair_lanes(failed_mask)]


# Bit slip and word delay
#
# A lane sends bit 0 of each word first. A channel delay of slip + 8 * word_delay
# unit intervals gives raw[n] = {tx[n-w], tx[n-w-1]} >> (8 - slip). The receiver
# undoes it with the same slip over {raw[n], raw[n-1]}, which costs one word, and
# then delays each lane so that all lanes line up on the latest one.


def channel_lane(words, slip, word_delay, fill=0):
    if not 0 <= slip <= 7:
        raise ValueError(f"bit slip {slip} out of range")
    history = [fill] * (word_delay + 1)
    output = []
    for word in words:
        history.append(word & 0xFF)
        current = history[-1 - word_delay]
        previous = history[-2 - word_delay]
        output.append((((current << 8) | previous) >> (8 - slip)) & 0xFF)
    return output


def slip_lane(raw_words, slip, fill=0):
    previous = fill
    output = []
    for word in raw_words:
        output.append((((word << 8) | previous) >> slip) & 0xFF)
        previous = word
    return output


def delay_lane(words, word_delay, fill=0):
    return ([fill] * word_delay + list(words))[: len(words)]


def deskew_lane(raw_words, slip, word_delay, fill=0):
    return delay_lane(slip_lane(raw_words, slip, fill), word_delay, fill)


def receive_offsets(channel_skew):
    """Receive slip and word delay per lane that undo a channel's (slip, word_delay) per lane."""
    latest = max(word_delay for _, word_delay in channel_skew)
    return [(slip, latest - word_delay) for slip, word_delay in channel_skew]


def channel_slices(slices, channel_skew, fill=0):
    """Carry a stream of 128-bit slices over 16 skewed lanes and return raw lane words per lane."""
    lane_streams = list(zip(*[slice_to_lanes(word) for word in slices]))
    return [
        channel_lane(stream, slip, word_delay, fill)
        for stream, (slip, word_delay) in zip(lane_streams, channel_skew)
    ]


def deskew_slices(raw_lanes, offsets, fill=0):
    aligned = [
        deskew_lane(stream, slip, word_delay, fill)
        for stream, (slip, word_delay) in zip(raw_lanes, offsets)
    ]
    return [lanes_to_slice(column) for column in zip(*aligned)]


def find_lane_alignment(raw_words):
    """First (slip, index) at which a lane shows 0xFF and fifteen 0x00 words, or None."""
    for slip in range(8):
        aligned = slip_lane(raw_words, slip)
        for index in range(len(aligned) - 15):
            if aligned[index] == 0xFF and not any(aligned[index + 1 : index + 16]):
                return slip, index
    return None


def align_lanes(raw_lanes):
    """Slip and word delay per lane found from a training stream, as a partition finds them."""
    found = [find_lane_alignment(stream) for stream in raw_lanes]
    if any(result is None for result in found):
        return None
    latest = max(index for _, index in found)
    offsets = [(slip, latest - index) for slip, index in found]
    if any(word_delay > 2 for _, word_delay in offsets):
        return None
    return offsets


# Cyclic Gray code of the elastic buffer


def gray_width(depth):
    return (2 * depth - 1).bit_length()


def gray_offset(depth):
    return (1 << (gray_width(depth) - 1)) - depth


def eb_gray(index, depth):
    shifted = (index + gray_offset(depth)) & field_mask(gray_width(depth))
    return shifted ^ (shifted >> 1)


def eb_ungray(code, depth):
    binary = 0
    while code:
        binary ^= code
        code >>= 1
    return (binary - gray_offset(depth)) & field_mask(gray_width(depth))


def gray_sequence(depth):
    return [eb_gray(index, depth) for index in range(2 * depth)]



# Link end

START, ALIGN, READY, GOING_UP, UP = range(5)
STATE_NAMES = ("START", "ALIGN", "READY", "GOING_UP", "UP")
NORMAL, WAIT_REPLAY = 0, 1
START_CYCLES = 8
TRAIN_TIMEOUT = 4096
REPLAY_GUARD = 256
COPY_DISTANCE = 768

# Words on the link besides good flits. A SKIP slot is None.
MARKER = "MARKER"
ZERO = "ZERO"
FAILED = "FAILED"


def seq_distance(later, earlier):
    return (later - earlier) % SEQ_MODULUS


@dataclass
class LinkEvents:
    crc_error: int = 0
    nak_sent: int = 0
    replay_started: int = 0
    seq_drop: int = 0
    nak_ignored: int = 0
    ack_ignored: int = 0
    link_ups: int = 0
    fresh_restarts: int = 0


class LinkEnd:
    """One end of the link at flit level, one slot per core cycle.

    Each cycle takes receive_sent(slot, word) with the partner's slot, or
    receive(word) without the slot check, then pop_ingress() for an entry that
    the ingress port takes, then transmit(), then tick(). A word is a Flit
    (good), FAILED, MARKER, ZERO, or None for a SKIP slot.
    """

    def __init__(self, name="end", fresh_echo_rule=True):
        self.name = name
        self.fresh_echo_rule = fresh_echo_rule
        self.core_reset()

    def core_reset(self):
        self.slot = 0
        self.cycle = 0
        self.events = LinkEvents()

        # Training
        self.state = START
        self.state_cycles = 0
        self.train_cycles = 0
        self.session = 0
        self.partner_session = 0
        self.rx_slot = None
        self.fresh = True
        self.partner_fresh = False
        self.partner_free = RXBUF_ENTRIES
        self.partner_up = False
        self.rx_aligned = False
        self.ready_to_switch = False
        self.rx_in_reset = False
        self.advertised_free = RXBUF_ENTRIES
        self.latched = False
        self.freed_since_latch = 0

        # Transmit side
        self.tx_seq = 0
        self.ack_base = 0
        self.credits = 0
        self.credits_owed = 0
        self.replay_buffer = {}
        self.replay_pointer = 0
        self.send_replay = None
        self.guard = None
        self.progress_timer = 0
        self.lost = []

        # Receive side
        self.rx_incoming = 0
        self.rx_expected = 0
        self.rx_state = NORMAL
        self.send_nak = False
        self.nak_timer = 0
        self.rx_buffer = []

    def unacked(self):
        return seq_distance(self.tx_seq, self.ack_base)

    def window_open(self):
        return self.unacked() < WINDOW

    def replaying(self):
        return self.replay_pointer != self.tx_seq

    def unacked_flits(self):
        return [self.replay_buffer[(self.ack_base + offset) % WINDOW] for offset in range(self.unacked())]

    # Training states

    def start_training(self):
        if self.state != START:
            self.session = (self.session + 1) % SESSIONS
        self.state = START
        self.state_cycles = 0
        self.train_cycles = 0
        self.rx_aligned = False
        self.rx_slot = None
        self.ready_to_switch = False
        self.latched = False

    def retrain_request(self):
        self.start_training()

    def receive_fault(self):
        """Fill out of range or a SKIP slot without a SKIP."""
        if self.state in (READY, GOING_UP, UP):
            self.start_training()

    def link_up(self):
        self.events.link_ups += 1
        if self.fresh or self.partner_fresh:
            # Fresh restart: unacknowledged flits are lost
            self.events.fresh_restarts += 1
            self.lost.extend(self.unacked_flits())
            self.tx_seq = self.ack_base = self.replay_pointer = 0
            self.rx_expected = self.rx_incoming = 0
            self.rx_state = NORMAL
            self.replay_buffer.clear()
            self.send_replay = None
            self.guard = None
            self.credits = self.partner_free
            self.credits_owed = self.freed_since_latch
        else:
            # Resume: the partner replays to us and we replay to it
            self.rx_state = WAIT_REPLAY
            self.nak_timer = 0
            self.start_replay(self.ack_base)
        self.send_nak = False
        self.partner_fresh = False
        self.partner_up = False
        self.progress_timer = 0
        self.state = UP

    def train_word(self):
        flags = train_flags(
            aligned=self.state in (READY, GOING_UP),
            fresh=self.fresh,
            up=self.state == GOING_UP,
            session=self.session,
            echo=self.partner_session,
            fresh_echo=self.partner_fresh,
        )
        return Flit(TYPE_TRAIN, 0, self.slot, train_flags=flags, train_free=self.advertised_free)

    def flags_count(self, flags):
        """The partner's aligned and up flags count only for this end's current training."""
        if train_echo(flags) != self.session:
            return False
        # The session is 0 again after a core reset, so a fresh end also needs the fresh echo
        return not (self.fresh_echo_rule and self.fresh and not flags & TRAIN_FRESH_ECHO)

    def receive_training(self, word):
        if word == MARKER and self.state in (ALIGN, READY, GOING_UP):
            self.rx_aligned = True
        if not isinstance(word, Flit):
            return
        if word.flit_type != TYPE_TRAIN:
            if self.state == GOING_UP:
                self.ready_to_switch = True
            return

        flags = word.train_flags
        if flags & TRAIN_ALIGNED:
            self.partner_free = word.train_free
        if flags & TRAIN_FRESH:
            self.partner_fresh = True
        self.partner_session = train_session(flags)
        if self.state not in (READY, GOING_UP):
            return
        counts = self.flags_count(flags)
        if self.state == READY and flags & TRAIN_ALIGNED and counts:
            self.state = GOING_UP
        if self.state == GOING_UP and flags & TRAIN_UP and counts:
            self.ready_to_switch = True
        elif not flags & TRAIN_UP:
            self.ready_to_switch = False

    # Receive one slot

    def receive_sent(self, sent_slot, word):
        """Receive a word that the partner sent in its slot sent_slot, read against the own slot count."""
        if self.rx_slot is None:
            # Take the count from the marker that aligns the receiver
            if word == MARKER and self.state == ALIGN:
                self.rx_slot = sent_slot
        elif is_skip_slot(self.rx_slot):
            if word is not None and self.state == UP:
                self.receive_fault()
            word = None
        elif word is None or isinstance(word, Flit):
            # The CRCs cover the low four slot bits, so a word sent under another slot count fails
            if sent_slot is None or (sent_slot - self.rx_slot) % 16:
                word = FAILED

        if self.rx_slot is not None:
            self.rx_slot = (self.rx_slot + 1) % SLOT_MODULUS
        self.receive(word)

    def receive(self, word):
        if word is None:
            return
        if self.state != UP:
            self.receive_training(word)
            return
        if isinstance(word, Flit) and word.flit_type in (TYPE_SKIP, 7):
            word = FAILED

        # Before the partner is up only its first good non-TRAIN flit counts
        if not isinstance(word, Flit):
            if self.partner_up:
                self.failed_flit()
            return
        if word.flit_type == TYPE_TRAIN:
            if self.partner_up or not word.train_flags & TRAIN_UP:
                self.start_training()
            return
        if not self.partner_up:
            self.partner_up = True
            self.fresh = False

        if word.flit_type in (TYPE_DATA, TYPE_CREDIT, TYPE_IDLE):
            self.take_ack(word.number)
        if word.flit_type == TYPE_NAK:
            self.take_nak(word.number)
        elif word.flit_type == TYPE_REPLAY:
            self.rx_incoming = word.number
            self.rx_state = NORMAL
        elif word.flit_type in SEQUENCED_TYPES:
            self.sequence_check(word)

    def failed_flit(self):
        self.events.crc_error += 1
        if self.rx_state == NORMAL:
            self.rx_state = WAIT_REPLAY
            self.send_nak = True
            self.nak_timer = 0

    def sequence_check(self, flit):
        if self.rx_state == WAIT_REPLAY:
            self.events.seq_drop += 1
            return
        distance = seq_distance(self.rx_incoming, self.rx_expected)
        if distance >= COPY_DISTANCE:
            self.events.seq_drop += 1
            self.rx_incoming = (self.rx_incoming + 1) % SEQ_MODULUS
            return
        if distance != 0:
            self.failed_flit()
            return
        self.rx_incoming = (self.rx_incoming + 1) % SEQ_MODULUS
        self.rx_expected = (self.rx_expected + 1) % SEQ_MODULUS
        self.credits += flit.credit
        if flit.flit_type == TYPE_DATA:
            if len(self.rx_buffer) >= RXBUF_ENTRIES:
                raise AssertionError(f"{self.name}: receive buffer overrun")
            self.rx_buffer.append(flit.meta)

    def take_ack(self, number):
        distance = seq_distance(number, self.ack_base)
        if distance == 0:
            return
        if distance > self.unacked():
            self.events.ack_ignored += 1
            return
        # A replay under way still resends acknowledged flits, because the partner
        # numbers what follows a REPLAY(S) from S.
        self.ack_base = number
        self.progress_timer = 0

    def take_nak(self, number):
        if seq_distance(number, self.ack_base) > self.unacked():
            self.events.nak_ignored += 1
            return
        self.take_ack(number)
        if self.guard is not None:
            guard_sequence, guard_cycle = self.guard
            if guard_sequence == number and self.cycle - guard_cycle < REPLAY_GUARD:
                self.events.nak_ignored += 1
                return
        self.start_replay(number)

    def start_replay(self, sequence):
        self.send_replay = sequence
        self.replay_pointer = sequence
        self.guard = (sequence, self.cycle)
        self.progress_timer = 0
        self.events.replay_started += 1

    # Ingress side of the receive buffer

    def pop_ingress(self):
        """Deliver the oldest receive-buffer entry and owe its credit."""
        meta = self.rx_buffer.pop(0)
        self.credits_owed += 1
        if self.latched:
            self.freed_since_latch += 1
        return meta

    # Transmit one slot

    def transmit(self, egress_meta=None):
        """Pick the word of this slot. Returns (word, egress taken)."""
        if self.state == GOING_UP and self.ready_to_switch and self.slot % TRAIN_FRAME == 0:
            self.link_up()
        if is_skip_slot(self.slot):
            return None, False
        if self.state != UP:
            kind = frame_word_kind(self.slot)
            if kind == "MARKER":
                return MARKER, False
            if kind == "ZERO":
                return ZERO, False
            return self.train_word(), False

        if not self.partner_up:
            return Flit(TYPE_IDLE, 0, self.rx_expected), False
        if self.send_nak:
            self.send_nak = False
            self.events.nak_sent += 1
            return Flit(TYPE_NAK, 0, self.rx_expected), False
        if self.send_replay is not None:
            flit = Flit(TYPE_REPLAY, 0, self.send_replay)
            self.send_replay = None
            return flit, False
        if self.replaying():
            stored = self.replay_buffer[self.replay_pointer % WINDOW]
            self.replay_pointer = (self.replay_pointer + 1) % SEQ_MODULUS
            return Flit(stored.flit_type, stored.credit, self.rx_expected, stored.meta), False
        if egress_meta is not None and self.credits > 0 and self.window_open():
            self.credits -= 1
            return self.new_sequenced(TYPE_DATA, egress_meta), True
        if self.credits_owed > 0 and self.window_open():
            return self.new_sequenced(TYPE_CREDIT, 0), False
        return Flit(TYPE_IDLE, 0, self.rx_expected), False

    def new_sequenced(self, flit_type, meta):
        credit = min(self.credits_owed, MAX_FLIT_CREDITS)
        self.credits_owed -= credit
        self.replay_buffer[self.tx_seq % WINDOW] = Flit(flit_type, credit, 0, meta)
        self.tx_seq = (self.tx_seq + 1) % SEQ_MODULUS
        self.replay_pointer = self.tx_seq
        return Flit(flit_type, credit, self.rx_expected, meta)

    # Timers and state counters, last in every cycle

    def tick(self):
        self.cycle += 1
        self.slot = (self.slot + 1) % SLOT_MODULUS
        self.state_cycles += 1
        if self.rx_in_reset and self.state != START:
            self.start_training()

        if self.state != UP:
            self.train_cycles += 1
            if self.state == START and self.state_cycles >= START_CYCLES and not self.rx_in_reset:
                # Latch the free entries; later frees are counted apart
                self.advertised_free = RXBUF_ENTRIES - len(self.rx_buffer)
                self.freed_since_latch = 0
                self.latched = True
                self.state = ALIGN
                self.state_cycles = 0
            elif self.state == ALIGN and self.rx_aligned:
                self.state = READY
            elif self.state != START and self.train_cycles >= TRAIN_TIMEOUT:
                self.start_training()
            return

        if self.rx_state == WAIT_REPLAY and not self.send_nak:
            self.nak_timer += 1
            if self.nak_timer >= TIMER_LIMIT:
                self.send_nak = True
                self.nak_timer = 0
        if self.unacked():
            self.progress_timer += 1
            if self.progress_timer >= TIMER_LIMIT:
                self.start_replay(self.ack_base)
        else:
            self.progress_timer = 0


def link_word(slot, slices):
    """What the link logic sees of the four slices received in a slot."""
    if is_skip_slot(slot):
        return None
    received = decode_flit(slot, slices)
    return received.flit if received.good() else FAILED


# Two ends joined by a channel


@dataclass
class LinkRun:
    sent: list = field(default_factory=list)
    delivered: list = field(default_factory=list)
    data_slots: list = field(default_factory=list)
    lost: list = field(default_factory=list)
    dropped: list = field(default_factory=list)


def run_link_pair(cycles, one_way_delay=80, error_rate=0.0, ingress_rate=1.0, egress_rate=1.0,
                  egress_stop=None, seed=1, drop_types=(), actions=None, monitor=None, fresh_echo_rule=True):
    """Run two link ends from core reset and return both ends and what each sent, delivered and lost.

    one_way_delay is one delay for both directions, or the pair (from A to B, from B to A).
    error_rate fails a random share of flits. drop_types fails the first flit of each
    listed type once the link is up, to force the NAK and REPLAY timers. ingress_rate
    can be a function of the cycle. actions maps a cycle to a list of (action, end)
    pairs with the actions "reset", "retrain" and "fault". monitor(cycle, ends, words)
    runs after every cycle's transmit and returns (cycle, action, end) triples to add.
    """
    import random
    from collections import deque

    rng = random.Random(seed)
    ends = [LinkEnd("A", fresh_echo_rule), LinkEnd("B", fresh_echo_rule)]
    delays = one_way_delay if isinstance(one_way_delay, tuple) else (one_way_delay, one_way_delay)
    lines = [deque([(None, None)] * delay) for delay in delays]
    runs = [LinkRun(), LinkRun()]
    counters = [0, 0]
    forced = set(drop_types)
    actions = {cycle: list(pairs) for cycle, pairs in (actions or {}).items()}

    for cycle in range(cycles):
        for action, index in actions.get(cycle, ()):
            if action == "reset":
                # Keep what the reset loses: its unacknowledged flits and its receive buffer
                runs[index].lost.extend(flit.meta for flit in ends[index].unacked_flits()
                                        if flit.flit_type == TYPE_DATA)
                runs[index].dropped.extend(ends[index].rx_buffer)
                ends[index].core_reset()
            elif action == "retrain":
                ends[index].retrain_request()
            elif action == "fault":
                ends[index].receive_fault()

        words = []
        for index, end in enumerate(ends):
            end.receive_sent(*lines[1 - index].popleft())

            # Drain ingress
            rate = ingress_rate(cycle) if callable(ingress_rate) else ingress_rate
            if end.rx_buffer and rng.random() < rate:
                runs[index].delivered.append(end.pop_ingress())

            # Transmit
            offer = None
            if (egress_stop is None or cycle < egress_stop) and rng.random() < egress_rate:
                offer = (index << 40) | counters[index]
            word, took = end.transmit(offer)
            if took:
                runs[index].sent.append(offer)
                counters[index] += 1
            if isinstance(word, Flit) and word.flit_type == TYPE_DATA:
                runs[index].data_slots.append(cycle)

            # Corrupt on the way
            if isinstance(word, Flit) and end.state == UP and word.flit_type in forced:
                forced.discard(word.flit_type)
                word = FAILED
            elif word is not None and rng.random() < error_rate:
                word = FAILED
            lines[index].append((end.slot, word))
            words.append(word)
            end.tick()

        if monitor:
            for at, action, index in monitor(cycle, ends, words):
                actions.setdefault(at, []).append((action, index))

    for run, end in zip(runs, ends):
        run.lost.extend(flit.meta for flit in end.lost if flit.flit_type == TYPE_DATA)
    return ends, runs
