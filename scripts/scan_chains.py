#!/usr/bin/env python3
import argparse
import math
import re
import sys

SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$", re.S)


def clean(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, text):
        self.cells = {}      # instance: master
        self.pins = {}       # instance: {pin: net}
        self.loads = {}      # net: [(instance, pin)]
        self.driver = {}     # net: (instance, pin)
        self.aliases = {}    # net: [port bits assigned from it]
        body = re.sub(r"//[^\n]*", "", text)
        for statement in body.split(";"):
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases.setdefault(clean(assign.group(2)), []).append(clean(assign.group(1)))
                continue
            instance = INSTANCE.match(statement)
            if not instance or instance.group(1) in ("module", "input", "output", "wire"):
                continue
            master, name = instance.group(1), clean(instance.group(2))
            self.cells[name] = master
            connections = {}
            for pin, net in PIN.findall(instance.group(3)):
                net = clean(net)
                connections[pin] = net
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = connections

    def scan_flops(self):
        return [name for name, master in self.cells.items() if SCAN_FLOP.match(master)]

    def clock_port(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net not in self.driver:
                return net
            inst, _ = self.driver[net]
            master = self.cells[inst]
            if CLOCK_GATE.match(master):
                net = self.pins[inst].get("CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[inst].get("A")
            else:
                return None
        return None

    def next_links(self, net):
        # scan inputs and output ports reached through buffers and inverters
        found = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            for port in self.aliases.get(current, []):
                found.append(("port", port, inversions))
            for inst, pin in self.loads.get(current, []):
                master = self.cells[inst]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    out = self.pins[inst].get("Y")
                    if out is not None:
                        queue.append((out, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, index):
        # flops in order from the scan input, the path's inversions and where the trace ended
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        visited = set()
        while True:
            links = self.next_links(net)
            ports = [link for link in links if link[0] == "port" and link[1] == f"scan_out[{index}]"]
            nexts = [link for link in links if link[0] == "flop"]
            if ports and not nexts:
                return flops, inversions + ports[0][2], "scan output"
            if len(nexts) != 1:
                return flops, inversions, f"{len(nexts)} scan inputs after {net}"
            _, flop, path = nexts[0]
            if flop in visited:
                return flops, inversions, f"a loop back to {flop}"
            visited.add(flop)
            flops.append(flop)
            inversions += path + 1
            net = self.pins[flop].get("QN")
            if net is None:
                return flops, inversions, f"{flop} drives nothing"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include", help="SystemVerilog include to write")
    parser.add_argument("--clk-chains", type=int, default=16)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = Netlist(handle.read())

    # DOMAINS
    by_domain = {"clk": [], "rr_clk": []}
    for flop in netlist.scan_flops():
        port = netlist.clock_port(netlist.pins[flop].get("CLK"))
        if port not in by_domain:
            sys.exit(f"{flop} is clocked from {port}, not from clk or rr_clk")
        by_domain[port].append(flop)
    fabric = len(by_domain["clk"])
    ring = len(by_domain["rr_clk"])
    if not fabric or not ring:
        sys.exit(f"scan flops: {fabric} on clk, {ring} on rr_clk; the netlist has no stitched chains")

    # EXPECTED LENGTHS
    # The stitch cuts the clk flops into bands of equal count, the last band taking the rest,
    # and puts every rr_clk flop into the last chain.
    per_chain = math.ceil(fabric / args.clk_chains)
    lengths = [min(per_chain, fabric - index * per_chain) for index in range(args.clk_chains)]
    lengths.append(ring)
    if min(lengths) <= 0:
        sys.exit(f"{fabric} clk flops do not fill {args.clk_chains} chains")

    # TRACE
    print(f"scan flops: {fabric} on clk, {ring} on rr_clk")
    print(f"{'chain':>5} {'expected':>8} {'traced':>7} {'inverts':>7}  end of trace")
    on_chain = set()
    inverts = []
    for index, length in enumerate(lengths):
        flops, inversions, end = netlist.trace(index)
        on_chain.update(flops)
        inverts.append(inversions % 2)
        print(f"{index:>5} {length:>8} {len(flops):>7} {'yes' if inversions % 2 else 'no':>7}  {end}")
    off_chain = fabric + ring - len(on_chain)
    print(f"scan flops on no chain: {off_chain}")

    # INCLUDE
    # The polarity comes from the traced path. Lengths come from the domains, not from the
    # trace, so a chain that a fault shortens still meets its full expected length.
    with open(args.include, "w") as out:
        out.write(f"localparam int SCAN_CHAINS = {len(lengths)};\n")
        out.write("localparam int SCAN_LENGTH [SCAN_CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        out.write("localparam bit SCAN_INVERTS [SCAN_CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")


if __name__ == "__main__":
    main()
