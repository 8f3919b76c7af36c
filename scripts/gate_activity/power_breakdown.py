#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
from clock_gating import BUFFER, FLOP, GATE, NetlistError, Nets, read_netlist  # noqa: E402

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
UNIT = re.compile(r"(u_[A-Za-z0-9_]+(?:\[\d+\])?)")
REGISTER = re.compile(r"^(?:clone_\d+_)?(u_.*?)(?:\[\d+\])*(?:\$.*)?$")
CATEGORIES = ["clock tree", "gated flops", "ungated flops", "combinational"]


class BreakdownError(Exception):
    pass


def read_instance_power(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) == 5:
            try:
                power[fields[4].replace("\\", "")] = float(fields[3])
            except ValueError:
                continue
    if not power:
        raise BreakdownError(f"{path} holds no instance power")
    return power


# category of every standard cell, its unit and its register group (a
# register's name without bit and suffix): from its own name, else from the
# nearest named cell that its output reaches
def classify(netlist, top):
    aliases, instances = read_netlist(netlist, top)
    nets = Nets(aliases)
    drivers = {}
    loads = defaultdict(list)
    for index, (cell, name, pins) in enumerate(instances):
        for pin, bits in pins.items():
            for bit in bits:
                net = nets.find(bit)
                if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"):
                    drivers[net] = index
                else:
                    loads[net].append((index, pin))

    # clock network: buffers, inverters and gates reached from the clock ports
    clock_cells = set()
    queue = deque(nets.find(port) for port in ("clk", "reg_clk"))
    seen = set(queue)
    while queue:
        net = queue.popleft()
        for index, pin in loads.get(net, []):
            cell, name, pins = instances[index]
            output = None
            if GATE.match(cell) and pin == "CLK":
                output = pins["GCLK"][0]
            elif BUFFER.match(cell) and pin == "A":
                output = pins["Y"][0]
            if output is not None:
                clock_cells.add(index)
                output = nets.find(output)
                if output not in seen:
                    seen.add(output)
                    queue.append(output)

    category = {}
    units = {}
    for index, (cell, name, pins) in enumerate(instances):
        if not STANDARD_CELL.search(cell):
            continue
        if index in clock_cells:
            category[index] = "clock tree"
        elif FLOP.match(cell):
            net = nets.find(pins["CLK"][0])
            gated = False
            while net in drivers:
                driver_cell, _, driver_pins = instances[drivers[net]]
                if GATE.match(driver_cell):
                    gated = True
                    break
                if not BUFFER.match(driver_cell):
                    break
                net = nets.find(driver_pins["A"][0])
            category[index] = "gated flops" if gated else "ungated flops"
        else:
            category[index] = "combinational"
        match = UNIT.search(name)
        if match:
            register = REGISTER.match(name)
            units[index] = (match.group(1), register.group(1) if register else match.group(1))

    # nearest named load first, so a cone is given to the register that it feeds
    queue = deque(index for index in units)
    for index, (cell, name, pins) in enumerate(instances):
        if STANDARD_CELL.search(cell) is None and index not in units:
            match = UNIT.search(name)
            units[index] = (match.group(1), name) if match else ("macros", name)
            queue.append(index)
    while queue:
        index = queue.popleft()
        for pin, bits in instances[index][2].items():
            for bit in bits:
                driver = drivers.get(nets.find(bit))
                if driver is not None and driver not in units and driver != index:
                    units[driver] = units[index]
                    queue.append(driver)
    names = {instances[index][1]: index for index in category}
    return names, category, {index: units.get(index, ("ports", "ports")) for index in category}


def breakdown(netlist, top, reports):
    names, category, units = classify(netlist, top)
    totals = {}
    for run, path in reports.items():
        power = read_instance_power(path)
        missing = [name for name in names if name not in power]
        if len(missing) > 0.01 * len(names):
            raise BreakdownError(f"{path} lacks {len(missing)} of {len(names)} standard cells, such as {missing[0]}")
        table = defaultdict(float)
        groups = defaultdict(float)
        for name, index in names.items():
            watts = power.get(name, 0.0)
            unit, group = units[index]
            table[(unit, category[index])] += watts
            if category[index] != "clock tree":
                groups[group] += watts
        totals[run] = (table, groups)
    return totals


def print_tables(totals, base, compared, count=25):
    def total(run, unit=None, kind=None):
        return sum(watts for (u, k), watts in totals[run][0].items()
                   if (unit is None or u == unit) and (kind is None or k == kind))

    def ratio(numerator, denominator):
        return f"{100.0 * numerator / denominator:9.1f}%" if denominator > 0 else f"{'-':>10s}"

    runs = list(totals)
    header = "".join(f"{run:>11s}" for run in runs) + f"{'ratio':>10s}"
    print(f"\nstandard-cell power in mW, and {compared} over {base}")
    print(f"{'kind':42s}{header}")
    for kind in CATEGORIES + [None]:
        values = "".join(f"{total(run, kind=kind) * 1e3:11.3f}" for run in runs)
        print(f"{kind or 'all':42s}{values}{ratio(total(compared, kind=kind), total(base, kind=kind))}")

    units = sorted({unit for run in runs for unit, _ in totals[run][0]}, key=lambda unit: -total(compared, unit=unit))
    print(f"\n{'unit':42s}{header}")
    for unit in units:
        values = "".join(f"{total(run, unit=unit) * 1e3:11.3f}" for run in runs)
        print(f"{unit:42s}{values}{ratio(total(compared, unit=unit), total(base, unit=unit))}")

    print(f"\n{compared} in mW (ratio to {base}) by unit and kind")
    print(f"{'unit':24s}" + "".join(f"{kind:>22s}" for kind in CATEGORIES))
    for unit in units:
        cells = []
        for kind in CATEGORIES:
            value = totals[compared][0].get((unit, kind), 0.0)
            reference = totals[base][0].get((unit, kind), 0.0)
            cells.append(f"{value * 1e3:11.3f} ({ratio(value, reference).strip():>7s})")
        print(f"{unit:24s}" + "".join(f"{cell:>22s}" for cell in cells))

    # register groups, clock tree aside, by how far they lie above half their full-load power
    groups = totals[compared][1]
    reference = totals[base][1]
    excess = sorted(groups, key=lambda group: -(groups[group] - 0.5 * reference.get(group, 0.0)))
    print(f"\nregister groups with their logic, clock tree aside, by {compared} power above half of {base}, mW")
    print(f"{'group':62s}{base:>11s}{compared:>11s}{'excess':>10s}")
    for group in excess[:count]:
        print(f"{group:62s}{reference.get(group, 0.0) * 1e3:11.3f}{groups[group] * 1e3:11.3f}"
              f"{(groups[group] - 0.5 * reference.get(group, 0.0)) * 1e3:10.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("reports", nargs="+", metavar="RUN=REPORT", help="report_power -instances of each run")
    parser.add_argument("--top", default="pme_engine")
    parser.add_argument("--base", default="workload")
    parser.add_argument("--compared", default="half_rate")
    args = parser.parse_args()
    try:
        reports = dict(item.split("=", 1) for item in args.reports)
        if args.base not in reports or args.compared not in reports:
            raise BreakdownError(f"need the reports of {args.base} and {args.compared}")
        print_tables(breakdown(args.netlist, args.top, reports), args.base, args.compared)
    except (BreakdownError, NetlistError, ValueError) as error:
        print(f"power_breakdown: cannot run: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
