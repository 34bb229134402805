#!/usr/bin/env python3
"""Pegmatite-PSE reference model"""

import argparse
import math
import sys

DEPTHS = 512
CHANNELS = 16
GROUPS = 4
LOCAL_CHANNELS = 4
ANGLES = 16
PRESETS = 8
INDICES = 512
BEATS_PER_DEPTH = 8
BEATS_PER_SET = DEPTHS * BEATS_PER_DEPTH

PRESET_WORDS = 2048
ENTRY_BITS = 39
SLOPE_BITS = 18
START_BITS = 21
SLOPE_ONE = 1 << 16

OP_WRITE_PRESET = 1
OP_WRITE_APERTURE = 2
OP_SET_ANGLES = 3
OP_SELECT_PRESET = 4
OP_CLEAR_ERROR = 5

# Set start timing, with in_valid held high: cycles from the first beat taken to the third
LOAD_IDLE_CYCLES = 270
RELOAD_AFTER_IDLE = 261

# An accepted entry reaches the preset memory this many cycles after the parser takes it, and a
# set start waits for it
ENTRY_WRITE_CYCLES = 2

MASK16 = (1 << 16) - 1
MASK32 = (1 << 32) - 1


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Quarter-wave table
QUARTER_WAVE = [math.floor(16383 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)
                for k in range(256)]


def sine_cosine(phase):
    quadrant = phase >> 8
    offset = phase & 0xFF
    complement = offset ^ 0xFF
    if quadrant == 0:
        return QUARTER_WAVE[offset], QUARTER_WAVE[complement]
    if quadrant == 1:
        return QUARTER_WAVE[complement], -QUARTER_WAVE[offset]
    if quadrant == 2:
        return -QUARTER_WAVE[offset], -QUARTER_WAVE[complement]
    return -QUARTER_WAVE[complement], QUARTER_WAVE[offset]


SINE_COSINE = [sine_cosine(phase) for phase in range(1024)]


def rotate(i, q, phase):
    sine, cosine = SINE_COSINE[phase]
    return (i * cosine - q * sine + 4) >> 3, (i * sine + q * cosine + 4) >> 3


# Preset entries and laws
def encode_entry(start, slope):
    """Pack start (2^-11 depth words) and slope (2^-16 depth words per sample)"""
    return ((start & ((1 << START_BITS) - 1)) << SLOPE_BITS) | (slope & ((1 << SLOPE_BITS) - 1))


def position(entry, index):
    start = signed(entry >> SLOPE_BITS, START_BITS)
    slope = entry & ((1 << SLOPE_BITS) - 1)
    return start * 32 + slope * index


def contribution(law, index, i, q):
    """Return (depth, I', Q') for one sample, or None if it adds nothing"""
    aperture = law >> ENTRY_BITS
    if index < 4 * aperture:
        return None
    place = position(law & ((1 << ENTRY_BITS) - 1), index)
    if place < 0 or place >= DEPTHS << 16:
        return None
    rotated_i, rotated_q = rotate(i, q, (place >> 6) & 0x3FF)
    return place >> 16, rotated_i, rotated_q


def add_word(word, rotated_i, rotated_q):
    low = (word + rotated_i) & MASK32
    high = ((word >> 32) + rotated_q) & MASK32
    return (high << 32) | low


def load_wait(hold=0, drain=0):
    """Cycles from a loading set start's first beat to its third, with in_valid held high.

    Into idle partitions the load takes LOAD_IDLE_CYCLES, plus the cycles that the set start was
    held behind preset entries. During a run, drain counts the cycles from the first beat until
    the hub has seen every partition idle, and the copies follow.
    """
    return max(LOAD_IDLE_CYCLES + hold, drain + RELOAD_AFTER_IDLE)


# Input beats
def config_beat(opcode, payload=0):
    return (1 << 143) | (opcode << 140) | payload


def write_preset_beat(address, entries):
    if not 0 <= len(entries) <= 3:
        raise ValueError("a WRITE_PRESET beat carries 0 to 3 entries")
    payload = ((address % PRESET_WORDS) << 128) | (len(entries) << 120)
    for k, entry in enumerate(entries):
        payload |= entry << (ENTRY_BITS * k)
    return config_beat(OP_WRITE_PRESET, payload)


def write_aperture_beat(apertures):
    payload = 0
    for channel, start in enumerate(apertures):
        payload |= (start & 0x7F) << (7 * channel)
    return config_beat(OP_WRITE_APERTURE, payload)


def set_angles_beat(count):
    return config_beat(OP_SET_ANGLES, (count - 1) & 0xF)


def select_preset_beat(preset):
    return config_beat(OP_SELECT_PRESET, preset & 0x7)


def clear_error_beat():
    return config_beat(OP_CLEAR_ERROR)


def data_beat(group, angle, index, samples):
    """samples holds (I, Q) for local channels 0 to 3"""
    beat = (group << 141) | (angle << 137) | (index << 128)
    for k, (i, q) in enumerate(samples):
        beat |= (((q & MASK16) << 16) | (i & MASK16)) << (32 * k)
    return beat


def standard_sample(set_number, index, angle, channel):
    """Return (I, Q) of the standard sample stream.

    For set number n (0 upward), sample index s, angle a and global channel c
    (0 to 15), the seed x = ((n x 512 + s) x 16 + a) x 16 + c + 1 is taken as a
    32-bit unsigned value. The xorshift step x ^= x << 13, then x ^= x >> 17,
    then x ^= x << 5, all modulo 2^32, is applied twice. I is x[15:0] and Q is
    x[31:16], both read as signed 16-bit values.
    """
    x = (((set_number * INDICES + index) * ANGLES + angle) * CHANNELS + channel + 1) & MASK32
    for _ in range(2):
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
    return signed(x, 16), signed(x >> 16, 16)


def standard_set(set_number, angle_count):
    """Yield the data beats of one set of the standard sample stream"""
    for index in range(INDICES):
        for angle in range(angle_count):
            for group in range(GROUPS):
                samples = [standard_sample(set_number, index, angle, 4 * group + k)
                           for k in range(LOCAL_CHANNELS)]
                yield data_beat(group, angle, index, samples)


class PseModel:
    """Beat-level model of pse_top.

    Timing is not modelled beyond what set_starts records: for each set start,
    whether it loads a preset and how many cycles it is held behind preset
    entries, with the input kept full (load_wait gives the load's cycles). A set
    leaves as 4096 output beats when it closes, each as (data, out_first,
    out_last).
    Beats lost to a reset in mid-traffic depend on timing, so reset() only
    gives the state after reset with nothing in flight.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.presets = [0] * PRESET_WORDS
        self.preset_valid = [False] * PRESETS
        self.apertures = [0] * CHANNELS
        self.error = False

        # Take a cleared angle count field as one angle
        self.angle_count = 1
        self.selected = None
        self.pending_select = None
        self.pending_angles = None
        self.reload = False
        self.loaded = False
        self.laws = [[0] * ANGLES for _ in range(CHANNELS)]

        self.in_set = False
        self.expected = (0, 0, 0)
        self.words = [[0] * DEPTHS for _ in range(CHANNELS)]
        self.closed_sets = []
        self.output = []

        # Set starts as (loads, hold), and the parser's cycle with the input kept full
        # An entry of the selected preset arms its reload from armed_from on, and a set start
        # waits until written_by has passed.
        self.set_starts = []
        self.cycle = 0
        self.armed_from = None
        self.written_by = -1

        # Sets that each partition has closed, and the partitions that each marker went to
        self.partition_done = [False] * GROUPS
        self.partition_sets = [0] * GROUPS
        self.markers = []

    # Parser
    def beat(self, value):
        if value >> 143:
            self.config(value)
        else:
            self.data(value)
        self.cycle += 1

    def selection(self):
        """Preset of the last accepted select, pending or active"""
        return self.pending_select if self.pending_select is not None else self.selected

    def load_due(self, cycle=None):
        entry = self.armed_from is not None and (cycle is None or self.armed_from <= cycle)
        due = self.pending_select is not None or self.pending_angles is not None or self.reload or entry
        return due and self.selection() is not None

    def run(self, beats):
        for value in beats:
            self.beat(value)
        return self.output

    def config(self, value):
        opcode = field(value, 142, 140)

        # Take one entry a cycle
        if opcode == OP_WRITE_PRESET:
            address = field(value, 138, 128)
            count = field(value, 121, 120)
            for k in range(count):
                entry = field(value, ENTRY_BITS * k + 38, ENTRY_BITS * k)
                if entry & ((1 << SLOPE_BITS) - 1) < SLOPE_ONE:
                    self.error = True
                    continue
                target = (address + k) % PRESET_WORDS
                self.presets[target] = entry
                self.preset_valid[target >> 8] = True
                taken = self.cycle + k
                self.written_by = taken + ENTRY_WRITE_CYCLES
                # Arm a reload with an entry of the selected preset, once it is in the memory
                if target >> 8 == self.selection() and self.armed_from is None:
                    self.armed_from = taken + ENTRY_WRITE_CYCLES + 1
            self.cycle += max(count, 1) - 1

        elif opcode == OP_WRITE_APERTURE:
            self.apertures = [field(value, 7 * c + 6, 7 * c) for c in range(CHANNELS)]
            self.reload = True

        elif opcode == OP_SET_ANGLES:
            self.pending_angles = field(value, 3, 0) + 1

        elif opcode == OP_SELECT_PRESET:
            # Wait out an entry still on its way to the memory
            self.cycle = max(self.cycle, self.written_by)
            preset = field(value, 2, 0)
            if self.preset_valid[preset]:
                self.pending_select = preset
            else:
                self.error = True

        elif opcode == OP_CLEAR_ERROR:
            self.error = False

        else:
            self.error = True

    def data(self, value):
        group = field(value, 142, 141)
        angle = field(value, 140, 137)
        index = field(value, 136, 128)

        # Close a broken set
        # A set start that breaks a set is kept and starts the next set.
        if self.in_set and (index, angle, group) != self.expected:
            self.error = True
            self.close_set()
            if (index, angle, group) != (0, 0, 0):
                return

        # Start a set
        if not self.in_set:
            if (index, angle, group) != (0, 0, 0):
                self.error = True
                return
            # A load that is already due starts at once and copies the entries on their way too
            hold = 0
            if self.loaded and not self.load_due(self.cycle):
                hold = max(0, self.written_by + 1 - self.cycle)
            loads = self.load_due()
            if loads:
                self.load()
            if not self.loaded:
                self.error = True
                return
            self.set_starts.append((loads, hold))
            self.cycle += hold + (LOAD_IDLE_CYCLES if loads else 0)
            self.in_set = True

        self.accumulate(group, angle, index, value)

        # Close the set in the partition on its own last beat
        if index == INDICES - 1 and angle == self.angle_count - 1:
            self.partition_done[group] = True
            self.partition_sets[group] += 1

        # Advance the expected beat
        group += 1
        if group == GROUPS:
            group = 0
            angle += 1
            if angle == self.angle_count:
                angle = 0
                index += 1
                if index == INDICES:
                    self.close_set()
                    return
        self.expected = (index, angle, group)

    def load(self):
        preset = self.pending_select if self.pending_select is not None else self.selected
        if preset is None:
            return
        self.selected = preset
        if self.pending_angles is not None:
            self.angle_count = self.pending_angles
        self.pending_select = None
        self.pending_angles = None
        self.reload = False
        self.armed_from = None
        for channel in range(CHANNELS):
            for angle in range(ANGLES):
                entry = self.presets[(preset << 8) | (channel << 4) | angle]
                self.laws[channel][angle] = (self.apertures[channel] << ENTRY_BITS) | entry
        self.loaded = True

    # Datapath
    def accumulate(self, group, angle, index, value):
        for k in range(LOCAL_CHANNELS):
            channel = 4 * group + k
            sample = value >> (32 * k)
            result = contribution(self.laws[channel][angle], index,
                                  signed(sample, 16), signed(sample >> 16, 16))
            if result is None:
                continue
            depth, rotated_i, rotated_q = result
            self.words[channel][depth] = add_word(self.words[channel][depth], rotated_i, rotated_q)

    def close_set(self):
        # Send the marker only to partitions that have not closed the set
        marked = [p for p in range(GROUPS) if not self.partition_done[p]]
        if marked:
            self.markers.append(marked)
        for p in marked:
            self.partition_sets[p] += 1
        self.partition_done = [False] * GROUPS

        words = self.words
        for depth in range(DEPTHS):
            for k in range(BEATS_PER_DEPTH):
                out = (words[2 * k + 1][depth] << 64) | words[2 * k][depth]
                first = depth == 0 and k == 0
                last = depth == DEPTHS - 1 and k == BEATS_PER_DEPTH - 1
                self.output.append((out, first, last))
        self.closed_sets.append(words)
        self.words = [[0] * DEPTHS for _ in range(CHANNELS)]
        self.in_set = False
        self.expected = (0, 0, 0)

    # Partition view
    def partition_laws(self, partition):
        """Law memory of u_part<p>, indexed by {local channel, angle}"""
        return [self.laws[4 * partition + (address >> 4)][address & 0xF] for address in range(64)]

    def partition_words(self, set_number, partition):
        """Depth words of one closed set, [local channel][depth]"""
        words = self.closed_sets[set_number]
        return [words[4 * partition + k] for k in range(LOCAL_CHANNELS)]


# Self-test
def shown(value):
    if isinstance(value, tuple):
        return "(" + ", ".join(shown(item) for item in value) + ")"
    if isinstance(value, int) and not isinstance(value, bool) and value > MASK32:
        return f"0x{value:016x}"
    return str(value)


def check(name, got, expected):
    passed = got == expected
    print(f"{'PASS' if passed else 'FAIL'} {name}: got {shown(got)}, expected {shown(expected)}")
    return passed


def times(word, count):
    """A depth word with both sums multiplied by count, which must not wrap"""
    return ((word >> 32) * count << 32) | (word & MASK32) * count


def flagged(output, flag):
    """Beat numbers whose out_first (1) or out_last (2) is high"""
    return [n for n, beat in enumerate(output) if beat[flag]]


def one_sample_set(law, index, sample, angle_count=1, apertures=None):
    """Run one set in which channel 0 at angle 0 holds the only non-zero sample"""
    model = PseModel()
    beats = []
    for angle in range(ANGLES):
        beats.append(write_preset_beat(angle, [law]))
    beats.append(write_aperture_beat(apertures or [0] * CHANNELS))
    beats.append(set_angles_beat(angle_count))
    beats.append(select_preset_beat(0))
    for s in range(INDICES):
        for a in range(angle_count):
            for g in range(GROUPS):
                samples = [(0, 0)] * LOCAL_CHANNELS
                if g == 0 and (s == index or index is None):
                    samples = [sample] + samples[1:]
                beats.append(data_beat(g, a, s, samples))
    model.run(beats)
    return model


def self_test():
    results = []

    # Check the table ends
    print("quarter-wave table")
    results.append(check("T[0]", QUARTER_WAVE[0], 50))
    results.append(check("T[255]", QUARTER_WAVE[255], 16383))
    margin = min(abs((16383 * math.sin(2 * math.pi * (k + 0.5) / 1024)) % 1 - 0.5)
                 for k in range(256))
    results.append(check("no table value near a rounding tie", margin > 1e-6, True))

    # Turn a sample at phase 0 by T[255] and T[0]
    print("sample at phase 0")
    unit = encode_entry(0, SLOPE_ONE)
    model = one_sample_set(unit, 0, (1000, 0))
    results.append(check("output beats", len(model.output), BEATS_PER_SET))
    results.append(check("out_first on beat 0 only",
                         flagged(model.output, 1), [0]))
    results.append(check("out_last on beat 4095 only",
                         flagged(model.output, 2), [4095]))
    results.append(check("depth 0, channel 0", model.output[0][0],
                         (6250 << 32) | 2047875))

    # Turn a quarter-phase sample into quadrant 1
    print("sample at phase 256")
    quarter = encode_entry(1 << 9, SLOPE_ONE)
    model = one_sample_set(quarter, 3, (0, -2000))
    expected_i = (2000 * QUARTER_WAVE[255] + 4) >> 3
    expected_q = (2000 * QUARTER_WAVE[0] + 4) >> 3
    results.append(check("I' and Q' of depth 3", (expected_i, expected_q), (4095750, 12500)))
    results.append(check("depth 3, channel 0", model.output[3 * 8][0],
                         (expected_q << 32) | expected_i))

    # Add nothing out of range or before the aperture
    print("samples that add nothing")
    behind = encode_entry(-2048, SLOPE_ONE)
    model = one_sample_set(behind, 0, (1000, 1000))
    results.append(check("position below depth 0", model.output[0][0], 0))
    model = one_sample_set(unit, 511, (1000, 1000))
    results.append(check("last index, in range", model.output[511 * 8][0] != 0, True))
    beyond = encode_entry(1 << 11, SLOPE_ONE)
    model = one_sample_set(beyond, 511, (1000, 1000))
    results.append(check("position at depth 512", sum(out for out, _, _ in model.output), 0))
    model = one_sample_set(unit, 3, (1000, 1000), apertures=[1] + [0] * 15)
    results.append(check("index 3 before aperture 1", model.output[3 * 8][0], 0))

    # Sum 16 maximal samples without wrapping
    print("16 maximal samples")
    worst_i = max(abs(rotate(i, q, f)[0]) for f in range(1024)
                  for i in (-32768, 32767) for q in (-32768, 32767))
    worst_q = max(abs(rotate(i, q, f)[1]) for f in range(1024)
                  for i in (-32768, 32767) for q in (-32768, 32767))
    results.append(check("rotated values fit 28 bits", max(worst_i, worst_q) < 1 << 27, True))

    # Phase 127 gives S = T[127] = 11549 and C = T[128] = 11620, the largest turn
    results.append(check("largest I' at phase 127", rotate(-32768, 32767, 127), (-94898780, 289364)))
    model = one_sample_set(encode_entry(127 << 1, SLOPE_ONE), 0, (-32768, 32767), angle_count=ANGLES)
    word = model.output[0][0]
    results.append(check("I sum of 16", signed(word, 32), -1518380480))
    results.append(check("Q sum of 16", signed(word >> 32, 32), 4629824))

    # Reject bad packets and data
    print("configuration errors")
    model = PseModel()
    model.run([write_preset_beat(0, [encode_entry(0, SLOPE_ONE - 1)])])
    results.append(check("slope below 1.0", (model.error, model.preset_valid[0]), (True, False)))
    model.run([clear_error_beat(), select_preset_beat(0)])
    results.append(check("select of an invalid preset", model.error, True))
    model.run([clear_error_beat(), config_beat(6)])
    results.append(check("unknown opcode", model.error, True))
    model.run([clear_error_beat(), data_beat(0, 0, 0, [(1, 1)] * LOCAL_CHANNELS)])
    results.append(check("data with no preset loaded", (model.error, len(model.output)), (True, 0)))

    # Break a set at index 10, then send a whole set
    print("order error")
    setup = [write_preset_beat(address, [unit] * min(3, 256 - address))
             for address in range(0, 256, 3)]
    setup += [set_angles_beat(1), select_preset_beat(0)]
    sample = [(1000, 0)] * LOCAL_CHANNELS
    first = [data_beat(g, 0, s, sample) for s in range(10) for g in range(GROUPS)]
    broken = [data_beat(0, 0, 10, sample), data_beat(0, 0, 5, sample)]
    second = [data_beat(g, 0, s, sample) for s in range(INDICES) for g in range(GROUPS)]
    model = PseModel()
    model.run(setup + first + broken + second)
    one = (6250 << 32) | 2047875
    partial = model.closed_sets[0]
    results.append(check("out_first of the broken and the next set",
                         flagged(model.output, 1), [0, 4096]))
    results.append(check("out_last of the broken and the next set",
                         flagged(model.output, 2), [4095, 8191]))
    results.append(check("partial sums at index 10",
                         (partial[3][10], partial[4][10], partial[15][9]), (one, 0, one)))
    results.append(check("next set whole", model.closed_sets[1][15][511], one))
    results.append(check("in_error", model.error, True))

    # Break a set after its first beat, and send a stray beat where a set must start
    print("order error after the first beat")
    early = [data_beat(0, 0, 0, sample), data_beat(2, 0, 0, sample)]
    stray = [data_beat(1, 0, 0, sample)]
    model = PseModel()
    model.run(setup + second + early + second + stray + second)
    results.append(check("sets", len(model.closed_sets), 4))
    results.append(check("out_first of every set",
                         flagged(model.output, 1), [0, 4096, 8192, 12288]))
    results.append(check("out_last of every set",
                         flagged(model.output, 2), [4095, 8191, 12287, 16383]))
    cut = model.closed_sets[1]
    touched = sorted({channel for channel in range(CHANNELS) for word in cut[channel] if word})
    results.append(check("channels of the broken set", touched, [0, 1, 2, 3]))
    results.append(check("broken set, channel 0", (cut[0][0], cut[0][1]), (one, 0)))
    results.append(check("sets after it whole",
                         model.closed_sets[2] == model.closed_sets[3] == model.closed_sets[0], True))

    # Break a set on its last beats, where each group is due
    # A break is a missing beat, a repeated one or the next set's first beat (a restart). A missing
    # beat where group 3 is due makes the next set's first beat come there, so it is a restart.
    whole = PseModel()
    whole.run(setup + second)
    breaks = {"missing": lambda n, beats: beats[:n] + beats[n + 1:],
              "repeated": lambda n, beats: beats[:n] + beats[n - 1:n] + beats[n:],
              "restart": lambda n, beats: beats[:n]}
    for group in range(GROUPS):
        for kind, broken_at in breaks.items():
            if kind == "missing" and group == GROUPS - 1:
                continue
            print(f"{kind} beat where group {group} of the last index is due")
            model = PseModel()
            model.run(setup + broken_at(4 * (INDICES - 1) + group, second) + second)
            results.append(check("markers", model.markers, [list(range(group, GROUPS))]))
            results.append(check("sets closed in each partition", model.partition_sets, [2] * GROUPS))
            results.append(check("out_last of the broken and the next set",
                                 flagged(model.output, 2), [4095, 8191]))
            cut = model.closed_sets[0]
            results.append(check("broken set at depth 511, partitions 0 to 3",
                                 tuple(cut[4 * p][511] for p in range(GROUPS)),
                                 tuple([one] * group + [0] * (GROUPS - group))))
            results.append(check("next set whole", model.closed_sets[1] == whole.closed_sets[0], True))
            results.append(check("in_error", model.error, True))

    # Break a set of 16 angles where group 1 of its last beats is due
    # Partition 0 has all 16 angles of index 511 and closes on its own. The others miss angle 15.
    print("missing beat where group 1 of the last index is due, 16 angles")
    setup16 = setup[:-2] + [set_angles_beat(ANGLES), select_preset_beat(0)]
    set16 = [data_beat(g, a, s, sample) for s in range(INDICES) for a in range(ANGLES) for g in range(GROUPS)]
    whole16 = PseModel()
    whole16.run(setup16 + set16)
    model = PseModel()
    model.run(setup16 + breaks["missing"](4 * ANGLES * INDICES - 3, set16) + set16)
    results.append(check("markers", model.markers, [[1, 2, 3]]))
    results.append(check("sets closed in each partition", model.partition_sets, [2] * GROUPS))
    cut = model.closed_sets[0]
    results.append(check("broken set at depth 511, partitions 0 to 3",
                         tuple(cut[4 * p][511] for p in range(GROUPS)),
                         tuple([times(one, 16)] + [times(one, 15)] * 3)))
    results.append(check("next set whole", model.closed_sets[1] == whole16.closed_sets[0], True))
    results.append(check("in_error", model.error, True))

    # Start a set in mid-set
    print("set start in mid-set")
    model = PseModel()
    model.run(setup + first + second)
    results.append(check("sets", len(model.closed_sets), 2))
    results.append(check("markers", model.markers, [[0, 1, 2, 3]]))
    results.append(check("sets closed in each partition", model.partition_sets, [2] * GROUPS))
    results.append(check("out_first of the broken and the next set",
                         flagged(model.output, 1), [0, 4096]))
    results.append(check("broken set at indices 9 and 10",
                         (model.closed_sets[0][15][9], model.closed_sets[0][0][10]), (one, 0)))
    results.append(check("next set whole", model.closed_sets[1] == whole.closed_sets[0], True))
    results.append(check("in_error", model.error, True))

    # Reloads armed by writes
    print("reloads armed by writes")
    other = encode_entry(3 << 11, SLOPE_ONE)
    rejected = encode_entry(3 << 11, SLOPE_ONE - 1)
    short = [data_beat(g, 0, s, sample) for s in range(2) for g in range(GROUPS)]

    def run_after_setup(*middle):
        model = PseModel()
        model.run(setup + second)
        for beats in middle:
            model.run(beats)
        return model

    model = run_after_setup(first + [write_aperture_beat([5] * CHANNELS)] + second[40:], short)
    results.append(check("aperture write in mid-set: loads at the next set start", model.set_starts,
                         [(True, 0), (False, 0), (True, 0)]))
    results.append(check("old aperture in the set", model.closed_sets[1][7][0], one))
    results.append(check("new aperture from the next set", model.laws[7][0] >> ENTRY_BITS, 5))
    model = run_after_setup([write_preset_beat(7 << 4, [other])], short)
    results.append(check("entry of the selected preset in front: loads, held two cycles",
                         model.set_starts[-1], (True, 2)))
    results.append(check("rewritten entry from the next set", model.laws[7][0], other))
    model = run_after_setup([write_preset_beat(3 << 8, [other])], short)
    results.append(check("entry of another preset in front: held two cycles only", model.set_starts[-1], (False, 2)))
    model = run_after_setup([write_preset_beat(7 << 4, [rejected])], short)
    results.append(check("rejected entry of the selected preset: neither",
                         (model.set_starts[-1], model.laws[7][0], model.error), ((False, 0), unit, True)))
    model = run_after_setup([write_preset_beat(0, [other] * 3)], short)
    results.append(check("three entries of the selected preset in front: loads at once",
                         model.set_starts[-1], (True, 0)))
    model = run_after_setup([write_preset_beat(2047, [other] * 3)], short)
    results.append(check("three entries from 2047, the last two of the selected preset: loads, held two cycles",
                         model.set_starts[-1], (True, 2)))
    model = run_after_setup([write_preset_beat((7 << 4) - 1, [other, rejected])], short)
    results.append(check("entry of the selected preset, then a rejected one: loads, held one cycle",
                         model.set_starts[-1], (True, 1)))
    model = run_after_setup([select_preset_beat(0), write_preset_beat(7 << 4, [other])], short)
    results.append(check("entry behind a select: one load, at once", model.set_starts[-1], (True, 0)))
    model = run_after_setup([write_preset_beat(7 << 4, [other]), clear_error_beat()], short)
    results.append(check("entry of the selected preset, then a clear: loads, held one cycle",
                         model.set_starts[-1], (True, 1)))
    model = run_after_setup([write_preset_beat(3 << 8, [other]), clear_error_beat()], short)
    results.append(check("entry of another preset, then a clear: held one cycle only", model.set_starts[-1],
                         (False, 1)))
    model = run_after_setup([write_preset_beat(3 << 8, [other]), clear_error_beat(), clear_error_beat()], short)
    results.append(check("entry of another preset, then two clears: neither", model.set_starts[-1], (False, 0)))

    # Crossings into the selected preset, the wrap included
    for preset, address, reloads in ((2, 511, True), (2, 510, True), (2, 509, False), (0, 2047, True),
                                     (0, 2046, True)):
        model = PseModel()
        model.run([write_preset_beat(preset << 8, [unit]), set_angles_beat(1), select_preset_beat(preset)] + short)
        model.run([write_preset_beat(address, [other] * 3), clear_error_beat()] + second)
        results.append(check(f"three entries from {address} with preset {preset} selected",
                             (model.set_starts[-1][0], model.laws[0][0] == other), (reloads, reloads)))

    # Writes before the first select change nothing
    model = PseModel()
    model.run([write_preset_beat(0, [other] * 3), write_aperture_beat([2] * CHANNELS)] + short)
    results.append(check("data before the first select", (model.error, model.set_starts, model.output),
                         (True, [], [])))
    model.run([clear_error_beat(), set_angles_beat(1), select_preset_beat(0)] + short)
    results.append(check("first select loads what was written",
                         (model.set_starts, model.laws[0][0] >> ENTRY_BITS, model.laws[0][0] & ((1 << ENTRY_BITS) - 1)),
                         ([(True, 0)], 2, other)))

    # Waits of a loading set start
    results.append(check("load into idle partitions", load_wait(), 270))
    results.append(check("load held two cycles behind an entry", load_wait(hold=2), 272))
    results.append(check("load held one cycle behind an entry", load_wait(hold=1), 271))
    results.append(check("load after a drain of 6163 cycles", load_wait(drain=6163), 6424))

    failed = results.count(False)
    print(f"self-test: {len(results) - failed} passed, {failed} failed")
    return failed == 0


# Command line
def read_hex(path):
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                yield int(text, 16)


def main():
    parser = argparse.ArgumentParser(description="Pegmatite-PSE reference model")
    parser.add_argument("--self-test", action="store_true", help="check hand-worked numbers")
    parser.add_argument("--input", help="input beats, 36 hex digits a line")
    parser.add_argument("--output", help="output beats, 32 hex digits a line")
    arguments = parser.parse_args()

    if arguments.self_test:
        return 0 if self_test() else 1
    if not arguments.input:
        parser.error("give --self-test or --input")

    model = PseModel()
    model.run(read_hex(arguments.input))
    print(f"{len(model.closed_sets)} sets, {len(model.output)} output beats, "
          f"in_error {int(model.error)}")
    if arguments.output:
        with open(arguments.output, "w") as stream:
            for out, _, _ in model.output:
                stream.write(f"{out:032x}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
