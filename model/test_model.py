#!/usr/bin/env python3
"""Self-check of the reference model, the generated tables and the vectors."""

import itertools
import pathlib
import random
import sys

import numpy as np

import dfe_model
import gen_cases
import gen_tables

ROOT = pathlib.Path(__file__).resolve().parent.parent


def saturate_array(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_array(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def reference_halfband(samples, coef, shift, bits):
    data = np.array(samples, dtype=np.int64)
    coef = np.array(coef, dtype=np.int64)
    outputs = []
    for part in range(2):
        full = np.convolve(data[:, part], coef)
        outputs.append(saturate_array(round_array(full[1 : len(data) : 2], shift), bits))
    return [tuple(int(v) for v in pair) for pair in zip(*outputs)]


def reference_mask(samples, coef):
    data = np.array(samples, dtype=np.int64)
    coef = np.array(coef, dtype=np.int64)
    count = len(data)
    real = np.convolve(data[:, 0], coef[:, 0])[:count] - np.convolve(data[:, 1], coef[:, 1])[:count]
    imag = np.convolve(data[:, 1], coef[:, 0])[:count] + np.convolve(data[:, 0], coef[:, 1])[:count]
    real = saturate_array(round_array(real, dfe_model.MASK_SHIFT), dfe_model.OUT_BITS)
    imag = saturate_array(round_array(imag, dfe_model.MASK_SHIFT), dfe_model.OUT_BITS)
    return [(int(a), int(b)) for a, b in zip(real, imag)]


def random_samples(rng, count, bits, full_scale_share=0.1):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    samples = []
    for _ in range(count):
        if rng.random() < full_scale_share:
            samples.append((rng.choice((low, high)), rng.choice((low, high))))
        else:
            samples.append((rng.randint(low, high), rng.randint(low, high)))
    return samples


def check_tables_file():
    expected = gen_tables.render(gen_tables.design_tables())
    actual = gen_tables.TABLES_PATH.read_text()
    assert actual == expected, "rtl/dfe_tables_pkg.sv differs from model/gen_tables.py"


def check_halfbands():
    table = dfe_model.tables()
    for name in ("hb1", "hb2", "engine"):
        coef = [int(v) for v in table[name]]
        taps = len(coef)
        centre = (taps - 1) // 2
        assert coef == coef[::-1], f"{name} not symmetric"
        assert coef[centre] == 1 << (gen_tables.HB_SCALE_BITS - 1), f"{name} centre tap"
        assert all(coef[j] == 0 for j in range(0, taps) if j != centre and (j - centre) % 2 == 0), f"{name} not a halfband"
        assert sum(coef) == 1 << gen_tables.HB_SCALE_BITS, f"{name} DC gain"
        assert all(-(1 << 13) <= value < (1 << 13) for value in coef), f"{name} exceeds 14 bits"


def check_filters(rng):
    table = dfe_model.tables()
    samples = random_samples(rng, 801, dfe_model.ADC_BITS)
    assert dfe_model.hb1(samples) == reference_halfband(samples, table["hb1"], dfe_model.HB1_SHIFT, 14), "HB1"
    samples = random_samples(rng, 801, dfe_model.FILTER_BITS)
    assert dfe_model.hb2(samples) == reference_halfband(samples, table["hb2"], dfe_model.HB2_SHIFT, 14), "HB2"
    samples = random_samples(rng, 801, dfe_model.OUT_BITS)
    engine = reference_halfband(samples, table["engine"], dfe_model.ENGINE_SHIFT, 16)
    assert dfe_model.hb_engine(samples, 1) == engine, "engine stage"
    assert dfe_model.hb_engine(samples, 0) == samples, "engine bypass"
    assert dfe_model.hb_engine(samples, 7) == dfe_model.hb_engine(samples, 4), "codes above 4"

    samples = random_samples(rng, 600, dfe_model.FILTER_BITS)
    for bitmap in (0x0000, 0xFFFF, 0x0080, 0x8001, 0x5555, rng.randrange(1 << 16)):
        coef = dfe_model.mask_coefficients(bitmap)
        assert dfe_model.mask_fir(samples, coef) == reference_mask(samples, coef), f"mask {bitmap:04x}"


def check_mask_coefficients(rng):
    table = dfe_model.tables()
    taps = table["mask_taps"]
    centre = gen_tables.mask_centre(taps)
    assert np.abs(table["basis_real"]).max() <= 127 and np.abs(table["basis_imag"]).max() <= 127
    assert not table["basis_real"][:, taps:].any() and not table["basis_imag"][:, taps:].any()

    present = dfe_model.mask_coefficients(0x0000)
    assert present == [(gen_tables.MASK_UNIT if tap == centre else 0, 0) for tap in range(taps)], "all present is a delay"
    assert dfe_model.mask_coefficients(0xFFFF) == [(0, 0)] * taps, "all punctured is zero"

    for _ in range(200):
        bitmap = rng.randrange(1 << 16)
        coef = dfe_model.mask_coefficients(bitmap)
        direct_real = table["basis_real"][[s for s in range(16) if not bitmap >> s & 1]].sum(axis=0)
        direct_imag = table["basis_imag"][[s for s in range(16) if not bitmap >> s & 1]].sum(axis=0)
        assert [c[0] for c in coef] == list(direct_real[:taps]), f"builder real {bitmap:04x}"
        assert [c[1] for c in coef] == list(direct_imag[:taps]), f"builder imaginary {bitmap:04x}"


def check_sizes():
    # every size has its own basis, and one passing subchannel is non-zero on every tap and largest at the centre
    for taps in gen_tables.MASK_TAPS_ACCEPTED:
        table = dfe_model.tables(taps)
        centre = gen_tables.mask_centre(taps)
        assert not table["basis_real"][:, taps:].any() and not table["basis_imag"][:, taps:].any(), f"{taps} taps"
        present = dfe_model.mask_coefficients(0x0000, taps)
        assert present == [(gen_tables.MASK_UNIT if tap == centre else 0, 0) for tap in range(taps)], f"{taps} taps: delay"
        for subchannel in range(gen_tables.SUBCHANNELS):
            power = [real**2 + imag**2 for real, imag in dfe_model.mask_coefficients(0xFFFF ^ (1 << subchannel), taps)]
            assert all(power), f"{taps} taps, subchannel {subchannel}: a zero tap"
            assert power.index(max(power)) == centre and power.count(max(power)) == 1, f"{taps} taps, subchannel {subchannel}: peak"


def check_swap(rng):
    samples = random_samples(rng, 300, dfe_model.FILTER_BITS)
    first = dfe_model.mask_coefficients(0x0000)
    second = dfe_model.mask_coefficients(0x0FF0)
    switched = dfe_model.mask_fir(samples, first, second, 117)
    assert switched[:117] == dfe_model.mask_fir(samples, first)[:117]
    assert switched[117:] == dfe_model.mask_fir(samples, second)[117:]


def check_alignment():
    # an impulse at the input must peak at the output whose centre it is, at every size
    for taps in gen_tables.MASK_TAPS_ACCEPTED:
        centre = gen_tables.mask_centre(taps)
        for code in range(5):
            decimation = 1 << code
            assert dfe_model.output_centre(20, code, taps) == 4 * (decimation * (20 - 8) + 5 - centre), f"centre rule, {taps} taps, code {code}"
            delay = -(dfe_model.BEAT_PERIOD_X128 * (8 * decimation + centre - 5) + dfe_model.STAMP_DELAY_X128)
            assert dfe_model.lane_delay_x128(code, taps) == delay, f"lane delay, {taps} taps, code {code}"
            stream = [(0, 0)] * (4 * decimation * 40)
            stream[dfe_model.output_centre(20, code, taps)] = (2047, 0)
            beats = [dfe_model.pack_beat(stream[4 * b : 4 * b + 4]) for b in range(len(stream) // 4)]
            outputs = dfe_model.lane(beats, code, 0x0000, mask_taps=taps)
            peak = max(range(len(outputs)), key=lambda index: abs(outputs[index][0]))
            assert peak == 20, f"impulse peak at {peak}, {taps} taps, code {code}"
            assert dfe_model.output_ready_beat(0, code) == decimation - 1
    assert [dfe_model.lane_delay_x128(code, 12) for code in range(5)] == [-4698, -8098, -14898, -28498, -55698]


def check_beats(rng):
    samples = random_samples(rng, 4, dfe_model.ADC_BITS)
    assert dfe_model.unpack_beats([dfe_model.pack_beat(samples)]) == samples
    word = dfe_model.pack_beat([(1, -1), (0, 0), (0, 0), (-2048, 2047)])
    assert word == 0x7FF800_000000_000000_FFF001


def check_budget():
    budget = dfe_model.alignment_budget(trials=40)
    assert budget["refinds"] == 0
    assert budget["worst_to_reference"] < dfe_model.BEAT_CYCLES / 2 + 2 * dfe_model.pick_error(128)
    assert budget["estimate_errors"]["tag"] < dfe_model.TAG_ERROR
    assert budget["estimate_errors"]["picked"] < dfe_model.pick_error(128)
    assert budget["estimate_errors"]["open block"] < dfe_model.pick_error(255)

    # every pick rests on closed tags, which the older open-block decision breaks
    assert budget["farthest_from_tag"] <= dfe_model.BLOCK_SAMPLES
    older = dfe_model.alignment_budget(trials=40, decision="open")
    assert older["farthest_from_tag"] > dfe_model.BLOCK_SAMPLES, "the closed-block check never saw an open-block pick"


def check_worst_case():
    # the written bound for every mix of codes and every start order
    error = dfe_model.pick_error(dfe_model.BLOCK_SAMPLES)
    assert abs(error - 0.3075) < 1e-9
    for codes in dfe_model.every_mix():
        for order in itertools.permutations(codes):
            for pair, (bound, allowed) in dfe_model.worst_case(order, error).items():
                assert bound <= allowed, f"codes {order}, pair {pair}: {bound:.3f} of {allowed:.3f} cycles"
    bound, allowed = dfe_model.worst_case((0, 0, 0), error)[(0, 2)]
    assert abs(bound - 3.129) < 0.001 and allowed - bound > 0.19

    # a pick in the open block breaks it at three links of one rate
    bound, allowed = dfe_model.worst_case((0, 0, 0), dfe_model.pick_error(255))[(0, 2)]
    assert bound > allowed, "the bound check passed the open-block error"


def check_link_pairs():
    # random phases at one rate and mixed, then references placed at the edges of their windows
    error = dfe_model.pick_error(dfe_model.BLOCK_SAMPLES)
    sweeps = [((0, 0, 0), False, 60), ((4, 0, 0), False, 12), ((0, 4, 2), False, 12), ((0, 0, 0), True, 60)]
    for codes, corner, trials in sweeps:
        budget = dfe_model.alignment_budget(trials=trials, codes=codes, corner=corner, seed=3)
        order = [codes[link] for link in dfe_model.start_order(codes)]
        limits = {}
        for (first, second), (bound, allowed) in dfe_model.worst_case(order, error).items():
            key = (min(order[first], order[second]), max(order[first], order[second]))
            limits[key] = max(limits.get(key, 0.0), bound / allowed)
        for key, pair in budget["pairs"].items():
            assert pair["share"] <= limits[key], f"links {codes}, pair {key}: {pair['worst']:.3f} of {pair['sample_cycles']:.3f} cycles"

        # A pick is decided within one block of the slowest link after a start time that lies
        # up to 9 samples of the fastest ahead, and about one block behind its writer. A link
        # aiming at another lane's sample can trail by half a sample more.
        periods = [(1 << min(code, 4)) * dfe_model.BEAT_CYCLES for code in codes]
        delay = (dfe_model.BLOCK_SAMPLES + 1) * max(periods) + 9 * min(periods)
        assert budget["start_delay"] <= delay, f"links {codes}: start delay {budget['start_delay']:.0f} cycles"
        assert budget["reader_lag"] <= dfe_model.BLOCK_SAMPLES + 1, f"links {codes}: pick {budget['reader_lag']} samples behind"
        depth = dfe_model.hold_depth_bound(codes)
        assert budget["hold_depth"] <= depth, f"links {codes}: {budget['hold_depth']} samples from block base to writer, bound {depth}"


def check_cases():
    # regenerate lane 0 and compare with the committed files
    beats = gen_cases.lane_signal(0, gen_cases.INPUT_BEATS)
    lines = (gen_cases.CASES / "lane0_adc.hex").read_text().split("\n")
    assert [int(line, 16) for line in lines if line and not line.startswith("//")] == beats, "lane0_adc.hex"
    for code in (0, 4):
        expected = [dfe_model.pack_output(s) for s in dfe_model.lane(beats, code, gen_cases.BANDWIDTH_BITMAP)]
        lines = (gen_cases.CASES / f"lane0_bw{code}.hex").read_text().split("\n")
        assert [int(line, 16) for line in lines if line and not line.startswith("//")] == expected, f"lane0_bw{code}.hex"


def main():
    rng = random.Random(7)
    checks = [
        ("tables file", check_tables_file),
        ("halfband coefficients", check_halfbands),
        ("filters against convolution", lambda: check_filters(rng)),
        ("coefficient builder", lambda: check_mask_coefficients(rng)),
        ("basis of every size", check_sizes),
        ("bank swap", lambda: check_swap(rng)),
        ("output alignment", check_alignment),
        ("beat format", lambda: check_beats(rng)),
        ("alignment budget", check_budget),
        ("worst case of three links", check_worst_case),
        ("link pairs within one sample", check_link_pairs),
        ("vectors", check_cases),
    ]
    for name, check in checks:
        check()
        print(f"pass  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
