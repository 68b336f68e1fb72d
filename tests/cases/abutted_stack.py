#!/usr/bin/env python3
"""Failing case of the well check: the parent stack of the merged GDS pushed back to back with no gap.

The upper macro of the two-port SRAM stack is moved down until its outline meets the lower one, as the stacks stood
before the floorplan kept them apart. The macros' wells then meet across the seam, which the kit's well rules refuse.
Wires to the moved macro are left where they were; the well rules do not read them.
"""
import argparse

import klayout.db as db

MACRO = "RM_IHPSG13_2P_512x16_c2_bm_bist"
BOUNDARY = (189, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"expected one top cell, found {len(tops)}")
    top = tops[0]
    master = layout.cell(MACRO)
    if master is None:
        raise SystemExit(f"no cell {MACRO} in {args.gds}")
    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        raise SystemExit("the macro has no boundary shape")
    outline = master.dbbox_per_layer(boundary)

    stack = [inst for inst in top.each_inst() if inst.cell.name == MACRO]
    if len(stack) != 2:
        raise SystemExit(f"expected two {MACRO} instances, found {len(stack)}")
    stack.sort(key=lambda inst: (inst.dcplx_trans * outline).bottom)
    lower, upper = stack
    lower_box = lower.dcplx_trans * outline
    upper_box = upper.dcplx_trans * outline
    gap = upper_box.bottom - lower_box.top
    if gap < 0.001:
        raise SystemExit(f"the stack already abuts (gap {gap:.3f} um)")
    upper.transform(db.DCplxTrans(0, -gap))
    moved = upper.dcplx_trans * outline
    print(f"abutted stack: {MACRO} moved down {gap:.3f} um, lower top {lower_box.top:.3f} um, "
          f"upper bottom {moved.bottom:.3f} um")
    layout.write(args.output)


if __name__ == "__main__":
    main()
