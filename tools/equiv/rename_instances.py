#!/usr/bin/env python3
"""Instances of a netlist given other names

Usage: rename_instances.py IN.v OUT.v OLD=NEW...

An instance's name carries no logic, so the copy is equal to the netlist.
Each OLD must name exactly one instance and NEW none, or nothing is written.
A NEW that is not a plain identifier is written escaped.
"""

import re
import sys

PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


def written(name):
    return name if PLAIN.match(name) else "\\" + name + " "


def instance(name):
    # A cell name, the instance's name, then its connections
    return re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)" + re.escape(written(name).rstrip()) + r"(\s*\()", re.M)


def rename(text, pairs):
    for old, new in pairs:
        found = instance(old).findall(text)
        if len(found) != 1:
            sys.exit(f"rename_instances: {len(found)} instances named {old}, not one")
        if instance(new).search(text):
            sys.exit(f"rename_instances: an instance is already named {new}")
        text = instance(old).sub(lambda match: match.group(1) + written(new).rstrip() + " (", text, count=1)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    pairs = []
    for word in sys.argv[3:]:
        old, equals, new = word.partition("=")
        if not equals or not old or not new:
            sys.exit(f"rename_instances: {word} is not OLD=NEW")
        pairs.append((old, new))
    with open(sys.argv[1]) as source:
        text = source.read()
    text = rename(text, pairs)
    with open(sys.argv[2], "w") as target:
        target.write(text)
    for old, new in pairs:
        print(f"rename_instances: {old} is now {new}")


if __name__ == "__main__":
    main()
