#!/usr/bin/env python3
"""Filter tables of the lane data path, written to rtl/dfe_tables_pkg.sv."""

import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
PKG_PATH = ROOT / "rtl" / "dfe_pkg.sv"
TABLES_PATH = ROOT / "rtl" / "dfe_tables_pkg.sv"

HB_COEF_BITS = 14
HB_SCALE_BITS = 13
SUBCHANNELS = 16
BASIS_TAPS = 16
MASK_COEF_BITS = 12

# every masking filter size that the lane accepts, each with its own basis
MASK_TAPS_ACCEPTED = range(8, 17)

# Halfband specifications as fractions of the input rate. A halfband has its
# stopband edge at 0.5 - passband edge.
HB1_TAPS, HB1_PASS = 11, 0.125
HB2_TAPS, HB2_PASS = 11, 0.200
ENGINE_TAPS, ENGINE_PASS = 19, 0.200

# One subchannel's unit gain in the basis. 16 * 127 keeps the sum over every
# subchannel, and so every partial sum, inside 12 bits.
MASK_UNIT = SUBCHANNELS * 127


def read_mask_taps(path=PKG_PATH):
    text = path.read_text()
    found = re.search(r"localparam\s+int\s+MASK_TAPS\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError(f"MASK_TAPS not found in {path}")
    return int(found.group(1))


def halfband_from_side(side, taps, scale):
    """Full integer impulse response from the odd-offset taps."""
    centre = (taps - 1) // 2
    coef = np.zeros(taps, dtype=np.int64)
    coef[centre] = scale // 2
    for index, value in enumerate(side):
        offset = 2 * index + 1
        coef[centre - offset] = value
        coef[centre + offset] = value
    return coef


def design_halfband(taps, passband, grid=2048, iterations=60):
    """Halfband with an exact null at half the rate, minimax by Lawson's weights.

    Only the odd-offset taps are free. Their sum is held at 1/4, which puts a
    zero at half the input rate and gives exactly unity gain at DC. The
    stopband error is then minimized, and the passband error mirrors it.
    """
    count = (taps + 1) // 4
    offsets = 2 * np.arange(count) + 1
    omega = 2 * np.pi * np.linspace(0.5 - passband, 0.5, grid)
    basis = 2 * np.cos(np.outer(omega, offsets))

    # eliminate the first tap through the null constraint
    reduced = basis[:, 1:] - basis[:, :1]
    target = -0.5 - 0.25 * basis[:, 0]
    weight = np.ones(grid)
    for _ in range(iterations):
        free, *_ = np.linalg.lstsq(reduced * weight[:, None], target * weight, rcond=None)
        error = np.abs(reduced @ free - target)
        weight = weight * np.sqrt(error / error.max() + 1e-15)
        weight /= weight.max()
    side = np.concatenate(([0.25 - free.sum()], free))

    # quantize and restore the exact null
    scale = 1 << HB_SCALE_BITS
    quantized = np.round(side * scale).astype(np.int64)
    quantized[0] += scale // 4 - quantized.sum()
    return halfband_from_side(quantized, taps, scale)


def halfband_figures(coef, passband, points=16384):
    scale = 1 << HB_SCALE_BITS
    response = np.abs(np.fft.rfft(coef / scale, points))
    freq = np.arange(len(response)) / points
    stop = 20 * np.log10(response[freq >= 0.5 - passband].max())
    ripple = 20 * np.log10(np.abs(response[freq <= passband] - 1).max() + 1)
    return stop, ripple


def mask_centre(mask_taps):
    return (mask_taps - 1) // 2


def design_mask_basis(mask_taps):
    """Basis BASIS[s][t] of complex band-pass taps around each 20 MHz subchannel.

    Subchannel s is centred at -150 + 20 s MHz of the 320 MS/s stream. Each
    basis filter is the least-squares fit, over the whole band, of an ideal
    20 MHz pass band. That fit is the truncated sinc, modulated to the centre.
    The centre tap sits on an integer delay, so the sum over all 16 subchannels
    is exactly a delay of mask_centre taps.
    """
    centre = mask_centre(mask_taps)
    offset = np.arange(mask_taps) - centre
    real = np.zeros((SUBCHANNELS, BASIS_TAPS), dtype=np.int64)
    imag = np.zeros((SUBCHANNELS, BASIS_TAPS), dtype=np.int64)
    for subchannel in range(SUBCHANNELS):
        frequency = (-150.0 + 20.0 * subchannel) / 320.0
        tap = np.sinc(offset / SUBCHANNELS) / SUBCHANNELS * np.exp(2j * np.pi * frequency * offset)
        real[subchannel, :mask_taps] = np.round(tap.real * MASK_UNIT)
        imag[subchannel, :mask_taps] = np.round(tap.imag * MASK_UNIT)
    return real, imag


def design_tables(mask_taps=None):
    if mask_taps is None:
        mask_taps = read_mask_taps()
    basis_real, basis_imag = design_mask_basis(mask_taps)
    return {
        "mask_taps": mask_taps,
        "hb1": design_halfband(HB1_TAPS, HB1_PASS),
        "hb2": design_halfband(HB2_TAPS, HB2_PASS),
        "engine": design_halfband(ENGINE_TAPS, ENGINE_PASS),
        "basis_real": basis_real,
        "basis_imag": basis_imag,
    }


def sv_value(value, bits):
    if value < 0:
        return f"-{bits}'sd{-value}"
    return f"{bits}'sd{value}"


def sv_row(values, bits):
    return "'{" + ", ".join(sv_value(int(v), bits) for v in values) + "}"


def sv_halfband(name, coef, passband):
    stop, ripple = halfband_figures(coef, passband)
    lines = [
        f"  // {len(coef)} taps, pass band to {passband:.3f} fs_in, stop band {stop:.1f} dB, ripple {ripple:.3f} dB",
        f"  localparam int {name}_TAPS = {len(coef)};",
        f"  localparam logic signed [{HB_COEF_BITS - 1}:0] {name}_COEF [{len(coef)}] =",
        f"    {sv_row(coef, HB_COEF_BITS)};",
    ]
    return lines


def sv_basis(name, bases, part):
    """Constant function of the basis for each accepted size."""
    lines = [f"  function automatic mask_basis_t {name}(int taps);", "    case (taps)"]
    for taps in MASK_TAPS_ACCEPTED:
        table = bases[taps][part]
        lines.append(f"      {taps}: return '{{")
        for subchannel in range(SUBCHANNELS):
            end = "," if subchannel < SUBCHANNELS - 1 else ""
            lines.append(f"        {sv_row(table[subchannel], MASK_COEF_BITS)}{end}")
        lines.append("      };")
    lines += ["      default: return '{default: '0};", "    endcase", "  endfunction"]
    return lines


def render(tables):
    bases = {taps: design_mask_basis(taps) for taps in MASK_TAPS_ACCEPTED}
    lines = [
        "// Generated by model/gen_tables.py, do not edit.",
        "package dfe_tables_pkg;",
        "",
        "  // halfband scaling",
        f"  localparam int HB_COEF_BITS = {HB_COEF_BITS};",
        f"  localparam int HB_SCALE_BITS = {HB_SCALE_BITS};",
        "",
        "  // HB1, 1280 to 640 MS/s",
    ]
    lines += sv_halfband("HB1", tables["hb1"], HB1_PASS)
    lines += ["", "  // HB2, 640 to 320 MS/s"]
    lines += sv_halfband("HB2", tables["hb2"], HB2_PASS)
    lines += ["", "  // halfband engine, every stage"]
    lines += sv_halfband("ENGINE", tables["engine"], ENGINE_PASS)
    lines += [
        "",
        "  // Masking filter bases, one per accepted MASK_TAPS, each centred on tap (MASK_TAPS - 1) / 2.",
        "  // A size outside 8 to 16 gets an all-zero basis.",
        f"  localparam int MASK_UNIT = {MASK_UNIT};",
        f"  typedef logic signed [{MASK_COEF_BITS - 1}:0] mask_basis_t [{SUBCHANNELS}][{BASIS_TAPS}];",
        "",
    ]
    lines += sv_basis("mask_basis_re", bases, 0)
    lines += [""]
    lines += sv_basis("mask_basis_im", bases, 1)
    lines += [
        "",
        "  // the basis of this build",
        "  localparam mask_basis_t MASK_BASIS_RE = mask_basis_re(dfe_pkg::MASK_TAPS);",
        "  localparam mask_basis_t MASK_BASIS_IM = mask_basis_im(dfe_pkg::MASK_TAPS);",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def main():
    tables = design_tables()
    TABLES_PATH.write_text(render(tables))
    for name, passband in (("hb1", HB1_PASS), ("hb2", HB2_PASS), ("engine", ENGINE_PASS)):
        stop, ripple = halfband_figures(tables[name], passband)
        print(f"{name}: {tables[name].tolist()} stop {stop:.1f} dB ripple {ripple:.3f} dB")
    print(f"wrote {TABLES_PATH.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
