#!/usr/bin/env python3
"""Freeport-BCID reference model"""

import argparse
import sys
from dataclasses import dataclass, field

LANES = 4
CHANNELS = 24
BINS = 32
BOUNDARIES = 31
COUNT_MAX = 0xFFFF
FIFO_DEPTH = 16
ENERGY_MAX = 1023

COEFFICIENT_BASE = 0x0000
BOUNDARY_BASE = 0x0020
LANE_BASE = 0x0100
LANE_STRIDE = 0x0100
PERIOD_ADDRESS = 0x1000
MINIMUM_ADDRESS = 0x1001
STATUS_ADDRESS = 0x1002
HISTOGRAM_BASE = 0x8000
HISTOGRAM_STRIDE = 0x0400

THRESHOLD_OFFSET = 0x00
SHIFT_OFFSET = 0x01
PARITY_COUNT_OFFSET = 0x02
CHANNEL_COUNT_OFFSET = 0x03
OVERFLOW_COUNT_OFFSET = 0x04
PEDESTAL_OFFSET = 0x20
PHASE_OFFSET = 0x40


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def parity_bit(sample):
    """Return the in_parity bit that makes the word odd."""
    return 0 if bin(sample & 0x3FF).count("1") % 2 else 1


def parity_ok(sample, parity):
    return (bin(sample & 0x3FF).count("1") + (parity & 1)) % 2 == 1


def unpack_coefficients(word):
    return [to_signed(word >> (6 * k), 6) for k in range(5)]


def pack_coefficients(coefficients):
    word = 0
    for k, value in enumerate(coefficients):
        assert -32 <= value <= 31, value
        word |= (value & 0x3F) << (6 * k)
    return word


def ratio_bin(a, b, boundaries):
    """Binary search of the ratio unit; boundaries[j] is B_j for j = 1..31."""
    if a == 0 and b == 0:
        a = b = 1
    result = 0
    for step in range(5):
        candidate = result + (16 >> step)
        if 256 * b >= boundaries[candidate] * (a + b):
            result = candidate
    return result


def filter_value(coefficients, samples, shift):
    """f = (c0 s[m] + ... + c4 s[m-4]) >>> shift, samples newest first."""
    total = sum(c * s for c, s in zip(coefficients, samples))
    assert -(1 << 19) <= total < (1 << 19)
    return total >> shift


@dataclass
class Result:
    channel: int
    crossing: int
    tag: int
    energy: int
    phase: int
    value: int = 0
    pileup: int = 0
    bin: int = -1
    peak: int = 0
    before: int = 0
    after: int = 0


@dataclass
class ChannelState:
    history: list = field(default_factory=lambda: [0, 0, 0, 0])
    previous: int = 0
    before_previous: int = 0
    filled: bool = False
    pileup: bool = False
    older_pileup: bool = False
    kept_sample: int = 0
    previous_phase: int = 0


class RegisterFile:
    def __init__(self):
        self.coefficients = [[0] * 5 for _ in range(BINS)]
        self.boundaries = [0] * (BOUNDARIES + 1)


class Lane:
    def __init__(self):
        self.threshold = 0
        self.shift = 0
        self.parity_errors = 0
        self.channel_errors = 0
        self.overflows = 0
        self.pedestal = [0] * CHANNELS
        self.phase = [0] * CHANNELS
        self.state = [ChannelState() for _ in range(CHANNELS)]
        self.histogram = [[0] * BINS for _ in range(CHANNELS)]
        self.pulses = []

    def visit(self, channel, sample, parity, crossing, registers):
        """Process one accepted sample; return its result or None when dropped."""
        if not parity_ok(sample, parity):
            self.parity_errors = min(self.parity_errors + 1, COUNT_MAX)
        if channel >= CHANNELS:
            self.channel_errors = min(self.channel_errors + 1, COUNT_MAX)
            return None

        state = self.state[channel]
        pedestal = self.pedestal[channel]
        phase = self.phase[channel]

        # Fill an empty history with the sample itself
        history = state.history if state.filled else [sample] * 4
        raw = [sample] + history
        subtracted = [r - pedestal for r in raw]
        value = filter_value(registers.coefficients[phase], subtracted, self.shift)
        if state.filled:
            previous, before_previous = state.previous, state.before_previous
            out_phase = state.previous_phase
        else:
            previous = before_previous = value
            out_phase = phase

        # Decide the peak on f[m-1]
        tag = previous > self.threshold and previous > before_previous and previous >= value
        energy = clamp(previous, 0, ENERGY_MAX) if tag else 0
        result = Result(channel, crossing, int(tag), energy, out_phase, value)

        # Place the pulse on the largest of s[m-4], s[m-3] and s[m-2]
        # The flags for P = m-3 and P = m-4 and the sample s[m-5] were made by the two visits
        # before, with the pedestal that those visits read.
        clamped = [clamp(s, 0, ENERGY_MAX) for s in subtracted]
        early, centre, late = clamped[4], clamped[3], clamped[2]
        if early > centre and early >= late:
            before, peak, after, pileup = state.kept_sample, early, centre, state.older_pileup
        elif late > centre:
            before, peak, after, pileup = centre, late, clamped[1], 8 * early > late
        else:
            before, peak, after, pileup = early, centre, late, state.pileup

        # Bin an accepted pulse
        if tag:
            result.peak, result.before, result.after = peak, before, after
            result.pileup = int(pileup)
            if not pileup:
                result.bin = ratio_bin(before, after, registers.boundaries)
                self.pulses.append((channel, result.bin))
                count = self.histogram[channel][result.bin]
                self.histogram[channel][result.bin] = min(count + 1, COUNT_MAX)

        # Write the channel state back
        state.older_pileup = state.pileup
        state.pileup = 8 * clamped[4] > clamped[2]
        state.kept_sample = clamped[4]
        state.history = raw[:4]
        state.before_previous = previous
        state.previous = value
        state.previous_phase = phase
        state.filled = True
        return result

    def read(self, offset):
        if offset == THRESHOLD_OFFSET:
            return self.threshold
        if offset == SHIFT_OFFSET:
            return self.shift
        if offset == PARITY_COUNT_OFFSET:
            return self.parity_errors
        if offset == CHANNEL_COUNT_OFFSET:
            return self.channel_errors
        if offset == OVERFLOW_COUNT_OFFSET:
            return self.overflows
        if PEDESTAL_OFFSET <= offset < PEDESTAL_OFFSET + CHANNELS:
            return self.pedestal[offset - PEDESTAL_OFFSET]
        if PHASE_OFFSET <= offset < PHASE_OFFSET + CHANNELS:
            return self.phase[offset - PHASE_OFFSET]
        return 0

    def write(self, offset, data):
        if offset == THRESHOLD_OFFSET:
            self.threshold = data & 0xFFFF
        elif offset == SHIFT_OFFSET:
            self.shift = data & 0xF
        elif offset == PARITY_COUNT_OFFSET:
            self.parity_errors = 0
        elif offset == CHANNEL_COUNT_OFFSET:
            self.channel_errors = 0
        elif offset == OVERFLOW_COUNT_OFFSET:
            self.overflows = 0
        elif PEDESTAL_OFFSET <= offset < PEDESTAL_OFFSET + CHANNELS:
            self.pedestal[offset - PEDESTAL_OFFSET] = data & 0x3FF
        elif PHASE_OFFSET <= offset < PHASE_OFFSET + CHANNELS:
            self.phase[offset - PHASE_OFFSET] = data & 0x1F


class Block:
    """The whole block at transaction level: one call per accepted sample or access."""

    def __init__(self, lanes=LANES):
        self.lane_count = lanes
        self.reset_core()

    def reset_core(self):
        self.registers = RegisterFile()
        self.lanes = [Lane() for _ in range(self.lane_count)]
        self.period = 0
        self.minimum = 0

    def sample(self, lane, channel, sample, parity, crossing):
        return self.lanes[lane].visit(channel, sample, parity, crossing, self.registers)

    def decode_lane(self, address):
        lane = (address - LANE_BASE) // LANE_STRIDE
        if address >= LANE_BASE and lane < self.lane_count:
            return lane, address & 0xFF
        return None

    def decode_histogram(self, address):
        if address < HISTOGRAM_BASE:
            return None
        lane = (address - HISTOGRAM_BASE) // HISTOGRAM_STRIDE
        channel = (address >> 5) & 0x1F
        if lane < self.lane_count and channel < CHANNELS:
            return lane, channel, address & 0x1F
        return None

    def read(self, address):
        if COEFFICIENT_BASE <= address < COEFFICIENT_BASE + BINS:
            return pack_coefficients(self.registers.coefficients[address - COEFFICIENT_BASE])
        if BOUNDARY_BASE <= address < BOUNDARY_BASE + BOUNDARIES:
            return self.registers.boundaries[address - BOUNDARY_BASE + 1]
        if address == PERIOD_ADDRESS:
            return self.period
        if address == MINIMUM_ADDRESS:
            return self.minimum
        if address == STATUS_ADDRESS:
            return 1
        lane_address = self.decode_lane(address)
        if lane_address:
            return self.lanes[lane_address[0]].read(lane_address[1])
        histogram_address = self.decode_histogram(address)
        if histogram_address:
            lane, channel, bin_number = histogram_address
            return self.lanes[lane].histogram[channel][bin_number]
        return 0

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if COEFFICIENT_BASE <= address < COEFFICIENT_BASE + BINS:
            self.registers.coefficients[address - COEFFICIENT_BASE] = unpack_coefficients(data)
        elif BOUNDARY_BASE <= address < BOUNDARY_BASE + BOUNDARIES:
            self.registers.boundaries[address - BOUNDARY_BASE + 1] = data & 0xFF
        elif address == PERIOD_ADDRESS:
            self.period = data & 0x1FFFFF
        elif address == MINIMUM_ADDRESS:
            self.minimum = data & 0xFFFF
        else:
            lane_address = self.decode_lane(address)
            if lane_address:
                self.lanes[lane_address[0]].write(lane_address[1], data)

    def scan(self):
        """One complete selection scan with no pulse arriving meanwhile."""
        for lane in self.lanes:
            for channel in range(CHANNELS):
                counts = lane.histogram[channel]
                largest = max(counts)
                if largest > 0 and largest >= self.minimum:
                    lane.phase[channel] = counts.index(largest)
                lane.histogram[channel] = [0] * BINS


def fifo_profile(arrivals):
    """FIFO occupancy in each cycle from the first arrival, for pulses arriving at the given
    cycles with nothing else on the histogram port. An entry leaves when its read-modify-write
    starts, and a read-modify-write holds the port for two cycles."""
    pending = sorted(arrivals)
    profile = []
    depth = 0
    port_free = 0
    index = 0
    cycle = pending[0] if pending else 0
    while index < len(pending) or depth:
        while index < len(pending) and pending[index] == cycle:
            depth += 1
            index += 1
        profile.append(depth)
        if depth and cycle >= port_free:
            depth -= 1
            port_free = cycle + 2
        cycle += 1
    return profile


def fifo_peak(arrivals):
    return max(fifo_profile(arrivals), default=0)


def period_bound(period_cycles, scan_cycles, cycles_per_pulse=52):
    """Largest count one bin can reach between two clears of its word."""
    return (period_cycles + scan_cycles) // cycles_per_pulse + 1


# Command line

def parse_list(text):
    return [int(item, 0) for item in text.split(",") if item]


def command_pulse(arguments):
    block = Block()
    coefficients = parse_list(arguments.coefficients)
    block.write(COEFFICIENT_BASE, pack_coefficients(coefficients))
    for j in range(1, BOUNDARIES + 1):
        block.write(BOUNDARY_BASE + j - 1, arguments.boundary_step * j)
    block.write(LANE_BASE + THRESHOLD_OFFSET, arguments.threshold)
    block.write(LANE_BASE + SHIFT_OFFSET, arguments.shift)
    block.write(LANE_BASE + PEDESTAL_OFFSET, arguments.pedestal)
    print("visit  raw      f  tag  energy  phase  pileup  bin")
    for visit, raw in enumerate(parse_list(arguments.samples)):
        result = block.sample(0, 0, raw, parity_bit(raw), 0)
        bin_text = str(result.bin) if result.bin >= 0 else "-"
        print(f"{visit:5d} {raw:4d} {result.value:6d} {result.tag:4d} {result.energy:7d}"
              f" {result.phase:6d} {result.pileup:7d} {bin_text:>4}")
    print("histogram:", {b: c for b, c in enumerate(block.lanes[0].histogram[0]) if c})


def command_bin(arguments):
    boundaries = [0] + [arguments.boundary_step * j for j in range(1, BOUNDARIES + 1)]
    print(ratio_bin(arguments.a, arguments.b, boundaries))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Freeport-BCID reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    pulse = commands.add_parser("pulse", help="run one channel of lane 0 through the model")
    pulse.add_argument("--samples", required=True, help="raw samples, comma separated")
    pulse.add_argument("--coefficients", default="0,0,1,0,0", help="c0..c4, c0 on the newest sample")
    pulse.add_argument("--shift", type=int, default=0)
    pulse.add_argument("--pedestal", type=int, default=0)
    pulse.add_argument("--threshold", type=int, default=0)
    pulse.add_argument("--boundary-step", type=int, default=8, help="B_j = step * j")
    pulse.set_defaults(handler=command_pulse)

    search = commands.add_parser("bin", help="bin of one pulse from its neighbours a and b")
    search.add_argument("a", type=int)
    search.add_argument("b", type=int)
    search.add_argument("--boundary-step", type=int, default=8)
    search.set_defaults(handler=command_bin)

    arguments = parser.parse_args(argv)
    arguments.handler(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
