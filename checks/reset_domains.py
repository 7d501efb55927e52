"""Reset-domain crossings of a netlist: register and port inputs that depend, through logic, on a net that a reset
port clears asynchronously. A synchronizer's second stage, fed by its own first stage on its own clock and cleared by
the same port, and a reset stage, fed by synchronizer outputs of its own clock alone, are listed and pass. Every other
such input fails, output ports included."""
import argparse
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
import eco_cones  # noqa: E402


class CheckError(Exception):
    pass


def read_liberty(paths):
    """Per cell: clock pins, asynchronous clear and preset pins, and whether it is a clock gate."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"clock": set(), "async": set(), "gate": False, "flop": False}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*clock\s*:\s*true", line) and pin:
                    cells[cell]["clock"].add(pin.split("[")[0])
                elif re.match(r"\s*clock_gate_clock_pin\s*:\s*true", line) and pin:
                    cells[cell]["clock"].add(pin)
                elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cells[cell]["gate"] = True
                elif re.match(r"\s*ff\s*\(", line):
                    cells[cell]["flop"] = True
                else:
                    match = re.match(r'\s*(clear|preset)\s*:\s*"(.*)"\s*;', line)
                    if match:
                        cells[cell]["async"].update(re.findall(r"[A-Za-z_]\w*", match.group(2)))
    return cells


class Crossings:

    def __init__(self, netlist, liberty, reset_ports, ignore_pins=()):
        self.netlist = netlist
        self.ignore_pins = set(ignore_pins)
        self.clocks = {}
        self.liberty = liberty
        self.reset_ports = reset_ports
        self.sources = {}
        self.leaves = {}
        self.cleared_by = {}

        for name, (master, _) in netlist.cells.items():
            if master not in netlist.outputs_of:
                raise CheckError(f"{name}: master {master} is in no LEF")
            if not netlist.is_leaf_cell(master) or not netlist.outputs_of[master]:
                continue
            if not master.startswith(("fakeram", "fakeregfile", "eme_")) and master not in liberty:
                raise CheckError(f"{name}: register master {master} is in no Liberty")

        for port in reset_ports:
            if port not in netlist.inputs:
                raise CheckError(f"reset port {port} is not an input of the netlist")

        # asynchronous flops and the port that clears each
        self.async_nets = {port: port for port in reset_ports}
        for name, (master, pins) in netlist.cells.items():
            pins_async = liberty.get(master, {}).get("async", set())
            ports = set()
            for pin in pins_async:
                net = pins.get(pin)
                if net is None:
                    raise CheckError(f"{name}: asynchronous pin {pin} is not connected")
                source = self.trace_back(net)
                if source in ("1'b0", "1'b1"):
                    continue
                if source not in reset_ports:
                    raise CheckError(f"{name}/{pin}: asynchronous pin driven by {source}, not by a reset port")
                ports.add(source)
            if not ports:
                continue
            if len(ports) > 1:
                raise CheckError(f"{name}: cleared by more than one port ({', '.join(sorted(ports))})")
            port = ports.pop()
            self.cleared_by[name] = port
            for pin, net in pins.items():
                if pin in netlist.outputs_of[master]:
                    self.async_nets[net] = port

    def clock_of(self, name):
        """The input port behind a register's clock pin, through buffers, inverters and clock gates."""
        if name in self.clocks:
            return self.clocks[name]
        master, pins = self.netlist.cells[name]
        clock_pins = [pin for pin in self.liberty.get(master, {}).get("clock", ()) if pin in pins]
        if len(clock_pins) != 1:
            raise CheckError(f"{name}: {len(clock_pins)} clock pins")
        net = pins[clock_pins[0]]
        seen = set()
        while net not in self.netlist.inputs:
            if net in seen or net not in self.netlist.driver:
                raise CheckError(f"{name}: clock net {net} has no driver")
            seen.add(net)
            driver, _ = self.netlist.driver[net]
            driver_master, driver_pins = self.netlist.cells[driver]
            info = self.liberty.get(driver_master, {})
            if info.get("gate"):
                net = driver_pins[sorted(info["clock"])[0]]
                continue
            inputs = [n for p, n in driver_pins.items() if p not in self.netlist.outputs_of[driver_master]]
            if self.netlist.is_leaf_cell(driver_master) or len(inputs) != 1:
                raise CheckError(f"{name}: clock net {net} is driven by {driver} ({driver_master})")
            net = inputs[0]
        self.clocks[name] = net
        return net

    def trace_back(self, net):
        """The port or constant behind a chain of buffers and inverters."""
        seen = set()
        while True:
            if net in self.netlist.inputs or re.match(r"^1'b[01]$", net):
                return net
            if net in seen or net not in self.netlist.driver:
                return f"undriven {net}"
            seen.add(net)
            name, _ = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            inputs = [n for p, n in pins.items() if p not in self.netlist.outputs_of[master]]
            if master.startswith(("TIEHI", "TIELO")):
                return "1'b1" if master.startswith("TIEHI") else "1'b0"
            if self.netlist.is_leaf_cell(master) or len(inputs) != 1:
                return f"{name} ({master})"
            net = inputs[0]

    def cone(self, net):
        """The asynchronously cleared nets and the other leaves behind a net, cut at registers, ports and blocks."""
        if net in self.sources:
            return self.sources[net], self.leaves[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.sources:
                stack.pop()
                continue
            if top in self.async_nets:
                self.sources[top], self.leaves[top] = frozenset([top]), frozenset()
                stack.pop()
                continue
            leaf = self.netlist.leaf(top)
            if leaf is not None:
                constant = leaf in ("1'b0", "1'b1")
                self.sources[top], self.leaves[top] = frozenset(), frozenset() if constant else frozenset([leaf])
                stack.pop()
                continue
            name, _ = self.netlist.driver[top]
            master, pins = self.netlist.cells[name]
            inputs = []
            for pin, bit in pins.items():
                if pin not in self.netlist.outputs_of[master]:
                    inputs.extend(eco_cones.bus_bits(bit) if bit.startswith("{") else [bit])
            missing = [bit for bit in inputs if bit not in self.sources]
            if missing:
                stack.extend(missing)
                continue
            self.sources[top] = frozenset().union(*(self.sources[bit] for bit in inputs))
            self.leaves[top] = frozenset().union(*(self.leaves[bit] for bit in inputs))
            stack.pop()
        return self.sources[net], self.leaves[net]

    def source_name(self, net):
        if net in self.reset_ports:
            return net
        return eco_cones.register_name(self.netlist.driver[net][0])

    def source_flop(self, net):
        return None if net in self.reset_ports else self.netlist.driver[net][0]

    def is_second_stage(self, name, sources, leaves):
        """Cleared by a port, fed only by one first stage that the same port clears, on the same clock, whose own
        input is a constant."""
        if name not in self.cleared_by or leaves or len(sources) != 1:
            return False
        first = self.source_flop(next(iter(sources)))
        if first is None or self.cleared_by.get(first) != self.cleared_by[name]:
            return False
        if self.clock_of(first) != self.clock_of(name):
            return False
        first_master, first_pins = self.netlist.cells[first]
        data = [net for pin, net in first_pins.items() if pin not in self.netlist.outputs_of[first_master]
                and pin not in self.liberty[first_master]["clock"] and pin not in self.liberty[first_master]["async"]]
        return all(self.cone(net) == (frozenset(), frozenset()) for net in data)

    def is_reset_stage(self, name, master, sources, leaves):
        """A plain flip-flop fed by synchronizer outputs of its own clock and constants alone."""
        if name in self.cleared_by or leaves or not self.liberty.get(master, {}).get("flop"):
            return False
        flops = [self.source_flop(source) for source in sources]
        return all(flop is not None and flop in self.cleared_by and self.clock_of(flop) == self.clock_of(name)
                   for flop in flops)

    def endpoints(self):
        """Data, enable and block inputs of every register, gate, memory and block, then the output ports."""
        for name, (master, pins) in sorted(self.netlist.cells.items()):
            if not self.netlist.is_leaf_cell(master) or not self.netlist.outputs_of[master]:
                continue
            info = self.liberty.get(master, {"clock": set(), "async": set(), "gate": False})
            for pin, net in sorted(pins.items()):
                if pin in self.netlist.outputs_of[master] or pin in info["clock"] or pin in info["async"]:
                    continue
                if pin in self.ignore_pins:
                    continue
                if pin.startswith("clk"):
                    continue
                for bit in eco_cones.bus_bits(net) if net.startswith("{") else [net]:
                    yield name, master, pin, bit
        for port in sorted(self.netlist.outputs):
            yield None, None, port, port

    def judge(self):
        findings = {"synchronizer": [], "reset stage": [], "fault": []}
        for name, master, pin, net in self.endpoints():
            sources, leaves = self.cone(net)
            if not sources:
                continue
            ports = sorted({self.async_nets[source] for source in sources})
            line = (name or "output port", pin, ", ".join(sorted(self.source_name(s) for s in sources)), ", ".join(ports))
            if name is None:
                findings["fault"].append(line)
            elif self.is_second_stage(name, sources, leaves):
                findings["synchronizer"].append(line)
            elif self.is_reset_stage(name, master, sources, leaves):
                findings["reset stage"].append(line)
            else:
                findings["fault"].append(line)
        return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset-ports", nargs="*", default=[])
    parser.add_argument("--ignore-pins", nargs="*", default=[], help="register pins left out, such as scan's SI and SE")
    parser.add_argument("--report", required=True)
    parser.add_argument("--endpoints", help="file for the failing inputs, one register/pin a line")
    arguments = parser.parse_args()
    return run(arguments)


def run(arguments):
    try:
        for path in [arguments.netlist] + arguments.lef + arguments.liberty:
            if not os.path.exists(path):
                raise CheckError(f"{path} does not exist")
        netlist = eco_cones.Netlist(arguments.netlist, eco_cones.output_pins(arguments.lef))
        if not netlist.cells:
            raise CheckError(f"{arguments.netlist} holds no cell")
        crossings = Crossings(netlist, read_liberty(arguments.liberty), arguments.reset_ports, arguments.ignore_pins)
        findings = crossings.judge()
    except (CheckError, KeyError, OSError) as error:
        print(f"reset domains: FAIL, {error}")
        return 1

    lines = [f"netlist {arguments.netlist}", f"cells {len(netlist.cells)}"]
    for port in arguments.reset_ports:
        flops = sorted(name for name, source in crossings.cleared_by.items() if source == port)
        lines.append(f"flops cleared by {port}: {len(flops)}")
    if not crossings.cleared_by:
        lines.append("no flop has an asynchronous clear or preset in use")
    titles = {
        "synchronizer": "second synchronizer stages, fed by a first stage that the same port clears",
        "reset stage": "reset stages, fed by synchronizer outputs alone",
        "fault": "register inputs and output ports that an asynchronously cleared net reaches",
    }
    for kind, title in titles.items():
        lines.append(f"{title}: {len(findings[kind])}")
        groups = {}
        for name, pin, sources, ports in findings[kind]:
            group = re.sub(r"\[\d+\]", "", eco_cones.register_name(name))
            groups.setdefault((group, sources, ports), []).append(f"{name}/{pin}")
        for (group, sources, ports), members in sorted(groups.items()):
            lines.append(f"  {group}: {len(members)} inputs <- {sources} ({ports})")
    lines.append("")
    for kind, title in titles.items():
        lines.append(f"{title}, each input")
        for name, pin, sources, ports in findings[kind]:
            lines.append(f"  {name}/{pin} <- {sources} ({ports})")
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    if arguments.endpoints:
        with open(arguments.endpoints, "w") as listing:
            for name, pin, _, _ in findings["fault"]:
                if name != "output port":
                    listing.write(f"{eco_cones.register_name(name)}/{pin}\n")

    faults = len(findings["fault"])
    summary = f"{faults} register inputs or output ports reached by an asynchronously cleared net, " \
        f"{len(findings['reset stage'])} reset stages, {len(findings['synchronizer'])} synchronizer stages"
    if faults:
        print(f"reset domains: FAIL, {summary} (see {arguments.report})")
        return 1
    print(f"reset domains: pass, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
