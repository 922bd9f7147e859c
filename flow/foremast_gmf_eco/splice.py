#!/usr/bin/env python3
# Splice the changed nets' new wiring into the edited layout

import re
import sys

ENTRY = re.compile(r"^\s*- (\S+)")


# Split a DEF's NETS section into its entries, keyed by net name
def nets_section(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        match = ENTRY.match(lines[index])
        if not match:
            raise SystemExit(f"splice: unparsed line {index + 1} of {path}: {lines[index].rstrip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        entries[match.group(1)] = lines[first:index]
        order.append(match.group(1))
    return lines, start, end, entries, order


def main():
    edited_path, routed_path, changed_path, out_path = sys.argv[1:5]
    with open(changed_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    lines, start, end, edited, order = nets_section(edited_path)
    _, _, _, routed, _ = nets_section(routed_path)

    # Take each changed net from the routed layout, with its connections checked
    body = []
    taken = 0
    for name in order:
        entry = edited[name]
        if name in changed:
            if name not in routed:
                raise SystemExit(f"splice: changed net {name} is not in {routed_path}")
            new = routed[name]
            old_pins = re.findall(r"\( (\S+ \S+) \)", "".join(entry).split("+")[0])
            new_pins = re.findall(r"\( (\S+ \S+) \)", "".join(new).split("+")[0])
            if sorted(old_pins) != sorted(new_pins):
                raise SystemExit(f"splice: net {name} connects other pins in {routed_path}")
            entry = new
            taken += 1
        body.extend(entry)
    missing = set(changed) - set(order)
    if missing:
        raise SystemExit(f"splice: {len(missing)} changed nets are not in {edited_path}, such as {sorted(missing)[0]}")

    with open(out_path, "w") as handle:
        handle.writelines(lines[: start + 1] + body + lines[end:])
    print(f"splice: {taken} changed nets spliced, {len(order) - taken} nets kept as they were")


main()
