#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from bank_duty import ActivityError, read_window  # noqa: E402
from power_ratio import RUNS  # noqa: E402

PERIOD_NS = 0.909


def simulate(bench, arguments, log, timeout):
    try:
        with open(log, "w") as out:
            result = subprocess.run([bench] + arguments, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ActivityError(f"{bench} did not finish: {error}")
    return result.returncode, open(log).read()


# OpenSTA's read_vcd stops on a real value (the bench's time variables), so
# real variables leave the dump; it holds the netlist's wires only otherwise
def drop_real_variables(dump):
    kept = dump + ".part"
    real = set()
    with open(dump) as source, open(kept, "w") as out:
        header = True
        for line in source:
            if header:
                fields = line.split()
                if len(fields) >= 5 and fields[0] == "$var" and fields[1] == "real":
                    real.add(fields[3])
                    continue
                if line.startswith("$enddefinitions"):
                    header = False
            elif line[:1] in ("r", "R") and line.split()[-1] in real:
                continue
            out.write(line)
    if header:
        raise ActivityError(f"{dump} has no end of definitions")
    os.replace(kept, dump)
    return len(real)


# a plain run checks the bench and gives the window, a second run dumps it
def activity(bench, build, run, start, end, margin, timeout):
    began = time.time()
    log = os.path.join(build, f"{run}.log")
    code, text = simulate(bench, [f"+test={run}", f"+period_ns={PERIOD_NS}"], log, timeout)
    if code != 0 or not re.search(r"^BENCH PASS$", text, re.M):
        failures = re.findall(r"^(?:error at|BENCH FAIL).*$", text, re.M)
        raise ActivityError(f"the {run} run fails on the netlist, see {log}: {'; '.join(failures[:3])}")
    window = read_window(log, start, end)
    checked = time.time() - began

    dump = os.path.join(build, f"{run}.vcd")
    dump_log = os.path.join(build, f"{run}.dump.log")
    first = max(0.0, window[0] - margin * PERIOD_NS)
    last = window[1] + margin * PERIOD_NS
    code, text = simulate(bench, [f"+test={run}", f"+period_ns={PERIOD_NS}", f"+dump={dump}",
                                  f"+dump_from_ns={first:.3f}", f"+dump_to_ns={last:.3f}"], dump_log, timeout)
    # the bench can end before the window's margin does
    if code != 0 or not re.search(r"^(dump from |BENCH PASS$)", text, re.M) or re.search(r"^error at", text, re.M):
        raise ActivityError(f"the dump of the {run} run did not end as planned, see {dump_log}")
    drop_real_variables(dump)
    size = os.path.getsize(dump) / 1e9
    return (f"{run}: bench PASS in {checked:.0f} s, window {window[0]:.3f} to {window[1]:.3f} ns, "
            f"dump {first:.3f} to {last:.3f} ns in {time.time() - began - checked:.0f} s, {size:.2f} GB")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True, help="the Verilator image of the testbench on the netlist")
    parser.add_argument("--build", required=True)
    parser.add_argument("--runs", nargs="+", default=[run for run, _, _ in RUNS])
    parser.add_argument("--margin-cycles", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    windows = {run: (start, end) for run, start, end in RUNS}
    unknown = [run for run in args.runs if run not in windows]
    if unknown:
        print(f"gate_activity: cannot run: no window for the runs {', '.join(unknown)}")
        return 2

    failed = False
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {run: pool.submit(activity, args.bench, args.build, run, *windows[run], args.margin_cycles, args.timeout)
                   for run in args.runs}
        for run, future in futures.items():
            try:
                print(future.result())
            except ActivityError as error:
                print(f"gate_activity: {error}")
                failed = True
    if failed:
        return 2
    print("gate_activity: every run passes on the netlist and is dumped over its window")
    return 0


if __name__ == "__main__":
    sys.exit(main())
