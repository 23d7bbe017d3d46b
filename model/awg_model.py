#!/usr/bin/env python3
"""Jinghu-AWG reference model."""

from __future__ import annotations

import argparse
import random
import sys
from dataclasses import dataclass, field

# Lane geometry
CHANNELS = 16
SAMPLES = 1024
SETS = 8
COEFFICIENT_WORDS = 8

# Partition timing in clock edges
ISSUE_AFTER_FIRE = 1
ISSUE_TO_OUTPUT = 23
FIRE_TO_OUTPUT = ISSUE_AFTER_FIRE + ISSUE_TO_OUTPUT

# Top timing in clock edges, counted from the edge that samples the trigger
TRIGGER_TO_FIRE = 1
TRIGGER_TO_PARTITION = 4
PARTITION_TO_PINS = 1
TRIGGER_TO_PINS = TRIGGER_TO_PARTITION + FIRE_TO_OUTPUT + PARTITION_TO_PINS

# Revisions
ROUND_BIT = {"A0": 0, "A1": 1}

COEFFICIENT_FLAG = 1 << 13


class ModelError(Exception):
    pass


def sat16(value: int) -> int:
    return max(-32768, min(32767, value))


def to_signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value: int, bits: int) -> int:
    return value & ((1 << bits) - 1)


# Interpolator

def interpolate_unsaturated(a: int, b: int, c: int, d: int, fraction: int) -> int:
    c3 = -a + 3 * b - 3 * c + d
    c2 = 3 * a - 6 * b + 3 * c
    c1 = -2 * a - 3 * b + 6 * c - d
    t2 = c2 + ((c3 * fraction) >> 12)
    t1 = c1 + ((t2 * fraction) >> 12)
    t0 = 6 * b + ((t1 * fraction) >> 12)
    return (t0 * 174763 + (1 << 19)) >> 20


def interpolate(a: int, b: int, c: int, d: int, fraction: int) -> int:
    return sat16(interpolate_unsaturated(a, b, c, d, fraction))


# Predistorter

def basis(u: int) -> tuple[int, int, int]:
    square = (u * u) >> 15
    cube = (square * u) >> 15
    return u, square, cube


def predistort_sum(kernels, history, depth: int = 3, round_bit: int = 0) -> int:
    """Tree sum S for kernels[o-1][l] and history [u_n, u_n-1, u_n-2]."""
    if depth not in (2, 3):
        raise ModelError(f"PD_MEMORY_DEPTH {depth} is outside 2..3")
    total = round_bit << 15
    for lag in range(depth):
        terms = basis(history[lag])
        for order in range(3):
            total += kernels[order][lag] * terms[order]
    return total


def predistort(kernels, history, depth: int = 3, round_bit: int = 0) -> int:
    return sat16(predistort_sum(kernels, history, depth, round_bit) >> 16)


# Coefficient word

@dataclass
class CoefficientWord:
    kernels: list = field(default_factory=lambda: [[0] * 3 for _ in range(3)])
    fraction: int = 0
    delay: int = 0
    reserved: int = 0

    @staticmethod
    def identity(fraction: int = 0, delay: int = 0) -> "CoefficientWord":
        word = CoefficientWord(fraction=fraction, delay=delay)
        word.kernels[0][0] = 65536
        return word

    def pack(self) -> int:
        value = 0
        for order in range(3):
            for lag in range(3):
                j = 3 * order + lag
                value |= to_unsigned(self.kernels[order][lag], 18) << (18 * j)
        value |= to_unsigned(self.fraction, 12) << 162
        value |= to_unsigned(self.delay, 11) << 174
        value |= to_unsigned(self.reserved, 71) << 185
        return value

    @staticmethod
    def unpack(value: int) -> "CoefficientWord":
        word = CoefficientWord()
        for order in range(3):
            for lag in range(3):
                j = 3 * order + lag
                word.kernels[order][lag] = to_signed(value >> (18 * j), 18)
        word.fraction = (value >> 162) & 0xFFF
        word.delay = (value >> 174) & 0x7FF
        word.reserved = (value >> 185) & ((1 << 71) - 1)
        return word

    def words32(self) -> list[int]:
        value = self.pack()
        return [(value >> (32 * j)) & 0xFFFFFFFF for j in range(COEFFICIENT_WORDS)]


# Partition load addresses

def sample_load_address(channel: int, index: int) -> int:
    return (channel << 9) | (index >> 1)


def coefficient_load_address(fire_set: int, channel: int, j: int) -> int:
    return COEFFICIENT_FLAG | (fire_set << 7) | (channel << 3) | j


def decode_load_address(address: int):
    if address & COEFFICIENT_FLAG:
        if address & 0x1C00:
            raise ModelError(f"coefficient load address {address:#x} has bits 12:10 set")
        return "coefficient", (address >> 7) & 7, (address >> 3) & 15, address & 7
    return "sample", (address >> 9) & 15, (address & 0x1FF) << 1, None


# SRAM locations

def sample_location(channel: int, index: int) -> tuple[int, int, int]:
    """SRAM, 128-bit word and 16-bit lane of sample index of channel."""
    return channel >> 1, ((channel & 1) << 7) | (index >> 3), index & 7


def tap_location(channel: int, round_index: int, delay: int):
    """SRAM location of the newest tap m = n - D, None in the zero region."""
    m = round_index - delay
    if m < 0 or m >= SAMPLES:
        return None
    return sample_location(channel, m)


def coefficient_location(fire_set: int, channel: int) -> tuple[int, int]:
    """Bank and SRAM address of the coefficient word."""
    return channel & 1, (fire_set << 3) | (channel >> 1)


# Host byte addresses

REGISTER_BASE = 0x80000
REGISTERS = {
    "ID": 0x00, "STATUS": 0x04, "FIRE_LAST": 0x08, "FIRE_COUNT": 0x0C,
    "CHANNEL_ENABLE0": 0x10, "CHANNEL_ENABLE1": 0x14,
    "CHANNEL_ENABLE2": 0x18, "CHANNEL_ENABLE3": 0x1C,
}
ID_VALUE = 0x4A484157
FIRE_LAST_RESET = 0x3FF


def host_sample_address(partition: int, channel: int, index: int) -> int:
    return (partition << 16) | (channel << 11) | ((index >> 1) << 2)


def host_coefficient_address(partition: int, fire_set: int, channel: int, j: int) -> int:
    return (partition << 16) | 0x8000 | (fire_set << 9) | (channel << 5) | (j << 2)


def host_to_load_address(byte_address: int):
    """Partition and load_addr of a memory window address, None when unmapped."""
    if byte_address >= 0x80000:
        return None
    partition = (byte_address >> 16) & 7
    offset = byte_address & 0xFFFF
    if offset < 0x8000:
        return partition, (offset >> 2) & 0x1FFF
    if offset < 0x9000:
        return partition, COEFFICIENT_FLAG | ((offset >> 2) & 0x3FF)
    return None


def merge_strobe(old: int, new: int, strobe: int) -> int:
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return (old & ~mask) | (new & mask)


# Partition memory

class PartitionMemory:
    """Sample and coefficient contents of one partition, byte-tracked for unwritten data."""

    def __init__(self):
        self.words: dict[int, int] = {}
        self.valid: dict[int, int] = {}

    def write(self, address: int, data: int, strobe: int = 0xF):
        decode_load_address(address)
        old = self.words.get(address, 0)
        self.words[address] = merge_strobe(old, data, strobe)
        self.valid[address] = self.valid.get(address, 0) | (strobe & 0xF)

    def read(self, address: int) -> int:
        if self.valid.get(address, 0) != 0xF:
            raise ModelError(f"read of load address {address:#06x} that was not fully written")
        return self.words[address]

    def is_written(self, address: int) -> bool:
        return self.valid.get(address, 0) == 0xF

    def sample(self, channel: int, index: int) -> int:
        if index < 0 or index >= SAMPLES:
            return 0
        address = sample_load_address(channel, index)
        lanes = 0x3 if index % 2 == 0 else 0xC
        if self.valid.get(address, 0) & lanes != lanes:
            raise ModelError(f"lane reads channel {channel} sample {index}, never written")
        return to_signed(self.words[address] >> (16 * (index & 1)), 16)

    def write_samples(self, channel: int, first: int, values) -> list[tuple[int, int]]:
        """Store values from an even index on, return the (address, data) writes."""
        if first % 2:
            raise ModelError("sample writes start at an even index")
        writes = []
        padded = list(values) + [0] * (len(values) % 2)
        for pair in range(0, len(padded), 2):
            data = to_unsigned(padded[pair], 16) | (to_unsigned(padded[pair + 1], 16) << 16)
            address = sample_load_address(channel, first + pair)
            self.write(address, data)
            writes.append((address, data))
        return writes

    def coefficient(self, fire_set: int, channel: int) -> CoefficientWord:
        value = 0
        for j in range(COEFFICIENT_WORDS):
            address = coefficient_load_address(fire_set, channel, j)
            if j < 6 and not self.is_written(address):
                raise ModelError(f"lane reads coefficient set {fire_set} channel {channel} "
                                 f"word {j}, never written")
            value |= self.words.get(address, 0) << (32 * j)
        return CoefficientWord.unpack(value)

    def write_coefficient(self, fire_set: int, channel: int, word: CoefficientWord):
        writes = []
        for j, data in enumerate(word.words32()):
            address = coefficient_load_address(fire_set, channel, j)
            self.write(address, data)
            writes.append((address, data))
        return writes


# Lane

def channel_outputs(memory: PartitionMemory, fire_set: int, channel: int, fire_last: int,
                    depth: int = 3, round_bit: int = 0, with_sums: bool = False):
    """Predistorter outputs of one channel for rounds 0..fire_last, before the enable."""
    word = memory.coefficient(fire_set, channel)
    history = [0, 0, 0]
    outputs = []
    for n in range(fire_last + 1):
        m = n - word.delay
        taps = [memory.sample(channel, m - k) for k in range(4)]
        u = interpolate(*taps, word.fraction)
        history = [u, history[0], history[1]]
        total = predistort_sum(word.kernels, history, depth, round_bit)
        out = sat16(total >> 16)
        outputs.append((out, total, u) if with_sums else out)
    return outputs


def firing_samples(memory: PartitionMemory, fire_set: int, fire_last: int, enables: int = 0xFFFF,
                   depth: int = 3, round_bit: int = 0) -> list[int]:
    """Samples of a whole firing in issue order (round-major, slot = channel)."""
    per_channel = [channel_outputs(memory, fire_set, channel, fire_last, depth, round_bit)
                   if enables >> channel & 1 else [0] * (fire_last + 1)
                   for channel in range(CHANNELS)]
    return [per_channel[channel][n] for n in range(fire_last + 1) for channel in range(CHANNELS)]


# Partition stream

@dataclass
class Firing:
    edge: int                      # edge at which the partition input register captures fire_start
    samples: list                  # data in issue order, len 16*(fire_last+1)
    care: int = 0xFFFF             # channels whose data is compared


@dataclass
class Reset:
    edge: int                      # first edge that samples rst_n low at the partition pin
    length: int                    # consecutive low samples

    def register_edges(self) -> range:
        return range(self.edge + 1, self.edge + self.length + 1)


@dataclass(frozen=True)
class StreamSample:
    edge: int                      # edge at which the partition output register captures it
    valid: int
    frame: int
    tag: int
    data: int
    care: int


def partition_stream(firings: list[Firing], resets: list[Reset] = ()) -> list[StreamSample]:
    """Non-idle outputs of the partition, edge by edge; every other edge is all zeros."""
    reset_edges = sorted(edge for reset in resets for edge in reset.register_edges())

    def in_reset(edge):
        return any(reset.edge + 1 <= edge <= reset.edge + reset.length for reset in resets)

    def first_reset_from(edge):
        return next((r for r in reset_edges if r >= edge), None)

    accepted = sorted((f for f in firings if not in_reset(f.edge)), key=lambda f: f.edge)
    stream = []
    for position, firing in enumerate(accepted):
        stop = firing.edge + len(firing.samples)
        if position + 1 < len(accepted):
            stop = min(stop, accepted[position + 1].edge)
        cut = first_reset_from(firing.edge + 1)
        if cut is not None:
            stop = min(stop, cut - 1)
        for issue in range(firing.edge + ISSUE_AFTER_FIRE, stop + 1):
            out_edge = issue + ISSUE_TO_OUTPUT
            lost = first_reset_from(issue)
            if lost is not None and lost <= out_edge:
                continue
            k = issue - firing.edge - ISSUE_AFTER_FIRE
            tag = k % CHANNELS
            stream.append(StreamSample(out_edge, 1, int(tag == 0), tag,
                                       firing.samples[k], firing.care >> tag & 1))
    stream.sort(key=lambda s: s.edge)
    for before, after in zip(stream, stream[1:]):
        if before.edge == after.edge:
            raise ModelError(f"two samples leave at edge {after.edge}")
    return stream


# Top timing

def first_sample_edge(trigger_edge: int) -> int:
    return trigger_edge + TRIGGER_TO_PINS


def first_frame_end_edge(trigger_edge: int) -> int:
    return first_sample_edge(trigger_edge) + CHANNELS - 1


def busy_clear_edge(trigger_edge: int, fire_last: int) -> int:
    return first_frame_end_edge(trigger_edge) + 1 + CHANNELS * fire_last


@dataclass
class Trigger:
    edge: int                      # edge that samples trig_strobe high at the pin
    fire_set: int
    fire_last: int                 # FIRE_LAST before the decision edge


def accept_triggers(triggers: list[Trigger], revision: str = "A0", resets: list[Reset] = ()) -> list[Trigger]:
    """Triggers that issue a fire command.

    A0 accepts every trigger. In A1 the trigger register takes a trigger only when busy and the
    register itself were both low after the edge before, so a trigger at T+1 to T+45+16L of an
    accepted one at T is ignored and T+46+16L is the first that fires again. In both revisions a
    trigger whose decision edge falls in a reset (given as for the sequencer, rst_n at the pin)
    is ignored, and the reset clears busy but not the trigger register.
    """
    def in_reset(edge):
        return any(edge in reset.register_edges() for reset in resets)

    accepted = []
    taken = None                   # last edge at which the trigger register took a trigger
    for trigger in sorted(triggers, key=lambda t: t.edge):
        if revision == "A1":
            if taken == trigger.edge - 1 or busy_after_edge(accepted, trigger.edge - 1, resets):
                continue
        taken = trigger.edge
        if in_reset(trigger.edge + TRIGGER_TO_FIRE):
            continue
        accepted.append(trigger)
    return accepted


def busy_after_edge(accepted: list[Trigger], edge: int, resets: list[Reset] = ()) -> int:
    """STATUS.playing after the given edge."""
    current = None
    for trigger in accepted:
        if trigger.edge + TRIGGER_TO_FIRE <= edge:
            current = trigger
    if current is None:
        return 0
    decision = current.edge + TRIGGER_TO_FIRE
    if any(decision <= reset_edge <= edge for reset in resets for reset_edge in reset.register_edges()):
        return 0
    return int(edge < busy_clear_edge(current.edge, current.fire_last))


def top_stream(trigger_firings: list[tuple[Trigger, list]], care: int = 0xFFFF) -> list[StreamSample]:
    """Samples of one tx stream for accepted triggers given as (trigger, samples)."""
    firings = [Firing(trigger.edge + TRIGGER_TO_PARTITION, samples, care)
               for trigger, samples in trigger_firings]
    return [StreamSample(s.edge + PARTITION_TO_PINS, s.valid, s.frame, s.tag, s.data, s.care)
            for s in partition_stream(firings)]


# Self-check

class SelfCheck:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name: str, got, expected):
        if got == expected:
            self.passed += 1
            print(f"  pass  {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name}: got {got}, expected {expected}")


def dr1_memory(kernel_first: int, kernel_second: int, samples: list[int]) -> PartitionMemory:
    memory = PartitionMemory()
    for channel in range(CHANNELS):
        word = CoefficientWord()
        word.kernels[0][0] = kernel_first
        word.kernels[0][1] = kernel_second
        memory.write_coefficient(0, channel, word)
        memory.write_samples(channel, 0, samples)
    return memory


def self_check() -> int:
    check = SelfCheck()

    print("interpolator")
    check.expect("DR-7 unsaturated", interpolate_unsaturated(-32768, 32767, 32767, -32768, 2048), 40959)
    check.expect("DR-7 saturated", interpolate(-32768, 32767, 32767, -32768, 2048), 32767)
    check.expect("DR-7 negative", interpolate(32767, -32768, -32768, 32767, 2048), -32768)
    generator = random.Random(1)
    exact = all(interpolate(*taps, 0) == taps[1]
                for taps in ([generator.randint(-32768, 32767) for _ in range(4)] for _ in range(2000)))
    exact &= all(interpolate(0, b, 0, 0, 0) == b for b in (-32768, -1, 0, 1, 32767))
    check.expect("F = 0 gives b", exact, True)
    ramp = [interpolate(64 * 10, 64 * 9, 64 * 8, 64 * 7, f) for f in (0, 1024, 2048, 3072)]
    check.expect("ramp delayed by mu", ramp, [576, 560, 544, 528])

    print("predistorter rounding")
    for label, total, a0, a1 in (("+0.5", 32768, 0, 1), ("-0.5", -32768, -1, 0),
                                 ("32767.5", 32767 * 65536 + 32768, 32767, 32767),
                                 ("-32768.5", -32768 * 65536 - 32768, -32768, -32768)):
        check.expect(f"DR-1 {label} round_bit 0", sat16(total >> 16), a0)
        check.expect(f"DR-1 {label} round_bit 1", sat16((total + 32768) >> 16), a1)

    cases = ((32768, 0, [0, 1, 0, 0], "+0.5", 0, 1), (-32768, 0, [0, 1, 0, 0], "-0.5", -1, 0),
             (65536, 32768, [1, 32767, 0, 0], "32767.5", 32767, 32767),
             (65536, -32768, [1, -32768, 0, 0], "-32768.5", -32768, -32768))
    for first, second, samples, label, a0, a1 in cases:
        memory = dr1_memory(first, second, samples)
        rows = channel_outputs(memory, 0, 0, 2, 3, 0, with_sums=True)
        check.expect(f"DR-1 {label} lane tree sum", rows[2][1] % 65536, 32768)
        check.expect(f"DR-1 {label} lane A0", rows[2][0], a0)
        check.expect(f"DR-1 {label} lane A1", channel_outputs(memory, 0, 0, 2, 3, 1)[2], a1)

    print("basis and depth")
    check.expect("basis -32768", basis(-32768), (-32768, 32768, -32768))
    check.expect("basis 32767", basis(32767), (32767, 32766, 32765))
    kernels = [[1000, 2000, 3000], [4000, 5000, 6000], [7000, 8000, 9000]]
    check.expect("depth 2 ignores lag 2",
                 predistort_sum(kernels, [100, 200, 30000], 2), predistort_sum(kernels, [100, 200, 0], 2))

    print("coefficient word")
    word = CoefficientWord([[-131072, 131071, 1], [-1, 2, 3], [4, 5, 6]], 0xABC, 0x5A5, (1 << 71) - 3)
    check.expect("pack and unpack", CoefficientWord.unpack(word.pack()), word)
    check.expect("fraction field", (word.pack() >> 162) & 0xFFF, 0xABC)
    check.expect("delay field", (word.pack() >> 174) & 0x7FF, 0x5A5)

    print("addresses")
    check.expect("sample SRAM location", sample_location(5, 1000), (2, 128 + 125, 0))
    check.expect("coefficient location", coefficient_location(6, 11), (1, 53))
    check.expect("tap zero region", [tap_location(3, n, 5) for n in (4, 5, 1028, 1029, 4095)],
                 [None, (1, 128, 0), (1, 255, 7), None, None])
    check.expect("host sample address", host_to_load_address(host_sample_address(3, 9, 517)),
                 (3, sample_load_address(9, 517)))
    check.expect("host coefficient address",
                 host_to_load_address(host_coefficient_address(7, 5, 14, 6)),
                 (7, coefficient_load_address(5, 14, 6)))
    check.expect("unmapped offset", host_to_load_address(0x19000), None)

    print("lane with identity kernel")
    memory = PartitionMemory()
    waveform = [generator.randint(-32768, 32767) for _ in range(32)]
    for channel in range(CHANNELS):
        memory.write_coefficient(2, channel, CoefficientWord.identity(0, channel))
        memory.write_samples(channel, 0, waveform)
    samples = firing_samples(memory, 2, 30, 0xFFFF)
    expected = [(waveform[n - c - 1] if 0 <= n - c - 1 < len(waveform) else 0)
                for n in range(31) for c in range(CHANNELS)]
    check.expect("F = 0 output is x[n-D-1]", samples, expected)
    disabled = firing_samples(memory, 2, 30, 0xFFFF & ~(1 << 3))
    check.expect("disabled channel sends zeros", {disabled[16 * n + 3] for n in range(31)}, {0})

    print("partition stream")
    stream = partition_stream([Firing(10, list(range(32)))])
    check.expect("slot 0 leaves 24 edges after fire", (stream[0].edge, stream[0].frame), (34, 1))
    check.expect("last sample", (stream[-1].edge, stream[-1].tag), (65, 15))
    for phase in range(CHANNELS):
        restart = 4 + 96 + phase
        stream = partition_stream([Firing(4, [1] * 16 * 10), Firing(restart, [2] * 16 * 2)])
        old = [s for s in stream if s.data == 1 and s.edge >= 124]
        new = [s for s in stream if s.data == 2]
        ok = ([s.tag for s in old] == list(range(phase))
              and new[0].edge == restart + FIRE_TO_OUTPUT and new[0].frame == 1
              and (not old or old[-1].edge + 1 == new[0].edge))
        check.expect(f"restart phase {phase}", ok, True)
    stream = partition_stream([Firing(4, [1] * 64)], [Reset(30, 8)])
    check.expect("reset cuts the stream", max(s.edge for s in stream), 30)
    stream = partition_stream([Firing(4, [1] * 64), Firing(45, [2] * 16), Firing(49, [3] * 16)],
                              [Reset(40, 8)])
    check.expect("fire during reset ignored", {s.data for s in stream}, {1, 3})
    check.expect("fire after reset", min(s.edge for s in stream if s.data == 3), 49 + FIRE_TO_OUTPUT)

    print("top timing")
    check.expect("first sample on pins", first_sample_edge(0), 29)
    check.expect("end of first frame", first_frame_end_edge(0), 44)
    check.expect("busy clear", busy_clear_edge(0, 3), 93)
    tx = top_stream([(Trigger(0, 0, 0), list(range(16)))])
    check.expect("tx edges", (tx[0].edge, tx[-1].edge), (29, 44))
    triggers = [Trigger(t, 0, 1) for t in (0, 1, 2, 27, 61, 62)]
    check.expect("A0 accepts every trigger", [t.edge for t in accept_triggers(triggers, "A0")],
                 [0, 1, 2, 27, 61, 62])
    check.expect("A1 ignores while busy", [t.edge for t in accept_triggers(triggers, "A1")], [0, 62])
    accepted = accept_triggers(triggers, "A1")
    check.expect("busy window", [busy_after_edge(accepted, e) for e in (0, 1, 60, 61, 62, 63)],
                 [0, 1, 1, 0, 0, 1])

    print("A1 trigger boundary")
    for last in (0, 1, 3, 4095):
        clear = busy_clear_edge(0, last)
        offsets = list(range(1, clear + 3))
        ignored = [k for k in offsets
                   if len(accept_triggers([Trigger(0, 0, last), Trigger(k, 1, last)], "A1")) == 1]
        check.expect(f"L = {last}: T+1 to T+{clear} ignored, T+{clear + 1} accepted", ignored,
                     list(range(1, clear + 1)))
    held = [Trigger(t, 0, 1) for t in range(200)]
    check.expect("A0 restarts on a held strobe", len(accept_triggers(held, "A0")), 200)
    check.expect("A1 fires every 16L + 46 edges on a held strobe",
                 [t.edge for t in accept_triggers(held, "A1")], [0, 62, 124, 186])
    check.expect("A1 ignores T+1 and T+2", [t.edge for t in accept_triggers(
                 [Trigger(t, 0, 0) for t in (5, 6, 7)], "A1")], [5])

    print("triggers around a core reset")
    reset = [Reset(100, 8)]                # A = 100, R = 108, sequencer in reset at 101 to 108
    for revision in ("A0", "A1"):
        check.expect(f"{revision} accepts a trigger at R", [t.edge for t in accept_triggers(
                     [Trigger(108, 0, 0)], revision, reset)], [108])
        check.expect(f"{revision} ignores a trigger at R-1", accept_triggers(
                     [Trigger(107, 0, 0)], revision, reset), [])
    pair = [Trigger(107, 0, 0), Trigger(108, 0, 0), Trigger(109, 0, 0)]
    check.expect("A0 accepts R and R+1 after R-1", [t.edge for t in accept_triggers(pair, "A0", reset)],
                 [108, 109])
    check.expect("A1 ignores R after R-1 and accepts R+1",
                 [t.edge for t in accept_triggers(pair, "A1", reset)], [109])
    held = [Trigger(t, 0, 3) for t in range(95, 113)]
    check.expect("A1 takes every second edge of a strobe held in reset",
                 [t.edge for t in accept_triggers(held, "A1", reset)], [95, 108])
    accepted = accept_triggers(held, "A1", reset)
    check.expect("reset clears busy", [busy_after_edge(accepted, e, reset) for e in (96, 100, 101, 108, 109)],
                 [1, 1, 0, 0, 1])
    check.expect("A1 ignores a trigger in reset once busy is cleared", [t.edge for t in accept_triggers(
                 [Trigger(90, 0, 3), Trigger(102, 0, 0)], "A1", reset)], [90])
    check.expect("A1 accepts the first trigger after the reset", [t.edge for t in accept_triggers(
                 [Trigger(90, 0, 3), Trigger(110, 0, 0)], "A1", reset)], [90, 110])

    print(f"self-check: {check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Jinghu-AWG reference model")
    parser.add_argument("--self-check", action="store_true", help="run the known cases (default)")
    parser.parse_args(argv)
    return self_check()


if __name__ == "__main__":
    sys.exit(main())
