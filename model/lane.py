# ----------------------------------------------------------------
# model/lane.py : 64b/66b lane transmitter and PCS receiver
# ----------------------------------------------------------------

import zlib

MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1

SYNC_DATA = 0b01
SYNC_CONTROL = 0b10

IDLE_CODE = 0x1E
AM_CODE = 0x4B
CRC_CODE = 0x87
AM_CONSTANT = 0x9A3C65D2

DATA_BLOCKS = 128
LANE_WORDS = 64
FRAME_BLOCKS = DATA_BLOCKS + 2
MIN_IDLES = 2

LOCK_HEADERS = 64
UNLOCK_WINDOW = 64
UNLOCK_INVALID = 16


# ================================================================
# Control block payloads
# ================================================================

def idle_payload():
    return IDLE_CODE


def am_payload(lane, frame):
    return AM_CODE | (lane & 7) << 8 | (frame & 0xFFFF) << 16 | AM_CONSTANT << 32


def crc_payload(crc):
    return CRC_CODE | (crc & 0xFFFFFFFF) << 32


def control_kind(payload):
    code = payload & 0xFF
    if code == IDLE_CODE and payload >> 8 == 0:
        return "idle"
    if code == AM_CODE and (payload >> 11) & 0x1F == 0 and payload >> 32 == AM_CONSTANT:
        return "am"
    if code == CRC_CODE and (payload >> 8) & 0xFFFFFF == 0:
        return "crc"
    return "unknown"


def frame_crc(blocks):
    data = b"".join(block.to_bytes(8, "little") for block in blocks)
    return zlib.crc32(data)


def crc32_bits(crc, value, width):
    # Reflected bitwise form, as a hardware checker computes it
    for bit in range(width):
        feedback = (crc ^ (value >> bit)) & 1
        crc >>= 1
        if feedback:
            crc ^= 0xEDB88320
    return crc


# ================================================================
# Scrambler x^58 + x^39 + 1
# ================================================================

class Scrambler:
    """State bit i holds the scrambled bit sent i+1 bits ago."""

    def __init__(self, state=MASK58):
        self.state = state & MASK58

    def scramble(self, payload):
        out = 0
        state = self.state
        for bit in range(64):
            s = ((payload >> bit) & 1) ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
            out |= s << bit
            state = ((state << 1) | s) & MASK58
        self.state = state
        return out


class Descrambler:
    def __init__(self, state=0):
        self.state = state & MASK58

    def descramble(self, payload):
        out = 0
        state = self.state
        for bit in range(64):
            s = (payload >> bit) & 1
            out |= (s ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)) << bit
            state = ((state << 1) | s) & MASK58
        self.state = state
        return out


# ================================================================
# Lane transmitter
# ================================================================

def frame_blocks(lane, frame, lane_words):
    """Descrambled (sync, payload) blocks of one frame on one lane."""
    data = []
    for word in lane_words:
        data.append(word & MASK64)
        data.append(word >> 64 & MASK64)
    blocks = [(SYNC_CONTROL, am_payload(lane, frame))]
    blocks += [(SYNC_DATA, payload) for payload in data]
    blocks.append((SYNC_CONTROL, crc_payload(frame_crc(data))))
    return blocks


class LaneTransmitter:
    """Sends frames on a block schedule and packs blocks into PHY words."""

    def __init__(self, lane, scrambler_state=MASK58):
        self.lane = lane
        self.scrambler = Scrambler(scrambler_state)
        self.pending = []

    def queue_idles(self, count):
        self.pending += [(SYNC_CONTROL, idle_payload())] * count

    def queue_frame(self, frame, lane_words):
        self.pending += frame_blocks(self.lane, frame, lane_words)

    def line_block(self, block):
        sync, payload = block
        return sync | self.scrambler.scramble(payload) << 2

    def phy_words(self):
        """Pack every queued block, padding with one idle to an even count."""
        if len(self.pending) % 2:
            self.queue_idles(1)
        words = []
        for index in range(0, len(self.pending), 2):
            first = self.line_block(self.pending[index])
            second = self.line_block(self.pending[index + 1])
            words.append(first | second << 66)
        self.pending = []
        return words


# ================================================================
# PCS receiver
# ================================================================

class BlockLock:
    """Sync-header lock over a bit stream with one-bit slips."""

    def __init__(self):
        self.bits = []
        self.offset = 0
        self.locked = False
        self.good = 0
        self.window = 0
        self.invalid = 0
        self.slips = 0

    def push_word(self, word):
        self.bits += [(word >> i) & 1 for i in range(132)]
        blocks = []
        while self.offset + 66 <= len(self.bits):
            chunk = self.bits[self.offset:self.offset + 66]
            value = sum(bit << i for i, bit in enumerate(chunk))
            header = value & 3
            valid = header in (SYNC_DATA, SYNC_CONTROL)
            consumed = self.offset + 66
            if not self.locked:
                if valid:
                    self.good += 1
                    if self.good == LOCK_HEADERS:
                        self.locked = True
                        self.window = 0
                        self.invalid = 0
                else:
                    self.good = 0
                    self.slips += 1
                    consumed = self.offset + 1
                    self.bits = self.bits[consumed:]
                    self.offset = 0
                    continue
            else:
                self.window += 1
                self.invalid += 0 if valid else 1
                if self.invalid == UNLOCK_INVALID:
                    self.locked = False
                    self.good = 0
                    self.bits = self.bits[self.offset + 67:]
                    self.offset = 0
                    continue
                if self.window == UNLOCK_WINDOW:
                    self.window = 0
                    self.invalid = 0
                blocks.append((header, value >> 2))
            self.bits = self.bits[consumed:]
            self.offset = 0
        return blocks


class LaneReceiver:
    """Block lock, descrambler, AM lock and CRC check of one lane.

    push_word returns the elastic-buffer entries made by one PHY word:
    ("marker", frame, lane, loss) and ("word", value, verdict), where
    verdict is None except on lane word 63. loss is True on the first
    marker after a loss of AM lock inside a frame (from its AM to its CRC
    block): that frame was cut, and the marker carries the loss flag.
    """

    def __init__(self):
        self.block_lock = BlockLock()
        self.descrambler = Descrambler()
        self.am_lock = False
        self.state = "search"
        self.count = 0
        self.low = 0
        self.crc = 0
        self.held = None
        self.lane = None
        self.frame = None
        self.losses = 0
        self.cut = False

    def lose_am_lock(self):
        if self.am_lock:
            self.losses += 1
        if self.state in ("data", "crc"):
            self.cut = True
        self.am_lock = False
        self.state = "search"
        self.held = None

    def push_word(self, word):
        entries = []
        was_locked = self.block_lock.locked
        for header, scrambled in self.block_lock.push_word(word):
            payload = self.descrambler.descramble(scrambled)
            entries += self.block(header, payload)
        if was_locked and not self.block_lock.locked:
            self.lose_am_lock()
        return entries

    def block(self, header, payload):
        if header == SYNC_CONTROL:
            kind = control_kind(payload)
        else:
            kind = "data" if header == SYNC_DATA else "invalid"
        if self.state == "search":
            if kind == "am":
                return self.start(payload)
            return []
        if self.state == "data":
            if kind != "data":
                self.lose_am_lock()
                return []
            self.crc = crc32_bits(self.crc, payload, 64)
            self.count += 1
            if self.count % 2:
                self.low = payload
                return []
            word = self.low | payload << 64
            if self.count == DATA_BLOCKS:
                self.held = word
                self.state = "crc"
                return []
            return [("word", word, None)]
        if self.state == "crc":
            if kind != "crc":
                self.lose_am_lock()
                return []
            verdict = (self.crc ^ 0xFFFFFFFF) == payload >> 32
            word = self.held
            self.held = None
            self.state = "after_crc"
            return [("word", word, verdict)]
        if kind == "idle":
            self.state = "gap"
            return []
        if kind == "am" and self.state == "gap":
            return self.start(payload)
        self.lose_am_lock()
        return []

    def start(self, payload):
        self.am_lock = True
        self.state = "data"
        self.count = 0
        self.crc = 0xFFFFFFFF
        self.lane = (payload >> 8) & 7
        self.frame = (payload >> 16) & 0xFFFF
        loss, self.cut = self.cut, False
        return [("marker", self.frame, self.lane, loss)]
