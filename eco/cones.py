#!/usr/bin/env python3
"""Changed logic cones between two synthesized netlists of the top, as a patch for the routed database.

Every endpoint (a register's data pin, an output port, an input pin of an SRAM or partition) of
the new netlist is compared with the same endpoint of the old one by simulating both cones on
random values of their leaves (register outputs, input ports, SRAM and partition outputs), which
pair by name. Endpoints whose function differs, and every register that only the new netlist
has, get their whole fan-in cone from the new netlist. The result is a Tcl file for the ECO
stage: the new cells with their connections, the leaves that they read in the routed database,
and the endpoints to reconnect.
"""

import argparse
import gzip
import pathlib
import random
import re
import subprocess
import sys

# Cell libraries: pin directions and the function of every combinational output


def read_liberty(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as file:
        text = file.read()
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        start = match.end()
        depth = 1
        index = start
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        body = text[start:index]
        sequential = bool(re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body))
        pins = {}
        for pin in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)\s*\{", body):
            rest = body[pin.end():pin.end() + 4000]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
            function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", rest.split("pin (")[0].split("pin(")[0])
            pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def parse_function(expression):
    """Liberty Boolean expression to a tree of ('not', x), ('and', x, y), ('or', x, y),
    ('xor', x, y), ('pin', name) and ('const', 0 or 1)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*&+|^()']|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {expression}")
        elif token in ("0", "1"):
            value = ("const", int(token))
        else:
            value = ("pin", token)
        while peek() == "'":
            take()
            value = ("not", value)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = ("xor", value, primary())
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            value = ("and", value, exclusive())
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = ("or", value, conjunction())
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse {expression}")
    return result


def python_text(tree):
    kind = tree[0]
    if kind == "pin":
        return f"env[{tree[1]!r}]"
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1])} {operator} {python_text(tree[2])})"


def smt_text(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], pins)})"
    return f"({kind} {smt_text(tree[1], pins)} {smt_text(tree[2], pins)})"


# Netlists as written by synthesis: ports, and cells with their pin connections

def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"\n\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r"\n\s*assign\s", text):
        raise SystemExit(f"{path}: assign statements are not supported")
    cells = []
    pattern = re.compile(r"\n\s*([\w]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", body.strip(), re.S):
            value = value.strip()
            if value.startswith("{"):
                nets = [net_name(part) for part in value[1:-1].split(",")]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            elif value:
                pins[pin] = net_name(value)
        cells.append((name, master, pins))
    return ports, cells


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def base_name(register):
    """A register's name without the cell type that synthesis appends ($_SDFFE_PP0P_)."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", register)


class Design:
    def __init__(self, path, library, macros):
        self.ports, cells = read_netlist(path)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.registers = {}
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
        for name, master, pins in cells:
            if master in library:
                kind = "register" if library[master]["sequential"] else "gate"
                directions = {pin: library[master]["pins"].get(pin, ("input", None))[0] for pin in pins}
            elif master in macros:
                kind = "macro"
                directions = {pin: macros[master].get(re.sub(r"\[\d+\]$", "", pin), "input") for pin in pins}
            else:
                raise SystemExit(f"{path}: no view of {master} ({name})")
            self.cells[name] = (master, kind, pins, directions)
            if kind == "register":
                self.registers[base_name(name)] = name
            for pin, net in pins.items():
                if directions[pin] == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: {net} has two drivers")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def endpoints(self):
        """Data pins of registers, input pins of macros, output ports; clocks left out."""
        found = {}
        for name, (master, kind, pins, directions) in self.cells.items():
            if kind == "gate":
                continue
            for pin, net in pins.items():
                if directions[pin] != "input" or pin in ("CLK", "clk"):
                    continue
                key = ("register", base_name(name), pin) if kind == "register" else ("macro", name, pin)
                found[key] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def leaf_key(self, net):
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"{net} has no driver")
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source[1], source[2]
        master, kind, pins, directions = self.cells[name]
        if kind == "register":
            return ("register", base_name(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def cone(self, net, into):
        """Gates of the fan-in cone of a net, in the order that evaluates them, and its leaves."""
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in into["nets"] and not expanded:
                continue
            key = self.leaf_key(current)
            if key is not None:
                into["nets"][current] = key
                into["leaves"].add(current)
                continue
            name = self.driver[current][1]
            master, kind, pins, directions = self.cells[name]
            inputs = [pins[pin] for pin in pins if directions[pin] != "output"]
            if expanded:
                if name not in into["gates"]:
                    into["gates"][name] = None
                continue
            into["nets"][current] = None
            stack.append((current, True))
            for input_net in inputs:
                if input_net not in into["nets"]:
                    stack.append((input_net, False))
        return into


def simulate(design, library, compiled, gates, leaf_values, mask):
    values = {}
    for net, key in leaf_values.items():
        values[net] = key
    for name in gates:
        master, kind, pins, directions = design.cells[name]
        env = {pin: values[net] for pin, net in pins.items() if directions[pin] != "output"}
        env["M"] = mask
        for pin, net in pins.items():
            if directions[pin] == "output":
                function = compiled[master][pin]
                values[net] = eval(function, {"env": env, "M": mask})
    return values


def leaf_value(key, state, width):
    """Value of a leaf: a register's Q is its state and QN the complement."""
    mask = (1 << width) - 1
    if key[0] == "register":
        seed_key = ("register", key[1])
        value = state.setdefault(seed_key, random.getrandbits(width))
        return value ^ mask if key[2].startswith("QN") else value
    return state.setdefault(key, random.getrandbits(width))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the start")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="a cell or macro library")
    parser.add_argument("--out", required=True, help="Tcl file for the ECO stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--width", type=int, default=4096, help="random values per leaf")
    args = parser.parse_args()

    library = {}
    macros = {}
    for path in args.lib:
        for name, cell in read_liberty(pathlib.Path(path)).items():
            if any(function for direction, function in cell["pins"].values()) or cell["sequential"]:
                library[name] = cell
            else:
                macros[name] = {pin: direction for pin, (direction, function) in cell["pins"].items()}
    trees = {name: {pin: parse_function(function) for pin, (direction, function) in cell["pins"].items()
                    if direction == "output" and function and not cell["sequential"]}
             for name, cell in library.items()}
    compiled = {name: {pin: compile(python_text(tree), f"{name}/{pin}", "eval") for pin, tree in pins.items()}
                for name, pins in trees.items()}

    old = Design(args.old, library, macros)
    new = Design(args.new, library, macros)
    old_ends = old.endpoints()
    new_ends = new.endpoints()

    removed = sorted(set(old.registers) - set(new.registers))
    if removed:
        raise SystemExit(f"registers that the new netlist no longer has: {removed[:5]}")
    lost = sorted(str(key) for key in set(old_ends) - set(new_ends))
    if lost:
        raise SystemExit(f"endpoints that the new netlist no longer has: {lost[:5]}")

    random.seed(1)
    mask = (1 << args.width) - 1
    state = {}
    changed = []
    added = []
    to_prove = []
    for key, new_net in sorted(new_ends.items()):
        if key not in old_ends:
            added.append(key)
            continue
        new_cone = new.cone(new_net, {"nets": {}, "gates": {}, "leaves": set()})
        old_cone = old.cone(old_ends[key], {"nets": {}, "gates": {}, "leaves": set()})
        new_values = simulate(new, library, compiled, new_cone["gates"],
                              {net: leaf_value(new_cone["nets"][net], state, args.width)
                               for net in sorted(new_cone["leaves"])}, mask)
        old_values = simulate(old, library, compiled, old_cone["gates"],
                              {net: leaf_value(old_cone["nets"][net], state, args.width)
                               for net in sorted(old_cone["leaves"])}, mask)
        if new_values[new_net] != old_values[old_ends[key]]:
            changed.append(key)
        else:
            to_prove.append((key, old_cone, new_cone))

    # Endpoints that agree on every random value are proved equal by the solver; one that it
    # cannot prove counts as changed, which only copies a cone that may not need it
    different, undecided = prove(to_prove, old, new, old_ends, new_ends, trees,
                                 pathlib.Path(args.out).with_suffix(".smt2"))
    changed = sorted(changed + different + undecided)

    # Cones to copy: every changed or added endpoint's, from the new netlist. Each gate also
    # records the registers (by bus name) whose cones hold it, for the ECO's placement.
    copy = {"nets": {}, "gates": {}, "leaves": set()}
    homes = {}
    for key in changed + added:
        single = new.cone(new_ends[key], {"nets": {}, "gates": {}, "leaves": set()})
        for gate in single["gates"]:
            homes.setdefault(gate, set()).add(re.sub(r"\[\d+\]$", "", key[1]))
        new.cone(new_ends[key], copy)
    new_registers = sorted({key[1] for key in added if key[0] == "register"})

    def net_ref(net):
        if net in copy["leaves"]:
            leaf = copy["nets"][net]
            if leaf[0] == "register" and leaf[1] in new_registers:
                return ["new", "eco_" + sanitize(net)]
            if leaf[0] == "register":
                return ["register", leaf[1], leaf[2]]
            return list(leaf)
        return ["new", "eco_" + sanitize(net)]

    lines = ["# Generated by eco/cones.py from the start's and the changed RTL's synthesized netlists"]
    lines.append("set eco_cells {")
    for name in copy["gates"]:
        master, kind, pins, directions = new.cells[name]
        connections = " ".join(f"{pin} {tcl_list(net_ref(net))}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{eco_{sanitize(name)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for base in new_registers:
        name = new.registers[base]
        master, kind, pins, directions = new.cells[name]
        connections = " ".join(f"{pin} {tcl_list(net_ref(net) if directions[pin] != 'output' else ['new', 'eco_' + sanitize(net)])}"
                               for pin, net in sorted(pins.items()) if pin not in ("CLK",))
        lines.append(f"  {{{tcl_word(name)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_homes {")
    for name in copy["gates"]:
        lines.append(f"  eco_{sanitize(name)} {tcl_list(sorted(homes[name]))}")
    lines.append("}")

    # Registers (by bus name), ports and macros that each gate reads, for the same purpose
    support = {}

    def support_of(net):
        if net in support:
            return support[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in support:
                stack.pop()
                continue
            key = new.leaf_key(current)
            if key is not None:
                support[current] = frozenset([re.sub(r"\[\d+\]$", "", key[1])])
                stack.pop()
                continue
            master, kind, pins, directions = new.cells[new.driver[current][1]]
            inputs = [pins[pin] for pin in pins if directions[pin] != "output"]
            pending = [input_net for input_net in inputs if input_net not in support]
            if pending:
                stack.extend(pending)
                continue
            support[current] = frozenset().union(*(support[input_net] for input_net in inputs))
            stack.pop()
        return support[net]

    lines.append("set eco_support {")
    for name in copy["gates"]:
        master, kind, pins, directions = new.cells[name]
        reads = set()
        for pin, net in pins.items():
            if directions[pin] == "output":
                reads |= support_of(net)
        lines.append(f"  eco_{sanitize(name)} {tcl_list(sorted(reads))}")
    lines.append("}")
    lines.append("set eco_endpoints {")
    for key in changed:
        lines.append(f"  {{{tcl_list(list(key))} {tcl_list(net_ref(new_ends[key]))}}}")
    lines.append("}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    report = [f"endpoints compared {len(new_ends) - len(added)}",
              f"endpoints proved unchanged {len(to_prove) - len(different) - len(undecided)}",
              f"endpoints changed {len(changed)} ({len(different)} found by the solver alone,"
              f" {len(undecided)} undecided and copied as changed)",
              f"registers added {len(new_registers)}",
              f"gates copied {len(copy['gates'])}"]
    report += [f"  changed {' '.join(key)}" for key in changed]
    report += [f"  added {name}" for name in new_registers]
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:4]))
    return 0


def leaf_smt(key):
    if key[0] == "register":
        state = "s_" + sanitize(key[1])
        return f"(not {state})" if key[2].startswith("QN") else state, state
    symbol = "l_" + sanitize("_".join(key))
    return symbol, symbol


def prove(items, old, new, old_ends, new_ends, trees, smt_path):
    """Each endpoint's two cones equal, by one solver run over all of them."""
    if not items:
        return [], []
    declared = set()
    defined = set()
    # A resource limit rather than a time-out, so that the answers do not depend on the load
    lines = ["(set-option :rlimit 50000000)"]

    def define(design, prefix, cone):
        for net in sorted(cone["leaves"]):
            expression, symbol = leaf_smt(cone["nets"][net])
            if symbol not in declared:
                declared.add(symbol)
                lines.insert(1, f"(declare-const {symbol} Bool)")
            name = f"{prefix}{sanitize(net)}"
            if name not in defined:
                defined.add(name)
                lines.append(f"(define-fun {name} () Bool {expression})")
        for gate in cone["gates"]:
            master, kind, pins, directions = design.cells[gate]
            inputs = {pin: f"{prefix}{sanitize(net)}" for pin, net in pins.items() if directions[pin] != "output"}
            for pin, net in pins.items():
                name = f"{prefix}{sanitize(net)}"
                if directions[pin] == "output" and name not in defined:
                    defined.add(name)
                    lines.append(f"(define-fun {name} () Bool {smt_text(trees[master][pin], inputs)})")

    for key, old_cone, new_cone in items:
        define(old, "o_", old_cone)
        define(new, "n_", new_cone)
    for key, old_cone, new_cone in items:
        lines.append(f"(push) (assert (not (= o_{sanitize(old_ends[key])} n_{sanitize(new_ends[key])}))) (check-sat) (pop)")
    smt_path.write_text("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", str(smt_path)], capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(items):
        raise SystemExit(f"the solver gave {len(answers)} answers for {len(items)} endpoints: {result.stderr[:400]}")
    different = [key for (key, old_cone, new_cone), answer in zip(items, answers) if answer == "sat"]
    undecided = [key for (key, old_cone, new_cone), answer in zip(items, answers) if answer not in ("sat", "unsat")]
    return different, undecided


def sanitize(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def tcl_word(text):
    return "{" + text + "}"


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


if __name__ == "__main__":
    sys.exit(main())
