#!/usr/bin/env python3
"""Every marker of one DRC rule of the top must lie inside a slice's bank."""
import argparse
import os
import re
import sys


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def placements(def_text, master_pattern):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    if not units:
        fail("no UNITS line in a DEF")
    scale = float(units.group(1))
    found = []
    pattern = r"^\s*- (\S+) (" + master_pattern + r") \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, def_text, re.M):
        name, master, x, y, orientation = match.groups()
        found.append((name, master, int(x) / scale, int(y) / scale, orientation))
    return found


def lef_size(path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(path))
    if not match:
        fail(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--violations", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--rule", default="M4.W.3")
    args = parser.parse_args()

    # banks in slice coordinates
    slice_text = read(args.slice_def)
    banks = []
    sizes = {}
    for name, master, x, y, orientation in placements(slice_text, r"fakeregfile_\w+"):
        if master not in sizes:
            sizes[master] = lef_size(os.path.join(args.lef_dir, master + ".lef"))
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        banks.append((x, y, x + width, y + height))
    if not banks:
        fail(f"no bank in {args.slice_def}")

    # slices in the top
    slices = placements(read(args.top_def), r"qm_slice")
    if not slices:
        fail(f"no qm_slice in {args.top_def}")
    for name, _, _, _, orientation in slices:
        if orientation != "N":
            fail(f"{name} is placed {orientation}; only N is handled")

    markers = []
    for number, line in enumerate(read(args.violations).splitlines(), 1):
        fields = line.split()
        if len(fields) != 5:
            fail(f"line {number} of {args.violations} not understood: {line}")
        if fields[0] != args.rule:
            continue
        try:
            left, bottom, right, top = map(float, fields[1:])
        except ValueError:
            fail(f"line {number} of {args.violations} not understood: {line}")
        markers.append((left, bottom, right, top))

    outside = []
    margin = 0.001
    for left, bottom, right, top in markers:
        inside = False
        for _, _, slice_x, slice_y, _ in slices:
            for bank_left, bank_bottom, bank_right, bank_top in banks:
                if (bank_left - margin <= left - slice_x and right - slice_x <= bank_right + margin
                        and bank_bottom - margin <= bottom - slice_y and top - slice_y <= bank_top + margin):
                    inside = True
        if not inside:
            outside.append((left, bottom, right, top))

    print(f"{args.rule}: {len(markers)} markers, {len(markers) - len(outside)} inside the banks "
          f"of {len(slices)} slices ({len(banks)} banks each), {len(outside)} outside")
    for box in outside[:10]:
        print(f"  outside: {box[0]} {box[1]} {box[2]} {box[3]}")
    if outside:
        fail(f"{len(outside)} markers of {args.rule} lie outside the slices' banks")
    print(f"pass  every {args.rule} marker lies inside a bank of a slice")


if __name__ == "__main__":
    main()
