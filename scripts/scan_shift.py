#!/usr/bin/env python3
"""Scan shift simulation of a level: traces its chains, writes the testbench and judges the run."""

import argparse
import glob
import json
import os
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent

# Chains of each level as the plan numbers them
LEVELS = {
    "rtu_slice": {"chains": 11, "slices": 0},
    "paterna_rtu": {"chains": 8, "slices": 4},
}
SLICE_MASTER = "rtu_slice"
CLOCK_PERIOD = 5000
MACRO_ENABLES = {
    "fakeram": ["ce_in"],
    "fakeregfile": ["wen_in", "ren_in"],
}
# Inputs that the shift mode holds, each with the value that the testbench drives
HELD_INPUTS = {"scan_en": "1'b1", "rst_n": "1'b1", "ring_rst_n": "1'b1"}
CLOCKS = ["clk", "ring_clk"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[RL]$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[RL]$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[RL]$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_[RL]$")
STITCH_LINE = re.compile(r"scan_stitch: chain (\d+) on (\S+), (\d+) flops")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
EXPRESSION_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[\[\]{}:,]")


class NetlistError(Exception):
    pass


# Netlist reading

def net_name(token):
    """A scalar's key: escaped names stay escaped unless they are plain identifiers."""
    if token.startswith("\\"):
        bare = token[1:]
        return bare if SIMPLE_NAME.match(bare) else token
    return token


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    if any(c in "xz?" for c in digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Bits of a whole declared signal, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expand(self, text):
        """Bit nets of a connection expression, most significant first."""
        tokens = EXPRESSION_TOKEN.findall(text)
        bits, position = [], 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in "{},":
                continue
            if "'" in token:
                bits.extend(constant_bits(token))
                continue
            if token.isdigit():
                raise NetlistError(f"{self.name}: unsized number {token} in '{text.strip()}'")
            name = net_name(token)
            if position < len(tokens) and tokens[position] == "[":
                high = int(tokens[position + 1])
                if tokens[position + 2] == ":":
                    low = int(tokens[position + 3])
                    position += 5
                else:
                    low = high
                    position += 3
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.extend(self.bits(name))
        return bits


def read_netlist(path):
    """Modules of a structural netlist: ports, ranges, assigns and instances with pin bits."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules, module = {}, None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            modules[module.name] = module
            module = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        head = statement.split(None, 1)
        keyword = head[0]
        if keyword == "module":
            found = re.match(r"module\s+(\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise NetlistError(f"{path}: cannot read '{statement[:60]}'")
            module = Module(net_name(found.group(1)))
            module.ports = [net_name(port.strip()) for port in found.group(2).split(",") if port.strip()]
            continue
        if module is None:
            continue
        if keyword in ("input", "output", "inout", "wire"):
            found = re.match(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            for name in found.group(4).split(","):
                name = net_name(name.strip())
                if found.group(2) is not None:
                    module.ranges[name] = (int(found.group(2)), int(found.group(3)))
                if keyword != "wire":
                    module.directions[name] = keyword
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.assigns.append((left, right))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise NetlistError(f"{path}: cannot read '{statement[:60]}'")
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3)):
            connections[pin] = expression
        module.instances[net_name(found.group(2))] = (found.group(1), connections)
    if module is not None:
        raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules


def model_outputs(paths):
    """Output pins of every module in model files, whatever their port style."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", Path(path).read_text())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b(.*?)(?=[;)]|\binput\b|\boutput\b|\binout\b)", body, re.S):
                declaration = re.sub(r"\b(logic|wire|reg|signed)\b|\[[^\]]*\]", " ", declaration)
                pins.update(word for word in re.split(r"[\s,]+", declaration) if word)
            outputs[name] = pins
    return outputs


# Kit and model files

def kit_cell_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(glob.glob(str(folder / "asap7sc7p5t_*_RVT_TT_*.v")))
    empty = folder / "empty.v"
    if not files or not empty.exists():
        raise NetlistError(f"no ASAP7 cell models in {folder}")
    return [Path(name) for name in files], empty


def lvt_models(masters, kit_files, out):
    """The kit has RVT models only, so LVT cells get renamed copies of them in the run folder."""
    wanted = {master[:-1] + "R": master for master in masters if master.endswith("_ASAP7_75t_L")}
    blocks = []
    for path in kit_files:
        text = path.read_text()
        for found in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", text, re.S | re.M):
            if found.group(1) in wanted:
                blocks.append(re.sub(r"^module\s+\w+", f"module {wanted[found.group(1)]}", found.group(0)))
                del wanted[found.group(1)]
    if wanted:
        raise NetlistError(f"no kit model for {', '.join(sorted(wanted.values()))}")
    out.write_text("// Generated by scripts/scan_shift.py: LVT copies of the kit's RVT cell models\n"
                   "`timescale 1ns/10ps\n" + "\n\n".join(blocks) + "\n")


# Chain tracing

class Level:
    """Connectivity of one module, with bit nets, drivers and the pins to trace from."""

    def __init__(self, module, outputs):
        self.module = module
        self.masters = {}
        self.pins = {}
        self.driver = {}
        for name in module.ports:
            if module.directions.get(name) == "input":
                for bit in module.bits(name):
                    self.driver[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(module.expand(left), module.expand(right)):
                self.driver[target] = ("assign", source)
        for instance, (master, connections) in module.instances.items():
            if not connections:
                continue
            self.masters[instance] = master
            base = master[:-1] + "R" if master.endswith("_ASAP7_75t_L") else master
            if base not in outputs:
                raise NetlistError(f"no model for {master} (instance {instance})")
            pins = {}
            for pin, expression in connections.items():
                bits = module.expand(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            self.pins[instance] = pins
            for pin, net in pins.items():
                if pin.split("[")[0] in outputs[base] and not net.startswith("1'b"):
                    self.driver[net] = (instance, pin)

    def walk(self, net):
        """Source of a net behind buffers and inverters: (kind, what, inversions)."""
        inversions = 0
        for _ in range(1000):
            if net is None:
                return ("open", None, inversions)
            if net.startswith("1'b"):
                return ("constant", net, inversions)
            source = self.driver.get(net)
            if source is None:
                return ("open", net, inversions)
            owner, pin = source
            if owner == "port":
                return ("port", pin, inversions)
            if owner == "assign":
                net = pin
                continue
            master = self.masters[owner]
            if BUFFER.match(master):
                net = self.pins[owner].get("A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pins[owner].get("A")
            elif SCAN_FLOP.match(master) and pin == "QN":
                return ("flop", owner, inversions)
            elif master == SLICE_MASTER and pin.startswith("scan_out["):
                return ("slice", (owner, int(pin[9:-1])), inversions)
            else:
                return ("cell", f"{owner}/{pin} ({master})", inversions)
        return ("loop", net, inversions)

    def clock(self, instance, pin):
        """Clock port of a pin, behind buffers, inverters and clock gates."""
        net = self.pins[instance].get(pin)
        for _ in range(1000):
            if net is None:
                return None
            source = self.driver.get(net)
            if source is None:
                return None
            owner, output = source
            if owner == "port":
                return output
            if owner == "assign":
                net = output
                continue
            master = self.masters[owner]
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pins[owner].get("A")
            elif CLOCK_GATE.match(master):
                net = self.pins[owner].get("CLK")
            else:
                return f"{owner}/{output}"
        return None


def port_number(name, port):
    found = re.match(rf"^{port}\[(\d+)\]$", name or "")
    return int(found.group(1)) if found else None


def trace(level, slice_chains=None):
    """Chains of a level from its scan inputs: {chain: {clock, length, inverted, members}} and the faults found."""
    faults = []
    flops = [name for name, master in level.masters.items() if SCAN_FLOP.match(master)]
    slices = sorted(name for name, master in level.masters.items() if master == SLICE_MASTER)

    # Source of every scan input of the level
    successor = {}

    def link(source, target, inversions):
        kind, what, _ = source
        if kind in ("port", "flop", "slice"):
            key = (kind, what)
            if key in successor:
                faults.append(f"{describe(key)} drives both {describe(successor[key][0])} and {describe(target)}")
            successor[key] = (target, inversions)
        else:
            faults.append(f"{describe(target)} is driven by {kind} {what}")

    for flop in flops:
        source = level.walk(level.pins[flop].get("SI"))
        link(source, ("flop", flop), source[2])
    for name in slices:
        for chain in range(len(slice_chains or {})):
            source = level.walk(level.pins[name].get(f"scan_in[{chain}]"))
            link(source, ("slice", (name, chain)), source[2])
    for name in level.module.ports:
        if name == "scan_out":
            for bit in level.module.bits(name):
                source = level.walk(bit)
                link(source, ("port", bit), source[2])

    # Chains in order from each scan input
    chains, on_chain = {}, set()
    for bit in level.module.bits("scan_in"):
        number = port_number(bit, "scan_in")
        key, members, length, inversions, clocks = ("port", bit), [], 0, 0, set()
        while True:
            if key not in successor:
                faults.append(f"chain {number} ends open after {length} flops")
                break
            key, step = successor[key]
            inversions += step
            kind, what = key
            if kind == "port":
                if port_number(what, "scan_out") != number:
                    faults.append(f"chain {number} ends at {what}")
                break
            if key in on_chain:
                faults.append(f"chain {number} runs into a loop at {describe(key)}")
                break
            on_chain.add(key)
            if kind == "flop":
                members.append(what)
                length += 1
                inversions += 1
                clocks.add(level.clock(what, "CLK"))
            else:
                inner = slice_chains[what[1]]
                members.append(f"{what[0]}:{what[1]}")
                length += inner["length"]
                inversions += inner["inverted"]
                clocks.add(level.clock(what[0], inner["clock"]))
        if len(clocks) > 1:
            faults.append(f"chain {number} mixes the clocks {', '.join(sorted(map(str, clocks)))}")
        chains[number] = {"clock": sorted(map(str, clocks))[0] if clocks else None, "length": length,
                          "inverted": inversions % 2, "members": members}
    lost = [flop for flop in flops if ("flop", flop) not in on_chain]
    if lost:
        faults.append(f"{len(lost)} scan flop{'s' if len(lost) > 1 else ''} on no chain, such as {lost[0]}")
    return chains, faults


def describe(key):
    kind, what = key
    if kind == "slice":
        return f"{what[0]} scan_in[{what[1]}]"
    return what


def read_record(path):
    """Chains as the stitcher logged them: {chain: {clock, length}}."""
    if not Path(path).is_file():
        raise NetlistError(f"no stitch record at {path}")
    record = {}
    for found in STITCH_LINE.finditer(Path(path).read_text()):
        record[int(found.group(1))] = {"clock": found.group(2), "length": int(found.group(3))}
    if not record:
        raise NetlistError(f"{path} records no stitched chain")
    return record


def expected_chains(level, record, slice_record):
    """Chains that the stitcher's records give, with the slices' chains carried to the top's numbers."""
    expected = {number: dict(chain, inverted=chain["length"] % 2) for number, chain in record.items()}
    slices = LEVELS[level]["slices"]
    if slices:
        inner = len(slice_record)
        for index in range(slices):
            for chain, data in slice_record.items():
                expected[index * inner + chain] = dict(data, inverted=data["length"] % 2)
    return expected


def slice_numbering(traced, inner):
    """Faults where a top chain does not run through chain 'number % inner' of slice 'number // inner'."""
    faults = []
    for number, chain in sorted(traced.items()):
        through = [member.rsplit(":", 1) for member in chain["members"] if ":" in member]
        if not through:
            continue
        found = [(int(re.findall(r"\d+", name)[0]), int(index)) for name, index in through]
        if found != [(number // inner, number % inner)]:
            faults.append(f"chain {number} runs through {', '.join(':'.join(pair) for pair in through)}")
    return faults


def compare(expected, traced):
    faults = []
    for number in sorted(set(expected) | set(traced)):
        want, got = expected.get(number), traced.get(number)
        if want is None or got is None:
            faults.append(f"chain {number} {'not in the record' if want is None else 'not in the netlist'}")
            continue
        for field in ("clock", "length", "inverted"):
            if want[field] != got[field]:
                faults.append(f"chain {number} {field} {got[field]} in the netlist, {want[field]} in the record")
    return faults


# Testbench

def escaped(name):
    """A hierarchical path step."""
    return name if SIMPLE_NAME.match(name) else ("\\" + name.lstrip("\\") + " ")


def write_bench(path, module, chains, macros, bits, seed):
    lines = ["// Generated by scripts/scan_shift.py: scan shift testbench of " + module.name,
             "`timescale 1ps/1ps",
             "module scan_shift_tb;",
             ""]
    ports = {name: module.directions.get(name) for name in module.ports}
    clocks = [clock for clock in CLOCKS if clock in ports]

    # Clocks
    # ring_clk runs a quarter period behind clk, so a chain that crossed from clk to ring_clk would lose a bit.
    for clock in clocks:
        lines.append(f"  logic {clock} = 1'b0;")
    for index, clock in enumerate(clocks):
        lines += [
            "  initial begin",
            f"    #{CLOCK_PERIOD // 2 + index * CLOCK_PERIOD // 4};",
            "    forever begin",
            f"      {clock} = ~{clock};",
            f"      #{CLOCK_PERIOD // 2};",
            "    end",
            "  end",
        ]
    lines.append("")

    width = len(module.bits("scan_in"))
    lines.append(f"  logic [{width - 1}:0] scan_in;")
    lines.append(f"  wire [{width - 1}:0] scan_out;")
    lines.append(f"  logic [{len(chains) - 1}:0] done;")
    lines.append(f"  int mismatches [{len(chains)}];")
    lines.append("  int enable_faults = 0;")
    lines.append("")

    # Design in shift mode
    # Inputs that the shift mode leaves free are driven unknown, so that nothing on a chain can depend on them.
    connections = []
    for name, direction in ports.items():
        size = len(module.bits(name))
        if name in clocks or name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name in HELD_INPUTS:
            value = HELD_INPUTS[name]
        else:
            value = "1'bx" if size == 1 else f"{{{size}{{1'bx}}}}"
        connections.append(f"    .{name}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")

    # Chains
    for position, (number, chain) in enumerate(sorted(chains.items())):
        lines.append(f"  scan_chain_check #(.CHAIN({number}), .LENGTH({chain['length']}), "
                     f".INVERTED(1'b{chain['inverted']}), .BITS({bits}), .SEED({seed})) chain_{number} "
                     f"(.clock({chain['clock']}), .scan_in(scan_in[{number}]), .scan_out(scan_out[{number}]), "
                     f".done(done[{position}]), .mismatches(mismatches[{position}]));")
    lines.append("")

    # Macro enables
    lines.append("  always @(negedge clk) begin")
    for path_steps, pin in macros:
        signal = "dut." + ".".join(escaped(step) for step in path_steps) + "." + pin
        shown = ".".join(step.lstrip("\\") for step in path_steps) + "." + pin
        lines.append(f"    if ({signal} !== 1'b0) begin")
        lines.append(f"      if (enable_faults < 3) $display(\"SCAN enable {shown} is %b at %0t\", "
                     f"{signal}, $time);")
        lines.append("      enable_faults++;")
        lines.append("    end")
    lines.append("  end")
    lines.append("")

    # Result
    longest = max(chain["length"] for chain in chains.values())
    limit = (bits + longest + 10) * CLOCK_PERIOD * 2
    lines += [
        "  initial begin",
        "    int total;",
        "    wait (&done);",
        "    total = 0;",
        "    foreach (mismatches[index]) total += mismatches[index];",
        "    if (total != 0 || enable_faults != 0) begin",
        "      $display(\"SCAN result FAIL %0d mismatches, %0d enable faults\", total, enable_faults);",
        "      $error(\"scan shift failed\");",
        "    end else begin",
        "      $display(\"SCAN result PASS\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #{limit};",
        "    $display(\"SCAN result FAIL watchdog\");",
        "    $error(\"scan shift did not finish\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def macro_enables(level, modules, prefix=()):
    """Hierarchical paths of every macro enable pin, slices included."""
    found = []
    for name, master in level.masters.items():
        for family, pins in MACRO_ENABLES.items():
            if master.startswith(family):
                found.extend(((*prefix, name), pin) for pin in pins)
    for name, master in sorted(level.masters.items()):
        if master == SLICE_MASTER and SLICE_MASTER in modules:
            inner = modules[SLICE_MASTER]
            found.extend(macro_enables(inner, modules, (*prefix, name)))
    return sorted(found)


# Commands

def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("prepare.json", "sim.log", "sim.status", "time.txt"):
        (out / stale).unlink(missing_ok=True)
    netlists = [Path(args.netlist)] + ([Path(args.slice_netlist)] if args.slice_netlist else [])
    for netlist in netlists:
        if not netlist.is_file():
            raise NetlistError(f"no netlist at {netlist}")
    kit_files, empty = kit_cell_files()
    models = sorted((REPOSITORY / "tb" / "models").glob("*.sv"))
    outputs = model_outputs(kit_files + [empty] + models)

    # Slice chains first, for the top's chains that run through the slices
    modules = {}
    slice_chains, slice_faults, slice_level = None, [], None
    if LEVELS[args.level]["slices"]:
        if not args.slice_netlist:
            raise NetlistError("the top needs the slice netlist")
        slice_module = read_netlist(args.slice_netlist)[SLICE_MASTER]
        slice_level = Level(slice_module, outputs)
        slice_chains, slice_faults = trace(slice_level)
        outputs[SLICE_MASTER] = {name for name, direction in slice_module.directions.items() if direction == "output"}
        modules[SLICE_MASTER] = slice_level
    top = [module for name, module in read_netlist(args.netlist).items() if name == args.level]
    if not top:
        raise NetlistError(f"{args.netlist} has no module {args.level}")
    level = Level(top[0], outputs)
    traced, faults = trace(level, slice_chains)
    if slice_chains:
        faults += slice_numbering(traced, len(slice_chains))
    faults = [f"slice: {fault}" for fault in slice_faults] + faults
    need = LEVELS[args.level]["chains"] + LEVELS[args.level]["slices"] * LEVELS["rtu_slice"]["chains"]
    if len(traced) != need:
        faults.append(f"{len(traced)} scan inputs, the plan has {need} chains")

    # Expected chains from the stitcher's records, compared with the trace
    # An empty record name leaves the chains as traced.
    record = read_record(args.record) if args.record else {}
    slice_record = read_record(args.slice_record) if args.slice_record else {}
    if record and (slice_record or not LEVELS[args.level]["slices"]):
        expected = expected_chains(args.level, record, slice_record)
        source = "record"
        faults += compare(expected, traced)
    else:
        expected = {number: {key: chain[key] for key in ("clock", "length", "inverted")}
                    for number, chain in traced.items()}
        source = "trace"
    for number, chain in expected.items():
        if chain["clock"] not in CLOCKS:
            faults.append(f"chain {number} is on {chain['clock']}, not a clock port")
    if not expected:
        raise NetlistError("no scan chains found")

    # Run folder: cell copies, testbench and file list
    longest = max(chain["length"] for chain in expected.values())
    bits = 2 * longest + 64
    masters = {master for master, _ in top[0].instances.values()}
    if slice_level:
        masters |= {master for master, _ in slice_level.module.instances.values()}
    lvt = out / "cells_lvt.v"
    lvt_models(masters, kit_files + [empty], lvt)
    used_models = [model for model in models if model.stem in masters]
    enables = macro_enables(level, modules)
    write_bench(out / "bench.sv", top[0], {number: expected[number] for number in sorted(expected)},
                enables, bits, args.seed)
    # The simulator runs inside the run folder, so every path is absolute.
    files = [str(path) for path in kit_files] + [str(empty), str(lvt.resolve())] + [str(path) for path in used_models]
    files.append(str(REPOSITORY / "tb" / "scan" / "scan_chain_check.sv"))
    files += [str(Path(args.slice_netlist).resolve())] if args.slice_netlist else []
    files += [str(Path(args.netlist).resolve()), str((out / "bench.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    summary = {"level": args.level, "netlist": str(args.netlist), "source": source, "bits": bits,
               "enables": len(enables),
               "faults": faults, "expected": {str(k): v for k, v in expected.items()},
               "traced": {str(k): {key: v[key] for key in ("clock", "length", "inverted")} for k, v in traced.items()}}
    (out / "prepare.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "chains.txt").write_text("".join(
        f"{number} {chain['clock']} {chain['length']} {'inverting' if chain['inverted'] else 'non-inverting'} "
        f"{' '.join(chain['members'])}\n" for number, chain in sorted(traced.items())))
    print(f"scan_shift: {args.level} traced {len(traced)} chains, expected from the {source}, {len(faults)} faults")
    for fault in faults[:10]:
        print(f"scan_shift: {fault}")


def lengths_text(chains):
    """Chain lengths by clock, with polarity: 'clk 11 (756 x5 non-inverting, 757 x6 inverting)'."""
    parts = []
    for clock in CLOCKS:
        own = [chain for chain in chains.values() if chain["clock"] == clock]
        if not own:
            continue
        groups = {}
        for chain in own:
            key = (chain["length"], chain["inverted"])
            groups[key] = groups.get(key, 0) + 1
        shapes = ", ".join(f"{length} x{count} {'inverting' if inverted else 'non-inverting'}"
                           for (length, inverted), count in sorted(groups.items()))
        parts.append(f"{clock} {len(own)} ({shapes})")
    return "; ".join(parts)


def report(args):
    out = Path(args.out)
    problems = []
    summary = None
    if (out / "prepare.json").is_file():
        summary = json.loads((out / "prepare.json").read_text())
        problems += summary["faults"]
    else:
        problems.append("no testbench was prepared")
    status_file, log_file = out / "sim.status", out / "sim.log"
    status = status_file.read_text().strip() if status_file.is_file() else None
    log = log_file.read_text(errors="replace") if log_file.is_file() else ""
    results = re.findall(r"^SCAN result (.*)$", log, re.M)
    chain_lines = re.findall(r"^SCAN chain (\d+) length (\d+) ([\w-]+): (\d+) bits, (\d+) mismatches$", log, re.M)
    if status is None:
        problems.append("the simulation did not run")
    elif status == "124":
        problems.append("the simulation timed out")
    elif status != "0":
        problems.append(f"the simulation exited {status}")
    if results != ["PASS"]:
        problems.append(f"simulation result {results[-1] if results else 'missing'}")
    for number, length, _, checked, mismatches in chain_lines:
        if int(mismatches):
            problems.append(f"chain {number} gave {mismatches} of {checked} bits wrong after {length} cycles")
    for line in re.findall(r"^SCAN (mismatch|enable) (.*)$", log, re.M)[:3]:
        problems.append(" ".join(line))
    if summary and len(chain_lines) != len(summary["expected"]) and status == "0":
        problems.append(f"{len(chain_lines)} chains reported of {len(summary['expected'])}")
    cost = ""
    if (out / "time.txt").is_file():
        timing = (out / "time.txt").read_text()
        wall = re.search(r"Elapsed \(wall clock\) time.*: (\S+)", timing)
        memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", timing)
        if wall and memory:
            cost = f", {wall.group(1)} and {int(memory.group(1)) / 1048576:.1f} GB"
    level = summary["level"] if summary else args.level
    if summary:
        chains = {int(k): v for k, v in summary["expected"].items()}
        shape = (f"{len(chains)} chains, {lengths_text(chains)}, lengths from the {summary['source']}, "
                 f"{summary['bits']} bits a chain, {summary['enables']} macro enables watched")
    else:
        shape = "no chains"
    verdict = "FAIL" if problems else "PASS"
    print(f"scan shift {level}: {verdict}, {shape}{cost}")
    for problem in problems[:12]:
        print(f"  {problem}")
    return 1 if problems else 0


def make_case(args):
    """A copy of a netlist with one chain broken: 'cut' ties a flop's scan input low, 'swap' crosses the scan
    inputs of two neighboring flops so that one of them loops on itself."""
    chains = {}
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        chains[int(fields[0])] = fields[4:]
    flops = chains[args.chain]
    if args.position + 1 >= len(flops):
        raise NetlistError(f"chain {args.chain} has only {len(flops)} flops")
    text = Path(args.netlist).read_text()

    def scan_input(name):
        written = name if SIMPLE_NAME.match(name) else name + " "
        instance = re.search(r"\s" + re.escape(written) + r"\s*\(", text)
        if not instance:
            raise NetlistError(f"{name} is not in {args.netlist}")
        return re.compile(r"\.SI\(([^()]*)\)").search(text, instance.end())

    first = scan_input(flops[args.position])
    if args.kind == "cut":
        edits = [(first, "1'b0")]
    else:
        second = scan_input(flops[args.position + 1])
        edits = [(first, second.group(1)), (second, first.group(1))]
    for found, net in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:found.start(1)] + net + text[found.end(1):]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(f"// Generated by scripts/scan_shift.py: {args.kind} case of chain {args.chain}\n" + text)
    print(f"scan_shift: {args.kind} case at {flops[args.position]} of chain {args.chain} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the testbench")
    step.add_argument("level", choices=sorted(LEVELS))
    step.add_argument("--netlist", required=True)
    step.add_argument("--record", help="log of the stage that stitched the chains")
    step.add_argument("--slice-netlist")
    step.add_argument("--slice-record")
    step.add_argument("--out", required=True)
    step.add_argument("--seed", type=int, default=1)
    step = commands.add_parser("report", help="judge a run")
    step.add_argument("level", choices=sorted(LEVELS))
    step.add_argument("--out", required=True)
    step = commands.add_parser("case", help="write a broken copy of a netlist")
    step.add_argument("kind", choices=["cut", "swap"])
    step.add_argument("--netlist", required=True)
    step.add_argument("--chains", required=True, help="chains.txt of a prepared run of that netlist")
    step.add_argument("--chain", type=int, default=3)
    step.add_argument("--position", type=int, default=400)
    step.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "prepare":
            prepare(args)
        elif args.command == "report":
            sys.exit(report(args))
        else:
            make_case(args)
    except (NetlistError, OSError, KeyError, ValueError) as error:
        if args.command == "prepare":
            print(f"scan shift {args.level}: FAIL, {error}")
        else:
            print(f"scan_shift: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
