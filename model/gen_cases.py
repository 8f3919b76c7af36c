#!/usr/bin/env python3
import dataclasses
import math
import pathlib
import struct
import sys

import numpy

import pme_model as model

WORKLOAD_BOX = model.Box(6.4, 1.6, 6.2, -1.1, 0.9, 6.6, 3.12)
CUBE_BOX = model.Box(6.4, 0.0, 6.4, 0.0, 0.0, 6.4, 3.12)
SECOND_BOX = model.Box(6.5, -1.2, 6.3, 0.7, -1.4, 6.45, 3.0)

SPIKES = 8
SPIKE_CHARGE = 2000.0

BOX_ADDRESS = 0x0010
BETA_ADDRESS = 0x0016
START_ADDRESS = 0x0018
COUNT_ADDRESS = 0x0019
MODULI_ADDRESS = 0x1000
CONTROL_ADDRESS = 0x0001
BOX_CHANGE = 0x1
END_LINE = "ffff00000000"


@dataclasses.dataclass(frozen=True)
class Case:
    name: str
    box: model.Box
    start: tuple
    count: int
    seeds: tuple
    scale: int
    neutral: tuple = ()
    box_only: bool = False


CASES = (
    Case("workload", WORKLOAD_BOX, (7, 21, 5), 2048, (101, 102, 103, 104), 4),
    Case("edge_zero", CUBE_BOX, (0, 0, 0), 2048, (201, 202), 1, neutral=(202,)),
    Case("odd", WORKLOAD_BOX, (31, 60, 10), 1877, (301, 302), 20),
    Case("single", WORKLOAD_BOX, (3, 4, 32), 1, (401, 402), 20),
    Case("pair", WORKLOAD_BOX, (3, 4, 31), 2, (501, 502), 19),
    Case("row_start", WORKLOAD_BOX, (7, 63, 32), 70, (601, 602), 4),
    Case("box_b", SECOND_BOX, (7, 21, 5), 2048, (101, 102), 4, box_only=True),
)


def charge_grid(seed, scale=0):
    rng = numpy.random.default_rng(seed)
    grid = rng.standard_normal((model.GRID,) * 3)
    sites = rng.integers(0, model.GRID, size=(SPIKES, 3))
    grid[tuple(sites.T)] = SPIKE_CHARGE * rng.choice((-1.0, 1.0), size=SPIKES)
    return numpy.ldexp(grid, scale)


def input_spectrum(seed, scale, neutral=False):
    spectrum = numpy.fft.rfftn(charge_grid(seed, scale))

    # neutral grid, so the zero vector arrives as exactly 0 + 0i
    if neutral:
        spectrum[0, 0, 0] = 0.0

    return model.fp32(spectrum.real) + 1j * model.fp32(spectrum.imag)


def moduli_tables():
    table = model.fp32(model.spline_moduli())
    return (table, table, table)


def case_shares(case):
    box = case.box.single()
    moduli = moduli_tables()
    beats = (case.count + 1) // 2
    index = model.share_points(case.start, 2 * beats)

    shares = []
    for seed in case.seeds:
        spectrum = input_spectrum(seed, case.scale, seed in case.neutral)
        values = spectrum[index[:, 0], index[:, 1], index[:, 2]]
        result = model.share_result(values[:case.count], index[:case.count], box, moduli)
        shares.append((values, result))
    return shares


def hex_word(value, digits):
    return format(int(value), f"0{digits}x")


def double_hex(value):
    return struct.pack(">d", float(value)).hex()


def register_lines(case):
    box = case.box.single()
    words = model.fp32_bits([box.ax, box.bx, box.by, box.cx, box.cy, box.cz])
    writes = [(BOX_ADDRESS + offset, word) for offset, word in enumerate(words)]
    writes.append((BETA_ADDRESS, model.fp32_bits(box.beta)))

    # a mid-sweep box change leaves bounds and moduli as the workload set them
    if not case.box_only:
        ix0, iy0, iz0 = case.start
        writes.append((START_ADDRESS, ix0 << 16 | iy0 << 8 | iz0))
        writes.append((COUNT_ADDRESS, case.count))
        tables = [model.fp32_bits(table) for table in moduli_tables()]
        for i in range(model.GRID):
            for axis, table in enumerate(tables):
                writes.append((MODULI_ADDRESS + 8 * i + axis, table[i]))

    writes.append((CONTROL_ADDRESS, BOX_CHANGE))
    return [hex_word(address, 4) + hex_word(data, 8) for address, data in writes] + [END_LINE]


def beat_words(values):
    re = model.fp32_bits(values.real)
    im = model.fp32_bits(values.imag)
    return ["".join(hex_word(word, 8) for word in (im[j + 1], re[j + 1], im[j], re[j]))
            for j in range(0, len(values), 2)]


def beat_lines(values):
    words = beat_words(values)
    return ["0" + line for line in words[:-1]] + ["1" + words[-1]]


def output_lines(result, beats):
    scaled = numpy.zeros(2 * beats, dtype=complex)
    scaled[:len(result.index)] = result.scaled
    return beat_words(scaled)


def result_lines(result):
    values = [result.energy, *result.virial, *result.raw, *result.tolerance]
    return [double_hex(value) for value in values]


def factor_lines(result):
    f = model.fp32_bits(result.f)
    c = model.fp32_bits(result.c)
    return [hex_word(high, 8) + hex_word(low, 8) for high, low in zip(c, f)]


def tolerance_lines(case, result, beats):
    box = case.box.single()
    relative = numpy.full(2 * beats, model.SCALED_TOLERANCE)
    relative[:len(result.index)] = model.scaled_tolerance(result.index, box.reciprocal, box.beta)
    bits = model.fp32_bits(relative)
    return [hex_word(bits[2 * beat + 1], 8) + hex_word(bits[2 * beat], 8) for beat in range(beats)]


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(case, folder):
    shares = case_shares(case)
    beats = (case.count + 1) // 2

    beat_text = []
    output_text = []
    result_text = []
    for values, result in shares:
        if result.overflow:
            raise SystemExit(f"{case.name}: a term reaches 2^36")
        beat_text += beat_lines(values)
        output_text += output_lines(result, beats)
        result_text += result_lines(result)

    write_lines(folder / f"{case.name}.cfg.mem", register_lines(case))
    write_lines(folder / f"{case.name}.beats.mem", beat_text)
    write_lines(folder / f"{case.name}.out.mem", output_text)
    write_lines(folder / f"{case.name}.res.mem", result_text)
    write_lines(folder / f"{case.name}.factors.mem", factor_lines(shares[0][1]))
    write_lines(folder / f"{case.name}.tol.mem", tolerance_lines(case, shares[0][1], beats))
    write_lines(folder / f"{case.name}.n.mem", [hex_word(case.count, 3)] * len(shares))
    return shares


def headroom(shares):
    term = max(float(numpy.max(numpy.abs(result.terms))) for _, result in shares)
    total = max(float(numpy.max(numpy.abs(result.raw))) for _, result in shares)
    return term, total


def main():
    folder = pathlib.Path(__file__).resolve().parents[1] / "tests" / "cases"
    if len(sys.argv) > 1:
        folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    print(f"{'case':10} {'largest term':>14} {'log2':>7} {'largest sum':>14} {'log2':>7}")
    for case in CASES:
        term, total = headroom(write_case(case, folder))
        print(f"{case.name:10} {term:14.6g} {math.log2(term):7.2f} {total:14.6g} {math.log2(total):7.2f}")


if __name__ == "__main__":
    main()
