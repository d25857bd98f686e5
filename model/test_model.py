# ----------------------------------------------------------------
# model/test_model.py : Self-test of the reference model
# ----------------------------------------------------------------

import random
import sys
import zlib

from model import lane as ln
from model import tile as tl


def lane_stream(lane, frames, idles=2, lead=80, state=12345):
    transmitter = ln.LaneTransmitter(lane, state)
    transmitter.queue_idles(lead)
    for frame, words in frames:
        transmitter.queue_frame(frame, words)
        transmitter.queue_idles(idles)
    return transmitter.phy_words()


def receive(words, bit_offset=0, fill=0b1011):
    bits = [(fill >> (i % 4)) & 1 for i in range(bit_offset)]
    for word in words:
        bits += [(word >> i) & 1 for i in range(132)]
    receiver = ln.LaneReceiver()
    entries = []
    for index in range(0, len(bits) - 131, 132):
        word = sum(bit << i for i, bit in enumerate(bits[index:index + 132]))
        entries += receiver.push_word(word)
    return receiver, entries


def frame_mismatches(expected, seen):
    """Words of a delivered frame that differ from the expected frame."""
    if len(expected) != len(seen):
        return [("length", len(expected), len(seen))]
    return [(n, e, s) for n, (e, s) in enumerate(zip(expected, seen)) if e != s]


# ================================================================
# Lane tests
# ================================================================

def test_scrambler():
    rng = random.Random(1)
    payloads = [rng.getrandbits(64) for _ in range(20)]
    scrambler = ln.Scrambler(rng.getrandbits(58))
    line = [scrambler.scramble(p) for p in payloads]
    descrambler = ln.Descrambler(rng.getrandbits(58))
    recovered = [descrambler.descramble(s) for s in line]
    assert recovered[0] != payloads[0]
    assert recovered[1:] == payloads[1:]


def test_crc():
    rng = random.Random(2)
    blocks = [rng.getrandbits(64) for _ in range(128)]
    crc = 0xFFFFFFFF
    for block in blocks:
        crc = ln.crc32_bits(crc, block, 64)
    assert crc ^ 0xFFFFFFFF == ln.frame_crc(blocks)
    assert ln.frame_crc([0] * 128) == zlib.crc32(bytes(1024))


def test_lane_round_trip():
    rng = random.Random(3)
    frames = [(0xFFFE + n & 0xFFFF, [rng.getrandbits(128) for _ in range(64)]) for n in range(3)]
    receiver, entries = receive(lane_stream(5, frames), bit_offset=29)
    assert receiver.block_lock.slips > 0
    markers = [e for e in entries if e[0] == "marker"]
    assert markers == [("marker", f, 5, False) for f, _ in frames]
    words = [e for e in entries if e[0] == "word"]
    assert [w[1] for w in words] == [w for _, ws in frames for w in ws]
    verdicts = [w[2] for w in words if w[2] is not None]
    assert verdicts == [True, True, True]


def test_crc_failure_detected():
    rng = random.Random(4)
    frames = [(7, [rng.getrandbits(128) for _ in range(64)])]
    words = lane_stream(2, frames)
    words[60] ^= 1 << 40
    _, entries = receive(words)
    verdicts = [e[2] for e in entries if e[0] == "word" and e[2] is not None]
    assert verdicts == [False]


def test_am_lock_loss():
    rng = random.Random(5)
    frames = [(n, [rng.getrandbits(128) for _ in range(64)]) for n in range(3)]
    words = lane_stream(1, frames)
    first_am = 40
    words[first_am + 70] ^= 0b01
    receiver, entries = receive(words)
    assert receiver.losses == 1
    assert receiver.block_lock.locked
    markers = [e[1] for e in entries if e[0] == "marker"]
    assert markers == [0, 1, 2]
    # Frame 1 was cut, so the marker of frame 2 carries the loss flag
    assert [e[3] for e in entries if e[0] == "marker"] == [False, False, True]
    verdicts = [e[2] for e in entries if e[0] == "word" and e[2] is not None]
    assert verdicts == [True, True]


def test_block_lock_loss():
    rng = random.Random(6)
    frames = [(n, [rng.getrandbits(128) for _ in range(64)]) for n in range(6)]
    words = lane_stream(4, frames)
    for index in range(120, 140):
        words[index] ^= 0b01 | 0b01 << 66
    receiver, entries = receive(words)
    markers = [e[1] for e in entries if e[0] == "marker"]
    verdicts = [e[2] for e in entries if e[0] == "word" and e[2] is not None]
    assert receiver.block_lock.slips > 0 and receiver.block_lock.locked
    assert markers[:2] == [0, 1] and 2 not in markers and markers[-1] == 5
    assert verdicts == [True] * (len(markers) - 1)


def test_hidden_am():
    rng = random.Random(7)
    frames = [(n, [rng.getrandbits(128) for _ in range(64)]) for n in range(3)]
    transmitter = ln.LaneTransmitter(6, 99)
    transmitter.queue_idles(80)
    for frame, lane_words in frames:
        blocks = ln.frame_blocks(6, frame, lane_words)
        if frame == 1:
            blocks[0] = (ln.SYNC_CONTROL, blocks[0][1] ^ 1 << 40)
        transmitter.pending += blocks
        transmitter.queue_idles(2)
    receiver, entries = receive(transmitter.phy_words())
    markers = [e[1] for e in entries if e[0] == "marker"]
    assert markers == [0, 2]
    assert receiver.losses == 1


def test_control_blocks():
    assert ln.control_kind(ln.am_payload(3, 0xBEEF)) == "am"
    assert ln.control_kind(ln.am_payload(3, 0xBEEF) | 1 << 12) == "unknown"
    assert ln.control_kind(ln.idle_payload()) == "idle"
    assert ln.control_kind(ln.crc_payload(0x12345678)) == "crc"
    assert ln.control_kind(ln.crc_payload(0) | 1 << 9) == "unknown"


# ================================================================
# Tile tests
# ================================================================

def test_benes_route():
    rng = random.Random(8)
    for _ in range(200):
        source = list(range(64))
        rng.shuffle(source)
        settings = tl.benes_route(source)
        assert tl.benes_apply(settings, list(range(64))) == source
    identity = [[0] * 32 for _ in range(11)]
    assert tl.benes_apply(identity, list(range(64))) == list(range(64))


def test_map_entry():
    rng = random.Random(9)
    nominal = list(range(64))
    rng.shuffle(nominal)
    dead = {3, 17, 40}
    source = tl.spare_permutation(nominal, dead, [60, 61, 62, 63])
    entry = tl.pack_entry(tl.benes_route(source), dead, rng.getrandbits(96))
    levels = [rng.getrandbits(4) | 1 for _ in range(64)]
    outputs = tl.group_outputs(entry, levels)
    for o in range(64):
        assert outputs[o] == (0 if o in dead else levels[source[o]])
    for dead_output, spare in zip(sorted(dead), [60, 61, 62]):
        assert outputs[spare] == levels[nominal[dead_output]]


def test_merge_and_order():
    words = [[0] * 64 for _ in range(8)]
    words[2][5] = 0xA << (32 * 3 + 4 * 6)
    levels = tl.group_levels(words, 5, 3)
    assert levels[2 * 8 + 6] == 0xA and sum(levels) == 0xA
    assert [tl.tx_group(n) for n in (0, 1, 127, 128, 255)] == [0, 2, 254, 1, 255]
    assert sorted(tl.tx_group(n) for n in range(256)) == list(range(256))


def test_tags():
    words = [[0] * 64 for _ in range(8)]
    tagged = tl.tagged_lane_words(words, 0x1234)
    levels = tl.group_levels(tagged, 10, 2)
    assert set(levels) == {tl.frame_tag(0x1234, 42)}
    differing = sum(tl.frame_tag(5, g) != tl.frame_tag(6, g) for g in range(256))
    assert differing > 200


def test_deskew_buffer():
    buffer = tl.DeskewBuffer()
    for n in range(10):
        buffer.write(n)
    buffer.marker(8, 0)
    for n in range(5):
        buffer.write(100 + n)
    buffer.align(0)
    assert not buffer.overflow and buffer.occupancy == 5 and buffer.at_start()
    assert buffer.read() == 100
    buffer.marker(9, 0)
    for n in range(62):
        buffer.write(200 + n)
    buffer.align(0)
    assert buffer.overflow and buffer.occupancy == 126
    buffer.align(1)
    assert not buffer.overflow and buffer.occupancy == 62
    single = tl.DeskewBuffer()
    single.marker(4, 0)
    single.write(1)
    single.align(1)
    assert single.overflow and single.occupancy == 1


def test_deskew_align_with_marker():
    # An align in the cycle of frame 9's marker takes frame 8's start with
    # its 64 words, and the next write overflows.
    buffer = tl.DeskewBuffer()
    buffer.marker(8, 0)
    for n in range(64):
        buffer.write(n)
    buffer.align(0)
    buffer.marker(9, 0)
    assert not buffer.overflow and buffer.occupancy == 64 and buffer.at_start()
    buffer.write(64)
    assert buffer.overflow


def test_deskew_read_write_full():
    # After an align to frame 8 with its 64 words, word 0 of frame 9 goes to
    # the address of frame 8's word 0. A read in the same cycle overflows;
    # a read one cycle earlier returns frame 8's word 0.
    for same_cycle in (True, False):
        buffer = tl.DeskewBuffer()
        buffer.marker(8, 0)
        for n in range(64):
            buffer.write(n)
        buffer.align(0)
        buffer.marker(9, 0)
        if same_cycle:
            assert buffer.read_write(64) == (None, False)
            assert buffer.overflow and buffer.occupancy == 64
        else:
            assert buffer.read() == 0
            buffer.write(64)
            assert not buffer.overflow and buffer.occupancy == 64
            assert buffer.read() == 1
            assert buffer.read_write(65) == (2, False)
            assert not buffer.overflow and buffer.occupancy == 63

    # Below 64 a read and a write in one cycle keep the count
    buffer = tl.DeskewBuffer()
    buffer.marker(8, 0)
    for n in range(10):
        buffer.write(n)
    buffer.align(0)
    assert buffer.read_write(10) == (0, False)
    assert not buffer.overflow and buffer.occupancy == 10


def test_deskew_loss_flag():
    # A flagged marker forgets the starts before it: an align to the cut
    # frame's number then finds no start.
    buffer = tl.DeskewBuffer()
    buffer.marker(8, 0)
    for n in range(21):
        buffer.write(n)
    buffer.marker(9, 0, loss=True)
    assert buffer.overflow and buffer.start_valid and len(buffer.starts) == 1
    buffer.align(0)
    assert buffer.overflow
    buffer.align(1)
    assert not buffer.overflow and buffer.occupancy == 0 and buffer.at_start()


def test_deskew_resets():
    buffer = tl.DeskewBuffer()
    buffer.marker(0x1234, 5)
    for n in range(64):
        assert buffer.write(n, True if n == 63 else None) is False
    buffer.marker(0x1235, 5)
    assert buffer.write(500, False) is True
    assert buffer.start_valid and not buffer.crc_ok
    buffer.align(0)
    assert buffer.overflow and buffer.read_address == 0 and buffer.occupancy == 65
    buffer.flush()
    assert not buffer.start_valid and not buffer.word_avail and not buffer.overflow
    assert (buffer.start_num, buffer.lane_num, buffer.crc_ok) == (0x1235, 5, False)
    assert buffer.read() is None
    buffer.write(7, True)
    buffer.core_reset()
    assert (buffer.start_num, buffer.lane_num, buffer.crc_ok) == (0, 0, False)
    assert not buffer.start_valid and buffer.occupancy == 0


def test_deskew_no_matching_start():
    buffer = tl.DeskewBuffer()
    buffer.marker(6, 1)
    for n in range(3):
        buffer.write(n)
    assert buffer.read() == 0
    buffer.align(1)
    assert buffer.overflow and buffer.read_address == 1 and buffer.occupancy == 2
    for n in range(140):
        buffer.write(n)
    buffer.align(0)
    assert buffer.occupancy == 127 and buffer.overflow


def test_bank_steady():
    period, fill = 338, 328
    events = []
    for n in range(10):
        full = n * period
        events.append(("start", full - fill + 1, n))
        events.append(("full", full, n))
        events.append(("strobe", full + 40, None))
    delivered, dropped, missed, _ = tl.bank_schedule(events)
    assert delivered == list(range(10)) and dropped == 0 and missed == 0


def test_bank_window_edges():
    period, fill = 338, 328
    late_edge = 2 * period - fill + 1 - tl.UNLOAD_CYCLES
    outcomes = {}
    for name, offset in (("early_out", -10), ("early_in", 5), ("late_in", late_edge - 5),
                         ("late_out", late_edge + 10)):
        events = []
        for n in range(6):
            full = n * period
            events.append(("start", full - fill + 1, n))
            events.append(("full", full, n))
            events.append(("strobe", full + (offset if n == 2 else 40), None))
        outcomes[name] = tl.bank_schedule(events)[:3]
    assert outcomes["early_in"] == ([0, 1, 2, 3, 4, 5], 0, 0)
    assert outcomes["late_in"] == ([0, 1, 2, 3, 4, 5], 0, 0)
    assert outcomes["early_out"][1:] == (1, 1)
    assert outcomes["late_out"][1:] == (1, 1)
    assert 4 not in outcomes["late_out"][0]


def test_frame_check_fails_on_bad_frame():
    rng = random.Random(10)
    expected = [rng.getrandbits(256) for _ in range(256)]
    seen = list(expected)
    assert frame_mismatches(expected, seen) == []
    seen[77] ^= 1 << 200
    assert [m[0] for m in frame_mismatches(expected, seen)] == [77]
    seen = expected[:100] + expected[101:] + [0]
    assert len(frame_mismatches(expected, seen)) > 100


def test_end_to_end_frame():
    rng = random.Random(11)
    pattern = [[rng.getrandbits(128) for _ in range(64)] for _ in range(8)]
    entries = []
    for _ in range(4):
        source = list(range(64))
        rng.shuffle(source)
        entries.append(tl.pack_entry(tl.benes_route(source), {rng.randrange(64)}))
    group_entries = [entries[g % 4] for g in range(256)]
    frame = 0x0042
    tagged = tl.tagged_lane_words(pattern, frame)
    received = []
    for lane in range(8):
        _, entries_seen = receive(lane_stream(lane, [(frame, tagged[lane])]), bit_offset=lane * 7)
        received.append(entries_seen)
    frames = tl.deskew_frames(received)
    assert [f[0] for f in frames] == [frame] and frames[0][2]
    words = tl.tx_words(tl.frame_groups(frames[0][1], group_entries))
    direct = tl.tx_words(tl.frame_groups(tagged, group_entries))
    assert words == direct
    plain = tl.tx_words(tl.frame_groups(pattern, group_entries))
    for n in range(256):
        group = tl.tx_group(n)
        _, dead = tl.unpack_entry(group_entries[group])
        mask = sum((0 if o in dead else tl.frame_tag(frame, group)) << (4 * o) for o in range(64))
        assert words[n] == plain[n] ^ mask


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass  {test.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL  {test.__name__}  {error}")
    print(f"{len(TESTS) - failed} of {len(TESTS)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
