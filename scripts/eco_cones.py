#!/usr/bin/env python3
# ============================================================================
# eco_cones.py
# Fan-in cones of changed registers for a functional ECO
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile


def fail(message):
    print(f"ERROR: eco_cones: {message}", file=sys.stderr)
    sys.exit(1)


def tcl_list(settings, variable):
    script = f"source {{{settings}}}\nputs [join ${variable} \\n]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{settings}: {result.stderr.strip()}")
    return [line.strip() for line in result.stdout.splitlines() if line.strip()]


def netlist_json(netlist, top, libraries):
    commands = [f"read_liberty -lib {path}" for path in libraries]
    commands += [f"read_verilog {netlist}", f"hierarchy -top {top}"]
    with tempfile.TemporaryDirectory(dir="/tmp") as folder:
        out = os.path.join(folder, "netlist.json")
        commands.append(f"write_json {out}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"yosys: {result.stderr.strip() or result.stdout.strip()}")
        with open(out) as handle:
            return json.load(handle)


# RTL name of a register: synthesis suffix and bit indices dropped
def rtl_name(cell):
    base = cell.split("$", 1)[0]
    return re.sub(r"(\[[0-9]+\])+$", "", base)


# A word in braces, for names with $, [ and . in them
def tcl_word(value):
    text = str(value)
    if re.search(r"[{}\\\s]", text) or text == "":
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_dict(pairs):
    words = []
    for key, value in pairs:
        if isinstance(value, dict):
            value = tcl_dict(value.items())
        elif isinstance(value, list):
            value = "{" + " ".join(tcl_word(item) for item in value) + "}"
        else:
            value = tcl_word(value)
        words.append(f"{key} {value}")
    return "{" + " ".join(words) + "}"


def net_id(bit):
    return f"const_{bit}" if isinstance(bit, str) else f"n{bit}"


# Tcl settings of a patch: registers with their data net, cells with their
# pin nets, and the inputs that the routed database must supply
def cone_lines(header, registers, cells, inputs, labels):
    lines = header + ["", "set eco_cone_registers {"]
    for name, value in sorted(registers.items()):
        lines.append("  " + tcl_dict([("name", name), ("type", value["type"]),
                                       ("rtl", value["rtl"]), ("D", net_id(value["D"]))]))
    lines += ["}", "", "set eco_cone_cells {"]
    for name, value in sorted(cells.items()):
        pins = {pin: net_id(bit) for pin, bit in sorted(value["pins"].items())}
        lines.append("  " + tcl_dict([("name", name), ("type", value["type"]), ("pins", pins),
                                       ("outputs", value["outputs"])]))
    lines += ["}", "", "set eco_cone_inputs {"]
    for key, value in sorted(inputs.items(), key=lambda item: str(item[0])):
        pairs = [("net", key if isinstance(key, str) else net_id(key)),
                 ("label", labels.get(key, str(key)))]
        pairs += list(value.items())
        lines.append("  " + tcl_dict(pairs))
    lines += ["}", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libraries", required=True, help="file with one Liberty path a line")
    parser.add_argument("--settings", required=True, help="Tcl file that sets eco_registers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.libraries) as handle:
        libraries = [line.strip() for line in handle if line.strip()]
    wanted = tcl_list(args.settings, "eco_registers")
    if not wanted:
        fail(f"{args.settings} lists no registers")

    design = netlist_json(args.netlist, args.top, libraries)
    modules = design["modules"]
    top = modules[args.top]

    # Cell types with a clock pin (flops, clock gates, latches, SRAMs) end
    # a cone
    sequential = set()
    for name, module in modules.items():
        if name == args.top:
            continue
        if any(port.lower() == "clk" for port in module.get("ports", {})):
            sequential.add(name)

    # Drivers of every bit
    drivers = {}
    for name, port in top["ports"].items():
        if port["direction"] != "input":
            continue
        width = len(port["bits"])
        offset = top["netnames"].get(name, {}).get("offset", 0)
        upto = top["netnames"].get(name, {}).get("upto", 0)
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, str):
                continue
            if width == 1:
                label = name
            else:
                label = f"{name}[{offset + (width - 1 - index if upto else index)}]"
            drivers.setdefault(bit, []).append(("port", label, None))
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) != "output":
                continue
            for bit in bits:
                if isinstance(bit, str):
                    continue
                drivers.setdefault(bit, []).append(("cell", name, pin))

    # Readable names for the report
    labels = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if not isinstance(bit, str) and (bit not in labels or net.get("hide_name", 0) == 0):
                labels[bit] = name

    # Changed registers
    registers = {}
    matched = set()
    for name, cell in top["cells"].items():
        if cell["type"] not in sequential:
            continue
        if rtl_name(name) in wanted:
            matched.add(rtl_name(name))
            data = cell["connections"].get("D")
            if data is None or len(data) != 1:
                fail(f"register {name} has no single D pin")
            registers[name] = {"type": cell["type"], "rtl": rtl_name(name), "D": data[0]}
    missing = [name for name in wanted if name not in matched]
    if missing:
        fail("no register in the netlist for " + ", ".join(missing))

    # Walk back from each D pin through combinational cells
    cells = {}
    inputs = {}
    pending = [register["D"] for register in registers.values()]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if isinstance(bit, str):
            inputs[f"const_{bit}"] = {"kind": "constant", "value": bit}
            continue
        found = drivers.get(bit, [])
        if len(found) != 1:
            fail(f"net {labels.get(bit, bit)} has {len(found)} drivers")
        kind, name, pin = found[0]
        if kind == "port":
            inputs[bit] = {"kind": "port", "port": name}
            continue
        cell = top["cells"][name]
        if cell["type"] in sequential:
            inputs[bit] = {"kind": "register", "cell": name, "pin": pin}
            continue
        if name in cells:
            continue
        directions = cell["port_directions"]
        pins = {}
        for cell_pin, bits in cell["connections"].items():
            if len(bits) != 1:
                fail(f"cell {name} pin {cell_pin} is {len(bits)} bits wide")
            pins[cell_pin] = bits[0]
            if directions.get(cell_pin) == "input":
                pending.append(bits[0])
        cells[name] = {"type": cell["type"], "pins": pins,
                       "outputs": [p for p in pins if directions.get(p) == "output"]}

    header = [f"# Generated by scripts/eco_cones.py from {args.netlist}",
              f"# Fan-in cones of {len(registers)} changed registers of {args.top}"]
    lines = cone_lines(header, registers, cells, inputs, labels)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))

    kinds = {}
    for value in inputs.values():
        kinds[value["kind"]] = kinds.get(value["kind"], 0) + 1
    print(f"eco_cones: {len(registers)} registers, {len(cells)} cells, inputs "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
