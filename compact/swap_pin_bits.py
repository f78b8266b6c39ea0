"""Copy a netlist with two bits of one instance's bus pin swapped."""
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+\s|[^\s,{}]+")


def instance_span(text, instance):
    escaped = instance if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) else "\\" + instance + " "
    found = [m for m in re.finditer(r"^\s*\S+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)]
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {instance}")
    end = text.find(");", found[0].end())
    if end < 0:
        sys.exit(f"instance {instance} does not close")
    return found[0].end(), end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instance")
    parser.add_argument("pin")
    parser.add_argument("first", type=int)
    parser.add_argument("second", type=int)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()

    text = open(args.netlist).read()
    start, end = instance_span(text, args.instance)
    body = text[start:end]
    connection = re.search(r"\." + re.escape(args.pin) + r"\s*\(\s*\{(.*?)\}\s*\)", body, re.S)
    if not connection:
        sys.exit(f"{args.instance} has no pin {args.pin} connected to a concatenation")

    # The concatenation lists the most significant bit first.
    inner = connection.group(1)
    tokens = list(TOKEN.finditer(inner))
    width = len(tokens)
    for bit in (args.first, args.second):
        if not 0 <= bit < width:
            sys.exit(f"{args.instance}.{args.pin} has {width} bits, no bit {bit}")
    first = tokens[width - 1 - args.first]
    second = tokens[width - 1 - args.second]
    if first.group().strip() == second.group().strip():
        sys.exit(f"bits {args.first} and {args.second} of {args.instance}.{args.pin} share the net {first.group().strip()}")
    # An escaped name ends at white space, so it keeps one after it.
    def name(token):
        text = token.group().strip()
        return text + " " if text.startswith("\\") else text

    low, high = sorted((first, second), key=lambda token: token.start())
    swapped = inner[:low.start()] + name(high) + inner[low.end():high.start()] + name(low) + inner[high.end():]

    offset = start + connection.start(1)
    text = text[:offset] + swapped + text[offset + len(inner):]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"{args.instance}.{args.pin}[{args.first}] now takes {name(second).strip()}, "
          f"[{args.second}] takes {name(first).strip()}")


if __name__ == "__main__":
    main()
