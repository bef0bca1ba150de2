#!/usr/bin/env python3
"""Testbench vectors for the lanes, written to tests/cases/."""

import math
import pathlib
import sys

import dfe_model
import gen_tables

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

LANES = 8
CODES = range(5)
PHASE_CODES = range(1, 5)
INPUT_BEATS = 8192
COEF_BEATS = 2048

# A lane decimates from the first beat it keeps after its start, so at a reduced bandwidth
# the bench needs every decimation phase. It reads those lanes only well after this beat.
PHASE_FIRST_BEAT = 2048

# A restart after converter silence clears every delay line, so the bench needs one lane's
# stream as it restarts from the first beat after a pause. Line m is output m of that stream.
RESTART_LANE = 4
RESTART_CODE = 1
RESTART_BEAT = 3000

# One punctured subchannel gives every tap of the masking filter a distinct complex value,
# where the empty bitmap would make the filter a pure delay.
BANDWIDTH_BITMAP = 0x0080

# The overload run drives isolated impulse beats, so that a lane that drops beats still
# gives the model's response to every beat it keeps, shifted but unchanged. Each impulse
# beat has four random full-scale samples, and its response is 19 outputs long with no
# zero inside, which the testbench relies on.
OVERLOAD_FIRST_BEAT = 32
OVERLOAD_SPACING = 64
OVERLOAD_RESPONSE = 19
OVERLOAD_AMPLITUDE = 1900

# bitmap pairs (A, B) of the coefficient cases, one pair per link
COEF_PAIRS = [
    (0x0000, 0x0080),
    (0x8001, 0x0FF0),
    (0x0F00, 0x5555),
]

# The masking filter case drives an impulse on I in sample 0 of a beat, which meets only
# the centre taps of both halfbands. The masking filter then sees one sample, and at code 0
# each response is the coefficient set times the impulse, MASK_TAPS outputs from three beats
# after the impulse. The bitmap passes subchannel 7 alone, and the amplitudes differ so
# that no two responses are equal.
MASK_CASE_BITMAP = 0xFF7F
MASK_CASE_BEATS = 2048
MASK_CASE_FIRST_BEAT = 32
MASK_CASE_SPACING = 64
MASK_CASE_LEAD = 3

HEADER = "// written by model/gen_cases.py"


class Xorshift:
    """Small generator of our own, so that the vectors never depend on a library's stream."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 0x2545F4914F6CDD1D) & ((1 << 64) - 1) or 1

    def next(self):
        state = self.state
        state ^= (state << 13) & ((1 << 64) - 1)
        state ^= state >> 7
        state ^= (state << 17) & ((1 << 64) - 1)
        self.state = state
        return state

    def uniform(self, low, high):
        return low + (high - low) * (self.next() >> 11) / float(1 << 53)


def lane_signal(lane, beats):
    """Multi-tone converter samples, different per lane, with one stretch driven past full scale."""
    rng = Xorshift(lane + 1)
    tones = []

    # in-band tones, then two above 160 MHz that the halfbands must remove
    for _ in range(5):
        tones.append((rng.uniform(-150.0, 150.0), rng.uniform(0.05, 0.2), rng.uniform(0.0, 2 * math.pi)))
    for _ in range(2):
        frequency = rng.uniform(200.0, 600.0) * (1 if rng.uniform(0, 1) < 0.5 else -1)
        tones.append((frequency, rng.uniform(0.05, 0.15), rng.uniform(0.0, 2 * math.pi)))
    overload_start = int(rng.uniform(0.25, 0.3) * beats) * 4

    samples = []
    for index in range(4 * beats):
        real = 0.0
        imag = 0.0
        for frequency, amplitude, phase in tones:
            angle = 2 * math.pi * frequency * index / 1280.0 + phase
            real += amplitude * math.cos(angle)
            imag += amplitude * math.sin(angle)
        real += rng.uniform(-0.01, 0.01)
        imag += rng.uniform(-0.01, 0.01)

        # a clipped square wave drives every stage into saturation for 1024 samples
        if overload_start <= index < overload_start + 1024:
            square = 1.5 if (index - overload_start) % 512 < 256 else -1.5
            real = 4 * real + square
            imag = 4 * imag - square
        samples.append(
            (
                dfe_model.saturate(round(2048 * real), dfe_model.ADC_BITS),
                dfe_model.saturate(round(2048 * imag), dfe_model.ADC_BITS),
            )
        )

    return [dfe_model.pack_beat(samples[4 * beat : 4 * beat + 4]) for beat in range(beats)]


def overload_beats(beats):
    """Zero beats with an impulse beat every OVERLOAD_SPACING beats."""
    rng = Xorshift(99)
    words = []
    for beat in range(beats):
        if beat >= OVERLOAD_FIRST_BEAT and (beat - OVERLOAD_FIRST_BEAT) % OVERLOAD_SPACING == 0:
            samples = []
            for _ in range(dfe_model.ADC_SAMPLES):
                angle = rng.uniform(0.0, 2 * math.pi)
                samples.append((round(OVERLOAD_AMPLITUDE * math.cos(angle)), round(OVERLOAD_AMPLITUDE * math.sin(angle))))
            words.append(dfe_model.pack_beat(samples))
        else:
            words.append(0)
    return words


def check_responses(outputs):
    """Every response starts at its impulse beat, is nonzero throughout, and is unique."""
    windows = set()
    for start in range(OVERLOAD_FIRST_BEAT, len(outputs), OVERLOAD_SPACING):
        window = tuple(outputs[start : start + OVERLOAD_RESPONSE])
        assert all(window), f"zero inside the response of beat {start}"
        assert not any(outputs[start + OVERLOAD_RESPONSE : start + OVERLOAD_SPACING]), f"response of beat {start} too long"
        windows.add(window)
    assert not any(outputs[:OVERLOAD_FIRST_BEAT])
    assert len(windows) == len(range(OVERLOAD_FIRST_BEAT, len(outputs), OVERLOAD_SPACING))


def mask_case_beats():
    words = []
    for beat in range(MASK_CASE_BEATS):
        offset = beat - MASK_CASE_FIRST_BEAT
        if offset >= 0 and offset % MASK_CASE_SPACING == 0:
            amplitude = 2047 - 31 * (offset // MASK_CASE_SPACING)
            words.append(dfe_model.pack_beat([(amplitude, 0)] + [(0, 0)] * (dfe_model.ADC_SAMPLES - 1)))
        else:
            words.append(0)
    return words


def check_mask_responses(outputs, mask_taps):
    """Each response has MASK_TAPS nonzero outputs and its largest alone at the centre tap."""
    centre = gen_tables.mask_centre(mask_taps)
    for start in range(MASK_CASE_FIRST_BEAT + MASK_CASE_LEAD, len(outputs), MASK_CASE_SPACING):
        window = outputs[start : start + MASK_CASE_SPACING]
        power = [dfe_model.to_signed(word >> 16, 16) ** 2 + dfe_model.to_signed(word, 16) ** 2 for word in window]
        assert all(power[:mask_taps]) and not any(power[mask_taps:]), f"response at output {start}, {mask_taps} taps"
        assert power.index(max(power)) == centre and power.count(max(power)) == 1, f"peak of the response at output {start}"
    assert not any(outputs[: MASK_CASE_FIRST_BEAT + MASK_CASE_LEAD])


def phase_outputs(masked, code):
    """Lane outputs at every decimation phase, indexed by the beat that completes each one.

    Phase p is the lane started at beat p of the masking filter's stream, and its output m
    is complete at beat p + D(m + 1) - 1, so every beat from D - 1 on completes exactly one.
    """
    decimation = 1 << code
    outputs = [None] * len(masked)
    for phase in range(decimation):
        for index, sample in enumerate(dfe_model.hb_engine(masked[phase:], code)):
            outputs[phase + decimation * (index + 1) - 1] = dfe_model.pack_output(sample)
    return outputs


def write_hex(name, comment, words, digits, address=None):
    path = CASES / name
    lines = [HEADER, f"// {comment}"]
    if address is not None:
        lines.append(f"@{address:x}")
    lines += [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")
    return name, len(words), comment


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    manifest = []

    pairs = []
    for first, second in COEF_PAIRS:
        pairs += [first, second]
    manifest.append(write_hex("coef_bitmaps.hex", "bitmaps A0 B0 A1 B1 A2 B2 of the coefficient cases", pairs, 4))

    beats = overload_beats(INPUT_BEATS)
    manifest.append(write_hex("overload_adc.hex", f"impulse beats every {OVERLOAD_SPACING} from beat {OVERLOAD_FIRST_BEAT}, "
                              "96 bit, sample 0 in the low bits", beats, 24))
    outputs = [dfe_model.pack_output(sample) for sample in dfe_model.lane(beats, 0, BANDWIDTH_BITMAP)]
    check_responses(outputs)
    comment = (f"impulse lane output {{I, Q}}, bandwidth code 0, bitmap {BANDWIDTH_BITMAP:04x}, from beat 0, "
               f"{OVERLOAD_RESPONSE} nonzero outputs from each impulse beat")
    manifest.append(write_hex("overload_bw0.hex", comment, outputs, 8))

    beats = mask_case_beats()
    manifest.append(write_hex("mask_impulse_adc.hex", f"impulses on I every {MASK_CASE_SPACING} beats from beat "
                              f"{MASK_CASE_FIRST_BEAT}, 96 bit, sample 0 in the low bits", beats, 24))
    for taps in gen_tables.MASK_TAPS_ACCEPTED:
        outputs = [dfe_model.pack_output(sample) for sample in dfe_model.lane(beats, 0, MASK_CASE_BITMAP, mask_taps=taps)]
        check_mask_responses(outputs, taps)
        comment = (f"impulse lane output {{I, Q}} at MASK_TAPS {taps}, bandwidth code 0, bitmap {MASK_CASE_BITMAP:04x}, "
                   f"from beat 0, {taps} nonzero outputs from {MASK_CASE_LEAD} beats after each impulse")
        manifest.append(write_hex(f"mask_taps{taps}_bw0.hex", comment, outputs, 8))

    for lane in range(LANES):
        beats = lane_signal(lane, INPUT_BEATS)
        manifest.append(write_hex(f"lane{lane}_adc.hex", f"lane {lane} converter beats, 96 bit, sample 0 in the low bits", beats, 24))

        filtered = dfe_model.hb2(dfe_model.hb1(dfe_model.unpack_beats(beats)))
        coef = dfe_model.mask_coefficients(BANDWIDTH_BITMAP)
        masked = dfe_model.mask_fir(filtered, coef)
        for code in CODES:
            outputs = [dfe_model.pack_output(sample) for sample in dfe_model.hb_engine(masked, code)]
            comment = f"lane {lane} output {{I, Q}}, bandwidth code {code}, bitmap {BANDWIDTH_BITMAP:04x}, from beat 0"
            manifest.append(write_hex(f"lane{lane}_bw{code}.hex", comment, outputs, 8))

        for code in PHASE_CODES:
            outputs = phase_outputs(masked, code)[PHASE_FIRST_BEAT:]
            comment = (f"lane {lane} output {{I, Q}}, bandwidth code {code}, bitmap {BANDWIDTH_BITMAP:04x}, "
                       f"every decimation phase, one line per completing beat from beat {PHASE_FIRST_BEAT}")
            manifest.append(write_hex(f"lane{lane}_bw{code}_phases.hex", comment, outputs, 8, PHASE_FIRST_BEAT))

        if lane == RESTART_LANE:
            outputs = [dfe_model.pack_output(sample)
                       for sample in dfe_model.lane(beats[RESTART_BEAT:], RESTART_CODE, BANDWIDTH_BITMAP)]
            comment = (f"lane {lane} output {{I, Q}}, bandwidth code {RESTART_CODE}, bitmap {BANDWIDTH_BITMAP:04x}, "
                       f"delay lines cleared at beat {RESTART_BEAT}, one line per output from that address")
            manifest.append(write_hex(f"lane{lane}_restart_bw{RESTART_CODE}.hex", comment, outputs, 8, RESTART_BEAT))

        for pair, bitmaps in enumerate(COEF_PAIRS):
            for label, bitmap in zip("ab", bitmaps):
                coef = dfe_model.mask_coefficients(bitmap)
                outputs = [dfe_model.pack_output(sample) for sample in dfe_model.mask_fir(filtered[:COEF_BEATS], coef)]
                comment = f"lane {lane} output {{I, Q}}, bandwidth code 0, bitmap {bitmap:04x} (pair {pair} set {label.upper()}), first {COEF_BEATS} beats"
                manifest.append(write_hex(f"lane{lane}_coef{pair}{label}.hex", comment, outputs, 8))

    lines = [f"{HEADER}, one line per file: name, data lines, content"]
    for name, count, comment in manifest:
        lines.append(f"{name:20s} {count:5d}  {comment}")
    (CASES / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {len(manifest)} files and manifest.txt in {CASES.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
