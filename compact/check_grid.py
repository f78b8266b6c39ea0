#!/usr/bin/env python3
"""Hold the compact's supply grid to the base's design: strap widths, pitch, offset from the core and reach."""
import argparse
import collections
import re
import sys

STRIPE = re.compile(r"(?:\+ ROUTED|NEW) (met\d) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def sram_width(lef):
    for line in open(lef):
        words = line.split()
        if words[:1] == ["SIZE"]:
            return round(float(words[1]) * 1000)
    raise SystemExit(f"no SIZE in {lef}")


def read_grid(path, width):
    text = open(path).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    rows = [(int(m.group(1)), int(m.group(2))) for m in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) ", text, re.M)]
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (die and rows and section):
        raise SystemExit(f"no die, rows or SPECIALNETS in {path}")
    straps = collections.defaultdict(list)
    for statement in section.group(1).split(";"):
        name = re.search(r"^\s*- (\S+)", statement)
        if not name or name.group(1) not in ("VPWR", "VGND"):
            continue
        for match in STRIPE.finditer(statement):
            layer, width, shape = match.group(1), int(match.group(2)), match.group(3)
            x0, y0 = int(match.group(4)), int(match.group(5))
            x1 = x0 if match.group(6) == "*" else int(match.group(6))
            y1 = y0 if match.group(7) == "*" else int(match.group(7))
            straps[(name.group(1), layer, shape)].append((width, x0, y0, x1, y1))
    core = (min(r[0] for r in rows), min(r[1] for r in rows))
    macros = [int(m.group(1)) for m in re.finditer(r"sky130_sram\S* \+ (?:FIXED|FIRM|PLACED) \( (-?\d+) -?\d+ \)", text)]
    if not macros:
        raise SystemExit(f"no SRAM macros in {path}")
    field = (min(macros), max(macros) + width)
    return tuple(int(die.group(i)) for i in range(1, 5)), core, straps, field


def shift_field_strap(source, target):
    """Writes a copy with the met4 strap nearest the die's middle moved by one met4 track."""
    text = open(source).read()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    middle = int(die.group(3)) // 2
    pattern = re.compile(r"(NEW met4 \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)( \d+ \))")
    best = min(pattern.finditer(text), key=lambda m: abs(int(m.group(2)) - middle), default=None)
    if best is None:
        raise SystemExit(f"no met4 strap in {source}")
    x = int(best.group(2)) + 920
    moved = f"{best.group(1)}{x}{best.group(3)}{x}{best.group(5)}"
    open(target, "w").write(text[:best.start()] + moved + text[best.end():])


def positions(segments, vertical):
    return sorted({s[1] if vertical else s[2] for s in segments})


def pitch_of(values):
    steps = collections.Counter(b - a for a, b in zip(values, values[1:]))
    return steps.most_common(1)[0][0] if steps else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--make-fault", metavar="OUT", help="write a copy of RESULT with one strap off the pitch")
    parser.add_argument("--band", nargs=2, type=float, metavar=("Y0", "Y1"),
                        help="met5 straps between these heights (um) may lie at half the pitch")
    args = parser.parse_args()

    if args.make_fault:
        shift_field_strap(args.result, args.make_fault)
        return 0
    width = sram_width(args.sram_lef)
    base_die, base_core, base, _ = read_grid(args.base, width)
    die, core, result, field = read_grid(args.result, width)
    failed = 0

    def check(ok, label, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'}  {label}: {detail}")
        failed += not ok

    for net in ("VPWR", "VGND"):
        rails = result.get((net, "met1", "FOLLOWPIN"), [])
        widths = {s[0] for s in rails}
        base_widths = {s[0] for s in base.get((net, "met1", "FOLLOWPIN"), [])}
        check(rails and widths == base_widths, f"{net} met1 rails", f"{len(rails)} segments, widths {sorted(widths)}")
        for layer, vertical in (("met4", True), ("met5", False)):
            ours = result.get((net, layer, "STRIPE"), [])
            theirs = base.get((net, layer, "STRIPE"), [])
            if not ours or not theirs:
                check(False, f"{net} {layer} straps", f"{len(ours)} here, {len(theirs)} in the base")
                continue
            check({s[0] for s in ours} == {s[0] for s in theirs}, f"{net} {layer} width",
                  f"{sorted({s[0] for s in ours})} against {sorted({s[0] for s in theirs})}")
            origin = core[0] if vertical else core[1]
            base_origin = base_core[0] if vertical else base_core[1]
            base_places = positions(theirs, vertical)
            pitch = pitch_of(base_places)
            base_offset = (base_places[0] - base_origin) % pitch
            places = positions(ours, vertical)
            off_pitch = []
            outside = []
            for place in places:
                offset = (place - origin) % pitch
                if offset == base_offset:
                    continue
                in_band = args.band and not vertical and args.band[0] * 1000 <= place <= args.band[1] * 1000
                if in_band and (place - origin - base_offset) % (pitch // 2) == 0:
                    continue
                # the grid generator adds a strap where an edge gap beside the field is narrower than the pitch
                if vertical and (place < field[0] or place > field[1]):
                    outside.append(place / 1000)
                    continue
                off_pitch.append(place / 1000)
            if outside:
                print(f"NOTE  {net} {layer} straps added in the edge gaps at {outside}")
            check(not off_pitch, f"{net} {layer} pitch {pitch / 1000:.2f} um, offset {base_offset / 1000:.2f} um from the core",
                  f"{len(places)} straps" + (f", off the pitch at {off_pitch[:5]}" if off_pitch else ""))
            if vertical:
                continue
            short = [s[2] / 1000 for s in ours if min(s[1], s[3]) > die[0] or max(s[1], s[3]) < die[2]]
            check(not short, f"{net} met5 straps reach the west and east edges",
                  f"{len(ours)} straps" + (f", short at {short[:5]}" if short else ""))
            top = core[1] + (die[3] - die[1] - 2 * core[1])
            gaps = [b - a for a, b in zip(places, places[1:])]
            reach = places[0] - core[1] <= pitch and top - places[-1] <= pitch
            check(reach and max(gaps) <= pitch, f"{net} met5 straps cover the core", f"largest step {max(gaps) / 1000:.2f} um")
    print(f"{'FAIL' if failed else 'PASS'} grid: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
