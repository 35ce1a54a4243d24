#!/usr/bin/env python3
"""Scan chain map of dbmd_cluster, traced on the lane and top netlists."""

import argparse
import csv
import glob
import os
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB\d)x")
INVERTER = re.compile(r"^INVx")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LOCKUP = re.compile(r"^DLLx")
SCAN_GATE = re.compile(r"^AND2x")
CLOCK_GATE = re.compile(r"^ICGx")
# A group gate, or one of the copies that the clock tree places beside its loads
GROUP_GATE = re.compile(r"(?:clock_gate|^clkgate)(\d+)")
FIRST_STAGE = re.compile(r"sync[^/]*[/.]stage1\b")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


class Design:
    """Connectivity of one netlist module, with assigns merged into one net."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.drivers = {}
        self.loads = {}
        for port, direction in module.ports.items():
            for bit in module.bits(port):
                net = self.find(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances.values():
            for pin, bits in instance.pins.items():
                names = pin_bits(pin, len(bits))
                for name, bit in zip(names, bits):
                    if bit.startswith("1'b"):
                        continue
                    net = self.find(bit)
                    if self.direction(instance.master, pin) == "output":
                        self.drivers[net] = (instance, name)
                    else:
                        self.loads.setdefault(net, []).append((instance, name))

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def direction(self, master, pin):
        ports = self.directions.get(VT_SUFFIX.sub("_ASAP7_75t_R", master))
        if ports is None:
            raise ChainError(f"no model gives the pins of {master}")
        if pin not in ports:
            raise ChainError(f"{master} has no pin {pin}")
        return ports[pin][0]

    def net(self, instance, pin):
        bits = instance.pins.get(pin.split("[")[0])
        if bits is None:
            return None
        names = pin_bits(pin.split("[")[0], len(bits))
        for name, bit in zip(names, bits):
            if name == pin:
                return None if bit.startswith("1'b") else self.find(bit)
        return None


def pin_bits(pin, width):
    if width == 1:
        return [pin]
    return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


def master_of(load):
    return "" if load[0] == "port" else load[0].master


# Chain elements that a net reaches through buffers and inverters, each with
# the inversions on the way
def chain_loads(design, net, inversions=0, depth=0):
    if depth > 64:
        raise ChainError(f"buffer loop at {net}")
    found = []
    for instance, pin in design.loads.get(net, []):
        if instance == "port":
            if re.match(r"scan_out\[", pin):
                found.append(("port", pin, inversions))
            continue
        master = instance.master
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((instance, pin, inversions))
        elif LOCKUP.match(master) and pin == "D":
            found.append((instance, pin, inversions))
        elif master == "dbmd_lane" and pin.startswith("scan_in["):
            found.append((instance, pin, inversions))
        elif BUFFER.match(master) or INVERTER.match(master):
            step = 1 if INVERTER.match(master) else 0
            found.extend(chain_loads(design, design.net(instance, "Y"), inversions + step, depth + 1))
        elif SCAN_GATE.match(master) and pin == "A" and "u_scan_gate" in instance.name:
            # the output gate that holds scan_out low outside test mode
            found.extend(chain_loads(design, design.net(instance, "Y"), inversions, depth + 1))
    return found


# Source of a clock pin's net: a port, or a group gate, through the tree's
# buffers and the APB test clock mux
def clock_source(design, net):
    for _ in range(256):
        driver = design.drivers.get(net)
        if driver is None:
            return "undriven"
        instance, pin = driver
        if instance == "port":
            return pin
        master = instance.master
        if BUFFER.match(master) or INVERTER.match(master):
            net = design.net(instance, "A")
        elif CLOCK_GATE.match(master) and GROUP_GATE.search(instance.name):
            return instance.name
        elif CLOCK_GATE.match(master):
            net = design.net(instance, "CLK")
        elif master.startswith("AO22x") and "clock_mux" in instance.name:
            net = design.net(instance, "B1")
        else:
            return f"{instance.name} ({master})"
    return "loop"


# Source of a scan enable pin's net and the inversions on the way
def enable_source(design, net):
    inversions = 0
    for _ in range(64):
        if net is None:
            return "unconnected", 0
        driver = design.drivers.get(net)
        if driver is None:
            return ("constant" if net.startswith("1'b") else "undriven"), inversions
        instance, pin = driver
        if instance == "port":
            return pin, inversions
        if BUFFER.match(instance.master) or INVERTER.match(instance.master):
            inversions += 1 if INVERTER.match(instance.master) else 0
            net = design.net(instance, "A")
        else:
            return instance.name, inversions
    return "loop", inversions


def check_enable(design, flop, expected, where):
    source = enable_source(design, design.net(flop, "SE"))
    if (source[0], source[1] % 2) != (expected[0], expected[1] % 2):
        raise ChainError(f"{where}: {flop.name} takes scan enable from {source[0]} "
                         f"({source[1]} inversions), not from {expected[0]}")


def only_load(design, net, where):
    loads = chain_loads(design, net)
    if len(loads) == 0:
        raise ChainError(f"{where}: the chain ends nowhere (net {net})")
    if len(loads) > 1:
        names = ", ".join(load[0].name if load[0] != "port" else load[1] for load in loads)
        raise ChainError(f"{where}: the chain forks into {names}")
    return loads[0]


def trace(design, start, where):
    """Walks a chain from a net. Returns the elements in order and the end port."""
    elements = []
    seen = set()
    net = start
    inversions = 0
    while True:
        instance, pin, step = only_load(design, net, where)
        inversions += step
        if instance == "port":
            return elements, pin, inversions
        if instance.name in seen:
            raise ChainError(f"{where}: the chain loops at {instance.name}")
        seen.add(instance.name)
        if instance.master == "dbmd_lane":
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            elements.append(("lane", instance, index, inversions))
            inversions = 0
            net = design.net(instance, f"scan_out[{index}]")
        elif LOCKUP.match(instance.master):
            elements.append(("latch", instance, None, inversions))
            inversions = 0
            net = design.net(instance, "Q")
        else:
            output = "QN" if "QN" in instance.pins else "Q"
            elements.append(("flop", instance, None, inversions))
            inversions = 1 if output == "QN" else 0
            net = design.net(instance, output)
        if net is None:
            raise ChainError(f"{where}: {instance.name} drives nothing")


def check_segment_end(elements, where):
    flops = [element for element in elements if element[0] == "flop"]
    if elements and elements[-1][0] != "latch":
        raise ChainError(f"{where}: the chain does not end on a lockup latch")
    if flops and FIRST_STAGE.search(flops[-1][1].name):
        raise ChainError(f"{where}: the chain ends on a synchronizer's first stage {flops[-1][1].name}")


def lane_chains(design, count):
    chains = []
    owner = {}
    for chain in range(count):
        where = f"lane chain {chain}"
        start = design.find(f"scan_in[{chain}]")
        elements, end, inversions = trace(design, start, where)
        if end != f"scan_out[{chain}]":
            raise ChainError(f"{where}: runs from scan_in[{chain}] to {end}")
        check_segment_end(elements, where)
        flops = [element[1] for element in elements if element[0] == "flop"]
        total = sum(element[3] for element in elements) + inversions
        for flop in flops:
            if flop.name in owner:
                raise ChainError(f"{flop.name} sits in lane chains {owner[flop.name]} and {chain}")
            owner[flop.name] = chain
        for flop in flops:
            check_enable(design, flop, ("scan_en", 0), where)
        latch = elements[-1][1]
        for element in flops + [latch]:
            source = clock_source(design, design.net(element, "CLK"))
            if source != "clk":
                raise ChainError(f"{where}: {element.name} is clocked from {source}, not the lane clock")
        chains.append({"flops": flops, "inversions": total})
    unchained = [instance.name for instance in design.module.instances.values()
                 if SCAN_FLOP.match(instance.master) and instance.name not in owner]
    if unchained:
        raise ChainError(f"{len(unchained)} lane scan flops on no chain, such as {unchained[0]}")
    return chains


def top_chains(design, lanes, lane_count, chain_count, groups):
    rows = []
    owner = {}
    lane_instances = [instance for instance in design.module.instances.values() if instance.master == "dbmd_lane"]
    if not lane_instances:
        raise ChainError("the top netlist holds no dbmd_lane")
    enable = enable_source(design, design.net(lane_instances[0], "scan_en"))
    for instance in lane_instances:
        source = enable_source(design, design.net(instance, "scan_en"))
        if (source[0], source[1] % 2) != (enable[0], enable[1] % 2):
            raise ChainError(f"{instance.name} takes scan enable from {source[0]}, not from {enable[0]}")
    for chain in range(chain_count):
        where = f"top chain {chain}"
        start = design.find(f"scan_in[{chain}]")
        elements, end, tail = trace(design, start, where)
        if end != f"scan_out[{chain}]":
            raise ChainError(f"{where}: runs from scan_in[{chain}] to {end}")
        own = chain >= groups * lane_count
        group = 0 if own else chain // lane_count
        segments = []
        current = None
        for kind, instance, index, inversions in elements:
            if kind == "lane":
                lane = int(re.search(r"(\d+)$", instance.name).group(1))
                source = clock_source(design, design.net(instance, "clk"))
                gate = GROUP_GATE.search(source)
                if not gate:
                    raise ChainError(f"{where}: {instance.name} is clocked from {source}, not a group gate")
                if int(gate.group(1)) != group or lane // 2 != group:
                    raise ChainError(f"{where}: crosses from group {group} into {instance.name} of group {int(gate.group(1))}")
                if index != chain % lane_count:
                    raise ChainError(f"{where}: enters lane chain {index} of {instance.name}")
                lane_chain = lanes[index]
                flops = [f"{instance.name}/{flop.name}" for flop in lane_chain["flops"]]
                current = {"lane": lane, "lane_chain": index, "flops": flops,
                           "inversions": inversions + lane_chain["inversions"]}
                segments.append(current)
                continue
            if current is None or current["lane"] != "top":
                current = {"lane": "top", "lane_chain": chain, "flops": [], "inversions": 0}
                segments.append(current)
            current["inversions"] += inversions
            source = clock_source(design, design.net(instance, "CLK"))
            gate = GROUP_GATE.search(source)
            if not gate or int(gate.group(1)) != group:
                raise ChainError(f"{where}: {instance.name} is clocked from {source}, outside group {group}")
            if kind == "flop":
                check_enable(design, instance, enable, where)
                if instance.name in owner:
                    raise ChainError(f"{instance.name} sits in top chains {owner[instance.name]} and {chain}")
                owner[instance.name] = chain
                current["flops"].append(instance.name)
        segments[-1]["inversions"] += tail
        if own:
            check_segment_end(elements, where)
            if [segment["lane"] for segment in segments] != ["top"]:
                raise ChainError(f"{where}: holds more than the top's own flops")
        else:
            expected = [2 * group, 2 * group + 1]
            if [segment["lane"] for segment in segments] != expected:
                found = [segment["lane"] for segment in segments]
                raise ChainError(f"{where}: runs through lanes {found}, not {expected}")
        for segment in segments:
            rows.append((chain, group, segment))
    unchained = [instance.name for instance in design.module.instances.values()
                 if SCAN_FLOP.match(instance.master) and instance.name not in owner]
    if unchained:
        raise ChainError(f"{len(unchained)} top scan flops on no chain, such as {unchained[0]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="lane netlist")
    parser.add_argument("--top", required=True, help="top netlist, lanes as black boxes")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macros", required=True, help="folder of the macro models")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--flush-table", help="chain lengths and polarities for the flush testbench")
    parser.add_argument("--lane-chains", type=int, default=8)
    parser.add_argument("--groups", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=36)
    args = parser.parse_args()

    try:
        models = sorted(glob.glob(os.path.join(args.cells, "*.v")) + glob.glob(os.path.join(args.macros, "*.v")))
        directions = netlist.read_port_lists(models)
        lane_module = netlist.read_modules(args.lane)["dbmd_lane"]
        directions["dbmd_lane"] = {port: (direction, lane_module.widths.get(port))
                                   for port, direction in lane_module.ports.items()}
        lanes = lane_chains(Design(lane_module, directions), args.lane_chains)
        top_module = netlist.read_modules(args.top)["dbmd_cluster"]
        rows = top_chains(Design(top_module, directions), lanes, args.lane_chains, args.top_chains, args.groups)
    except (ChainError, netlist.ParseError, OSError, KeyError) as error:
        print(f"FAIL scan-map {error}")
        return 1

    with open(args.csv, "w", newline="") as stream:
        stream.write(f"# Generated by sim/scan_map.py from the dbmd_lane netlist {os.path.basename(args.lane)} "
                     f"and the dbmd_cluster netlist {os.path.basename(args.top)}\n")
        writer = csv.writer(stream)
        writer.writerow(["chain", "group", "lane", "lane_chain", "flops", "inversions", "polarity", "first", "last"])
        for chain, group, segment in rows:
            flops = segment["flops"]
            writer.writerow([chain, group, segment["lane"], segment["lane_chain"], len(flops),
                             segment["inversions"], "inverting" if segment["inversions"] % 2 else "true",
                             flops[0] if flops else "", flops[-1] if flops else ""])

    totals = {}
    for chain, group, segment in rows:
        length, inversions = totals.get(chain, (0, 0))
        totals[chain] = (length + len(segment["flops"]), inversions + segment["inversions"])
    if args.flush_table:
        with open(args.flush_table, "w") as stream:
            for chain in range(args.top_chains):
                length, inversions = totals[chain]
                stream.write(f"{(inversions % 2) << 16 | length:05x}\n")

    lengths = sorted(length for length, _ in totals.values())
    lane_flops = sum(len(chain["flops"]) for chain in lanes)
    print(f"PASS scan-map {args.top_chains} chains, {lane_flops} flops a lane in {args.lane_chains} chains, "
          f"top chains {lengths[0]} to {lengths[-1]} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
