#!/usr/bin/env python3
"""Run the kit's well rules (tables nwell and nbulay) on the merged GDS, with the SRAMs' own layout inside.

The sign-off's DRC reads the SRAMs as black boxes. This check reads the same GDS with the macros' transistors, taps
and wells in place, so that the well rules see the macros as they will be built. It passes only when the deck ran
to its end on every table and reported no marker; a missing report, a deck that did not finish, or a report it
cannot read is a failure.
"""
import argparse
import collections
import glob
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

TABLES = ["nwell", "nbulay"]


def fail(message):
    print(f"wells: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True, help="run folder, emptied first")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    kit = os.environ.get("PDK_ROOT")
    if not kit:
        fail("PDK_ROOT is not set")
    runner = os.path.join(kit, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "run_drc.py")
    if not os.path.isfile(runner):
        fail(f"no DRC runner at {runner}")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    if shutil.which("klayout") is None:
        fail("klayout is not on the path")

    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = [sys.executable, runner, f"--path={os.path.realpath(args.gds)}", f"--topcell={args.top}",
               f"--run_dir={folder}", "--mp=1"] + [f"--table={table}" for table in TABLES]
    print("wells: " + " ".join(command[1:]))
    try:
        with open(os.path.join(folder, "runner.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the deck did not end within {args.timeout} s")
    # the runner ends with status 1 both on markers and on its own errors: the reports tell them apart

    reports = sorted(glob.glob(os.path.join(folder, "*.lyrdb")))
    if not reports:
        fail(f"no report in {folder}")
    ran = set()
    markers = collections.Counter()
    places = collections.defaultdict(list)
    for report in reports:
        try:
            root = ElementTree.parse(report).getroot()
        except ElementTree.ParseError as error:
            fail(f"cannot read {report}: {error}")
        logs = glob.glob(report[:-len(".lyrdb")] + ".log")
        if not logs or "completed in" not in open(logs[0]).read():
            fail(f"the deck did not report its end for {os.path.basename(report)}")
        stem = os.path.basename(report)[:-len(".lyrdb")]
        ran.update(table for table in TABLES if table in stem.split("_"))
        items = root.find("items")
        if items is None:
            fail(f"{report} has no item list")
        for item in items.findall("item"):
            category = (item.findtext("category") or "").strip("'")
            markers[category] += 1
            value = item.find("values/value")
            if value is not None and len(places[category]) < 3:
                places[category].append(value.text.strip()[:100])
    missing = [table for table in TABLES if table not in ran]
    if missing:
        fail(f"no report for table(s) {', '.join(missing)}")

    if markers:
        for category, count in sorted(markers.items()):
            print(f"wells: {category}: {count} markers, first at " + "; ".join(places[category]))
        fail(f"{sum(markers.values())} markers of the kit's well rules on {os.path.basename(args.gds)}")
    if status != 0:
        fail(f"the DRC runner ended with status {status} and no marker (see {folder}/runner.log)")
    print(f"wells: PASS tables {', '.join(TABLES)} ran on {os.path.basename(args.gds)} with the macros' own layout, "
          "no marker")


if __name__ == "__main__":
    main()
