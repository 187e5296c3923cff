#!/usr/bin/env python3
# Functional patch between two netlists

import argparse
import gzip
import random
import re
import subprocess
import sys
from collections import defaultdict

# Registers keep their RTL names, and Yosys appends the cell type it mapped.
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
SCAN_PINS = {"SI", "SE"}
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Read the cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = text.replace("\\\n", " ")
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        for line in text.split("\n"):
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", stripped)
            if match and cell is None:
                cell = {"name": match.group(1), "pins": {}, "state": False}
                cell_depth = depth
            elif cell is not None:
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]$]+)\"?\s*\)\s*\{", stripped)
                if match and pin is None and depth == cell_depth + 1:
                    pin = {"direction": None, "function": None, "clock": False}
                    cell["pins"][match.group(2)] = pin
                    pin_depth = depth
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", stripped):
                    cell["state"] = True
                elif stripped.startswith("clock_gating_integrated_cell"):
                    cell["state"] = True
                elif pin is not None and depth == pin_depth + 1:
                    match = re.match(r"(direction|function|clock)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                    if match:
                        key, value = match.groups()
                        if key == "clock":
                            pin["clock"] = value.strip() == "true"
                        else:
                            pin[key] = value.strip()
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cells.setdefault(cell["name"], cell)
                cell = None
    return cells


# Turn a Liberty function into Python and Verilog expressions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!()*&+|^']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", [parse_unary()])
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text}")
    return tree


def python_expression(tree):
    kind, value = tree
    if kind == "var":
        return f"v[{value!r}]"
    if kind == "const":
        return "M" if value else "0"
    if kind == "not":
        return f"(M ^ {python_expression(value[0])})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_expression(term) for term in value) + ")"


def verilog_expression(tree, names):
    kind, value = tree
    if kind == "var":
        return names[value]
    if kind == "const":
        return f"1'b{value}"
    if kind == "not":
        return f"~{verilog_expression(value[0], names)}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_expression(term, names) for term in value) + ")"


# Read a netlist dumped from a database
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.masters = {}
        self.pins = defaultdict(dict)
        self.directions = {}
        self.locations = {}
        self.net_loads = defaultdict(list)
        self.net_driver = {}
        self.special = set()
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "port":
                    name, direction, net = fields[1:4]
                    self.ports[name] = (direction, net)
                    if net:
                        if direction == "INPUT":
                            self.net_driver[net] = ("port", name)
                        else:
                            self.net_loads[net].append(("port", name))
                elif fields[0] == "inst":
                    name, master, x, y = fields[1:5]
                    self.masters[name] = master
                    self.locations[name] = (int(x), int(y))
                elif fields[0] == "pin":
                    inst, pin, direction, net = fields[1:5]
                    self.directions[(inst, pin)] = direction
                    if not net:
                        continue
                    self.pins[inst][pin] = net
                    if direction == "OUTPUT":
                        self.net_driver[net] = (inst, pin)
                    else:
                        self.net_loads[net].append((inst, pin))
                elif fields[0] == "special":
                    self.special.add(fields[1])


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


class Model:
    """Combinational view of a netlist, cut at every state element and port."""

    def __init__(self, netlist, cells, label):
        self.netlist = netlist
        self.label = label
        self.functions = {}
        self.sources = {}
        self.endpoints = {}
        self.clock_pins = set()
        missing = set()
        for inst, master in netlist.masters.items():
            cell = cells.get(master)
            if cell is None:
                missing.add(master)
            combinational = cell is not None and not cell["state"] and any(
                pin["direction"] == "output" and pin["function"] for pin in cell["pins"].values())
            for pin, net in netlist.pins[inst].items():
                direction = netlist.directions[(inst, pin)]
                if combinational:
                    if direction == "OUTPUT":
                        function = cell["pins"].get(pin, {}).get("function")
                        if not function:
                            raise SystemExit(f"{label}: {master}/{pin} has no function")
                        self.functions[net] = (inst, pin, parse_function(function))
                    continue
                key = f"{register_name(inst)}/{pin}"
                if direction == "OUTPUT":
                    self.sources[net] = key
                elif cell is not None and cell["pins"].get(pin, {}).get("clock"):
                    self.clock_pins.add((inst, pin))
                elif pin in SCAN_PINS and master.startswith("SDFH"):
                    continue
                else:
                    self.endpoints[key] = (inst, pin, net)
        for name, (direction, net) in netlist.ports.items():
            if not net:
                continue
            if direction == "INPUT":
                self.sources[net] = f"port:{name}"
            elif not name.startswith("scan_out"):
                self.endpoints[f"port:{name}"] = ("port", name, net)
        self.missing = missing
        self.values = {}

    def simulate(self, source_values, overrides=None):
        values = dict(overrides or {})
        for net, key in self.sources.items():
            values[net] = source_values.setdefault(key, random.getrandbits(WIDTH))
        compiled = {}

        def evaluate(root):
            stack = [root]
            while stack:
                net = stack[-1]
                if net in values:
                    stack.pop()
                    continue
                if net not in self.functions:
                    # An undriven net reads 0, as in the sign-off's comparison
                    values[net] = 0
                    stack.pop()
                    continue
                inst, pin, tree = self.functions[net]
                pending = [input_net for input_net in self.input_nets(inst, tree) if input_net not in values]
                if pending:
                    stack.extend(pending)
                    if len(stack) > 200000:
                        raise SystemExit(f"{self.label}: combinational loop near {net}")
                    continue
                key = id(tree)
                if key not in compiled:
                    compiled[key] = eval("lambda v, M: " + python_expression(tree))
                inputs = {}
                for variable in tree_variables(tree):
                    input_net = self.netlist.pins[inst].get(variable)
                    inputs[variable] = values[input_net] if input_net is not None else 0
                values[net] = compiled[key](inputs, MASK) & MASK
                stack.pop()
            return values[root]

        for net in list(self.functions):
            evaluate(net)
        self.values = values
        return values

    def input_nets(self, inst, tree):
        nets = []
        for variable in tree_variables(tree):
            net = self.netlist.pins[inst].get(variable)
            if net is not None:
                nets.append(net)
        return nets


_variable_cache = {}


def tree_variables(tree):
    key = id(tree)
    if key not in _variable_cache:
        found = []

        def walk(node):
            kind, value = node
            if kind == "var":
                if value not in found:
                    found.append(value)
            elif kind != "const":
                for term in value:
                    walk(term)

        walk(tree)
        _variable_cache[key] = (tree, found)
    return _variable_cache[key][1]


# Write both sides of every comparison as a module and prove them in Yosys
def write_side(models, module, roots, handle, source_names, substitutes=None):
    """roots: {output: (side, net)}; a base net in substitutes takes the revision's logic of its partner."""
    substitutes = substitutes or {}
    names = {}
    body = []
    stack = list(roots.values())
    while stack:
        node = stack.pop()
        if node in names:
            continue
        side, net = node
        if side == "b" and net in substitutes:
            names[node] = None
            body.append((node, None, {"A": ("r", substitutes[net])}))
            stack.append(("r", substitutes[net]))
            continue
        model = models[side]
        if net in model.sources:
            key = model.sources[net]
            names[node] = source_names.setdefault(key, f"s{len(source_names)}")
            continue
        if net not in model.functions:
            names[node] = "1'b0"
            continue
        inst, pin, tree = model.functions[net]
        names[node] = None
        pin_names = {}
        for variable in tree_variables(tree):
            input_net = model.netlist.pins[inst].get(variable)
            if input_net is not None:
                pin_names[variable] = (side, input_net)
                stack.append((side, input_net))
        body.append((node, tree, pin_names))
    for index, (node, tree, pin_names) in enumerate(body):
        names[node] = f"w{index}"
    outputs = sorted(roots)
    all_inputs = sorted(set(source_names.values()))
    handle.write(f"module {module}({', '.join(all_inputs + outputs)});\n")
    for name in all_inputs:
        handle.write(f"  input {name};\n")
    for name in outputs:
        handle.write(f"  output {name};\n")
    for node, tree, pin_names in body:
        handle.write(f"  wire {names[node]};\n")
    for node, tree, pin_names in body:
        if tree is None:
            handle.write(f"  assign {names[node]} = {names[pin_names['A']]};\n")
            continue
        resolved = {variable: names[value] for variable, value in pin_names.items()}
        for variable in tree_variables(tree):
            resolved.setdefault(variable, "1'b0")
        handle.write(f"  assign {names[node]} = {verilog_expression(tree, resolved)};\n")
    for name in outputs:
        handle.write(f"  assign {name} = {names[roots[name]]};\n")
    handle.write("endmodule\n")


def prove(base, revision, pairs, folder, tag, substitutes=None):
    """pairs: {output name: (base net, revision net)}; returns the names not proved."""
    if not pairs:
        return set()
    path = f"{folder}/eco_{tag}"
    source_names = {}
    for model in (base, revision):
        for net, key in model.sources.items():
            source_names.setdefault(key, f"s{len(source_names)}")
    outputs = sorted(pairs)
    inputs = sorted(set(source_names.values()))
    with open(f"{path}.v", "w") as handle:
        models = {"b": base, "r": revision}
        write_side(models, "gold", {name: ("b", nets[0]) for name, nets in pairs.items()}, handle, source_names,
                   substitutes)
        write_side(models, "gate", {name: ("r", nets[1]) for name, nets in pairs.items()}, handle, source_names)
        handle.write(f"module miter({', '.join(inputs + ['d_' + name for name in outputs])});\n")
        for name in inputs:
            handle.write(f"  input {name};\n")
        for name in outputs:
            handle.write(f"  output d_{name};\n  wire g_{name}, r_{name};\n")
        for module, prefix in (("gold", "g"), ("gate", "r")):
            connections = [f".{name}({name})" for name in inputs] + [f".{name}({prefix}_{name})" for name in outputs]
            handle.write(f"  {module} u_{module}({', '.join(connections)});\n")
        for name in outputs:
            handle.write(f"  assign d_{name} = g_{name} ^ r_{name};\n")
        handle.write("endmodule\n")

    # Sweep the miter with SAT
    # Every output that fraiging leaves as constant 0 is proved equal.
    subprocess.run(["yosys", "-q", "-l", f"{path}.yosys.log", "-p",
                    f"read_verilog {path}.v; hierarchy -top miter; flatten; proc; opt_clean; techmap; "
                    f"opt_clean; aigmap; write_blif -gates {path}.blif"], check=True, capture_output=True)
    subprocess.run(["yosys-abc", "-c", f"read_blif {path}.blif; strash; fraig -C 10000; write_blif {path}.swept.blif"],
                   check=True, capture_output=True)
    text = open(f"{path}.swept.blif").read().replace("\\\n", " ")
    proved = set(re.findall(r"^\.names d_(\S+)\n\s*0\s*$", text, re.M))
    unproven = set(outputs) - proved
    log(f"{tag}: {len(outputs)} compared, {len(proved)} proved equal, {len(unproven)} not proved")
    return unproven


# Find changed nets that keep their RTL names, whose new logic can feed the
# base's own logic downstream
# A revision net whose name the base also has, but whose value differs, is a
# candidate. Only the candidates nearest the change are kept, and each must
# leave every endpoint in its base fan-out equal to the revision's once the
# base net takes the revision's logic. Those endpoints then keep their base
# cones, which repair had already sized.
GENERATED_NAME = re.compile(r"(^|/)(_\d+_|net\d+)$")


def find_substitutes(base, revision, source_values, base_values, revision_values, changed, new_endpoints, folder):
    base_nets = set(base.netlist.net_driver) | set(base.netlist.net_loads)
    candidates = set()
    for net in revision.functions:
        if net in base_nets and net in base.functions and not GENERATED_NAME.search(net) \
                and revision_values.get(net) != base_values.get(net) and revision_values.get(net) not in (0, MASK):
            candidates.add(net)
    if not candidates:
        log("substitution: no named net changed")
        return {}

    # Keep the candidates with no other candidate in their revision fan-in
    def fanin(model, root):
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen or net not in model.functions:
                continue
            seen.add(net)
            inst = model.functions[net][0]
            for pin, input_net in model.netlist.pins[inst].items():
                if model.netlist.directions[(inst, pin)] != "OUTPUT":
                    stack.append(input_net)
        return seen

    frontier = {net for net in candidates if not (fanin(revision, net) - {net}) & candidates}
    log(f"substitution: {len(candidates)} named nets changed, {len(frontier)} nearest the change: "
        + ", ".join(sorted(frontier)[:8]))

    # Base fan-out of each net, through combinational cells
    fanout_endpoints = {}
    endpoint_of = {(inst, pin): key for key, (inst, pin, net) in base.endpoints.items()}

    def base_fanout(root):
        found = set()
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in base.netlist.net_loads.get(net, []):
                if (inst, pin) in endpoint_of:
                    found.add(endpoint_of[(inst, pin)])
                elif inst != "port":
                    for out_pin, out_net in base.netlist.pins[inst].items():
                        if base.netlist.directions[(inst, out_pin)] == "OUTPUT" and out_net in base.functions:
                            stack.append(out_net)
            if ("port", net) in endpoint_of:
                found.add(endpoint_of[("port", net)])
        return found

    # A net that reaches a scan input or an uncompared port stays as it is
    def reaches_scan(root):
        seen = set()
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in base.netlist.net_loads.get(net, []):
                if inst == "port" or (pin in SCAN_PINS and base.netlist.masters[inst].startswith("SDFH")):
                    if (inst, pin) not in endpoint_of:
                        return True
                elif (inst, pin) not in endpoint_of:
                    for out_pin, out_net in base.netlist.pins[inst].items():
                        if base.netlist.directions[(inst, out_pin)] == "OUTPUT" and out_net in base.functions:
                            stack.append(out_net)
        return False

    for net in list(frontier):
        fanout_endpoints[net] = base_fanout(net)
        if not fanout_endpoints[net] or reaches_scan(net):
            frontier.discard(net)

    chosen = set(frontier)
    for attempt in range(6):
        if not chosen:
            break
        overrides = {net: revision_values[net] for net in chosen}
        values = base.simulate(dict(source_values), overrides)
        covered = set().union(*(fanout_endpoints[net] for net in chosen))
        bad = set()
        pairs = {}
        for key in sorted(covered):
            if key not in revision.endpoints or key in new_endpoints:
                continue
            base_net = base.endpoints[key][2]
            revision_net = revision.endpoints[key][2]
            if values.get(base_net, 0) != revision_values.get(revision_net, 0):
                bad.add(key)
            else:
                pairs[f"x{len(pairs)}"] = (base_net, revision_net, key)
        if not bad:
            unproven = prove(base, revision, {name: entry[:2] for name, entry in pairs.items()}, folder,
                             f"substitute{attempt}", {net: net for net in chosen})
            bad = {pairs[name][2] for name in unproven}
        if not bad:
            break
        dropped = {net for net in chosen if fanout_endpoints[net] & bad}
        log(f"substitution: {len(bad)} endpoints differ, {len(dropped)} nets dropped")
        chosen -= dropped
    else:
        chosen = set()
    rectified = set().union(*(fanout_endpoints[net] for net in chosen)) if chosen else set()
    for key in list(changed):
        if key in rectified:
            del changed[key]
    log(f"substitution: {len(chosen)} nets take new drivers, {len(rectified)} endpoints keep their base cones, "
        f"{len(changed)} endpoints still copied")
    return {net: net for net in sorted(chosen)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    random.seed(1)

    cells = read_liberty(options.liberty)
    log(f"{len(cells)} cells read from {len(options.liberty)} Liberty files")
    base = Model(Netlist(options.base), cells, "base")
    revision = Model(Netlist(options.revision), cells, "revision")
    for model in (base, revision):
        opaque = sorted(model.missing)
        if opaque:
            log(f"{model.label}: no Liberty cell for {', '.join(opaque)}, taken as opaque")

    # Simulate both with the same values at every shared source
    source_values = {}
    base_values = base.simulate(source_values)
    revision_values = revision.simulate(source_values)
    log(f"simulated {len(base_values)} base and {len(revision_values)} revision nets, {WIDTH} patterns")

    # Sort the endpoints
    changed = {}
    same = {}
    new_endpoints = []
    for key, (inst, pin, net) in revision.endpoints.items():
        if key not in base.endpoints:
            new_endpoints.append(key)
            changed[key] = net
            continue
        base_net = base.endpoints[key][2]
        if base_values.get(base_net, 0) != revision_values.get(net, 0):
            changed[key] = net
        else:
            same[key] = (base_net, net)
    removed = sorted(key for key in base.endpoints if key not in revision.endpoints)
    log(f"endpoints: {len(revision.endpoints)} in the revision, {len(new_endpoints)} new, "
        f"{len(changed) - len(new_endpoints)} differ in simulation, {len(same)} to prove, "
        f"{len(removed)} only in the base")
    if removed:
        raise SystemExit("endpoints of the base that the revision lacks: " + ", ".join(removed[:10]))

    # Prove the endpoints that simulate alike
    names = {f"e{index}": key for index, key in enumerate(sorted(same))}
    unproven = prove(base, revision, {name: same[key] for name, key in names.items()}, options.folder, "endpoints")
    for name in unproven:
        key = names[name]
        changed[key] = same.pop(key)[1]
    log(f"changed endpoints: {len(changed)}")
    substitutes = find_substitutes(base, revision, source_values, base_values, revision_values, changed,
                                   new_endpoints, options.folder)

    # Index the base nets by value
    # Constant and clock nets are left out, so a rare function is rebuilt
    # rather than tied to a net that only simulates alike.
    clock_nets = set()
    for inst, pin in base.clock_pins:
        clock_nets.add(base.netlist.pins[inst][pin])
    by_value = defaultdict(list)
    for net, value in base_values.items():
        if value in (0, MASK) or net in clock_nets or net in base.netlist.special:
            continue
        by_value[value].append(net)
    base_source_net = {key: net for net, key in base.sources.items()}

    # Nets downstream of a substituted net change too, so none may be reused
    downstream = set()
    stack = list(substitutes)
    while stack:
        net = stack.pop()
        if net in downstream:
            continue
        downstream.add(net)
        for inst, pin in base.netlist.net_loads.get(net, []):
            if inst == "port":
                continue
            for out_pin, out_net in base.netlist.pins[inst].items():
                if base.netlist.directions[(inst, out_pin)] == "OUTPUT" and out_net in base.functions:
                    stack.append(out_net)
    for value in list(by_value):
        by_value[value] = [net for net in by_value[value] if net not in downstream]

    # Copy the changed cones, reusing base nets where they prove equal
    refused = set()
    for attempt in range(8):
        mapping = {}
        new_cells = {}
        reused = {}
        order = []

        def map_net(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in mapping:
                    stack.pop()
                    continue
                if current in revision.sources:
                    key = revision.sources[current]
                    if key in base_source_net:
                        mapping[current] = base_source_net[key]
                    else:
                        mapping[current] = ("new", current)
                    stack.pop()
                    continue
                value = revision_values.get(current, 0)
                candidates = [candidate for candidate in by_value.get(value, []) if (candidate, current) not in refused]
                if candidates:
                    mapping[current] = candidates[0]
                    reused[current] = candidates[0]
                    stack.pop()
                    continue
                if current not in revision.functions:
                    mapping[current] = None
                    stack.pop()
                    continue
                inst, pin, tree = revision.functions[current]
                pending = [input_net for pin_name, input_net in revision.netlist.pins[inst].items()
                           if revision.netlist.directions[(inst, pin_name)] != "OUTPUT" and input_net not in mapping]
                if pending:
                    stack.extend(pending)
                    continue
                mapping[current] = ("new", current)
                if inst not in new_cells:
                    new_cells[inst] = revision.netlist.masters[inst]
                    order.append(inst)
                stack.pop()

        for key, net in changed.items():
            map_net(net)
        for base_net, net in substitutes.items():
            map_net(net)
        pairs = {f"r{index}": (base_net, net) for index, (net, base_net) in enumerate(sorted(reused.items()))}
        unproven = prove(base, revision, pairs, options.folder, f"reuse{attempt}")
        if not unproven:
            break
        for name in unproven:
            base_net, net = pairs[name]
            refused.add((base_net, net))
        log(f"attempt {attempt}: {len(unproven)} reused nets refused, copying again")
    else:
        raise SystemExit("reused nets still unproved after 8 attempts")
    log(f"copied {len(new_cells)} cells, reused {len(reused)} base nets")
    write_patch(options, base, revision, changed, mapping, new_cells, new_endpoints, cells, substitutes)


def write_patch(options, base, revision, changed, mapping, new_cells, new_endpoints, cells, substitutes):
    netlist = revision.netlist
    prefix = options.prefix
    new_nets = {}

    def net_name(target):
        if isinstance(target, tuple):
            if target[1] not in new_nets:
                new_nets[target[1]] = f"{prefix}_n{len(new_nets)}"
            return new_nets[target[1]]
        return target

    # New flops keep their names, other new cells are numbered
    new_flops = {}
    for key in new_endpoints:
        inst, pin, net = revision.endpoints[key]
        if inst == "port":
            raise SystemExit(f"the revision has a new output port {pin}")
        master = netlist.masters[inst]
        if not master.startswith("SDFH"):
            raise SystemExit(f"the revision has a new {master} ({inst}); only new scan flops can join the clock tree")
        new_flops[inst] = master
    for inst in new_flops:
        for pin, net in netlist.pins[inst].items():
            if netlist.directions[(inst, pin)] == "OUTPUT":
                mapping.setdefault(net, ("new", net))
                net_name(mapping[net])
    names = {inst: f"{prefix}_g{index}" for index, inst in enumerate(new_cells)}
    names.update({inst: inst for inst in new_flops})

    # Find the clock source of each new flop in the revision
    clock_sources = {}
    for inst in new_flops:
        clock_net = next((net for pin, net in netlist.pins[inst].items() if (inst, pin) in revision.clock_pins), None)
        driver = netlist.net_driver.get(clock_net)
        if driver is None:
            raise SystemExit(f"new flop {inst} has no clock")
        clock_sources[inst] = f"port:{driver[1]}" if driver[0] == "port" else f"inst:{driver[0]}"

    # Connections after the patch, to find the dead gates
    loads = defaultdict(set)
    for net, entries in base.netlist.net_loads.items():
        for entry in entries:
            loads[net].add(entry)
    reconnect = []
    for key, net in sorted(changed.items()):
        if key not in base.endpoints:
            continue
        inst, pin, old_net = base.endpoints[key]
        target = net_name(mapping[net]) if mapping.get(net) is not None else None
        if target is None:
            raise SystemExit(f"endpoint {key} has no driver in the revision")
        reconnect.append((inst, pin, old_net, target))
        loads[old_net].discard((inst, pin))
        loads[target].add((inst, pin))

    # Hand every load of a substituted net to its new driver
    moved = {(inst, pin) for inst, pin, old_net, target in reconnect}
    for base_net, net in sorted(substitutes.items()):
        target = net_name(mapping[net])
        for inst, pin in sorted(base.netlist.net_loads.get(base_net, [])):
            if (inst, pin) in moved:
                continue
            reconnect.append((inst, pin, base_net, target))
            loads[base_net].discard((inst, pin))
            loads[target].add((inst, pin))
    connections = []
    for inst in list(new_cells) + list(new_flops):
        for pin, net in sorted(netlist.pins[inst].items()):
            if (inst, pin) in revision.clock_pins or (inst in new_flops and pin in SCAN_PINS):
                continue
            direction = netlist.directions[(inst, pin)]
            target = mapping.get(net)
            if direction == "OUTPUT":
                if isinstance(target, tuple) and target[1] == net:
                    connections.append((names[inst], pin, net_name(target)))
            elif target is None:
                raise SystemExit(f"input {inst}/{pin} of a copied cell has no driver")
            else:
                connections.append((names[inst], pin, net_name(target)))
                loads[net_name(target)].add((names[inst], pin))

    # Sweep base gates that drive nothing any more
    ports = {net for direction, net in base.netlist.ports.values()}
    dead = set()
    queue = [base.netlist.net_driver.get(old_net) for inst, pin, old_net, target in reconnect]
    while queue:
        driver = queue.pop()
        if driver is None or driver[0] == "port" or driver[0] in dead:
            continue
        inst = driver[0]
        outputs = [net for pin, net in base.netlist.pins[inst].items() if base.netlist.directions[(inst, pin)] == "OUTPUT"]
        if not all(net in base.functions for net in outputs):
            continue
        if any(loads[net] or net in ports for net in outputs):
            continue
        dead.add(inst)
        for pin, net in base.netlist.pins[inst].items():
            if base.netlist.directions[(inst, pin)] != "OUTPUT":
                loads[net].discard((inst, pin))
                queue.append(base.netlist.net_driver.get(net))
    dead_nets = set()
    for inst in dead:
        for pin, net in base.netlist.pins[inst].items():
            if base.netlist.directions[(inst, pin)] == "OUTPUT":
                dead_nets.add(net)
    for inst, pin, old_net, target in reconnect:
        if not loads[old_net] and base.netlist.net_driver.get(old_net, ("", ""))[0] in dead | {None}:
            dead_nets.add(old_net)

    # Write the edits
    def quote(name):
        return "{" + name + "}"

    with open(options.tcl, "w") as handle:
        handle.write("# Generated by flow/common/eco_patch.py, do not edit\n")
        handle.write("set block [ord::get_db_block]\nset db [ord::get_db]\n")
        handle.write("proc eco_net {name} {\n  set net [[ord::get_db_block] findNet $name]\n"
                     "  if {$net eq \"NULL\"} { utl::error FLW 961 \"eco patch: no net $name\" }\n  return $net\n}\n")
        handle.write("proc eco_inst {name} {\n  set inst [[ord::get_db_block] findInst $name]\n"
                     "  if {$inst eq \"NULL\"} { utl::error FLW 962 \"eco patch: no instance $name\" }\n  return $inst\n}\n")
        handle.write("\n# Create the nets\n")
        for net in sorted(new_nets.values()):
            handle.write(f"odb::dbNet_create $block {quote(net)}\n")
        handle.write("\n# Create the cells\n")
        for inst in list(new_cells) + list(new_flops):
            master = netlist.masters[inst]
            handle.write(f"odb::dbInst_create $block [$db findMaster {master}] {quote(names[inst])}\n")
        handle.write("\n# Connect the new cells\n")
        for inst, pin, net in connections:
            handle.write(f"[[eco_inst {quote(inst)}] findITerm {pin}] connect [eco_net {quote(net)}]\n")
        handle.write("\n# Move the changed endpoints\n")
        for inst, pin, old_net, target in reconnect:
            if inst == "port":
                handle.write(f"set bterm [$block findBTerm {quote(pin)}]\n$bterm disconnect\n"
                             f"$bterm connect [eco_net {quote(target)}]\n")
            else:
                handle.write(f"set iterm [[eco_inst {quote(inst)}] findITerm {pin}]\n$iterm disconnect\n"
                             f"$iterm connect [eco_net {quote(target)}]\n")
        handle.write("\n# Remove the dead gates\n")
        for inst in sorted(dead):
            handle.write(f"odb::dbInst_destroy [eco_inst {quote(inst)}]\n")
        for net in sorted(dead_nets):
            handle.write(f"set net [$block findNet {quote(net)}]\n"
                         "if {$net ne \"NULL\" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} "
                         "{ odb::dbNet_destroy $net }\n")
        handle.write("\n# Record the new cells and the clock of each new flop\n")
        handle.write("set ::eco_new_cells [list \\\n")
        for inst in list(new_cells) + list(new_flops):
            handle.write(f"  {quote(names[inst])} \\\n")
        handle.write("]\nset ::eco_new_flops [list \\\n")
        for inst in new_flops:
            handle.write(f"  [list {quote(inst)} {quote(clock_sources[inst])}] \\\n")
        handle.write("]\nset ::eco_changed_endpoints [list \\\n")
        for inst, pin, old_net, target in reconnect:
            handle.write(f"  {quote(inst + '/' + pin)} \\\n")
        handle.write("]\n")

    # Report
    with open(options.report, "w") as handle:
        handle.write(f"changed_endpoints\t{len(changed)}\n")
        handle.write(f"new_flops\t{len(new_flops)}\n")
        handle.write(f"new_cells\t{len(new_cells) + len(new_flops)}\n")
        handle.write(f"reused_nets\t{sum(1 for target in mapping.values() if isinstance(target, str))}\n")
        handle.write(f"removed_cells\t{len(dead)}\n")
        for key in sorted(changed):
            handle.write(f"endpoint\t{key}\t{'new' if key in new_endpoints else 'changed'}\n")
        for inst in new_flops:
            handle.write(f"flop\t{inst}\t{new_flops[inst]}\t{clock_sources[inst]}\n")
        for inst in sorted(dead):
            handle.write(f"removed\t{inst}\t{base.netlist.masters[inst]}\n")
    log(f"{len(new_cells)} new gates, {len(new_flops)} new flops, {len(reconnect)} endpoints moved, "
        f"{len(dead)} dead gates removed, patch in {options.tcl}")


if __name__ == "__main__":
    main()
