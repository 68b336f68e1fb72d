#!/usr/bin/env python3
import argparse
import sys

TOLERANCE = 0.005


def read_table(path):
    table = {}
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if len(words) != 5 or words[3] not in ("setup", "hold"):
                raise ValueError(f"{path}: '{line.strip()}' is not 'mode corner port check slack'")
            mode, corner, port, check, slack = words
            table[(mode, corner, port, check)] = None if slack == "none" else float(slack)
    if not table:
        raise ValueError(f"{path} holds no port slack")
    return table


def fmt(slack):
    return "unconstrained" if slack is None else f"{slack:.4f} ns"


def worst(table, mode, corner, check):
    slacks = [(slack, key[2]) for key, slack in table.items()
              if key[:2] == (mode, corner) and key[3] == check and slack is not None]
    return min(slacks) if slacks else (None, "no port")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="port slacks with the project's constraints")
    parser.add_argument("--handoff", required=True, help="port slacks with the hand-off constraints")
    parser.add_argument("--scenes", required=True, help="MODE_CORNER names that both tables must hold, and no others")
    args = parser.parse_args()

    reference = read_table(args.reference)
    handoff = read_table(args.handoff)
    scenes = [tuple(scene.split("_")) for scene in args.scenes.split()]
    for label, table in (("reference", reference), ("hand-off", handoff)):
        found = {key[:2] for key in table}
        if found != set(scenes):
            raise ValueError(f"the {label} table holds {sorted(found)}, not {sorted(scenes)}")
    failed = False
    for mode, corner in scenes:
        keys = [key for key in reference if key[:2] == (mode, corner)]
        differences, largest = [], 0.0
        for key in keys:
            if key not in handoff:
                differences.append(f"{key[2]} {key[3]}: missing from the hand-off session")
                continue
            expected, found = reference[key], handoff[key]
            if expected is None or found is None:
                if expected != found:
                    differences.append(f"{key[2]} {key[3]}: {fmt(found)}, {fmt(expected)} with the project's")
                continue
            largest = max(largest, abs(found - expected))
            if abs(found - expected) > TOLERANCE:
                differences.append(f"{key[2]} {key[3]}: {found:.4f} ns, {expected:.4f} ns with the project's")
        extra = [key for key in handoff if key[:2] == (mode, corner) and key not in reference]
        differences += [f"{key[2]} {key[3]}: not in the reference" for key in extra]

        for check in ("setup", "hold"):
            slack, port = worst(handoff, mode, corner, check)
            expected, expected_port = worst(reference, mode, corner, check)
            print(f"handoff: {mode} {corner} worst port {check} slack {fmt(slack)} at {port}, "
                  f"{fmt(expected)} at {expected_port} with the project's constraints")
        if differences:
            failed = True
            print(f"handoff: FAIL {mode} {corner}: {len(differences)} of {len(keys)} port slacks differ by more than "
                  f"{TOLERANCE * 1000:.0f} ps or in whether they are constrained, such as")
            for difference in differences[:6]:
                print(f"handoff:   {difference}")
        else:
            print(f"handoff: PASS {mode} {corner}: {len(keys)} port slacks agree within {TOLERANCE * 1000:.0f} ps "
                  f"(largest difference {largest * 1000:.1f} ps)")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"handoff: FAIL the comparison could not run: {error}")
        sys.exit(2)
