#!/usr/bin/env python3
import argparse
import os
import re
import shutil


def drop_output_port(text, top, port):
    """Turn an output port of the top module into an internal wire of the same width."""
    module = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not module:
        raise SystemExit(f"no module {top} in the netlist")
    ports = [name.strip() for name in module.group(1).split(",")]
    if port not in ports:
        raise SystemExit(f"the netlist has no port {port}")
    ports.remove(port)
    header = "module %s(%s);" % (top, ", ".join(ports))
    text = text[: module.start()] + header + text[module.end():]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--findings", help="the reference's findings; an x there lets the netlist take any value")
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    shutil.copy(os.path.realpath(args.reference), os.path.join(inputs, "ref.v"))
    shutil.copy(os.path.realpath(args.reference) + ".boxes", os.path.join(inputs, "ref.v.boxes"))
    libraries = []
    for lib in args.lib:
        name = os.path.basename(lib)
        shutil.copy(os.path.realpath(lib), os.path.join(inputs, name))
        libraries.append(f"'in/{name}'")
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    with open(args.netlist) as source:
        text = source.read()
    for port in args.remove_port:
        text = drop_output_port(text, args.top, port)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(text)

    golden_x = "free"
    if args.findings:
        with open(args.findings) as findings:
            kinds = {line.split()[0] for line in findings if line.strip()}
        if kinds & {"x", "undriven", "full_case", "parallel_case"}:
            golden_x = "dont_care"

    clocks = ", ".join(f"'{name}'" for name in args.clocks.split())
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{', '.join(libraries)}]
mode: replace
golden_x: {golden_x}
coarse_cells: true
clock: [{clocks}]
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: {args.budget}
threads: {args.threads}
"""
    with open(os.path.join(folder, "job.yaml"), "w") as target:
        target.write(job)


if __name__ == "__main__":
    main()
