#!/usr/bin/env python3
"""Prove that no x constant of the reference netlist can reach a register, an output or a cell input.

The equivalence job lets the netlist take any value where the reference holds an x. That is sound only if no
x can be seen. This check reads the reference netlist twice, fills every x bit of each copy with a value of its
own that may change every cycle, and asks a SAT solver for a state and input under which the two copies differ
at any register's next value, any output port or any input of a cell or macro that the reference instantiates.
Registers are cut to free inputs, so the proof holds in every state, reachable or not. The cells and macros are
read as black boxes, whose outputs are free inputs shared by both copies.

Exit status: 0 proven, 1 a difference was found (the differing points are listed), 2 the check could not run.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

X_CONSTANT = re.compile(r"\b(\d+)'b([01xz]*x[01xz]*)\b")


def fail_to_run(message):
    print(f"x-defaults: CANNOT RUN: {message}")
    sys.exit(2)


def liberty_cells(paths):
    """The cell names of the Liberty files, and the names of their output pins and buses."""
    cells, outputs, others = set(), set(), set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        cells.update(re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text))
        for match in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            direction = re.compile(r"\bdirection\s*:\s*\"?(\w+)").search(text, match.end())
            if direction and direction.group(1) == "output":
                outputs.add(match.group(1))
            else:
                others.add(match.group(1))
    if outputs & others:
        fail_to_run(f"pins {sorted(outputs & others)} are outputs of some cells and not of others")
    return sorted(cells), sorted(outputs)


def yosys_script(netlist, top, libs, cells, outputs, stat_file, proof_file):
    boxes = " ".join(f"t:{cell}" for cell in cells)
    lines = [f"read_liberty -lib {lib}" for lib in libs]
    lines += [
        f"read_verilog -icells {netlist}",
        f"hierarchy -check -top {top}",
        # cells and macros become cut points: the wires on their output pins free inputs, the wires on their other
        # pins compared outputs (the selection's cone does not know a black box's pin directions, so they are named)
        f"select -set boxes {boxes}",
        f"select -set box_out @boxes %co1:+[{','.join(outputs)}] w:* %i",
        "select -set box_in @boxes %x1 w:* %i @box_out %d",
        "expose -input @box_out",
        "expose @box_in",
        "delete @boxes",
        # nothing is left undriven or driven twice where the cells were
        "check -assert",
        # each register is cut: its output becomes a free input, its data, clock and reset pins compared outputs
        "splitnets",
        "expose -evert-dff t:$*dff*",
        "opt_clean",
        "select -assert-none t:$*dff* t:$*dlatch* t:$mem*",
        f"rename {top} gold",
        "design -stash base",
        "design -load base",
        "design -copy-from base -as gate gold",
        "setundef -anyseq gold",
        "setundef -anyseq gate",
        "miter -equiv -flatten -make_outputs gold gate miter",
        "hierarchy -top miter",
        # everything that no x reaches is shared by the copies and drops out
        "opt_merge",
        "opt_clean",
        f"tee -o {stat_file} stat",
        f"tee -o {proof_file} sat -prove trigger 0 -show-outputs miter",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="the reference netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of the cells and macros")
    parser.add_argument("--log", required=True, help="where the solver's log goes")
    args = parser.parse_args()

    if shutil.which("yosys") is None:
        fail_to_run("yosys is not on the PATH")
    for path in [args.netlist] + args.lib:
        if not os.path.isfile(path):
            fail_to_run(f"{path} is missing")

    cells, outputs = liberty_cells(args.lib)
    if not cells or not outputs:
        fail_to_run("the Liberty files name no cell or no output pin")

    with open(args.netlist) as handle:
        text = handle.read()
    sites = X_CONSTANT.findall(text)
    bits = sum(value.count("x") for _, value in sites)
    print(f"x-defaults: {len(sites)} x constants ({bits} bits) in {os.path.basename(args.netlist)}")

    with tempfile.TemporaryDirectory() as work:
        stat_file = os.path.join(work, "stat.txt")
        proof_file = os.path.join(work, "proof.txt")
        script = os.path.join(work, "check.ys")
        with open(script, "w") as handle:
            handle.write(yosys_script(os.path.abspath(args.netlist), args.top,
                                      [os.path.abspath(lib) for lib in args.lib], cells, outputs, stat_file, proof_file))
        with open(args.log, "w") as log:
            result = subprocess.run(["yosys", "-q", "-l", os.path.abspath(args.log) + ".yosys", script],
                                    stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            fail_to_run(f"yosys ended with status {result.returncode}, see {args.log}.yosys")
        if not os.path.isfile(stat_file) or not os.path.isfile(proof_file):
            fail_to_run("the solver wrote no statistics or no proof")
        with open(stat_file) as handle:
            stat = handle.read()
        with open(proof_file) as handle:
            proof = handle.read()

    free = re.search(r"^\s*(\d+)\s+\$anyseq\s*$", stat, re.M)
    free_cells = int(free.group(1)) if free else 0
    if sites and free_cells == 0:
        fail_to_run("the netlist holds x constants, but none became a free value in the copies")
    print(f"x-defaults: {free_cells} free values in the two copies")

    if "no model found: SUCCESS!" in proof:
        print(f"x-defaults: PASS no x reaches a register, an output or a cell input, in any state")
        return 0
    if "model found: FAIL!" not in proof:
        fail_to_run("the solver's answer is neither a proof nor a counterexample")

    values = {}
    for line in proof.splitlines():
        fields = line.split()
        if len(fields) >= 3:
            match = re.match(r"\\(gold|gate)_(\S+)$", fields[0])
            if match:
                values.setdefault(match.group(2), {})[match.group(1)] = fields[2]
    differing = sorted(name for name, pair in values.items() if len(pair) == 2 and pair["gold"] != pair["gate"])
    if not differing:
        fail_to_run("the solver found a difference but its model names no differing point")
    print(f"x-defaults: FAIL an x reaches {len(differing)} points, such as:")
    for name in differing[:10]:
        print(f"  {name}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
