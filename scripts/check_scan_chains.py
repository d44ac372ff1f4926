#!/usr/bin/env python3
# Scan chain trace

import os
import re
import sys

CHAINS = 12
USAGE = "usage: scripts/check_scan_chains.py [NETLIST] [TABLE]  (default NETLIST $BUILD_DIR/6_final.v)"
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "GCLK", "CON", "SN", "rd_out"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_spare(name):
    return name.lstrip("\\").startswith("spare_")


def is_latch(cell):
    return cell.startswith("DLL") or cell.startswith("DHL")


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB")


def is_inverter(cell):
    return cell.startswith("INV")


def fail(message):
    print(f"FAIL check_scan_chains: {message}")
    sys.exit(1)


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.inputs = set()
        self.outputs = set()
        self.parent = {}
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.parse()

    # Alias groups
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    # Tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise SyntaxError(f"expected '{expected}' at '{' '.join(self.tokens[self.position:self.position + 8])}'")
        self.position += 1
        return token

    def net(self):
        name = self.take()
        if self.peek() == "[" and not name.startswith("\\"):
            self.take()
            name += "[" + self.take()
            while self.peek() != "]":
                name += self.take()
            name += self.take("]")
        return name

    def expression(self):
        # Concatenations and constants are kept as text; the chains never use them.
        if self.peek() == "{":
            depth = 0
            text = ""
            while True:
                token = self.take()
                text += token
                depth += token == "{"
                depth -= token == "}"
                if depth == 0:
                    return text
        if self.peek() == ")":
            return None
        return self.net()

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output"):
                bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
            if self.take() == ";":
                return

    def instance(self, cell):
        name = self.take()
        self.cells[name] = cell
        self.pins[name] = {}
        self.take("(")
        while self.peek() == ".":
            self.take()
            pin = self.take()
            self.take("(")
            net = self.expression()
            self.take(")")
            if net is not None and not net.startswith("{") and "'" not in net:
                self.pins[name][pin] = net
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")

    def parse(self):
        self.take("module")
        self.top = self.take()
        while self.take() != ";":
            pass
        aliases = []
        while self.peek() not in ("endmodule", ""):
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.net()
                self.take("=")
                right = self.expression()
                self.take(";")
                if right is not None and "'" not in right:
                    aliases.append((left, right))
            else:
                self.instance(word)
        for left, right in aliases:
            self.join(left, right)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                group = self.find(net)
                if pin in OUTPUT_PINS:
                    self.drivers.setdefault(group, []).append(f"{name}/{pin}")
                else:
                    self.loads.setdefault(group, []).append((name, pin))
        for port in self.inputs:
            self.drivers.setdefault(self.find(port), []).append(port)
        self.port_of = {}
        for port in self.outputs:
            self.port_of.setdefault(self.find(port), []).append(port)

    # Chain ends reached from a net through buffers, inverters and latches
    def ends(self, net, inversions=0, latches=0, depth=0):
        group = self.find(net)
        found = []
        for port in self.port_of.get(group, []):
            if port.startswith("scan_out["):
                found.append(("port", port, group, inversions, latches))
        if depth > 64:
            return found
        for name, pin in self.loads.get(group, []):
            cell = self.cells[name]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", name, group, inversions, latches))
            elif is_buffer(cell) and pin == "A" and "Y" in self.pins[name]:
                found += self.ends(self.pins[name]["Y"], inversions, latches, depth + 1)
            elif is_inverter(cell) and pin == "A" and "Y" in self.pins[name]:
                found += self.ends(self.pins[name]["Y"], inversions + 1, latches, depth + 1)
            elif is_latch(cell) and pin == "D" and "Q" in self.pins[name]:
                found += self.ends(self.pins[name]["Q"], inversions, latches + 1, depth + 1)
        return found


def trace(netlist, chain):
    net = f"scan_in[{chain}]"
    flops = latches = inversions = 0
    visited = set()
    faults = []
    while True:
        drivers = netlist.drivers.get(netlist.find(net), [])
        if len(drivers) != 1:
            faults.append(f"net {net} has {len(drivers)} drivers ({', '.join(drivers[:3])})")
        ends = netlist.ends(net)
        if len(ends) != 1:
            what = "no scan input or scan_out" if not ends else "forks to " + ", ".join(end[1] for end in ends[:4])
            faults.append(f"after {flops} flops, {net} reaches {what}")
            return flops, latches, inversions, faults
        kind, name, group, hop_inversions, hop_latches = ends[0]
        inversions += hop_inversions
        latches += hop_latches
        if kind == "port":
            if name != f"scan_out[{chain}]":
                faults.append(f"ends at {name}")
            if group != netlist.find(net) and len(netlist.drivers.get(group, [])) != 1:
                faults.append(f"{name} has {len(netlist.drivers.get(group, []))} drivers "
                              f"({', '.join(netlist.drivers.get(group, [])[:3])})")
            return flops, latches, inversions, faults
        if name in visited:
            faults.append(f"loops at {name}")
            return flops, latches, inversions, faults
        visited.add(name)
        flops += 1
        # SDFH has only QN, so every flop inverts.
        inversions += 1
        if "QN" not in netlist.pins[name]:
            faults.append(f"{name} has no QN net")
            return flops, latches, inversions, faults
        net = netlist.pins[name]["QN"]


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("-")]
    if len(arguments) != len(sys.argv) - 1 or len(arguments) > 2:
        print(USAGE)
        sys.exit(2)
    build = os.environ.get("BUILD_DIR", "build/flow")
    path = arguments[0] if arguments else os.path.join(build, "6_final.v")
    table = arguments[1] if len(arguments) > 1 else None
    if not os.path.isfile(path):
        fail(f"no netlist at {path}")

    # Read the netlist
    print(f"check_scan_chains: reading {path}")
    try:
        netlist = Netlist(path)
    except (SyntaxError, ValueError) as error:
        fail(f"cannot parse {path}: {error}")
    # Spare flops stand on no chain
    scan_flops = sum(1 for name, cell in netlist.cells.items() if is_scan_flop(cell) and not is_spare(name))
    spare_flops = sum(1 for name, cell in netlist.cells.items() if is_scan_flop(cell) and is_spare(name))
    print(f"check_scan_chains: {len(netlist.cells)} instances, {scan_flops} scan flops and {spare_flops} spare flops in {netlist.top}")

    # Trace every chain
    rows = []
    faults = []
    print(f"{'chain':>5} {'flops':>6} {'latches':>7} {'inversions':>10} {'scan_out':>9}")
    for chain in range(CHAINS):
        if f"scan_in[{chain}]" not in netlist.inputs or f"scan_out[{chain}]" not in netlist.outputs:
            faults.append(f"chain {chain} has no scan_in or scan_out port")
            rows.append((chain, 0, 0, 0))
            continue
        flops, latches, inversions, chain_faults = trace(netlist, chain)
        faults += [f"chain {chain}: {fault}" for fault in chain_faults]
        rows.append((chain, flops, latches, inversions))
        polarity = "inverted" if inversions % 2 else "true"
        print(f"{chain:>5} {flops:>6} {latches:>7} {inversions:>10} {polarity:>9}")

    # Judge balance and coverage
    lengths = [row[1] for row in rows]
    stitched = sum(lengths)
    if max(lengths) - min(lengths) > 1:
        faults.append(f"chains differ by {max(lengths) - min(lengths)} flops")
    if stitched != scan_flops:
        faults.append(f"{stitched} of {scan_flops} scan flops are in the chains")

    # Write the table for the shift simulation
    if table:
        with open(table, "w") as handle:
            for chain, flops, latches, inversions in rows:
                handle.write(f"length[{chain}] = {flops};\ninvert[{chain}] = {inversions % 2};\n")
        print(f"check_scan_chains: wrote {table}")

    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        fail(f"{len(faults)} faults; lengths {min(lengths)} to {max(lengths)}")
    print(f"PASS check_scan_chains: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{stitched} of {scan_flops} scan flops, {sum(row[2] for row in rows)} lockup latches")


if __name__ == "__main__":
    main()
