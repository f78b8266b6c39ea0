#!/usr/bin/env python3
"""Compares the special wiring of supply nets between two DEF files, layer by layer."""
import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE (\S+))? (\( .*)$")


def special_nets(path):
    """Statements of the SPECIALNETS section, keyed by net name."""
    nets = {}
    inside = False
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                name = text.split()[1]
                nets[name] = text
                statement = []
    if not inside:
        raise SystemExit(f"no SPECIALNETS section in {path}")
    return nets


def segments(statement):
    """Every routed segment of one net, counted by layer."""
    by_layer = collections.defaultdict(collections.Counter)
    parts = re.split(r"(?=\+ ROUTED |\bNEW )", statement)
    for part in parts[1:]:
        part = part.strip().rstrip(";").strip()
        if part.startswith("+ USE") or not part:
            continue
        match = SEGMENT.match(part)
        if not match:
            raise SystemExit(f"unparsed segment: {part[:100]}")
        layer, width, shape, rest = match.groups()
        by_layer[layer][(width, shape, rest)] += 1
    return by_layer


def shift_strap(source, target, layer, step=460):
    """Writes a copy with the first strap of the first net on LAYER moved by one track."""
    pattern = re.compile(rf"(NEW {layer} \d+ \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)( \d+ \))")
    done = False
    with open(source) as handle, open(target, "w") as out:
        inside = False
        for line in handle:
            if line.startswith("SPECIALNETS"):
                inside = True
            if inside and not done:
                match = pattern.search(line)
                if match:
                    x = int(match.group(2)) + step
                    line = pattern.sub(lambda m: f"{m.group(1)}{x}{m.group(3)}{x}{m.group(5)}", line, count=1)
                    done = True
            out.write(line)
    if not done:
        raise SystemExit(f"no strap on {layer} in {source}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("result")
    parser.add_argument("--net", dest="nets", action="append", required=True)
    parser.add_argument("--layer", dest="layers", action="append")
    parser.add_argument("--shift-strap", metavar="LAYER")
    args = parser.parse_args()

    if not args.layers:
        args.layers = ["met1", "met2", "met3", "met4", "met5"]
    if args.shift_strap:
        shift_strap(args.base, args.result, args.shift_strap)
        return 0

    base = special_nets(args.base)
    result = special_nets(args.result)
    differs = 0
    for net in args.nets:
        if net not in base or net not in result:
            raise SystemExit(f"supply net {net} missing")
        base_layers = segments(base[net])
        result_layers = segments(result[net])
        for layer in args.layers:
            before = base_layers.get(layer, collections.Counter())
            after = result_layers.get(layer, collections.Counter())
            if not before:
                raise SystemExit(f"{net} has no wiring on {layer} in {args.base}")
            lost = sum((before - after).values())
            gained = sum((after - before).values())
            if lost or gained:
                print(f"DIFFERS {net} {layer}: {lost} segments only in the base, {gained} only in the result")
                differs += 1
            else:
                print(f"SAME {net} {layer}: {sum(before.values())} segments")
    return 1 if differs else 0


if __name__ == "__main__":
    sys.exit(main())
