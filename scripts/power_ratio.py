#!/usr/bin/env python3
import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

from bank_duty import UNITS, ActivityError, read_window
from clock_gating import NetlistError
from gate_activity.power_breakdown import BreakdownError, breakdown, print_tables

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW = os.path.join(os.path.dirname(HERE), "flow")
RUNS = [("workload", "sweep_start_ns", "sweep_end_ns"),
        ("idle", "idle_start_ns", "idle_end_ns"),
        ("half_rate", "half_rate_start_ns", "half_rate_end_ns")]


# the window's part of a dump, moved to time 0 and opened with every value
def trim(path, window, output):
    try:
        source = open(path)
    except OSError as error:
        raise ActivityError(f"cannot read {path}: {error.strerror}")
    with source, open(output, "w") as out:
        header = []
        for line in source:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise ActivityError(f"{path}: no $enddefinitions, not a VCD")
        match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", "".join(header))
        if not match:
            raise ActivityError(f"{path}: cannot read its timescale")
        scale = int(match.group(1)) * UNITS[match.group(2)]
        start = math.ceil(window[0] / scale)
        end = math.floor(window[1] / scale)
        out.writelines(header)

        values = {}
        started = False
        time = None
        for line in source:
            first = line[:1]
            if first == "#":
                if time is None and int(line[1:]) > start:
                    raise ActivityError(f"{path} starts at {int(line[1:]) * scale:.3f} ns, after the window starts at {window[0]:.3f} ns")
                time = int(line[1:])
                if time > end:
                    break
                if time >= start and not started:
                    out.write("#0\n$dumpvars\n")
                    out.writelines(values.values())
                    out.write("$end\n")
                    started = True
                if started and time > start:
                    out.write(f"#{time - start}\n")
            elif first in "01xXzZ":
                if started:
                    out.write(line)
                else:
                    values[line[1:].strip()] = line
            elif first in "bBrR":
                if started:
                    out.write(line)
                else:
                    values[line.split()[1]] = line
            elif first == "$" or line.strip() == "":
                continue
            else:
                raise ActivityError(f"{path}: cannot read '{line.strip()}'")
        if not started or time < end:
            raise ActivityError(f"{path} ends at {(time or 0) * scale:.3f} ns, before the window ends at {window[1]:.3f} ns")
        out.write(f"#{end - start}\n")


def standard_cell_power(report):
    groups = dict(re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", report, re.M))
    if set(groups) != {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"}:
        raise ActivityError("no power table in the OpenROAD log")
    counts = dict(re.findall(r"^(\w+)\s+(\d+)\s*$", report, re.M))
    total_pins = sum(int(count) for count in counts.values())
    if total_pins == 0:
        raise ActivityError("no activity annotation report in the OpenROAD log")
    annotated = 100.0 * (total_pins - int(counts.get("unannotated", 0))) / total_pins
    power = float(groups["Total"]) - float(groups["Macro"]) - float(groups["Pad"])
    return power, annotated


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--netlist")
    parser.add_argument("--spef", default="")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--top", default="pme_engine")
    parser.add_argument("--scope", required=True, help="instance of the design in the VCD, as a/b/dut")
    for run, start, end in RUNS:
        parser.add_argument(f"--{run.replace('_', '-')}", required=True, help=f"VCD of the {run} run")
        parser.add_argument(f"--{run.replace('_', '-')}-log", required=True, help=f"its log with FIGURE {start} and {end}")
    parser.add_argument("--build", required=True)
    parser.add_argument("--max-idle-pct", type=float, default=15.0)
    parser.add_argument("--max-half-rate-pct", type=float, default=60.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--breakdown", metavar="NETLIST", help="the design's netlist, to break each run's power down by unit")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # the three runs are timed in parallel sessions, each with its own trimmed dump
    def measure(run, start, end):
        window = read_window(getattr(args, f"{run}_log"), start, end)
        trimmed = os.path.join(args.build, f"{run}.vcd")
        trim(getattr(args, run), window, trimmed)
        instances = os.path.join(args.build, f"{run}.instances.rpt") if args.breakdown else ""
        environment = dict(os.environ,
                           PLATFORM_DIR=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"),
                           FLOW_DIR=FLOW, CORNERS="tt", SDC_FILE=args.sdc,
                           POWER_ODB=args.odb or "", POWER_NETLIST=args.netlist or "",
                           POWER_TOP=args.top, POWER_SPEF=args.spef,
                           POWER_VCD=trimmed, POWER_SCOPE=args.scope, POWER_INSTANCES=instances)
        log = os.path.join(args.build, f"{run}.log")
        try:
            result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(HERE, "power_ratio.tcl")],
                                    env=environment, capture_output=True, text=True, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ActivityError(f"OpenROAD did not finish: {error}")
        with open(log, "w") as out:
            out.write(result.stdout + result.stderr)
        if result.returncode != 0 or re.search(r"^\[ERROR|^Error", result.stdout + result.stderr, re.M):
            raise ActivityError(f"OpenROAD failed on the {run} run, see {log}")
        return window, *standard_cell_power(result.stdout)

    power = {}
    try:
        with ThreadPoolExecutor(max_workers=len(RUNS)) as pool:
            futures = [(run, pool.submit(measure, run, start, end)) for run, start, end in RUNS]
            for run, future in futures:
                window, power[run], annotated = future.result()
                print(f"{run}: window {window[0]:.3f} to {window[1]:.3f} ns, standard-cell power {power[run] * 1e3:.4g} mW, "
                      f"activity from the VCD on {annotated:.1f}% of pins")
                if annotated < args.min_annotated_pct:
                    raise ActivityError(f"the {run} VCD annotates {annotated:.1f}% of pins, "
                                        f"at least {args.min_annotated_pct}% needed")
    except ActivityError as error:
        print(f"power_ratio: cannot run: {error}")
        return 2

    if power["workload"] <= 0:
        print("power_ratio: cannot run: no full-load power")
        return 2
    idle = 100.0 * power["idle"] / power["workload"]
    half_rate = 100.0 * power["half_rate"] / power["workload"]
    print(f"FIGURE power_idle_pct {idle:.2f}")
    print(f"FIGURE power_half_rate_pct {half_rate:.2f}")
    if args.breakdown:
        reports = {run: os.path.join(args.build, f"{run}.instances.rpt") for run, _, _ in RUNS}
        try:
            print_tables(breakdown(args.breakdown, args.top, reports), "workload", "half_rate")
        except (BreakdownError, NetlistError) as error:
            print(f"power_ratio: cannot run: no breakdown: {error}")
            return 2

    failed = False
    if idle > args.max_idle_pct:
        print(f"power_ratio: FAIL, idle power is {idle:.2f}% of full load, at most {args.max_idle_pct}% allowed")
        failed = True
    if half_rate > args.max_half_rate_pct:
        print(f"power_ratio: FAIL, half-rate power is {half_rate:.2f}% of full load, at most {args.max_half_rate_pct}% allowed")
        failed = True
    if failed:
        return 1
    print("power_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
