"""Logic cones of a functional change: the endpoints whose function differs between two synthesized netlists of one
top, and the cells of the changed netlist that drive them, cut at registers, ports, memories and blocks."""
import argparse
import gzip
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
INSTANCE = re.compile(r"^(\S+) (\\\S+|\S+) ?\((.*)\)$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def output_pins(lef_files):
    """Output pins of every master in the LEFs."""
    outputs = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    # a bus is named by its bits in the LEF and as a whole in the netlist
                    outputs[macro].update({pin, pin.split("[")[0]})
    return outputs


def cell_functions(liberty_files):
    """Each cell's output functions from Liberty, as Python expressions over its input pins."""
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1).replace("*", "&").replace("+", "|").replace("!", "~")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def async_pins(liberty_files):
    """Each register's asynchronous clear and preset pins from Liberty, with the level at which they rest."""
    found = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(clear|preset)\s*:\s*"\s*(!?)\s*(\w+)\s*"\s*;', line)
                if match and cell:
                    found.setdefault(cell, {})[match.group(3)] = 1 if match.group(2) else 0
    return found


def read_netlist(path):
    """Instances as name -> (master, {pin: net}), and the input and output port bits, one statement at a time."""
    cells = {}
    inputs, outputs = set(), set()
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        port = re.match(r"^(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)$", statement)
        if port:
            direction, high, low, name = port.groups()
            bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (inputs if direction == "input" else outputs).update(bits)
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    return cells, inputs, outputs


def bus_bits(text):
    return [bit.strip() for bit in text.strip("{} ").split(",")]


def register_name(name):
    """A register's name without synthesis's cell suffix, so that both netlists agree."""
    return name.split("$")[0]


class Netlist:

    def __init__(self, path, outputs_of):
        self.cells, self.inputs, self.outputs = read_netlist(path)
        self.outputs_of = outputs_of
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin not in outputs_of.get(master, ()):
                    continue
                if net.startswith("{"):
                    # a block's bus output, most significant bit first
                    bits = bus_bits(net)
                    for position, bit in enumerate(bits):
                        self.driver[bit] = (name, f"{pin}[{len(bits) - 1 - position}]")
                else:
                    self.driver[net] = (name, pin)
        self.values = {}

    def driver_of_ref(self, ref):
        """The net that a cell's output pin drives, the cell named as register_name gives it."""
        if not hasattr(self, "ref_nets"):
            self.ref_nets = {}
            for name, (master, pins) in self.cells.items():
                for pin, net in pins.items():
                    if pin in self.outputs_of.get(master, ()):
                        self.ref_nets[f"{register_name(name)}/{pin}"] = net
        return self.ref_nets[ref]

    def is_leaf_cell(self, master):
        return bool(SEQUENTIAL.match(master)) or master not in self.outputs_of or not self.outputs_of[master] or \
            master.startswith(("fakeram", "fakeregfile", "eme_"))

    def leaf(self, net):
        """The name of what drives a net at a cut, or None for a combinational driver."""
        if net in self.inputs or re.match(r"^1'b[01]$", net):
            return net
        if net not in self.driver:
            return f"undriven {net}"
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if self.is_leaf_cell(master):
            return f"{register_name(name)}/{pin}"
        return None

    def value(self, net, functions, width, seed):
        """The net's values on random leaf values, one bit a pattern. A bus of a block's pin gives one value a bit."""
        if net.startswith("{"):
            return tuple(self.value(bit, functions, width, seed) for bit in bus_bits(net))
        mask = (1 << width) - 1
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf in ("1'b0", "1'b1"):
                    self.values[top] = mask if leaf == "1'b1" else 0
                else:
                    self.values[top] = random.Random(f"{seed}:{leaf}").getrandbits(width)
                stack.pop()
                continue
            name, pin = self.driver[top]
            master, pins = self.cells[name]
            inputs = {p: n for p, n in pins.items() if p not in self.outputs_of[master]}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.values[n] for p, n in inputs.items()}
            function = functions[master][pin]
            if function in ("0", "1"):
                self.values[top] = mask if function == "1" else 0
            else:
                self.values[top] = eval(function, {}, scope) & mask
            stack.pop()
        return self.values[net]

    def endpoints(self, ignore=()):
        """Every cut input: register and block input pins and output ports, by a name both netlists share."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_leaf_cell(master) or not self.outputs_of.get(master):
                continue
            for pin, net in pins.items():
                if pin in self.outputs_of.get(master, ()) or pin in ("CLK", "clk_core", "clk_state") or pin in ignore:
                    continue
                found[f"{register_name(name)}/{pin}"] = (name, pin, net)
        for port in self.outputs:
            found[port] = (None, port, port)
        return found

    def cone(self, net, shared):
        """Combinational cells behind a net up to its leaves, and the leaf nets. A net inside the cone with the
        function of a net of the start is taken from the start, through shared (net to the start's net)."""
        cells, leaves = set(), set()
        stack = bus_bits(net) if net.startswith("{") else [net]
        root = set(stack)
        while stack:
            top = stack.pop()
            if self.leaf(top) is not None or (top not in root and top in shared):
                leaves.add(top)
                continue
            name, _ = self.driver[top]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.cells[name]
            for p, n in pins.items():
                if p not in self.outputs_of[master]:
                    stack.extend(bus_bits(n) if n.startswith("{") else [n])
        return cells, leaves


def leaf_register(leaf):
    """The register of a leaf name, without escapes, and its output pin."""
    name, _, pin = leaf.rpartition("/")
    return name.strip("\\ "), pin


def table(netlist, functions, net, variables, width, memo):
    """The net's truth table over the registers in variables (name to pattern), or None if any other leaf reaches
    it. An output pin named QN gives the register's value inverted."""
    mask = (1 << width) - 1
    stack = [net]
    while stack:
        top = stack[-1]
        if top in memo:
            stack.pop()
            continue
        leaf = netlist.leaf(top)
        if leaf is not None:
            if leaf in ("1'b0", "1'b1"):
                memo[top] = mask if leaf == "1'b1" else 0
            else:
                register, pin = leaf_register(leaf)
                pattern = variables.get(register)
                memo[top] = None if pattern is None else (~pattern & mask if pin == "QN" else pattern)
            stack.pop()
            continue
        name, pin = netlist.driver[top]
        master, pins = netlist.cells[name]
        inputs = {p: n for p, n in pins.items() if p not in netlist.outputs_of[master]}
        missing = [n for n in inputs.values() if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        if any(memo[n] is None for n in inputs.values()):
            memo[top] = None
        else:
            function = functions[master][pin]
            scope = {p: memo[n] for p, n in inputs.items()}
            memo[top] = (mask if function == "1" else 0) if function in ("0", "1") else eval(function, {}, scope) & mask
        stack.pop()
    return memo[net]


def read_rewire(path):
    """Rules of a change that replaces a function of synchronizer outputs by a registered reset: each line names the
    registered reset and the synchronizer outputs whose AND it holds."""
    rules = []
    for number, raw in enumerate(open(path), 1):
        words = raw.split("#")[0].split()
        if not words:
            continue
        if len(words) < 3 or words[1] != "=":
            sys.exit(f"eco_cones: {path} line {number}: expected REGISTER = SOURCE [SOURCE ...]")
        rules.append((words[0], words[2:]))
    return rules


def rewire(netlist, functions, rules):
    """Pins of mixed logic that read a function of the synchronizer outputs, with the registered reset that holds
    the same function, found on the truth tables of both over every value of the synchronizer outputs."""
    sources = sorted({source for _, group in rules for source in group})
    width = 1 << len(sources)
    mask = (1 << width) - 1
    variables = {}
    for index, source in enumerate(sources):
        variables[source] = sum(1 << combo for combo in range(width) if combo >> index & 1)
    wanted = {}
    for register, group in rules:
        function = mask
        for source in group:
            function &= variables[source]
        wanted.setdefault(function, register)
    registers = {register for register, _ in rules} | set(sources)

    loads = {}
    for name, (master, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if pin not in netlist.outputs_of.get(master, ()):
                for bit in bus_bits(net) if net.startswith("{") else [net]:
                    loads.setdefault(bit, []).append((name, master, pin))

    # each registered reset's output and its copies through buffers and inverters, by polarity
    copies = {}
    for register, _ in rules:
        for name, (master, pins) in netlist.cells.items():
            if register_name(name).strip("\\ ") != register:
                continue
            for pin, net in pins.items():
                if pin in netlist.outputs_of[master]:
                    stack = [(net, pin != "QN", f"{register_name(name)}/{pin}")]
                    while stack:
                        current, positive, ref = stack.pop()
                        copies.setdefault((register, positive), ref)
                        for load, load_master, load_pin in loads.get(current, []):
                            function = functions.get(load_master, {})
                            outputs = [p for p in netlist.cells[load][1] if p in netlist.outputs_of[load_master]]
                            inputs = [p for p in netlist.cells[load][1] if p not in netlist.outputs_of[load_master]]
                            if netlist.is_leaf_cell(load_master) or len(inputs) != 1 or len(outputs) != 1:
                                continue
                            text = function.get(outputs[0], "")
                            if text.replace(" ", "") not in (inputs[0], f"~{inputs[0]}", f"~({inputs[0]})"):
                                continue
                            out = netlist.cells[load][1][outputs[0]]
                            stack.append((out, positive != text.startswith("~"), f"{register_name(load)}/{outputs[0]}"))

    # the registered resets themselves, those that the rules name and any other whose data input is such a function,
    # keep sampling the synchronizers
    memo = {}
    found = []
    for name, (master, pins) in sorted(netlist.cells.items()):
        if register_name(name).strip("\\ ") in registers:
            continue
        if netlist.is_leaf_cell(master) and "D" in pins and \
                table(netlist, functions, pins["D"], variables, width, memo) not in (None, 0, mask):
            continue
        outputs = [p for p in pins if p in netlist.outputs_of.get(master, ())]
        if not netlist.is_leaf_cell(master) and all(
                table(netlist, functions, pins[p], variables, width, memo) is not None for p in outputs):
            continue
        for pin, net in sorted(pins.items()):
            if pin in outputs or net.startswith("{") or re.match(r"^1'b[01]$", net):
                continue
            function = table(netlist, functions, net, variables, width, memo)
            if function is None or function in (0, mask):
                continue
            if function in wanted:
                register, positive = wanted[function], True
            elif ~function & mask in wanted:
                register, positive = wanted[~function & mask], False
            else:
                sys.exit(f"eco_cones: {name}/{pin} reads a function of the synchronizers ({function:#x}) that no "
                         "registered reset holds")
            ref = copies.get((register, positive))
            if ref is None:
                sys.exit(f"eco_cones: no net carries {register} {'as is' if positive else 'inverted'}")
            found.append((name, pin, net, ref))
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="synthesized netlist of the routed layout")
    parser.add_argument("--change", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl file of the cells to add")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--limit", type=int, default=64, help="most changed endpoints accepted")
    parser.add_argument("--ignore-pins", nargs="*", default=[], help="register pins that scan gives (SI, SE)")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that scan drives, * as wildcard")
    parser.add_argument("--force", help="file of endpoints that the change alters by construction, one a line")
    parser.add_argument("--rewire", help="registered resets that replace functions of synchronizer outputs")
    args = parser.parse_args()

    outputs_of = output_pins(args.lef)
    functions = cell_functions(args.liberty)
    start = Netlist(args.start, outputs_of)
    change = Netlist(args.change, outputs_of)
    # scan pins and the ports that scan stitches into its chains are compared by the scan check, not here
    scan_ports = re.compile("|".join(re.escape(port).replace(r"\*", ".*") for port in args.ignore_ports) or "$^")
    start_ends = {key: end for key, end in start.endpoints(args.ignore_pins).items() if not scan_ports.fullmatch(key)}
    change_ends = {key: end for key, end in change.endpoints(args.ignore_pins).items() if not scan_ports.fullmatch(key)}

    lost = sorted(set(start_ends) - set(change_ends))
    new = sorted(set(change_ends) - set(start_ends))

    # Pins that read a function of the synchronizers move to the registered reset that holds it, in the start's
    # netlist too, so that the comparison below sees the start as rewired. Each named endpoint must have such a pin
    # in its cone, and every such pin must lie in the cone of a named endpoint.
    rewired = rewire(start, functions, read_rewire(args.rewire)) if args.rewire else []
    for name, pin, _, ref in rewired:
        target = start.driver_of_ref(ref)
        start.cells[name][1][pin] = target
    if rewired:
        start.values = {}
    # A register that the change builds without an asynchronous clear keeps its cell, with the pin tied to the level
    # at which it rests, taken from another such pin of the same cell that already rests there.
    resting = async_pins(args.liberty)
    ties = []
    change_registers = {key.rsplit("/", 1)[0] for key in change_ends}
    for key in list(lost):
        register, pin = key.rsplit("/", 1)
        name = start_ends[key][0]
        master = start.cells[name][0] if name else None
        levels = resting.get(master, {})
        if register not in change_registers or pin not in levels:
            continue
        mask = (1 << args.patterns) - 1
        level = mask if levels[pin] else 0
        if start.value(start_ends[key][2], functions, args.patterns, args.seed) == level:
            lost.remove(key)
            continue
        others = [other for other in levels if other != pin and levels[other] == levels[pin]
                  and start.value(start.cells[name][1][other], functions, args.patterns, args.seed) == level]
        if not others:
            sys.exit(f"eco_cones: {key} must rest at {levels[pin]}, and its cell has no pin that rests there")
        ties.append((key, name, pin, f"{register_name(name)}/{others[0]}"))
        lost.remove(key)
    # Endpoints named by the change are grafted whatever the patterns show, since random patterns can miss a
    # difference that needs a rare state. Each must be an endpoint of both netlists.
    forced = set()
    if args.force:
        forced = {line.strip() for line in open(args.force) if line.strip()}
        unknown = sorted(key for key in forced if key not in start_ends or key not in change_ends)
        if unknown:
            sys.exit(f"eco_cones: {len(unknown)} named endpoints are missing from a netlist, first {unknown[0]}")

    covered = set()
    if rewired:
        moved = {(name, pin) for name, pin, _, _ in rewired}
        for key, (name, pin, net) in start_ends.items():
            cells, _ = start.cone(net, {})
            if name is not None and (name, pin) in moved or any(
                    (cell, p) in moved for cell in cells for p in start.cells[cell][1]):
                covered.add(key)

    changed = []
    by_patterns = set()
    for key in sorted(set(start_ends) & set(change_ends)):
        # random patterns only find the endpoints to graft; the grafted netlist is proved equal to the changed RTL
        if start.value(start_ends[key][2], functions, args.patterns, args.seed) != \
                change.value(change_ends[key][2], functions, args.patterns, args.seed):
            by_patterns.add(key)
        if key in by_patterns or (key in forced and not rewired):
            changed.append(key)

    report = [f"endpoints: {len(change_ends)} in the change, {len(start_ends)} in the start",
              f"endpoints only in the start: {len(lost)}", *[f"  {key}" for key in lost],
              f"endpoints only in the change: {len(new)}", *[f"  {key}" for key in new],
              f"pins moved to a registered reset: {len(rewired)}",
              *[f"  {name.strip(chr(92))}/{pin}: {old} to {ref}" for name, pin, old, ref in rewired],
              f"endpoints named by the change: {len(forced)}, of which {len(forced & covered)} have a moved pin in "
              f"their cone, and {len(covered - forced)} others have one",
              *[f"  named, no moved pin: {key}" for key in sorted(forced - covered) if rewired],
              *[f"  moved pin, not named: {key}" for key in sorted(covered - forced) if rewired],
              f"endpoints named by the change that the patterns found: {len(forced & by_patterns)}",
              f"endpoints found by the patterns alone: {len(by_patterns - forced)}",
              *[f"  {key}" for key in sorted(by_patterns - forced)],
              f"endpoints whose cone changed: {len(changed)}", *[f"  {key}" for key in changed],
              f"asynchronous pins tied to rest: {len(ties)}", *[f"  {key} to {ref}" for key, _, _, ref in ties]]
    if lost or new or len(changed) > args.limit:
        open(args.report, "w").write("\n".join(report) + "\n")
        sys.exit(f"eco_cones: {len(lost)} endpoints lost, {len(new)} new and {len(changed)} changed; "
                 "this script grafts changed cones of existing endpoints only")

    # nets of the change whose patterns equal those of a combinational net of the start are joined to that net, so
    # that only logic the start lacks is added; constants are left to the change's own tie cells
    mask = (1 << args.patterns) - 1
    by_value = {}
    for net, value in start.values.items():
        if value in (0, mask) or start.leaf(net) is not None or net.startswith("{"):
            continue
        by_value.setdefault(value, net)
    shared = {}
    for net, value in change.values.items():
        if not net.startswith("{") and change.leaf(net) is None and value in by_value:
            shared[net] = by_value[value]

    cells, leaves = set(), set()
    for key in changed:
        cone_cells, cone_leaves = change.cone(change_ends[key][2], shared)
        cells |= cone_cells
        leaves |= cone_leaves
    report.append(f"cells in the changed cones: {len(cells)}")
    report.append(f"leaves of the changed cones: {len(leaves)}")
    def leaf_ref(net):
        return change.leaf(net) or f"net:{shared[net]}"

    for net in sorted(leaves):
        report.append(f"  {leaf_ref(net)}")
    undriven = [net for net in leaves if leaf_ref(net).startswith("undriven")]
    if undriven:
        open(args.report, "w").write("\n".join(report) + "\n")
        sys.exit(f"eco_cones: {len(undriven)} leaves have no driver")

    # Tcl lists: cells as name, master and pin-net pairs; nets inside the cones get the prefix, and leaf nets are
    # named by their driver, which the layout shares
    inner = {net for name in cells for pin, net in change.cells[name][1].items()
             if pin in outputs_of[change.cells[name][0]]}
    lines = ["set eco_cells {"]
    for name in sorted(cells):
        master, pins = change.cells[name]
        pairs = []
        for pin, net in sorted(pins.items()):
            kind = "inner" if net in inner else "leaf"
            ref = args.prefix + net.strip("\\ ").replace("$", "_") if kind == "inner" else leaf_ref(net)
            pairs.append(f"{pin} {kind} {tcl_word(ref)}")
        lines.append(f"  {{{tcl_word(args.prefix + name.strip(chr(92)).replace('$', '_'))} {master} {{{' '.join(pairs)}}}}}")
    lines.append("}")
    lines.append("set eco_roots {")
    for key in changed:
        name, pin, net = change_ends[key]
        start_name = start_ends[key][0]
        target = "port" if name is None else "pin"
        driver = args.prefix + net.strip("\\ ").replace("$", "_") if net in inner else leaf_ref(net)
        kind = "inner" if net in inner else "leaf"
        lines.append(f"  {{{target} {tcl_word(start_name.strip(chr(92)) if start_name else pin)} {pin} {kind} "
                     f"{tcl_word(driver)}}}")
    for _, name, pin, ref in ties:
        lines.append(f"  {{pin {tcl_word(name.strip(chr(92)))} {pin} leaf {tcl_word(ref)}}}")
    for name, pin, _, ref in rewired:
        lines.append(f"  {{pin {tcl_word(name.strip(chr(92)))} {pin} leaf {tcl_word(ref)}}}")
    lines.append("}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    open(args.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:1] + [line for line in report if line.startswith(("endpoints whose", "cells in"))]))


if __name__ == "__main__":
    main()
