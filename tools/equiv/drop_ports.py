#!/usr/bin/env python3
"""Output ports off a netlist"""

import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: no module {top}")

    # Take the ports off the header
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    # Turn each declaration into a wire, or drop it where a wire exists
    end = text.find("endmodule", match.start())
    body = text[match.start():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        if not declaration.search(body):
            sys.exit(f"drop_ports: {port} is not declared as an output")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(body):
            body = declaration.sub("", body)
        else:
            body = declaration.sub(r"\1wire\2" + port + ";", body)
    return text[:match.start()] + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    ports = sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
