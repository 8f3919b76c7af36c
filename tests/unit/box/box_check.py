#!/usr/bin/env python3
import dataclasses
import pathlib
import sys

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import pme_model as model  # noqa: E402

WALK_START = 24
WRITE_EDGE = 38
LOOP_LIMIT = 8192
TENSOR_CYCLES = 16

# f carries the FP32 error of t through exp(-t), which grows with t
FACTOR_TOLERANCE = 2.0 ** -18
FACTOR_SLOPE = 2.0 ** -20
COEFFICIENT_TOLERANCE = 2.0 ** -18
TENSOR_TOLERANCE = 2.0 ** -16
SMALLEST_NORMAL = 2.0 ** -126

TRICLINIC = model.Box(6.4, 1.6, 6.2, -1.1, 0.9, 6.6, 3.12)
SECOND = model.Box(6.5, -1.2, 6.3, 0.7, -1.4, 6.45, 3.0)
CUBE = model.Box(6.4, 0.0, 6.4, 0.0, 0.0, 6.4, 3.12)

LATE_WRITE = (20, 2)


def bits(value):
    return int(numpy.float32(value).view(numpy.uint32))


def single(word):
    return float(numpy.uint32(word).view(numpy.float32))


def moduli_tables():
    base = model.spline_moduli()
    index = numpy.arange(model.GRID)

    # distinct tables, so that a mixed-up axis shows
    return [
        model.fp32(base * (1.0 + 0.05 * numpy.sin(index))),
        model.fp32(base * (1.0 + 0.07 * numpy.cos(index))),
        model.fp32(base * (1.0 + 0.03 * index / model.GRID)),
    ]


def tensor_sums(seed):
    rng = numpy.random.default_rng(seed)
    energy = 10.0 ** rng.uniform(2.0, 4.0)
    moments = rng.choice((-1.0, 1.0), size=6) * 10.0 ** rng.uniform(2.0, 6.0, size=6)
    return model.fp32(numpy.concatenate([[energy], moments]))


@dataclasses.dataclass
class Step:
    command: str
    words: tuple = ()
    box: model.Box = None
    share: tuple = None
    tables: list = None
    reciprocal: numpy.ndarray = None


def plan():
    tables = moduli_tables()
    steps = [Step("reset")]

    for index in range(model.GRID):
        for axis in range(3):
            steps.append(Step("write", (index, axis, bits(tables[axis][index]))))
    for index in range(model.GRID):
        for axis in range(3):
            steps.append(Step("read", (index, axis), tables=[table.copy() for table in tables]))

    steps.append(Step("write", (7, 5, 0x12345678)))
    for axis in (5, 0, 1, 2):
        steps.append(Step("read", (7, axis), tables=[table.copy() for table in tables]))

    def loop(box, share, late_write=None):
        steps.append(Step("box", tuple(bits(value) for value in dataclasses.astuple(box))))
        steps.append(Step("share", share=share))
        words = (0, 0, 0, 0, 0)
        if late_write is not None:
            words = (1, 100, *late_write)
        steps.append(Step("loop", words, box=box.single(), share=share, tables=[table.copy() for table in tables]))

    # full share from the Nyquist corner, wrapping through the zero vector
    # into ix = 0; the inputs are scrambled after the start and a moduli
    # write arrives during the loop
    late_value = model.fp32(1.5 * tables[LATE_WRITE[1]][LATE_WRITE[0]])
    loop(TRICLINIC, (63, 40, 17, 2048), (*LATE_WRITE, bits(late_value)))
    tables[LATE_WRITE[1]][LATE_WRITE[0]] = late_value
    steps.append(Step("read", LATE_WRITE, tables=[table.copy() for table in tables]))

    reciprocal = TRICLINIC.single().reciprocal
    for seed in range(6):
        steps.append(Step("tensor", tuple(bits(value) for value in tensor_sums(seed)), reciprocal=reciprocal))

    loop(SECOND, (31, 60, 10, 1877))
    reciprocal = SECOND.single().reciprocal
    for seed in range(6, 10):
        steps.append(Step("tensor", tuple(bits(value) for value in tensor_sums(seed)), reciprocal=reciprocal))

    loop(SECOND, (3, 4, 32, 1))

    # a one-point first row, so two rows start in the walk's first window
    loop(SECOND, (31, 11, 32, 200))
    loop(SECOND, (7, 63, 32, 70))
    loop(SECOND, (5, 6, 7, 0))
    loop(SECOND, (5, 6, 7, 2049))
    for seed in range(10, 12):
        steps.append(Step("tensor", tuple(bits(value) for value in tensor_sums(seed)), reciprocal=reciprocal))

    loop(CUBE, (0, 0, 0, 70))
    reciprocal = CUBE.single().reciprocal
    steps.append(Step("tensor", tuple(bits(value) for value in tensor_sums(12)), reciprocal=reciprocal))
    steps.append(Step("idle", (10,)))
    return steps


def write_script(path):
    lines = []
    for step in plan():
        if step.command in ("box", "tensor"):
            lines.append(step.command + " " + " ".join(f"{word:08x}" for word in step.words))
        elif step.command == "write":
            index, axis, word = step.words
            lines.append(f"write {index} {axis} {word:08x}")
        elif step.command == "loop":
            scramble, delay, index, axis, word = step.words
            lines.append(f"loop {scramble} {delay} {index} {axis} {word:08x}")
        elif step.command == "share":
            lines.append("share " + " ".join(str(value) for value in step.share))
        else:
            lines.append(" ".join([step.command, *(str(value) for value in step.words)]))
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_log(path):
    blocks = []
    errors = []
    tail = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "command":
            blocks.append((fields[1], []))
        elif fields[0] == "error":
            errors.append(line)
        elif fields[0] in ("mode_errors", "end", "lanes"):
            tail.append(fields)
        elif blocks:
            blocks[-1][1].append(fields)
    return blocks, errors, tail


def done_edges(count, lanes):
    last = count - 1
    return WALK_START + 4 * (last // lanes) + 2 * (last % lanes) + WRITE_EDGE + 1


def check_loop(checks, step, lines, lanes):
    ix0, iy0, iz0, count = step.share
    name = f"loop {ix0},{iy0},{iz0} n={count}"
    writes = {}
    duplicates = 0
    done = [fields for fields in lines if fields[0] == "loop_done"]
    for fields in lines:
        if fields[0] == "write":
            key = (int(fields[1]), int(fields[2]))
            duplicates += key in writes
            writes[key] = int(fields[3], 16)

    checks.record(f"{name} done once", len(done) == 1, f"{len(done)} pulses")
    if len(done) != 1:
        return
    edges, busy, copy_ix0, copy_iy0, copy_iz0, copy_count = (int(value) for value in done[0][1:])
    checks.record(f"{name} copies", (copy_ix0, copy_iy0, copy_iz0, copy_count) == (ix0, iy0, iz0, count))

    if count == 0 or count > 2048:
        checks.record(f"{name} ends at once", edges == 0 and busy == 0 and not writes,
                      f"done after {edges} edges, busy {busy}, {len(writes)} words")
        return

    expected_edges = done_edges(count, lanes)
    checks.record(f"{name} cycles", edges == expected_edges and busy == edges and edges <= LOOP_LIMIT,
                  f"done {edges} edges after the start, busy {busy}, expected {expected_edges}, limit {LOOP_LIMIT}")

    index = model.share_points((ix0, iy0, iz0), count)
    offsets = numpy.arange(count)
    keys = [(int(offset % lanes), int(offset // lanes)) for offset in offsets]
    checks.record(f"{name} words", sorted(writes) == sorted(keys) and duplicates == 0,
                  f"{len(writes)} words, {duplicates} written twice, {count} expected")
    if sorted(writes) != sorted(keys):
        return

    box = step.box
    reciprocal = box.reciprocal
    f_model, c_model = model.influence(index, reciprocal, box.volume, box.beta, step.tables)
    k = model.wave_indices(index)
    m = k @ reciprocal.T
    t = numpy.pi ** 2 * numpy.sum(m * m, axis=1) / box.beta ** 2

    words = numpy.array([writes[key] for key in keys], dtype=numpy.uint64)
    f_word = numpy.array([single(word & 0xffffffff) for word in words])
    c_word = numpy.array([single(word >> 32) for word in words])

    zero = numpy.all(k == 0, axis=1)
    f_bound = (FACTOR_TOLERANCE + FACTOR_SLOPE * t) * numpy.abs(f_model)
    tiny = numpy.abs(f_model) < SMALLEST_NORMAL
    f_error = numpy.abs(f_word - f_model)
    f_good = numpy.where(tiny, (f_word == 0.0) | (f_error <= (FACTOR_TOLERANCE + FACTOR_SLOPE * t) * SMALLEST_NORMAL),
                         f_error <= f_bound)
    c_error = numpy.abs(c_word - c_model)
    c_good = c_error <= COEFFICIENT_TOLERANCE * numpy.abs(c_model)
    f_good = numpy.where(zero, f_word == 0.0, f_good)
    c_good = numpy.where(zero, c_word == 0.0, c_good)

    live = ~zero & ~tiny
    f_relative = numpy.max(f_error[live] / numpy.abs(f_model[live]))
    f_scaled = numpy.max(f_error[live] / f_bound[live])
    c_relative = numpy.max(c_error[~zero] / numpy.abs(c_model[~zero]))
    plain = int(numpy.sum(f_error[live] > FACTOR_TOLERANCE * numpy.abs(f_model[live])))
    bad = numpy.flatnonzero(~(f_good & c_good))
    detail = (f"max f error {f_relative:.2e} relative ({f_scaled:.2f} of its bound, t up to {numpy.max(t):.1f}, "
              f"{plain} beyond 2^-18 alone), max c error {c_relative:.2e}, {int(numpy.sum(tiny))} below FP32 range")
    if bad.size:
        first = bad[0]
        detail += (f"; {bad.size} out of tolerance, first offset {first} index {tuple(index[first])} "
                   f"f {f_word[first]:.7e} vs {f_model[first]:.7e}, c {c_word[first]:.7e} vs {c_model[first]:.7e}")
    checks.record(f"{name} factors", bad.size == 0, detail)
    if zero.any():
        checks.record(f"{name} zero vector", bool(numpy.all(words[zero] == 0)), f"offset {int(numpy.flatnonzero(zero)[0])}")


def check_tensor(checks, step, lines, number):
    results = [fields for fields in lines if fields[0] == "tensor"]
    name = f"tensor {number}"
    checks.record(f"{name} done once", len(results) == 1)
    if len(results) != 1:
        return
    cycles = int(results[0][1])
    energy = int(results[0][2], 16)
    virial = numpy.array([single(int(word, 16)) for word in results[0][3:9]])

    sums = numpy.array([single(word) for word in step.words])
    reciprocal = step.reciprocal
    expected = model.virial(sums[0], sums[1:], reciprocal)
    weight = numpy.abs(reciprocal)
    spread = weight @ model.moment_matrix(numpy.abs(sums[1:])) @ weight.T
    scale = numpy.array([spread[i, j] + (abs(sums[0]) if i == j else 0.0) for i, j in model.MOMENTS])
    error = numpy.abs(virial - expected) / scale
    checks.record(f"{name} cycles", cycles == TENSOR_CYCLES, f"{cycles} cycles")
    checks.record(f"{name} energy", energy == step.words[0])
    checks.record(f"{name} virial", bool(numpy.all(error <= TENSOR_TOLERANCE)),
                  f"max error {numpy.max(error):.2e} of the scale")


def check(log_path):
    checks = Checks()
    steps = plan()
    blocks, errors, tail = read_log(log_path)

    commands = [step.command for step in steps]
    logged = [command for command, _ in blocks]
    checks.record("script ran to the end", logged == commands and any(fields[0] == "end" for fields in tail),
                  f"{len(logged)} of {len(commands)} commands")
    if logged != commands:
        print(f"box: {checks.passed} passed, {checks.failed} failed")
        return 1

    lanes = next((int(fields[1]) for fields in tail if fields[0] == "lanes"), 0)
    reads = bad_reads = 0
    tensors = 0
    for step, (_, lines) in zip(steps, blocks):
        if step.command == "read":
            index, axis = step.words
            fields = [fields for fields in lines if fields[0] == "moduli_read"]
            expected = bits(step.tables[axis][index]) if axis < 3 else 0
            reads += 1
            if len(fields) != 1 or int(fields[0][3], 16) != expected:
                bad_reads += 1
                print(f"  read {index} {axis}: {fields} expected {expected:08x}")
        elif step.command == "loop":
            check_loop(checks, step, lines, lanes)
            if step.words[0]:
                written = [fields for fields in lines if fields[0] == "moduli_written"]
                checks.record("moduli write during the loop waits for its end",
                              len(written) == 1 and int(written[0][3]) > 0,
                              f"acknowledged {written[0][3] if written else '?'} edges after loop_done")
        elif step.command == "tensor":
            check_tensor(checks, step, lines, tensors)
            tensors += 1
    checks.record("moduli reads", bad_reads == 0, f"{reads} reads, {bad_reads} wrong")

    mode = [int(fields[2]) for fields in tail if fields[0] == "mode_errors"]
    checks.record("lane arithmetic only in loop mode", len(mode) == lanes > 0 and sum(mode) == 0, f"{sum(mode)} violations")
    checks.record("protocol errors", not errors, "; ".join(errors[:3]))
    print(f"box: {checks.passed} passed, {checks.failed} failed")
    return 0 if checks.failed == 0 else 1


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in ("script", "check"):
        print("usage: box_check.py script FILE | check LOG")
        return 2
    if sys.argv[1] == "script":
        write_script(sys.argv[2])
        return 0
    return check(sys.argv[2])


if __name__ == "__main__":
    sys.exit(main())
