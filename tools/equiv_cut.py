#!/usr/bin/env python3
"""Cut a gatesyn reference and a flat netlist at their registers, leaving named registers' next states as outputs."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--register", action="append", required=True, help="register bit, such as u_stack.pop_child[0]")
parser.add_argument("--reference-out", required=True)
parser.add_argument("--netlist-out", required=True)
arguments = parser.parse_args()

targets = set(arguments.register)
GATE = "ICGx1_ASAP7_75t_R"


def port_name(prefix, bit):
    return prefix + "_" + re.sub(r"[^A-Za-z0-9]", "_", bit)


def split_top(text):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(arguments.top), text, re.S)
    if not header:
        sys.exit(f"equiv_cut: module {arguments.top} not found")
    end = text.index("endmodule", header.end())
    return text[:header.start()], header, text[header.end():end], text[end:]


def rebuild(text, inputs, outputs, extra):
    """Drop the top's outputs, add the cut inputs and next-state outputs."""
    before, header, body, after = split_top(text)
    ports = [name.strip() for name in header.group(1).split(",")]
    declared_wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?(\\\S+|\w+)\s*;", body, re.M))
    kept = []
    for name in ports:
        declaration = re.compile(r"^\s*output\s+(\[[^\]]+\]\s*)?%s\s*;" % re.escape(name), re.M)
        found = declaration.search(body)
        if not found:
            kept.append(name)
            continue
        replacement = "" if name in declared_wires else "  wire " + (found.group(1) or "") + name + ";"
        body = body[:found.start()] + replacement + body[found.end():]
    lines = [f"  input {name};" for name in inputs] + [f"  output {name};" for name in outputs]
    header_text = "module %s(%s);\n" % (arguments.top, ", ".join(kept + inputs + outputs))
    return before + header_text + "\n".join(lines) + body + "\n".join(extra) + "\n" + after


# Library flops
# A flop stores the complement of D and drives it on QN, so QN is rebuilt from the cut input by an inverter.
flop = re.compile(r"^\s*((?:SDFH|DFFH|DFFASRHQN)\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def cut_flop(match, inputs, outputs, extra):
    name = re.sub(r"\$_\w+$", "", match.group(2).lstrip("\\"))
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
    cut = port_name("cut", name)
    inputs.append(cut)
    lines = []
    if "QN" in pins:
        lines.append(f"INVx1_ASAP7_75t_R cut_inverter_{len(inputs)} (.A({cut}), .Y({pins['QN']} ));")
    if "Q" in pins:
        lines.append(f"assign {pins['Q']} = {cut} ;")
    if name in targets:
        found_targets.add(name)
        output = port_name("next", name)
        outputs.append(output)
        extra.append(f"  assign {output} = {pins['D']} ;")
    return "\n  " + "\n  ".join(lines)


# Reference
# Every $dff is removed, and its Q is driven by one input for each bit. The reference names its cells _N_, so
# register bits are named after the net on Q, the way synthesis names the netlist's flops.
reference = open(arguments.reference).read()
register_cell = re.compile(r"\\\$dff\s+#\((?:[^()]|\([^()]*\))*\)\s+\S+\s+\(\s*\.CLK\([^)]*\),\s*\.D\((.*?)\),\s*"
                           r"\.Q\((.*?)\)\s*\);", re.S)
width_of = re.compile(r"\.WIDTH\(32'd(\d+)\)")
reference_inputs, reference_outputs, reference_extra = [], [], []
found_targets = set()


def cut_reference(match):
    width = int(width_of.search(match.group(0)).group(1))
    data, state = match.group(1).strip(), match.group(2).strip()
    single = re.match(r"^(\\\S+\s+|[A-Za-z_]\w*)\[(\d+)\]$", state)
    if single:
        base = single.group(1).strip().lstrip("\\") + "[" + single.group(2) + "]"
        bits = [base]
    elif re.match(r"^(\\\S+|[A-Za-z_]\w*)$", state):
        base = state.lstrip("\\")
        bits = [base] if width == 1 else [f"{base}[{index}]" for index in range(width)]
    else:
        sys.exit(f"equiv_cut: register with Q {state} in the reference")
    names = [port_name("cut", bit) for bit in bits]
    reference_inputs.extend(names)
    lines = ["assign %s = {%s};" % (state, ", ".join(reversed(names)))]
    for index, bit in enumerate(bits):
        if bit in targets:
            found_targets.add(bit)
            output = port_name("next", bit)
            reference_outputs.append(output)
            wire = "\\next_word_%s " % re.sub(r"[^A-Za-z0-9]", "_", base)
            if wire not in "".join(reference_extra):
                reference_extra.append(f"  wire [{width - 1}:0] {wire};")
                reference_extra.append(f"  assign {wire} = {data} ;")
            reference_extra.append(f"  assign {output} = {wire}[{index}];")
    return "\n  ".join(lines)


reference = register_cell.sub(cut_reference, reference)

# The reset synchronizers are library flops in the RTL too
reference = flop.sub(lambda match: cut_flop(match, reference_inputs, reference_outputs, reference_extra), reference)

# Clock gates drive only the clock pins that the cut removes. Their enables are not compared here.
reference = re.sub(r"^\s*%s\s+\\\S+\s+\([^;]*\);" % GATE, "", reference, flags=re.M)
missing = targets - found_targets
if missing:
    sys.exit(f"equiv_cut: no register {sorted(missing)} in the reference")

# Netlist
netlist = open(arguments.netlist).read()
netlist_inputs, netlist_outputs, netlist_extra = [], [], []
found_targets = set()
netlist = flop.sub(lambda match: cut_flop(match, netlist_inputs, netlist_outputs, netlist_extra), netlist)
netlist = re.sub(r"^\s*%s\s+\\\S+\s+\([^;]*\);" % GATE, "", netlist, flags=re.M)
missing = targets - found_targets
if missing:
    sys.exit(f"equiv_cut: no register {sorted(missing)} in the netlist")

# Registers that synthesis removed as constant or unread stay as inputs that nothing reads, because the tool
# wants the same ports on both sides
netlist_names, reference_names = set(netlist_inputs), set(reference_inputs)
reference_only = [name for name in reference_inputs if name not in netlist_names]
netlist_only = [name for name in netlist_inputs if name not in reference_names]
open(arguments.reference_out, "w").write(rebuild(reference, reference_inputs + netlist_only, reference_outputs,
                                                 reference_extra))
open(arguments.netlist_out, "w").write(rebuild(netlist, netlist_inputs + reference_only, netlist_outputs,
                                               netlist_extra))
print(f"equiv_cut: {len(reference_inputs)} cut bits in the reference, {len(netlist_inputs)} in the netlist "
      f"({len(reference_only)} and {len(netlist_only)} on one side only), {len(netlist_outputs)} next states compared")
