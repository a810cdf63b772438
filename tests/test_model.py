"""Freeport-BCID reference model tests"""

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from bcid_model import (  # noqa: E402
    BOUNDARY_BASE, CHANNELS, COEFFICIENT_BASE, COUNT_MAX, FIFO_DEPTH, HISTOGRAM_BASE, HISTOGRAM_STRIDE,
    LANE_BASE, LANE_STRIDE, LANES, MINIMUM_ADDRESS, PERIOD_ADDRESS, STATUS_ADDRESS, Block, fifo_peak,
    pack_coefficients, parity_bit, parity_ok, period_bound, ratio_bin, unpack_coefficients)
from gen_cases import LOCK_PEAK, LOCK_PULSES, lock_bin, lock_coefficients, lock_streams, program_lock  # noqa: E402

THRESHOLD = LANE_BASE + 0x00
SHIFT = LANE_BASE + 0x01
PARITY_COUNT = LANE_BASE + 0x02
CHANNEL_COUNT = LANE_BASE + 0x03
PEDESTAL = LANE_BASE + 0x20
PHASE = LANE_BASE + 0x40
UNIFORM = [0] + [8 * j for j in range(1, 32)]


def configured(coefficients=(0, 0, 1, 0, 0), shift=0, threshold=0, pedestal=0, boundary_step=8, phase=0):
    block = Block()
    block.write(COEFFICIENT_BASE + phase, pack_coefficients(coefficients))
    for j in range(1, 32):
        block.write(BOUNDARY_BASE + j - 1, boundary_step * j)
    block.write(THRESHOLD, threshold)
    block.write(SHIFT, shift)
    block.write(PEDESTAL, pedestal)
    block.write(PHASE, phase)
    return block


def run(block, samples, channel=0, lane=0):
    return [block.sample(lane, channel, raw, parity_bit(raw), 0) for raw in samples]


# Design review cases S1 to S5

def test_large_pulse_tags_true_peak():
    """Coefficients 8, 20, 31, 20, 8 and shift 4 on 200, 700, 1000, 600, 200."""
    block = configured((8, 20, 31, 20, 8), shift=4, threshold=100, pedestal=20)
    results = run(block, [20 + s for s in (0, 0, 0, 200, 700, 1000, 600, 200, 0, 0, 0)])

    # 28200 >> 4, 50500 >> 4, 60200 >> 4 and 48200 >> 4, summed by hand
    assert [r.value for r in results[5:9]] == [1762, 3156, 3762, 3012]
    tagged = [index for index, r in enumerate(results) if r.tag]
    assert tagged == [8]
    assert results[8].energy == 1023

    # Saturated to 12 bits, 3156, 3762 and 3012 would all read 2047 and the tag would come one visit early
    saturated = [min(r.value, 2047) for r in results]
    assert saturated[6] > saturated[5] and saturated[6] >= saturated[7]


def test_histogram_read_is_its_own_access():
    """A read leaves the count, and a write after it is made as a write."""
    block = configured((0, 0, 1, 0, 0), threshold=10)
    run(block, [0, 0, 0, 0, 0, 100, 0, 0, 0])
    address = HISTOGRAM_BASE + 16
    assert block.read(address) == 1
    assert block.read(address) == 1
    block.write(MINIMUM_ADDRESS, 0x4321)
    assert block.read(MINIMUM_ADDRESS) == 0x4321
    assert block.read(address) == 1


def test_flat_input_never_tags():
    """Constant input at a pedestal of 50 with negative outer taps."""
    block = configured((-4, 10, 31, 10, -4), threshold=0, pedestal=50)
    assert not any(r.tag for r in run(block, [50] * 12))

    # With no fill, the zeroed history gives -47P, -37P, -6P, 4P, 0 and a false tag of 4P = 200
    unfilled = configured((-4, 10, 31, 10, -4), threshold=0, pedestal=50)
    unfilled.lanes[0].state[0].filled = True
    results = run(unfilled, [50] * 6)
    assert [r.value for r in results[:5]] == [-2350, -1850, -300, 200, 0]
    assert results[4].tag and results[4].energy == 200


def test_zero_neighbours_search_as_equal():
    """A lone sample has a = b = 0, which the search takes as a = b = 1."""
    # Step 1 compares 256 with 128 * 2 and passes, steps 2 to 5 (B24, B20, B18, B17) fail
    assert ratio_bin(0, 0, UNIFORM) == 16
    assert ratio_bin(1, 1, UNIFORM) == 16

    # Taken literally, 0 >= 0 would pass every step and give bin 31
    literal = 0
    for step in range(5):
        literal += 16 >> step
    assert literal == 31

    block = configured((0, 0, 1, 0, 0), threshold=10)
    results = run(block, [0, 0, 0, 0, 0, 400, 0, 0, 0, 0])
    assert [r.bin for r in results if r.tag] == [16]


def test_phase_after_change_is_index_of_previous_value():
    block = configured((0, 0, 1, 0, 0), phase=3)
    block.write(COEFFICIENT_BASE + 7, pack_coefficients((0, 0, 2, 0, 0)))
    before = run(block, [100, 100, 100])
    block.write(PHASE, 7)
    after = run(block, [100, 100, 100])
    assert [r.phase for r in before + after] == [3, 3, 3, 3, 7, 7]

    # f[m-1] of the first result after the change came from set 3, f[m] from set 7
    assert after[0].value == 200
    assert before[-1].value == 100


# Design review cases R1 to R8 and the register map

def test_channel_order_does_not_matter():
    samples = {0: [0, 0, 0, 50, 300, 500, 200, 50, 0, 0, 0], 1: [0, 0, 30, 600, 400, 100, 0, 0, 0, 0, 0]}
    orders = ([0, 1] * 11, [0] * 11 + [1] * 11, [1, 1, 0, 0] * 5 + [0, 1])
    outcomes = []
    for order in orders:
        block = configured((3, 10, 20, 10, 3), shift=2, threshold=5)
        positions = {0: 0, 1: 0}
        per_channel = {0: [], 1: []}
        for channel in order:
            raw = samples[channel][positions[channel]]
            positions[channel] += 1
            result = block.sample(0, channel, raw, parity_bit(raw), 0)
            per_channel[channel].append((result.tag, result.energy, result.phase, result.bin))
        outcomes.append(per_channel)
    assert outcomes[0] == outcomes[1] == outcomes[2]


def test_isolated_pulse_uses_centre_sample():
    block = configured((0, 0, 1, 0, 0), threshold=10)
    results = run(block, [0, 0, 0, 0, 0, 100, 300, 100, 0, 0, 0])
    tagged = [r for r in results if r.tag]
    assert len(tagged) == 1
    assert tagged[0].energy == 300 and not tagged[0].pileup
    assert tagged[0].bin == 16


@pytest.mark.parametrize("earlier, peak, rejected", [(10, 80, False), (10, 79, True), (0, 5, False)])
def test_pileup_eighth_of_peak(earlier, peak, rejected):
    block = configured((0, 0, 1, 0, 0), threshold=1)
    results = run(block, [0, 0, 0, 0, 0, earlier, 0, peak, 0, 0, 0, 0])
    tagged = [r for r in results if r.tag]
    assert tagged[-1].energy == peak
    assert tagged[-1].pileup == rejected
    assert sum(block.lanes[0].histogram[0]) == (0 if rejected else 1) + (earlier > 1)


def test_pileup_uses_pedestal_of_flag_visit():
    block = configured((0, 0, 1, 0, 0), threshold=20, pedestal=100)
    run(block, [100, 100, 160, 100, 570, 100, 100])
    block.write(PEDESTAL, 150)
    tagged = [r for r in run(block, [110]) if r.tag]
    # 8 * 60 > 470 at the old pedestal; 8 * 10 > 420 would not have rejected it
    assert tagged[0].energy == 470 and tagged[0].pileup
    assert block.lanes[0].pulses == [(0, 16)]


def test_core_reset_clears_everything():
    block = configured((1, 2, 3, 4, 5), threshold=9, pedestal=7, phase=4)
    run(block, [10, 20, 300, 20, 10, 0, 0])
    block.reset_core()
    assert block.read(COEFFICIENT_BASE + 4) == 0
    assert block.read(THRESHOLD) == 0 and block.read(PEDESTAL) == 0 and block.read(PHASE) == 0
    assert not block.lanes[0].state[0].filled
    assert block.read(STATUS_ADDRESS) == 1


def test_scan_reads_clears_and_breaks_ties_low():
    block = Block()
    block.write(MINIMUM_ADDRESS, 2)
    block.write(PHASE + 3, 9)
    histogram = block.lanes[0].histogram
    histogram[0][5] = histogram[0][21] = 4
    histogram[1][30] = 1
    histogram[2][2] = 2
    block.write(PHASE + 1, 6)
    block.scan()
    assert block.read(PHASE) == 5
    assert block.read(PHASE + 1) == 6
    assert block.read(PHASE + 2) == 2
    assert block.read(PHASE + 3) == 9
    assert block.read(HISTOGRAM_BASE + 5) == 0 and block.read(HISTOGRAM_BASE + 32 * 2 + 2) == 0


def test_period_keeps_counts_below_saturation():
    # A scan of four lanes under the heaviest traffic takes about 40,000 cycles (specification, period derivation).
    # 2,137,151 cycles at one pulse per 52 cycles hold 41,099.1 gaps, so at most 41,100 pulses.
    assert period_bound(2**21 - 1, 40000) == 41100
    assert period_bound(2**21 - 1, 40000) < COUNT_MAX
    # A 22-bit period would allow 4,234,303 / 52 + 1 = 81,429 and could saturate.
    assert period_bound(2**22 - 1, 40000) == 81429
    assert period_bound(2**22 - 1, 40000) > COUNT_MAX


def test_counts_saturate():
    block = configured((0, 0, 1, 0, 0), threshold=10)
    block.lanes[0].histogram[0][16] = COUNT_MAX - 1
    run(block, [0, 0, 0, 0, 0, 100, 0, 0, 0, 100, 0, 0, 0])
    assert block.read(HISTOGRAM_BASE + 16) == COUNT_MAX
    block.lanes[0].parity_errors = COUNT_MAX
    block.sample(0, 0, 5, parity_bit(5) ^ 1, 0)
    assert block.read(PARITY_COUNT) == COUNT_MAX


def test_error_counts_and_clear():
    block = Block()
    assert parity_ok(0b0000000011, 1) and not parity_ok(0b0000000011, 0)
    assert block.sample(0, 3, 3, 0, 1).tag == 0
    assert block.sample(0, 25, 3, 0, 1) is None
    assert block.sample(0, 30, 3, 1, 0) is None
    assert block.read(PARITY_COUNT) == 2
    assert block.read(CHANNEL_COUNT) == 2
    block.write(PARITY_COUNT, 0x1234)
    assert block.read(PARITY_COUNT) == 0 and block.read(CHANNEL_COUNT) == 2


def test_register_fields_and_unmapped_addresses():
    block = Block()
    block.write(COEFFICIENT_BASE + 31, 0xFFFFFFFF)
    assert block.read(COEFFICIENT_BASE + 31) == 0x3FFFFFFF
    assert unpack_coefficients(0x3FFFFFFF) == [-1] * 5
    block.write(BOUNDARY_BASE + 30, 0x1FF)
    assert block.read(BOUNDARY_BASE + 30) == 0xFF
    block.write(PERIOD_ADDRESS, 0xFFFFFFFF)
    assert block.read(PERIOD_ADDRESS) == 0x1FFFFF
    block.write(PEDESTAL + 23, 0xFFFF)
    assert block.read(PEDESTAL + 23) == 0x3FF
    absent_lane = LANE_BASE + LANE_STRIDE * LANES
    absent_histogram = HISTOGRAM_BASE + HISTOGRAM_STRIDE * LANES
    for address in (0x003F, 0x0040, LANE_BASE + 0xA0, LANE_BASE + 0x58, absent_lane, 0x1003, 0x8300, absent_histogram):
        block.write(address, 0xFFFFFFFF)
        assert block.read(address) == 0
    assert block.read(PEDESTAL) == 0
    block.write(HISTOGRAM_BASE, 7)
    assert block.read(HISTOGRAM_BASE) == 0


def test_search_by_hand():
    # b / (a + b) = 0.3 gives 76.8 / 256: passes B8 = 64 and B9 = 72, fails B10 = 80
    assert ratio_bin(700, 300, UNIFORM) == 9
    assert ratio_bin(0, 500, UNIFORM) == 31
    assert ratio_bin(500, 0, UNIFORM) == 0


def test_deepest_burst():
    # 24 pulses in 24 cycles with one served every two cycles leaves 12
    assert fifo_peak(range(24)) == 12

    # The next pulse arrives while the port is still held, which makes 13
    assert fifo_peak(list(range(24)) + list(range(24, 400, 2))) == 13


# FIFO depth bound

def fifo_cycle(count, second, pulse, pair):
    """One cycle of the histogram FIFO and its port: the next count and pair flag, and whether a pulse was lost.

    The FIFO is served first. A register read or a selection read and clear may take the port only
    while the FIFO is empty, and the selection pair then holds it for the next cycle too.
    """
    update = not second and count > 0
    pushed = pulse and (count < FIFO_DEPTH or update)
    return count + pushed - update, update or (pair and not second and count == 0), pulse and not pushed


def deepest_fifo(channels, alternating=True):
    """Largest FIFO count that any sample stream of one lane can build, and whether a pulse is ever lost.

    Every reachable state is visited. A state is the FIFO count, whether the port is in the second
    cycle of a locked pair, and how many channels tagged on their last visit, which is all that the
    peak rule remembers because channels are alike. The input rules are not used.
    """
    start = (0, False, 0)
    seen = {start}
    pending = [start]
    deepest = 0
    lost = False
    while pending:
        count, second, tagged = pending.pop()

        # List the samples of one cycle as (pulse, channels that tagged on their last visit)
        samples = [(False, tagged)]
        if tagged:
            samples.append((False, tagged - 1))
        if tagged < channels:
            samples.append((True, tagged + 1))
        if not alternating:
            samples.append((True, tagged))

        for pulse, tagged_next in samples:
            for pair in (False, True):
                count_next, second_next, pulse_lost = fifo_cycle(count, second, pulse, pair)
                lost |= pulse_lost
                deepest = max(deepest, count_next)
                state = (count_next, second_next, tagged_next)
                if state not in seen:
                    seen.add(state)
                    pending.append(state)
    return deepest, lost


def test_fifo_never_overflows():
    """A channel never tags on two visits in a row, and the port serves one pulse every two cycles."""
    deepest, lost = deepest_fifo(CHANNELS)
    print(f"deepest FIFO {deepest} of {FIFO_DEPTH} entries")
    assert deepest == 13 and not lost

    # Reach the bound: every channel tags in one crossing while a selection pair starts with the first pulse
    count, second, peak = 0, False, 0
    for cycle in range(2 * CHANNELS):
        count, second, _ = fifo_cycle(count, second, cycle < CHANNELS, cycle == 0)
        peak = max(peak, count)
    assert peak == deepest

    # Without the peak rule the same port loses pulses
    assert deepest_fifo(CHANNELS, alternating=False)[1]


# Peak sample of the ratio unit

def lock_block(start=None):
    """The lock configuration; start puts every channel at one phase index."""
    block = Block()
    program_lock(block)
    if start is not None:
        for lane in range(LANES):
            for channel in range(CHANNELS):
                block.write(PHASE + LANE_STRIDE * lane + channel, start)
    return block


def test_matched_sets():
    assert lock_coefficients(0) == [10, 19, 29, 28, 2]
    assert lock_coefficients(13) == [13, 23, 31, 19, 0]
    assert lock_coefficients(17) == [14, 25, 31, 16, 0]
    assert lock_coefficients(31) == [19, 29, 28, 3, 0]


@pytest.mark.parametrize("bin_number, start, visit, peak, before, after", [
    (17, 0, 6, 699, 354, 556),
    (13, 31, 4, 699, 434, 526),
    (17, 17, 5, 699, 354, 556),
])
def test_pulse_is_placed_on_largest_sample(bin_number, start, visit, peak, before, after):
    """A set of another phase moves the tag one visit off, and the peak sample is still found."""
    block = lock_block(start)
    results = run(block, LOCK_PULSES[bin_number])
    tagged = [(index, r.pileup, r.bin) for index, r in enumerate(results) if r.tag]
    print(f"set {start}, pulse of bin {bin_number}: tags {tagged}")
    assert tagged == [(visit, 0, bin_number)]
    assert (results[visit].peak, results[visit].before, results[visit].after) == (peak, before, after)
    assert block.lanes[0].histogram[0][bin_number] == 1


def test_phases_lock_in_two_scans():
    """Each channel starts at set 0 or 31 and, after two scans, tags three visits after its peak."""
    block = lock_block()
    generator = random.Random(11)
    for scan in (1, 2):
        for stream, lane in zip(lock_streams(generator, 12), block.lanes):
            for visit in filter(None, stream):
                lane.visit(visit.channel, visit.raw, parity_bit(visit.raw), visit.crossing, block.registers)
        block.scan()
        print(f"after scan {scan}: phases {[lane.phase for lane in block.lanes]}")
    assert [lane.phase for lane in block.lanes] == [[lock_bin(lane, channel) for channel in range(CHANNELS)]
                                                    for lane in range(LANES)]

    for crossing in range(36):
        for lane in range(LANES):
            for channel in range(CHANNELS):
                bin_number = lock_bin(lane, channel)
                raw = LOCK_PULSES[bin_number][crossing % 12]
                result = block.sample(lane, channel, raw, parity_bit(raw), 0)
                expected = (1, bin_number) if crossing % 12 == LOCK_PEAK + 3 else (0, -1)
                assert (result.tag, result.bin, result.phase) == expected + (bin_number,), (crossing, lane, channel)


@pytest.mark.parametrize("tap", [1, 2, 3])
@pytest.mark.parametrize("earlier, peak, rejected", [(10, 80, False), (10, 79, True)])
def test_pileup_two_before_each_peak_position(tap, earlier, peak, rejected):
    """Taps 1, 2 and 3 tag the same pulse with the peak at s[m-2], s[m-3] and s[m-4]."""
    coefficients = [0] * 5
    coefficients[tap] = 1
    block = configured(coefficients, threshold=1)
    samples = [0, 0, 0, 0, 0, earlier, 0, peak, 30, 0, 0, 0, 0]
    tagged = [r for r in run(block, samples) if r.energy == peak]
    assert len(tagged) == 1 and tagged[0].peak == peak and tagged[0].pileup == rejected
    assert (tagged[0].before, tagged[0].after) == (0, 30)


def test_older_pileup_flag_uses_pedestal_of_its_visit():
    """With tap 3 the peak is s[m-4], and 8 s[m-6] > s[m-4] is made two visits before the tag."""
    block = configured((0, 0, 0, 1, 0), threshold=20, pedestal=100)
    results = run(block, [100, 100, 160, 100, 570, 100, 100])
    block.write(PEDESTAL, 150)
    results += run(block, [100, 100])

    # The tag of the 60 is placed on the 470 beside it, which 8 * 60 rejects
    # 8 * 60 > 470 at the old pedestal; 8 * 10 > 420 would not have rejected the 470
    tagged = [(index, r.energy, r.peak, r.pileup) for index, r in enumerate(results) if r.tag]
    assert tagged == [(6, 60, 470, 1), (8, 420, 420, 1)]
    assert block.lanes[0].pulses == []


def test_kept_sample_uses_pedestal_of_its_visit():
    """With tap 3 the sample before the peak is s[m-5], kept by the visit before the tag."""
    block = configured((0, 0, 0, 1, 0), threshold=20, pedestal=100)
    run(block, [100, 100, 100, 130, 570, 100, 100, 100])
    block.write(PEDESTAL, 150)
    results = run(block, [100])

    # a = 130 - 100 and b = 0 give bin 0; at the new pedestal a = b = 0 would give bin 16
    assert [(r.tag, r.energy, r.peak, r.before, r.after, r.bin) for r in results] == [(1, 470, 420, 30, 0, 0)]
