#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_report import (NUMBER, ReportError, bump_counts, bumps, generate, ir_log, keepout, need,  # noqa: E402
                          read_json, read_lines, read_toml, table, unparsed, wrap)
from liberty_ports import PortsError, read_liberty  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "reg_clk"]

# the specification's budgets and limits, which the run's constraints must hold
BUDGETS = {"in_valid": ("clk", 360.0), "in_ready": ("clk", 360.0), "out_ready": ("clk", 450.0),
           "out_valid": ("clk", 450.0), "reg_req": ("reg_clk", 4500.0), "reg_ack": ("reg_clk", 4500.0)}
IR_LIMIT_PCT = 3.0
IR_POWER_FACTOR = 1.25

# pin groups of the interface document's port table
INTERFACES = [
    ("Spectrum in", r"in_.*", "``in_data[127:0]``, ``in_last``, ``in_ready``, ``in_valid``",
     "{in_budget} on ``clk``, inputs and ``in_ready``"),
    ("Scaled out", r"out_.*", "``out_data[127:0]``, ``out_last``, ``out_ready``, ``out_valid``",
     "{out_budget} on ``clk``, outputs and ``out_ready``"),
    ("Core clock and reset", r"clk|rst_n", "``clk``, ``rst_n``", ""),
    ("Register port", r"reg_.*", "``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, "
     "``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``", "{reg_budget} on ``reg_clk``"),
    ("Test", r"scan_.*", "``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``",
     "{scan_budget} in the shift mode, on ``clk`` for chains {clk_chains} and ``reg_clk`` for chain {reg_chains}"),
]

# rows of the timing-model table: corner, interface and check as liberty_ports.py names them
PORT_ROWS = [("SS", "in_* inputs", "setup", "``in_*`` inputs, setup"),
             ("SS", "in_* outputs", "clock to output, late", "``in_*`` outputs (``in_ready``), late"),
             ("SS", "out_* inputs", "setup", "``out_*`` inputs (``out_ready``), setup"),
             ("SS", "out_* outputs", "clock to output, late", "``out_*`` outputs, late"),
             ("SS", "reg_* inputs", "setup", "``reg_*`` inputs, setup"),
             ("SS", "reg_* outputs", "clock to output, late", "``reg_*`` outputs, late"),
             ("FF", "in_* inputs", "hold", "``in_*`` inputs, hold"),
             ("FF", "in_* outputs", "clock to output, early", "``in_*`` outputs (``in_ready``), early"),
             ("FF", "out_* inputs", "hold", "``out_*`` inputs (``out_ready``), hold"),
             ("FF", "out_* outputs", "clock to output, early", "``out_*`` outputs, early"),
             ("FF", "reg_* inputs", "hold", "``reg_*`` inputs, hold"),
             ("FF", "reg_* outputs", "clock to output, early", "``reg_*`` outputs, early")]


def number(value, digits=1):
    return f"{value:,.{digits}f}".replace("-", "\u2212")


def signed(value, digits=1):
    text = f"{value:+.{digits}f}"
    if float(text) == 0:
        text = f"{0:.{digits}f}"
    return text.replace("-", "\u2212")


def spread(low, high, digits=1):
    if signed(low, digits) == signed(high, digits):
        return signed(low, digits)
    return f"{signed(low, digits)} to {signed(high, digits)}"


def listed(items):
    items = list(items)
    if len(items) < 3:
        return " and ".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


# sign-off's report
def signoff_report(path):
    report = read_json(path)
    try:
        verdict = report["verdict"]
        checks = report["checks"]
        figure = report["figures"]
    except (KeyError, TypeError) as error:
        raise ReportError(f"{path} has no {error}")
    if verdict not in ("PASS", "FAIL", "OPEN"):
        raise ReportError(f"{path}: verdict '{verdict}'")
    statuses = {name: check.get("status") for name, check in checks.items()}
    unknown = [name for name, status in statuses.items() if status not in ("pass", "fail", "open", "n/a")]
    if unknown:
        raise ReportError(f"{path}: checks {unknown} have no known status")
    for name in ("slack", "clocks", "drc", "lvs", "ir", "power"):
        if name not in checks:
            raise ReportError(f"{path} has no {name} check")
    return report


def items(report, check):
    return report["checks"][check].get("items", [])


def slack_items(path, report):
    worst = {}
    for item in items(report, "slack"):
        match = re.fullmatch(r"(setup|hold)/(func|shift)/(SS|TT|FF)", item.get("name", ""))
        if not match:
            continue
        found = re.match(rf"({NUMBER}) ns \(at least 0\), (.*)$", item.get("text", ""))
        if not found:
            unparsed(path, item.get("text", ""))
        endpoints = None
        if float(found.group(1)) < 0:
            count = re.search(r"; (\d+) of (\d+) endpoints miss", found.group(2))
            if not count:
                unparsed(path, item["text"])
            endpoints = (int(count.group(1)), int(count.group(2)))
        key = (match.group(1), match.group(3))
        value = float(found.group(1)) * 1e3
        if key not in worst or value < worst[key][0]:
            worst[key] = (value, endpoints)
    for kind in ("setup", "hold"):
        for corner in CORNERS:
            if (kind, corner) not in worst:
                raise ReportError(f"{path}: the slack check has no {kind} item at {corner}")
    return worst


def port_skew_items(path, report):
    skew = {}
    for item in items(report, "clocks"):
        match = re.fullmatch(r"port_skew/func/(SS|TT|FF)/(\w+)", item.get("name", ""))
        if not match:
            continue
        found = re.match(rf"({NUMBER}) ns \(at most ({NUMBER})\), \S+ at ({NUMBER}), mean ({NUMBER}); "
                         rf"(\d+) of (\d+) port registers over$", item.get("text", ""))
        if not found:
            unparsed(path, item.get("text", ""))
        # sign-off gives the distance from the mean, the arrival gives its side
        side = 1 if float(found.group(3)) >= float(found.group(4)) else -1
        skew[(match.group(2), match.group(1))] = (side * float(found.group(1)) * 1e3, float(found.group(2)) * 1e3,
                                                  int(found.group(5)), int(found.group(6)), item.get("status"))
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in skew:
                raise ReportError(f"{path}: the clocks check has no port_skew/func/{corner}/{clock} item")
    return skew


def drc_rules(path, report):
    rules = []
    for item in items(report, "drc"):
        match = re.fullmatch(r"rule/(\S+)", item.get("name", ""))
        if not match or item.get("status") == "pass":
            continue
        found = re.match(r"(\d+) of '([^']+)'", item.get("text", ""))
        if not found:
            unparsed(path, item.get("text", ""))
        rules.append((match.group(1), int(found.group(1)), found.group(2)))
    return rules


def count_item(path, report, check, name, pattern):
    for item in items(report, check):
        if item.get("name") == name:
            found = re.fullmatch(pattern, item.get("text", ""))
            if not found:
                unparsed(path, item.get("text", ""))
            return int(found.group(1))
    raise ReportError(f"{path}: the {check} check has no {name} item")


def pending_only(report, check):
    failing = [item for item in items(report, check) if item.get("status") == "fail"]
    return bool(failing) and all(item.get("name") == "pending/*" and "nothing fails under the pending row" in
                                 item.get("text", "") for item in failing)


def ir_items(path, report):
    drops = {}
    for item in items(report, "ir"):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        found = re.match(rf"({NUMBER}) % \(at most ({NUMBER})\), ({NUMBER}) mV at ", item.get("text", ""))
        if not found:
            unparsed(path, item.get("text", ""))
        drops[match.group(1)] = (float(found.group(1)), float(found.group(2)), float(found.group(3)))
    feeds = {}
    for note in report["checks"]["ir"].get("notes", []):
        for net, count in re.findall(r"(\w+) at the (\d+) points of power\.sources", note):
            feeds[net] = int(count)
    for net in ("VDD", "VSS"):
        if net not in drops:
            raise ReportError(f"{path}: the ir check has no drop/{net} item")
        if net not in feeds:
            raise ReportError(f"{path}: the ir check states no feed points of {net}")
    return drops, feeds


# the abstract: outline, signal pins, supply shapes and obstructions
def abstract(path):
    lines = read_lines(path)
    size = None
    pins = {}
    obstructions = {}
    current = None
    layer = None
    section = None
    for line in lines:
        text = line.strip()
        if text.startswith("SIZE"):
            match = re.fullmatch(rf"SIZE ({NUMBER}) BY ({NUMBER}) ;", text)
            if not match:
                unparsed(path, line)
            size = (float(match.group(1)), float(match.group(2)))
        elif re.match(r"PIN \S+$", text):
            current = text.split()[1]
            pins[current] = {"direction": None, "use": None, "shapes": []}
            section = "pin"
        elif text == f"END {current}" and section == "pin":
            section = None
        elif text == "OBS":
            section = "obs"
        elif text == "END" and section == "obs":
            section = None
        elif text.startswith("DIRECTION") and section == "pin":
            pins[current]["direction"] = text.split()[1]
        elif text.startswith("USE") and section == "pin":
            pins[current]["use"] = text.split()[1]
        elif text.startswith("LAYER"):
            layer = text.split()[1]
        elif text.startswith("RECT"):
            match = re.fullmatch(rf"RECT\s+({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;", text)
            if not match:
                unparsed(path, line)
            box = tuple(float(match.group(index)) for index in range(1, 5))
            if section == "pin":
                pins[current]["shapes"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                unparsed(path, line)
    if size is None:
        raise ReportError(f"{path} has no SIZE")
    if not pins:
        raise ReportError(f"{path} has no pins")
    for name, pin in pins.items():
        if not pin["shapes"] or pin["direction"] is None or pin["use"] is None:
            raise ReportError(f"{path}: pin {name} has no shape, direction or use")
    return size, pins, obstructions


def pin_place(name, pin, size):
    if len(pin["shapes"]) != 1:
        raise ReportError(f"the abstract's signal pin {name} has {len(pin['shapes'])} shapes, not one")
    layer, (left, bottom, right, top) = pin["shapes"][0]
    width, height = size
    edges = {"west": left == 0, "east": abs(right - width) < 1e-6, "south": bottom == 0,
             "north": abs(top - height) < 1e-6}
    touching = [edge for edge, found in edges.items() if found]
    if len(touching) != 1:
        raise ReportError(f"the abstract's pin {name} touches {touching or 'no edge'}")
    edge = touching[0]
    if edge in ("west", "east"):
        return edge, layer, right - left, (bottom + top) / 2
    return edge, layer, top - bottom, (left + right) / 2


# constraints of the hand-off views
def constraints(path):
    found = {"periods": {}, "budgets": {}, "derates": {}}
    clock = None
    for line in read_lines(path):
        text = line.strip()
        if text.startswith("create_clock"):
            match = re.fullmatch(rf"create_clock -name (\w+) -period ({NUMBER}) \[get_ports \w+\]", text)
            if not match:
                unparsed(path, line)
            found["periods"][match.group(1)] = float(match.group(2))
        elif text.startswith("set_clock_uncertainty"):
            match = re.fullmatch(rf"set_clock_uncertainty -(setup|hold) ({NUMBER}) \[get_clocks \{{clk reg_clk\}}\]", text)
            if not match:
                unparsed(path, line)
            found[match.group(1)] = float(match.group(2))
        elif text.startswith("set_driving_cell"):
            match = re.fullmatch(r"set_driving_cell -lib_cell (\S+) -pin \w+ \[all_inputs\]", text)
            if not match:
                unparsed(path, line)
            found["driver"] = match.group(1)
        elif text.startswith("set_load"):
            match = re.fullmatch(rf"set_load ({NUMBER}) \[all_outputs\]", text)
            if not match:
                unparsed(path, line)
            found["load"] = float(match.group(1))
        elif text.startswith("set_timing_derate"):
            match = re.fullmatch(rf"set_timing_derate -(early|late) -(cell|net)_delay ({NUMBER})( \[get_lib_cells .*\])?", text)
            if not match:
                unparsed(path, line)
            found["derates"][(match.group(1), match.group(2), "macro" if match.group(4) else "all")] = float(match.group(3))
        elif text.startswith("set outside"):
            match = re.fullmatch(r"set outside \[at_mean_arrival (\w+)\]", text)
            if not match:
                unparsed(path, line)
            clock = match.group(1)
        elif re.match(r"set_(input|output)_delay .* -max ", text):
            match = re.fullmatch(rf"set_(?:input|output)_delay \{{\*\}}\$outside -max ({NUMBER}) \[get_ports (\{{[^}}]+\}}|\S+)\]", text)
            if not match or clock is None:
                unparsed(path, line)
            for port in match.group(2).strip("{}").split():
                found["budgets"][port] = (clock, float(match.group(1)))
    for name in ("setup", "hold", "driver", "load"):
        if name not in found:
            raise ReportError(f"{path} sets no {name}")
    for clock_name in CLOCKS:
        if clock_name not in found["periods"]:
            raise ReportError(f"{path} creates no clock {clock_name}")
    for key in [("early", "cell", "all"), ("late", "cell", "all"), ("early", "net", "all"), ("late", "net", "all"),
                ("early", "cell", "macro"), ("late", "cell", "macro")]:
        if key not in found["derates"]:
            raise ReportError(f"{path} has no {' '.join(key[:2])} derate for {'the SRAM macros' if key[2] == 'macro' else 'every cell'}")
    return found


def budget(found, path, port):
    if port not in found["budgets"]:
        raise ReportError(f"{path} gives {port} no budget")
    return found["budgets"][port]


# clock-tree paths of one Liberty view, and the early view against it
def liberty_clocks(path, early_path):
    try:
        pins = read_liberty(path, 5.0)
        early = read_liberty(early_path, 5.0)
    except PortsError as error:
        raise ReportError(str(error))
    if set(pins) != set(early):
        raise ReportError(f"{early_path} and {path} have different pins")
    for name, (_, arcs, _) in pins.items():
        others = early[name][1]
        for key, values in arcs.items():
            if key[0] == "rising_edge":
                continue
            if key not in others or any(abs(values[table] - others[key].get(table, float("nan"))) > 1e-6 for table in values):
                raise ReportError(f"{early_path} differs from {path} in the {key[0]} arc of {name}, not only in a clock-to-output arc")
    paths = {}
    for clock in CLOCKS:
        if clock not in pins or not pins[clock][2]:
            raise ReportError(f"{path} has no clock pin {clock}")
        arcs = pins[clock][1]
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            values = [value for table, value in arcs.get((kind, ""), {}).items() if table in ("cell_rise", "cell_fall")]
            if len(values) != 2:
                raise ReportError(f"{path}: pin {clock} has no {kind} rise and fall")
            paths[(clock, kind)] = min(values) if kind.startswith("min") else max(values)
    return paths


def views_log(path, corner):
    lines = read_lines(path)
    derates = None
    moved = None
    annotated = None
    finished = False
    for line in lines:
        if line.startswith("views: derates"):
            match = re.fullmatch(rf"views: derates cell \{{early ({NUMBER}) late ({NUMBER})\}} net \{{early ({NUMBER}) late ({NUMBER})\}}, "
                                 rf"by cell fakeram_256x64 \{{early ({NUMBER}) late ({NUMBER})\}} "
                                 rf"fakeram7_64x256 \{{early ({NUMBER}) late ({NUMBER})\}}", line)
            if not match:
                unparsed(path, line)
            derates = [float(match.group(index)) for index in range(1, 9)]
        elif line.startswith("views:") and "clock-to-output tables moved" in line:
            match = re.fullmatch(r"views: (\d+) clock-to-output tables moved to the earliest arrival", line)
            if not match:
                unparsed(path, line)
            moved = int(match.group(1))
        elif line.startswith("cell arcs"):
            match = re.fullmatch(r"cell arcs\s+(\d+)\s+(\d+)\s+(\d+)", line)
            if not match:
                unparsed(path, line)
            annotated = (int(match.group(1)), int(match.group(3)))
        elif re.match(rf"liberty_{corner}: {NUMBER} s, \d+ kB$", line):
            finished = True
    if derates is None or moved is None or annotated is None:
        raise ReportError(f"{path} lacks the derates, the moved tables or the annotation of its session")
    if not finished:
        raise ReportError(f"{path} does not end with the session's time line")
    if annotated[1] != 0:
        raise ReportError(f"{path}: {annotated[1]} cell arcs were not annotated with the derated delays")
    return derates, moved


# the flow's scan chain report and the shift simulation
def scan_chains(path):
    chains = {}
    current = None
    for line in read_lines(path):
        if line.startswith("chain"):
            match = re.fullmatch(r"chain (\d+) (\d+)", line)
            if not match:
                unparsed(path, line)
            current = int(match.group(1))
            chains[current] = [int(match.group(2)), 0]
        elif line.startswith("  ") and current is not None and line.strip():
            chains[current][1] += 1
        elif line.strip():
            unparsed(path, line)
    if not chains:
        raise ReportError(f"{path} lists no chains")
    for chain, (stated, listed_flops) in chains.items():
        if stated != listed_flops:
            raise ReportError(f"{path}: chain {chain} states {stated} flops and lists {listed_flops}")
    return {chain: stated for chain, (stated, _) in chains.items()}


def scan_simulation(path):
    chains = {}
    total = None
    database = None
    for line in read_lines(path):
        if line.startswith("scan: database"):
            database = line.split()[-1]
        elif line.startswith("chain"):
            match = re.fullmatch(r"chain (\d+): (\d+) flops, \d+ bits checked, (PASS|FAIL)", line)
            if not match:
                unparsed(path, line)
            chains[int(match.group(1))] = (int(match.group(2)), match.group(3))
        elif re.match(r"scan: \d+ chains", line):
            match = re.fullmatch(r"scan: (\d+) chains, (\d+) flops, (PASS|FAIL)", line)
            if not match:
                unparsed(path, line)
            total = (int(match.group(1)), int(match.group(2)), match.group(3))
    if total is None or database is None:
        raise ReportError(f"{path} has no database or total line")
    return database, chains, total


def port_skew_log(path, corner):
    lines = read_lines(path)
    if f"port_skew: done at {corner}" not in lines:
        raise ReportError(f"{path} does not end with 'port_skew: done at {corner}'")
    header = [line for line in lines if line.startswith("port_skew: ") and " at " in line and " with " in line]
    if len(header) != 1 or not re.fullmatch(rf"port_skew: \S*final\.odb at {corner} with parasitics of \S+", header[0]):
        raise ReportError(f"{path} was not run on the final database with extracted parasitics")
    clocks = {}
    for line in lines:
        if re.match(r"\w+: \d+ registers,", line):
            match = re.fullmatch(rf"(\w+): (\d+) registers, insertion delay min ({NUMBER}), mean ({NUMBER}), "
                                 rf"max ({NUMBER}) ps, skew ({NUMBER}) ps", line)
            if not match:
                unparsed(path, line)
            clocks[match.group(1)] = (int(match.group(2)), *(float(match.group(index)) for index in range(3, 7)))
    for clock in CLOCKS:
        if clock not in clocks:
            raise ReportError(f"{path} has no insertion delay of {clock}")
    return clocks


# liberty_ports.py's comparison of one corner
def port_comparison(path, library, root):
    lines = read_lines(path)
    if not lines or not lines[0].startswith("liberty_ports: "):
        raise ReportError(f"{path} does not start with the comparison's header")
    match = re.fullmatch(rf"liberty_ports: (\S+) \(min paths (\S+)\) against \S+, outputs at ({NUMBER}) fF, times in ps", lines[0])
    if not match:
        unparsed(path, lines[0])
    for named, view in ((match.group(1), library), (match.group(2), library.replace(".lib", "_early.lib"))):
        # make signoff runs the comparison from the checkout, which leaves its paths relative
        if os.path.realpath(os.path.join(root, named)) != os.path.realpath(view):
            raise ReportError(f"{path} compares {named}, not the run's view {view}")
    load = float(match.group(3))
    references = {}
    rows = {}
    uncompared = {}
    bare = None
    header = False
    for line in lines[1:]:
        if line.startswith("  budgets on"):
            found = re.fullmatch(rf"  budgets on (\w+) count from ({NUMBER}) ps after the clock pin \((max|min) paths\)", line)
            if not found:
                unparsed(path, line)
            references[(found.group(1), found.group(3))] = float(found.group(2))
        elif line.startswith("interface"):
            header = True
        elif line.startswith("  not compared"):
            found = re.fullmatch(r"  not compared, no path with a port budget: (\S+ \w+) (.+)", line)
            if not found:
                unparsed(path, line)
            uncompared[found.group(1)] = found.group(2).split()
        elif line.startswith("  pins of the model without arcs"):
            bare = line.split(":", 1)[1].split()
        elif header and line.strip():
            found = re.fullmatch(rf"(\w+_\* \w+)\s+(setup|hold|clock to output, late|clock to output, early)\s+(\w+)\s+(\d+)\s+"
                                 rf"({NUMBER})\s+({NUMBER})\s+({NUMBER}) to ({NUMBER})\s+({NUMBER})\s+({NUMBER})", line)
            if not found:
                unparsed(path, line)
            rows[(found.group(1), found.group(2))] = {
                "clock": found.group(3), "ports": int(found.group(4)), "model": float(found.group(5)),
                "block": float(found.group(6)), "low": float(found.group(7)), "high": float(found.group(8)),
                "slack": float(found.group(9)), "model_slack": float(found.group(10))}
        elif line.strip():
            unparsed(path, line)
    for clock in CLOCKS:
        for side in ("max", "min"):
            if (clock, side) not in references:
                raise ReportError(f"{path} gives no reference of {clock} on {side} paths")
    wanted = [(interface, check) for row_corner, interface, check, _ in PORT_ROWS if row_corner == "SS"] + \
             [(interface, check) for row_corner, interface, check, _ in PORT_ROWS if row_corner == "FF"]
    missing = sorted({key for key in wanted if key not in rows})
    if missing:
        raise ReportError(f"{path} has no row of {', '.join(f'{a} {b}' for a, b in missing)}")
    if bare is None:
        raise ReportError(f"{path} does not say which model pins have no arcs")
    return load, references, rows, uncompared, bare


def commit_of(root):
    try:
        result = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ReportError(f"cannot read the commit of the checkout {root}: {error}")
    return result.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, help="the run's checkout")
    parser.add_argument("--build", help="the run's build folder (ROOT/build)")
    parser.add_argument("--ports", help="make liberty-ports' output for the run's views (BUILD/views/ports)")
    parser.add_argument("--run", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--design", default="pme_engine")
    args = parser.parse_args()
    args.build = args.build or os.path.join(args.root, "build")
    args.ports = args.ports or os.path.join(args.build, "views", "ports")

    return generate("integration_notes", notes, args)


def notes(args):
    if not args.run.strip() or not re.fullmatch(r"[0-9a-f]{7,40}", args.commit):
        raise ReportError(f"the run needs a name and a commit, not '{args.run}' and '{args.commit}'")
    head = commit_of(args.root)
    if not head.startswith(args.commit):
        raise ReportError(f"the checkout {args.root} is at commit {head[:7]}, not {args.commit}")
    build = args.build
    views = os.path.join(build, "views")
    design = args.design
    run = args.run

    # sign-off
    json_path = os.path.join(build, "signoff", design, "report.json")
    report = signoff_report(json_path)
    figure = report["figures"]
    period, registers, power, macro_power, clock_power, sequential_power, combinational_power = need(
        json_path, figure, "period_clk_ns", "registers", "power_mw", "macro_power_mw", "clock_power_mw",
        "sequential_power_mw", "combinational_power_mw")
    arrivals = {(clock, corner): need(json_path, figure, f"clock_arrival_{clock}_func_{corner}_ns")[0] * 1e3
                for clock in CLOCKS for corner in CORNERS}
    slacks = slack_items(json_path, report)
    skews = port_skew_items(json_path, report)
    rules = drc_rules(json_path, report)
    shorts = count_item(json_path, report, "lvs", "shorts", r"(\d+) shorts")
    opens = count_item(json_path, report, "lvs", "opens", r"(\d+) of \d+ nets open")
    drops, feeds = ir_items(json_path, report)
    for net in ("VDD", "VSS"):
        log = ir_log(os.path.join(build, "signoff", design, "ir", f"{net}.log"))
        if abs(log["Percentage drop"] - drops[net][0]) > 0.01:
            raise ReportError(f"{net}: sign-off's item says {drops[net][0]}%, its log {log['Percentage drop']}%")
        if abs(log["Total power"] * 1e3 - power) > 0.01 * power:
            raise ReportError(f"{net}: the drop was solved at {log['Total power']} W, not at sign-off's {power:.1f} mW")
    ir_limit = drops["VDD"][1]
    if abs(ir_limit - IR_LIMIT_PCT / IR_POWER_FACTOR) > 1e-6 or drops["VSS"][1] != ir_limit:
        raise ReportError(f"the ir check's limits {drops['VDD'][1]}% and {drops['VSS'][1]}% are not "
                          f"{IR_LIMIT_PCT:g}% at {IR_POWER_FACTOR:g} times the power")

    # views
    lef_path = os.path.join(views, f"{design}.lef")
    size, pins, obstructions = abstract(lef_path)
    func_path = os.path.join(views, f"{design}_func.sdc")
    shift_path = os.path.join(views, f"{design}_shift.sdc")
    func = constraints(func_path)
    shift = constraints(shift_path)
    for port, expected in BUDGETS.items():
        if budget(func, func_path, port) != expected:
            raise ReportError(f"{func_path} budgets {port} at {budget(func, func_path, port)}, "
                              f"the specification at {expected}")
    scan_clocks = {}
    scan_budgets = set()
    for port, (clock, value) in shift["budgets"].items():
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if match:
            scan_clocks[int(match.group(1))] = clock
            scan_budgets.add(value)
    if len(scan_budgets) != 1:
        raise ReportError(f"{shift_path} gives the scan inputs the budgets {sorted(scan_budgets)}, not one")
    scan_budget = scan_budgets.pop()
    if abs(func["periods"]["clk"] - period * 1e3) > 1e-6:
        raise ReportError(f"{func_path} runs clk at {func['periods']['clk']} ps, sign-off at {period * 1e3:g} ps")
    derate = func["derates"]
    ocv = round((derate[("late", "cell", "all")] - 1) * 100, 3)
    if any(abs(value - (1 + ocv / 100)) > 1e-9 for key, value in derate.items() if key[0] == "late" and key[2] == "all") or \
       any(abs(value - (1 - ocv / 100)) > 1e-9 for key, value in derate.items() if key[0] == "early" and key[2] == "all"):
        raise ReportError(f"{func_path}: the on-chip variation is not one figure for cells and nets, early and late")

    trees = {}
    moved = {}
    for corner in CORNERS:
        lower = corner.lower()
        trees[corner] = liberty_clocks(os.path.join(views, f"{design}_{lower}.lib"),
                                       os.path.join(views, f"{design}_{lower}_early.lib"))
        log_derates, moved[corner] = views_log(os.path.join(views, "logs", f"liberty_{lower}.log"), lower)
        expected = [derate[("early", "cell", "all")], derate[("late", "cell", "all")], derate[("early", "net", "all")],
                    derate[("late", "net", "all")]] + [derate[("early", "cell", "macro")], derate[("late", "cell", "macro")]] * 2
        if any(abs(a - b) > 1e-9 for a, b in zip(log_derates, expected)):
            raise ReportError(f"the {corner} view was written with derates {log_derates}, the constraints give {expected}")

    comparisons = {}
    for corner in ("SS", "FF"):
        lower = corner.lower()
        comparisons[corner] = port_comparison(os.path.join(args.ports, f"ports_{lower}.txt"),
                                              os.path.join(views, f"{design}_{lower}.lib"), args.root)
        if abs(comparisons[corner][0] - func["load"]) > 1e-9:
            raise ReportError(f"the {corner} comparison was made at {comparisons[corner][0]} fF, the constraints load {func['load']} fF")

    # flow
    chains = scan_chains(os.path.join(build, "flow", "reports", "scan_chains.txt"))
    database, simulated, total = scan_simulation(os.path.join(build, "scan_sim", "report.txt"))
    if not database.endswith("final.odb"):
        raise ReportError(f"the shift simulation ran on {database}, not on the final database")
    if set(chains) != set(scan_clocks):
        raise ReportError(f"the scan chain report has chains {sorted(chains)}, the shift constraints {sorted(scan_clocks)}")
    if any(simulated.get(chain, (None,))[0] != length for chain, length in chains.items()) or total[1] != sum(chains.values()):
        raise ReportError("the shift simulation's chains are not those of the scan chain report")
    chained = sum(chains.values())
    own_clocks = {corner: port_skew_log(os.path.join(build, "checks_gate", "port_skew", f"{corner.lower()}.log"), corner.lower())
                  for corner in ("SS", "FF")}
    box = keepout(os.path.join(build, "flow", "logs", "floorplan.log"))
    decaps = None
    for line in read_lines(os.path.join(build, "flow", "logs", "pdn.log")):
        if line.startswith("pdn:") and "decap" in line:
            match = re.fullmatch(r"pdn: (\d+) decap cells around the keep-out", line)
            if not match:
                unparsed(os.path.join(build, "flow", "logs", "pdn.log"), line)
            decaps = int(match.group(1))
    if decaps is None:
        raise ReportError("the grid stage's log states no decap cells")
    grid_counts = bump_counts(os.path.join(build, "flow", "logs", "pdn.log"))

    # bumps from the feed points
    bumps_path = os.path.join(args.root, "signoff", f"{design}.power.toml")
    sources = read_toml(bumps_path).get("power", {}).get("sources", {})
    pattern = {}
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise ReportError(f"{bumps_path} has no sources.{net}")
        if len(points) != feeds[net]:
            raise ReportError(f"{bumps_path} lists {len(points)} {net} feed points, the run fed {feeds[net]}")
        pattern[net] = bumps(points)
        if grid_counts.get(net) != len(pattern[net][0]):
            raise ReportError(f"{bumps_path} gives {len(pattern[net][0])} {net} bumps, the grid stage laid {grid_counts.get(net)}")

    physical_netlist = os.path.exists(os.path.join(views, f"{design}_physical.v"))
    return document(locals())


def pin_table(values):
    pins, size = values["pins"], values["size"]
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    places = {name: pin_place(name, pin, size) for name, pin in signals.items()}
    grouped = {}
    for name in signals:
        matches = [label for label, pattern, *_ in INTERFACES if re.fullmatch(pattern, name.split("[")[0])]
        if len(matches) != 1:
            raise ReportError(f"the abstract's pin {name} belongs to no interface of the port table")
        grouped.setdefault(matches[0], []).append(name)
    depths = {round(place[2], 4) for place in places.values()}
    if len(depths) != 1:
        raise ReportError(f"the abstract's signal pins are {sorted(depths)} um deep, not all alike")
    rows = []
    edge_layers = {}
    for label, _, names, budget_text in INTERFACES:
        members = grouped.get(label)
        if not members:
            raise ReportError(f"the abstract has no pins of {label}")
        edges = {places[name][0] for name in members}
        layers = {places[name][1] for name in members}
        if len(edges) != 1 or len(layers) != 1:
            raise ReportError(f"the pins of {label} lie on edges {sorted(edges)} and layers {sorted(layers)}")
        edge, layer = edges.pop(), layers.pop()
        edge_layers.setdefault(edge, set()).add(layer)
        axis = "y" if edge in ("west", "east") else "x"
        positions = sorted(places[name][3] for name in members)
        if len(positions) == 2:
            where = f"{axis} = {positions[0]:.1f} and {positions[1]:.1f}"
        else:
            where = f"{axis} = {positions[0]:.1f} to {positions[-1]:.1f}"
        rows.append([label, edge, layer, names, where, budget_text.format(**values["budget_texts"])])
    if any(len(layers) != 1 for layers in edge_layers.values()):
        raise ReportError(f"an edge holds pins on several layers: {edge_layers}")
    return rows, depths.pop(), {edge: layers.pop() for edge, layers in edge_layers.items()}, places


def supply_straps(values):
    pins, box = values["pins"], values["box"]
    straps = {}
    for net in ("VDD", "VSS"):
        if net not in pins or pins[net]["use"] not in ("POWER", "GROUND"):
            raise ReportError(f"the abstract has no supply pin {net}")
        layers = {layer for layer, _ in pins[net]["shapes"]}
        if layers != {"M9"}:
            raise ReportError(f"the abstract's {net} pin lies on {sorted(layers)}, not on M9 alone")
        shapes = [shape for _, shape in pins[net]["shapes"]]
        widths = {round(right - left, 3) for left, _, right, _ in shapes}
        if len(widths) != 1:
            raise ReportError(f"the abstract's {net} shapes are {sorted(widths)} um wide")
        for left, bottom, right, top in shapes:
            if left < box[2] and right > box[0] and bottom < box[3] and top > box[1]:
                raise ReportError(f"a {net} shape at x = {left} um overlaps the keep-out")
        columns = values["pattern"][net][1]
        under = {}
        others = []
        for shape in shapes:
            centre = (shape[0] + shape[2]) / 2
            near = [column for column in columns if abs(centre - column) < 10]
            if near:
                under.setdefault(near[0], set()).add(round(centre, 3))
            else:
                others.append(centre)
        per_column = {len(xs) for xs in under.values()}
        if len(per_column) != 1 or set(under) != set(columns):
            raise ReportError(f"the {net} columns of bumps hold {sorted(per_column)} straps each")
        gaps = {round(b - a, 3) for xs in under.values() for a, b in zip(sorted(xs), sorted(xs)[1:])}
        cut = [shape for shape in shapes if shape[0] < box[2] and shape[2] > box[0]]
        clearances = {round(box[1] - top, 3) for _, bottom, _, top in cut if top <= box[1]} | \
                     {round(bottom - box[3], 3) for _, bottom, _, top in cut if bottom >= box[3]}
        straps[net] = {"shapes": len(shapes), "width": widths.pop(), "per_column": per_column.pop(), "gaps": gaps,
                       "others": others, "cut": len({round((s[0] + s[2]) / 2, 3) for s in cut}), "clearances": clearances}
    return straps


def document(values):
    run, commit, design = values["args"].run, values["args"].commit, values["design"]
    report, func, shift = values["report"], values["func"], values["shift"]
    width, height = values["size"]
    period_ps = func["periods"]["clk"]
    reg_period_ns = func["periods"]["reg_clk"] / 1e3
    shift_periods = {clock: shift["periods"][clock] / 1e3 for clock in CLOCKS}
    box = values["box"]
    slacks, skews = values["slacks"], values["skews"]

    floorplan_die = None
    for line in read_lines(os.path.join(values["build"], "flow", "logs", "floorplan.log")):
        match = re.fullmatch(rf"floorplan: die ({NUMBER}) x ({NUMBER}) um, {NUMBER} um2", line)
        if match:
            floorplan_die = (float(match.group(1)), float(match.group(2)))
    if floorplan_die is None or any(abs(a - b) > 0.001 for a, b in zip(floorplan_die, (width, height))):
        raise ReportError(f"the abstract's outline {width} x {height} um is not the floorplan's die {floorplan_die}")

    in_budget = budget(func, values["func_path"], "in_valid")[1]
    out_budget = budget(func, values["func_path"], "out_valid")[1]
    reg_budget = budget(func, values["func_path"], "reg_req")[1]
    clk_chains = sorted(chain for chain, clock in values["scan_clocks"].items() if clock == "clk")
    reg_chains = sorted(chain for chain, clock in values["scan_clocks"].items() if clock == "reg_clk")
    if not clk_chains or not reg_chains or clk_chains != list(range(clk_chains[0], clk_chains[-1] + 1)):
        raise ReportError(f"the shift constraints put chains {clk_chains} on clk and {reg_chains} on reg_clk")
    values["budget_texts"] = {
        "in_budget": f"{in_budget:g} ps", "out_budget": f"{out_budget:g} ps", "reg_budget": f"{reg_budget / 1e3:g} ns",
        "scan_budget": f"{values['scan_budget'] / 1e3:g} ns",
        "clk_chains": f"{clk_chains[0]} to {clk_chains[-1]}", "reg_chains": listed(str(chain) for chain in reg_chains)}
    rows, depth, edge_layers, places = pin_table(values)
    straps = supply_straps(values)
    references = {corner: values["comparisons"][corner][1] for corner in ("SS", "FF")}
    clock_x = places["clk"][3]

    out = []
    title = f"Integration of {design}"
    out.append(f".. generated by scripts/integration_notes.py from run {run} (commit {commit}); "
               "make integration-notes writes it again\n")
    out.append(f"{title}\n{'=' * len(title)}\n")
    out.append(
        f"``{design}`` is a hard block of {width:.3f} x {height:.3f} um that sits in the reciprocal-space pipeline of "
        "the chiplet between the forward FFT, which abuts its west edge, and the inverse FFT, which lies across the "
        f"die to the east. It takes two FP32 complex points a cycle on ``clk`` ({period_ps:g} ps at SS), returns "
        "them scaled, and is programmed and read through a register port on its own clock ``reg_clk``. A keep-out "
        "of a tenth of the die, east of centre, is left free for the TSV field to the memory die above. The "
        "behaviour at the ports and the register map are specified in the interface document (Interface of "
        f"{design}), and the power in the power report (Power of {design}).\n")
    out.append(
        f"Every figure in these notes comes from run {run}, made from commit {commit}. The notes are written by "
        f"scripts/integration_notes.py from that run's outputs and are written again for each release run with "
        "make integration-notes, which runs no tool. They read sign-off's report, the hand-off views and "
        "the logs of the sessions that wrote them, the flow's logs and scan chain report, the shift simulation, "
        "the project's own clock report and the comparison of the timing models with the block's own port timing "
        "(make liberty-ports).\n")

    # sign-off status
    checks = report["checks"]
    passed = sorted(name for name, check in checks.items() if check["status"] == "pass")
    failed = sorted(name for name, check in checks.items() if check["status"] == "fail")
    opened = sorted(name for name, check in checks.items() if check["status"] == "open")
    if report["verdict"] == "PASS":
        if failed or opened:
            raise ReportError("sign-off's verdict is PASS with checks that fail or are open")
        out.append(f"Run {run} is signed off. Sign-off's result is PASS, with {len(passed)} checks passing.\n")
    else:
        setup_worst = min(slacks[("setup", corner)][0] for corner in CORNERS)
        hold_worst = min(slacks[("hold", corner)][0] for corner in CORNERS)
        kinds = []
        if failed:
            kinds.append(f"the {len(failed)} that {'fails' if len(failed) == 1 else 'fail'} ({listed(failed)})")
        if opened:
            kinds.append(f"the {len(opened)} that {'is' if len(opened) == 1 else 'are'} open ({listed(opened)})")
        text = (f"Run {run} is not signed off. Sign-off's result is {report['verdict']}, with {len(passed)} checks "
                f"passing. The "
                f"table below lists {listed(kinds)}.")
        if setup_worst < 0 or hold_worst < 0:
            text += " The block misses its own timing, so the views describe a block that does not yet meet it."
        out.append(text + "\n")
        status_rows = []
        for name in failed + opened:
            status_rows.append([name, checks[name]["status"], status_text(values, name)])
        out.append(table(f"Sign-off checks of run {run} that fail or are open", ["Check", "Status", "Result"],
                         status_rows, [14, 10, 76]))

    # pins
    out.append("Pins\n----\n")
    out.append(
        f"Signal pins are {depth:g} um deep, on {edge_layers['west']} along the west and east edges and on "
        f"{edge_layers['south']} along the south edge, in the order of the interface document's port table. "
        + ("The north edge has no pins. " if "north" not in edge_layers else "")
        + "Positions are the pin centres along the edge, from the south-west corner of the outline.\n")
    if edge_layers.get("east") != edge_layers["west"]:
        raise ReportError(f"the west pins are on {edge_layers['west']} and the east pins on {edge_layers.get('east')}")
    out.append(table("", ["Interface", "Edge", "Layer", "Pins", "Position (um)", "Budget outside the block"],
                     rows, [18, 8, 6, 24, 14, 30]))
    ss, ff = references["SS"], references["FF"]
    out.append(
        "\nThe budgets are those of the functional and shift constraints, which give the outside the stated share "
        "of the cycle for both late and early arrival (minimum delay 0). Each budget counts from the mean arrival "
        "of the clock at the block's registers, not from the clock pin, so at chip level it starts after the "
        f"insertion delay below. In the timing model's sessions of {run} the reference register of ``clk`` is "
        f"clocked {ss[('clk', 'max')]:.1f} ps after the clock pin on late paths and {ss[('clk', 'min')]:.1f} ps on "
        f"early paths at SS, and {ff[('clk', 'max')]:.1f} ps and {ff[('clk', 'min')]:.1f} ps at FF. For "
        f"``reg_clk`` the figures are {ss[('reg_clk', 'max')]:.1f} and {ss[('reg_clk', 'min')]:.1f} ps at SS, and "
        f"{ff[('reg_clk', 'max')]:.1f} and {ff[('reg_clk', 'min')]:.1f} ps at FF. A spectrum input must therefore "
        f"arrive within {in_budget + ss[('clk', 'max')]:.1f} ps of the clock edge at the block's ``clk`` pin at SS. "
        f"The {in_budget:g} ps budget holds only if the forward FFT's output registers abut the west edge. The "
        f"{out_budget:g} ps budget allows the wire across the die to the inverse FFT.\n")
    out.append(
        f"Every input was closed with a {func['driver']} driver and every output with a {func['load']:g} fF load, "
        f"with {func['setup']:g} ps of setup and {func['hold']:g} ps of hold uncertainty and {ocv_text(values)}. "
        "In the functional mode ``scan_en`` is held low and the scan ports are false paths. "
        "The resets are bounded by a maximum delay of one ``clk`` period from their pins to the reset "
        "synchronizers.\n")

    # clocks
    out.append("Clocks\n------\n")
    trees = values["trees"]
    clock_rows = []
    sources = {"clk": f"the chiplet's core clock, south edge at {clock_x / width:.3f} of the width",
               "reg_clk": "the register port's clock from the chiplet, asynchronous to ``clk``"}
    for clock in CLOCKS:
        delays = " / ".join(f"{trees[corner][(clock, 'min_clock_tree_path')]:.1f} to "
                            f"{trees[corner][(clock, 'max_clock_tree_path')]:.1f}" for corner in CORNERS)
        functional = f"{period_ps:g} ps" if clock == "clk" else f"{reg_period_ns:g} ns"
        clock_rows.append([f"``{clock}``", functional, f"{shift_periods[clock]:g} ns", sources[clock], delays])
    out.append(table("", ["Clock", "Functional", "Shift", "Source", "Insertion delay in the model, SS / TT / FF (ps)"],
                     clock_rows, [12, 14, 14, 30, 30]))
    arrivals = values["arrivals"]
    own = values["own_clocks"]
    limit = skews[("clk", "SS")][1]
    clk_arrivals = " / ".join(f"{arrivals[('clk', corner)]:.1f}" for corner in CORNERS)
    reg_arrivals = " / ".join(f"{arrivals[('reg_clk', corner)]:.1f}" for corner in CORNERS)
    clk_skews = " / ".join(signed(skews[("clk", corner)][0]) for corner in CORNERS)
    reg_skews = " / ".join(signed(skews[("reg_clk", corner)][0]) for corner in CORNERS)
    out.append(
        "\nThe insertion delays are the minimum and maximum clock-tree paths of the Liberty models, which carry the "
        f"block's derates. Sign-off measured the mean arrival at the registers of ``clk`` at {clk_arrivals} ps and "
        f"of ``reg_clk`` at {reg_arrivals} ps (SS / TT / FF). The project's own clock report on the final "
        f"database, with the extracted parasitics, puts the {own['SS']['clk'][0]:,} registers of ``clk`` between "
        f"{own['SS']['clk'][1]:.1f} and {own['SS']['clk'][3]:.1f} ps at SS (skew {own['SS']['clk'][4]:.1f} ps) and "
        f"between {own['FF']['clk'][1]:.1f} and {own['FF']['clk'][3]:.1f} ps at FF, and the "
        f"{own['SS']['reg_clk'][0]:,} registers of ``reg_clk`` between {own['SS']['reg_clk'][1]:.1f} and "
        f"{own['SS']['reg_clk'][3]:.1f} ps at SS. Sign-off puts the farthest port register of ``clk`` at "
        f"{clk_skews} ps from the mean (SS / TT / FF), against a limit of {limit:.2f} ps, and that of ``reg_clk`` "
        f"at {reg_skews} ps. The port budgets count from the mean, so this skew is carried inside the block and is "
        "part of the port slacks below.\n")
    out.append(
        "The two clocks are crossed only through the register port's synchronizers and the interrupt "
        "synchronizer, so the chiplet may derive them from unrelated sources. The block's uncertainty covers "
        f"{func['setup']:g} ps for setup and {func['hold']:g} ps for hold, and jitter or skew at the two clock pins "
        "beyond that is not covered.\n")

    # resets
    out.append("Resets\n------\n")
    out.append(
        "Each reset is asserted asynchronously at its pin and released through the block's own reset "
        "synchronizer, so the chiplet may assert and release them without reference to the clocks, while the "
        "clock of the domain runs. Either can be asserted alone at any time, including in mid-traffic.\n")
    out.append(table("", ["Reset", "What it does alone"], [
        ["``rst_n``", "Resets the core. ``in_ready`` and ``out_valid`` fall at once, beats in flight are dropped, "
         "no register access is acknowledged and a running box-change loop stops. The factor banks, the moduli "
         "table and the registers marked \"kept\" survive, so a box change can follow without new writes. After "
         "the release the next accepted beat starts a share, and the framing rule realigns a source that was in "
         "mid-share."],
        ["``reg_rst_n``", "Resets the register-port front end. ``reg_ack`` and ``reg_irq`` fall at once and the "
         "core sees no request. The stream and the core state are not touched."]], [14, 86]))
    out.append(
        "\nThe interface document's reset section gives the complete outcome, including a handshake cut by "
        "either reset.\n")

    # scan
    out.append("Scan\n----\n")
    chains = values["chains"]
    chained = values["chained"]
    unchained = int(values["registers"]) - chained
    if unchained < 0:
        raise ReportError(f"the chains hold {chained} flops, sign-off counts {values['registers']:.0f} registers")
    if len(set(shift_periods.values())) != 1:
        raise ReportError(f"the shift mode runs the clocks at {shift_periods}")
    out.append(
        f"The block has full scan of every flop but the {unchained} synchronizer flops, in {len(chains)} chains. "
        "In the shift mode ``scan_en`` is high, every clock gate is open, and both clocks run at "
        f"{shift_periods['clk']:g} ns. The kit's scan flop (SDFHx1) has only an inverted output, so a chain of odd "
        "length returns its data inverted.\n")
    groups = {}
    for chain, length in sorted(chains.items()):
        groups.setdefault((values["scan_clocks"][chain], length), []).append(chain)
    scan_rows = []
    for (clock, length), members in sorted(groups.items(), key=lambda item: item[1][0]):
        scan_rows.append([chain_list(members), f"``{clock}``", f"{length:,}", "inverted" if length % 2 else "as shifted in"])
    out.append(table("", ["Chains", "Clock", "Flops each", "Output"], scan_rows, [16, 16, 16, 52]))
    simulated_pass = values["total"][2] == "PASS" and all(result == "PASS" for _, result in values["simulated"].values())
    failing = sorted(chain for chain, (_, result) in values["simulated"].items() if result != "PASS")
    out.append(
        f"\nChain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, {chained:,} flops in all. The flow's scan "
        "chain report lists each chain's flops in order. "
        + (f"The project's shift simulation passed all {len(chains)} chains on {run}'s final netlist. "
           if simulated_pass else
           f"The project's shift simulation on {run}'s final netlist failed on chains {chain_list(failing)}. ")
        + "No chain crosses a clock domain, so the two clocks need no alignment while shifting.\n")

    # supply
    out.append("Supply\n------\n")
    pattern, feeds, drops = values["pattern"], values["feeds"], values["drops"]
    vdd, vss = pattern["VDD"], pattern["VSS"]
    offsets = (round(vss[1][0] - vdd[1][0], 1), round(vss[2][0] - vdd[2][0], 1))
    pitch = set(vdd[3]) | set(vss[3])
    if len(pitch) != 1 or offsets[0] != offsets[1]:
        raise ReportError(f"the bumps stand {sorted(pitch)} um apart with VSS offset by {offsets} um")
    pitch = pitch.pop()
    strap_text = []
    for net in ("VDD", "VSS"):
        found = straps[net]
        if len(found["gaps"]) != 1:
            raise ReportError(f"the {net} straps under a column of bumps stand {sorted(found['gaps'])} um apart")
        text = (f"{net} has {found['shapes']} shapes {found['width']:.1f} um wide, {found['per_column']} straps "
                f"under each column of bumps, {next(iter(found['gaps'])):.1f} um apart")
        if found["others"]:
            text += (f", and {amount(len(found['others']), 'strap')} under no bump at "
                     f"x = {listed(f'{x:.1f}' for x in found['others'])} um")
        strap_text.append(text)
    out.append(
        f"VDD and VSS are pins on M9 only. {strap_text[0]}. {strap_text[1]}. The block expects bumps on a "
        f"{pitch:g} um array for each rail, with VSS offset from VDD by {offsets[0]:g} um in both axes and none "
        f"over the keep-out. In {run} that is {bump_text('VDD', vdd, pitch)}, and {bump_text('VSS', vss, pitch)}. "
        f"Sign-off fed the drop analysis at {feeds['VDD']} VDD and {feeds['VSS']} VSS points on the straps under "
        f"the bumps, {feed_text(feeds, pattern)}.\n")
    out.append(
        f"The specification allows a static drop of {IR_LIMIT_PCT:g}% per rail at {IR_POWER_FACTOR:g} times the "
        f"power of back-to-back sweeps, that is {values['ir_limit']:g}% at that power. The block is flat, so the "
        "whole of that allowance belongs to this level. The drop of the chiplet's own grid and bumps down to the "
        f"block's M9 pins comes on top of it and must be budgeted at chip level. In {run} the block dropped "
        f"{drops['VDD'][0]:.2f}% on VDD ({drops['VDD'][2]:.1f} mV) and {drops['VSS'][0]:.2f}% on VSS "
        f"({drops['VSS'][2]:.1f} mV) at {values['power']:.1f} mW, an estimate because the SRAM power is stated "
        "rather than characterized (power report, section Static IR drop). The grid stage places "
        f"{values['decaps']} decap cells in a ring around the keep-out, since the via-last TSVs make the supply "
        "there lightly damped.\n")

    # keep-out
    out.append("Keep-out\n--------\n")
    clearances = straps["VDD"]["clearances"] | straps["VSS"]["clearances"]
    if len(clearances) != 1:
        raise ReportError(f"the M9 straps stop {sorted(clearances)} um short of the keep-out")
    out.append(
        f"The keep-out spans ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) um, "
        f"{box[2] - box[0]:.1f} x {box[3] - box[1]:.1f} um. It holds no cell and no shape of the block on M1 to "
        f"M9, supply grid included. The M9 straps that would cross it ({straps['VDD']['cut']} of VDD and "
        f"{straps['VSS']['cut']} of VSS) stop {clearances.pop():.1f} um short of it on either side. The TSVs to the "
        "memory die pass through it, and nothing else of the chiplet may be placed or routed over it.\n")
    layers = [f"M{index}" for index in range(1, 10)]
    whole = all(any(abs(left) < 1e-6 and abs(bottom) < 1e-6 and abs(right - width) < 1e-6 and abs(top - height) < 1e-6
                    for left, bottom, right, top in values["obstructions"].get(layer, [])) for layer in layers)
    if not whole:
        raise ReportError("the abstract does not obstruct the whole outline on M1 to M9")
    out.append(
        "The abstract does not show the keep-out as an area of its own. It closes M1 to M9 over the whole "
        "outline, so the keep-out is covered on every layer, but the chiplet's router sees the block as one "
        "obstruction and the TSV field must be checked against the coordinates above. The supply pins lie "
        "inside the M9 obstruction and are reached from above.\n")

    # chiplet side
    out.append("What the chiplet provides\n-------------------------\n")
    out.append("\n".join([
        f"- ``clk`` at {period_ps:g} ps and ``reg_clk`` at {reg_period_ns:g} ns on the south pins, with jitter and "
        "skew within the uncertainty above.",
        f"- Drivers of at least {func['driver']} strength on every input and at most {func['load']:g} fF of load on "
        "every output, with the arrivals within the budgets of the pin table.",
        "- The forward FFT's output registers abutting the west edge.",
        "- The inverse FFT's skid buffer of 8 beats. With ``out_ready`` high a beat leaves exactly 8 cycles after "
        "it is accepted, and the buffer is sized for that latency, so any register stage added on the east path "
        "needs one more entry in it.",
        f"- ``rst_n`` and ``reg_rst_n`` from separate sources, ``scan_en`` low in operation, and the {len(chains)} "
        "scan chains connected to the chiplet's test access.",
        "- Bumps on the array above, the TSV field within the keep-out, and a chiplet grid whose drop down to the "
        "block's M9 pins is budgeted apart from the block's."]) + "\n")

    # views
    out.append("Views\n-----\n")
    rules = values["rules"]
    if rules:
        gds = (f"The final layout. In {run} the drc check finds "
               + listed(f"rule {rule} on {count} marker{'s' if count != 1 else ''}" for rule, count, _ in rules)
               + f" ({listed(sorted({quoted(text) for _, _, text in rules}))})")
    else:
        gds = f"The final layout. In {run} the drc check finds no rule broken beyond a stock block's"
    gds += f", and lvs traces {amount(values['shorts'], 'short')} and {amount(values['opens'], 'open')}."
    out.append(table("", ["View", "Notes"], [
        ["GDS", gds],
        ["LEF abstract", "Exact outline and pins. The whole outline is obstructed on M1 to M9, which hides the "
         "keep-out."],
        ["Liberty, SS, TT and FF, late and early",
         "Written from the functional mode only, with the extracted parasitics and the derates of the functional "
         f"constraints. The late view (``{design}_ss.lib``) serves setup and the late clock-to-output delays. The "
         f"early view (``{design}_ss_early.lib``) differs only in its clock-to-output delays, which are the "
         "earliest, and serves hold (``read_liberty -min``). An estimate, because the SRAM macros have "
         "typical-only views. The port arcs are compared with the block's own timing below."],
        ["Netlist", "The final netlist without fill, tap and decap cells."]]
        + ([["Physical netlist", f"Every cell of the layout, fill, taps and decaps included, with the supply pins "
             f"connected (``{design}_physical.v``)."]] if values["physical_netlist"] else [])
        + [["SPEF", "Extracted with the platform's one set of rules, which serves every corner."],
        ["SDC, functional and shift", "The functional view joins the scan ports' budgets to the functional "
         "constraints. Both source the sign-off installation's mean-arrival procedure for the port budgets."]],
        [24, 76]))
    cells = values["clock_power"] + values["sequential_power"] + values["combinational_power"]
    out.append(
        "\nPower and supply drop figures are estimates for the same reason as the Liberty views. At full load the "
        f"block draws {values['power']:.1f} mW at TT by sign-off's count, of which {cells:.1f} mW is standard cells "
        f"(clock tree, registers and logic) and {values['macro_power']:.1f} mW the SRAM macros (power report).\n")

    # timing model
    out.append("Timing model against the block\n------------------------------\n")
    moved = values["moved"]
    out.append(
        "The models are written by OpenSTA's ``write_timing_model``, which sets the derates of the constraints "
        "aside while it works and gives each output one clock-to-output arc, from its latest arrival. The views "
        "session therefore writes every cell and net delay of the block to SDF, derates it there as the "
        "constraints do, and annotates it back before the model is written. Conditional cell arcs are merged with "
        "the worst delay of any condition, because the SDF reader cannot match the conditions that the writer "
        "gives them. The early view is the late view with each clock-to-output table moved to pass through the "
        "block's own earliest arrival at the constrained load. The models' constraints carry no driving cell, "
        "because ``write_timing_model`` would count it into every arc from an input, the clock's included.\n")
    out.append(
        f"In {run} each of the three sessions annotated every cell arc with the derated delay and moved "
        + (f"{moved['SS']} clock-to-output tables" if len(set(moved.values())) == 1 else
           " / ".join(str(moved[corner]) for corner in CORNERS) + " clock-to-output tables (SS / TT / FF)")
        + " for its early view. The arcs carry the block's derates, so chiplet timing must not derate the model "
        f"again (a ``set_timing_derate`` of 1.0 on the ``{design}`` library cells, for cell delays and checks).\n")
    load = values["comparisons"]["SS"][0]
    out.append(
        "``make liberty-ports`` compares the models' port arcs with the block's own port timing, each corner in an "
        "OpenROAD session loaded as the model's was (final database, extracted parasitics, the model's "
        "constraints). The script reads the late and early views and an OpenSTA report of the worst path through "
        "every port, and it compares the min paths with the early view. For an input the figure is the setup or "
        "hold time at the clock pin, as Liberty counts it. For an output it is the clock-to-output delay at "
        f"{load:g} fF. The slacks are those of the port budgets, from the block's own paths and from the model's "
        "arcs.\n")
    model_rows = []
    for corner, interface, check, label in PORT_ROWS:
        row = values["comparisons"][corner][2][(interface, check)]
        model_rows.append([corner, label, number(row["model"]), number(row["block"]), spread(row["low"], row["high"]),
                           number(row["slack"]), number(row["model_slack"])])
    out.append(table(f"Port timing of the views of run {run} (commit {commit}) against the block's own (ps; "
                     "model minus block, and slacks, worst over the ports)",
                     ["Corner", "Ports and check", "Model", "Block", "Model minus block", "Block slack", "Model slack"],
                     model_rows, [10, 22, 10, 10, 16, 16, 16]))
    out.append("\n" + model_text(values))
    uncompared = {}
    for corner in ("SS", "FF"):
        for name, ports in values["comparisons"][corner][3].items():
            uncompared.setdefault(name, set()).update(ports)
    expected = {"reg_* inputs": {"reg_rst_n"}, "rst_* inputs": {"rst_n"}}
    resets = set().union(*(uncompared.get(name, set()) for name in expected))
    scans = uncompared.get("scan_* inputs", set()) | uncompared.get("scan_* outputs", set())
    others = {port for name, ports in uncompared.items() if not name.startswith(("scan_",)) for port in ports} - resets
    if resets != {"rst_n", "reg_rst_n"} or not scans or others:
        raise ReportError(f"the comparison left out ports {sorted(set().union(*uncompared.values()))}, "
                          "not the resets and the scan ports")
    bare = set(values["comparisons"]["SS"][4]) | set(values["comparisons"]["FF"][4])
    text = ("The reset pins (their setup arcs stem from the maximum delay to the synchronizers) and the scan "
            "ports (false paths in the functional mode) were not compared, and the shift mode has no model.")
    if bare:
        text += f" The models also list {listed(sorted(bare))} as plain input pins without arcs, not as supply pins."
    out.append(text + "\n")
    return wrap("\n".join(out))


def ocv_text(values):
    derate = values["func"]["derates"]
    ocv = (derate[("late", "cell", "all")] - 1) * 100
    sram = (derate[("late", "cell", "macro")] - 1) * 100
    return f"{ocv:g}% on-chip variation ({sram:g}% on the SRAM macros, whose views are typical only)"


def status_text(values, name):
    report = values["report"]
    if pending_only(report, name):
        return "fails only because nothing fails under its pending row any more (sign-off asks for the row to be removed)"
    if name == "slack":
        parts = []
        for kind in ("setup", "hold"):
            missed = [corner for corner in CORNERS if values["slacks"][(kind, corner)][0] < 0]
            if missed:
                parts.append(f"{kind} " + " / ".join(number(values["slacks"][(kind, corner)][0]) for corner in missed)
                             + f" ps at {' / '.join(missed)} on "
                             + " / ".join(f"{values['slacks'][(kind, corner)][1][0]:,}" for corner in missed)
                             + " endpoints")
        if not parts:
            raise ReportError("the slack check is not passed, but no setup or hold item misses")
        return ", ".join(parts)
    if name == "clocks":
        over = [(clock, corner) for clock in CLOCKS for corner in CORNERS if values["skews"][(clock, corner)][4] == "fail"]
        if not over:
            raise ReportError("the clocks check is not passed, but no port skew item fails")
        clocks = sorted({clock for clock, _ in over})
        parts = []
        for clock in clocks:
            corners = [corner for item_clock, corner in over if item_clock == clock]
            skew = values["skews"][(clock, corners[0])]
            parts.append(f"port registers of ``{clock}`` up to "
                         + " / ".join(signed(values["skews"][(clock, corner)][0]) for corner in corners)
                         + f" ps from the mean at {' / '.join(corners)}, against {skew[1]:.2f} ps")
        return ", ".join(parts)
    if name == "drc":
        if not values["rules"]:
            raise ReportError("the drc check is not passed, but names no rule")
        return listed(f"rule {rule} on {count} marker{'s' if count != 1 else ''}" for rule, count, _ in values["rules"])
    failing = [item for item in report["checks"][name].get("items", []) if item.get("status") == "fail"]
    if not failing:
        raise ReportError(f"the {name} check is {report['checks'][name]['status']}, but no item of it fails")
    return "; ".join(f"{item['name']}: {item.get('text', '').split(';')[0]}" for item in failing)


def model_text(values):
    comparisons = values["comparisons"]
    exact = []
    late = {}
    for corner in ("SS", "FF"):
        for (interface, check), row in comparisons[corner][2].items():
            if check == "clock to output, late":
                late.setdefault(corner, []).append(row)
            else:
                exact.append(max(abs(row["low"]), abs(row["high"])))
    if not late.get("SS") or not late.get("FF"):
        raise ReportError("the comparison has no late clock-to-output rows at SS and FF")
    worst = max(exact)
    text = ("Every setup and hold arc and every early clock-to-output delay agrees with the block's own paths "
            + ("to within 0.05 ps (the report's resolution)" if worst < 0.05 else f"to within {worst:.1f} ps")
            + ", at SS and FF alike. ")
    bounds = {corner: (min(row["low"] for row in rows), max(row["high"] for row in rows)) for corner, rows in late.items()}
    if all(low > 0 for low, _ in bounds.values()):
        text += (f"The late clock-to-output delays are later than the block's own, by {bounds['SS'][0]:.1f} to "
                 f"{bounds['SS'][1]:.1f} ps at SS and {bounds['FF'][0]:.1f} to {bounds['FF'][1]:.1f} ps at FF, "
                 "which is pessimistic. The cause of the excess has not been traced.")
    else:
        text += (f"The late clock-to-output delays differ from the block's own by {spread(*bounds['SS'])} ps at SS and "
                 f"{spread(*bounds['FF'])} ps at FF, and where the model is earlier than the block it is optimistic.")
    load = comparisons["SS"][0]
    text += (f"\n\nThe early view is exact at {load:g} fF only, because its tables keep the load dependence of the "
             f"late view, so a receiver with a load over {load:g} fF can get a hold check that is slightly too easy. "
             f"The views of {values['args'].run} were compared at {load:g} fF alone.\n\n")
    misses = []
    for corner in ("SS", "FF"):
        for (interface, check), row in sorted(comparisons[corner][2].items()):
            if row["slack"] < 0 or row["model_slack"] < 0:
                misses.append((corner, interface, check, row))
    if misses:
        text += ("With the model's constraints the budgets are missed on "
                 + listed(f"{describe(interface, check)} at {corner} (block {number(row['slack'])} ps, model "
                          f"{number(row['model_slack'])} ps)" for corner, interface, check, row in misses) + ".")
    else:
        lowest = min((row["slack"], corner, interface, check) for corner in ("SS", "FF")
                     for (interface, check), row in comparisons[corner][2].items())
        lowest_model = min((row["model_slack"], corner, interface, check) for corner in ("SS", "FF")
                           for (interface, check), row in comparisons[corner][2].items())
        text += ("With the model's constraints every port budget is met at SS and FF, by the block's own paths and "
                 "by the model's arcs. ")
        if lowest[1:] == lowest_model[1:] and f"{lowest[0]:.1f}" == f"{lowest_model[0]:.1f}":
            text += f"The least slack of both is {lowest[0]:.1f} ps, on {describe(*lowest[2:])} at {lowest[1]}."
        else:
            text += (f"The least block slack is {lowest[0]:.1f} ps, on {describe(*lowest[2:])} at {lowest[1]}, and "
                     f"the least model slack {lowest_model[0]:.1f} ps, on {describe(*lowest_model[2:])} at "
                     f"{lowest_model[1]}.")
    return text + "\n"


def amount(count, noun):
    if count == 0:
        return f"no {noun}"
    return f"{count:,} {noun}{'s' if count != 1 else ''}"


def describe(interface, check):
    prefix, kind = interface.split()
    if check.startswith("clock to output"):
        return f"the {check.split(', ')[1]} clock-to-output delay of the ``{prefix}`` {kind}"
    return f"the {check} of the ``{prefix}`` {kind}"


def quoted(text):
    return f"'{text}'"


def chain_list(chains):
    return listed(str(chain) for chain in chains)


def bump_text(net, found, pitch):
    centres, columns, rows, _, absent = found
    text = (f"{len(centres)} {net} bumps centred at x = {columns[0]:.1f} + {pitch:g} i (i = 0 to {len(columns) - 1}) "
            f"and y = {rows[0]:.1f} + {pitch:g} j (j = 0 to {len(rows) - 1}) um")
    expected = [columns[0] + pitch * index for index in range(len(columns))]
    if any(abs(a - b) > 0.15 for a, b in zip(columns, expected)):
        raise ReportError(f"the {net} columns {columns} are not on a {pitch:g} um pitch")
    if absent:
        text += f", without the {len(absent)} at " + listed(f"({x:.1f}, {y:.1f})" for x, y in absent)
    return text


def feed_text(feeds, pattern):
    per_bump = {net: feeds[net] / len(pattern[net][0]) for net in ("VDD", "VSS")}
    if len(set(per_bump.values())) == 1 and per_bump["VDD"].is_integer():
        return f"{per_bump['VDD']:.0f} under each bump"
    return " and ".join(f"{per_bump[net]:.1f} under each {net} bump on average" for net in ("VDD", "VSS"))


if __name__ == "__main__":
    sys.exit(main())
