#!/usr/bin/env python3
"""Bit-accurate model of one lane's data path, and a timing model of the link alignment."""

import argparse
import sys

import numpy as np

import gen_tables

ADC_BITS = 12
ADC_SAMPLES = 4
FILTER_BITS = 14
COEF_BITS = 12
ACC_BITS = 30
OUT_BITS = 16

HB1_SHIFT = 11
HB2_SHIFT = 13
MASK_SHIFT = 9
ENGINE_SHIFT = 13

BEAT_CYCLES = 425 / 128
BLOCK_SAMPLES = 128

_TABLES = {}


def tables(mask_taps=None):
    """Coefficient tables, designed once per MASK_TAPS."""
    if mask_taps is None:
        mask_taps = gen_tables.read_mask_taps()
    if mask_taps not in _TABLES:
        _TABLES[mask_taps] = gen_tables.design_tables(mask_taps)
    return _TABLES[mask_taps]


# fixed-point helpers

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_shift(value, shift):
    """Add half an output LSB, then shift right arithmetically (round half up)."""
    return (value + (1 << (shift - 1))) >> shift


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# converter beats

def pack_beat(samples):
    """Four (I, Q) pairs, earliest first, into one 96-bit beat."""
    word = 0
    mask = (1 << ADC_BITS) - 1
    for index, (real, imag) in enumerate(samples):
        word |= (real & mask) << (24 * index)
        word |= (imag & mask) << (24 * index + 12)
    return word


def unpack_beats(beats):
    """Converter beats into the 1280 MS/s sample stream, sample 0 of each beat first."""
    stream = []
    for word in beats:
        for index in range(ADC_SAMPLES):
            real = to_signed(word >> (24 * index), ADC_BITS)
            imag = to_signed(word >> (24 * index + 12), ADC_BITS)
            stream.append((real, imag))
    return stream


# filters

def halfband_decimate(samples, coef, shift, bits):
    """Decimate by 2. Output m is sum_j coef[j] * x[2m+1-j], x before the start is zero."""
    taps = len(coef)
    history = [(0, 0)] * (taps - 1) + list(samples)
    outputs = []
    for newest in range(1, len(samples), 2):
        window = history[newest : newest + taps]
        acc_real = 0
        acc_imag = 0
        for j in range(taps):
            real, imag = window[taps - 1 - j]
            acc_real += int(coef[j]) * real
            acc_imag += int(coef[j]) * imag
        outputs.append((saturate(round_shift(acc_real, shift), bits), saturate(round_shift(acc_imag, shift), bits)))
    return outputs


def hb1(samples, mask_taps=None):
    return halfband_decimate(samples, tables(mask_taps)["hb1"], HB1_SHIFT, FILTER_BITS)


def hb2(samples, mask_taps=None):
    return halfband_decimate(samples, tables(mask_taps)["hb2"], HB2_SHIFT, FILTER_BITS)


def mask_coefficients(bitmap, mask_taps=None):
    """Coefficient set for a puncture bitmap (bit s set = subchannel s punctured)."""
    table = tables(mask_taps)
    taps = table["mask_taps"]
    coef = []
    for tap in range(taps):
        real = 0
        imag = 0
        for subchannel in range(gen_tables.SUBCHANNELS):
            if not (bitmap >> subchannel) & 1:
                real += int(table["basis_real"][subchannel][tap])
                imag += int(table["basis_imag"][subchannel][tap])
        coef.append((saturate(real, COEF_BITS), saturate(imag, COEF_BITS)))
    return coef


def mask_fir(samples, coef_first, coef_second=None, switch_index=None):
    """Complex FIR, y[n] = sum_t c[t] x[n-t]. Outputs from switch_index on use the second set."""
    taps = len(coef_first)
    history = [(0, 0)] * (taps - 1) + list(samples)
    outputs = []
    for index in range(len(samples)):
        coef = coef_first
        if coef_second is not None and switch_index is not None and index >= switch_index:
            coef = coef_second
        acc_real = 0
        acc_imag = 0
        for tap in range(taps):
            data_real, data_imag = history[index + taps - 1 - tap]
            coef_real, coef_imag = coef[tap]
            acc_real += coef_real * data_real - coef_imag * data_imag
            acc_imag += coef_real * data_imag + coef_imag * data_real
        assert -(1 << (ACC_BITS - 1)) <= acc_real < (1 << (ACC_BITS - 1))
        assert -(1 << (ACC_BITS - 1)) <= acc_imag < (1 << (ACC_BITS - 1))
        outputs.append((saturate(round_shift(acc_real, MASK_SHIFT), OUT_BITS), saturate(round_shift(acc_imag, MASK_SHIFT), OUT_BITS)))
    return outputs


def hb_engine(samples, code, mask_taps=None):
    """Halfband engine, one decimate-by-2 stage per bandwidth code step (codes 5 to 7 act as 4)."""
    stages = min(code, 4)
    coef = tables(mask_taps)["engine"]
    for _ in range(stages):
        samples = halfband_decimate(samples, coef, ENGINE_SHIFT, OUT_BITS)
    return samples


def lane(beats, code, bitmap, bitmap_second=None, switch_index=None, mask_taps=None):
    """Lane output samples (I, Q) for converter beats from a lane start."""
    stream = unpack_beats(beats)
    filtered = hb2(hb1(stream, mask_taps), mask_taps)
    coef_first = mask_coefficients(bitmap, mask_taps)
    coef_second = None
    if bitmap_second is not None:
        coef_second = mask_coefficients(bitmap_second, mask_taps)
    masked = mask_fir(filtered, coef_first, coef_second, switch_index)
    return hb_engine(masked, code, mask_taps)


def pack_output(sample):
    real, imag = sample
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def output_centre(index, code, mask_taps=None):
    """Input sample (1280 MS/s, counted from the lane start) at the centre tap of output index."""
    table = tables(mask_taps)
    hb1_centre = (len(table["hb1"]) - 1) // 2
    hb2_centre = (len(table["hb2"]) - 1) // 2
    engine_centre = (len(table["engine"]) - 1) // 2
    mask_centre = gen_tables.mask_centre(table["mask_taps"])

    for _ in range(min(code, 4)):
        index = 2 * index + 1 - engine_centre
    index = index - mask_centre
    index = 2 * index + 1 - hb2_centre
    return 2 * index + 1 - hb1_centre


def output_ready_beat(index, code):
    """Converter beat (from the lane start) whose arrival completes output index."""
    decimation = 1 << min(code, 4)
    return decimation * (index + 1) - 1


# ring, block tags and link alignment (timing only, in core cycles)

def beat_stamps(phase, count, rng, aperture=0.1, sync_cycles=3):
    """Core cycle in which each beat first shows in the synchronized write pointer.

    A pointer change that lands inside the aperture before a core edge may be
    caught by that edge or by the next one, with equal odds.
    """
    arrival = phase + np.arange(count) * BEAT_CYCLES
    edge = np.ceil(arrival)
    late = (edge - arrival < aperture) & (rng.random(count) < 0.5)
    return (edge + late + sync_cycles).astype(np.int64)


def quantize_time(value):
    return np.round(value * 128) / 128


def block_tags(stamps, code, sync_cycles=3):
    """Tag of every whole block, the time of its first sample in core cycles (7 fraction bits).

    The tag averages stamp minus nominal offset over the block's beats and adds
    the first sample's offset from its beat and the filters' delay. The fixed
    capture and pipeline cycles are common to every lane and are left out.
    """
    decimation = 1 << min(code, 4)
    beats_per_block = BLOCK_SAMPLES * decimation
    tags = []
    for block in range(len(stamps) // beats_per_block):
        first = block * beats_per_block
        beats = np.arange(first, first + beats_per_block)
        phase = np.mean(stamps[beats] - beats * BEAT_CYCLES) - sync_cycles
        first_sample = block * BLOCK_SAMPLES
        tags.append(quantize_time(phase + (first_sample - 8) * decimation * BEAT_CYCLES))
    return np.array(tags)


def true_sample_time(phase, index, code):
    decimation = 1 << min(code, 4)
    return phase + (index - 8) * decimation * BEAT_CYCLES


class LaneTiming:
    """One lane's block tags and its estimate of any sample's time."""

    def __init__(self, phase, code, blocks, rng, aperture=0.1):
        decimation = 1 << min(code, 4)
        self.phase = phase
        self.code = code
        self.stamps = beat_stamps(phase, blocks * BLOCK_SAMPLES * decimation, rng, aperture)
        self.tags = block_tags(self.stamps, code)

    def estimate(self, index, closed_blocks):
        """Sample time from the last closed block's tag and the period measured between tags."""
        last = closed_blocks - 1
        period = (self.tags[last] - self.tags[last - 1]) / BLOCK_SAMPLES
        return quantize_time(self.tags[last] + (index - last * BLOCK_SAMPLES) * period)

    def nearest(self, time, closed_blocks):
        last = closed_blocks - 1
        period = (self.tags[last] - self.tags[last - 1]) / BLOCK_SAMPLES
        guess = last * BLOCK_SAMPLES + int(round((time - self.tags[last]) / period))
        candidates = [guess - 1, guess, guess + 1]
        return min(candidates, key=lambda index: abs(self.estimate(index, closed_blocks) - time))


def align_links(lanes, links, start_time, closed_blocks):
    """Sample index picked by every lane of every link.

    links is a list of lane lists, one per enabled link, in link order. The
    first lane of the first link picks the sample nearest the start time, and
    every other lane picks its sample nearest that sample's time.
    """
    anchor_lane = links[0][0]
    anchor_index = lanes[anchor_lane].nearest(start_time, closed_blocks)
    anchor_time = lanes[anchor_lane].estimate(anchor_index, closed_blocks)
    picks = {}
    for lane_list in links:
        for lane in lane_list:
            if lane == anchor_lane:
                picks[lane] = anchor_index
            else:
                picks[lane] = lanes[lane].nearest(anchor_time, closed_blocks)
    return picks


def alignment_budget(trials=400, blocks=20, code=0, aperture=0.1, seed=1):
    """Worst air-time difference of picked samples, in core cycles, over random converter phases."""
    rng = np.random.default_rng(seed)
    links = [[0, 1, 2], [3, 4, 5], [6, 7]]
    worst_anchor = 0.0
    worst_link_pair = 0.0
    tag_errors = []
    refinds = 0
    for _ in range(trials):
        phases = rng.uniform(0.0, 1000.0, 8)
        lanes = [LaneTiming(phase, code, blocks, rng, aperture) for phase in phases]
        for lane in lanes:
            for block, tag in enumerate(lane.tags):
                tag_errors.append(tag - true_sample_time(lane.phase, block * BLOCK_SAMPLES, code))

        # start inside the third block of the anchor, once two blocks are closed
        anchor = lanes[links[0][0]]
        closed = 2
        start = anchor.tags[1] + rng.uniform(BLOCK_SAMPLES, 2 * BLOCK_SAMPLES) * (1 << code) * BEAT_CYCLES
        picks = align_links(lanes, links, start, closed)
        times = {lane: true_sample_time(lanes[lane].phase, index, code) for lane, index in picks.items()}

        anchor_time = times[links[0][0]]
        for link in links[1:]:
            for lane in link:
                worst_anchor = max(worst_anchor, abs(times[lane] - anchor_time))
        for first in range(len(links)):
            for second in range(first + 1, len(links)):
                for lane_a in links[first]:
                    for lane_b in links[second]:
                        worst_link_pair = max(worst_link_pair, abs(times[lane_a] - times[lane_b]))

        # every new tag re-checks the position, which must not move at one frequency
        decimation = 1 << code
        for closed_now in range(3, blocks + 1):
            for lane, index in picks.items():
                offset = closed_now - closed
                moved = index + offset * BLOCK_SAMPLES
                expected = lanes[lane].estimate(picks[lane], closed) + offset * BLOCK_SAMPLES * decimation * BEAT_CYCLES
                if abs(lanes[lane].estimate(moved, closed_now) - expected) > decimation * BEAT_CYCLES / 2:
                    refinds += 1
    return {
        "sample_cycles": (1 << code) * BEAT_CYCLES,
        "worst_to_anchor": worst_anchor,
        "worst_link_pair": worst_link_pair,
        # the mean is a bias common to every lane and drops out of every difference
        "worst_tag_error": float(np.max(np.abs(np.array(tag_errors) - np.mean(tag_errors)))),
        "refinds": refinds,
    }


# link beats

def link_beat(slot_samples):
    """One 128-bit link beat from four slots, each None (lane_mask bit clear) or an (I, Q) sample."""
    data = 0
    lane_mask = 0
    for slot, sample in enumerate(slot_samples):
        if sample is None:
            continue
        data |= pack_output(sample) << (32 * slot)
        lane_mask |= 1 << slot
    return data, lane_mask


def main(argv=None):
    parser = argparse.ArgumentParser(description="Link alignment budget from the timing model.")
    parser.add_argument("--trials", type=int, default=1000)
    parser.add_argument("--aperture", type=float, default=0.1)
    args = parser.parse_args(argv)

    for code in (0, 1):
        budget = alignment_budget(trials=args.trials, code=code, aperture=args.aperture)
        print(
            f"code {code}: sample {budget['sample_cycles']:.4f} cycles, "
            f"worst lane to anchor {budget['worst_to_anchor']:.4f}, "
            f"worst pair of links {budget['worst_link_pair']:.4f}, "
            f"worst tag error {budget['worst_tag_error']:.4f}, re-finds {budget['refinds']}"
        )
    return 0


if __name__ == "__main__":
    sys.exit(main())
