#!/usr/bin/env python3
"""Lyssa-LPD reference model, bit-exact from pixels and settings to result records."""

import argparse
import sys
from dataclasses import dataclass, field

# Register map
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_FRAME_SIZE = 0x010
REG_LEVEL01 = 0x014
REG_LEVEL23 = 0x018
REG_CHROMA = 0x01C
REG_MIN_AREA = 0x020
REG_MATCH_DIST = 0x024
REG_PAIR_GATE = 0x028
REG_SCORE_THRESHOLD = 0x02C
REG_RUNS_DROPPED = 0x040
REG_EVENTS_DROPPED = 0x044
REG_BLOBS_DROPPED = 0x048
REG_PAIRS_DROPPED = 0x04C
REG_FRAMES_DISCARDED = 0x050
REG_SHORT_FRAMES = 0x054
REG_FRAMES_DONE = 0x058
REG_LAST_BLOBS = 0x05C
REG_LAST_PAIRS = 0x060
REG_LAST_ACCEPTED = 0x064
REG_SCORE_CYCLES = 0x068
REG_MBIST_STATUS = 0x06C
TREE_BASE = 0x1000
TREE_END = 0x2000

ID_VALUE = 0x4C504431

CTRL_ENABLE = 0x001
CTRL_TREES_VALID = 0x002
CTRL_CLEAR_COUNTERS = 0x100

RESP_OKAY = 0
RESP_SLVERR = 2

SETTING_DEFAULTS = {
    REG_CTRL: 0x00000000,
    REG_FRAME_SIZE: 0x05000780,
    REG_LEVEL01: 0x0A000800,
    REG_LEVEL23: 0x0E000C00,
    REG_CHROMA: 0x00300040,
    REG_MIN_AREA: 0x00000004,
    REG_MATCH_DIST: 0x00000040,
    REG_PAIR_GATE: 0x00200190,
    REG_SCORE_THRESHOLD: 0x00000000,
}

SETTING_MASKS = {
    REG_CTRL: CTRL_ENABLE | CTRL_TREES_VALID,
    REG_FRAME_SIZE: 0x07FF07FF,
    REG_LEVEL01: 0x0FFF0FFF,
    REG_LEVEL23: 0x0FFF0FFF,
    REG_CHROMA: 0x03FF03FF,
    REG_MIN_AREA: 0x00000FFF,
    REG_MATCH_DIST: 0x00000FFF,
    REG_PAIR_GATE: 0x07FF07FF,
    REG_SCORE_THRESHOLD: 0x000FFFFF,
}

COUNTER_REGS = {
    REG_RUNS_DROPPED: "runs_dropped",
    REG_EVENTS_DROPPED: "events_dropped",
    REG_BLOBS_DROPPED: "blobs_dropped",
    REG_PAIRS_DROPPED: "pairs_dropped",
    REG_FRAMES_DISCARDED: "frames_discarded",
    REG_SHORT_FRAMES: "short_frames",
    REG_FRAMES_DONE: "frames_done",
}

# Registers that hold the result of the last finished frame
FRAME_REGS = {
    REG_LAST_BLOBS: ("last_blobs", 0xFF),
    REG_LAST_PAIRS: ("last_pairs", 0x1FFF),
    REG_LAST_ACCEPTED: ("last_accepted", 0x1FFF),
}

CORE_REGS = {REG_STATUS, REG_SCORE_CYCLES, REG_MBIST_STATUS} | set(COUNTER_REGS) | set(FRAME_REGS)

MAX_RUNS = 256
# pix_clk cycles of blanking after a line end by which the labeler has resolved the line above
LINE_SETTLE = 64
MAX_RECORDS = 128
MAX_PAIRS = 4096
TREES = 64
TREE_WORDS = 10

# Descriptor field limits
A1_MAX = 4095
COUNT_MAX = 1023
SUM_MAX = 2097151


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pixel_word(luma, cb, cr):
    return (luma & 0xFFF) | ((cb & 0x3FF) << 12) | ((cr & 0x3FF) << 22)


@dataclass
class Settings:
    width: int
    height: int
    levels: tuple
    red_margin: int
    white_tol: int
    min_area: int
    match_dist: int
    pair_dx: int
    pair_dy: int
    score_threshold: int

    @classmethod
    def from_regs(cls, regs):
        size = regs[REG_FRAME_SIZE]
        level01 = regs[REG_LEVEL01]
        level23 = regs[REG_LEVEL23]
        chroma = regs[REG_CHROMA]
        gate = regs[REG_PAIR_GATE]
        return cls(
            width=size & 0x7FF,
            height=(size >> 16) & 0x7FF,
            levels=(level01 & 0xFFF, (level01 >> 16) & 0xFFF, level23 & 0xFFF, (level23 >> 16) & 0xFFF),
            red_margin=chroma & 0x3FF,
            white_tol=(chroma >> 16) & 0x3FF,
            min_area=regs[REG_MIN_AREA] & 0xFFF,
            match_dist=regs[REG_MATCH_DIST] & 0xFFF,
            pair_dx=gate & 0x7FF,
            pair_dy=(gate >> 16) & 0x7FF,
            score_threshold=signed(regs[REG_SCORE_THRESHOLD], 20),
        )


def classify(tdata, settings):
    """Return (level, red, white) of one pixel."""
    luma = tdata & 0xFFF
    cb = (tdata >> 12) & 0x3FF
    cr = (tdata >> 22) & 0x3FF
    level = sum(1 for threshold in settings.levels if luma >= threshold)
    red = cr >= cb + settings.red_margin
    white = not red and abs(cr - 512) <= settings.white_tol and abs(cb - 512) <= settings.white_tol
    return level, red, white


@dataclass
class Descriptor:
    """Exact totals of a run or blob; saturation is applied when a record is made."""
    a1: int = 0
    a2: int = 0
    a3: int = 0
    a4: int = 0
    xmin: int = 2047
    xmax: int = 0
    ymin: int = 2047
    ymax: int = 0
    sum_x: int = 0
    sum_y: int = 0
    peak: int = 0
    n_red: int = 0
    n_white: int = 0

    def add_pixel(self, x, y, luma, level, red, white):
        self.a1 += 1
        self.a2 += level >= 2
        self.a3 += level >= 3
        self.a4 += level >= 4
        self.xmin = min(self.xmin, x)
        self.xmax = max(self.xmax, x)
        self.ymin = min(self.ymin, y)
        self.ymax = max(self.ymax, y)
        self.sum_x += x
        self.sum_y += y
        self.peak = max(self.peak, luma)
        self.n_red += red
        self.n_white += white

    def merge(self, other):
        self.a1 += other.a1
        self.a2 += other.a2
        self.a3 += other.a3
        self.a4 += other.a4
        self.xmin = min(self.xmin, other.xmin)
        self.xmax = max(self.xmax, other.xmax)
        self.ymin = min(self.ymin, other.ymin)
        self.ymax = max(self.ymax, other.ymax)
        self.sum_x += other.sum_x
        self.sum_y += other.sum_y
        self.peak = max(self.peak, other.peak)
        self.n_red += other.n_red
        self.n_white += other.n_white

    def saturated(self):
        # Saturating adds of non-negative values give the clamped total in any order
        return Descriptor(
            a1=min(self.a1, A1_MAX),
            a2=min(self.a2, COUNT_MAX),
            a3=min(self.a3, COUNT_MAX),
            a4=min(self.a4, COUNT_MAX),
            xmin=self.xmin,
            xmax=self.xmax,
            ymin=self.ymin,
            ymax=self.ymax,
            sum_x=min(self.sum_x, SUM_MAX),
            sum_y=min(self.sum_y, SUM_MAX),
            peak=self.peak,
            n_red=min(self.n_red, COUNT_MAX),
            n_white=min(self.n_white, COUNT_MAX),
        )

    def word(self):
        """The 160-bit descriptor as stored across DS0 to DS4."""
        d = self.saturated()
        fields = [
            (d.a1, 0, 12), (d.a2, 12, 10), (d.a3, 22, 10), (d.a4, 32, 10),
            (d.xmin, 42, 11), (d.xmax, 53, 11), (d.ymin, 64, 11), (d.ymax, 75, 11),
            (d.sum_x, 86, 21), (d.sum_y, 107, 21), (d.peak, 128, 12),
            (d.n_red, 140, 10), (d.n_white, 150, 10),
        ]
        value = 0
        for number, low, width in fields:
            value |= (number & ((1 << width) - 1)) << low
        return value


@dataclass
class Run:
    start: int
    end: int
    descriptor: Descriptor


def line_runs(pixels, y, settings):
    """Runs of one line and the number of runs beyond the 256-run limit."""
    runs = []
    dropped = 0
    current = None
    for x, tdata in enumerate(pixels):
        foreground = False
        if x < settings.width:
            level, red, white = classify(tdata, settings)
            foreground = level >= 1 and (red or white)
        if foreground:
            if current is None:
                current = Run(x, x, Descriptor())
            current.end = x
            current.descriptor.add_pixel(x, y, tdata & 0xFFF, level, red, white)
        elif current is not None:
            if len(runs) < MAX_RUNS:
                runs.append(current)
            else:
                dropped += 1
            current = None
    if current is not None:
        if len(runs) < MAX_RUNS:
            runs.append(current)
        else:
            dropped += 1
    return runs, dropped


def label(lines):
    """Join runs into 4-connected blobs.

    Returns the blob descriptors in the order in which the labeler passes
    them on: by the line of the blob's last run, then left to right by that
    run, which is also the order of the flush after the frame's last line.
    """
    parent = {}

    def find(node):
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    def union(first, second):
        first = find(first)
        second = find(second)
        if first != second:
            parent[max(first, second)] = min(first, second)

    for y, runs in enumerate(lines):
        for index in range(len(runs)):
            parent[(y, index)] = (y, index)

    for y in range(1, len(lines)):
        previous = lines[y - 1]
        current = lines[y]
        p = 0
        for c, run in enumerate(current):
            while p < len(previous) and previous[p].end < run.start:
                p += 1
            q = p
            while q < len(previous) and previous[q].start <= run.end:
                union((y - 1, q), (y, c))
                q += 1

    blobs = {}
    for y, runs in enumerate(lines):
        for index, run in enumerate(runs):
            root = find((y, index))
            blob = blobs.get(root)
            if blob is None:
                blob = blobs[root] = [Descriptor(), (y, index)]
            blob[0].merge(run.descriptor)
            blob[1] = max(blob[1], (y, index))
    ordered = sorted(blobs.values(), key=lambda blob: blob[1])
    return [blob[0] for blob in ordered]


@dataclass
class Record:
    cx: int
    cy: int
    area: int
    height: int
    peak10: int
    red4: int
    levels: int
    white: int
    track: int = 0
    age: int = 0
    motion_x: int = 0
    motion_y: int = 0

    @classmethod
    def from_descriptor(cls, descriptor):
        d = descriptor.saturated()
        if d.a1 <= 1023:
            cx = d.sum_x // d.a1
            cy = d.sum_y // d.a1
        else:
            cx = (d.xmin + d.xmax) // 2
            cy = (d.ymin + d.ymax) // 2
        levels = ((2 * d.a4 >= d.a1) << 2) | ((2 * d.a3 >= d.a1) << 1) | (2 * d.a2 >= d.a1)
        return cls(
            cx=cx,
            cy=cy,
            area=min(d.a1, 2047),
            height=min(d.ymax - d.ymin + 1, 63),
            peak10=d.peak // 4,
            red4=min(15, 16 * d.n_red // d.a1),
            levels=levels,
            white=int(2 * d.n_white >= d.a1),
        )

    def word(self):
        return ((self.cx << 53) | (self.cy << 42) | (self.area << 31) | (self.height << 25)
                | (self.peak10 << 15) | (self.red4 << 11) | (self.levels << 8)
                | (self.white << 7) | self.track)


def match(records, previous, match_dist):
    """Assign track numbers and ages to a frame's records."""
    claimed = set()
    matched = set()
    if previous:
        for record in records:
            best = None
            for j, old in enumerate(previous):
                if j in claimed:
                    continue
                distance = abs(record.cx - old.cx) + abs(record.cy - old.cy)
                if best is None or distance < best[0]:
                    best = (distance, j)
            if best is not None and best[0] <= match_dist:
                old = previous[best[1]]
                claimed.add(best[1])
                record.track = old.track
                record.age = min(old.age + 1, 3)
                matched.add(id(record))
    used = {record.track for record in records if id(record) in matched}
    free = (track for track in range(MAX_RECORDS) if track not in used)
    for record in records:
        if id(record) not in matched:
            record.track = next(free)
            record.age = 0


def features(first, second):
    """Sixteen 12-bit features of a pair, a being the record with the smaller cx."""
    if second.cx < first.cx:
        a, b = second, first
    else:
        a, b = first, second
    return [
        min(a.area, b.area),
        abs(a.area - b.area),
        a.height,
        abs(a.height - b.height),
        a.peak10,
        abs(a.peak10 - b.peak10),
        16 * a.red4 + b.red4,
        abs(a.red4 - b.red4),
        b.cx - a.cx,
        abs(a.cy - b.cy),
        (a.cy + b.cy) // 2,
        32 * a.levels + 4 * b.levels + 2 * a.white + b.white,
        a.motion_x + 2048,
        a.motion_y + 2048,
        b.motion_x + 2048,
        b.motion_y + 2048,
    ]


def tree_leaf(word, feature_values):
    """Leaf index of one 320-bit tree word for one pair."""
    leaf = 0
    for depth in range(4):
        node = (word >> (16 * depth)) & 0xFFFF
        feature = node >> 12
        threshold = node & 0xFFF
        leaf = 2 * leaf + (feature_values[feature] >= threshold)
    return leaf


def leaf_value(word, leaf):
    return signed((word >> (64 + 16 * leaf)) & 0x3FFF, 14)


def score(tree_words, feature_values):
    total = 0
    for word in tree_words:
        total += leaf_value(word, tree_leaf(word, feature_values))
    assert -(1 << 19) <= total < (1 << 19)
    return total


def make_tree(nodes, leaves):
    """Build a 320-bit tree word from four (feature, threshold) nodes and sixteen leaf fields."""
    word = 0
    for depth, (feature, threshold) in enumerate(nodes):
        word |= ((feature & 0xF) << 12 | (threshold & 0xFFF)) << (16 * depth)
    for leaf, value in enumerate(leaves):
        word |= (value & 0xFFFF) << (64 + 16 * leaf)
    return word


@dataclass
class FrameResult:
    number: int
    records: list
    candidates: int
    scores: list
    results: list
    blobs_dropped: int
    pairs_dropped: int


@dataclass
class Capture:
    """A frame as the core receives it, from its first pixel to its end."""
    settings: Settings
    processed: bool
    lines: list = field(default_factory=list)
    pixels: list = field(default_factory=list)
    blank: int = 0
    ended: bool = False


class Device:
    """Lyssa-LPD as seen at its ports, without timing.

    The caller states the timing that the model cannot know: when a frame's
    tail is over (wait_idle), and whether a frame finds its bank busy. A frame
    whose first pixel cuts a processed frame short is discarded in any case.
    """

    def __init__(self):
        self.regs = dict(SETTING_DEFAULTS)
        self.trees = [[0] * TREE_WORDS for _ in range(TREES)]
        self.tree_known = [[0] * TREE_WORDS for _ in range(TREES)]
        self.expected = []
        self.frames = []
        self.core_reset_edges = None
        self.core_reset_exact = False
        self.flush_open = False
        self.history = {}
        self.reset_core()

    # Domain resets

    def reset_core(self):
        if self.flush_open:
            self.expected.append(("MARK",))
            self.flush_open = False
        self.regs[REG_CTRL] &= ~CTRL_TREES_VALID
        self.counters = {name: 0 for name in COUNTER_REGS.values()}
        self.last = {"last_blobs": 0, "last_pairs": 0, "last_accepted": 0}
        self.frame_number = 0
        self.frames_scored = False
        self.previous_records = None
        self.pending = False
        self.capture = None
        self.mark_trees_unknown()

    def mark_trees_unknown(self):
        for tree in range(TREES):
            for index in range(TREE_WORDS):
                self.tree_known[tree][index] = 0

    def trees_known(self):
        return all(known == 0xFFFFFFFF for words in self.tree_known for known in words)

    def reset(self, domain):
        if domain == 0:
            # A frame lost to a pixel reset takes no frame number and is never matched against
            if self.frame_in_progress():
                self.discard(self.capture)
                self.count("frames_discarded")
            self.capture = None
        elif domain == 1:
            self.reset_core()
            self.core_reset_edges = 0
            self.core_reset_exact = True
        elif domain == 2:
            # CTRL.TREES_VALID lives in the core domain
            trees_valid = self.regs[REG_CTRL] & CTRL_TREES_VALID
            self.regs.update(SETTING_DEFAULTS)
            self.regs[REG_CTRL] |= trees_valid
        else:
            raise ValueError(f"unknown reset domain {domain}")

    def mbist(self):
        # March C- ends with every word read as zero, so TH holds frame 0 entries afterwards
        self.reset_core()
        self.history = {address: (0, 0, 0, 0) for address in range(512)}

    def flush(self):
        """Records of the frames in flight may be lost at the next core reset or BIST."""
        self.flush_open = True

    # Window after a core reset

    def note_command(self, axi_edges=0):
        """A command other than an AXI access that lasts at least axi_edges edges of axi_clk.

        From then on the model no longer knows the exact edge on which the next access is taken.
        """
        if self.core_reset_edges is None:
            return
        self.core_reset_exact = False
        self.core_reset_edges += max(axi_edges, 0)
        if self.core_reset_edges >= 4:
            self.core_reset_edges = None

    def core_window(self, target):
        """Whether a core access is refused because the core's synchronized reset is still asserted.

        The access is taken on axi_clk edge n after core_rst_n rises. Edges 1 and 2 give SLVERR,
        edge 5 on gives the normal answer, and either is correct on edges 3 and 4, which no case
        may depend on. Each access takes at least two edges, one for its request and one for its
        response.
        """
        if self.core_reset_edges is None:
            return False
        edge = self.core_reset_edges + 1
        exact = self.core_reset_exact
        self.core_reset_edges += 2
        if self.core_reset_edges >= 4:
            self.core_reset_edges = None
        if target is None or not self.core_target(target):
            return False
        if exact and edge <= 2:
            return True
        if edge >= 5:
            return False
        raise ValueError(f"core access taken on axi_clk edge {edge} or later after a core reset has no single answer")

    def core_target(self, target):
        return target[0] == "tree" or target[1] in CORE_REGS

    # Counters

    def count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, 0xFFFF)

    def clear_counters(self):
        for name in self.counters:
            self.counters[name] = 0

    # AXI4-Lite

    def enabled(self):
        ctrl = self.regs[REG_CTRL]
        return bool(ctrl & CTRL_ENABLE) and bool(ctrl & CTRL_TREES_VALID)

    def lanes_idle(self):
        return not (self.regs[REG_CTRL] & CTRL_ENABLE) and not self.pending and not self.frame_in_progress()

    def decode(self, address):
        address &= 0xFFFC
        if TREE_BASE <= address < TREE_END:
            tree, word = divmod(address - TREE_BASE, 64)
            word //= 4
            if word >= TREE_WORDS:
                return None
            return ("tree", tree, word)
        if address in SETTING_DEFAULTS or address in CORE_REGS or address == REG_ID:
            return ("reg", address)
        return None

    def axi_write(self, address, data, strobe=0xF):
        target = self.decode(address)
        return self.write_target(target, self.core_window(target), data, strobe)

    def axi_read(self, address):
        """Return (data, mask, resp); the mask leaves out what depends on timing."""
        target = self.decode(address)
        return self.read_target(target, self.core_window(target))

    def axi_write_read(self, address, data, strobe=0xF):
        """A write and a read of one address taken on the same edge: the read sees the old value."""
        target = self.decode(address)
        refused = self.core_window(target)
        old = self.read_target(target, refused)
        return self.write_target(target, refused, data, strobe), old

    def write_target(self, target, refused, data, strobe):
        # An unmapped word answers OKAY and changes nothing, even while the core is in reset
        if target is None:
            return RESP_OKAY
        if target[0] == "tree":
            if refused or not self.lanes_idle():
                return RESP_SLVERR
            _, tree, word = target
            mask = 0
            for byte in range(4):
                if strobe >> byte & 1:
                    mask |= 0xFF << (8 * byte)
            self.tree_known[tree][word] |= mask
            self.trees[tree][word] = (self.trees[tree][word] & ~mask) | (data & mask)
            return RESP_OKAY
        register = target[1]
        if register not in SETTING_MASKS:
            raise ValueError(f"write to read-only register {register:#x} has no specified response")
        if register == REG_CTRL and data & CTRL_CLEAR_COUNTERS:
            self.clear_counters()
        self.regs[register] = data & SETTING_MASKS[register]
        return RESP_OKAY

    def read_target(self, target, refused):
        if target is None:
            return 0, 0xFFFFFFFF, RESP_OKAY
        if target[0] == "tree":
            if refused or not self.lanes_idle():
                return 0, 0xFFFFFFFF, RESP_SLVERR
            _, tree, word = target
            known = self.tree_known[tree][word]
            return self.trees[tree][word] & known, known, RESP_OKAY
        register = target[1]
        if register in CORE_REGS and refused:
            return 0, 0xFFFFFFFF, RESP_SLVERR
        if register == REG_ID:
            return ID_VALUE, 0xFFFFFFFF, RESP_OKAY
        if register in SETTING_MASKS:
            return self.regs[register], 0xFFFFFFFF, RESP_OKAY
        if register == REG_STATUS:
            # LANES is a parameter of the top and the activity bits follow timing
            if self.regs[REG_CTRL] & CTRL_ENABLE:
                return 0, 0x1, RESP_OKAY
            if self.pending or self.frame_in_progress():
                return 0, 0, RESP_OKAY
            return 0x1, 0xF, RESP_OKAY
        if register in COUNTER_REGS:
            self.require_settled(register)
            return self.counters[COUNTER_REGS[register]], 0xFFFFFFFF, RESP_OKAY
        if register in FRAME_REGS:
            self.require_settled(register)
            name, _ = FRAME_REGS[register]
            return self.last[name], 0xFFFFFFFF, RESP_OKAY
        if register == REG_MBIST_STATUS:
            # FAIL and FAILED_MACROS clear when mbist_en falls, and DONE follows mbist_en
            return 0, 0x7FFF0002, RESP_OKAY
        # SCORE_CYCLES is zero until a frame has been scored
        return 0, 0 if self.frames_scored else 0xFFFFFFFF, RESP_OKAY

    def require_settled(self, register):
        if self.pending:
            raise ValueError(f"register {register:#x} read before the last tail was waited for")

    # Tail and idle

    def frame_in_progress(self):
        return self.capture is not None and self.capture.processed and not self.capture.ended

    def wait_idle(self):
        if self.regs[REG_CTRL] & CTRL_ENABLE:
            raise ValueError("STATUS.LANES_IDLE needs CTRL.ENABLE low")
        if self.frame_in_progress():
            raise ValueError("STATUS.LANES_IDLE stays low while a frame is in progress")
        self.pending = False

    # Pixel stream

    def pixel(self, tdata, user, last, bank_busy=False):
        if user:
            cut = self.frame_in_progress()
            if self.capture is not None and not self.capture.ended:
                self.end_line()
                self.end_frame(short=True)
            processed = self.enabled()
            if processed and (bank_busy or cut):
                self.count("frames_discarded")
                processed = False
            self.capture = Capture(Settings.from_regs(self.regs), processed)
        capture = self.capture
        if capture is None or capture.ended:
            return
        capture.pixels.append(tdata)
        if last:
            self.end_line()
            if len(capture.lines) == capture.settings.height:
                self.end_frame(short=False)

    def end_line(self):
        capture = self.capture
        runs, dropped = line_runs(capture.pixels, len(capture.lines), capture.settings)
        capture.lines.append(runs)
        capture.pixels = []
        capture.blank = 0
        if capture.processed:
            self.count("runs_dropped", dropped)

    def blank(self, cycles):
        """pix_clk cycles with pix_tvalid low."""
        if self.capture is not None:
            self.capture.blank += cycles

    def discard(self, capture):
        """Count the events of a frame that a pixel reset cuts off.

        Runs of its complete lines are counted, and so are the blobs whose last run lies above its
        last complete line, since a blob finishes while the next line is labeled. Blobs that end in
        the last complete line finish only once the next line arrives, so they are unfinished when
        the cut line has no pixel and undecided otherwise. A case must not depend on what the cut
        line or an undecided blob does to a counter.
        """
        settings = capture.settings
        _, dropped = line_runs(capture.pixels, len(capture.lines), settings)
        if dropped:
            raise ValueError("a run dropped in the line cut by a pixel reset may or may not be counted")
        if not capture.lines:
            return
        if capture.blank < LINE_SETTLE:
            raise ValueError("a pixel reset too soon after a line end leaves that line's blobs undecided")
        last_line = len(capture.lines) - 1
        finished = 0
        undecided = 0
        for descriptor in label(capture.lines):
            if descriptor.ymax < last_line:
                finished += min(descriptor.a1, A1_MAX) >= settings.min_area
            elif capture.pixels:
                undecided += 1
        if undecided and finished + undecided > MAX_RECORDS:
            raise ValueError("blobs dropped in a frame cut by a pixel reset depend on timing")
        self.count("blobs_dropped", max(finished - MAX_RECORDS, 0))

    def end_frame(self, short):
        capture = self.capture
        capture.ended = True
        if not capture.processed:
            return
        if short:
            self.count("short_frames")
        result = self.tail(capture)
        self.frames.append(result)
        for index, (data, last) in enumerate(result.results):
            self.expected.append(("REC", data, last))
        self.pending = True

    def tail(self, capture):
        settings = capture.settings
        if not self.trees_known():
            raise ValueError("frame scored with trees that were not loaded since the last core reset")
        number = self.frame_number

        # Records
        records = []
        blobs_dropped = 0
        for descriptor in label(capture.lines):
            if min(descriptor.a1, A1_MAX) < settings.min_area:
                continue
            if len(records) == MAX_RECORDS:
                blobs_dropped += 1
                continue
            records.append(Record.from_descriptor(descriptor))

        # Tracks and history
        match(records, self.previous_records, settings.match_dist)
        for record in records:
            old = self.history.get(4 * record.track + (number - 3) % 4)
            if record.age == 3 and old is not None and old[3] == (number - 3) % 65536:
                record.motion_x = record.cx - old[0]
                record.motion_y = record.cy - old[1]
        for record in records:
            self.history[4 * record.track + number % 4] = (record.cx, record.cy, record.age, number % 65536)

        # Pairs and scores
        tree_words = [self.tree_word(tree) for tree in range(TREES)]
        candidates = 0
        scores = []
        results = []
        for i in range(len(records)):
            for k in range(i + 1, len(records)):
                first = records[i]
                second = records[k]
                if abs(first.cx - second.cx) > settings.pair_dx:
                    continue
                if abs(first.cy - second.cy) > settings.pair_dy:
                    continue
                candidates += 1
                if candidates > MAX_PAIRS:
                    continue
                value = score(tree_words, features(first, second))
                scores.append(value)
                if value >= settings.score_threshold:
                    data = ((number % 65536) << 48 | i << 41 | k << 34 | first.track << 27
                            | second.track << 20 | (value & 0xFFFFF))
                    results.append([data, 0])
        if results:
            results[-1][1] = 1
        pairs_dropped = max(candidates - MAX_PAIRS, 0)
        self.frames_scored = self.frames_scored or candidates > 0

        # Counters
        self.count("blobs_dropped", blobs_dropped)
        self.count("pairs_dropped", pairs_dropped)
        self.count("frames_done")
        self.last = {
            "last_blobs": len(records),
            "last_pairs": min(candidates, MAX_PAIRS),
            "last_accepted": len(results),
        }
        self.previous_records = records
        self.frame_number += 1
        return FrameResult(number, records, candidates, scores, [tuple(r) for r in results],
                           blobs_dropped, pairs_dropped)

    def tree_word(self, tree):
        value = 0
        for index, word in enumerate(self.trees[tree]):
            value |= word << (32 * index)
        return value


# Self-check

def frame_from_rows(rows, luma=0xE00):
    """Lines of white pixels from strings, '#' foreground and '.' background."""
    white = pixel_word(luma, 512, 512)
    return [[white if char == "#" else 0 for char in row] for row in rows]


def blobs_of(rows, settings):
    lines = []
    for y, pixels in enumerate(frame_from_rows(rows)):
        runs, _ = line_runs(pixels, y, settings)
        lines.append(runs)
    return [Record.from_descriptor(d) for d in label(lines)], label(lines)


def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got}, expected {want}")

    regs = dict(SETTING_DEFAULTS)
    regs[REG_FRAME_SIZE] = (16 << 16) | 1024
    settings = Settings.from_regs(regs)

    # Comb: 256 one-pixel runs at x = 0, 2, ..., 510 under one run 0 to 511.
    # One blob of 768 pixels, sum_x 65,280 + 130,816 = 196,096, so cx 255 and cy 0.
    comb = ["#." * 256, "#" * 512]
    records, descriptors = blobs_of(comb, settings)
    check("comb blobs", len(records), 1)
    check("comb a1", descriptors[0].a1, 768)
    check("comb sum_x", descriptors[0].sum_x, 196096)
    check("comb cx", records[0].cx, 255)
    check("comb cy", records[0].cy, 0)
    check("comb height", records[0].height, 2)

    # A 0-2 and B 4-10 over C 1-5: one blob of 15 pixels, sum_x 67, so cx 4
    abc = ["###.#######", ".#####....."]
    records, descriptors = blobs_of(abc, settings)
    check("abc blobs", len(records), 1)
    check("abc a1", descriptors[0].a1, 15)
    check("abc cx", records[0].cx, 4)

    # Its descriptor and record words: every pixel white at level 4 (luma 0xE00)
    check("abc descriptor", descriptors[0].word(),
          15 | 15 << 12 | 15 << 22 | 15 << 32 | 0 << 42 | 10 << 53 | 0 << 64 | 1 << 75
          | 67 << 86 | 5 << 107 | 0xE00 << 128 | 0 << 140 | 15 << 150)
    check("abc record", records[0].word(),
          4 << 53 | 0 << 42 | 15 << 31 | 2 << 25 | 0x380 << 15 | 0 << 11 | 7 << 8 | 1 << 7)

    # C 1-3 misses B: B finishes first, at its resolution in line 1, and A+C at the flush
    abc_split = ["###.#######", ".###......."]
    records, descriptors = blobs_of(abc_split, settings)
    check("split blobs", len(records), 2)
    check("split first area", records[0].area, 7)
    check("split first cx", records[0].cx, 7)
    check("split second area", records[1].area, 6)

    # Diagonal neighbours stay apart
    records, _ = blobs_of(["#.", ".#"], settings)
    check("diagonal blobs", len(records), 2)

    # Staircase falling left to right: one blob
    stairs = ["#...#...#...", "###.###.###.", "..###.###.##"]
    records, descriptors = blobs_of(stairs, settings)
    check("stairs blobs", len(records), 1)

    # 257 runs in one line: the last one is dropped
    runs, dropped = line_runs(frame_from_rows(["#." * 257])[0], 0, settings)
    check("run limit kept", len(runs), 256)
    check("run limit dropped", dropped, 1)

    # Record of a 1,023-pixel and a 1,024-pixel square
    square = ["." + "#" * 32] * 32
    minus_corner = ["." + "#" * 31 + "."] + square[1:]
    records, _ = blobs_of(square, settings)
    check("1024 cx", records[0].cx, (1 + 32) // 2)
    check("1024 area", records[0].area, 1024)
    records, descriptors = blobs_of(minus_corner, settings)
    check("1023 sum_x", descriptors[0].sum_x, 32 * 528 - 32)
    check("1023 cx", records[0].cx, (32 * 528 - 32) // 1023)

    # Tree: level 0 f0 >= 10, level 1 f3 >= 2, level 2 f8 >= 100, level 3 f15 >= 2049.
    # Features f0 12, f3 1, f8 100, f15 2048 give path 1, 0, 1, 0, so leaf 10.
    leaves = [100 * leaf - 800 for leaf in range(16)]
    word = make_tree([(0, 10), (3, 2), (8, 100), (15, 2049)], leaves)
    values = [0] * 16
    values[0] = 12
    values[3] = 1
    values[8] = 100
    values[15] = 2048
    check("tree leaf", tree_leaf(word, values), 10)
    check("tree value", leaf_value(word, 10), 200)
    check("score of 64 trees", score([word] * 64, values), 12800)

    # Extreme leaves: bits 15 and 14 are ignored, +8191 and -8192 sum to -32
    high = make_tree([(0, 0)] * 4, [0x9FFF] * 16)
    low = make_tree([(0, 0)] * 4, [0x6000] * 16)
    check("extreme leaves", score([high] * 32 + [low] * 32, values), -32)

    # A pixel reset after two whole lines of a 520 by 4 frame: the run beyond the limit in line 1 is
    # counted, the 256 blobs of line 1 have not finished, and the frame is discarded
    device = Device()
    device.axi_write(REG_FRAME_SIZE, (4 << 16) | 520)
    device.axi_write(REG_CTRL, CTRL_ENABLE | CTRL_TREES_VALID)
    dots = frame_from_rows(["." * 520, "#." * 257 + "." * 6])
    for y, row in enumerate(dots):
        for x, tdata in enumerate(row):
            device.pixel(tdata, int(x == 0 and y == 0), int(x == len(row) - 1))
        device.blank(LINE_SETTLE)
    device.reset(0)
    check("cut frame runs dropped", device.counters["runs_dropped"], 1)
    check("cut frame blobs dropped", device.counters["blobs_dropped"], 0)
    check("cut frame discarded", device.counters["frames_discarded"], 1)

    # Cut inside line 1, right after it, or inside line 2 while the 256 blobs of line 1 may finish
    cases = (("cut line", 2, 516, 0), ("cut after line end", 2, 520, 4), ("blobs undecided", 3, 10, 0))
    for name, lines, pixels, blank in cases:
        device = Device()
        device.axi_write(REG_FRAME_SIZE, (4 << 16) | 520)
        device.axi_write(REG_CTRL, CTRL_ENABLE | CTRL_TREES_VALID)
        for y, row in enumerate(dots + [[0] * 520]):
            if y == lines:
                break
            for x, tdata in enumerate(row[:pixels] if y == lines - 1 else row):
                device.pixel(tdata, int(x == 0 and y == 0), int(x == len(row) - 1))
            device.blank(blank if y == lines - 1 else LINE_SETTLE)
        try:
            device.reset(0)
            failures.append(f"{name}: a pixel reset with an undecided count was accepted")
        except ValueError:
            pass

    # A short frame that is the first after a core reset: its successor is discarded all the same
    device = Device()
    device.axi_write(REG_FRAME_SIZE, (4 << 16) | 8)
    for tree in range(TREES):
        for index in range(TREE_WORDS):
            device.axi_write(TREE_BASE + 64 * tree + 4 * index, 0)
    device.axi_write(REG_CTRL, CTRL_ENABLE | CTRL_TREES_VALID)
    lit = frame_from_rows(["#......#"])[0]
    for frame in range(2):
        for x, tdata in enumerate(lit):
            device.pixel(tdata, int(x == 0), int(x == 7 and frame == 1))
    check("cut frame short", device.counters["short_frames"], 1)
    check("cut frame done", device.counters["frames_done"], 1)
    check("successor discarded", device.counters["frames_discarded"], 1)
    check("successor has no capture", device.frame_in_progress(), False)

    # After a core reset: the first access is refused, a second core access is undecided, the third is taken
    device = Device()
    device.reset(1)
    check("core window first", device.axi_read(REG_FRAMES_DONE)[2], RESP_SLVERR)
    check("core window setting", device.axi_read(REG_CTRL)[2], RESP_OKAY)
    check("core window third", device.axi_read(REG_FRAMES_DONE)[2], RESP_OKAY)
    device.reset(1)
    device.axi_read(REG_ID)
    try:
        device.axi_read(REG_FRAMES_DONE)
        failures.append("core window: a core access on axi_clk edge 3 was given an answer")
    except ValueError:
        pass

    # A write and a read on one edge: the read sees the value before the write
    device = Device()
    check("write and read", device.axi_write_read(REG_SCORE_THRESHOLD, 0x12345),
          (RESP_OKAY, (0, 0xFFFFFFFF, RESP_OKAY)))
    check("read after", device.axi_read(REG_SCORE_THRESHOLD)[0], 0x12345)

    # Unmapped words and tree words 10 to 15 answer OKAY, read zero and change nothing
    device = Device()
    for address in (0x000C, 0x2000, TREE_BASE + 4 * 10):
        check(f"unmapped write {address:#x}", device.axi_write(address, 0xFFFFFFFF), RESP_OKAY)
        check(f"unmapped read {address:#x}", device.axi_read(address), (0, 0xFFFFFFFF, RESP_OKAY))
    check("unmapped writes change no setting", device.regs, SETTING_DEFAULTS)
    device.reset(1)
    check("unmapped write in the core window", device.axi_write(TREE_BASE + 4 * 15, 0), RESP_OKAY)

    if failures:
        for line in failures:
            print("SELFTEST FAIL", line)
        return 1
    print("SELFTEST PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true", help="run the hand-worked examples")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
