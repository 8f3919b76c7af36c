#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

from liberty import LibertyError, read_cells

# the kit's cell models are RVT only and rest on UDP tables that Verilator
# cannot read, so each cell is written from its Liberty function instead
CELL = re.compile(r"^\s*(\\?[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
OPERAND = re.compile(r"[A-Za-z_]\w*$|[01]$")


class ModelError(Exception):
    pass


def expression(function, pins, cell):
    tokens = re.findall(r"\s*([A-Za-z_]\w*|[01]|[!()*&+|^'])", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise ModelError(f"{cell}: cannot read function '{function}'")
    text = []
    previous = None
    for token in tokens:
        operand = OPERAND.match(token)
        if token == "'":
            raise ModelError(f"{cell}: postfix negation in '{function}'")
        # juxtaposed operands mean AND in Liberty
        if (operand or token in "!(") and previous is not None and (OPERAND.match(previous) or previous == ")"):
            text.append("&")
        if operand and token not in "01" and token not in pins:
            raise ModelError(f"{cell}: function '{function}' names {token}, which is no pin or state")
        text.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous = token
    return " ".join(text)


def model(name, cell):
    pins = cell["pins"]
    directions = {pin: group.get("direction") for pin, group in pins.items()}
    inputs = sorted(pin for pin, direction in directions.items() if direction == "input")
    outputs = sorted(pin for pin, direction in directions.items() if direction == "output")
    if not outputs:
        raise ModelError(f"{name}: no output pin")
    states = set()
    body = []

    for kind, variables, group in cell["storage"]:
        if kind == "ff":
            state, complement = variables
            known = set(inputs) | {state, complement}
            clock = group.get("clocked_on")
            if clock is None or "next_state" not in group:
                raise ModelError(f"{name}: flop without clocked_on or next_state")
            edge = "negedge" if re.fullmatch(r"\s*!\s*(\w+)\s*", clock) else "posedge"
            clock_pin = re.sub(r"[!\s]", "", clock)
            if clock_pin not in inputs:
                raise ModelError(f"{name}: clocked_on '{clock}' is no single pin")
            body.append(f"  reg {state};")
            body.append(f"  wire {complement} = ~{state};")
            events = [f"{edge} {clock_pin}"]
            branches = []
            both = None
            for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
                if control in group:
                    body.append(f"  wire {control}_active = {expression(group[control], known, name)};")
                    events.append(f"posedge {control}_active")
                    branches.append((f"{control}_active", value))
            if len(branches) == 2:
                both = {"L": "1'b0", "H": "1'b1", "N": state, "T": f"~{state}", "X": "1'b0"}[group.get("clear_preset_var1", "L")]
            body.append(f"  always @({' or '.join(events)})")
            lines = []
            if both is not None:
                lines.append(f"if (clear_active && preset_active) {state} <= {both};")
            for condition, value in branches:
                lines.append(f"{'else if' if lines else 'if'} ({condition}) {state} <= {value};")
            lines.append(f"{'else ' if lines else ''}{state} <= {expression(group['next_state'], known, name)};")
            body += [f"    {line}" for line in lines]
            states |= {state, complement}
        elif kind == "latch":
            state, complement = variables
            known = set(inputs) | {state, complement}
            if "enable" not in group or "data_in" not in group:
                raise ModelError(f"{name}: latch without enable or data_in")
            body.append(f"  reg {state};")
            body.append(f"  wire {complement} = ~{state};")
            body.append("  always @*")
            body.append(f"    if ({expression(group['enable'], known, name)}) {state} = {expression(group['data_in'], known, name)};")
            states |= {state, complement}
        elif kind == "icg":
            # the gate's latch is open while the clock is low, as the statetable of a latch_posedge cell says
            clock, enables, state = variables
            body.append(f"  reg {state};")
            body.append("  always @*")
            body.append(f"    if (!{clock}) {state} = {' | '.join(enables)};")
            states.add(state)
        else:
            raise ModelError(f"{name}: cannot model {kind}")

    known = set(inputs) | states
    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if function is None:
            raise ModelError(f"{name}: output {pin} has no function")
        body.append(f"  assign {pin} = {expression(function, known, name)};")

    ports = ", ".join(outputs + inputs)
    # the pins are traced, since activity is read pin by pin, and the state is not
    header = [f"module {name} ({ports});", "  /* verilator tracing_on */"]
    header += [f"  output {pin};" for pin in outputs]
    header += [f"  input {pin};" for pin in inputs]
    if body:
        header.append("  /* verilator tracing_off */")
    return "\n".join(header + body + ["endmodule", ""])


def used_cells(netlist):
    try:
        text = open(netlist).read()
    except OSError as error:
        raise ModelError(f"cannot read {netlist}: {error.strerror}")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    return {match.group(1) for match in CELL.finditer(text) if match.group(1) not in keywords}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--output", required=True)
    parser.add_argument("--library", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--skip", nargs="*", default=["fakeram_256x64", "fakeram7_64x256"],
                        help="cells that have models of their own")
    args = parser.parse_args()

    try:
        wanted = used_cells(args.netlist) - set(args.skip)
        if not wanted:
            raise ModelError(f"{args.netlist}: no cells")
        files = sorted(glob.glob(os.path.join(args.library, f"asap7sc7p5t_*_*VT_{args.corner}_nldm_2*.lib*")))
        if not files:
            raise ModelError(f"no Liberty files in {args.library}")
        found = {}
        for path in files:
            flavor = re.search(r"_(L|SL|R)VT_", os.path.basename(path)).group(1)
            names = {cell for cell in wanted if cell.endswith(f"_ASAP7_75t_{flavor}")}
            if not names - set(found):
                continue
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                found.update(read_cells(stream.read(), names - set(found)))
        missing = sorted(wanted - set(found))
        if missing:
            raise ModelError(f"no Liberty cell for {', '.join(missing)}")
        with open(args.output, "w") as out:
            out.write("// written by scripts/gate_activity/cell_models.py from the kit's Liberty\n")
            for name in sorted(found):
                out.write(model(name, found[name]))
    except (ModelError, LibertyError) as error:
        print(f"cell_models: {error}")
        return 2
    print(f"cell_models: {len(found)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
