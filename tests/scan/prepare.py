#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "")
PLATFORM = os.path.join(FLOW_HOME, "platforms/asap7/verilog")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.M | re.S)
MODULE = re.compile(r"^module\s+(\w+).*?^endmodule\s*$", re.M | re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.M | re.S)
SCAN_MASTER = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")

# chain broken by the self-test: the scan inputs of two flops in different
# chains are swapped, which shortens one chain and lengthens the other
BROKEN = [(2, 700), (6, 1200)]


class PrepareError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PrepareError(f"cannot read {error.filename}: {error.strerror}")


def write_cells(build):
    # the kit ships RVT models only, so each cell is written again under its
    # LVT and SLVT names. Flop outputs get 50 ps, because the netlist has no
    # delays and a clock tree of zero-delay buffers would otherwise let a
    # flop capture the value its neighbour has just launched.
    primitives = {}
    modules = {}
    for name in CELL_FILES:
        text = read(os.path.join(PLATFORM, "stdcell", name))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            body = FLOP_OUTPUT.sub(r"\1buf #(0.05) (\2, \3);", match.group(0))
            modules.setdefault(match.group(1), body)
    delayed = [name for name, body in modules.items() if "buf #(0.05)" in body]
    if not any(name.startswith("SDFHx1_") for name in delayed):
        raise PrepareError("the kit's SDFHx1 model has no output buffer to delay")

    lines = ["`timescale 1ns/10ps"]
    for flavor in ("L", "SL"):
        for body in modules.values():
            lines.append("`celldefine")
            lines.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body))
            lines.append("`endcelldefine")
    lines += primitives.values()
    with open(os.path.join(build, "asap7_cells.v"), "w") as out:
        out.write("\n".join(lines) + "\n")

    # icarus rejects the specify block of the kit's memory model
    text = read(os.path.join(PLATFORM, "fakeram_256x64.v"))
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    with open(os.path.join(build, "fakeram_256x64.v"), "w") as out:
        out.write(text)
    print(f"prepare: {len(modules)} cell models, {len(delayed)} with delayed flop outputs")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "chain":
            if len(fields) != 3:
                raise PrepareError(f"{path}:{number}: expected 'chain K N'")
            current = int(fields[1])
            if current in chains:
                raise PrepareError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"length": int(fields[2]), "flops": []}
        elif current is None:
            raise PrepareError(f"{path}:{number}: flop before the first chain")
        else:
            chains[current]["flops"].append(fields[0].replace("\\", ""))
    for chain, entry in chains.items():
        if entry["length"] != len(entry["flops"]):
            raise PrepareError(f"chain {chain} is said to hold {entry['length']} flops "
                               f"but lists {len(entry['flops'])}")
    return chains


def netlist_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        instances[name] = (match.group(1), match.start(3), match.end(3))
    return instances


def write_chains(report, netlist, count, build):
    chains = read_chains(report)
    missing = [chain for chain in range(count) if chain not in chains]
    if missing or len(chains) != count:
        raise PrepareError(f"{report} has chains {sorted(chains)}, expected 0 to {count - 1}")

    # every scan flop of the netlist must sit in exactly one chain
    instances = netlist_instances(read(netlist))
    scan_flops = {name for name, (master, _, _) in instances.items() if SCAN_MASTER.match(master)}
    listed = {}
    for chain, entry in chains.items():
        for name in entry["flops"]:
            if name in listed:
                raise PrepareError(f"{name} is in chains {listed[name]} and {chain}")
            listed[name] = chain
            if name not in scan_flops:
                raise PrepareError(f"chain {chain} lists {name}, which is no scan flop of the netlist")
    unchained = sorted(scan_flops - set(listed))
    if unchained:
        raise PrepareError(f"{len(unchained)} scan flops are in no chain, first {unchained[0]}")

    arguments = [f"+length{chain}={chains[chain]['length']}" for chain in range(count)]
    with open(os.path.join(build, "chains.args"), "w") as out:
        out.write("\n".join(arguments) + "\n")
    total = sum(entry["length"] for entry in chains.values())
    print(f"prepare: {count} chains, {total} flops, all scan flops of the netlist chained")


def break_chain(report, netlist, output):
    chains = read_chains(report)
    text = read(netlist)
    instances = netlist_instances(text)
    edits = []
    for chain, position in BROKEN:
        if chain not in chains or position >= chains[chain]["length"]:
            raise PrepareError(f"chain {chain} has no flop at position {position}")
        name = chains[chain]["flops"][position]
        if name not in instances:
            raise PrepareError(f"{name} is not in the netlist")
        _, start, end = instances[name]
        ports = text[start:end]
        match = re.search(r"\.SI\(([^()]*)\)", ports)
        if not match:
            raise PrepareError(f"{name} has no SI connection")
        edits.append((start + match.start(1), start + match.end(1), match.group(1), name))

    first, second = edits
    swapped = [(first[0], first[1], second[2]), (second[0], second[1], first[2])]
    for start, end, net in sorted(swapped, reverse=True):
        text = text[:start] + net + text[end:]
    with open(output, "w") as out:
        out.write(text)
    for (chain, position), (_, _, net, name) in zip(BROKEN, edits):
        print(f"prepare: chain {chain} flop {position} ({name}) loses SI {net.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["cells", "chains", "break"])
    parser.add_argument("--build", required=True)
    parser.add_argument("--report")
    parser.add_argument("--netlist")
    parser.add_argument("--output")
    parser.add_argument("--chains", type=int, default=9)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)
    try:
        if args.step == "cells":
            write_cells(args.build)
        elif args.step == "chains":
            write_chains(args.report, args.netlist, args.chains, args.build)
        else:
            break_chain(args.report, args.netlist, args.output)
    except PrepareError as error:
        print(f"prepare: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
