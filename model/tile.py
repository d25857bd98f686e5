# ----------------------------------------------------------------
# model/tile.py : Deskew, Benes network, map and frame banks
# ----------------------------------------------------------------

LINES = 64
STAGES = 11
SWITCHES = 32
GROUPS = 256
TX_WORDS = 256
DESKEW_WORDS = 64
UNLOAD_CYCLES = 262

MASK32 = 0xFFFFFFFF


# ================================================================
# Benes network
# ================================================================

def stage_bit(stage):
    return 5 - stage if stage <= 5 else stage - 5


def switch_line(switch, bit):
    """Upper line of a switch: the switch index with a zero inserted at bit."""
    low = switch & ((1 << bit) - 1)
    return (switch >> bit) << (bit + 1) | low


def line_switch(line, bit):
    low = line & ((1 << bit) - 1)
    return (line >> (bit + 1)) << bit | low


def benes_apply(settings, inputs):
    """settings[stage][switch] in {0, 1}; returns the 64 outputs."""
    lines = list(inputs)
    for stage in range(STAGES):
        bit = stage_bit(stage)
        for switch in range(SWITCHES):
            if settings[stage][switch]:
                upper = switch_line(switch, bit)
                lower = upper + (1 << bit)
                lines[upper], lines[lower] = lines[lower], lines[upper]
    return lines


def benes_route(source):
    """Switch settings for output o to take input source[o]."""
    if sorted(source) != list(range(LINES)):
        raise ValueError("not a permutation of 64 inputs")
    settings = [[0] * SWITCHES for _ in range(STAGES)]
    route_level(settings, 5, 0, list(source))
    return settings


def route_level(settings, bit, prefix, source):
    """Route a subnetwork on line bits [bit:0], higher bits fixed at prefix."""
    half = 1 << bit
    if bit == 0:
        settings[5][line_switch(prefix, 0)] = source[0]
        return
    inverse = [0] * (2 * half)
    for output, inp in enumerate(source):
        inverse[inp] = output
    side = [None] * (2 * half)
    for start in range(2 * half):
        if side[start] is not None:
            continue
        output = start
        value = 0
        while side[output] is None:
            side[output] = value
            partner = output ^ half
            side[partner] = 1 - value
            other_input = source[partner] ^ half
            output = inverse[other_input]
            value = 1 - side[partner]
    in_stage = 5 - bit
    out_stage = 5 + bit
    upper = [0] * half
    lower = [0] * half
    for output in range(2 * half):
        inp = source[output]
        if side[output] == 0:
            upper[output % half] = inp % half
        else:
            lower[output % half] = inp % half
    for switch in range(half):
        line = prefix | switch
        in_side = side[inverse[switch]]
        settings[in_stage][line_switch(line, bit)] = in_side
        settings[out_stage][line_switch(line, bit)] = side[switch]
    route_level(settings, bit - 1, prefix, upper)
    route_level(settings, bit - 1, prefix | half, lower)


# ================================================================
# Map entries
# ================================================================

def pack_entry(settings, dead, reserved=0):
    value = 0
    for stage in range(STAGES):
        for switch in range(SWITCHES):
            value |= settings[stage][switch] << (32 * stage + switch)
    for output in range(LINES):
        value |= (1 if output in dead else 0) << (352 + output)
    return value | (reserved & ((1 << 96) - 1)) << 416


def unpack_entry(value):
    settings = [[(value >> (32 * s + k)) & 1 for k in range(SWITCHES)] for s in range(STAGES)]
    dead = {o for o in range(LINES) if (value >> (352 + o)) & 1}
    return settings, dead


def spare_permutation(nominal, dead, spares):
    """Steer the input of each dead aperture onto a spare and back."""
    source = list(nominal)
    for dead_output, spare_output in zip(sorted(dead), spares):
        source[dead_output], source[spare_output] = source[spare_output], source[dead_output]
    return source


def group_outputs(entry, levels):
    settings, dead = unpack_entry(entry)
    outputs = benes_apply(settings, levels)
    return [0 if o in dead else outputs[o] for o in range(LINES)]


# ================================================================
# Merge and tx word order
# ================================================================

def group_levels(lane_words, merge_word, slice_index):
    """Benes inputs of group 4m+k: input j from lane j/8, level j%8."""
    levels = []
    for j in range(LINES):
        word = lane_words[j // 8][merge_word]
        levels.append((word >> (32 * slice_index + 4 * (j % 8))) & 0xF)
    return levels


def frame_groups(lane_words, entries):
    """Output levels of all 256 groups; entries[g] is group g's map entry."""
    groups = []
    for group in range(GROUPS):
        levels = group_levels(lane_words, group // 4, group % 4)
        groups.append(group_outputs(entries[group], levels))
    return groups


def tx_group(word):
    return (word & 0x7F) << 1 | word >> 7


def pack_levels(levels):
    return sum(level << (4 * o) for o, level in enumerate(levels))


def tx_words(groups, crc_ok=True):
    if not crc_ok:
        return [0] * TX_WORDS
    return [pack_levels(groups[tx_group(n)]) for n in range(TX_WORDS)]


# ================================================================
# Frame contents
# ================================================================

def frame_tag(frame, group):
    """4-bit tag XORed into every level of one group of one frame."""
    value = ((frame & 0xFFFF) << 8 | group) * 0x9E3779B1 & MASK32
    value ^= value >> 15
    value = value * 0x85EBCA6B & MASK32
    value ^= value >> 13
    return value & 0xF


def tagged_lane_words(lane_words, frame):
    """Pattern lane words with the tag of each group applied."""
    tagged = []
    for lane in range(8):
        words = []
        for m in range(DESKEW_WORDS):
            mask = 0
            for k in range(4):
                tag = frame_tag(frame, 4 * m + k)
                mask |= (tag * 0x11111111) << (32 * k)
            words.append(lane_words[lane][m] ^ mask)
        tagged.append(words)
    return tagged


# ================================================================
# Deskew buffer
# ================================================================

class DeskewBuffer:
    """Core side of one lane, interface sections 3.5 and 3.6.

    One call is one entry, align or read. An align takes the starts
    recorded before its cycle: where a marker and an align fall in one
    cycle, call align first. An entry with the loss flag (loss=True) makes
    the buffer forget the starts recorded before it and sets the overflow.
    """

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.start_num = 0
        self.lane_num = 0
        self.crc_ok = False
        self.flush()

    def flush(self):
        """Lane reset: the starts are forgotten, the latest number and verdict kept."""
        self.memory = [None] * DESKEW_WORDS
        self.write_address = 0
        self.read_address = 0
        self.occupancy = 0
        self.starts = []
        self.overflow = False

    @property
    def start_valid(self):
        return bool(self.starts)

    @property
    def word_avail(self):
        return self.occupancy > 0

    def lose(self):
        self.starts = []
        self.overflow = True

    def marker(self, frame, lane, loss=False):
        if loss:
            self.lose()
        self.starts.append({"address": self.write_address, "frame": frame,
                            "lane": lane, "written": 0})
        self.starts = self.starts[-2:]
        self.start_num = frame
        self.lane_num = lane

    def write(self, word, verdict=None, loss=False):
        """Returns True for a failed verdict, the sts_crc_err pulse."""
        if loss:
            self.lose()
        self.memory[self.write_address] = word
        self.write_address = (self.write_address + 1) % DESKEW_WORDS
        self.occupancy = min(self.occupancy + 1, 127)
        for start in self.starts:
            start["written"] += 1
        if self.occupancy > DESKEW_WORDS:
            self.overflow = True
        if verdict is not None:
            self.crc_ok = verdict
        return verdict is False

    def align(self, lsb):
        self.overflow = False
        if self.starts and self.starts[-1]["frame"] & 1 == lsb:
            start = self.starts[-1]
            self.read_address = start["address"]
            self.occupancy = min(start["written"], 127)
        elif len(self.starts) == 2 and self.starts[0]["frame"] & 1 == lsb:
            self.read_address = self.starts[0]["address"]
            self.occupancy = min(self.starts[1]["written"] + DESKEW_WORDS, 127)
        else:
            self.overflow = True
        if self.occupancy > DESKEW_WORDS:
            self.overflow = True

    def read_write(self, word, verdict=None, loss=False):
        """A read and a write in one cycle. Returns the word read and the
        sts_crc_err pulse. At an occupancy of 64 or more the write goes to
        a full buffer and overflows, read or not, and the word read, which
        at 64 shares the write's address, is not known (None).
        """
        if self.occupancy < DESKEW_WORDS:
            read_word = self.read()
            return read_word, self.write(word, verdict, loss)
        self.read_address = (self.read_address + 1) % DESKEW_WORDS
        self.occupancy -= 1
        crc_error = self.write(word, verdict, loss)
        self.overflow = True
        return None, crc_error

    def at_start(self):
        return bool(self.starts) and self.read_address == self.starts[-1]["address"]

    def read(self):
        if self.occupancy == 0:
            return None
        word = self.memory[self.read_address]
        self.read_address = (self.read_address + 1) % DESKEW_WORDS
        self.occupancy -= 1
        return word


def deskew_frames(lane_entries):
    """Functional deskew: merge the lane words of frames seen on all lanes.

    lane_entries[i] is lane i's entry list from LaneReceiver. Returns a list
    of (frame, lane_words[8][64], crc_ok) for frames present whole on every
    lane with the right logical lane number.
    """
    per_lane = []
    for lane, entries in enumerate(lane_entries):
        frames = {}
        current = None
        for entry in entries:
            if entry[0] == "marker":
                current = entry[1] if entry[2] == lane else None
                if current is not None:
                    frames[current] = {"words": [], "ok": None}
            elif current is not None:
                frames[current]["words"].append(entry[1])
                if entry[2] is not None:
                    frames[current]["ok"] = entry[2]
        per_lane.append(frames)
    result = []
    for frame in sorted(per_lane[0]):
        parts = [frames.get(frame) for frames in per_lane]
        if any(p is None or len(p["words"]) != DESKEW_WORDS or p["ok"] is None for p in parts):
            continue
        result.append((frame, [p["words"] for p in parts], all(p["ok"] for p in parts)))
    return result


# ================================================================
# Frame banks and strobe rules
# ================================================================

def bank_schedule(events):
    """Event-level model of the two frame banks.

    events holds ("start", time, frame), ("full", time, frame) and
    ("strobe", time, None), where start is the group 0 write. A bank is
    empty again UNLOAD_CYCLES after its strobe. Returns the delivered
    frames in order, the dropped and missed counts and, for each strobe
    in time order, the frame it unloaded or None.
    """
    banks = [{"state": "empty", "frame": None, "since": 0, "free": 0} for _ in range(2)]
    next_bank = 0
    last_filled = 1
    delivered = []
    dropped = 0
    missed = 0
    filling = {}
    outcomes = []
    order = {"start": 0, "full": 1, "strobe": 2}
    for kind, time, frame in sorted(events, key=lambda e: (e[1], order[e[0]])):
        for bank in banks:
            if bank["state"] == "unloading" and time >= bank["free"]:
                bank["state"] = "empty"
        if kind == "start":
            next_bank = 1 - last_filled
            bank = banks[next_bank]
            if bank["state"] != "empty":
                dropped += 1
                continue
            bank["state"] = "filling"
            bank["frame"] = frame
            filling[frame] = next_bank
            last_filled = next_bank
        elif kind == "full":
            if frame in filling:
                bank = banks[filling.pop(frame)]
                bank["state"] = "full"
                bank["since"] = time
        else:
            busy = any(b["state"] == "unloading" for b in banks)
            full = [b for b in banks if b["state"] == "full"]
            if busy or not full:
                missed += 1
                outcomes.append(None)
                continue
            bank = min(full, key=lambda b: b["since"])
            bank["state"] = "unloading"
            bank["free"] = time + UNLOAD_CYCLES
            delivered.append(bank["frame"])
            outcomes.append(bank["frame"])
    return delivered, dropped, missed, outcomes
