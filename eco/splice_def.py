#!/usr/bin/env python3
"""Splices the changed nets of a routing session into the base DEF.

Every statement of the base DEF is copied as it stands, except the NETS
statements of the nets listed as changed, which are taken from the routing
session's DEF, and the nets that only the session has, which are added at
the end of the section. The session must not differ from the base in any
other section that fixes the layout (die, rows, tracks, vias, components,
pins, special nets are compared as text).
"""
import argparse
import sys

KEPT = ("DIEAREA", "ROW", "TRACKS", "GCELLGRID", "VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS")


def read(path):
    """Lines before NETS, the NETS statements by name in order, and the lines after."""
    head, statements, tail = [], {}, []
    order = []
    part = head
    current = None
    for line in open(path):
        if part is head and line.startswith("NETS "):
            part = "nets"
            continue
        if part == "nets":
            if line.startswith("END NETS"):
                part = tail
                tail.append(line)
                continue
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                if current in statements:
                    raise SystemExit(f"{path}: net {current} appears twice")
                statements[current] = []
                order.append(current)
            if current is None:
                raise SystemExit(f"{path}: unparsed line in NETS: {line.strip()}")
            statements[current].append(line)
            continue
        part.append(line)
    if part is head:
        raise SystemExit(f"{path}: no NETS section")
    return head, statements, order, tail


def sections(lines):
    """Text of each layout section of the lines before NETS."""
    found = {}
    current = None
    for line in lines:
        words = line.split()
        if current is None and words and words[0] in KEPT:
            if words[0] in ("DIEAREA", "ROW", "TRACKS", "GCELLGRID"):
                found.setdefault(words[0], []).append(line)
                continue
            current = words[0]
            found[current] = [line]
            continue
        if current:
            found[current].append(line)
            if line.startswith("END " + current):
                current = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("session")
    parser.add_argument("changed", help="file of changed net names, one a line")
    parser.add_argument("out")
    args = parser.parse_args()

    changed = [line.strip() for line in open(args.changed) if line.strip()]
    base_head, base_nets, base_order, base_tail = read(args.base)
    session_head, session_nets, _, _ = read(args.session)

    # SAME LAYOUT
    base_sections = sections(base_head)
    session_sections = sections(session_head)
    for name in KEPT:
        if base_sections.get(name) != session_sections.get(name):
            raise SystemExit(f"the session's {name} differs from the base's")
    for name in ("COMPONENTS", "SPECIALNETS"):
        if name not in base_sections:
            raise SystemExit(f"the base has no {name} section")

    # CHANGED NETS
    missing = [name for name in changed if name not in session_nets]
    if missing:
        raise SystemExit(f"changed nets missing from the session: {' '.join(missing)}")
    for name in changed:
        if "ROUTED" not in "".join(session_nets[name]) and len(session_nets[name]) > 1:
            raise SystemExit(f"changed net {name} has no routing in the session")
    added = [name for name in changed if name not in base_nets]
    order = base_order + added
    nets = dict(base_nets)
    for name in changed:
        nets[name] = session_nets[name]

    with open(args.out, "w") as handle:
        handle.writelines(base_head)
        handle.write(f"NETS {len(order)} ;\n")
        for name in order:
            handle.writelines(nets[name])
        handle.writelines(base_tail)
    replaced = len(changed) - len(added)
    print(f"nets: {len(order)}, replaced {replaced}, added {len(added)}, copied {len(order) - len(changed)}")


if __name__ == "__main__":
    sys.exit(main())
