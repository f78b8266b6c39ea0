#!/usr/bin/env python3
"""Connection edits of the response-valid clear, for one routed layout.

The mended slave clears BVALID and RVALID from axi_aresetn as well as from
the synchronized AXI reset (interface, Reset timing): their clear is the AND
of the two. On a layout of the earlier sources this is a metal-only change
through one spare AND gate:

  A  the pin's net, as it reaches the first stage of the AXI synchronizer,
     or with --pin-tap nearest the buffered copy of the pin on its way
     there that lies nearest to the spare
  B  the synchronized reset, as it reaches the clear of the BVALID register
  X  a new net to the clear pins of the BVALID and RVALID registers

The script finds the two registers, the two nets and the free spare AND gate
nearest to them in the DEF (or the one given), checks that both clears come from the same
output of the synchronizer through buffers (and inverter pairs) alone, and
writes the edits that
the metal-only routing session applies (connect INSTANCE PIN NET), the name
of the used spare and a short report. It changes nothing else and stops on
anything it can't find exactly once.
"""
import argparse
import re
import sys

BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d)s?_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
NEW_NET = "u_axi_regs.valid_rst_n"


def fail(message):
    raise SystemExit(f"FAIL: {message}")


def read_def(path):
    """Components by name (master, x, y) and each net's connections."""
    components, nets = {}, {}
    section = None
    statement = []
    for line in open(path):
        text = line.strip()
        if re.match(r"^(COMPONENTS|NETS) \d+ ;$", text):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        whole = " ".join(statement)
        statement = []
        if not whole.startswith("- "):
            fail(f"unparsed statement in {section}: {whole[:80]}")
        if section == "COMPONENTS":
            match = re.match(r"^- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", whole)
            if not match:
                fail(f"unparsed component: {whole[:80]}")
            components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
        else:
            name = whole.split()[1]
            head = whole.split(" + ", 1)[0]
            nets[name] = CONNECTION.findall(head)
    return components, nets


def one(names, what):
    if len(names) != 1:
        fail(f"{len(names)} matches for {what}: {' '.join(sorted(names)[:5])}")
    return names[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare", help="use this spare AND gate, which must be free (a revision that keeps "
                        "another revision's logic takes that revision's spare)")
    parser.add_argument("--pin-tap", choices=("synchronizer", "nearest"), default="synchronizer",
                        help="the copy of the pin that A reads: the net at the synchronizer's first stage, or the "
                        "buffered copy on the pin's way there that is nearest to the spare")
    args = parser.parse_args()

    components, nets = read_def(args.def_path)
    net_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    if NEW_NET in nets:
        fail(f"the layout already has a net {NEW_NET}")

    flops = {}
    for port in ("bvalid", "rvalid"):
        pattern = re.compile(rf"^u_axi_regs\.s_axi_{port}(\$\S*)?$")
        name = one([c for c in components if pattern.match(c)], f"the s_axi_{port} register")
        if (name, "RESET_B") not in net_of:
            fail(f"{name} has no clear pin on a net")
        flops[port] = name
    stage1 = one([c for c in components if re.match(r"^u_reset_sync_axi\.stage1_q(\$\S*)?$", c)],
                 "the first stage of the AXI synchronizer")
    pin_net = net_of.get((stage1, "D"))
    if pin_net is None:
        fail(f"{stage1} has no D pin on a net")

    def driver(net):
        found = [(inst, pin) for inst, pin in nets[net] if inst != "PIN" and pin in ("X", "Y", "Q")]
        return one(found, f"the driver of {net}")

    def root(net):
        """The net ahead of every buffer and inverter pair that drives net."""
        seen = [net]
        inverted = False
        while True:
            inst, _ = driver(net)
            master = components[inst][0]
            if INVERTER.match(master):
                inverted = not inverted
            elif not BUFFER.match(master):
                if inverted:
                    fail(f"{seen[0]} is the complement of {net}")
                return net, inst, seen
            net = net_of[(inst, "A")]
            seen.append(net)

    # Both clears must come from the synchronizer's output, and the pin's net
    # from the pin, through buffers alone.
    roots = {}
    for port, flop in flops.items():
        roots[port] = root(net_of[(flop, "RESET_B")])
    if roots["bvalid"][0] != roots["rvalid"][0]:
        fail(f"the two clears come from {roots['bvalid'][0]} and {roots['rvalid'][0]}")
    source_net, source_inst, _ = roots["bvalid"]
    source_inputs = {net_of.get((source_inst, pin)) for pin in ("A0", "A1", "S", "A", "B")}
    if "u_reset_sync_axi.stage2_q" not in source_inputs:
        fail(f"the clears' source {source_inst} does not read u_reset_sync_axi.stage2_q")
    pin_seen = [pin_net]
    net = pin_net
    inverted = False
    inversions = {pin_net: False}
    while ("PIN", "axi_aresetn") not in nets[net]:
        inst, _ = driver(net)
        master = components[inst][0]
        if INVERTER.match(master):
            inverted = not inverted
        elif not BUFFER.match(master):
            fail(f"{pin_net} does not come from the pin axi_aresetn through buffers ({inst})")
        net = net_of[(inst, "A")]
        pin_seen.append(net)
        inversions[net] = inverted
    if inverted:
        fail(f"{pin_net} is the complement of the pin axi_aresetn")
    # The buffered copies of the pin, the port's own net left out: each net
    # of the chain whose value is the pin's (an even number of inversions
    # from the pin, which is the net at the synchronizer's parity flipped).
    copies = [n for n in pin_seen if ("PIN", "axi_aresetn") not in nets[n] and inversions[n] == inversions[pin_seen[-1]]]
    sync_net = net_of[(flops["bvalid"], "RESET_B")]

    # The free spare AND gate nearest to the two registers and both nets'
    # nearest pins. A free spare reads its module's tie net and drives nothing.
    def place(inst):
        return components[inst][1], components[inst][2]

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def nearest_pin(net, at):
        return min(distance(place(inst), at) for inst, _ in nets[net] if inst != "PIN")

    candidates = []
    for name, (master, x, y) in components.items():
        match = re.match(r"^(spare_m\d+)_and2$", name)
        if not match:
            continue
        tie = f"{match.group(1)}_lo"
        if net_of.get((name, "A")) != tie or net_of.get((name, "B")) != tie or (name, "X") in net_of:
            continue
        at = (x, y)
        if args.pin_tap == "nearest":
            tap = min(copies, key=lambda n: (nearest_pin(n, at), n))
        else:
            tap = pin_net
        cost = (sum(distance(at, place(f)) for f in flops.values()) + nearest_pin(tap, at)
                + nearest_pin(sync_net, at))
        candidates.append((cost, name, tap))
    if not candidates:
        fail("no free spare AND gate")
    cost, spare, tap = min(candidates)
    if args.spare:
        chosen = [c for c in candidates if c[1] == args.spare]
        if not chosen:
            fail(f"{args.spare} is not a free spare AND gate of this layout")
        cost, spare, tap = chosen[0]
    synchronizer_net = pin_net
    pin_net = tap

    edits = [
        f"connect {spare} A {pin_net}",
        f"connect {spare} B {sync_net}",
        f"connect {spare} X {NEW_NET}",
        f"connect {flops['bvalid']} RESET_B {NEW_NET}",
        f"connect {flops['rvalid']} RESET_B {NEW_NET}",
    ]
    with open(args.edits, "w") as handle:
        handle.write("# Connection edits written by eco/valid/edits.py: the response valids' clear\n")
        handle.write("\n".join(edits) + "\n")
    with open(args.used, "w") as handle:
        handle.write(spare + "\n")
    dbu = 1000.0
    with open(args.report, "w") as handle:
        handle.write(f"spare {spare} at {place(spare)[0] / dbu:.2f} {place(spare)[1] / dbu:.2f} um, "
                     f"summed distance {cost / dbu:.1f} um, of {len(candidates)} free\n")
        for port, flop in flops.items():
            handle.write(f"{port} register {flop} at {place(flop)[0] / dbu:.2f} {place(flop)[1] / dbu:.2f} um, "
                         f"{distance(place(spare), place(flop)) / dbu:.1f} um away, clear on "
                         f"{net_of[(flop, 'RESET_B')]} from {' <- '.join(roots[port][2])}\n")
        handle.write(f"pin net {pin_net} ({args.pin_tap}), of the chain {' <- '.join(pin_seen)} "
                     f"from the synchronizer's {synchronizer_net} back to axi_aresetn\n")
        handle.write(f"synchronized reset {sync_net}, buffered from {source_net} ({source_inst})\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
