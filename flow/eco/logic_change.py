#!/usr/bin/env python3

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

WIDTH = 65536
MASK = (1 << WIDTH) - 1

# NETLISTS
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}:,.;=]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# An escaped name keeps its brackets escaped, as the database spells it.
def name_of(token):
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path, top):
        self.vectors = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        text = strip_comments(Path(path).read_text())
        match = re.search(rf"\bmodule\s+\\?{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise SystemExit(f"{path}: no module {top}")
        body = match.group(1)
        statements = body.split(";")[1:]
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if tokens:
                self.statement(tokens)

    def bits(self, name, low=None, high=None):
        if low is None and name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if low is None:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def declaration(self, tokens):
        kind = tokens[0]
        rest = tokens[1:]
        span = None
        if rest and rest[0] == "[":
            span = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for token in rest:
            if token == ",":
                continue
            name = name_of(token)
            if span:
                self.vectors[name] = span
            if kind in ("input", "output"):
                bits = self.bits(name) if span else [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)

    def expression(self, tokens, position):
        """Bits of one connection, MSB first, and the next position."""
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                return self.bits(name, low, high), position + 5
            return [f"{name}[{high}]"], position + 3
        return self.bits(name), position

    def statement(self, tokens):
        if tokens[0] in ("input", "output", "wire", "inout"):
            self.declaration(tokens)
            return
        if tokens[0] == "assign":
            equal = tokens.index("=")
            left, _ = self.expression(tokens[1:equal], 0)
            right, _ = self.expression(tokens[equal + 1:], 0)
            self.assigns.extend(zip(left, right))
            return
        master, instance = tokens[0], name_of(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] == ".":
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                bits, position = self.expression(tokens, position + 3)
                pins[pin] = bits
            position += 1
        self.instances[instance] = (master, pins)


# CELLS
def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body)) or "clock_gating_integrated_cell" in body
        for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[match.end() - 1:block_end(body, match.end() - 1) + 1]
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body).group(1)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction == "input":
                self.inputs.append(match.group(1))
            elif direction == "output":
                self.outputs[match.group(1)] = function.group(1) if function else None
        self.evaluate = {}
        if not self.sequential:
            for pin, function in self.outputs.items():
                if function is None:
                    raise SystemExit(f"{name}/{pin}: no function")
                text = function.replace("!", "~").replace("*", "&").replace("+", "|")
                if not re.fullmatch(r"[\w\s()~&|^]*", text):
                    raise SystemExit(f"{name}/{pin}: unsupported function {function}")
                text = re.sub(r"\b0\b", "0", text)
                text = re.sub(r"\b1\b", "MASK", text)
                self.evaluate[pin] = compile(f"({text}) & MASK", name, "eval")

    @property
    def is_buffer(self):
        return not self.sequential and len(self.inputs) == 1 and len(self.outputs) == 1 and \
            list(self.outputs.values())[0].strip() == self.inputs[0]


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = Cell(name, text[match.end() - 1:block_end(text, match.end() - 1) + 1])
    missing = wanted - set(cells)
    if missing:
        raise SystemExit(f"no Liberty cell for {sorted(missing)}")
    return cells


# CONNECTIVITY AND VALUES
class Design:
    def __init__(self, netlist, cells, block_ports, seed):
        self.seed = seed
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name in netlist.inputs:
            self.driver[name] = ("port", name)
        for name in netlist.outputs:
            self.loads[name].append(("port", name))
        for left, right in netlist.assigns:
            self.driver[left] = ("assign", right)
            self.loads[right].append(("assign", left))
        for instance, (master, pins) in netlist.instances.items():
            if master in block_ports:
                directions = block_ports[master]
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        key = (instance, f"{pin}[{len(bits) - 1 - index}]" if pin in directions["vectors"] else pin)
                        if directions[pin] == "output":
                            self.driver[bit] = ("block",) + key
                        else:
                            self.loads[bit].append(("block",) + key)
                continue
            cell = cells[master]
            for pin, bits in pins.items():
                if not bits:
                    continue
                if pin in cell.outputs:
                    self.driver[bits[0]] = ("cell", instance, pin)
                else:
                    self.loads[bits[0]].append(("cell", instance, pin))
        self.values = {}
        self.supports = {}

    def variable(self, key, random_bits):
        if key not in random_bits:
            random_bits[key] = random.Random(f"{self.seed}:{key}").getrandbits(WIDTH)
        return random_bits[key]

    def value(self, net, random_bits, mask=MASK):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = mask if current == "1'b1" else 0
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                raise SystemExit(f"net {current} has no driver")
            if driver[0] == "port":
                self.values[current] = 0 if current == "scan_en" else self.variable("port:" + current, random_bits)
            elif driver[0] == "block":
                self.values[current] = self.variable(f"block:{driver[1]}:{driver[2]}", random_bits)
            elif driver[0] == "assign":
                if driver[1] not in self.values:
                    stack.append(driver[1])
                    continue
                self.values[current] = self.values[driver[1]]
            else:
                instance, pin = driver[1], driver[2]
                master, pins = self.netlist.instances[instance]
                cell = self.cells[master]
                if master.startswith("TIEHI"):
                    self.values[current] = mask
                elif master.startswith("TIELO"):
                    self.values[current] = 0
                elif cell.sequential:
                    state = self.variable("register:" + instance, random_bits)
                    function = (cell.outputs[pin] or "").strip()
                    self.values[current] = (~state & mask) if function.startswith("I") and function.endswith("N") else state
                else:
                    pending = [pins[input_pin][0] for input_pin in cell.inputs
                               if pins.get(input_pin) and pins[input_pin][0] not in self.values]
                    if pending:
                        stack.extend(pending)
                        continue
                    scope = {"MASK": mask}
                    for input_pin in cell.inputs:
                        scope[input_pin] = self.values[pins[input_pin][0]] if pins.get(input_pin) else 0
                    self.values[current] = eval(cell.evaluate[pin], scope)
            stack.pop()
        return self.values[net]

    def support(self, net):
        """Variables that a net depends on, or None past the limit."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if current in ("1'b0", "1'b1") or driver is None:
                self.supports[current] = frozenset()
            elif driver[0] == "port":
                self.supports[current] = frozenset() if current == "scan_en" else frozenset(["port:" + current])
            elif driver[0] == "block":
                self.supports[current] = frozenset([f"block:{driver[1]}:{driver[2]}"])
            elif driver[0] == "assign":
                if driver[1] not in self.supports:
                    stack.append(driver[1])
                    continue
                self.supports[current] = self.supports[driver[1]]
            else:
                master, pins = self.netlist.instances[driver[1]]
                cell = self.cells[master]
                if master.startswith("TIE"):
                    self.supports[current] = frozenset()
                elif cell.sequential:
                    self.supports[current] = frozenset(["register:" + driver[1]])
                else:
                    inputs = [pins[pin][0] for pin in cell.inputs if pins.get(pin)]
                    pending = [net for net in inputs if net not in self.supports]
                    if pending:
                        stack.extend(pending)
                        continue
                    self.supports[current] = frozenset().union(*[self.supports[net] for net in inputs])
            stack.pop()
        return self.supports[net]

    def exact(self, net, variables, fixed=None):
        """Truth table of a net over the variables, with the rest of its support fixed."""
        size = 1 << len(variables)
        full = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(variables):
            block = 1 << index
            unit = ((1 << block) - 1) << block
            period = block * 2
            pattern = 0
            for start in range(0, size, period):
                pattern |= unit << start
            patterns[key] = pattern & full
        for key, level in (fixed or {}).items():
            patterns[key] = full if level else 0
        saved = self.values
        self.values = {}
        try:
            table = self.value(net, patterns, full)
        finally:
            self.values = saved
        return table

    def evaluate_with(self, net, patterns):
        saved = self.values
        self.values = {}
        try:
            return self.value(net, patterns)
        finally:
            self.values = saved

    def endpoints(self):
        """Each compared endpoint with the net that it reads."""
        found = {}
        for instance, (master, pins) in self.netlist.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                continue
            if cell.sequential:
                for pin in ("D", "ENA"):
                    if pins.get(pin):
                        found[f"{instance}/{pin}"] = pins[pin][0]
        for net, loads in self.loads.items():
            for load in loads:
                if load[0] == "block":
                    found[f"{load[1]}/{load[2]}"] = net
                elif load[0] == "port":
                    found[load[1]] = net
        return found


def block_ports_of(path, module):
    netlist = Netlist(path, module)
    directions = {}
    vectors = set(name for name in netlist.vectors)
    for bit in netlist.inputs:
        directions[bit.split("[")[0]] = "input"
    for bit in netlist.outputs:
        directions[bit.split("[")[0]] = "output"
    directions["vectors"] = vectors
    return {module: directions}


def routed_high(def_path, layers):
    """Nets of the DEF with wiring on any of the layers."""
    high = set()
    in_nets = False
    current = None
    pattern = re.compile(r"\b(" + "|".join(layers) + r")\b")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1]
            if current and pattern.search(stripped) and ("ROUTED" in stripped or "NEW" in stripped):
                high.add(current)
    return high


# CHANGE
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--changed", required=True, help="netlist of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the routed layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE:NETLIST of a hard block")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--support-limit", type=int, default=18)
    parser.add_argument("--held-layers", nargs="+", default=["M6", "M7", "M8", "M9"])
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    block_ports = {}
    for entry in args.block:
        module, path = entry.split(":", 1)
        block_ports.update(block_ports_of(path, module))
    routed_netlist = Netlist(args.routed, args.top)
    changed_netlist = Netlist(args.changed, args.top)
    wanted = set(master for master, _ in routed_netlist.instances.values()) | \
        set(master for master, _ in changed_netlist.instances.values())
    cells = read_cells(args.liberty, wanted - set(block_ports))
    routed = Design(routed_netlist, cells, block_ports, args.seed)
    changed = Design(changed_netlist, cells, block_ports, args.seed)
    random_bits = {}

    # REGISTERS MATCH BY NAME
    def registers(design):
        return set(name for name, (master, _) in design.netlist.instances.items()
                   if master in cells and cells[master].sequential and "D" in cells[master].inputs)
    only_routed = registers(routed) - registers(changed)
    only_changed = registers(changed) - registers(routed)
    if only_routed or only_changed:
        raise SystemExit(f"registers differ: routed only {sorted(only_routed)[:5]}, changed only {sorted(only_changed)[:5]}")

    # CHANGED ENDPOINTS
    routed_ends = routed.endpoints()
    changed_ends = changed.endpoints()
    # Scan chains exist only in the layout.
    def scan(end):
        return end.startswith("scan_out") or "/scan_in" in end
    compared = sorted(end for end in set(routed_ends) & set(changed_ends) if not scan(end))
    unmatched = sorted(end for end in set(routed_ends) ^ set(changed_ends) if not scan(end))
    if unmatched:
        raise SystemExit(f"endpoints in one netlist only: {unmatched[:10]}")
    differing = [end for end in compared
                 if routed.value(routed_ends[end], random_bits) != changed.value(changed_ends[end], random_bits)]
    if not differing:
        raise SystemExit("the netlists agree at every endpoint")

    # BOUNDS FROM THE SYNTHESIZED CONE
    # The whole fan-in of each changed endpoint, up to registers and ports, in
    # the changed netlist (the most a change can add) and in the routed one
    # (the most it can leave dead), with every net on their pins.
    def full_cone(design, nets):
        gates, seen, work = set(), set(), list(nets)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if not driver or driver[0] != "cell":
                continue
            master, pins = design.netlist.instances[driver[1]]
            if cells[master].sequential or master.startswith("TIE"):
                continue
            gates.add(driver[1])
            work.extend(pins[pin][0] for pin in cells[master].inputs if pins.get(pin))
        return gates, seen

    bound_added, bound_added_nets = full_cone(changed, [changed_ends[end] for end in differing])
    bound_removed, bound_removed_nets = full_cone(routed, [routed_ends[end] for end in differing])

    # NETS OF THE ROUTED LAYOUT BY VALUE
    high = routed_high(args.def_path, args.held_layers)
    by_value = defaultdict(list)
    for net in routed.driver:
        if net.startswith("1'b"):
            continue
        by_value[routed.value(net, random_bits)].append(net)
    constants = {0, MASK}

    # A port's own net runs from its pin to the port buffer, so the buffered
    # copy is taken where there is one.
    def preferred(candidates):
        def rank(net):
            return (net in high, routed.driver[net][0] == "port", net)
        return sorted(candidates, key=rank)[0]

    # CONE OF THE CHANGED NETLIST
    # A net of the changed netlist is taken from the layout where a routed net
    # has its value, and otherwise its gate is copied. Nets wired on the held
    # layers are never taken, since a new load would move their wiring.
    new_cells = []
    new_nets = {}
    reused = {}
    count = 0
    cone_memo = {}

    # Equal signatures only propose a match: it is taken once the truth tables
    # over the joint support agree, and never where that support is too wide.
    # Past the limit, the last variables are enumerated one assignment at a
    # time, up to 16 assignments. A wider support is compared on three more
    # random sets, with ones at a quarter, a half and three quarters, and the
    # match is counted as simulated only: the equivalence check of the
    # changed layout decides.
    simulated = set()

    def tables_of(pairs, variables, fixed=None, patterns=None):
        if patterns is not None:
            return [design.evaluate_with(net, patterns) for design, net in pairs]
        return [design.exact(net, variables, fixed) for design, net in pairs]

    def agree(tables, gate):
        return tables[0] == tables[1] if gate is None else gate(tables[0], tables[1]) == tables[2]

    def proven(pairs, gate=None):
        support = frozenset()
        for design, net in pairs:
            support |= design.support(net)
        variables = sorted(support)
        if len(variables) <= args.support_limit + 4:
            tabled, enumerated = variables[:args.support_limit], variables[args.support_limit:]
            for assignment in range(1 << len(enumerated)):
                fixed = {key: (assignment >> index) & 1 for index, key in enumerate(enumerated)}
                if not agree(tables_of(pairs, tabled, fixed), gate):
                    return False
            return True
        for weight in (1, 2, 3):
            generator = random.Random(f"{args.seed}:{weight}:{len(variables)}")
            patterns = {}
            for key in variables:
                first, second = generator.getrandbits(WIDTH), generator.getrandbits(WIDTH)
                patterns[key] = (first & second) if weight == 1 else first if weight == 2 else (first | second)
            if not agree(tables_of(pairs, variables, patterns=patterns), gate):
                return False
        simulated.add(tuple(net for _, net in pairs))
        return True

    def match(net):
        value = changed.value(net, random_bits)
        if value in constants:
            return None
        candidates = [old for old in by_value.get(value, []) if old not in high]
        for old in sorted(candidates, key=lambda old: (routed.driver[old][0] == "port", old)):
            if proven([(changed, net), (routed, old)]):
                return old
        return None

    def cone(net):
        if net in cone_memo:
            return cone_memo[net]
        cone_memo[net] = None
        if match(net):
            cone_memo[net] = frozenset()
            return cone_memo[net]
        driver = changed.driver[net]
        if driver[0] != "cell":
            return None
        master, pins = changed.netlist.instances[driver[1]]
        if cells[master].sequential:
            return None
        gates = {driver[1]}
        for pin in cells[master].inputs:
            part = cone(pins[pin][0])
            if part is None:
                return None
            gates |= part
        cone_memo[net] = frozenset(gates)
        return cone_memo[net]

    def new_name():
        nonlocal count
        count += 1
        return f"{args.prefix}{count}", f"{args.prefix}net{count}"

    def place_net(net):
        if net in new_nets:
            return new_nets[net]
        if net in reused:
            return reused[net]
        found = match(net)
        if found:
            reused[net] = found
            return found
        driver = changed.driver[net]
        master, pins = changed.netlist.instances[driver[1]]
        name, output = new_name()
        new_nets[net] = output
        connections = {}
        for pin in cells[master].inputs:
            connections[pin] = place_net(pins[pin][0])
        connections[driver[2]] = output
        new_cells.append((name, master, connections, driver[1]))
        return output

    # CORRECTION OF AN ENDPOINT
    # An endpoint is either rebuilt from the changed netlist's cone, or its old
    # value is corrected by one gate with one signal, whichever adds fewer
    # cells. A correction keeps the old logic, so none of it is swept.
    corrections = (("AND2x2_ASAP7_75t_R", lambda old, signal: old & signal),
                   ("OR2x2_ASAP7_75t_R", lambda old, signal: old | signal))
    candidates_changed = sorted(set(changed.driver) - {"1'b0", "1'b1"})

    def best_plan(old_net, old_value, new_net):
        new_value = changed.value(new_net, random_bits)
        rebuilt = cone(new_net)
        best = (len(rebuilt), "rebuild", None, None) if rebuilt is not None else None
        proposals = []
        for master, gate in corrections:
            for value, nets in by_value.items():
                if value not in constants and gate(old_value, value) == new_value:
                    proposals.extend((1, master, gate, ("routed", net)) for net in nets if net not in high)
            for net in candidates_changed:
                value = changed.value(net, random_bits)
                if value in constants or gate(old_value, value) != new_value:
                    continue
                part = cone(net)
                if part is not None:
                    proposals.append((1 + len(part), master, gate, ("changed", net)))
        for cost, master, gate, signal in sorted(proposals, key=lambda item: (item[0], item[3])):
            if best is not None and cost >= best[0]:
                break
            design = routed if signal[0] == "routed" else changed
            if proven([(routed, old_net), (design, signal[1]), (changed, new_net)], gate):
                best = (cost, "correct", master, signal)
                break
        if best is None:
            raise SystemExit(f"no plan for {new_net} avoids the held layers")
        return best

    # RECONNECTION POINTS
    # Buffers with a single load between an endpoint and its logic stay, so
    # that the repair's hold and port buffers are kept.
    reconnect = []
    plans = []
    for end in differing:
        net = routed_ends[end]
        if "/" in end:
            instance, pin = end.rsplit("/", 1)
            load = ("cell", instance, pin) if not end.startswith("u_tile_") else None
        else:
            load = ("port", end)
        while True:
            driver = routed.driver[net]
            if driver[0] != "cell":
                break
            master = routed.netlist.instances[driver[1]][0]
            if not cells[master].is_buffer or len(routed.loads[net]) != 1:
                break
            buffer_pins = routed.netlist.instances[driver[1]][1]
            load = ("cell", driver[1], cells[master].inputs[0])
            net = buffer_pins[cells[master].inputs[0]][0]
        if load is None or load[0] != "cell":
            raise SystemExit(f"endpoint {end} has no cell pin to reconnect")
        cost, kind, master, signal = best_plan(net, routed.value(net, random_bits), changed_ends[end])
        if kind == "rebuild":
            target = place_net(changed_ends[end])
        else:
            side = place_net(signal[1]) if signal[0] == "changed" else signal[1]
            name, target = new_name()
            new_cells.append((name, master, {"A": net, "B": side, "Y": target}, f"correction of {end}"))
        plans.append((end, kind, cost))
        reconnect.append((load[1], load[2], target, net, end))

    # DEAD GATES
    load_count = {net: len(loads) for net, loads in routed.loads.items()}
    for instance, pin, target, old_net, _ in reconnect:
        load_count[old_net] -= 1
        if target in load_count:
            load_count[target] += 1
    for _, _, connections, _ in new_cells:
        for pin, net in connections.items():
            if net in load_count:
                load_count[net] = load_count.get(net, 0) + 1
    removed = []
    kept = []
    work = [old_net for _, _, _, old_net, _ in reconnect]
    while work:
        net = work.pop()
        if load_count.get(net, 0) > 0:
            continue
        driver = routed.driver.get(net)
        if not driver or driver[0] != "cell" or driver[1] in removed:
            continue
        master, pins = routed.netlist.instances[driver[1]]
        if cells[master].sequential:
            continue
        if net in high or any(pins.get(pin) and pins[pin][0] in high for pin in cells[master].inputs):
            kept.append(driver[1])
            continue
        removed.append(driver[1])
        for pin in cells[master].inputs:
            if pins.get(pin):
                load_count[pins[pin][0]] -= 1
                work.append(pins[pin][0])

    # OUTPUT
    touched = set(net for _, _, connections, _ in new_cells for net in connections.values())
    touched |= set(target for _, _, target, _, _ in reconnect)
    touched |= set(old_net for _, _, _, old_net, _ in reconnect)
    removed_nets = set()
    for instance in removed:
        master, pins = routed.netlist.instances[instance]
        for pin, bits in pins.items():
            if not bits:
                continue
            if pin in cells[master].outputs:
                removed_nets.add(bits[0])
            else:
                touched.add(bits[0])
    existing_touched = sorted(net for net in touched if not net.startswith(args.prefix) and net not in removed_nets)
    held = [net for net in existing_touched if net in high]
    if held:
        raise SystemExit(f"the change would move wiring on the held layers: {held}")

    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by flow/eco/logic_change.py from the routed and the changed netlist.\n")
        handle.write("set eco_new_cells {\n")
        for name, master, connections, origin in new_cells:
            pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in connections.items())
            handle.write(f"  {{{name} {master} {{{pairs}}}}}\n")
        handle.write("}\n")
        created = sorted(set(net for _, _, connections, _ in new_cells for net in connections.values() if net.startswith(args.prefix)))
        handle.write("set eco_new_nets {\n" + "".join(f"  {net}\n" for net in created) + "}\n")
        handle.write("set eco_reconnect {\n")
        for instance, pin, target, old_net, end in reconnect:
            handle.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(target)}}}\n")
        handle.write("}\n")
        handle.write("set eco_removed {\n" + "".join(f"  {tcl_word(name)}\n" for name in removed) + "}\n")
        handle.write("set eco_touched_nets {\n" + "".join(f"  {tcl_word(net)}\n" for net in existing_touched) + "}\n")

    with open(args.report, "w") as handle:
        handle.write(f"compared endpoints: {len(compared)}\n")
        handle.write(f"cone of the changed endpoints in the changed netlist: {len(bound_added)} cells, {len(bound_added_nets)} nets\n")
        handle.write(f"cone of the changed endpoints in the routed netlist: {len(bound_removed)} cells, {len(bound_removed_nets)} nets\n")
        handle.write(f"changed endpoints: {len(differing)}\n")
        for end, kind, cost in plans:
            handle.write(f"  {end}: {'rebuilt from the cone' if kind == 'rebuild' else 'corrected'}, {cost} cells\n")
        for instance, pin, target, old_net, end in reconnect:
            handle.write(f"  {end}: {instance}/{pin} from {old_net} to {target}\n")
        handle.write(f"cells added: {len(new_cells)}\n")
        for name, master, connections, origin in new_cells:
            handle.write(f"  {name} {master} (changed netlist {origin})\n")
        handle.write(f"matches shown by simulation only, left to the equivalence check: {len(simulated)}\n")
        for pair in sorted(simulated):
            handle.write(f"  {' '.join(pair)}\n")
        handle.write(f"nets reused: {len(set(reused.values()))}\n")
        for net in sorted(set(reused.values())):
            handle.write(f"  {net}{'  (wired on ' + '/'.join(args.held_layers) + ')' if net in high else ''}\n")
        handle.write(f"cells removed: {len(removed)}\n")
        for name in removed:
            handle.write(f"  {name} {routed.netlist.instances[name][0]}\n")
        handle.write(f"dead cells kept, since an input is wired on {'/'.join(args.held_layers)}: {len(kept)}\n")
        for name in kept:
            handle.write(f"  {name} {routed.netlist.instances[name][0]}\n")
        handle.write(f"existing nets touched: {len(existing_touched)}\n")
        for net in existing_touched:
            handle.write(f"  {net}{'  (wired on ' + '/'.join(args.held_layers) + ')' if net in high else ''}\n")
    print(f"changed endpoints {len(differing)}, cells added {len(new_cells)}, cells removed {len(removed)}, "
          f"existing nets touched {len(existing_touched)}")


if __name__ == "__main__":
    main()
