"""Find the endpoints whose logic differs between two synthesized netlists and write the new netlist's
fan-in cones of those endpoints as a patch for the routed database."""

import argparse
import glob
import json
import random
import re
import subprocess
import sys

WIDTH = 512
MASK = (1 << WIDTH) - 1


# LIBERTY
def read_functions(files):
    """Each cell's output pin functions and whether the cell is a flop, from the Liberty files."""
    cells = {}
    for name in files:
        text = open(name).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            cell = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.group(1), pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin_name] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin_name)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)direction\s*:\s*(\w+)", body, re.S):
                if bus.group(3) == "output":
                    outputs[bus.group(1)] = None
                elif bus.group(3) == "input":
                    inputs.append(bus.group(1))
            sequential = bool(re.search(r"\b(ff|latch)\s*\(", body))
            cells[cell] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    return cells


def parse_function(text):
    """A Liberty function as a tree of ("or" | "xor" | "and", left, right), ("not", operand), pin names
    and the constants 0 and 1."""
    tokens = re.findall(r"\w+|[!*+^()&|]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def disjunction():
        tree = exclusive()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, exclusive())
        return tree

    def exclusive():
        tree = conjunction()
        while peek() == "^":
            take()
            tree = ("xor", tree, conjunction())
        return tree

    def conjunction():
        tree = unary()
        while peek() is not None and (peek() in ("*", "&", "!", "(") or re.match(r"\w", peek())):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, unary())
        return tree

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise ValueError("unbalanced function %r" % text)
            return tree
        if token in ("0", "1"):
            return int(token)
        return token

    tree = disjunction()
    if peek() is not None:
        raise ValueError("unparsed function %r" % text)
    return tree


def python_expression(tree):
    if tree in (0, 1):
        return "MASK" if tree else "0"
    if isinstance(tree, str):
        return "pins[%r]" % tree
    if tree[0] == "not":
        return "(MASK ^ %s)" % python_expression(tree[1])
    operator = {"or": "|", "xor": "^", "and": "&"}[tree[0]]
    return "(%s %s %s)" % (python_expression(tree[1]), operator, python_expression(tree[2]))


def smt_expression(tree, pins):
    if tree in (0, 1):
        return "true" if tree else "false"
    if isinstance(tree, str):
        return pins[tree]
    if tree[0] == "not":
        return "(not %s)" % smt_expression(tree[1], pins)
    return "(%s %s %s)" % (tree[0], smt_expression(tree[1], pins), smt_expression(tree[2], pins))


def compile_function(text):
    return compile(python_expression(parse_function(text)), text, "eval")


# NETLIST
def read_netlist(path):
    """Instances, ports and aliases of a flat structural Verilog netlist written by Yosys."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+\S+\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(2)
    ports = {"input": [], "output": []}
    for declaration in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        kind = declaration.group(1)
        names = [name.strip() for name in declaration.group(5).split(",")]
        for name in names:
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[kind].append("%s[%d]" % (name, bit))
            else:
                ports[kind].append(name)
    aliases = []
    for assign in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.group(1), match.group(2).strip(), match.group(3)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(,|$)", connections, re.S):
            value = connection.group(2)
            if value.startswith("{"):
                bits = [bit for bit in value.strip("{}").split(",") if bit.strip()]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (connection.group(1), index)] = net_name(bit)
            elif value:
                pins[connection.group(1)] = net_name(value)
        instances[name.lstrip("\\")] = {"master": master, "pins": pins}
    return {"ports": ports, "aliases": aliases, "instances": instances}


def base(pin):
    return pin.split("[")[0]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
        return text
    if re.fullmatch(r"1'b[01]", text):
        return "constant:" + text[-1]
    return re.sub(r"\s+", "", text)


class Design:
    def __init__(self, netlist, functions, rename):
        self.netlist = netlist
        self.functions = functions
        self.rename = rename
        self.parent = {}
        for left, right in netlist["aliases"]:
            self.join(left, right)
        self.driver = {}
        self.flops = {}
        self.macros = {}
        for name, instance in netlist["instances"].items():
            master = instance["master"]
            cell = functions.get(master)
            if cell is None:
                raise SystemExit("eco cones: no Liberty model for %s (%s)" % (master, name))
            if cell["sequential"] and master.startswith(("DFF", "SDF")):
                self.flops[rename.get(name, name)] = name
            elif cell["sequential"] or not all(cell["outputs"].values()):
                self.macros[name] = instance
            for pin, net in instance["pins"].items():
                if base(pin) in cell["outputs"]:
                    self.driver[self.find(net)] = (name, pin)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            if right.startswith("constant:"):
                left, right = right, left
            self.parent[right] = left

    # BOUNDARY
    def boundary(self):
        """Each flop output, input port and macro output, by a name that both netlists share."""
        names = {}
        for key, name in self.flops.items():
            for pin, net in self.netlist["instances"][name]["pins"].items():
                if pin in ("QN", "Q"):
                    names[self.find(net)] = "flop:%s/%s" % (key, pin)
        for port in self.netlist["ports"]["input"]:
            names[self.find(port)] = "port:" + port
        for name, instance in self.macros.items():
            cell = self.functions[instance["master"]]
            for pin, net in instance["pins"].items():
                if base(pin) in cell["outputs"]:
                    names[self.find(net)] = "macro:%s/%s" % (name, pin)
        return names

    def endpoints(self):
        """Each flop data input, output port and macro input, with its net."""
        result = {}
        for key, name in self.flops.items():
            instance = self.netlist["instances"][name]
            result["flop:%s/D" % key] = self.find(instance["pins"]["D"])
        for port in self.netlist["ports"]["output"]:
            result["port:" + port] = self.find(port)
        for name, instance in self.macros.items():
            cell = self.functions[instance["master"]]
            for pin, net in instance["pins"].items():
                if base(pin) in cell["inputs"] and pin != "clk":
                    result["macro:%s/%s" % (name, pin)] = self.find(net)
        return result

    # SIMULATION
    def values(self, stimulus):
        names = self.boundary()
        cache = {}
        compiled = {}

        def value(net):
            net = self.find(net)
            if net in cache:
                return cache[net]
            stack = [net]
            while stack:
                top = stack[-1]
                if top in cache:
                    stack.pop()
                    continue
                if top.startswith("constant:"):
                    cache[top] = MASK if top.endswith("1") else 0
                    stack.pop()
                    continue
                if top in names:
                    cache[top] = stimulus(names[top])
                    stack.pop()
                    continue
                if top not in self.driver:
                    raise SystemExit("eco cones: net %s has no driver" % top)
                name, pin = self.driver[top]
                instance = self.netlist["instances"][name]
                cell = self.functions[instance["master"]]
                inputs = {p: self.find(n) for p, n in instance["pins"].items() if p in cell["inputs"]}
                missing = [n for n in inputs.values() if n not in cache]
                if missing:
                    stack.extend(missing)
                    continue
                key = (instance["master"], pin)
                if key not in compiled:
                    compiled[key] = compile_function(cell["outputs"][pin])
                pins = {p: cache[n] for p, n in inputs.items()}
                cache[top] = eval(compiled[key], {"MASK": MASK, "pins": pins}) & MASK
                stack.pop()
            return cache[net]

        return value

    # EXACT COMPARISON
    def smt(self, prefix, nets, names, declared, lines):
        """Define each net behind the given nets as an SMT function of the boundary signals."""
        defined = set()
        for net in nets:
            stack = [self.find(net)]
            while stack:
                top = stack[-1]
                if top in defined or top.startswith("constant:"):
                    stack.pop()
                    continue
                if top in names:
                    label = names[top]
                    if label not in declared:
                        declared[label] = "b%d" % len(declared)
                        lines.append("(declare-const %s Bool)" % declared[label])
                    defined.add(top)
                    stack.pop()
                    continue
                name, pin = self.driver[top]
                instance = self.netlist["instances"][name]
                cell = self.functions[instance["master"]]
                inputs = {p: self.find(n) for p, n in instance["pins"].items() if p in cell["inputs"]}
                missing = [n for n in inputs.values() if n not in defined and not n.startswith("constant:")]
                if missing:
                    stack.extend(missing)
                    continue
                pins = {p: self.smt_name(prefix, n, names, declared) for p, n in inputs.items()}
                lines.append("(define-fun %s () Bool %s)" % (self.smt_name(prefix, top, names, declared),
                                                            smt_expression(parse_function(cell["outputs"][pin]), pins)))
                defined.add(top)
                stack.pop()

    def smt_name(self, prefix, net, names, declared):
        net = self.find(net)
        if net.startswith("constant:"):
            return "true" if net.endswith("1") else "false"
        if net in names:
            return declared[names[net]]
        return "|%s%s|" % (prefix, net.replace("|", "_"))

    # CONE
    def cone(self, net):
        """The combinational cells behind a net, up to the boundary."""
        names = self.boundary()
        cells = set()
        stack = [self.find(net)]
        seen = set()
        while stack:
            top = stack.pop()
            if top in seen or top in names or top.startswith("constant:"):
                continue
            seen.add(top)
            name, pin = self.driver[top]
            if name in cells:
                continue
            cells.add(name)
            instance = self.netlist["instances"][name]
            cell = self.functions[instance["master"]]
            for p, n in instance["pins"].items():
                if p in cell["inputs"]:
                    stack.append(self.find(n))
        return cells


def stimulus(label):
    generator = random.Random(label)
    return generator.getrandbits(WIDTH)


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[], help="NEW=OLD flop names")
    arguments = parser.parse_args()

    files = []
    for pattern in arguments.liberty:
        files.extend(sorted(glob.glob(pattern)))
    functions = read_functions(files)
    rename = dict(item.split("=", 1) for item in arguments.rename)
    old = Design(read_netlist(arguments.old), functions, {})
    new = Design(read_netlist(arguments.new), functions, rename)

    # REGISTERS
    # The patch keeps every register of the released layout, so each flop of the new netlist must
    # have a namesake there, directly or through a rename.
    unmatched_new = sorted(set(new.flops) - set(old.flops))
    unmatched_old = sorted(set(old.flops) - set(new.flops))
    # A flop whose output wire has no public name keeps the cell number that Yosys gave it, which
    # shifts between netlists. Such flops are paired in order of that number. A wrong pair would
    # change the function of the pair itself and of what it feeds, so it shows as a changed endpoint.
    numbered_new = sorted((n for n in unmatched_new if re.fullmatch(r"_\d+_", n)), key=lambda n: int(n[1:-1]))
    numbered_old = sorted((n for n in unmatched_old if re.fullmatch(r"_\d+_", n)), key=lambda n: int(n[1:-1]))
    if len(numbered_new) == len(numbered_old):
        for new_name, old_name in zip(numbered_new, numbered_old):
            new.flops[old_name] = new.flops.pop(new_name)
        print("eco cones: %d numbered flops paired in order" % len(numbered_new))
        unmatched_new = sorted(set(new.flops) - set(old.flops))
        unmatched_old = sorted(set(old.flops) - set(new.flops))
    for name in unmatched_new:
        print("eco cones: new flop %s has no namesake in the released netlist" % name)
    for name in unmatched_old:
        print("eco cones: released flop %s has no namesake in the new netlist" % name)
    if unmatched_new or unmatched_old:
        sys.exit(1)

    # CHANGED ENDPOINTS
    # Both netlists are simulated on the same random values at every shared boundary signal.
    old_value = old.values(stimulus)
    new_value = new.values(stimulus)
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    if set(old_endpoints) != set(new_endpoints):
        print("eco cones: endpoints differ: %s" % sorted(set(old_endpoints) ^ set(new_endpoints)))
        sys.exit(1)
    differing = sorted(e for e in new_endpoints if old_value(old_endpoints[e]) != new_value(new_endpoints[e]))
    print("eco cones: %d endpoints, %d differ on %d random patterns" % (len(new_endpoints), len(differing), WIDTH))

    # Random patterns can miss a condition that needs many inputs at once, so every endpoint that they
    # leave equal is compared exactly by an SMT solver.
    old_names = old.boundary()
    new_names = new.boundary()
    declared = {}
    lines = ["(set-logic QF_UF)"]
    undecided = [e for e in sorted(new_endpoints) if e not in differing]
    old.smt("o", [old_endpoints[e] for e in undecided], old_names, declared, lines)
    new.smt("n", [new_endpoints[e] for e in undecided], new_names, declared, lines)
    for endpoint in undecided:
        lines.append("(push 1)")
        lines.append("(assert (not (= %s %s)))" % (old.smt_name("o", old_endpoints[endpoint], old_names, declared),
                                                   new.smt_name("n", new_endpoints[endpoint], new_names, declared)))
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    smt_file = arguments.patch + ".smt2"
    open(smt_file, "w").write("\n".join(lines) + "\n")
    result = subprocess.run(["z3", "-smt2", smt_file], capture_output=True, text=True)
    answers = result.stdout.split()
    if result.returncode != 0 or len(answers) != len(undecided) or any(a not in ("sat", "unsat") for a in answers):
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit("eco cones: the solver gave no answer for every endpoint")
    proved_changed = [e for e, answer in zip(undecided, answers) if answer == "sat"]
    print("eco cones: %d endpoints compared by the solver, %d more differ" % (len(undecided), len(proved_changed)))
    changed = sorted(differing + proved_changed)
    print("eco cones: %d endpoints changed" % len(changed))

    # CONES
    boundary = new.boundary()
    cells = set()
    for endpoint in changed:
        cone = new.cone(new_endpoints[endpoint])
        print("eco cones: %s, %d cells" % (endpoint, len(cone)))
        cells |= cone
    nets = {}
    patch_cells = []
    for name in sorted(cells):
        instance = new.netlist["instances"][name]
        pins = {}
        for pin, net in sorted(instance["pins"].items()):
            net = new.find(net)
            if net in boundary:
                pins[pin] = boundary[net]
            elif net.startswith("constant:"):
                pins[pin] = net
            else:
                pins[pin] = nets.setdefault(net, "net:%d" % len(nets))
        patch_cells.append({"name": name, "master": instance["master"], "pins": pins})
    hookups = []
    for endpoint in changed:
        net = new_endpoints[endpoint]
        if net in boundary:
            source = boundary[net]
        elif net.startswith("constant:"):
            source = net
        else:
            source = nets[net]
        hookups.append({"endpoint": endpoint, "source": source})
    print("eco cones: %d cells and %d nets in the patch" % (len(patch_cells), len(nets)))
    json.dump({"changed": changed, "cells": patch_cells, "hookups": hookups}, open(arguments.patch, "w"), indent=1)


if __name__ == "__main__":
    main()
