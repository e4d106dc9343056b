# Reference model checks

import os
import re
import random
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
# The package of the released RTL: the patched copy of the metal ECO when make names it
PACKAGE = Path(os.environ.get("XDB_PACKAGE", ROOT / "rtl" / "xdb_pkg.sv"))
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors
import xdb_ref as ref


def report(message):
    print(f"[model] {message}")


# CRC-16


def test_crc_hand_values():
    # Four zero bits from 0xFFFF, stepped by hand: EFDF, CF9F, 8F1F, 0E1F
    assert ref.crc16_bits(0, 4) == 0x0E1F

    # A one in the last message bit adds exactly the polynomial, since the CRC is linear
    assert ref.crc16_slice(0, 1) ^ ref.crc16_slice(0, 0) == 0x1021
    assert ref.crc16_slice(0, 2) ^ ref.crc16_slice(0, 0) == 0x2042

    # Catalogue check value of the same parameters (CRC-16/CCITT-FALSE)
    assert ref.crc16_bits(int.from_bytes(b"123456789", "big"), 72) == 0x29B1

    # Fourteen zero bytes without the slot bits
    assert ref.crc16_bits(0, 112) == 0xA96A
    report("CRC hand values match")


def test_crc_residue_is_zero():
    rng = random.Random(5)
    for _ in range(50):
        slot = rng.getrandbits(4)
        payload = rng.getrandbits(ref.PAYLOAD_BITS)
        message = (slot << ref.PAYLOAD_BITS) | payload
        crc = ref.crc16_slice(slot, payload)
        assert ref.crc16_bits((message << 16) | crc, ref.PAYLOAD_BITS + 20) == 0


def test_corrupted_slice_is_rejected():
    rng = random.Random(7)
    payload = rng.getrandbits(ref.PAYLOAD_BITS)
    good = ref.make_slice(9, payload)
    assert ref.slice_crc_ok(9, good)

    # Every single-bit error in payload or CRC must fail
    for bit in range(ref.SLICE_BITS):
        assert not ref.slice_crc_ok(9, good ^ (1 << bit)), f"bit {bit} not caught"

    # A slice read in the wrong slot must fail
    for slot in range(16):
        if slot != 9:
            assert not ref.slice_crc_ok(slot, good)

    # An all-zero slice from a dead module must fail
    assert not ref.slice_crc_ok(0, 0)
    report("single-bit errors, wrong slots and a dead module are rejected")


def test_skip_slice():
    for slot in (0, 7, 15, 1023):
        word = ref.skip_slice(slot)
        assert ref.slice_payload(word) == 0
        assert ref.slice_crc(word) == 0xFFFF ^ ref.crc16_slice(slot, 0)
        assert ref.slice_skip_ok(slot, word)
        assert not ref.slice_crc_ok(slot, word)
        assert ref.transmit_slice(ref.TX_SKIP, slot, 0) == word

    # An IDLE slice in a SKIP slot is a SKIP fault
    idle = ref.encode_flit(1023, ref.Flit(ref.TYPE_IDLE, 0, 5))
    assert not any(ref.slice_skip_ok(1023, word) for word in idle)


# Header, flit and metadata


def test_header_fields():
    header = ref.pack_header(ref.TYPE_CREDIT, 5, 0x2A7)
    assert header >> 13 == 3
    assert (header >> 10) & 7 == 5
    assert header & 0x3FF == 0x2A7
    assert ref.unpack_header(header) == (ref.TYPE_CREDIT, 5, 0x2A7)


def test_metadata_columns():
    # Single metadata bits land where the format puts them
    cases = [(0, 0, 16), (95, 0, 111), (96, 1, 0), (207, 1, 111), (208, 2, 0), (320, 3, 0), (431, 3, 111)]
    for meta_bit, slice_index, payload_bit in cases:
        payloads = ref.flit_payloads(ref.Flit(ref.TYPE_DATA, 0, 0, 1 << meta_bit))
        header = ref.pack_header(ref.TYPE_DATA, 0, 0)
        expected = [header, 0, 0, 0]
        expected[slice_index] |= 1 << payload_bit
        assert payloads == expected, f"meta bit {meta_bit}"


def test_flit_round_trip():
    rng = random.Random(11)
    for _ in range(100):
        slot = rng.getrandbits(10)
        flit = ref.Flit(ref.TYPE_DATA, rng.getrandbits(3), rng.getrandbits(10), rng.getrandbits(ref.META_BITS))
        received = ref.decode_flit(slot, ref.encode_flit(slot, flit))
        assert received.good()
        assert received.flit == flit
    report("100 DATA flits survive encode and decode")


def test_training_frame():
    kinds = [ref.frame_word_kind(slot) for slot in range(64)]
    assert kinds[0] == kinds[32] == "MARKER"
    assert kinds[1:16] == ["ZERO"] * 15
    assert kinds[16:32] == ["TRAIN"] * 16
    assert ref.frame_word_kind(1023) == "SKIP"
    assert ref.frame_word_kind(1024) == "MARKER"

    assert ref.training_slices(64) == [(1 << 128) - 1] * 4
    assert ref.training_slices(65) == [0] * 4
    assert ref.training_slices(1023) == [ref.skip_slice(1023)] * 4

    slices = ref.training_slices(0x2F5, aligned=True, fresh=False, up=True, free_entries=300)
    payload = ref.slice_payload(slices[0])
    assert payload & 0xFFFF == ref.pack_header(ref.TYPE_TRAIN, 0, 0x2F5)
    assert (payload >> 16) & 0xFF == 0b101
    assert (payload >> 24) & 0x3FF == 300
    assert payload >> 34 == 0
    assert all(ref.slice_payload(word) == 0 for word in slices[1:])
    assert all(ref.slice_crc_ok(0x2F5, word) for word in slices)

    decoded = ref.decode_flit(0x2F5, slices).flit
    assert decoded.train_free == 300 and decoded.train_flags == ref.TRAIN_ALIGNED | ref.TRAIN_UP

    # Session in bits [20:19], echo in [22:21], fresh echo in [23]
    slices = ref.training_slices(0x2F5, aligned=True, session=2, echo=1, fresh_echo=True)
    payload = ref.slice_payload(slices[0])
    assert (payload >> 19) & 0x3 == 2 and (payload >> 21) & 0x3 == 1 and (payload >> 23) & 1 == 1
    flags = ref.decode_flit(0x2F5, slices).flit.train_flags
    assert ref.train_session(flags) == 2 and ref.train_echo(flags) == 1 and flags & ref.TRAIN_FRESH_ECHO


# PHY lanes


def test_lane_bytes():
    word = ref.make_slice(3, 0x0D0C0B0A09080706050403020100)
    lanes = ref.slice_to_lanes(word)
    assert lanes[:14] == list(range(14))
    assert lanes[14] | (lanes[15] << 8) == ref.crc16_slice(3, 0x0D0C0B0A09080706050403020100)
    assert ref.lanes_to_slice(lanes) == word


@pytest.mark.parametrize(
    "failed, mapping",
    [
        ([], list(range(16))),
        ([5], [0, 1, 2, 3, 4] + list(range(6, 17))),
        ([0, 17], list(range(1, 17))),
        ([3, 9], [0, 1, 2] + list(range(4, 9)) + list(range(10, 18))),
        ([16, 17], list(range(16))),
    ],
)
def test_repair_maps(failed, mapping):
    mask = sum(1 << lane for lane in failed)
    assert ref.repair_lanes(mask) == mapping

    rng = random.Random(len(failed))
    lanes = [rng.randrange(1, 256) for _ in range(16)]
    physical = ref.transmit_repair(lanes, mask)
    spares = set(range(18)) - set(mapping) - set(failed)
    assert all(physical[lane] == 0 for lane in failed)
    assert all(physical[lane] == lanes[15] for lane in spares)
    assert ref.receive_repair(physical, mask) == lanes

    # Failed lanes carry garbage in the channel, which the receiver must ignore
    for lane in failed:
        physical[lane] = 0xA5
    assert ref.receive_repair(physical, mask) == lanes
    assert ref.phy_lanes(ref.phy_word(physical)) == physical
    report(f"repair with failed lanes {failed} maps to {len(mapping)} lanes")


# Distinct non-zero bytes, so that a zero or a wrong lane shows
LOGICAL = [0x40 + lane for lane in range(16)]
REPEAT = LOGICAL[15]


@pytest.mark.parametrize(
    "failed, physical, select",
    [
        ([], LOGICAL + [REPEAT, REPEAT], [0] * 16 + [1, 2]),
        ([5], LOGICAL[:5] + [0] + LOGICAL[5:] + [REPEAT], [0] * 5 + [3] + [1] * 11 + [2]),
        ([16], LOGICAL + [0, REPEAT], [0] * 16 + [3, 2]),
        ([17], LOGICAL + [REPEAT, 0], [0] * 16 + [1, 3]),
        ([3, 9], LOGICAL[:3] + [0] + LOGICAL[3:8] + [0] + LOGICAL[8:], [0] * 3 + [3] + [1] * 5 + [3] + [2] * 8),
        ([4, 16], LOGICAL[:4] + [0] + LOGICAL[4:15] + [0, REPEAT], [0] * 4 + [3] + [1] * 11 + [3, 2]),
        ([0, 17], [0] + LOGICAL + [0], [3] + [1] * 16 + [3]),
        ([16, 17], LOGICAL + [0, 0], [0] * 16 + [3, 3]),
    ],
    ids=["none", "lane5", "spare16", "spare17", "lanes3_9", "lane4_spare16", "lane0_spare17", "both_spares"],
)
def test_transmit_lanes(failed, physical, select):
    mask = sum(1 << lane for lane in failed)
    assert ref.transmit_select(mask) == select
    assert ref.transmit_repair(LOGICAL, mask) == physical
    assert ref.receive_repair(physical, mask) == LOGICAL
    report(f"transmit with failed lanes {failed}: lanes 16 and 17 send {physical[16]:#04x} and {physical[17]:#04x}")


def test_failed_lanes_send_zero():
    # Every map of one or two failed lanes: failed lanes send zero, unused spares repeat lane 15
    checked = 0
    for first in range(18):
        for second in range(first, 18):
            failed = {first, second}
            mask = sum(1 << lane for lane in failed)
            physical = ref.transmit_repair(LOGICAL, mask)
            carried = ref.repair_lanes(mask)
            for lane in range(18):
                if lane in failed:
                    assert physical[lane] == 0, f"failed lane {lane} of {sorted(failed)} is driven"
                elif lane in carried:
                    assert physical[lane] == LOGICAL[carried.index(lane)]
                else:
                    assert lane >= 16 and physical[lane] == REPEAT, f"lane {lane} of {sorted(failed)}"
            assert ref.receive_repair(physical, mask) == LOGICAL
            checked += 1
    report(f"{checked} maps of one or two failed lanes send zero on every failed lane")


def test_unused_spares_carry_training_frames():
    # With no failed lane both spares show the marker and the zero words that a lane search needs
    words = [ref.transmit_repair(ref.slice_to_lanes(ref.training_slices(slot)[0])) for slot in range(64)]
    data_lane = ref.find_lane_alignment([word[0] for word in words])
    assert data_lane is not None
    for spare in (16, 17):
        stream = [word[spare] for word in words]
        assert stream == [word[15] for word in words]
        assert ref.find_lane_alignment(stream) == data_lane


def test_three_failed_lanes_cannot_be_repaired():
    with pytest.raises(ValueError):
        ref.repair_lanes(0b111)


# Deskew


def test_channel_and_deskew():
    rng = random.Random(13)
    slices = [ref.training_slices(slot)[rng.randrange(4)] for slot in range(96)]
    for trial in range(20):
        skew = [(rng.randrange(8), rng.randrange(3)) for _ in range(16)]
        raw = ref.channel_slices(slices, skew)
        offsets = ref.receive_offsets(skew)
        latency = 1 + max(word_delay for _, word_delay in skew)
        assert ref.deskew_slices(raw, offsets)[latency:] == slices[: len(slices) - latency]

        # The training search must find the same offsets
        assert ref.align_lanes(raw) == offsets, f"trial {trial}"
    report("20 random lane skews of up to 23 UI undone")


def test_deskew_total_reach():
    # Slip 7 with two words of delay against an unskewed lane is 23 UI
    slices = [ref.training_slices(slot)[0] for slot in range(64)]
    skew = [(0, 0)] * 15 + [(7, 2)]
    raw = ref.channel_slices(slices, skew)
    assert ref.align_lanes(raw) == [(0, 2)] * 15 + [(7, 0)]


def test_wrong_slip_is_not_aligned():
    slices = [ref.training_slices(slot)[0] for slot in range(64)]
    raw = ref.channel_slices(slices, [(3, 0)] * 16)
    assert ref.deskew_slices(raw, [(2, 0)] * 16)[1:33] != slices[:32]


# Gray code


@pytest.mark.parametrize("depth, width", [(6, 4), (8, 4), (12, 5)])
def test_gray_code_is_cyclic(depth, width):
    codes = ref.gray_sequence(depth)
    assert len(codes) == 2 * depth
    assert len(set(codes)) == 2 * depth
    assert all(code < (1 << width) for code in codes)
    for index in range(2 * depth):
        change = codes[index] ^ codes[(index + 1) % (2 * depth)]
        assert bin(change).count("1") == 1, f"depth {depth} step {index}"
        assert ref.eb_ungray(codes[index], depth) == index
    report(f"depth {depth}: {2 * depth} codes, one bit a step, wrap included")


def test_gray_depth_8_is_the_reflected_code():
    assert ref.gray_sequence(8) == [0, 1, 3, 2, 6, 7, 5, 4, 12, 13, 15, 14, 10, 11, 9, 8]


# Link end


def check_exactly_once(runs):
    for index in range(2):
        sent = runs[index].sent
        delivered = runs[1 - index].delivered
        assert delivered == sent, f"end {index}: {len(sent)} sent, {len(delivered)} delivered"


def check_losses_accounted(runs):
    for index in range(2):
        sent = runs[index].sent
        delivered = runs[1 - index].delivered
        assert delivered == sorted(set(delivered)), f"end {index}: delivered out of order or twice"
        assert set(delivered) <= set(sent)
        missing = set(sent) - set(delivered)
        assert missing <= set(runs[index].lost) | set(runs[1 - index].dropped), f"end {index}: unexplained loss"


def test_link_clean_throughput():
    ends, runs = ref.run_link_pair(6000, one_way_delay=80, egress_stop=5000)
    check_exactly_once(runs)
    assert all(end.state == ref.UP and end.events.fresh_restarts == 1 for end in ends)
    assert all(end.events.crc_error == 0 and end.events.replay_started == 0 for end in ends)

    # One SKIP in every 1,024 slots is the only gap once the link is up
    for run in runs:
        first = run.data_slots[0] + 256
        in_window = [slot for slot in run.data_slots if first <= slot < first + 1024]
        assert len(in_window) == 1023
    report(f"clean link: first DATA in cycle {runs[0].data_slots[0]}, then 1023 DATA flits per 1024 slots")


def test_link_with_errors():
    ends, runs = ref.run_link_pair(9000, one_way_delay=80, error_rate=0.002, ingress_rate=0.8, egress_stop=7000,
                                   seed=3)
    check_exactly_once(runs)
    assert all(end.events.replay_started > 0 and end.events.nak_sent > 0 for end in ends)
    report(f"error run: {[len(run.delivered) for run in runs]} delivered, {ends[0].events}")


@pytest.mark.parametrize("lost", [ref.TYPE_NAK, ref.TYPE_REPLAY])
def test_link_lost_nak_or_replay(lost):
    ends, runs = ref.run_link_pair(6000, one_way_delay=80, drop_types=(ref.TYPE_DATA, lost), egress_stop=5000)
    check_exactly_once(runs)
    report(f"lost {ref.TYPE_NAMES[lost]}: replays {[end.events.replay_started for end in ends]}, "
           f"NAKs {[end.events.nak_sent for end in ends]}")


def test_link_credit_deadlock_free():
    # Stall both ingress ports until both ends run out of credit, then release them
    def ingress(cycle):
        return 0.0 if cycle < 2500 else 1.0

    ends, runs = ref.run_link_pair(6000, one_way_delay=80, ingress_rate=ingress, egress_stop=5000)
    check_exactly_once(runs)
    report(f"credit stall released: {[len(run.delivered) for run in runs]} delivered")


def test_link_retrain_resumes_without_loss():
    actions = {3000: [("retrain", 0)], 3600: [("fault", 1)]}
    ends, runs = ref.run_link_pair(9000, one_way_delay=80, error_rate=0.001, actions=actions, egress_stop=7000,
                                   seed=5)
    check_exactly_once(runs)
    assert all(end.events.link_ups == 3 and end.events.fresh_restarts == 1 for end in ends)
    report(f"two retrains resumed by replay: {[len(run.delivered) for run in runs]} delivered")


@pytest.mark.parametrize("reset_end, stall", [(0, True), (1, False)])
def test_link_one_sided_core_reset(reset_end, stall):
    # A stalled ingress across the reset leaves entries in the partner's buffer
    def ingress(cycle):
        return 0.0 if stall and 2500 < cycle < 3500 else 0.9

    ends, runs = ref.run_link_pair(9000, one_way_delay=80, ingress_rate=ingress, actions={3000: [("reset", reset_end)]},
                                   egress_stop=7000, seed=reset_end)
    check_losses_accounted(runs)
    assert all(end.state == ref.UP and end.events.fresh_restarts >= 1 for end in ends)
    for index in range(2):
        assert set(runs[index].sent[-1000:]) <= set(runs[1 - index].delivered), "traffic after the restart lost"
    report(f"core reset of end {reset_end}: lost {[len(run.lost) for run in runs]}, "
           f"dropped {[len(run.dropped) for run in runs]}")


def core_reset_after_up_flag(reset_end, delay, fresh_echo_rule):
    """Retrain one end into session 0 and reset its core a few cycles after its first up flag there."""
    retrain_cycle = 3000
    partner = 1 - reset_end
    record = {}

    # Four retrains bring the session back to 0, with neither end fresh
    actions = {retrain_cycle + 100 * step: [("retrain", reset_end)] for step in range(ref.SESSIONS)}

    def monitor(cycle, ends, words):
        word = words[reset_end]
        up_flag = isinstance(word, ref.Flit) and word.flit_type == ref.TYPE_TRAIN and word.train_flags & ref.TRAIN_UP
        if "reset" in record or cycle < retrain_cycle + 100 * ref.SESSIONS or not up_flag:
            return []
        assert ends[reset_end].session == 0 and not ends[reset_end].fresh and not ends[partner].fresh
        record["reset"] = cycle + delay
        record["partner_link_ups"] = ends[partner].events.link_ups
        record["partner_fresh_restarts"] = ends[partner].events.fresh_restarts
        return [(cycle + delay, "reset", reset_end)]

    # 84 cycles from A to B and 73 back make a round trip of 157 cycles
    ends, runs = ref.run_link_pair(12000, one_way_delay=(84, 73), ingress_rate=0.9, actions=actions, monitor=monitor,
                                   egress_stop=10000, seed=2, fresh_echo_rule=fresh_echo_rule)
    assert "reset" in record, "no up flag in the session 0 training"
    partner_events = ends[partner].events
    record["partner_link_ups"] = partner_events.link_ups - record["partner_link_ups"]
    record["partner_fresh_restarts"] = partner_events.fresh_restarts - record["partner_fresh_restarts"]
    return ends, runs, record


def check_link_back(ends, runs):
    check_losses_accounted(runs)
    assert all(end.state == ref.UP for end in ends)
    for index in range(2):
        assert set(runs[index].sent[-1000:]) <= set(runs[1 - index].delivered), "traffic after the restart lost"


@pytest.mark.parametrize("reset_end, delay", [(0, 4), (1, 4), (0, 40), (1, 40)])
def test_core_reset_after_up_flag(reset_end, delay):
    ends, runs, record = core_reset_after_up_flag(reset_end, delay, fresh_echo_rule=True)
    check_link_back(ends, runs)

    # The partner may first resume on the flags sent before the reset, but then restarts fresh
    reset_events = ends[reset_end].events
    assert reset_events.link_ups == reset_events.fresh_restarts == 1
    assert record["partner_fresh_restarts"] == 1
    report(f"core reset of end {reset_end} {delay} cycles after its up flag: the partner came up "
           f"{record['partner_link_ups']} times, the last one fresh, and both ends carry traffic again")


@pytest.mark.parametrize("reset_end", [0, 1])
def test_core_reset_after_up_flag_fails_without_fresh_echo(reset_end):
    ends, runs, record = core_reset_after_up_flag(reset_end, 4, fresh_echo_rule=False)

    # The reset end restarts fresh on the partner's frames from before its reset, the partner resumes
    assert ends[reset_end].events.fresh_restarts == 1 and record["partner_fresh_restarts"] == 0
    with pytest.raises(AssertionError):
        check_link_back(ends, runs)
    report(f"without the fresh echo rule, the core reset of end {reset_end} leaves the partner resumed "
           f"and the link without traffic")


def test_resume_replays_acknowledged_flits():
    # The partner's first flit after a resume can acknowledge every flit before the REPLAY goes.
    # The replay must still resend them, because the partner numbers what follows REPLAY(S) from S.
    end = ref.LinkEnd()
    end.state, end.fresh, end.partner_up, end.credits = ref.UP, False, True, 100
    for index in range(5):
        end.transmit(index)
    end.start_training()
    end.state, end.ready_to_switch, end.slot = ref.GOING_UP, True, 64
    end.transmit()
    assert end.send_replay == 0 and end.rx_state == ref.WAIT_REPLAY
    end.receive(ref.Flit(ref.TYPE_IDLE, 0, 5))
    assert end.unacked() == 0
    words = [end.transmit()[0] for _ in range(6)]
    assert [(word.name(), word.meta) for word in words] == [("REPLAY", 0)] + [("DATA", index) for index in range(5)]


def test_link_word_from_slices():
    train = ref.training_slices(0x3F0, aligned=True, free_entries=12)
    assert ref.link_word(0x3F0, train) == ref.train_flit(0x3F0, aligned=True, free_entries=12)
    assert ref.link_word(0x3F0, [train[0], train[1] ^ 1, train[2], train[3]]) == ref.FAILED
    assert ref.link_word(0x3E0, ref.training_slices(0x3E0)) == ref.FAILED
    assert ref.link_word(1023, ref.training_slices(1023)) is None

    # A header of type SKIP outside a SKIP slot is a failed flit even with good CRCs
    assert ref.link_word(5, [ref.make_slice(5, 0)] * 4) == ref.FAILED


def test_receive_reset_holds_training():
    end = ref.LinkEnd()
    end.state, end.partner_up = ref.UP, True
    end.rx_in_reset = True
    for _ in range(20):
        end.tick()
    assert end.state == ref.START
    end.rx_in_reset = False
    end.tick()
    assert end.state == ref.ALIGN and end.latched


def test_ack_outside_window_is_ignored():
    end = ref.LinkEnd()
    end.state, end.partner_up, end.credits = ref.UP, True, 100
    for index in range(10):
        end.transmit(index)
    assert end.unacked() == 10
    end.take_ack(500)
    assert end.unacked() == 10 and end.events.ack_ignored == 1
    end.take_ack(4)
    assert end.unacked() == 6


def test_window_holds_256():
    end = ref.LinkEnd()
    end.state, end.partner_up, end.credits = ref.UP, True, 1000
    sent = sum(end.transmit(index)[1] for index in range(400))
    assert sent == ref.WINDOW
    assert end.transmit(1)[0].flit_type == ref.TYPE_IDLE


def test_sequence_check_ranges():
    end = ref.LinkEnd()
    end.state, end.partner_up = ref.UP, True
    end.rx_expected = end.rx_incoming = 10
    end.receive(ref.Flit(ref.TYPE_DATA, 3, 0, 77))
    assert (end.rx_expected, end.credits, end.rx_buffer) == (11, 3, [77])

    # A copy is dropped with its credits, a gap is a failed flit
    end.receive(ref.Flit(ref.TYPE_REPLAY, 0, (11 - 256) % 1024))
    end.receive(ref.Flit(ref.TYPE_DATA, 5, 0, 1))
    assert (end.rx_expected, end.credits, end.events.seq_drop) == (11, 3, 1)
    end.receive(ref.Flit(ref.TYPE_REPLAY, 0, 12))
    end.receive(ref.Flit(ref.TYPE_DATA, 1, 0, 2))
    assert end.rx_state == ref.WAIT_REPLAY and end.send_nak
    assert end.transmit()[0] == ref.Flit(ref.TYPE_NAK, 0, 11)


def test_fresh_restart_takes_advertised_credit():
    end = ref.LinkEnd()
    end.state, end.fresh, end.partner_up, end.credits = ref.UP, False, True, 100
    for index in range(5):
        end.transmit(index)
    end.start_training()
    end.partner_fresh, end.partner_free = True, 300
    end.state, end.ready_to_switch, end.slot = ref.GOING_UP, True, 32
    end.transmit()
    assert [flit.meta for flit in end.lost] == list(range(5))
    assert (end.tx_seq, end.ack_base, end.rx_expected, end.credits) == (0, 0, 0, 300)


# Vectors


def test_vectors_reproduce(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_vectors.py"), "--out", str(tmp_path)], check=True)
    for name in ("crc_vectors.hex", "flit_vectors.hex", "gray_codes.hex"):
        committed = ROOT / "tests" / "cases" / name
        assert committed.read_bytes() == (tmp_path / name).read_bytes(), f"{name} is stale"
    report("tests/cases vectors match the generator byte for byte")


def read_vectors(path):
    return [line.split("//")[0].strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def test_flit_vectors_decode():
    for line in read_vectors(ROOT / "tests" / "cases" / "flit_vectors.hex"):
        word = int(line, 16)
        slices = [(word >> (128 * index)) & ref.SLICE_MASK for index in range(4)]
        meta = (word >> 512) & ref.META_MASK
        header = (word >> 944) & 0xFFFF
        slot = word >> 960
        received = ref.decode_flit(slot, slices)
        assert received.good()
        assert received.flit.meta == meta and received.flit.header() == header


# Package functions in the simulator


def simulator_command(build, sources, depth):
    if shutil.which("iverilog") and shutil.which("vvp"):
        image = build / f"harness_{depth}.vvp"
        subprocess.run(["iverilog", "-g2012", "-o", str(image), *map(str, sources)], check=True)
        return ["vvp", "-n", str(image)]
    if shutil.which("verilator"):
        folder = build / f"obj_{depth}"
        subprocess.run(
            ["verilator", "--binary", "-j", "4", "-Wno-fatal", "--top-module", "xdb_pkg_harness",
             "--Mdir", str(folder), *map(str, sources)],
            check=True,
            capture_output=True,
        )
        return [str(folder / "Vxdb_pkg_harness")]
    return None


@pytest.mark.parametrize("depth", [6, 8, 12])
def test_package_against_model(tmp_path, depth):
    package = PACKAGE.read_text()
    declaration = re.compile(r"localparam int EB_DEPTH = \d+;")
    assert declaration.search(package), f"EB_DEPTH declaration not found in {PACKAGE}"
    (tmp_path / "xdb_pkg.sv").write_text(declaration.sub(f"localparam int EB_DEPTH = {depth};", package))
    sources = [tmp_path / "xdb_pkg.sv", Path(__file__).with_name("xdb_pkg_harness.sv")]

    command = simulator_command(tmp_path, sources, depth)
    if command is None:
        pytest.skip("neither Icarus Verilog nor Verilator is installed, so the package was not simulated")

    # Check every committed CRC vector once, at the planned depth
    vectors = ROOT / "tests" / "cases" / "crc_vectors.hex"
    lines = read_vectors(vectors)
    if depth == 8:
        command += [f"+vectors={vectors}", f"+count={len(lines)}"]
    output = subprocess.run(command, check=True, capture_output=True, text=True).stdout

    crc_checked = 0
    gray_seen = []
    default_seen = False
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "tx_select_default":
            assert int(fields[1], 16) == ref.pack_select(ref.transmit_select(0)), "transmit map reset value"
            default_seen = True
        elif fields and fields[0] == "crc":
            slot, payload, crc = (int(value, 16) for value in fields[1:4])
            assert crc == ref.crc16_slice(slot, payload), f"slot {slot:x} payload {payload:028x}"
            crc_checked += 1
        elif fields and fields[0] == "gray":
            assert int(fields[1]) == depth
            index, code, back = int(fields[2]), int(fields[3], 16), int(fields[4])
            assert code == ref.eb_gray(index, depth) and back == index
            gray_seen.append(index)

    assert default_seen, "the harness printed no transmit map reset value"
    assert gray_seen == list(range(2 * depth))
    if depth == 8:
        assert crc_checked == len(lines) == gen_vectors.CRC_COUNT
    report(f"{PACKAGE} at depth {depth}: the transmit map reset value, {len(gray_seen)} Gray codes and "
           f"{crc_checked} CRCs agree")
