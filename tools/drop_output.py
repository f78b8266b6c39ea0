#!/usr/bin/env python3
"""Copy a netlist with one output of the top turned into an inner wire."""

import re
import sys


def drop_output(text, port):
    header = re.search(r"\bmodule\s+rdfe\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("no module rdfe in the netlist")
    names = [name.strip() for name in header[1].split(",")]
    if port not in names:
        raise SystemExit(f"rdfe has no port {port}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(lambda found: f"{found[1]}wire{found[2]}{port};", text, count=1)
    if count != 1:
        raise SystemExit(f"no output declaration of {port}")
    return text


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: drop_output.py PORT NETLIST_IN NETLIST_OUT")
    port, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = drop_output(netlist.read(), port)
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
