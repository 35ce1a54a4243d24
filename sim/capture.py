#!/usr/bin/env python3
"""Scan load, capture and unload of dbmd_cluster, judged against the RTL."""

import argparse
import json
import os
import random
import re
import sys

import netlist
import scan_map

CHAINS = 36
LANE_CHAINS = 8
GROUPS = 4
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
FLOP_NAME = re.compile(r"^[A-Za-z_]\w*(\[\d+\])*([/.][A-Za-z_]\w*(\[\d+\])*)*$")
SEGMENT = re.compile(r"^([A-Za-z_]\w*)((?:\[\d+\])*)$")
RANGE = re.compile(r"\[?(-?\d+):(-?\d+)\]?")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
CLOCKED = re.compile(r"^(SDF[HL]x|DLLx)")
# Functional inputs held through the load and capture, in the order of the input word
INPUTS = [("s_axis_doc_tdata", 256), ("s_axis_doc_tkeep", 32), ("s_axis_doc_tlast", 1),
          ("s_axis_doc_tvalid", 1), ("m_axis_row_tready", 1), ("apb_paddr", 12), ("apb_psel", 1),
          ("apb_penable", 1), ("apb_pwrite", 1), ("apb_pwdata", 32)]


class CaptureError(Exception):
    pass


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as stream:
            if stream.read() == text:
                return
    with open(path, "w") as stream:
        stream.write(text)


# Chains

def chain_flops(lane_design, top_design):
    """Flops of every top chain from scan_in, with the parity from scan_in to each flop's D-sense value."""
    lanes = []
    for chain in range(LANE_CHAINS):
        start = lane_design.find(f"scan_in[{chain}]")
        elements, _, tail = scan_map.trace(lane_design, start, f"lane chain {chain}")
        lanes.append((elements, tail))
    chains = []
    for chain in range(CHAINS):
        start = top_design.find(f"scan_in[{chain}]")
        elements, _, tail = scan_map.trace(top_design, start, f"top chain {chain}")
        parity = 0
        flops = []
        for kind, instance, index, inversions in elements:
            parity ^= inversions & 1
            if kind == "flop":
                flops.append((instance.name, parity, top_design, instance))
            elif kind == "lane":
                lane_elements, lane_tail = lanes[index]
                for lane_kind, lane_instance, _, lane_inversions in lane_elements:
                    parity ^= lane_inversions & 1
                    if lane_kind == "flop":
                        flops.append((f"{instance.name}/{lane_instance.name}", parity, lane_design, lane_instance))
                parity ^= lane_tail & 1
        parity ^= tail & 1
        group = chain // LANE_CHAINS if chain < GROUPS * LANE_CHAINS else 0
        chains.append({"chain": chain, "group": group, "polarity": parity, "flops": flops})
    return chains


# Synthesis may copy a register to drive part of its load, and names the copy
# after nothing in the RTL. A copy shares the D net of the flop it repeats.
def twins(design):
    by_input = {}
    for instance in design.module.instances.values():
        if scan_map.SCAN_FLOP.match(instance.master):
            by_input.setdefault(design.net(instance, "D"), []).append(instance.name)
    return {name: others for others in by_input.values() if len(others) > 1 for name in others}


# Clock probes

def reference(module, net):
    """The net as a hierarchical name below the top instance."""
    found = re.match(r"^(.*)\[(\d+)\]$", net)
    if found and found.group(1) in module.widths:
        base, index = found.groups()
        prefix = base if SIMPLE_NAME.match(base) else f"\\{base} "
        return f"dut.{prefix}[{index}]"
    return f"dut.{net}" if SIMPLE_NAME.match(net) else f"dut.\\{net} "


def clock_root(design, net):
    """Group and functional clock gate behind a clock net, and the inversions on the way."""
    gate = ""
    inversions = 0
    for _ in range(256):
        driver = design.drivers.get(net)
        if driver is None:
            raise CaptureError(f"clock net {net} has no driver")
        instance, pin = driver
        if instance == "port":
            raise CaptureError(f"clock net {net} comes from the port {pin} without a group gate")
        master = instance.master
        if scan_map.BUFFER.match(master) or scan_map.INVERTER.match(master):
            inversions += 1 if scan_map.INVERTER.match(master) else 0
            net = design.net(instance, "A")
        elif scan_map.CLOCK_GATE.match(master):
            found = scan_map.GROUP_GATE.search(instance.name)
            if found:
                return int(found.group(1)), gate, inversions
            if gate:
                raise CaptureError(f"clock net behind two functional gates, {gate} and {instance.name}")
            gate = instance.name
            net = design.net(instance, "CLK")
        elif master.startswith("AO22x") and "clock_mux" in instance.name:
            net = design.net(instance, "B1")
        else:
            raise CaptureError(f"clock net {net} is driven by {instance.name} ({master})")
    raise CaptureError(f"clock net {net} loops")


def netlist_probes(top_design):
    """The clk pin of every lane and every clock net of the top's chain flops and latches."""
    module = top_design.module
    probes = []
    lanes = sorted((instance for instance in module.instances.values() if instance.master == "dbmd_lane"),
                   key=lambda instance: int(re.search(r"(\d+)$", instance.name).group(1)))
    for instance in lanes:
        lane = int(re.search(r"(\d+)$", instance.name).group(1))
        net = top_design.net(instance, "clk")
        group, gate, inversions = clock_root(top_design, net)
        if group != lane // 2 or gate or inversions % 2:
            raise CaptureError(f"{instance.name} clk comes from group gate {group} through '{gate}' "
                               f"with {inversions} inversions, not straight from gate {lane // 2}")
        probes.append({"net": net, "group": group, "gate": "", "where": f"{instance.name} clk", "lane": instance.name})
    leaves = {}
    for instance in module.instances.values():
        if CLOCKED.match(instance.master):
            net = top_design.net(instance, "CLK")
            leaves.setdefault(net, []).append(instance.name)
    for net in sorted(leaves):
        group, gate, inversions = clock_root(top_design, net)
        if inversions % 2:
            raise CaptureError(f"clock net {net} reaches its gate through {inversions} inversions")
        probes.append({"net": net, "group": group, "gate": gate, "where": leaves[net][0], "lane": ""})
    return probes


def probe_file(top_design, probes, lane_clocks):
    module = top_design.module
    groups = [str(probe["group"]) for probe in probes]
    rows = [", ".join(groups[start:start + 32]) for start in range(0, len(groups), 32)]
    lines = [f"localparam int PROBES = {len(probes)};",
             "localparam int PROBE_GROUP [PROBES] = '{",
             "  " + ",\n  ".join(rows),
             "};",
             "wire [PROBES-1:0] probe_clock;"]
    for index, probe in enumerate(probes):
        lines.append(f"assign probe_clock[{index}] = {reference(module, probe['net'])};")
    lines += ["", "task automatic hold_lane_clocks();"]
    lines += [f"  force {reference(module, net)} = 1'b0;" for net in lane_clocks]
    lines += ["endtask", "", "task automatic release_lane_clocks();"]
    lines += [f"  release {reference(module, net)};" for net in lane_clocks]
    lines.append("endtask")
    return "\n".join(lines) + "\n"


# RTL registers

class Context:
    """One module instance of the RTL: its module, its path and where its parent instantiates it."""

    def __init__(self, module, path, parent, cell):
        self.module = module
        self.path = path
        self.parent = parent
        self.cell = cell


class RtlTree:
    """Scopes, variables and types of the elaborated RTL, from Verilator's JSON tree."""

    def __init__(self, path, top, sources):
        with open(path) as stream:
            tree = json.load(stream)
        # Plain wires that only rename a register, which the tree has dropped
        self.aliases = {}
        for source in sources:
            with open(source) as stream:
                text = stream.read()
            for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.DOTALL | re.MULTILINE):
                pairs = re.findall(r"^\s*assign\s+(\w+)\s*=\s*(\w+)\s*;", module.group(2), re.MULTILINE)
                self.aliases[module.group(1)] = dict(pairs)
        self.modules = {}
        self.types = {}
        for module in tree["modulesp"]:
            self.modules[module["addr"]] = module
            if module["name"] == top:
                self.top = module
        self.collect_types(tree)
        self.registers = set()
        self.collect_registers(tree)
        self.targets = set()
        self.collect_targets(tree)
        if not hasattr(self, "top"):
            raise CaptureError(f"the RTL tree holds no module {top}")
        self.scopes = {}
        self.structures = {}

    def collect_types(self, node):
        if isinstance(node, dict):
            if node.get("type", "").endswith("DTYPE") and "addr" in node:
                self.types[node["addr"]] = node
            for value in node.values():
                if isinstance(value, (dict, list)):
                    self.collect_types(value)
        elif isinstance(node, list):
            for item in node:
                self.collect_types(item)

    # Variables written by a nonblocking assignment. A flop may carry the name
    # of a wire that only repeats a register, which the RTL can read but not set.
    def collect_registers(self, node, target=False):
        if isinstance(node, dict):
            if target and node.get("type") == "VARREF":
                self.registers.add(node["varp"])
            for key, value in node.items():
                if isinstance(value, (dict, list)):
                    self.collect_registers(value, target or (node.get("type") == "ASSIGNDLY" and key == "lhsp"))
        elif isinstance(node, list):
            for item in node:
                self.collect_registers(item, target)

    # The same without the variables that only index the target
    def collect_targets(self, node, target=False):
        if isinstance(node, dict):
            if target and node.get("type") == "VARREF":
                self.targets.add(node["varp"])
            for key, value in node.items():
                if isinstance(value, (dict, list)):
                    inside = target and key == "fromp"
                    self.collect_targets(value, inside or (node.get("type") == "ASSIGNDLY" and key == "lhsp"))
        elif isinstance(node, list):
            for item in node:
                self.collect_targets(item, target)

    def register_bits(self):
        """Bits of every RTL register below the top, by instance path, macro models left out."""
        found = {}

        def walk(scope, path):
            for name, item in self.items(scope).items():
                if item["type"] == "VAR" and item["addr"] in self.targets:
                    ranges, width = self.shape(item["dtypep"])
                    for low, high in ranges:
                        width *= abs(high - low) + 1
                    found[".".join(path + [name])] = width
                elif item["type"] == "CELL" and not self.modules[item["modp"]]["name"].startswith("fake"):
                    walk(self.modules[item["modp"]], path + [name])
                elif item["type"] == "GENBLOCK":
                    walk(item, path + [name])

        walk(self.top, ["dut"])
        return found

    def items(self, scope):
        key = id(scope)
        if key not in self.scopes:
            found = {}
            for item in scope.get("stmtsp", []) + scope.get("itemsp", []):
                if item.get("type") in ("VAR", "CELL", "GENBLOCK") and item.get("name"):
                    found.setdefault(item["name"], item)
            self.scopes[key] = found
        return self.scopes[key]

    def child_scope(self, scope, name):
        item = self.items(scope).get(name)
        if item is None:
            return None
        if item["type"] == "CELL":
            return self.modules.get(item["modp"])
        if item["type"] == "GENBLOCK":
            return item
        return None

    # Following a wire back to the register behind it

    def constant(self, node):
        found = re.match(r"^\d+'s?h([0-9a-fA-F]+)$", node.get("name", "")) if node.get("type") == "CONST" else None
        return int(found.group(1), 16) if found else None

    def structure(self, module):
        """Variables, continuous assigns and instances of one module, generate blocks included."""
        if module["addr"] in self.structures:
            return self.structures[module["addr"]]
        variables = {}
        assigns = []
        cells = []

        def walk(items, path):
            for item in items:
                kind = item.get("type")
                if kind == "VAR":
                    variables.setdefault(item["addr"], (path, item))
                elif kind == "GENBLOCK":
                    walk(item.get("itemsp", []), path + [item["name"]] if item.get("name") else path)
                elif kind == "CELL":
                    cells.append((path, item))
                elif kind == "ALWAYS" and item.get("keyword") == "cont_assign":
                    for statement in item.get("stmtsp", []):
                        if statement.get("type") == "ASSIGNW":
                            assigns.append((statement["lhsp"][0], statement["rhsp"][0]))

        walk(module.get("stmtsp", []), [])
        structure = {"variables": variables, "drivers": {}, "outputs": {}}
        for left, right in assigns:
            targets = self.expression_bits(left, variables)
            sources = self.expression_bits(right, variables)
            if targets is not None and sources is not None and len(targets) == len(sources):
                for target, source in zip(targets, sources):
                    if target is not None:
                        structure["drivers"][target] = source
        for path, cell in cells:
            child = self.modules.get(cell["modp"])
            if child is None:
                continue
            child_variables = self.structure(child)["variables"]
            for pin in cell.get("pinsp", []):
                port = child_variables.get(pin.get("modVarp"))
                if port is None or port[1].get("direction") != "OUTPUT" or not pin.get("exprp"):
                    continue
                targets = self.expression_bits(pin["exprp"][0], variables)
                if targets is None:
                    continue
                for index, target in enumerate(targets):
                    if target is not None:
                        structure["outputs"][target] = (path, cell, port[1]["addr"], index)
        self.structures[module["addr"]] = structure
        return structure

    def expression_bits(self, node, variables):
        """Bits of a simple expression, least significant first, as (variable, element, bit)."""
        kind = node.get("type")
        if kind == "VARREF":
            entry = variables.get(node["varp"])
            if entry is None:
                return None
            ranges, width = self.shape(entry[1]["dtypep"])
            return None if ranges else [(node["varp"], (), index) for index in range(width)]
        if kind == "ARRAYSEL":
            source = node["fromp"][0]
            index = self.constant(node["bitp"][0])
            entry = variables.get(source.get("varp")) if source.get("type") == "VARREF" else None
            if entry is None or index is None:
                return None
            ranges, width = self.shape(entry[1]["dtypep"])
            if len(ranges) != 1:
                return None
            return [(source["varp"], (min(ranges[0]) + index,), bit) for bit in range(width)]
        if kind == "SEL":
            inner = self.expression_bits(node["fromp"][0], variables)
            low = self.constant(node["lsbp"][0])
            if inner is None or low is None or "widthConst" not in node:
                return None
            return inner[low:low + node["widthConst"]]
        if kind == "CONCAT":
            low = self.expression_bits(node["rhsp"][0], variables)
            high = self.expression_bits(node["lhsp"][0], variables)
            return None if low is None or high is None else low + high
        if kind == "CONST":
            found = re.match(r"^(\d+)'", node.get("name", ""))
            return [None] * int(found.group(1)) if found else None
        return None

    def resolve(self, context, address, element, bit):
        """Register element and bit that a wire bit repeats, through assigns and ports, or None."""
        for _ in range(64):
            structure = self.structure(context.module)
            if address in self.registers:
                path, variable = structure["variables"][address]
                name = ".".join([context.path] + path + [variable["name"]])
                return name + "".join(f"[{index}]" for index in element), self.shape(variable["dtypep"])[1], bit
            key = (address, element, bit)
            if key in structure["drivers"]:
                source = structure["drivers"][key]
                if source is None:
                    return None
                address, element, bit = source
                continue
            if key in structure["outputs"]:
                path, cell, port, index = structure["outputs"][key]
                child = self.modules[cell["modp"]]
                context = Context(child, ".".join([context.path] + path + [cell["name"]]), context, cell)
                address, element, bit = port, (), index
                continue
            variable = structure["variables"].get(address)
            if variable is None or variable[1].get("direction") != "INPUT" or context.parent is None:
                return None
            pin = next((pin for pin in context.cell.get("pinsp", []) if pin.get("modVarp") == address), None)
            if pin is None or not pin.get("exprp"):
                return None
            sources = self.expression_bits(pin["exprp"][0], self.structure(context.parent.module)["variables"])
            if sources is None or bit >= len(sources) or sources[bit] is None or element:
                return None
            context = context.parent
            address, element, bit = sources[bit]
        return None

    def alias(self, scope, name):
        if self.variable(scope, name) is not None:
            return name
        module = scope.get("origName") if scope.get("type") == "MODULE" else None
        return self.aliases.get(module, {}).get(name, name)

    def variable(self, scope, name):
        item = self.items(scope).get(name)
        return item if item is not None and item["type"] == "VAR" else None

    def width(self, address):
        node = self.types[address]
        kind = node["type"]
        if kind == "BASICDTYPE":
            found = RANGE.match(node.get("range") or "")
            return abs(int(found.group(1)) - int(found.group(2))) + 1 if found else 1
        if kind in ("REFDTYPE", "ENUMDTYPE", "MEMBERDTYPE"):
            return self.width(node.get("refDTypep") or node["dtypep"])
        if kind == "PACKARRAYDTYPE":
            found = RANGE.match(node["declRange"])
            return (abs(int(found.group(1)) - int(found.group(2))) + 1) * self.width(node["refDTypep"])
        if kind == "STRUCTDTYPE":
            if not node.get("packed"):
                raise CaptureError(f"unpacked struct {node['name']}")
            return sum(self.width(member["refDTypep"] or member["dtypep"]) for member in node["membersp"])
        raise CaptureError(f"no width for the type {kind}")

    def shape(self, address):
        """Unpacked ranges, outermost first, and the packed width of one element."""
        ranges = []
        node = self.types[address]
        while True:
            if node["type"] == "REFDTYPE" and self.types[node["refDTypep"]]["type"] == "UNPACKARRAYDTYPE":
                node = self.types[node["refDTypep"]]
                continue
            if node["type"] != "UNPACKARRAYDTYPE":
                break
            found = RANGE.match(node["declRange"])
            ranges.append((int(found.group(1)), int(found.group(2))))
            node = self.types[node["refDTypep"]]
        return ranges, self.width(node["addr"])


def rtl_variable(tree, name):
    """RTL variable that a netlist flop name points to, with the name's indices, or the reason for none."""
    base = FLOP_SUFFIX.sub("", name)
    if not FLOP_NAME.match(base):
        raise CaptureError(f"cannot read the flop name {name}")
    segments = re.split(r"[/.]", base)
    scope = tree.top
    path = []
    context = Context(tree.top, "dut", None, None)
    for segment in segments[:-1]:
        child = tree.child_scope(scope, segment)
        if child is None:
            return None, f"no RTL scope {'.'.join(path + [segment])}"
        path.append(segment)
        if child.get("type") == "MODULE":
            context = Context(child, ".".join(["dut"] + path), context, tree.items(scope)[segment])
        scope = child
    found = SEGMENT.match(segments[-1])
    variable_name = tree.alias(scope, found.group(1))
    variable = tree.variable(scope, variable_name)
    if variable is None:
        return None, f"no RTL variable {'.'.join(path + [found.group(1)])}"
    indices = [int(index) for index in re.findall(r"\[(\d+)\]", found.group(2))]
    ranges, width = tree.shape(variable["dtypep"])
    if len(indices) < len(ranges) or len(indices) > len(ranges) + 1:
        return None, f"{len(indices)} indices on {len(ranges)} unpacked dimensions"
    bit = indices[len(ranges)] if len(indices) > len(ranges) else 0
    return {"path": ".".join(["dut"] + path + [variable_name]), "ranges": ranges, "width": width,
            "unpacked": indices[:len(ranges)], "bit": bit, "register": variable["addr"] in tree.registers,
            "context": context, "address": variable["addr"]}, None


def rtl_bits(tree, names):
    """RTL element and bit of every flop name, or the reason for none, and the count found through a wire."""
    found = {}
    followed = 0
    highest = {}
    for name in names:
        variable, reason = rtl_variable(tree, name)
        found[name] = (variable, reason)
        if variable is not None:
            highest[variable["path"]] = max(highest.get(variable["path"], 0), variable["bit"])
    result = {}
    for name in names:
        variable, reason = found[name]
        if variable is None:
            result[name] = (None, reason)
            continue
        ranges = variable["ranges"]
        width = variable["width"]
        unpacked = list(variable["unpacked"])
        bit = variable["bit"]
        if highest[variable["path"]] >= width:
            if len(ranges) != 1:
                # A state register that synthesis re-encoded, so no bit of it
                # keeps the RTL's meaning
                result[name] = (None, f"re-encoded, bit {highest[variable['path']]} beyond the RTL's {width}")
                continue
            # Synthesis merges a memory whose words are all written alike into
            # fewer, wider words, word k then holding elements from k times the
            # factor upwards
            factor = highest[variable["path"]] // width + 1
            unpacked[0] = unpacked[0] * factor + bit // width
            bit %= width
        if any(not min(low, high) <= index <= max(low, high) for index, (low, high) in zip(unpacked, ranges)):
            result[name] = (None, f"index {unpacked} outside the RTL's {ranges}")
            continue
        element = variable["path"] + "".join(f"[{index}]" for index in unpacked)
        register = variable["register"]
        if not register:
            source = tree.resolve(variable["context"], variable["address"], tuple(unpacked), bit)
            if source is not None:
                element, width, bit = source
                register = True
                followed += 1
        result[name] = ((element, width, bit, register), None)
    return result, followed


# RTL side of the testbench

def rtl_scope(tree, segments):
    scope = tree.top
    for segment in segments:
        scope = tree.child_scope(scope, segment)
        if scope is None:
            return None
    return scope


def rtl_probes(tree, gates):
    """Group clocks and functional gate outputs of the RTL, as the netlist's probes name them."""
    probes = [{"group": group, "gate": "", "path": f"dut.group_clk[{group}]"} for group in range(GROUPS)]
    for gate in gates:
        segments = re.split(r"[/.]", gate)
        if segments[-1] != "u_icg" or rtl_scope(tree, segments[:-1]) is None:
            raise CaptureError(f"the functional clock gate {gate} has no RTL clock gate wrapper")
        probes.append({"group": None, "gate": gate, "path": ".".join(["dut"] + segments[:-1] + ["gated_clk"])})
    return probes


def macro_list(lane_module, model_paths):
    """Memory array, depth and output register of every macro in the lane."""
    models = {}
    for path in model_paths:
        with open(path) as stream:
            text = stream.read()
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            output = re.search(r"output\s+reg\s*\[[^\]]*\]\s*(\w+)", found.group(2))
            memory = re.search(r"\breg\s*\[[^\]]*\]\s*(\w+)\s*\[\s*0\s*:\s*(\d+)\s*\]", found.group(2))
            if output and memory:
                models[found.group(1)] = (memory.group(1), int(memory.group(2)) + 1, output.group(1))
    macros = []
    for instance in lane_module.instances.values():
        if instance.master.startswith("fake"):
            if instance.master not in models:
                raise CaptureError(f"no memory array found in the model of {instance.master}")
            macros.append((instance.name, *models[instance.master]))
    return sorted(macros)


def register_file(elements, width, masks, probes, macros, lanes):
    lines = [f"localparam int REGISTER_ELEMENTS = {len(elements)};",
             f"localparam int REGISTER_WIDTH = {width};",
             f"localparam int RTL_PROBES = {len(probes)};",
             "wire [RTL_PROBES-1:0] rtl_probe_clock;"]
    for index, probe in enumerate(probes):
        lines.append(f"assign rtl_probe_clock[{index}] = {probe['path']};")
    lines += ["", "task automatic deposit_registers();"]
    for index, element in enumerate(elements):
        if masks[index]:
            lines.append(f"  {element} = type({element})'(merged({element}, {index}));")
    lines += ["endtask", "", "task automatic sample_registers(output logic [REGISTER_WIDTH-1:0] values [REGISTER_ELEMENTS]);"]
    for index, element in enumerate(elements):
        lines.append(f"  values[{index}] = REGISTER_WIDTH'({element});")
    lines += ["endtask", "", "task automatic clear_macros();"]
    for lane in lanes:
        for name, memory, depth, output in macros:
            path = ".".join(["dut", lane] + re.split(r"[/.]", name))
            lines.append(f"  for (int word = 0; word < {depth}; word++) {path}.{memory}[word] = '0;")
            lines.append(f"  {path}.{output} = '0;")
    lines.append("endtask")
    return "\n".join(lines) + "\n"


# Plan

HELD, PAIRED, COPY = 0, 1, 2


def plan(args):
    models = [os.path.join(args.cells, name) for name in sorted(os.listdir(args.cells)) if name.endswith(".v")]
    macro_models = [os.path.join(args.macros, name) for name in sorted(os.listdir(args.macros)) if name.endswith(".v")]
    directions = netlist.read_port_lists(models + macro_models)
    lane_module = netlist.read_modules(args.lane)["dbmd_lane"]
    directions["dbmd_lane"] = {port: (direction, lane_module.widths.get(port))
                               for port, direction in lane_module.ports.items()}
    lane_design = scan_map.Design(lane_module, directions)
    top_module = netlist.read_modules(args.top)["dbmd_cluster"]
    top_design = scan_map.Design(top_module, directions)

    # The map's own checks first, so that a broken chain fails here as in scan-map
    lanes = scan_map.lane_chains(lane_design, LANE_CHAINS)
    scan_map.top_chains(top_design, lanes, LANE_CHAINS, CHAINS, GROUPS)
    chains = chain_flops(lane_design, top_design)

    tree = RtlTree(args.rtl_tree, "dbmd_cluster", args.rtl)
    resolved, followed = rtl_bits(tree, [flop[0] for chain in chains for flop in chain["flops"]])

    # Copies take the RTL bit of the flop they repeat
    twin_names = {id(lane_design): twins(lane_design), id(top_design): twins(top_design)}
    copies = 0
    for chain in chains:
        for name, _, design, instance in chain["flops"]:
            if resolved[name][0] is not None:
                continue
            prefix = name[:len(name) - len(instance.name)]
            partners = [prefix + other for other in twin_names[id(design)].get(instance.name, [])
                        if other != instance.name and resolved.get(prefix + other, (None,))[0] is not None]
            if partners:
                element, width, bit, register = resolved[partners[0]][0]
                resolved[name] = ((element, width, bit, register), f"copy of {partners[0]}")
                copies += 1

    elements = {}
    held = []
    for chain in chains:
        entries = []
        for name, parity, _, _ in chain["flops"]:
            found, reason = resolved[name]
            if found is None or not found[3]:
                held.append((name, reason or "named after a wire that the RTL cannot set"))
                entries.append([name, parity, -1, 0, HELD])
                continue
            element, width, bit, _ = found
            if element not in elements:
                elements[element] = (len(elements), width)
            entries.append([name, parity, elements[element][0], bit, COPY if reason else PAIRED])
        chain["flops"] = entries
    ordered = [element for element, _ in sorted(elements.items(), key=lambda item: item[1][0])]
    width = max(element_width for _, element_width in elements.values())

    masks = [0] * len(ordered)
    owners = {}
    for chain in chains:
        for name, _, element, bit, kind in chain["flops"]:
            if kind != PAIRED:
                continue
            if (element, bit) in owners:
                raise CaptureError(f"{name} and {owners[element, bit]} both hold {ordered[element]} bit {bit}")
            owners[element, bit] = name
            masks[element] |= 1 << bit
    for chain in chains:
        for name, _, element, bit, kind in chain["flops"]:
            if kind == COPY and (element, bit) not in owners:
                raise CaptureError(f"{name} repeats {ordered[element]} bit {bit}, which no flop holds")

    # RTL registers that no flop holds keep the state that the reset left
    deposited = {}
    for index, element in enumerate(ordered):
        base = re.sub(r"(\[\d+\])+$", "", element)
        deposited[base] = deposited.get(base, 0) + bin(masks[index]).count("1")
    unheld = {}
    for path, bits in tree.register_bits().items():
        if bits > deposited.get(path, 0):
            name = re.sub(r"u_lane\d+", "u_lane*", path)
            unheld[name] = unheld.get(name, 0) + bits - deposited.get(path, 0)

    probes = netlist_probes(top_design)
    gates = sorted({probe["gate"] for probe in probes if probe["gate"]})
    rtl_probe_list = rtl_probes(tree, gates)
    lane_probes = [probe for probe in probes if probe["lane"]]
    macros = macro_list(lane_module, macro_models)

    os.makedirs(args.out, exist_ok=True)
    write_if_changed(os.path.join(args.out, "capture_probes.svh"),
                     probe_file(top_design, probes, [probe["net"] for probe in lane_probes]))
    write_if_changed(os.path.join(args.out, "capture_registers.svh"),
                     register_file(ordered, width, masks, rtl_probe_list, macros,
                                   [probe["lane"] for probe in lane_probes]))
    digits = (width + 3) // 4
    write_if_changed(os.path.join(args.out, "register_masks.hex"), "".join(f"{mask:0{digits}x}\n" for mask in masks))
    with open(os.path.join(args.out, "plan.json"), "w") as stream:
        json.dump({"lane": args.lane, "top": args.top, "width": width, "elements": ordered, "chains": chains,
                   "held": held, "unheld": unheld, "probes": probes, "rtl_probes": rtl_probe_list}, stream)

    flops = sum(len(chain["flops"]) for chain in chains)
    behind = sum(1 for probe in probes if probe["gate"])
    print(f"capture-plan: {CHAINS} chains, {flops} scan flops, {flops - len(held) - copies} paired with "
          f"{len(ordered)} RTL registers ({followed} through the wire that names the flop), {copies} copies, "
          f"{len(held)} held; {len(probes)} clock probes, {behind} of them behind {len(gates)} functional gates; "
          f"{len(macros)} macros a lane")
    for name, reason in held:
        print(f"capture-plan: held {name} ({reason})")
    print(f"capture-plan: {sum(unheld.values())} RTL register bits without a scan flop keep their state from the reset:")
    for name, bits in sorted(unheld.items()):
        print(f"capture-plan:   {name} {bits}")
    return 0


# Load pattern

def pattern(args):
    with open(args.plan) as stream:
        layout = json.load(stream)
    generator = random.Random(args.seed)
    chains = layout["chains"]
    shifts = max(len(chain["flops"]) for chain in chains)
    chosen = {}
    wanted = []
    for chain in chains:
        values = []
        for _, _, element, bit, kind in chain["flops"]:
            value = generator.getrandbits(1)
            if kind == PAIRED:
                chosen[element, bit] = value
            values.append(value)
        wanted.append(values)
    for chain, values in zip(chains, wanted):
        for position, (_, _, element, bit, kind) in enumerate(chain["flops"]):
            if kind == COPY:
                values[position] = chosen[element, bit]

    # After the last shift, flop p holds input bit shifts - 1 - p, seen through its parity
    loads = []
    for chain, values in zip(chains, wanted):
        stream_bits = [generator.getrandbits(1) for _ in range(shifts)]
        for position, (_, parity, _, _, _) in enumerate(chain["flops"]):
            stream_bits[shifts - 1 - position] = values[position] ^ parity
        loads.append(stream_bits)

    width = layout["width"]
    digits = (width + 3) // 4
    registers = [0] * len(layout["elements"])
    for (element, bit), value in chosen.items():
        registers[element] |= value << bit
    inputs = 0
    for _, size in INPUTS:
        inputs = (inputs << size) | generator.getrandbits(size)

    with open(os.path.join(args.out, "load.hex"), "w") as stream:
        for shift in range(shifts):
            stream.write(f"{sum(loads[chain][shift] << chain for chain in range(CHAINS)):09x}\n")
    with open(os.path.join(args.out, "hold.hex"), "w") as stream:
        for shift in range(shifts):
            word = 0
            for chain in chains:
                position = shifts - 1 - shift
                if position < len(chain["flops"]) and chain["flops"][position][4] == HELD:
                    word |= 1 << chain["chain"]
            stream.write(f"{word:09x}\n")
    with open(os.path.join(args.out, "chains.hex"), "w") as stream:
        for chain in chains:
            stream.write(f"{chain['polarity'] << 16 | len(chain['flops']):05x}\n")
    with open(os.path.join(args.out, "inputs.hex"), "w") as stream:
        stream.write(f"{inputs:0{(sum(size for _, size in INPUTS) + 3) // 4}x}\n")
    with open(os.path.join(args.out, "register_values.hex"), "w") as stream:
        stream.write("".join(f"{value:0{digits}x}\n" for value in registers))
    with open(os.path.join(args.out, "pattern.json"), "w") as stream:
        json.dump({"seed": args.seed, "shifts": shifts, "values": ["".join(map(str, values)) for values in wanted]},
                  stream)
    print(f"capture-pattern: seed {args.seed}, {shifts} shifts a group")
    return 0


# Judgement

def read_words(path, count):
    words = []
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            words.append(None if re.search(r"[xXzZ]", line) else int(line, 16))
    if len(words) != count:
        raise CaptureError(f"{path} holds {len(words)} words, not {count}")
    return words


def read_table(path, count):
    rows = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields:
                rows[int(fields[0])] = [int(field) for field in fields[1:]]
    if sorted(rows) != list(range(count)):
        raise CaptureError(f"{path} holds {len(rows)} rows, not {count}")
    return rows


def judge_pulses(layout, shifts, netlist_rows, rtl_rows):
    """Load and unload pulses in each probe's phase, the capture pulses, and the restart at phase 0."""
    errors = []
    rtl_edges = {}
    for index, probe in enumerate(layout["rtl_probes"]):
        count, *edges = rtl_rows[index]
        rtl_edges[probe["gate"] or f"group {probe['group']}"] = edges[:count]
    for group in range(GROUPS):
        if rtl_edges[f"group {group}"] != [2, 3]:
            errors.append(f"RTL group clock {group} pulsed at edges {rtl_edges[f'group {group}']} after the one "
                          f"that saw scan_en low, not at 2 and 3")
    summary = {group: {"probes": 0, "load": set(), "capture": set(), "first": set(), "unload": set(), "gated": 0}
               for group in range(GROUPS)}
    for index, probe in enumerate(layout["probes"]):
        load, load_phase, unload, unload_phase, first, count, *edges = netlist_rows[index]
        edges = edges[:count]
        group = probe["group"]
        where = f"probe {index} ({probe['where']}, group {group})"
        expected = rtl_edges[probe["gate"]] if probe["gate"] else [2, 3]
        if load != shifts or load_phase:
            errors.append(f"{where}: {load} load pulses, {load_phase} of them outside its phase, not {shifts}")
        if unload != shifts or unload_phase:
            errors.append(f"{where}: {unload} unload pulses, {unload_phase} of them outside its phase, not {shifts}")
        if edges != expected:
            errors.append(f"{where}: capture pulses at edges {edges} after the one that saw scan_en low, not {expected}"
                          + (f" as the RTL's {probe['gate']}" if probe["gate"] else ""))
        if first != 2 + group:
            errors.append(f"{where}: first unload pulse {first} edges after the one that saw scan_en high, "
                          f"not {2 + group}")
        entry = summary[group]
        entry["probes"] += 1
        entry["gated"] += 1 if probe["gate"] else 0
        entry["load"].add(load)
        entry["unload"].add(unload)
        entry["first"].add(first)
        if not probe["gate"]:
            entry["capture"].add(len(edges))
    for group, entry in summary.items():
        print(f"scan-capture: group {group}, {entry['probes']} clock probes ({entry['gated']} behind functional gates): "
              f"load pulses {sorted(entry['load'])}, capture pulses {sorted(entry['capture'])}, "
              f"first unload pulse at edge {sorted(entry['first'])}, unload pulses {sorted(entry['unload'])}")
    gated = [f"{gate} {edges}" for gate, edges in sorted(rtl_edges.items()) if not gate.startswith("group")]
    print(f"scan-capture: functional gates, capture edges in the RTL: {', '.join(gated)}")
    return errors


def compare(args):
    with open(args.plan) as stream:
        layout = json.load(stream)
    with open(args.pattern) as stream:
        pattern_data = json.load(stream)
    wanted = pattern_data["values"]
    shifts = pattern_data["shifts"]
    elements = layout["elements"]
    loaded = read_words(args.loaded, len(elements))
    captured = read_words(args.captured, len(elements))
    unloaded = {}
    with open(args.unload) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3:
                unloaded[int(fields[0])] = fields[2]

    pulse_errors = judge_pulses(layout, shifts, read_table(args.pulses, len(layout["probes"])),
                                read_table(args.rtl_pulses, len(layout["rtl_probes"])))
    for error in pulse_errors[:20]:
        print(f"scan-capture: {error}")
    probes = len(layout["probes"])
    if pulse_errors:
        print(f"FAIL scan-capture-pulses {len(pulse_errors)} errors on {probes} clock probes")
    else:
        print(f"PASS scan-capture-pulses {probes} clock probes in {GROUPS} groups, {shifts} load and unload pulses "
              f"each in its phase, 2 capture pulses at edges 2 and 3 after scan_en falls, unload from group 0")

    def rtl_value(words, element, bit):
        word = words[element]
        return None if word is None else (word >> bit) & 1

    deposit_errors = []
    mismatches = []
    compared = [0] * GROUPS
    changed = 0
    for chain in layout["chains"]:
        flops = chain["flops"]
        length = len(flops)
        observed = unloaded.get(chain["chain"])
        if observed is None or len(observed) != length:
            raise CaptureError(f"no unload of {length} bits for chain {chain['chain']} in {args.unload}")
        for position, (name, parity, element, bit, kind) in enumerate(flops):
            if kind == HELD:
                continue
            value = int(wanted[chain["chain"]][position])
            if rtl_value(loaded, element, bit) != value:
                deposit_errors.append(name)
            # Unload bit j shows flop length - 1 - j, through the inversions
            # from its D-sense value to scan_out
            text = observed[length - 1 - position]
            netlist_value = int(text) ^ parity ^ chain["polarity"] if text in "01" else None
            rtl = rtl_value(captured, element, bit)
            compared[chain["group"]] += 1
            changed += 1 if rtl is not None and rtl != value else 0
            if netlist_value is None or netlist_value != rtl:
                mismatches.append((chain["chain"], position, name, text if netlist_value is None else netlist_value,
                                   rtl, value))

    held = layout["held"]
    print(f"scan-capture: compared bits by group {compared}, {changed} of them changed by the capture, "
          f"{len(held)} held flops not compared")
    for name in deposit_errors[:10]:
        print(f"scan-capture: the RTL register of {name} did not take its load value")
    for chain, position, name, netlist_value, rtl, value in mismatches[:40]:
        print(f"scan-capture: chain {chain} flop {position} {name}: loaded {value}, netlist captured "
              f"{netlist_value}, RTL {rtl}")
    total = sum(compared)
    wrong = [0] * GROUPS
    for chain, *_ in mismatches:
        wrong[layout["chains"][chain]["group"]] += 1
    if deposit_errors:
        print(f"FAIL scan-capture {len(deposit_errors)} RTL registers did not take their load values")
        return 1
    if mismatches or total == 0 or changed == 0:
        print(f"FAIL scan-capture {len(mismatches)} mismatches in {total} compared bits (by group {wrong}, "
              f"{changed} changed by the capture), seed {args.seed}")
        return 1
    print(f"PASS scan-capture {total} bits unloaded after two capture pulses match the RTL, {changed} of them "
          f"changed by the capture, {len(held)} held, seed {args.seed}")
    return 1 if pulse_errors else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan", help="chains, RTL registers and clock probes")
    plan_parser.add_argument("--lane", required=True, help="lane netlist")
    plan_parser.add_argument("--top", required=True, help="top netlist, lanes as black boxes")
    plan_parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    plan_parser.add_argument("--macros", required=True, help="folder of the macro models")
    plan_parser.add_argument("--rtl-tree", required=True, help="Verilator JSON tree of the RTL")
    plan_parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources")
    plan_parser.add_argument("--out", required=True)
    pattern_parser = commands.add_parser("pattern", help="seeded load values")
    pattern_parser.add_argument("--plan", required=True)
    pattern_parser.add_argument("--seed", type=int, default=1)
    pattern_parser.add_argument("--out", required=True)
    compare_parser = commands.add_parser("compare", help="clock pulses, and the unloaded response against the RTL")
    compare_parser.add_argument("--plan", required=True)
    compare_parser.add_argument("--pattern", required=True)
    compare_parser.add_argument("--seed", type=int, default=1)
    compare_parser.add_argument("--unload", required=True)
    compare_parser.add_argument("--pulses", required=True)
    compare_parser.add_argument("--rtl-pulses", required=True)
    compare_parser.add_argument("--loaded", required=True)
    compare_parser.add_argument("--captured", required=True)
    args = parser.parse_args()

    try:
        return {"plan": plan, "pattern": pattern, "compare": compare}[args.command](args)
    except (CaptureError, scan_map.ChainError, netlist.ParseError, OSError, KeyError, ValueError) as error:
        print(f"FAIL scan-capture {args.command}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
