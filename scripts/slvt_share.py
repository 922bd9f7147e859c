#!/usr/bin/env python3
# SLVT share of each level

import argparse
import re
import sys

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


# Read the components of a DEF
def def_masters(path):
    masters = []
    declared = None
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            if inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"unparsed component line: {line.strip()}")
                masters.append(words[2])
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if len(masters) != declared:
        raise ValueError(f"{len(masters)} components read, {declared} declared")
    return masters


# Read the kit cells of a netlist
def netlist_masters(path):
    masters = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and CELL.match(words[0]):
                masters.append(words[0])
    return masters


def share(path):
    if path.endswith(".def"):
        masters = def_masters(path)
    else:
        masters = netlist_masters(path)
    cells = 0
    slvt = 0
    for master in masters:
        match = CELL.match(master)
        if not match or PHYSICAL.match(master):
            continue
        cells += 1
        if match.group(1) == "SL":
            slvt += 1
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, required=True, help="largest share in percent")
    parser.add_argument("layouts", nargs="+", help="LEVEL=FILE, a DEF or a netlist")
    options = parser.parse_args()

    failures = 0
    for item in options.layouts:
        level, _, path = item.partition("=")
        print(f"slvt: reading {level} from {path}", flush=True)
        try:
            cells, slvt = share(path)
        except (OSError, ValueError) as error:
            print(f"slvt: FAIL  {level} cannot be read: {error}")
            failures += 1
            continue
        if cells == 0:
            print(f"slvt: FAIL  {level} has no standard cells")
            failures += 1
            continue
        percent = 100.0 * slvt / cells
        verdict = "pass" if percent <= options.limit else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"slvt: {verdict:<5} {level} {slvt} of {cells} cells SLVT, {percent:.1f}% (limit {options.limit:g}%)")

    if failures:
        print(f"slvt: FAIL  {failures} of {len(options.layouts)} levels")
        return 1
    print(f"slvt: pass  {len(options.layouts)} levels within {options.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
