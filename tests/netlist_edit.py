#!/usr/bin/env python3
import argparse
import re
import sys


def read_chains(path):
    chains = {}
    pattern = re.compile(r"assign flop_state\[(\d+)\]\[(\d+)\] = dut\.\\(\S+) \.Q;")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                chains.setdefault(int(match.group(1)), {})[int(match.group(2))] = match.group(3)
    return chains


class Netlist:
    def __init__(self, text):
        self.text = text

    def instance_span(self, name):
        for written in ("\\" + name + " ", name):
            start = self.text.find(" " + written + " (")
            if start >= 0:
                return start, self.text.index(");", start)
        sys.exit(f"netlist_edit: no instance {name}")

    def pin_net(self, name, pin):
        start, end = self.instance_span(name)
        match = re.search(r"\." + pin + r"\(([^()]*)\)", self.text[start:end])
        if not match:
            sys.exit(f"netlist_edit: {name} has no pin {pin}")
        return match.group(1)

    def connect(self, name, pin, net):
        start, end = self.instance_span(name)
        body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: "." + pin + "(" + net + ")",
                              self.text[start:end])
        if count != 1:
            sys.exit(f"netlist_edit: {name} has no pin {pin}")
        self.text = self.text[:start] + body + self.text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())
    chains = read_chains(args.chains) if args.chains else {}

    def flop(chain, position):
        try:
            return chains[chain][position]
        except KeyError:
            sys.exit(f"netlist_edit: chain {chain} has no flop {position}")

    # Each line holds one edit. "cut CHAIN POSITION" ties the scan data of that flop low, "swap CHAIN POSITION" lets it
    # change places with the next flop, and "tie INSTANCE PIN 0|1" ties an input. Positions count from 0 at scan_in.
    with open(args.case) as handle:
        edits = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    for edit in edits:
        kind = edit[0]
        if kind == "cut":
            name = flop(int(edit[1]), int(edit[2]))
            netlist.connect(name, "SCD", "1'b0")
        elif kind == "swap":
            chain, position = int(edit[1]), int(edit[2])
            first, second = flop(chain, position), flop(chain, position + 1)
            into_first = netlist.pin_net(first, "SCD")
            netlist.connect(first, "SCD", netlist.pin_net(second, "Q"))
            netlist.connect(second, "SCD", into_first)
            netlist.connect(flop(chain, position + 2), "SCD", netlist.pin_net(first, "Q"))
        elif kind == "tie":
            netlist.connect(edit[1], edit[2], "1'b" + edit[3])
        else:
            sys.exit(f"netlist_edit: unknown edit {kind}")
        print("netlist_edit: " + " ".join(edit))

    with open(args.output, "w") as handle:
        handle.write(netlist.text)


if __name__ == "__main__":
    main()
