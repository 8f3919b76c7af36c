#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import textwrap
import tomllib

RUNS = [("workload", "Sustained", "sweep_start_ns", "sweep_end_ns"),
        ("idle", "Idle", "idle_start_ns", "idle_end_ns"),
        ("half_rate", "Half-rate", "half_rate_start_ns", "half_rate_end_ns")]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"

# the specification's limits
MAX_IDLE_PCT = 15.0
MAX_HALF_RATE_PCT = 60.0
MAX_BANK_PCT = 30.0
MIN_GATED_PCT = 92.0
MAX_SLVT_PCT = 35.0
SPEC_BANK_ENABLED_MW = 1.6
SPEC_BANK_DISABLED_MW = 0.05
SPEC_MODULI_MW = 0.8


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as stream:
            return stream.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise ReportError(f"{path} is not TOML: {error}")


def unparsed(path, line):
    raise ReportError(f"unparsed line in {path}: '{line.strip()}'")


def figures(path, lines):
    found = {}
    for line in lines:
        if line.startswith("FIGURE"):
            match = re.fullmatch(rf"FIGURE (\w+) ({NUMBER})\s*", line)
            if not match:
                unparsed(path, line)
            found[match.group(1)] = float(match.group(2))
    return found


def need(path, found, *names):
    for name in names:
        if name not in found:
            raise ReportError(f"{path} has no {name}")
    return [found[name] for name in names]


def verdict(path, lines, check):
    results = []
    for line in lines:
        match = re.match(rf"{check}: (PASS|FAIL|cannot run)(.*)$", line)
        if match:
            if match.group(1) == "cannot run":
                raise ReportError(f"{path}: the check could not run: {line.strip()}")
            results.append((match.group(1), match.group(2)))
    if not results:
        raise ReportError(f"{path} has no verdict line of {check}")
    outcome = "FAIL" if any(result == "FAIL" for result, _ in results) else "PASS"
    return outcome, " ".join(rest for _, rest in results)


# the power table of OpenROAD's report_power, in W
def power_groups(path):
    lines = read_lines(path)
    start = next((i for i, line in enumerate(lines) if re.match(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", line)), None)
    if start is None:
        raise ReportError(f"{path} has no power table")
    groups = {}
    for line in lines[start + 1:]:
        if re.fullmatch(r"\s*Power\s+Power\s+Power\s+Power \(Watts\)\s*", line) or re.fullmatch(r"-+", line.strip()):
            continue
        match = re.fullmatch(rf"(\w+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}%\s*", line)
        if not match:
            unparsed(path, line)
        groups[match.group(1)] = float(match.group(5))
        if match.group(1) == "Total":
            break
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: the power table has no {', '.join(missing)} row")
    return groups


def power_ratio_log(path):
    lines = read_lines(path)
    windows = {}
    for line in lines:
        if not re.match(r"(workload|idle|half_rate): window", line):
            continue
        match = re.fullmatch(rf"(\w+): window ({NUMBER}) to ({NUMBER}) ns, standard-cell power ({NUMBER}) mW, "
                             rf"activity from the VCD on ({NUMBER})% of pins", line)
        if not match:
            unparsed(path, line)
        windows[match.group(1)] = tuple(float(match.group(index)) for index in range(2, 6))
    for run, *_ in RUNS:
        if run not in windows:
            raise ReportError(f"{path} has no window line of the {run} run")
    found = figures(path, lines)
    idle, half_rate = need(path, found, "power_idle_pct", "power_half_rate_pct")
    return windows, idle, half_rate, verdict(path, lines, "power_ratio")[0]


def bank_duty_log(path):
    lines = read_lines(path)
    banks = []
    idle_cycles = None
    for line in lines:
        if "enabled on" in line:
            match = re.fullmatch(r"\s+(\S+): enabled on (\d+) of (\d+) cycles, unknown on (\d+), (" + NUMBER + r")%", line)
            if not match:
                unparsed(path, line)
            name = re.sub(r"^.*?(u_lane\[\d\])\.u_lane\.(bank\[\d\]).*$", r"\1 \2", match.group(1))
            banks.append((name, int(match.group(2)), int(match.group(3)), int(match.group(4)), float(match.group(5))))
        elif "banks enabled or unknown" in line:
            match = re.fullmatch(r"\s+idle: (\d+) cycles, banks enabled or unknown on (\d+) bank cycles", line)
            if not match:
                unparsed(path, line)
            idle_cycles = (int(match.group(1)), int(match.group(2)))
    if not banks:
        raise ReportError(f"{path} has no bank lines")
    if idle_cycles is None:
        raise ReportError(f"{path} has no idle line")
    found = figures(path, lines)
    worst, idle_enabled = need(path, found, "bank_duty_max_pct", "bank_idle_enabled_cycles")
    return banks, idle_cycles, worst, idle_enabled, verdict(path, lines, "bank_duty")[0]


def share_log(path, check, figure, bound):
    lines = read_lines(path)
    value = need(path, figures(path, lines), figure)[0]
    outcome, rest = verdict(path, lines, check)
    match = re.search(rf"(at least|at most) ({NUMBER})%", rest)
    if not match:
        raise ReportError(f"{path}: the verdict of {check} names no limit")
    if float(match.group(2)) != bound:
        raise ReportError(f"{path}: {check} was run against {match.group(2)}%, the specification's limit is {bound}%")
    return value, outcome


def instance_macros(path, macros):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise ReportError(f"{path} has no instance table header")
    counts = dict.fromkeys(macros, 0)
    liberty = 0.0
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or not re.fullmatch(NUMBER, fields[5]):
            unparsed(path, line)
        if fields[1] in counts:
            counts[fields[1]] += 1
            liberty += float(fields[5])
    return counts, liberty * 1e3


def ir_log(path):
    values = {}
    for line in read_lines(path):
        match = re.fullmatch(rf"(Worstcase IR drop|Percentage drop|Total power|Supply voltage)\s*:\s*({NUMBER})\s*(V|W|%)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
        elif re.match(r"(Worstcase IR drop|Percentage drop|Total power|Supply voltage)", line):
            unparsed(path, line)
    need(path, values, "Worstcase IR drop", "Percentage drop", "Total power", "Supply voltage")
    return values


def keepout(path):
    for line in read_lines(path):
        if line.startswith("floorplan: keep-out"):
            match = re.fullmatch(rf"floorplan: keep-out ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}), ({NUMBER}) um2", line)
            if not match:
                unparsed(path, line)
            return tuple(float(match.group(index)) for index in range(1, 5))
    raise ReportError(f"{path} has no keep-out line")


# bumps from their feed points: a bump's points lie a few um apart, and
# bumps of one rail 50 um apart
def bumps(points, reach=10.0):
    groups = [[(x, y)] for _, x, y in points]
    merged = True
    while merged:
        merged = False
        for i in range(len(groups)):
            for j in range(i + 1, len(groups)):
                if any(math.hypot(a[0] - b[0], a[1] - b[1]) <= reach for a in groups[i] for b in groups[j]):
                    groups[i].extend(groups.pop(j))
                    merged = True
                    break
            if merged:
                break
    centres = [(sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group)) for group in groups]
    columns = sorted({round(x, 1) for x, _ in centres})
    rows = sorted({round(y, 1) for _, y in centres})
    pitches = sorted({round(b - a, 1) for a, b in zip(columns, columns[1:])} | {round(b - a, 1) for a, b in zip(rows, rows[1:])})
    present = {(round(x, 1), round(y, 1)) for x, y in centres}
    absent = [(x, y) for x in columns for y in rows if (x, y) not in present]
    return centres, columns, rows, pitches, absent


def bump_counts(path):
    counts = {}
    for line in read_lines(path):
        if re.match(r"pdn: \d+ \w+ bumps", line):
            # the grid stage names each rail's bumps and the feed points that it
            # printed for them
            match = re.fullmatch(r"pdn: (\d+) (VDD|VSS) bumps(?:, \d+ source points)?", line)
            if not match:
                unparsed(path, line)
            counts[match.group(2)] = int(match.group(1))
    return counts


def where(x, y, box):
    left, bottom, right, top = box
    if left <= x <= right and bottom <= y <= top:
        return "inside the keep-out"
    sides = []
    if x < left:
        sides.append(("west", left - x))
    if x > right:
        sides.append(("east", x - right))
    if y < bottom:
        sides.append(("south", bottom - y))
    if y > top:
        sides.append(("north", y - top))
    if len(sides) == 2:
        return f"{sides[1][0]}-{sides[0][0]} of the keep-out's corner"
    side, distance = sides[0]
    text = f"{distance:.1f} um {side} of the keep-out"
    near = [name for name, edge in (("south", bottom), ("north", top)) if side in ("west", "east") and abs(y - edge) < 10] + \
           [name for name, edge in (("west", left), ("east", right)) if side in ("south", "north") and abs(x - edge) < 10]
    if near:
        corner = f"{near[0]}-{side}" if side in ("west", "east") else f"{side}-{near[0]}"
        text += f", beside its {corner} corner"
    return text


def mw(value):
    if value == 0:
        return "0"
    digits = max(0, 2 - math.floor(math.log10(abs(value))))
    return f"{value:.{digits}f}"


def signed(value):
    return f"{value:+.2f}".replace("-", "\u2212")


def grouped(value, digits):
    return f"{value:,.{digits}f}"


def table(title, header, rows, widths):
    lines = [f".. list-table:: {title}" if title else ".. list-table::", "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="the run's build folder, with signoff/, checks_gate/ and flow/")
    parser.add_argument("--config", required=True, help="the sign-off configuration that the run used")
    parser.add_argument("--bumps", required=True, help="the sign-off power sources that the run used")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--design", default="pme_engine")
    args = parser.parse_args()

    return generate("power_report", report, args)


def report(args):
    if not args.run.strip() or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        raise ReportError(f"the run needs a name and a commit, not '{args.run}' and '{args.commit}'")
    build = args.build
    signoff = os.path.join(build, "signoff", args.design)
    checks = os.path.join(build, "signoff")
    gate = os.path.join(build, "checks_gate")

    # activity windows and the sustained run's figures
    windows, idle_pct, half_rate_pct, ratio_outcome = power_ratio_log(os.path.join(checks, "check-power-ratio.log"))
    sustained = {}
    for run, _, start, end in RUNS:
        path = os.path.join(gate, "activity", f"{run}.log")
        found = figures(path, read_lines(path))
        window = need(path, found, start, end)
        if any(abs(a - b) > 0.0005 for a, b in zip(window, windows[run][:2])):
            raise ReportError(f"the {run} window of the power ratio ({windows[run][0]} to {windows[run][1]} ns) "
                              f"is not that of {path} ({window[0]} to {window[1]} ns)")
        if run == "workload":
            sustained = dict(zip(("share_cycles", "box_cycles"), need(path, found, "share_cycles", "box_cycles")))

    # flow's power by group at TT
    groups = {run: power_groups(os.path.join(gate, "power", f"{run}.log")) for run, *_ in RUNS}
    cells = {run: (table["Total"] - table["Macro"] - table["Pad"]) * 1e3 for run, table in groups.items()}

    # own checks
    banks, idle_banks, bank_worst, idle_enabled, bank_outcome = bank_duty_log(os.path.join(checks, "check-bank-duty.log"))
    gated_pct, gated_outcome = share_log(os.path.join(checks, "check-gating.log"), "clock_gating", "clock_gated_pct", MIN_GATED_PCT)
    slvt_pct, slvt_outcome = share_log(os.path.join(checks, "check-slvt.log"), "slvt_share", "slvt_share_pct", MAX_SLVT_PCT)

    # sign-off's power and drop
    json_path = os.path.join(signoff, "report.json")
    result = read_json(json_path)
    try:
        figure = {name: float(value) for name, value in result["figures"].items()}
        power_check = result["checks"]["power"]
        ir_check = result["checks"]["ir"]
    except (KeyError, TypeError, ValueError) as error:
        raise ReportError(f"{json_path} has no {error}")
    power_names = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                   "pad_power_mw", "period_clk_ns"]
    signoff_power = dict(zip(power_names, need(json_path, figure, *power_names)))
    period = signoff_power["period_clk_ns"]
    counted = [note for note in power_check.get("notes", []) if note.startswith("activity is counted")]
    if len(counted) != 1:
        raise ReportError(f"{json_path}: the power check states no window")
    match = re.fullmatch(rf"activity is counted from ({NUMBER}) to ({NUMBER}) ns of the run's ({NUMBER})", counted[0])
    if not match:
        unparsed(json_path, counted[0])
    signoff_window = (float(match.group(1)), float(match.group(2)))

    config = read_toml(args.config)
    stated = config.get("power", {}).get("macro_mw", {})
    if not stated:
        raise ReportError(f"{args.config} states no macro power (power.macro_mw)")
    counts, liberty_macros = instance_macros(os.path.join(signoff, "power", "instances.tsv"), stated)
    stated_total = sum(counts[macro] * stated[macro] for macro in stated)
    if any(count == 0 for count in counts.values()):
        raise ReportError(f"sign-off's instance table holds none of {[m for m, c in counts.items() if not c]}")
    if abs(signoff_power["macro_power_mw"] - liberty_macros - stated_total) > 0.01:
        raise ReportError(f"sign-off's macro power {signoff_power['macro_power_mw']:.3f} mW is not its Liberty part "
                          f"{liberty_macros:.3f} mW plus the stated {stated_total:.3f} mW")

    drops = {}
    for item in ir_check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        found = re.fullmatch(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at (\S+) \(({NUMBER}), ({NUMBER})\)",
                             item.get("text", ""))
        if not found:
            unparsed(json_path, item.get("text", ""))
        drops[match.group(1)] = (float(found.group(1)), float(found.group(2)), float(found.group(3)), found.group(4),
                                 float(found.group(5)), float(found.group(6)), item.get("status", ""))
    feeds = {}
    for note in ir_check.get("notes", []):
        for net, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", note):
            feeds[net] = int(count)
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise ReportError(f"{json_path}: the ir check has no drop/{net} item")
        if net not in feeds:
            raise ReportError(f"{json_path}: the ir check states no feed points of {net}")
        log = ir_log(os.path.join(signoff, "ir", f"{net}.log"))
        if abs(log["Percentage drop"] - drops[net][0]) > 0.01:
            raise ReportError(f"{net}: sign-off's item says {drops[net][0]}%, its log {log['Percentage drop']}%")
        if abs(log["Total power"] * 1e3 - signoff_power["power_mw"]) > 0.01 * signoff_power["power_mw"]:
            raise ReportError(f"{net}: the drop was solved at {log['Total power']} W, not at sign-off's power")

    sources = read_toml(args.bumps).get("power", {}).get("sources", {})
    pattern = {}
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise ReportError(f"{args.bumps} has no sources.{net}")
        if len(points) != feeds[net]:
            raise ReportError(f"{args.bumps} lists {len(points)} {net} feed points, the run fed {feeds[net]}")
        pattern[net] = bumps(points)
    grid_counts = bump_counts(os.path.join(build, "flow", "logs", "pdn.log"))
    for net in ("VDD", "VSS"):
        if grid_counts.get(net) != len(pattern[net][0]):
            raise ReportError(f"{args.bumps} gives {len(pattern[net][0])} {net} bumps, the grid stage laid {grid_counts.get(net)}")
    box = keepout(os.path.join(build, "flow", "logs", "floorplan.log"))

    # the document
    out = []
    title = f"Power of {args.design}"
    out.append(f".. generated by scripts/power_report.py from run {args.run} (commit {args.commit}); "
               "make power-report writes it again\n")
    out.append(f"{title}\n{'=' * len(title)}\n")
    out.append(
        f"At full load, with back-to-back sweeps, the standard cells of {args.design} draw {mw(cells['workload'])} mW "
        f"at TT, and the whole block {mw(groups['workload']['Total'] * 1e3)} mW with the macros' estimated power "
        f"({signoff_power['power_mw']:.1f} mW by sign-off's count). This report is generated by "
        f"scripts/power_report.py from the outputs of run {args.run}, made from commit {args.commit}. Every figure "
        "in it comes from that run, and the report is written again from the next full run with make power-report. "
        "No tool was run for it. It reads the flow's power logs, the logs of the project's own checks and "
        "sign-off's results of the same run.\n")
    out.append(
        "Power is computed by OpenROAD at TT on the routed netlist, with the parasitics extracted from the layout "
        "and with the activity of the testbench's gate-level runs, each over its own window. The gate-level runs "
        "have no cell delays, so glitch power is not counted. The SRAM macros have typical-only Liberty views, and "
        "the supply drop uses the power stated for them, so every figure that includes macro power is marked as "
        "an estimate. The standard-cell figures and their ratios do not include it. Only the static drop was "
        "computed. Dynamic drop and current density were not checked.\n")
    out.append("Runs and windows\n----------------\n")
    rows = []
    for run, label, start, end in RUNS:
        first, last, _, annotated = windows[run]
        rows.append([label, f"``{run}``", f"{grouped(first, 3)} to {grouped(last, 3)}",
                     grouped((last - first) / period, 0), f"FIGURE ``{start}``, ``{end}``", f"{annotated:.1f}%"])
    out.append(table("", ["Run", "Testbench run", "Window (ns)", "Cycles", "Window set by", "Pins annotated"],
                     rows, [12, 14, 24, 10, 26, 14]))
    out.append(
        f"\nThe sustained run measured a share of 2,048 points in {sustained['share_cycles']:,.0f} cycles "
        f"(FIGURE ``share_cycles``) after a box change of {sustained['box_cycles']:,.0f} cycles "
        "(FIGURE ``box_cycles``). Its window starts at the first beat of its second share and ends at its last "
        f"result, so the box change is outside it. Cycles are counted at {period * 1e3:.0f} ps.\n")

    out.append("Power by group\n--------------\n")
    rows = []
    for label, key in (("Clock tree", "Clock"), ("Registers", "Sequential"), ("Combinational", "Combinational")):
        rows.append([label] + [mw(groups[run][key] * 1e3) for run, *_ in RUNS])
    rows.append(["Standard cells"] + [mw(cells[run]) for run, *_ in RUNS])
    rows.append(["Macros (estimate)"] + [mw(groups[run]["Macro"] * 1e3) for run, *_ in RUNS])
    rows.append(["Total (estimate)"] + [mw(groups[run]["Total"] * 1e3) for run, *_ in RUNS])
    out.append(table("Power at TT (mW)", ["Group"] + [label for _, label, *_ in RUNS], rows, [40, 20, 20, 20]))
    macros = [groups[run]["Macro"] * 1e3 for run, *_ in RUNS]
    if max(macros) - min(macros) < 0.01 * max(macros):
        macro_text = ("The macro row is the Liberty views' power of the macros, which charge their clock pin on "
                      "every cycle whether or not a macro is enabled, so it hardly changes from the sustained run "
                      "to the idle one.")
    else:
        macro_text = (f"The macro row is the Liberty views' power of the macros, {mw(min(macros))} to "
                      f"{mw(max(macros))} mW over the three runs.")
    out.append(
        "\nThe figures carry the three significant digits of OpenROAD's power report. Standard-cell power is the "
        f"total less the macros and pads. {macro_text}\n")

    out.append("Targets\n-------\n")
    worst_bank = max(bank[4] for bank in banks)
    if abs(worst_bank - bank_worst) > 0.005:
        raise ReportError(f"the bank lines' worst {worst_bank}% is not FIGURE bank_duty_max_pct {bank_worst}")
    rows = [
        ["Idle standard-cell power", f"at most {MAX_IDLE_PCT:g}% of full load", f"{idle_pct:.2f}%",
         f"check-power-ratio, {ratio_outcome}"],
        ["Half-rate standard-cell power", f"at most {MAX_HALF_RATE_PCT:g}% of full load", f"{half_rate_pct:.2f}%",
         f"check-power-ratio, {ratio_outcome}"],
        ["Bank enable at full load", f"at most {MAX_BANK_PCT:g}% of cycles for each bank",
         f"{bank_worst:.2f}% (worst of {len(banks)} banks)", f"check-bank-duty, {bank_outcome}"],
        ["Bank enable when idle", "none", f"{idle_enabled:.0f} bank cycles of {idle_banks[0]:,}",
         f"check-bank-duty, {bank_outcome}"],
        ["Clock-gated flops", f"at least {MIN_GATED_PCT:g}%", f"{gated_pct:.2f}%", f"check-gating, {gated_outcome}"],
        ["SLVT cells", f"at most {MAX_SLVT_PCT:g}%", f"{slvt_pct:.2f}%", f"check-slvt, {slvt_outcome}"],
    ]
    out.append(table("The specification's power targets", ["Target", "Limit", "Result", "Check and verdict"],
                     rows, [28, 28, 24, 20]))
    out.append(
        "\nThe ratios are of standard-cell power, each run over its own window. Bank enable is counted on the "
        "macros' enable pins in the same gate-level runs, over the sustained run's window and the idle run's. "
        "Clock gating and the SLVT share are counted on the final netlist.\n")
    rows = [[name, f"{enabled:,} of {total:,}", f"{unknown}", f"{share:.2f}%"] for name, enabled, total, unknown, share in banks]
    out.append(table("Bank enable at full load", ["Bank", "Enabled cycles", "Unknown cycles", "Share"], rows,
                     [34, 26, 20, 20]))

    out.append("Sign-off's power figure\n-----------------------\n")
    own_total = groups["workload"]["Total"] * 1e3
    difference = signoff_power["power_mw"] - own_total
    rows = []
    for label, key, name in (("Clock tree", "Clock", "clock_power_mw"), ("Registers", "Sequential", "sequential_power_mw"),
                             ("Combinational", "Combinational", "combinational_power_mw"),
                             ("Macros (estimate)", "Macro", "macro_power_mw"), ("Total (estimate)", "Total", "power_mw")):
        own = groups["workload"][key] * 1e3
        rows.append([label, mw(own), f"{signoff_power[name]:.2f}", signed(signoff_power[name] - own)])
    out.append(table("Full load at TT (mW)", ["Group", "Flow", "Sign-off", "Difference"], rows, [34, 22, 22, 22]))
    window_note = ("over the same window" if all(abs(a - b) < 0.1 for a, b in zip(signoff_window, windows["workload"][:2]))
                   else f"over {signoff_window[0]:,.1f} to {signoff_window[1]:,.1f} ns, which is not the flow's window")
    stated_text = " and ".join(f"{stated[macro]:g} mW for each of the {counts[macro]} {macro}" if counts[macro] > 1
                               else f"{stated[macro]:g} mW for the {macro}" for macro in sorted(stated, key=counts.get, reverse=True))
    rest = difference - stated_total
    out.append(
        f"\nSign-off's ``power`` check gives {signoff_power['power_mw']:.1f} mW for the sustained run "
        f"(``test=workload``) {window_note}, {difference:.2f} mW more than the flow's {mw(own_total)} mW. "
        f"Sign-off adds the power that its configuration states for the macros ({stated_text}, "
        f"{stated_total:.2f} mW in all) to their Liberty power, which it reads as {liberty_macros:.2f} mW. "
        f"The flow counts the Liberty power alone. The remaining {signed(rest)} mW comes from the two sessions "
        "themselves, since sign-off simulates the testbench run again and the flow's report gives three digits. "
        "Both totals are estimates, since neither "
        "macro figure is a characterized one.\n")

    out.append("Static IR drop\n--------------\n")
    spec_macros = SPEC_MODULI_MW + sum(share / 100 * SPEC_BANK_ENABLED_MW + (1 - share / 100) * SPEC_BANK_DISABLED_MW
                                       for _, _, _, _, share in banks)
    rows = []
    for net in ("VDD", "VSS"):
        percent, limit, millivolts, instance, x, y, status = drops[net]
        centres = pattern[net][0]
        rows.append([net, f"{len(centres)}", f"{feeds[net]}", f"{percent:.2f}% ({millivolts:.1f} mV)",
                     f"``{instance}`` at ({x:.1f}, {y:.1f}) um, {where(x, y, box)}", f"{limit:g}%"])
    out.append(table(f"Drop at {signoff_power['power_mw']:.1f} mW (estimate)",
                     ["Rail", "Bumps", "Feed points", "Worst drop", "Worst place", "Limit"], rows, [8, 8, 10, 16, 44, 14]))
    limit = drops["VDD"][1]
    out.append(
        f"\nThe drop is sign-off's ``ir`` check, solved on the final database at the power of its ``power`` check, "
        f"{signoff_power['power_mw']:.1f} mW, which is that of back-to-back sweeps. The specification's limit "
        f"of 3% at 1.25 times that power is {limit:g}% at it, since a static drop is linear in current. The "
        f"keep-out spans ({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f}) um.\n")
    for net in ("VDD", "VSS"):
        centres, columns, rows_y, pitches, absent = pattern[net]
        per_bump = feeds[net] / len(centres)
        text = (f"{net} is fed at {feeds[net]} points on the M9 straps, {per_bump:g} under each of {len(centres)} bumps. "
                f"The bumps stand in columns at x = {', '.join(f'{x:.1f}' for x in columns)} um and rows at "
                f"y = {', '.join(f'{y:.1f}' for y in rows_y)} um, {' and '.join(f'{pitch:g}' for pitch in pitches)} um apart")
        if absent:
            text += (f", with none at {', '.join(f'({x:.1f}, {y:.1f})' for x, y in absent)} um, where a bump would "
                     "overlap the keep-out")
        out.append(text + ".\n")
    out.append(
        f"\nSign-off counts every macro at its Liberty power plus the stated power, {signoff_power['macro_power_mw']:.1f} "
        f"mW in all. By the specification's count for the drop (1.6 mW for an enabled influence bank, 0.05 mW for "
        f"a disabled one and 0.8 mW for the moduli table), with the bank enable above, the macros draw "
        f"{spec_macros:.1f} mW over the window. The drop therefore rests on more macro power than the specification "
        "counts, and it is an estimate because both figures are stated, not characterized.\n")
    return wrap("\n".join(out))


# prose paragraphs and list items to 78 columns; headings, tables and comments as written
def wrap(text):
    blocks = []
    for block in re.split(r"\n{2,}", text.strip()):
        lines = block.split("\n")
        if block.startswith("- "):
            blocks.append("\n".join(textwrap.fill(line, 78, subsequent_indent="  ", break_on_hyphens=False,
                                                  break_long_words=False) for line in lines))
        elif block.startswith("..") or any(line.startswith(" ") or re.fullmatch(r"[-=]+", line) for line in lines):
            blocks.append(block)
        else:
            blocks.append(textwrap.fill(" ".join(lines), 78, break_on_hyphens=False, break_long_words=False))
    return "\n\n".join(blocks) + "\n"


# writes the document that build(args) returns, or stops with 2 when an input cannot be read
def generate(name, build, args):
    try:
        text = build(args)
    except ReportError as error:
        print(f"{name}: cannot run: {error}")
        return 2
    with open(args.output, "w") as output:
        output.write(text)
    print(f"{name}: {args.output} written from run {args.run} (commit {args.commit})")
    return 0

if __name__ == "__main__":
    sys.exit(main())
