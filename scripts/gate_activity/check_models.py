#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_(L|SL) \(([^)]*)\);(.*?)^endmodule", re.M | re.S)
ASYNCHRONOUS = ("RESETN", "SETN")


class ModelError(Exception):
    pass


# every input pattern of a combinational cell; a clocked cell gets random
# inputs while its clock is low and is compared after each edge
def bench(cells):
    lines = ["`timescale 1ns/10ps", "module check_models;", "  integer i;", "  integer bad = 0;", "  reg clk = 0;"]
    body = []
    clocked = []
    for index, (base, flavor, inputs, outputs) in enumerate(cells):
        data = [pin for pin in inputs if pin != "CLK" and pin not in ASYNCHRONOUS]
        lines.append(f"  reg [{max(len(data) - 1, 0)}:0] in{index} = 0;")
        for pin in ASYNCHRONOUS:
            if pin in inputs:
                lines.append(f"  reg {pin.lower()}{index} = 1;")
        lines += [f"  wire own{index}_{pin}, kit{index}_{pin};" for pin in outputs]
        connections = [f".{pin}(in{index}[{position}])" for position, pin in enumerate(data)]
        connections += [f".{pin}({pin.lower()}{index})" for pin in ASYNCHRONOUS if pin in inputs]
        connections += [".CLK(clk)"] if "CLK" in inputs else []
        for side, suffix in (("own", flavor), ("kit", "R")):
            pins = connections + [f".{pin}({side}{index}_{pin})" for pin in outputs]
            lines.append(f"  {base}_ASAP7_75t_{suffix} {side}{index} ({', '.join(pins)});")
        compare = " || ".join(f"own{index}_{pin} !== kit{index}_{pin}" for pin in outputs)
        report = (f'begin bad = bad + 1; $display("mismatch {base}_ASAP7_75t_{flavor} at %0d: inputs %b", i, in{index}); end')
        if "CLK" in inputs:
            clocked.append((index, inputs, compare, report))
        else:
            body += [f"    for (i = 0; i < {2 ** len(data)}; i = i + 1) begin",
                     f"      in{index} = i;",
                     "      #1;",
                     f"      if ({compare}) {report}",
                     "    end"]
    if clocked:
        body += ["    for (i = 0; i < 4000; i = i + 1) begin", "      #2;"]
        for index, inputs, compare, report in clocked:
            body.append(f"      in{index} = $random;")
            if all(pin in inputs for pin in ASYNCHRONOUS):
                body.append(f"      if (($random & 15) == 0 && setn{index}) resetn{index} = !resetn{index};")
                body.append(f"      else if (($random & 15) == 0 && resetn{index}) setn{index} = !setn{index};")
        body += ["      #3 clk = 1;", "      #1;"]
        body += [f"      if (i > 4 && ({compare})) {report}" for index, inputs, compare, report in clocked]
        body += ["      #3 clk = 0;", "      #1;"]
        body += [f"      if (i > 4 && ({compare})) {report}" for index, inputs, compare, report in clocked]
        body.append("    end")
    lines += ["  initial begin"] + body
    lines += [f'    $display("cells %0d, mismatches %0d", {len(cells)}, bad);', "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", help="cell models written by cell_models.py")
    parser.add_argument("--build", required=True)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    try:
        try:
            text = open(args.models).read()
        except OSError as error:
            raise ModelError(f"cannot read {args.models}: {error.strerror}")
        kit = [os.path.join(args.kit, name) for name in KIT_FILES]
        kit_text = ""
        for path in kit:
            try:
                kit_text += open(path).read()
            except OSError as error:
                raise ModelError(f"cannot read {path}: {error.strerror}")
        cells = []
        unmatched = []
        for base, flavor, ports, body in MODULE.findall(text):
            if not re.search(rf"^module {base}_ASAP7_75t_R\b", kit_text, re.M):
                unmatched.append(f"{base}_ASAP7_75t_{flavor}")
                continue
            inputs = re.findall(r"^\s*input (\w+);", body, re.M)
            outputs = re.findall(r"^\s*output (\w+);", body, re.M)
            cells.append((base, flavor, inputs, outputs))
        if not cells:
            raise ModelError(f"{args.models}: no cell models")
        path = os.path.join(args.build, "check_models.v")
        with open(path, "w") as out:
            out.write(bench(cells))

        image = os.path.join(args.build, "check_models.vvp")
        command = ["iverilog", "-g2012", "-o", image, path, args.models] + kit
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
        if result.returncode != 0:
            raise ModelError(f"iverilog: {result.stderr.strip()[-1000:]}")
        result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"check_models: cannot run: {error}")
        return 2
    except ModelError as error:
        print(f"check_models: cannot run: {error}")
        return 2

    output = result.stdout
    summary = re.search(r"^cells (\d+), mismatches (\d+)$", output, re.M)
    if result.returncode != 0 or not summary:
        print(f"check_models: cannot run: the comparison did not finish\n{output[-1000:]}")
        return 2
    for line in output.splitlines():
        if line.startswith("mismatch"):
            print(f"  {line}")
    for name in unmatched:
        print(f"  no kit model to compare: {name}")
    print(f"check_models: {summary.group(1)} cells against the kit's models, {summary.group(2)} mismatches")
    if int(summary.group(2)) or unmatched:
        print("check_models: FAIL")
        return 1
    print("check_models: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
