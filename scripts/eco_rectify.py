#!/usr/bin/env python3
# ============================================================================
# eco_rectify.py
# Smallest patch of a routed netlist for a functional ECO
# ============================================================================

# The routed base netlist and the synthesis of the changed RTL are simulated
# on the same random values of every register output, SRAM output and input
# port. Registers whose next state differs mark the change. A base net is
# then sought whose loads, moved onto one net of the new synthesis, give
# every changed register its new next state and leave every other register,
# SRAM input and output port as it was. The patch is that net's fan-in cone
# in the new synthesis, cut wherever a net equals one of the base, and the
# cones of registers that the base lacks. Random values can mistake a rare
# function for another, so the patched layout is proved equal to the RTL
# afterwards.

import argparse
import collections
import gzip
import random
import re
import sys

from eco_cones import cone_lines, fail, net_id, netlist_json, rtl_name, tcl_dict, tcl_list

WIDTH = 8192


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            pin_depth = None
            for line in handle:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                match = re.match(r"pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                if cell and re.match(r"(ff|latch|ff_bank|statetable)\s*\(", text):
                    sequential.add(cell)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin_depth is not None and depth <= pin_depth:
                    pin = None
                    pin_depth = None
    return functions, sequential


def compile_function(expression, mask):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", text)
    text = re.sub(r"\b0\b", "0", text)
    names = sorted(set(re.findall(r"\b[A-Za-z_][A-Za-z0-9_]*\b", text)) - {"MASK"})
    code = compile(f"({text}) & MASK", expression, "eval")

    def evaluate(values):
        scope = {name: values[name] for name in names}
        scope["MASK"] = mask
        return eval(code, {"__builtins__": {}}, scope)
    return evaluate, names


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path, top, libraries, functions, sequential):
        design = netlist_json(path, top, libraries)
        module = design["modules"][top]
        self.cells = module["cells"]
        self.functions = functions
        self.sequential = sequential
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = plain(name) if len(net["bits"]) == 1 else f"{plain(name)}[{net.get('offset', 0) + index}]"
                if bit not in self.names or net.get("hide_name", 0) == 0:
                    self.names[bit] = label
        self.ports = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.ports[bit] = label
                else:
                    self.outputs[label] = bit
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.observed = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            stateful = kind in sequential or kind not in functions or not any(
                pin in functions[kind] for pin, d in directions.items() if d == "output")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                        if stateful:
                            self.sources[bit] = f"{plain(name)}/{pin}"
                    elif directions.get(pin) == "input":
                        self.loads.setdefault(bit, []).append((name, pin))
                        if stateful:
                            self.observed[f"{plain(name)}/{pin}"] = bit
        for label, bit in self.outputs.items():
            if not isinstance(bit, str):
                self.observed[f"port {label}"] = bit

    def is_logic(self, name):
        cell = self.cells[name]
        kind = cell["type"]
        if kind in self.sequential or kind not in self.functions:
            return False
        return any(pin in self.functions[kind] for pin, d in cell["port_directions"].items() if d == "output")

    def simulate(self, values, compiled, mask, start=None):
        """Values of every net from the given source values, in place"""
        order = self.order() if start is None else start
        for name in order:
            cell = self.cells[name]
            kind = cell["type"]
            pins = {}
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    bit = bits[0]
                    pins[pin] = mask if bit == "1" else 0 if isinstance(bit, str) else values.get(bit, 0)
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output" and pin in self.functions[kind]:
                    evaluate = compiled[(kind, pin)]
                    if not isinstance(bits[0], str):
                        values[bits[0]] = evaluate(pins)
        return values

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        logic = [name for name in self.cells if self.is_logic(name)]
        waiting = {}
        users = {}
        for name in logic:
            cell = self.cells[name]
            count = 0
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                bit = bits[0]
                if isinstance(bit, str) or bit not in self.driver:
                    continue
                source = self.driver[bit][0]
                if self.is_logic(source):
                    count += 1
                    users.setdefault(source, []).append(name)
            waiting[name] = count
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(logic):
            fail("combinational loop in netlist")
        self._order = order
        return order

    def fanout_cells(self, bit):
        """Logic cells downstream of a net, in simulation order"""
        reached = set()
        pending = [bit]
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if name in reached or not self.is_logic(name):
                    continue
                reached.add(name)
                for out_pin, bits in self.cells[name]["connections"].items():
                    if self.cells[name]["port_directions"].get(out_pin) == "output":
                        pending.extend(b for b in bits if not isinstance(b, str))
        return [name for name in self.order() if name in reached]

    def fanin_bits(self, bit):
        reached = set()
        pending = [bit]
        while pending:
            net = pending.pop()
            if net in reached or isinstance(net, str):
                continue
            reached.add(net)
            if net in self.driver and self.is_logic(self.driver[net][0]):
                cell = self.cells[self.driver[net][0]]
                for pin, bits in cell["connections"].items():
                    if cell["port_directions"].get(pin) == "input":
                        pending.append(bits[0])
        return reached


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="routed netlist of the base revision")
    parser.add_argument("--netlist", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libraries", required=True, nargs="+", help="files with one Liberty path a line")
    parser.add_argument("--settings", required=True, help="Tcl file that sets eco_registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    libraries = []
    for listing in args.libraries:
        with open(listing) as handle:
            libraries += [line.strip() for line in handle if line.strip() and line.strip() not in libraries]
    wanted = tcl_list(args.settings, "eco_registers")
    functions, sequential = read_functions(libraries)
    mask = (1 << WIDTH) - 1
    compiled = {}
    for cell, pins in functions.items():
        for pin, expression in pins.items():
            compiled[(cell, pin)] = compile_function(expression, mask)[0]

    base = Netlist(args.base, args.top, libraries, functions, sequential)
    new = Netlist(args.netlist, args.top, libraries, functions, sequential)
    print(f"eco_rectify: base {len(base.cells)} cells, new {len(new.cells)} cells")

    # Same random value for each source of the same name
    generator = random.Random(args.seed)
    source_values = {}

    def value_of(label):
        if label not in source_values:
            source_values[label] = generator.getrandbits(WIDTH)
        return source_values[label]

    def start_values(netlist):
        values = {}
        for bit, label in netlist.ports.items():
            if not isinstance(bit, str):
                values[bit] = value_of(f"port {label}")
        for bit, label in netlist.sources.items():
            values[bit] = value_of(label)
        return values

    base_values = base.simulate(start_values(base), compiled, mask)
    new_values = new.simulate(start_values(new), compiled, mask)

    # Changed registers, by the value at their data pin
    registers = {}
    for name, cell in new.cells.items():
        if cell["type"] in sequential and rtl_name(plain(name)) in wanted:
            registers[plain(name)] = cell["connections"]["D"][0]
    missing = [rtl for rtl in wanted if rtl not in {rtl_name(n) for n in registers}]
    if missing:
        fail("no register in the new netlist for " + ", ".join(missing))
    fresh = {}
    changed = {}
    for name, bit in registers.items():
        key = f"{name}/D"
        if key not in base.observed:
            fresh[name] = bit
            continue
        base_bit = base.observed[key]
        if base_values.get(base_bit) != new_values.get(bit):
            changed[name] = (base_bit, bit)
    print(f"eco_rectify: {len(changed)} registers change, {len(fresh)} are new")

    # Every point that the base observes, with its value
    watched = {label: bit for label, bit in base.observed.items()}

    # Candidate base nets: in the fan-in of every changed register
    common = None
    for name, (base_bit, new_bit) in changed.items():
        cone = base.fanin_bits(base_bit)
        common = cone if common is None else common & cone
    candidates = sorted(bit for bit in (common or set()) if bit in base.driver or bit in base.ports)

    # Candidate new nets: the fan-in of the changed registers' new data
    new_cone = set()
    for name, (base_bit, new_bit) in changed.items():
        new_cone |= new.fanin_bits(new_bit)
    by_value = {}
    for bit in new_cone:
        by_value.setdefault(new_values.get(bit), []).append(bit)

    found = []
    for candidate in candidates:
        downstream = base.fanout_cells(candidate)
        if not downstream:
            continue
        touched = set()
        for name in downstream:
            for pin, bits in base.cells[name]["connections"].items():
                if base.cells[name]["port_directions"].get(pin) == "output":
                    touched.update(b for b in bits if not isinstance(b, str))
        touched.add(candidate)
        observed = {label: bit for label, bit in watched.items() if bit in touched}
        if not all(f"{name}/D" in observed for name in changed):
            continue
        for value, new_bits in by_value.items():
            if value == base_values.get(candidate):
                continue
            trial = collections.ChainMap({candidate: value}, base_values)
            base.simulate(trial, compiled, mask, downstream)
            good = True
            for label, bit in observed.items():
                register = label[:-2] if label.endswith("/D") else None
                if register in changed:
                    want = new_values[changed[register][1]]
                else:
                    want = base_values.get(bit)
                if trial.get(bit) != want:
                    good = False
                    break
            if good:
                found.append((candidate, new_bits))
                break
    if not found:
        fail("no single base net rectifies the change")

    # Reusable base nets, by value; none downstream of the chosen one
    def reuse_table(exclude):
        table = {}
        for bit, value in base_values.items():
            if bit in exclude or isinstance(bit, str) or value in (0, mask):
                continue
            if bit not in base.driver and bit not in base.ports:
                continue
            driver = base.driver.get(bit)
            if driver and base.cells[driver[0]]["type"].startswith("TIE"):
                continue
            table.setdefault(value, bit)
        return table

    best = None
    for candidate, new_bits in found:
        exclude = {candidate}
        for name in base.fanout_cells(candidate):
            for pin, bits in base.cells[name]["connections"].items():
                if base.cells[name]["port_directions"].get(pin) == "output":
                    exclude.update(b for b in bits if not isinstance(b, str))
        table = reuse_table(exclude)
        for target in new_bits:
            cells, inputs = cut_cone(new, [target] + list(fresh.values()), new_values, table, mask)
            size = len(cells)
            if best is None or size < best[0]:
                best = (size, candidate, target, cells, inputs, table)
    size, candidate, target, cells, inputs, table = best
    print(f"eco_rectify: {len(found)} base nets rectify; {base.names.get(candidate, candidate)} "
          f"takes {new.names.get(target, target)}, {size} cells")

    write_patch(args, base, new, candidate, target, fresh, cells, inputs)


# Fan-in of the given new nets, stopping at sources and at nets whose value
# a base net already carries
def cut_cone(netlist, roots, values, table, mask):
    cells = {}
    inputs = {}
    pending = list(roots)
    seen = set()
    first = set(roots)
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if isinstance(bit, str):
            inputs[f"const_{bit}"] = {"kind": "constant", "value": bit}
            continue
        value = values.get(bit)
        if bit not in first and value in table:
            inputs[bit] = {"kind": "net", "base": table[value]}
            continue
        if bit not in first and value == 0:
            inputs[bit] = {"kind": "constant", "value": "0"}
            continue
        if bit not in first and value == mask:
            inputs[bit] = {"kind": "constant", "value": "1"}
            continue
        if bit in netlist.ports:
            inputs[bit] = {"kind": "port", "port": netlist.ports[bit]}
            continue
        name, pin = netlist.driver[bit]
        cell = netlist.cells[name]
        if not netlist.is_logic(name):
            inputs[bit] = {"kind": "register", "cell": plain(name), "pin": pin}
            continue
        if name in cells:
            continue
        pins = {}
        for cell_pin, bits in cell["connections"].items():
            pins[cell_pin] = bits[0]
            if cell["port_directions"].get(cell_pin) == "input":
                pending.append(bits[0])
        cells[name] = {"type": cell["type"], "pins": pins,
                       "outputs": [p for p in pins if cell["port_directions"].get(p) == "output"]}
    return cells, inputs


def write_patch(args, base, new, candidate, target, fresh, cells, inputs):
    registers = {}
    for name, bit in fresh.items():
        kind = new.cells[next(n for n in new.cells if plain(n) == name)]["type"]
        registers[name] = {"type": kind, "rtl": rtl_name(name), "D": bit}
    named_cells = {plain(name): value for name, value in cells.items()}
    named_inputs = {}
    for key, value in inputs.items():
        named_inputs[key] = {field: base.names.get(item, str(item)) if field == "base" else item
                             for field, item in value.items()}
    header = [f"# Generated by scripts/eco_rectify.py from {args.netlist} and {args.base}",
              f"# Patch of {args.top}: {len(cells)} cells, {len(fresh)} new registers"]
    lines = cone_lines(header, registers, named_cells, named_inputs, new.names)
    lines += ["set eco_cone_rewire {",
              "  " + tcl_dict([("base", base.names.get(candidate, str(candidate))), ("net", net_id(target))]),
              "}", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
