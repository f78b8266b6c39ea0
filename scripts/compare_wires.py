#!/usr/bin/env python3
"""Compares the signal and clock wiring of two DEF files of one design.

With --changed, for a metal-only change: no cell may move and every net
that the list does not name must keep its statement exactly.
"""
import argparse
import re
import sys

COMPONENT = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")


def statements(path, section):
    """Statements of one section, keyed by their name."""
    found = {}
    inside = False
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return found
            lines.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(lines)
                lines = []
                if text.startswith("- "):
                    found[text.split()[1]] = text
    raise SystemExit(f"no complete {section} section in {path}")


def placements(path):
    placed = {}
    for name, text in statements(path, "COMPONENTS").items():
        match = COMPONENT.match(text)
        if not match:
            raise SystemExit(f"unparsed component: {text[:100]}")
        placed[name] = match.group(2, 3, 4, 5)
    return placed


def net_parts(text):
    """Pins and wiring of one net statement."""
    head, _, wiring = text.partition(" + ROUTED ")
    pins = {pin for pin in PIN.findall(head.split(" + ")[0])}
    return pins, wiring, " + USE CLOCK" in text


def move_clock_wire(source, target):
    """Writes a copy with the first clock net's first segment moved by one track."""
    pattern = re.compile(r"(\+ ROUTED \S+ \( )(-?\d+)( )")
    done = False
    inside = False
    with open(source) as handle, open(target, "w") as out:
        pending = []
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            if inside and not done:
                pending.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(pending)
                    if "+ USE CLOCK" in text and pattern.search(text):
                        text = pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 460}{m.group(3)}", text, count=1)
                        done = True
                    out.write(text)
                    pending = []
                continue
            out.write(line)
    if not done:
        raise SystemExit(f"no routed clock net in {source}")


def compare_metal_only(args):
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    if not changed:
        raise SystemExit(f"no net listed in {args.changed}")
    base_cells = placements(args.base)
    result_cells = placements(args.result)
    moved = sorted(name for name in set(base_cells) | set(result_cells)
                   if base_cells.get(name) != result_cells.get(name))

    base_nets = statements(args.base, "NETS")
    result_nets = statements(args.result, "NETS")
    removed = sorted(set(base_nets) - set(result_nets))
    added = sorted(set(result_nets) - set(base_nets))
    unlisted = [name for name in added if name not in changed]

    clock_nets = 0
    rewired = []
    for name, text in base_nets.items():
        clock = " + USE CLOCK" in text
        clock_nets += clock
        if name in changed or name not in result_nets:
            continue
        if text != result_nets[name]:
            rewired.append((name, clock))
    listed_same = sorted(name for name in changed if name in base_nets and base_nets[name] == result_nets.get(name))

    print(f"cells placed or sized differently: {len(moved)}")
    print(f"nets: {len(base_nets)} before, {len(result_nets)} after, {len(added)} added, {len(removed)} removed")
    print(f"listed as changed: {len(changed)}, of which unchanged: {len(listed_same)}")
    print(f"clock nets: {clock_nets}, rewired: {sum(clock for _, clock in rewired)}")
    print(f"other nets rewired: {len(rewired)}")
    for name in moved:
        print(f"MOVED cell {name}")
    for name in removed:
        print(f"REMOVED net {name}")
    for name in unlisted:
        print(f"ADDED unlisted net {name}")
    for name, clock in rewired:
        print(f"REWIRED {'clock' if clock else 'signal'} net {name}")
    if clock_nets == 0:
        raise SystemExit("no clock net found")
    return 1 if moved or removed or unlisted or rewired else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--move-clock-wire", action="store_true")
    parser.add_argument("--changed", help="file of the nets a metal-only change may rewire or add, one a line; "
                        "every other net must keep its pins and wiring exactly")
    args = parser.parse_args()

    if args.move_clock_wire:
        move_clock_wire(args.base, args.result)
        return 0
    if args.changed:
        return compare_metal_only(args)

    base_cells = placements(args.base)
    result_cells = placements(args.result)
    disturbed = {name for name, place in result_cells.items() if base_cells.get(name) != place}
    disturbed |= set(base_cells) - set(result_cells)
    filler = {name for name in disturbed if "__fill_" in (result_cells.get(name) or base_cells[name])[0]}

    base_nets = statements(args.base, "NETS")
    result_nets = statements(args.result, "NETS")
    if set(base_nets) != set(result_nets):
        raise SystemExit("the two DEF files have different nets")

    clock_nets = 0
    clock_changed = []
    on_disturbed = 0
    neighbours = []
    for name, text in base_nets.items():
        pins, wiring, clock = net_parts(text)
        _, new_wiring, _ = net_parts(result_nets[name])
        clock_nets += clock
        if wiring == new_wiring:
            continue
        if clock:
            clock_changed.append(name)
        elif any(instance in disturbed for instance, _ in pins):
            on_disturbed += 1
        else:
            neighbours.append(name)

    print(f"cells placed or sized differently: {len(disturbed - filler)}, and {len(filler)} fill cells")
    print(f"clock nets: {clock_nets}, rewired: {len(clock_changed)}")
    print(f"signal nets rewired on those cells: {on_disturbed}")
    print(f"signal nets rewired beside them: {len(neighbours)}")
    for name in neighbours:
        print(f"  neighbour {name}")
    for name in clock_changed:
        print(f"REWIRED clock net {name}")
    if clock_nets == 0:
        raise SystemExit("no clock net found")
    return 1 if clock_changed else 0


if __name__ == "__main__":
    sys.exit(main())
