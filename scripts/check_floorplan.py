#!/usr/bin/env python3
import argparse
import re
import sys

ASPECT = 1.6
MARGIN = 20.0
UTILIZATION = 0.53
# placement adds port and repair buffers and tie cells to the 53% that the floorplan starts from
UTILIZATION_RANGE = (0.525, 0.56)
HALO = 40.0
EDGE_TOLERANCE = 1.0
GRID = 0.005
SIGNAL_LAYERS = "Metal1-Metal5"
SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

NORTH = ["runs_a0", "runs_a1", "moment0"]
SOUTH = ["runs_b0", "runs_b1", "moment1"]
STACKS = [("parent0", "parent1"), ("moment2", "moment3")]
# abutted, the SRAMs' edge Metal2 and array wells break the spacing rules; a stack's pair keeps this gap
STACK_GAP = 2.52
CHAINS = {"core_clk": 6, "pix_clk": 1, "tx_clk": 1}

failures = []


def report(name, good, detail):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {detail}")
    if not good:
        failures.append(name)


def read_lef(paths):
    masters, layers = {}, {}
    for path in paths:
        master = pin = layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and master is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and master is None:
                layers[layer] = words[1].rstrip(";")
            elif words[0] == "MACRO":
                master = words[1]
                masters[master] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif master and words[0] == "CLASS" and not masters[master]["class"]:
                masters[master]["class"] = words[1].rstrip(";")
            elif master and words[0] == "SIZE":
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                masters[master]["pins"][pin] = words[1].rstrip(";")
            elif master and words[0] == "END" and len(words) > 1 and words[1] == master:
                master = pin = None
    return masters, layers


def section(text, name):
    found = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not found:
        raise SystemExit(f"the DEF has no {name} section")
    return [statement.strip() for statement in found.group(1).split(";") if statement.strip().startswith("-")]


def read_components(statements, scale):
    components = {}
    for statement in statements:
        found = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }
    return components


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", required=True, help="folder of the layout scripts")
    parser.add_argument("--edit", help="a test case: lines 'orient COMPONENT ORIENT' that replace orientations")
    args = parser.parse_args()

    masters, layers = read_lef(args.lef)
    text = open(args.def_file).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / scale for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)", text).groups()]
    components = read_components(section(text, "COMPONENTS"), scale)
    if args.edit:
        for line in open(args.edit):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 3 or words[0] != "orient":
                raise SystemExit(f"the edit line '{line.strip()}' is not 'orient COMPONENT ORIENT'")
            if words[1] not in components:
                raise SystemExit(f"the edit names {words[1]}, which the design lacks")
            components[words[1]]["orient"] = words[2]

    macros = {}
    for name, component in components.items():
        found = re.search(r"u_(runs_[ab][01]|moment[0-3]|parent[01])\.", name)
        if masters[component["master"]]["class"] == "BLOCK" and found:
            macros[found.group(1)] = component
    if len(macros) != 10:
        raise SystemExit(f"found {len(macros)} of the ten macros")

    rows = [[int(value) / scale for value in found] for found in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", text, re.M)]
    row_height = min(master["size"][1] for master in masters.values() if master["class"] == "CORE")
    boxes = [(x, y, x + count * step, y + row_height) for x, y, count, step in rows]
    boxes += [box(component, masters) for component in macros.values()]
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    report("outline", abs(width / height - ASPECT) <= 0.01 and width > height,
           f"die {width:.2f} x {height:.2f} um, {width / height:.3f}:1 long in x")
    margins = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    report("core margin", all(MARGIN <= margin <= MARGIN + row_height + GRID for margin in margins),
           "core inside the die by " + ", ".join(f"{margin:.2f}" for margin in margins) + " um (west, south, east, north)")

    # utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1]
                    for c in components.values() if masters[c["master"]]["class"] == "CORE")
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    utilization = (cell_area + macro_area) / core_area
    report("utilization", UTILIZATION_RANGE[0] <= utilization <= UTILIZATION_RANGE[1],
           f"{utilization:.3f} of {core_area:.0f} um2 (target {UTILIZATION}, placed range {UTILIZATION_RANGE[0]} to "
           f"{UTILIZATION_RANGE[1]}): cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")

    # macros: edges, order, orientation, stacks, halos, grid
    def edges(name):
        return box(macros[name], masters)

    wrong = []
    for row, orient, edge, bound in ((NORTH, "N", 3, core[3]), (SOUTH, "FS", 1, core[1])):
        for name in row:
            if macros[name]["orient"] != orient:
                wrong.append(f"{name} is {macros[name]['orient']}, planned {orient}")
            if abs(edges(name)[edge] - bound) > EDGE_TOLERANCE:
                wrong.append(f"{name} is off the core edge")
        if abs(edges(row[0])[0] - core[0]) > EDGE_TOLERANCE or abs(edges(row[-1])[2] - core[2]) > EDGE_TOLERANCE:
            wrong.append(f"{row[0]} or {row[-1]} is off the core's side")
        if not all(edges(row[index])[2] <= edges(row[index + 1])[0] for index in range(len(row) - 1)):
            wrong.append(f"{', '.join(row)} are not in order from west to east")
    for upper, lower in STACKS:
        if macros[upper]["orient"] != "FS" or macros[lower]["orient"] != "N":
            wrong.append(f"{upper} and {lower} are {macros[upper]['orient']} and {macros[lower]['orient']}, planned FS and N")
        if abs(edges(upper)[1] - edges(lower)[3] - STACK_GAP) > GRID or abs(edges(upper)[0] - edges(lower)[0]) > GRID:
            wrong.append(f"{upper} is not back to back over {lower} with a gap of {STACK_GAP} um")
    report("macro places", not wrong, "; ".join(wrong) if wrong else "north row N, south row FS, each flush with "
           f"its edges, stacks back to back with FS over N, {STACK_GAP} um apart")
    report("macro status", all(m["status"] in ("FIXED", "FIRM") for m in macros.values()),
           "every macro FIXED" if all(m["status"] == "FIXED" for m in macros.values()) else "some macro is not fixed")
    report("macro grid", all(abs(m[axis] / GRID - round(m[axis] / GRID)) < 1e-6 for m in macros.values() for axis in "xy"),
           f"origins on the {GRID} um grid")
    report("halos", all(m["halo"] and min(m["halo"]) >= HALO for m in macros.values()),
           f"every macro keeps a halo of {HALO:.0f} um")

    # keep-outs: no cell inside a halo
    guarded = [(b[0] - HALO, b[1] - HALO, b[2] + HALO, b[3] + HALO) for b in (edges(name) for name in macros)]
    intruders = [name for name, c in components.items()
                 if masters[c["master"]]["class"] == "CORE" and c["x"] is not None
                 and any(overlaps(box(c, masters), zone) for zone in guarded)]
    report("keep-outs", not intruders, f"{len(intruders)} cells inside a macro halo" +
           (f", such as {intruders[0]}" if intruders else ""))

    # pins by interface
    pins = {}
    for statement in section(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        pins[name] = (layer.group(1) if layer else None, [int(v) / scale for v in place.groups()] if place else None,
                      special, direction.group(1) if direction else None)

    def side(point):
        x, y = point
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    expected = {}
    for name in pins:
        if pins[name][2]:
            continue
        if name.startswith("pix_"):
            expected[name] = "west"
        elif name.startswith(("spot_", "tx_")):
            expected[name] = "east"
        elif name.startswith("core_"):
            expected[name] = "north"
        elif name.startswith(("scan_", "test_mode")):
            expected[name] = "south"
    wrong = [name for name, wanted in expected.items() if not pins[name][1] or side(pins[name][1]) != wanted]
    unassigned = [name for name in pins if not pins[name][2] and name not in expected]
    gap = (edges("runs_a1")[2], edges("moment0")[0])
    outside_gap = [name for name in expected if expected[name] == "north" and not gap[0] < pins[name][1][0] < gap[1]]
    west_low, west_high = edges("runs_b0")[3] + HALO, edges("runs_a0")[1] - HALO
    corners = [name for name in expected if expected[name] in ("west", "east")
               and not west_low <= pins[name][1][1] <= west_high]
    report("pin sides", not wrong and not unassigned and not outside_gap and not corners,
           f"{len(expected)} signal pins on their edges; core_clk and core_rst_n in the gap {gap[0]:.1f} to {gap[1]:.1f} um"
           + (f"; wrong: {wrong[:4]}" if wrong else "") + (f"; no interface: {unassigned[:4]}" if unassigned else "")
           + (f"; outside the gap: {outside_gap}" if outside_gap else "") + (f"; beside a corner macro: {corners[:4]}" if corners else ""))

    # scan chains, traced through buffers, one clock domain each
    nets, drivers, loads = {}, {}, {}
    for statement in section(text, "NETS"):
        name = statement.split()[1]
        body = statement.split("+")[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            terminal = (inst, pin)
            nets[terminal] = name
            if inst == "PIN":
                is_driver = pins[pin][3] == "INPUT"
            else:
                is_driver = masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT"
            if is_driver:
                drivers[name] = terminal
            else:
                loads.setdefault(name, []).append(terminal)

    def master_of(inst):
        return components[inst]["master"]

    def is_buffer(inst):
        return re.search(r"_buf_\d+$", master_of(inst)) is not None

    def scan_loads(net):
        found, waiting = [], [net]
        while waiting:
            for inst, pin in loads.get(waiting.pop(), []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append((inst, pin))
                elif pin == "SCD":
                    found.append((inst, pin))
                elif pin == "A" and is_buffer(inst) and (inst, "X") in nets:
                    waiting.append(nets[(inst, "X")])
        return found

    def clock_port(inst):
        for _ in range(64):
            pin = next((p for p in ("CLK", "A0", "A") if (inst, p) in nets), None)
            if pin is None:
                return None
            driver = drivers.get(nets[(inst, pin)])
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            inst = driver[0]
        return None

    def source_of(inst):
        net = nets.get((inst, "D"))
        for _ in range(16):
            driver = drivers.get(net)
            if driver is None or driver[0] == "PIN":
                return driver
            if not re.search(r"_(buf|inv)_\d+$", master_of(driver[0])):
                return driver
            net = nets.get((driver[0], "A"))
        return None

    scan_flops = {name for name, c in components.items() if "SCD" in masters[c["master"]]["pins"]}
    seen, chains, problems = set(), [], []
    for index in range(sum(CHAINS.values())):
        head = nets.get(("PIN", f"scan_in[{index}]"))
        members, net, end = [], head, None
        while net is not None and len(members) <= len(scan_flops):
            found = scan_loads(net)
            if len(found) != 1:
                problems.append(f"chain {index} branches or stops after {len(members)} flops")
                break
            inst, pin = found[0]
            if inst == "PIN":
                end = pin
                break
            members.append(inst)
            net = nets.get((inst, "Q"))
        domains = {clock_port(inst) for inst in members}
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end}")
        if len(domains) != 1:
            problems.append(f"chain {index} mixes {sorted(map(str, domains))}")
        elif members:
            tail = source_of(members[-1])
            if tail is None or tail[0] == "PIN" or "tie" in master_of(tail[0]) or \
                    (tail[0] in scan_flops and clock_port(tail[0]) != clock_port(members[-1])):
                problems.append(f"chain {index} ends on a synchronizer's first stage, {members[-1]}")
        seen.update(members)
        chains.append((index, sorted(map(str, domains))[0] if domains else None, len(members)))
    counts = {domain: sum(1 for chain in chains if chain[1] == domain) for domain in CHAINS}
    if counts != CHAINS:
        problems.append(f"chains by domain {counts}, planned {CHAINS}")
    if seen != scan_flops:
        problems.append(f"{len(scan_flops - seen)} scan flops on no chain")
    report("scan chains", not problems, "; ".join(f"{index} {domain} {length}" for index, domain, length in chains)
           + ("; " + "; ".join(problems) if problems else ""))

    # layers: the flow's settings, and nothing on TopMetal2
    settings = open(f"{args.flow}/setup.tcl").read()
    signal = re.search(r"^set signal_layers (\S+)", settings, re.M)
    supply = re.search(r"^set supply_layers \{([^}]*)\}", settings, re.M)
    report("routing layers", bool(signal) and signal.group(1) == SIGNAL_LAYERS and bool(supply)
           and set(supply.group(1).split()) == SUPPLY_LAYERS,
           f"signals {signal.group(1) if signal else 'unset'}, supply {supply.group(1) if supply else 'unset'}")
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    routed = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    supply_pins = {pins[name][0] for name in pins if pins[name][2]}
    signal_pins = {pins[name][0] for name in pins if not pins[name][2]}
    top = int(SIGNAL_LAYERS.split("-")[1].replace("Metal", ""))
    report("free layer", FREE_LAYER not in special and not re.search(r"\b%s\b" % FREE_LAYER, routed)
           and supply_pins == {SUPPLY_PIN_LAYER}
           and all(re.fullmatch(r"Metal(\d)", layer or "") and int(layer[5:]) <= top for layer in signal_pins),
           f"nothing on {FREE_LAYER}; supply pins on {sorted(supply_pins)}; signal pins on {sorted(signal_pins)}")

    print(f"{'FAIL' if failures else 'PASS'}  floorplan check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, ValueError, IndexError, SystemExit) as error:
        if isinstance(error, SystemExit) and isinstance(error.code, int):
            raise
        print(f"FAIL  floorplan check could not run: {error}")
        sys.exit(2)
