#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df\w+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|bufinv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
CHAINS = 8
AXI_CHAIN = 7


# NETLIST READER
def tokens(text):
    """Identifiers, escaped identifiers (kept with their backslash) and punctuation."""
    position = 0
    length = len(text)
    while position < length:
        char = text[position]
        if char.isspace():
            position += 1
        elif char == "\\":
            end = position
            while end < length and not text[end].isspace():
                end += 1
            yield text[position:end]
            position = end
        elif char == "/" and text.startswith("//", position):
            position = text.find("\n", position)
            position = length if position < 0 else position
        elif char == "/" and text.startswith("/*", position):
            position = text.find("*/", position) + 2
        elif char.isalnum() or char in "_$'":
            end = position
            while end < length and (text[end].isalnum() or text[end] in "_$'"):
                end += 1
            yield text[position:end]
            position = end
        else:
            yield char
            position += 1


def net_name(parts):
    """Joins the tokens of one connection, so that bus[3] reads as one name."""
    return "".join(parts)


class Netlist:
    def __init__(self, path):
        self.cells = {}          # instance -> cell
        self.pins = {}           # instance -> {pin: net}
        self.driver = {}         # net -> (instance, pin), or ("assign", source net)
        self.sinks = {}          # net -> [(instance, pin)]
        with open(path) as handle:
            text = handle.read()
        statement = []
        for token in tokens(text):
            if token == ";":
                self.take(statement)
                statement = []
            else:
                statement.append(token)

    def take(self, words):
        if not words:
            return
        head = words[0]
        if head == "assign" and len(words) >= 4 and "=" in words:
            split = words.index("=")
            target = net_name(words[1:split])
            source = net_name(words[split + 1:])
            self.driver[target] = ("assign", source)
            self.sinks.setdefault(source, []).append(("assign", target))
            return
        if head in ("module", "endmodule", "input", "output", "inout", "wire", "reg") \
                or not head.startswith("sky130"):
            if head == "endmodule" and len(words) > 1:
                self.take(words[1:])
            return
        instance = words[1]
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                pin = words[index + 1]
                depth = 1
                end = index + 3
                while depth:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                    end += 1
                pins[pin] = net_name(words[index + 3:end - 1])
                index = end
            else:
                index += 1
        self.cells[instance] = head
        self.pins[instance] = pins
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"):
                self.driver[net] = (instance, pin)
            else:
                self.sinks.setdefault(net, []).append((instance, pin))


# TRACING
def forward(netlist, net, inverted):
    """SCD pins and scan outputs reached from a net through buffers and inverters."""
    scan_pins = []
    outputs = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match:
            outputs.append((int(match.group(1)), inverted))
        for instance, pin in netlist.sinks.get(net, []):
            if instance == "assign":
                pending.append((pin, inverted))
                continue
            cell = netlist.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                scan_pins.append((instance, inverted))
            elif BUFFER.match(cell) and pin == "A" and "X" in netlist.pins[instance]:
                pending.append((netlist.pins[instance]["X"], inverted))
            elif INVERTER.match(cell) and pin == "A" and "Y" in netlist.pins[instance]:
                pending.append((netlist.pins[instance]["Y"], not inverted))
    return scan_pins, outputs


def clock_source(netlist, net):
    """The top clock port behind a flop's clock pin, through buffers and clock gates."""
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            return net
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        cell = netlist.cells[instance]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = netlist.pins[instance]["A"]
        elif CLOCK_GATE.match(cell):
            net = netlist.pins[instance]["CLK"]
        else:
            return f"{cell} {instance}"
    return "loop"


def trace(netlist):
    faults = []
    chains = []
    placed = {}
    for index in range(CHAINS):
        flops = []
        net = f"scan_in[{index}]"
        inverted = False
        while True:
            scan_pins, outputs = forward(netlist, net, inverted)
            if len(scan_pins) > 1:
                names = ", ".join(name for name, _ in scan_pins[:4])
                faults.append(f"chain {index}: {net} forks to {len(scan_pins)} SCD pins ({names})")
                break
            if scan_pins and outputs:
                faults.append(f"chain {index}: {net} drives an SCD pin and a scan output")
                break
            if outputs:
                port, inverted = outputs[0]
                if len(outputs) > 1 or port != index:
                    faults.append(f"chain {index}: ends on scan_out[{port}]")
                break
            if not scan_pins:
                faults.append(f"chain {index}: breaks after {len(flops)} flops, at net {net}")
                break
            flop, inverted = scan_pins[0]
            if flop in placed:
                faults.append(f"chain {index}: reaches {flop} of chain {placed[flop]} again")
                break
            placed[flop] = index
            flops.append(flop)
            net = netlist.pins[flop].get("Q", "")
        clocks = sorted({clock_source(netlist, netlist.pins[flop].get("CLK", "")) for flop in flops})
        chains.append({
            "chain": index,
            "length": len(flops),
            "inverted": inverted,
            "clocks": clocks,
            "first": flops[0] if flops else None,
            "last": flops[-1] if flops else None,
            "flops": flops,
        })

    # COVERAGE AND DOMAINS
    all_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    missing = [name for name in all_flops if name not in placed]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    for chain in chains:
        wanted = ["axi_aclk"] if chain["chain"] == AXI_CHAIN else ["clk"]
        if chain["length"] and chain["clocks"] != wanted:
            faults.append(f"chain {chain['chain']}: clocked by {', '.join(chain['clocks'])}, not {wanted[0]}")
    return chains, len(all_flops), faults


# SIMULATION LOG
def simulated_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"SCAN chain (\d+) length (\d+) (\w+)", line)
            if match:
                lengths[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverted")
    return lengths


# BROKEN COPY
def cut_chain(chains, source, target, index):
    """Writes a copy of the netlist with the SCD pin of one mid-chain flop left open."""
    flops = chains[index]["flops"]
    if len(flops) < 3:
        sys.exit(f"chain {index} is too short to cut")
    victim = flops[len(flops) // 2]
    with open(source) as handle:
        text = handle.read()
    start = text.find(" " + victim + " ")
    end = text.find(";", start)
    if start < 0 or end < 0:
        sys.exit(f"instance {victim} not found in {source}")
    statement = text[start:end]
    opened, count = re.subn(r"\.SCD\((?:[^()\\]|\\\S+\s)*\)", ".SCD()", statement)
    if count != 1:
        sys.exit(f"no single SCD pin on {victim}")
    with open(target, "w") as handle:
        handle.write(text[:start] + opened + text[end:])
    print(f"chain {index} opened at the SCD pin of {victim}, flop {len(flops) // 2 + 1} of {len(flops)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", help="write the chains as JSON")
    parser.add_argument("--simulated", help="simulation log whose chain lengths must agree")
    parser.add_argument("--cut", metavar="COPY", help="write a copy with one chain opened")
    parser.add_argument("--cut-chain", type=int, default=3)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains, flop_count, faults = trace(netlist)

    if args.cut:
        if faults:
            sys.exit("the netlist to cut has faults of its own")
        cut_chain(chains, args.netlist, args.cut, args.cut_chain)
        return 0

    print(f"{flop_count} scan flops")
    for chain in chains:
        polarity = "inverted" if chain["inverted"] else "true"
        clocks = ", ".join(chain["clocks"])
        print(f"chain {chain['chain']}: {chain['length']} flops, {polarity}, clock {clocks}")

    if args.simulated:
        lengths = simulated_lengths(args.simulated)
        for chain in chains:
            seen = lengths.get(chain["chain"])
            expected = (chain["length"], chain["inverted"])
            if seen != expected:
                faults.append(f"chain {chain['chain']}: simulated {seen}, netlist {expected}")
        if len(lengths) == CHAINS and not faults:
            print("simulated lengths agree with the netlist")

    if args.report:
        with open(args.report, "w") as handle:
            json.dump({"flops": flop_count, "chains": chains, "faults": faults}, handle, indent=1)

    for fault in faults:
        print("FAULT " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
