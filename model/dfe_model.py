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

BEAT_PERIOD_X128 = 425
BEAT_CYCLES = BEAT_PERIOD_X128 / 128
BLOCK_SAMPLES = 128

# core cycles, in 1/128, from a beat's launching converter edge to its stamp
STAMP_DELAY_X128 = 1298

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


def lane_delay_x128(code, mask_taps=None):
    """LANE_DELAY_X128 of dfe_pkg, the air time of a block's first sample against the stamp of its span's first beat.

    Output n starts its span at beat D n and is centred on sample 0 of beat output_centre(n) / 4.
    """
    delay_beats = -output_centre(0, code, mask_taps) // 4
    return -(BEAT_PERIOD_X128 * delay_beats + STAMP_DELAY_X128)


def output_ready_beat(index, code):
    """Converter beat (from the lane start) whose arrival completes output index."""
    decimation = 1 << min(code, 4)
    return decimation * (index + 1) - 1


# ring, block tags and link alignment (timing only, in core cycles)

# A pointer change within 50 ps of a core edge (the first synchronizer flop's setup and
# hold at SS and the skew of the pointer bits) can be caught by that edge or the next, so
# at most 8 of a block's 128 beats slip a cycle.
STAMP_APERTURE = 0.0625


def beat_stamps(phase, count, rng, aperture=STAMP_APERTURE, sync_cycles=3):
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

    def __init__(self, phase, code, blocks, rng, aperture=STAMP_APERTURE, period_blocks=1):
        self.decimation = 1 << min(code, 4)
        self.phase = phase
        self.code = code
        self.period_blocks = period_blocks
        self.stamps = beat_stamps(phase, blocks * BLOCK_SAMPLES * self.decimation, rng, aperture)
        self.tags = block_tags(self.stamps, code)

    def sample_cycles(self):
        return self.decimation * BEAT_CYCLES

    def close_time(self, block):
        """Core cycle in which a block closes, the stamp of its last beat."""
        return self.stamps[(block + 1) * BLOCK_SAMPLES * self.decimation - 1]

    def closed_at(self, time):
        """Blocks closed by core cycle time."""
        ends = self.stamps[BLOCK_SAMPLES * self.decimation - 1 :: BLOCK_SAMPLES * self.decimation]
        return int(np.searchsorted(ends[: len(self.tags)], time, side="right"))

    def newest_sample(self, time):
        """Index of the newest output sample whose beats have all been stamped by time."""
        beats = int(np.searchsorted(self.stamps, time, side="right"))
        return beats // self.decimation - 1

    def base_block(self, time, closed_blocks):
        """Block the slot finder estimates from, the newest closed one whose tag is at or before time."""
        newest = int(np.searchsorted(self.tags[:closed_blocks], time, side="right")) - 1
        return max(newest, self.period_blocks)

    def period(self, block):
        """Sample period measured between a block's tag and the one period_blocks before it."""
        span = self.period_blocks
        return (self.tags[block] - self.tags[block - span]) / (span * BLOCK_SAMPLES)

    def estimate(self, index, block):
        """Sample time from a block's tag and the measured period."""
        return quantize_time(self.tags[block] + (index - block * BLOCK_SAMPLES) * self.period(block))

    def nearest(self, time, block):
        guess = block * BLOCK_SAMPLES + int(round((time - self.tags[block]) / self.period(block)))
        candidates = [guess - 1, guess, guess + 1]
        return min(candidates, key=lambda index: abs(self.estimate(index, block) - time))

    def decide(self, time, after, decision="closed"):
        """Pick the sample nearest time, no earlier than core cycle after.

        With decision "closed" a pick is taken only when it lies at most one
        block past the tag it is estimated from, so every pick rests on closed
        tags. Otherwise the search is repeated at each new tag. With "open" a
        pick may lie anywhere in the open block, as in the older rule. Returns
        the index, its estimated time, the cycle of the decision and the block
        it was estimated from.
        """
        limit = BLOCK_SAMPLES if decision == "closed" else 2 * BLOCK_SAMPLES - 1
        closed = self.closed_at(after)
        while True:
            assert closed <= len(self.tags), "the lane closed too few blocks for the decision"
            block = self.base_block(time, closed)
            index = self.nearest(time, block)
            if index - block * BLOCK_SAMPLES <= limit:
                return index, self.estimate(index, block), after, block
            after = max(after, self.close_time(closed))
            closed += 1


def link_target(rule, started, sample_cycles):
    """Estimated time that a further link aims at, from the links already started.

    started holds (reference time, sample cycles) of every started link in
    start order. With rule "window" the target is the middle of the window in
    which the new link lies within one sample of the slower link of each pair
    of every started link. Rule "first" is the older rule, the first link's time.
    """
    if rule == "first":
        return started[0][0]
    low = max(time - max(cycles, sample_cycles) for time, cycles in started)
    high = min(time + max(cycles, sample_cycles) for time, cycles in started)
    assert low <= high
    return np.floor((low + high) / 2 * 128) / 128


def start_order(codes):
    """Links start fastest first, and in link order at one bandwidth."""
    return sorted(range(len(codes)), key=lambda link: (min(codes[link], 4), link))


def align_links(lanes, links, start_time, ready, rule="window", decision="closed", order=None):
    """Sample index picked by every lane of every link, and when each pick was decided.

    links is a list of lane lists, one per enabled link, with the reference
    slot first. Links are started one at a time in order (default fastest
    first), and a link is started only once the one before it has decided.
    The first reference picks the sample nearest the start time, every further
    reference picks by link_target, and the other slots of a link pick the
    sample nearest their own reference.
    """
    if order is None:
        order = start_order([lanes[lane_list[0]].code for lane_list in links])
    picks = {}
    decided = {}
    started = []
    after = ready
    for position, link in enumerate(order):
        lane_list = links[link]
        reference = lane_list[0]
        timing = lanes[reference]
        target = start_time if position == 0 else link_target(rule, started, timing.sample_cycles())
        index, reference_time, after, block = timing.decide(target, after, decision)
        picks[reference] = index
        decided[reference] = (after, block)
        started.append((reference_time, timing.sample_cycles()))

        # the older rule aligned every slot to the first link's reference
        slot_target = started[0][0] if rule == "first" else reference_time
        for lane in lane_list[1:]:
            index, _, when, block = lanes[lane].decide(slot_target, after, decision)
            picks[lane] = index
            decided[lane] = (when, block)
    return picks, decided


# Written error budget of one lane's estimated sample time, in core cycles. A tag
# is off by at most 0.0625 from late stamps and 0.04 from rounding and jitter, and
# the period between two tags by twice that over one block.
TAG_ERROR = STAMP_APERTURE + 0.04
ROUNDING = 2 / 128

# Cycles from one reference decision to the next link's first beat: its own search,
# waiting behind up to three others (30 cycles each), and then the first read and
# assembly. The third link of a start waits for two such decisions after the first.
SEARCH_CYCLES = 120
FIRST_READ_CYCLES = 40


def hold_depth_bound(codes):
    """Newest written sample less the base of a reader's current block at its first beat.

    A pick lies at most one block behind its lane's newest sample when decided,
    because a start time older than that is stale and a pick waiting for its
    block is decided when the block closes, and at most 127 samples past the
    base of its own block. One sample more covers a later link's target, and
    the samples written while the searches of the start run come on top.
    """
    fastest = min((1 << min(code, 4)) * BEAT_CYCLES for code in codes)
    queue = SEARCH_CYCLES * len(codes) + FIRST_READ_CYCLES
    return 2 * BLOCK_SAMPLES + int(np.ceil(queue / fastest))


def pick_error(samples_past_tag):
    return TAG_ERROR + samples_past_tag / BLOCK_SAMPLES * 2 * TAG_ERROR


def worst_case(codes, error):
    """Arithmetic worst case of every pair of references, for links started in the order given.

    Returns {(first, second): (bound, allowed)} in core cycles, with positions
    in the start order. Each pick lies within half a sample of its target in
    estimated time, and each estimate within error of the true time. The third
    link aims at the middle of its window, which is at least half its width
    inside the window of each started link. The second link lies up to half a
    sample from the first, which narrows that window.
    """
    periods = [(1 << min(code, 4)) * BEAT_CYCLES for code in codes]

    def allowed(first, second):
        return max(periods[first], periods[second])

    bounds = {(0, 1): (periods[1] / 2 + 2 * error + ROUNDING, allowed(0, 1))}
    if len(codes) > 2:
        first_window = allowed(0, 2)
        second_window = allowed(1, 2)
        half_width = min(first_window, second_window, (first_window + second_window - periods[1] / 2 - ROUNDING) / 2)
        reach = periods[2] / 2 + 2 * error + ROUNDING
        bounds[(0, 2)] = (first_window - half_width + reach, first_window)
        bounds[(1, 2)] = (second_window - half_width + reach, second_window)
    return bounds


def corner_phases(rng, link_cycles, lanes_of_link):
    """Converter phases that put each reference near the edge of its window.

    Link 1's reference sits about half a sample after link 0's. Link 2's sits
    either about half a sample before link 0's, where the older rule leaves it
    a whole sample from link 1, or about three quarters of a sample after it,
    at the far edge of its window under the window rule. The spread of 0.05
    cycles is about the size of the estimate errors, so trials land on both
    sides of every edge.
    """
    base = rng.uniform(0.0, 1000.0)
    sample = link_cycles[0]
    margin = rng.uniform(-0.05, 0.05, 2)
    offsets = [0.0, sample / 2 - margin[0]]
    if len(link_cycles) > 2:
        offsets.append(rng.choice([-(sample / 2 - margin[1]), 0.75 * sample - margin[1]]))
    phases = rng.uniform(0.0, 1000.0, sum(len(link) for link in lanes_of_link))
    for link, lane_list in enumerate(lanes_of_link):
        whole = rng.integers(0, 200) * link_cycles[link]
        phases[lane_list[0]] = base + offsets[link] + whole
    return phases


def alignment_budget(trials=400, codes=(0, 0, 0), aperture=STAMP_APERTURE, rule="window", period_blocks=1, seed=1, corner=False, decision="closed"):
    """Air-time differences of the picked samples, in core cycles, over random converter phases.

    Every lane closes 1 + period_blocks blocks before the start. The start
    time lies up to one block of the fastest link behind the newest written
    sample, or up to 9 samples ahead of it (a stale start time replaced by the
    current time).
    """
    rng = np.random.default_rng(seed)
    layout = [[0, 1, 2], [3, 4, 5], [6, 7]][: len(codes)]
    if len(codes) == 2:
        layout = [[0, 1, 2, 3], [4, 5, 6, 7]]
    lane_code = {lane: codes[link] for link, lane_list in enumerate(layout) for lane in lane_list}
    link_cycles = [(1 << min(code, 4)) * BEAT_CYCLES for code in codes]
    slowest = max(link_cycles)
    fastest = min(link_cycles)

    worst_pair = {}
    worst_slot_pair = 0.0
    worst_to_reference = 0.0
    estimate_errors = {"tag": [], "in block": [], "open block": [], "picked": []}
    farthest = 0
    refinds = 0
    start_delay = 0.0
    reader_lag = 0
    hold_depth = 0
    position = {link: place for place, link in enumerate(start_order(list(codes)))}
    lane_position = {lane: position[link] for link, lane_list in enumerate(layout) for lane in lane_list}
    for _ in range(trials):
        if corner:
            phases = corner_phases(rng, link_cycles, layout)
        else:
            phases = rng.uniform(0.0, 1000.0, 8)

        # enough blocks to start, decide and then re-check 8 tags of the slowest lane
        span = (period_blocks + 12) * BLOCK_SAMPLES * slowest + 2000.0
        lanes = {}
        for lane, code in lane_code.items():
            cycles = (1 << min(code, 4)) * BEAT_CYCLES
            blocks = int(span / (BLOCK_SAMPLES * cycles)) + 1
            lanes[lane] = LaneTiming(phases[lane], code, blocks, rng, aperture, period_blocks)

        # start once every lane has closed enough blocks
        ready = max(lane.stamps[(period_blocks + 1) * BLOCK_SAMPLES * lane.decimation - 1] for lane in lanes.values())
        newest = max(true_sample_time(lane.phase, lane.newest_sample(ready), lane.code) for lane in lanes.values())
        start = newest + rng.uniform(-BLOCK_SAMPLES, 9) * fastest
        picks, decided = align_links(lanes, layout, start, ready, rule, decision)
        times = {lane: true_sample_time(lanes[lane].phase, index, lane_code[lane]) for lane, index in picks.items()}

        # estimate errors, the cost of waiting for closed blocks, and the ring depth left
        for number, lane in lanes.items():
            when, block = decided[number]
            closed = lane.closed_at(ready)
            last = closed - 1
            base = last * BLOCK_SAMPLES
            in_block = base + BLOCK_SAMPLES - 1
            open_block = base + 2 * BLOCK_SAMPLES - 1
            errors = {
                "tag": lane.tags[last] - true_sample_time(lane.phase, base, lane.code),
                "in block": lane.estimate(in_block, last) - true_sample_time(lane.phase, in_block, lane.code),
                "open block": lane.estimate(open_block, last) - true_sample_time(lane.phase, open_block, lane.code),
                "picked": lane.estimate(picks[number], block) - times[number],
            }
            for name, error in errors.items():
                estimate_errors[name].append(error)
            farthest = max(farthest, picks[number] - block * BLOCK_SAMPLES)
            start_delay = max(start_delay, when - ready)
            # how far the pick trails its writer when decided, which the ready hold must allow for
            reader_lag = max(reader_lag, lane.newest_sample(when) - picks[number])
            # the ready hold that loses nothing is the ring less this, from the first beat
            first_beat = when + SEARCH_CYCLES * (lane_position[number] + 1) + FIRST_READ_CYCLES
            base_of_block = picks[number] // BLOCK_SAMPLES * BLOCK_SAMPLES
            hold_depth = max(hold_depth, lane.newest_sample(first_beat) - base_of_block)

        # reference pairs, judged against one sample of the slower link
        for first in range(len(layout)):
            reference = layout[first][0]
            for lane in layout[first][1:]:
                worst_to_reference = max(worst_to_reference, abs(times[lane] - times[reference]))
            for second in range(first + 1, len(layout)):
                allowed = max(link_cycles[first], link_cycles[second])
                difference = abs(times[reference] - times[layout[second][0]])
                key = (min(codes[first], codes[second]), max(codes[first], codes[second]))
                worst_pair[key] = max(worst_pair.get(key, 0.0), difference / allowed)
                for lane_a in layout[first]:
                    for lane_b in layout[second]:
                        worst_slot_pair = max(worst_slot_pair, abs(times[lane_a] - times[lane_b]) / allowed)

        # every new tag re-checks the position, which must not move at one frequency
        for number, lane in lanes.items():
            when, block = decided[number]
            step = BLOCK_SAMPLES * lane.decimation * BEAT_CYCLES
            expected_base = lane.estimate(picks[number], block)
            for closed_now in range(block + 2, len(lane.tags) + 1):
                offset = closed_now - 1 - block
                moved = picks[number] + offset * BLOCK_SAMPLES
                expected = expected_base + offset * step
                if abs(lane.estimate(moved, closed_now - 1) - expected) > lane.decimation * BEAT_CYCLES / 2:
                    refinds += 1

    pairs = {}
    for key, share in worst_pair.items():
        allowed = max((1 << min(code, 4)) * BEAT_CYCLES for code in key)
        pairs[key] = {"worst": share * allowed, "sample_cycles": allowed, "share": share}
    return {
        "pairs": pairs,
        "worst_share": max(pair["share"] for pair in pairs.values()),
        "worst_slot_pair_share": worst_slot_pair,
        "worst_to_reference": worst_to_reference,
        # the mean is a bias common to every lane and drops out of every difference
        "estimate_errors": {name: float(np.max(np.abs(np.array(values) - np.mean(values)))) for name, values in estimate_errors.items()},
        "farthest_from_tag": farthest,
        "refinds": refinds,
        "start_delay": start_delay,
        "reader_lag": reader_lag,
        "hold_depth": hold_depth,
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


BANDWIDTH_MHZ = {0: 320, 1: 160, 2: 80, 3: 40, 4: 20}

SWEEPS = [(0, 0, 0), (1, 1, 1), (2, 2, 2), (3, 3, 3), (4, 4, 4), (4, 0), (4, 0, 0), (0, 4, 0), (0, 0, 4), (3, 1, 0), (2, 4, 4)]


def every_mix():
    """Every mix of bandwidth codes for two and three links, in link order."""
    codes = range(5)
    return [(a, b) for a in codes for b in codes] + [(a, b, c) for a in codes for b in codes for c in codes]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Link alignment from the timing model.")
    parser.add_argument("--trials", type=int, default=1000)
    parser.add_argument("--aperture", type=float, default=STAMP_APERTURE)
    parser.add_argument("--rule", choices=("window", "first"), default="window")
    parser.add_argument("--decision", choices=("closed", "open"), default="closed")
    parser.add_argument("--period-blocks", type=int, choices=(1, 2), default=1)
    parser.add_argument("--corner", action="store_true", help="place the references at the edges of their windows")
    args = parser.parse_args(argv)

    # the arithmetic bound comes first, the sweep only checks it
    error = pick_error(BLOCK_SAMPLES if args.decision == "closed" else 2 * BLOCK_SAMPLES - 1)
    tightest = min(
        (allowed - bound, codes)
        for codes in every_mix()
        for bound, allowed in worst_case([codes[link] for link in start_order(codes)], error).values()
    )
    print(f"decision on {args.decision} blocks: {error:.2f} cycles per pick, least margin {tightest[0]:.3f} cycles at codes {tightest[1]}")
    for codes in ((0, 0), (0, 0, 0), (4, 0, 0)):
        order = [codes[link] for link in start_order(codes)]
        for (first, second), (bound, allowed) in sorted(worst_case(order, error).items()):
            print(f"  codes {order}, positions {first} and {second}: {bound:.3f} of {allowed:.3f} cycles")

    print(f"rule {args.rule}, period over {args.period_blocks} block(s), aperture {args.aperture}, {args.trials} trials")
    for codes in SWEEPS:
        if args.corner and len(set(codes)) > 1:
            continue
        budget = alignment_budget(
            trials=args.trials,
            codes=codes,
            aperture=args.aperture,
            rule=args.rule,
            period_blocks=args.period_blocks,
            corner=args.corner,
            decision=args.decision,
        )
        links = "/".join(str(BANDWIDTH_MHZ[code]) for code in codes)
        errors = budget["estimate_errors"]
        print(
            f"links {links} MHz: tag {errors['tag']:.3f}, in block {errors['in block']:.3f}, "
            f"open block {errors['open block']:.3f}, picked {errors['picked']:.3f} cycles, "
            f"farthest {budget['farthest_from_tag']} samples past the tag, re-finds {budget['refinds']}"
        )
        print(
            f"  start delay {budget['start_delay']:.0f} cycles ({budget['start_delay'] / 1062.5:.2f} us), "
            f"a pick at most {budget['reader_lag']} samples behind its writer when decided, "
            f"{budget['hold_depth']} samples from its block's base to the newest at the first beat "
            f"(bound {hold_depth_bound(codes)})"
        )
        for key, pair in sorted(budget["pairs"].items()):
            names = "/".join(str(BANDWIDTH_MHZ[code]) for code in key)
            print(
                f"  pair {names}: worst {pair['worst']:.3f} of {pair['sample_cycles']:.3f} cycles "
                f"({pair['share']:.3f} sample)"
            )
        print(f"  any two slots of different links: {budget['worst_slot_pair_share']:.3f} sample")
    return 0


if __name__ == "__main__":
    sys.exit(main())
