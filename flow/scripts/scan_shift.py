#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================

import argparse
import fnmatch
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_2048x64_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
    os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
]
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
GATE_MODEL = os.path.join(ROOT, "tests", "scan", "sg13g2_slgcp_1.sv")
SETTINGS = os.path.join(ROOT, "flow", "settings.tcl")

CHAINS = 8
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
SCAN_CLOCK = "scan_clk"
SEEDS = (1, 2)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)
SIMPLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if not token.startswith(("//", "/*")):
            yield token


# Output pins by cell, from the kit's models
def model_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            pins = set()
            for statement in re.finditer(r"\boutput\b([^;]*);", module.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", statement.group(1))
                pins.update(name for name in re.split(r"[\s,]+", body) if name and name not in ("reg", "wire"))
            outputs[module.group(1)] = pins
    return outputs


# A flat netlist as written by OpenROAD. Nets are kept by bit: a plain or
# escaped name (with its backslash), a port bit "name[3]", or "1'b0"/"1'b1".
class Netlist:
    def __init__(self, path):
        self.name = None
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.aliases = {}
        with open(path) as handle:
            stream = tokens(handle.read())
        for token in stream:
            if token == "module":
                break
        else:
            raise CheckError(f"{path}: no module")
        self.name = next(stream)
        for token in stream:
            if token == ";":
                break
        words = []
        for token in stream:
            if token == "endmodule":
                return
            if token == ";":
                self.statement(words)
                words = []
            else:
                words.append(token)
        raise CheckError(f"{path}: no endmodule")

    def statement(self, words):
        if not words:
            return
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            names = words[1:]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if kind != "wire":
                    self.ports[name] = (kind, width)
                if width is not None:
                    self.buses[name] = width
        elif kind == "assign":
            equal = words.index("=")
            target = self.bits(words[1:equal])
            source = self.bits(words[equal + 1:])
            if len(target) != len(source):
                raise CheckError(f"assign of unequal widths: {' '.join(words)}")
            self.aliases.update(zip(target, source))
        else:
            self.instance(words)

    def instance(self, words):
        master = words[0]
        name = words[1][1:] if words[1].startswith("\\") else words[1]
        if words[2] != "(":
            raise CheckError(f"cannot read instance {name} of {master}")
        pins = {}
        position = 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise CheckError(f"{name}: only named connections are read")
            pin = words[position + 1]
            start = position + 3
            position = start
            depth = 0
            while depth or words[position] != ")":
                depth += {"(": 1, "{": 1, ")": -1, "}": -1}.get(words[position], 0)
                position += 1
            pins[pin] = self.bits(words[start:position])
            position += 1
        self.cells[name] = (master, pins)

    # A connection as bit nets, most significant first
    def bits(self, words):
        if not words:
            return []
        if words[0] == "{":
            result = []
            part = []
            depth = 0
            for word in words[1:-1]:
                depth += {"{": 1, "}": -1}.get(word, 0)
                if word == "," and depth == 0:
                    result.extend(self.bits(part))
                    part = []
                else:
                    part.append(word)
            return result + self.bits(part)
        if re.match(r"\d+'", words[0]):
            size, value = words[0].split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = words[0]
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 1 and name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if len(words) == 1:
            return [name]
        raise CheckError(f"cannot read connection {' '.join(words)}")


def net_text(net):
    if net.startswith("\\"):
        return net + " "
    return net


def cell_text(name):
    return name if SIMPLE.fullmatch(name) else "\\" + name + " "


def cell_kind(master):
    for pattern, kind in (("sg13g2_sdf*", "scan_flop"), ("sg13g2_buf_*", "buffer"), ("sg13g2_dlygate*", "buffer"),
                          ("sg13g2_inv_*", "inverter"), ("sg13g2_*lgcp_*", "clock_gate"), ("sg13g2_mux2_*", "mux"),
                          ("sg13g2_tie*", "tie"), ("sg13g2_df*", "flop"), ("sg13g2_dl[hl]*", "latch")):
        if fnmatch.fnmatch(master, pattern):
            return kind
    return "logic"


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Graph:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports_on = defaultdict(list)
        for name, (master, pins) in netlist.cells.items():
            if master not in outputs:
                raise CheckError(f"no model for cell {master} ({name})")
            for pin, bits in pins.items():
                for net in map(self.net, bits):
                    if pin not in outputs[master]:
                        self.loads[net].append((name, pin))
                    elif net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    else:
                        self.driver[net] = (name, pin)
        for port, (direction, width) in netlist.ports.items():
            for bit in netlist.bits([port]):
                self.ports_on[self.net(bit)].append(bit)
                if direction == "input":
                    self.driver[self.net(bit)] = (None, bit)

    def net(self, name):
        for _ in range(100):
            if name not in self.netlist.aliases:
                return name
            name = self.netlist.aliases[name]
        raise CheckError(f"assign loop at {name}")

    def pin_net(self, cell, pin):
        bits = self.netlist.cells[cell][1].get(pin)
        return self.net(bits[0]) if bits else None

    def master(self, cell):
        return self.netlist.cells[cell][0]

    def port_net(self, port):
        for net, ports in self.ports_on.items():
            if port in ports:
                return net
        raise CheckError(f"no port {port}")

    # Driver seen through buffers and inverters: (cell or None, pin or port, inversions)
    def source(self, net):
        inversions = 0
        for _ in range(1000):
            if net is None or net not in self.driver:
                return None, net, inversions
            cell, pin = self.driver[net]
            if cell is None:
                return None, pin, inversions
            kind = cell_kind(self.master(cell))
            if kind not in ("buffer", "inverter"):
                return cell, pin, inversions
            inversions += kind == "inverter"
            net = self.pin_net(cell, "A")
        raise CheckError(f"buffer loop at {net}")

    def follows_scan_enable(self, cell):
        driver, port, inversions = self.source(self.pin_net(cell, "SCE"))
        return driver is None and port == SCAN_ENABLE and inversions % 2 == 0


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
# Scan inputs and scan outputs behind buffers, from (net, inversions) pairs
def scan_sinks(graph, starts):
    sinks = []
    stack = [start for start in starts if start[0] is not None]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in graph.ports_on.get(net, []):
            if port.startswith("scan_out["):
                sinks.append(("port", port, inversions))
        for cell, pin in graph.loads.get(net, []):
            kind = cell_kind(graph.master(cell))
            if kind == "scan_flop" and pin == "SCD":
                sinks.append(("flop", cell, inversions))
            elif kind == "buffer" and pin == "A":
                stack.append((graph.pin_net(cell, "X"), inversions))
            elif kind == "inverter" and pin == "A":
                stack.append((graph.pin_net(cell, "Y"), inversions + 1))
    return sinks


def trace_chain(graph, index):
    flops = []
    inversions = 0
    starts = [(graph.port_net(f"scan_in[{index}]"), 0)]
    while True:
        sinks = scan_sinks(graph, starts)
        if len(sinks) != 1:
            names = ", ".join(sink[1] for sink in sinks[:4]) or "nothing"
            raise CheckError(f"chain {index} is broken after {flops[-1] if flops else 'its scan_in'}: "
                             f"it feeds {names}")
        kind, name, inverted = sinks[0]
        inversions += inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise CheckError(f"chain {index} ends on {name}")
            return flops, inversions
        if name in flops:
            raise CheckError(f"chain {index} loops at {name}")
        flops.append(name)
        starts = [(graph.pin_net(name, "Q"), 0), (graph.pin_net(name, "Q_N"), 1)]


# ----------------------------------------------------------------------------
# Clock trace
# ----------------------------------------------------------------------------
# The functional root of a clock net is the A0 port of the clock mux above
# it, through buffers, inverters and clock gates
class ClockTrace:
    def __init__(self, graph, roots):
        self.graph = graph
        self.roots = roots
        self.memo = {}
        self.problems = set()

    def root(self, net):
        path = []
        result = None
        while result is None:
            if net in self.memo:
                result = self.memo[net]
                break
            if len(path) > 200:
                raise CheckError(f"clock trace does not end at {net}")
            path.append(net)
            driver = self.graph.driver.get(net)
            if driver is None:
                result = ("undriven", 0)
            elif driver[0] is None:
                result = (f"port {driver[1]}", 0)
            else:
                cell = driver[0]
                kind = cell_kind(self.graph.master(cell))
                if kind == "buffer":
                    net = self.graph.pin_net(cell, "A")
                elif kind == "clock_gate":
                    net = self.graph.pin_net(cell, "CLK")
                elif kind == "inverter":
                    above, inversions = self.root(self.graph.pin_net(cell, "A"))
                    result = (above, inversions + 1)
                elif kind == "mux":
                    result = (self.mux_root(cell), 0)
                else:
                    result = (f"{self.graph.master(cell)} {cell}", 0)
        for step in path:
            self.memo[step] = result
        return result

    def mux_root(self, cell):
        functional = self.graph.source(self.graph.pin_net(cell, "A0"))
        scan = self.graph.source(self.graph.pin_net(cell, "A1"))
        select = self.graph.source(self.graph.pin_net(cell, "S"))
        root = functional[1] if functional[0] is None else f"mux {cell}"
        if scan != (None, SCAN_CLOCK, 0):
            self.problems.add(f"clock mux {cell} selects {scan[1]} in place of {SCAN_CLOCK}")
        if select != (None, TEST_MODE, 0):
            self.problems.add(f"clock mux {cell} is selected by {select[1]} in place of {TEST_MODE}")
        if root not in self.roots:
            self.problems.add(f"clock mux {cell} has functional input {root}")
        return root


# Why a register is a synchronizer's first stage, or None
def first_stage(graph, clocks, cell, patterns):
    if any(fnmatch.fnmatch(cell, pattern) for pattern in patterns):
        return "named as a first stage"
    source, port, _ = graph.source(graph.pin_net(cell, "D"))
    if source is not None and cell_kind(graph.master(source)) == "scan_flop":
        other = clocks.root(graph.pin_net(source, "CLK"))[0]
        if other != clocks.root(graph.pin_net(cell, "CLK"))[0]:
            return f"D comes from {source} on {other}"
    if source is None:
        tied = port is not None and port.startswith("1'b")
    else:
        tied = cell_kind(graph.master(source)) == "tie"
    reset, reset_port, _ = graph.source(graph.pin_net(cell, "RESET_B"))
    if tied and reset is None and graph.netlist.ports.get(reset_port, ("",))[0] == "input":
        return f"D is tied and the reset comes from port {reset_port}"
    return None


# ----------------------------------------------------------------------------
# Settings and stitching report
# ----------------------------------------------------------------------------
def tcl_list(name):
    if not os.path.exists(SETTINGS):
        return None
    with open(SETTINGS) as handle:
        match = re.search(rf"^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)", handle.read(), re.M)
    return match.group(1).strip("{}").split() if match else None


def stitch_report(path):
    chains = {}
    if not os.path.exists(path):
        return chains
    with open(path) as handle:
        for line in handle:
            fields = line.replace("\\[", "[").replace("\\]", "]").split()
            if len(fields) == 5 and fields[0].isdigit():
                chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    return chains


# ----------------------------------------------------------------------------
# Structural checks
# ----------------------------------------------------------------------------
def check_chains(graph, stitched, failures):
    trees = tcl_list("scan_trees")
    patterns = tcl_list("sync_first") or ["*stage1*"]
    clocks = ClockTrace(graph, tcl_list("scan_roots") or ["core_clk", "net_clk", "ref_clk"])
    chains = []
    chained = set()

    for index in range(CHAINS):
        row = {"index": index, "tree": "-", "length": 0, "first": "-", "last": "-"}
        chains.append(row)
        try:
            flops, inversions = trace_chain(graph, index)
        except CheckError as error:
            failures.append(str(error))
            continue
        if not flops:
            failures.append(f"chain {index} holds no register")
            continue
        chained.update(flops)
        row.update(length=len(flops), first=flops[0], last=flops[-1])
        if inversions % 2:
            failures.append(f"chain {index} inverts between scan_in and scan_out")

        # One functional tree per chain
        by_root = defaultdict(list)
        inverted = 0
        for flop in flops:
            root, inversions = clocks.root(graph.pin_net(flop, "CLK"))
            by_root[root].append(flop)
            inverted += inversions % 2
        row["tree"] = "+".join(sorted(by_root))
        if len(by_root) > 1:
            counts = ", ".join(f"{len(members)} on {root} (e.g. {members[0]})" for root, members in by_root.items())
            failures.append(f"chain {index} mixes clock trees: {counts}")
        elif trees and row["tree"] != trees[index]:
            failures.append(f"chain {index} is on {row['tree']}, the settings give {trees[index]}")
        if inverted:
            failures.append(f"chain {index} has {inverted} registers on an inverted clock")

        # Synchronizer first stage at scan_out
        reason = first_stage(graph, clocks, flops[-1], patterns)
        if reason:
            failures.append(f"chain {index} ends on synchronizer first stage {flops[-1]} ({reason})")
    failures.extend(sorted(clocks.problems))

    # Every register scanned, every scan enable on scan_en
    unchained = []
    enables = []
    for cell, (master, pins) in graph.netlist.cells.items():
        kind = cell_kind(master)
        if kind in ("flop", "latch"):
            failures.append(f"register {cell} is a {master}, which has no scan input")
        if kind == "scan_flop" and cell not in chained:
            unchained.append(cell)
        if kind in ("scan_flop", "clock_gate") and not graph.follows_scan_enable(cell):
            enables.append(cell)
    if unchained:
        failures.append(f"{len(unchained)} scan registers in no chain (e.g. {unchained[0]})")
    if enables:
        failures.append(f"{len(enables)} registers or clock gates with SCE not on {SCAN_ENABLE} (e.g. {enables[0]})")

    # Stitching report
    for row in chains if stitched else []:
        expected = stitched.get(row["index"])
        if expected is None:
            failures.append(f"chain {row['index']} is missing from the stitching report")
            continue
        found = (row["tree"], row["length"], row["first"], row["last"])
        for label, want, got in zip(("tree", "length", "first register", "last register"), expected, found):
            if want != got:
                failures.append(f"chain {row['index']} {label} is {got}, the stitching report gives {want}")
    return chains


# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------
# Only cells that can reach a scan_out port in shift are simulated. A scan
# flop or clock gate whose SCE follows scan_en ignores D or GATE while
# scan_en is 1, so those inputs are not followed and are left open.
def open_in_shift(graph, cell, pin):
    kind = cell_kind(graph.master(cell))
    return (kind, pin) in (("scan_flop", "D"), ("clock_gate", "GATE")) and graph.follows_scan_enable(cell)


def shift_cone(graph):
    keep = set()
    stack = [net for net, ports in graph.ports_on.items() if any(p.startswith("scan_out[") for p in ports)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None or driver[0] is None or driver[0] in keep:
            continue
        cell = driver[0]
        keep.add(cell)
        master, pins = graph.netlist.cells[cell]
        for pin, bits in pins.items():
            if pin not in graph.outputs[master] and not open_in_shift(graph, cell, pin):
                stack.extend(map(graph.net, bits))
    return keep


def write_cone(graph, keep, path):
    netlist = graph.netlist
    used = set()
    body = []
    for cell in sorted(keep):
        master, pins = netlist.cells[cell]
        connections = []
        for pin, bits in pins.items():
            if open_in_shift(graph, cell, pin):
                continue
            nets = [graph.net(bit) for bit in bits]
            used.update(net for net in nets if not net.startswith("1'b"))
            text = ", ".join(net_text(net) for net in nets)
            connections.append(f".{pin}({{{text}}})" if len(nets) > 1 else f".{pin}({text})")
        body.append(f"  {master} {cell_text(cell)} ({', '.join(connections)});")

    ports = sorted(netlist.ports)
    lines = [f"module {netlist.name} ({', '.join(ports)});"]
    port_bits = set()
    for port in ports:
        direction, width = netlist.ports[port]
        lines.append(f"  {direction}{f' [{width[0]}:{width[1]}]' if width else ''} {port};")
        port_bits.update(netlist.bits([port]))
    buses = set()
    for net in sorted(used - port_bits):
        bus = re.fullmatch(r"(\w+)\[\d+\]", net)
        if bus and bus.group(1) in netlist.buses:
            buses.add(bus.group(1))
        else:
            lines.append(f"  wire {net_text(net)};")
    for bus in sorted(buses):
        high, low = netlist.buses[bus]
        lines.append(f"  wire [{high}:{low}] {bus};")
    for bit in sorted(port_bits):
        if graph.net(bit) != bit:
            lines.append(f"  assign {bit} = {net_text(graph.net(bit))};")
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} took over {timeout} s (see {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
    if result.returncode:
        raise CheckError(f"{os.path.basename(command[0])} stopped with status {result.returncode} (see {log})")


def simulate(cone, lengths, out, timeout, failures):
    # Cell models from the kit's Liberty. read_liberty leaves out the clock
    # gate, whose model is the bench's own.
    cells = os.path.join(out, "liberty_cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {LIBERTY}; write_verilog -noattr {cells}"],
        os.path.join(out, "liberty_cells.log"), timeout)
    sources = [BENCH, GATE_MODEL, cone, cells] + SRAM_MODELS

    # Build when a source changed
    digest = hashlib.sha256()
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    objects = os.path.join(out, "obj")
    stamp = os.path.join(objects, "sources.sha256")
    binary = os.path.join(objects, "scan_shift")
    built = os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest()
    if not built:
        shutil.rmtree(objects, ignore_errors=True)
        run(["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-DFUNCTIONAL",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-dfg", "--x-assign", "unique", "--x-initial", "unique",
             "--Mdir", objects, "-o", "scan_shift", "--build-jobs", "4", "-CFLAGS", "-O0"] + sources,
            os.path.join(out, "build.log"), timeout)
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())

    # Verilator has no unknown state. Every register and undriven net starts
    # from random values instead, and the shift is run from two such starts.
    results = []
    for seed in SEEDS:
        log = os.path.join(out, f"shift_{seed}.log")
        run([binary, f"+seed={seed}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
            + [f"+length{index}={length}" for index, length in enumerate(lengths)], log, timeout)
        with open(log) as handle:
            lines = [line.rstrip() for line in handle if line.startswith("SCAN")]
        results.append((seed, lines))
        if not lines or not lines[-1].startswith("SCAN PASS") or any("FAIL" in line for line in lines):
            failures.append(f"shift from start {seed} failed (see {log})")
    return results


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def default_netlist():
    flow_out = os.path.join(ROOT, os.environ.get("FLOW_OUT", "build/flow"))
    found = [os.path.join(flow_out, f"{stage}.v") for stage in ("9_final", "8_route", "5_place")]
    found = [path for path in found if os.path.exists(path)]
    if not found:
        raise CheckError(f"no netlist in {flow_out}")
    return max(found, key=os.path.getmtime)


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a netlist")
    parser.add_argument("netlist", nargs="?", help="netlist (default: newest of 9_final, 8_route, 5_place)")
    parser.add_argument("--report", help="stitching report (default: reports/scan_chains.txt beside the netlist)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scan"), help="work folder")
    parser.add_argument("--timeout", type=int, default=600, help="seconds allowed to each tool run")
    args = parser.parse_args()

    start = time.time()
    failures = []
    chains = []
    results = []
    try:
        netlist_path = os.path.abspath(args.netlist or default_netlist())
        if not os.path.exists(netlist_path):
            raise CheckError(f"no netlist {netlist_path}")
        report = args.report or os.path.join(os.path.dirname(netlist_path), "reports", "scan_chains.txt")
        os.makedirs(args.out, exist_ok=True)
        print(f"netlist  {netlist_path}")

        # Trace
        netlist = Netlist(netlist_path)
        graph = Graph(netlist, model_outputs(CELL_MODELS + SRAM_MODELS))
        stitched = stitch_report(report)
        print(f"stitched {report if stitched else 'no report to compare'}")
        chains = check_chains(graph, stitched, failures)

        # Shift
        keep = shift_cone(graph)
        cone = os.path.join(args.out, "shift_cone.v")
        write_cone(graph, keep, cone)
        print(f"cells    {len(netlist.cells)} read, {len(keep)} simulated")

        # A broken chain is still shifted at its stitched length, which shows where its output comes from
        lengths = [row["length"] or stitched.get(row["index"], ("-", 1))[1] for row in chains]
        results = simulate(cone, lengths, args.out, args.timeout, failures)
    except Exception as error:
        failures.append(f"check could not run: {error}")

    # Report
    lines = [f"{'chain':<6} {'tree':<18} {'length':>7}  {'first':<60} last"]
    for row in chains:
        lines.append(f"{row['index']:<6} {row['tree']:<18} {row['length']:>7}  {row['first']:<60} {row['last']}")
    for seed, output in results:
        lines.extend(f"start {seed}  {line}" for line in output)
    lines.extend(f"FAIL  {failure}" for failure in failures)
    lines.append(f"SCAN SHIFT {'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    text = "\n".join(lines)
    print(text)
    try:
        with open(os.path.join(args.out, "scan_shift.txt"), "w") as handle:
            handle.write(text + "\n")
    except OSError:
        pass
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
