#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain lengths and clocks from a netlist
# =============================================================================

import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)\w*_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# Chain 0 takes the AHB clock and the others the core clock.
CHAIN_CLOCKS = ("hclk", "clk")


class NetlistError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def net_name(items, position):
    """One net reference, a name with an optional bit, from a token list."""
    name = items[position]
    if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
        return f"{name}[{items[position + 2]}]", position + 4
    return name, position + 1


def connections(items):
    """Pin to net list of one instance, from the tokens inside its brackets."""
    pins = {}
    position = 0
    while position < len(items):
        if items[position] != "." or position + 2 >= len(items) or items[position + 2] != "(":
            raise NetlistError(f"unexpected '{' '.join(items[position:position + 4])}' in a connection list")
        pin = items[position + 1]
        position += 3
        nets = []
        depth = 1
        while depth:
            if position >= len(items):
                raise NetlistError(f"connection of pin {pin} is not closed")
            item = items[position]
            if item == "(":
                depth += 1
                position += 1
            elif item == ")":
                depth -= 1
                position += 1
            elif item in "{},":
                position += 1
            else:
                net, position = net_name(items, position)
                nets.append(net)
        pins[pin] = nets
        if position < len(items) and items[position] == ",":
            position += 1
    return pins


def read_netlist(path, top):
    with open(path) as file:
        items = tokens(file.read())

    try:
        start = next(i for i in range(len(items) - 1) if items[i] == "module" and items[i + 1] == top)
    except StopIteration:
        raise NetlistError(f"no module {top}")
    end = items.index(";", start)

    ports = {}
    bits = set()
    instances = {}
    position = end + 1
    while True:
        if position >= len(items):
            raise NetlistError(f"module {top} has no endmodule")
        if items[position] == "endmodule":
            break
        try:
            stop = items.index(";", position)
        except ValueError:
            raise NetlistError("statement without a closing ';'")
        statement = items[position:stop]
        position = stop + 1

        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            width = 1
            rest = statement[1:]
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    raise NetlistError(f"unparsed range in '{' '.join(statement)}'")
                width = abs(int(rest[1]) - int(rest[3])) + 1
                rest = rest[5:]
            if keyword != "wire":
                for name in rest:
                    if name != ",":
                        ports[name] = (keyword, width)
                        bits.update([name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)])
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise NetlistError(f"unparsed statement '{' '.join(statement[:6])}'")
        cell, name = statement[0], statement[1]
        instances[name] = (cell, connections(statement[3:-1]))

    if not instances:
        raise NetlistError(f"module {top} has no instances")
    return ports, bits, instances


# =============================================================================
# Chains
# =============================================================================

def net_maps(instances):
    drivers = {}
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    readers.setdefault(net, []).append((name, pin))
    return drivers, readers


def clock_port(instances, drivers, ports, net):
    """The input port that clocks a net, through clock gates and buffers."""
    for _ in range(64):
        if ports.get(net, ("",))[0] == "input":
            return net
        if net not in drivers:
            return ""
        cell, pins = instances[drivers[net][0]]
        source = pins.get("CLK") or pins.get("A")
        if not source:
            return ""
        net = source[0]
    return ""


def next_links(instances, readers, port_bits, net):
    """Scan data pins and port bits that a net reaches, through buffers and
    through pairs of inverters, which timing repair puts in as well."""
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if (net, inverted) in visited:
            continue
        visited.add((net, inverted))
        if net in port_bits and not inverted:
            found.append(("port", net))
        for name, pin in readers.get(net, []):
            cell, pins = instances[name]
            if pin == "SCD" and not inverted:
                found.append(("flop", name))
            elif pin == "A" and BUFFER_CELL.match(cell) and pins.get("X"):
                pending.append((pins["X"][0], inverted))
            elif pin == "A" and INVERTER_CELL.match(cell) and pins.get("Y"):
                pending.append((pins["Y"][0], 1 - inverted))
    return found


def trace(ports, port_bits, instances, chain_count):
    drivers, readers = net_maps(instances)
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    faults = []
    chains = []
    seen = set()

    for index in range(chain_count):
        scan_in = f"scan_in[{index}]"
        scan_out = f"scan_out[{index}]"
        flops = []
        clocks = set()
        reached = False
        net = scan_in
        while net is not None:
            links = next_links(instances, readers, port_bits, net)
            reached = ("port", scan_out) in links
            following = [name for kind, name in links if kind == "flop"]
            if reached and following:
                faults.append(f"chain {index}: {scan_out} taps the chain after {len(flops)} flops")
            if len(following) > 1:
                faults.append(f"chain {index}: forks after {len(flops)} flops, to {following[0]} and {following[1]}")
            if not following:
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {index}: {flop} is on two chains or on a loop")
                break
            seen.add(flop)
            flops.append(flop)
            cell, pins = instances[flop]
            clocks.add(clock_port(instances, drivers, ports, pins["CLK"][0]) if pins.get("CLK") else "")
            net = pins["Q"][0] if pins.get("Q") else None
            if net is None:
                faults.append(f"chain {index}: {flop} has no Q connection")
        if not flops:
            faults.append(f"chain {index}: no scan flop after {scan_in}")
        elif not reached:
            faults.append(f"chain {index}: ends at {flops[-1]} after {len(flops)} flops, short of {scan_out}")
        wanted = CHAIN_CLOCKS[min(index, 1)]
        if clocks != {wanted}:
            found = ", ".join(sorted(clock or "no port" for clock in clocks)) or "nothing"
            faults.append(f"chain {index}: clocked from {found}, not from {wanted} alone")
        chains.append((index, "/".join(sorted(clocks)) or "none", len(flops)))

    unchained = len(scan_flops - seen)
    if unchained:
        faults.append(f"{unchained} of {len(scan_flops)} scan flops on no chain")
    return chains, len(scan_flops), faults


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="gcv")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", help="file for the chain lengths and clocks, as simulator plusargs")
    arguments = parser.parse_args()

    try:
        ports, port_bits, instances = read_netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError, ValueError) as error:
        print(f"SCAN CHAINS FAILED: {arguments.netlist}: {error}")
        return 1

    for port in ("scan_in", "scan_out"):
        if ports.get(port, ("", 0))[1] != arguments.chains:
            print(f"SCAN CHAINS FAILED: port {port} is not {arguments.chains} bits wide")
            return 1

    chains, scan_flops, faults = trace(ports, port_bits, instances, arguments.chains)

    if arguments.plusargs:
        with open(arguments.plusargs, "w") as file:
            for index, clock, length in chains:
                file.write(f"+chain{index}_length={length} +chain{index}_clock={clock}\n")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"SCAN CHAINS FAILED: {len(faults)} faults")
        return 1
    print(f"SCAN CHAINS TRACED: {len(chains)} chains, {scan_flops} scan flops of {len(instances)} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
