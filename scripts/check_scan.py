#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ("clk", "aclk")
HELD_HIGH = ("rst_n", "aresetn", "test_mode")
DRIVEN = CLOCKS + HELD_HIGH + ("scan_en", "scan_in", "scan_out")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "dout0", "dout1"}
CLOCK_BUFFER = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|dlygate\w*|clkdlybuf\w*)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+$")
PLAIN_FLOP = re.compile(r"sky130_fd_sc_hd__(dfx|dfr|dfs|dfb|edf|dlx|dlr)\w*_\d+$")
SYNCHRONIZER_FIRST = re.compile(r"(^|[./])stage\[0\]\$")
SYNCHRONIZER_STAGE = re.compile(r"^(.*)\.stage\[(\d+)\]\$")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+|[^()\s])*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*$")


def fail(text):
    print(f"SCAN FAIL {text}")
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = []
        self.cells = {}
        self.driver = {}
        self.alias = {}
        wires = set()
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            if statement.startswith("module "):
                if self.module is not None:
                    fail(f"{path} holds more than one module")
                self.module = statement.split()[1].split("(")[0]
                statement = statement.split(")", 1)[1].strip() if ")" in statement else ""
                if not statement:
                    continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                width = int(high) - int(low) + 1 if high is not None else 0
                self.ports.append((direction, name, width))
                continue
            if statement.startswith("wire "):
                wires.add(clean(statement.split(None, 1)[1].strip().split("]")[-1].strip()))
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.alias[clean(assign.group(1))] = clean(assign.group(2))
                continue
            cell = CELL.match(statement)
            if not cell:
                fail(f"{path}: cannot read the statement '{statement[:80]}'")
            master, name, body = cell.groups()
            pins = {pin: clean(net) for pin, net in PIN.findall(body) if net}
            name = clean(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
        if self.module is None:
            fail(f"{path} holds no module")
        self.clashes = sorted(wires & set(self.cells))

    def clock_source(self, net):
        """Clock gate or port that drives a clock net, through clock buffers."""
        for _ in range(64):
            if net in self.alias:
                net = self.alias[net]
                continue
            if net not in self.driver:
                return ("port", net)
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if CLOCK_GATE.match(master):
                return ("gate", name)
            if not CLOCK_BUFFER.match(master):
                fail(f"clock net {net} is driven by {master} {name}, which is neither a buffer nor a clock gate")
            net = pins["A"]
        fail(f"clock net {net} passes more than 64 buffers")


def check_synchronizers(chains):
    """Each synchronizer's stages follow one another in one chain, first stage first."""
    seen = {}
    for chain in chains:
        for index, name in enumerate(chain["flops"]):
            match = SYNCHRONIZER_STAGE.match(name)
            if match:
                seen.setdefault(match.group(1), []).append((chain["bit"], index, int(match.group(2))))
    for owner, stages in sorted(seen.items()):
        if len({bit for bit, _, _ in stages}) != 1:
            fail(f"the stages of synchronizer {owner} lie in more than one chain")
        stages.sort(key=lambda stage: stage[1])
        order = [stage for _, _, stage in stages]
        positions = [index for _, index, _ in stages]
        if order != sorted(order) or positions != list(range(positions[0], positions[0] + len(positions))):
            fail(f"chain {stages[0][0]}: the stages of synchronizer {owner} are not adjacent and in order "
                 f"(positions {positions}, stages {order})")


def read_chains(path, offset=0):
    chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                current = None
                continue
            header = re.match(r"chain (\d+) clock (\w+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$", line)
            if header:
                bit, clock, port_in, port_out, length = header.groups()
                if not bit == port_in == port_out:
                    fail(f"{path}:{number}: chain {bit} does not run from scan_in[{bit}] to scan_out[{bit}]")
                current = {"bit": int(bit) + offset, "clock": clock, "length": int(length), "flops": []}
                chains.append(current)
                continue
            if current is None:
                fail(f"{path}:{number}: flop outside a chain")
            current["flops"].append(line)
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {chain['bit'] - offset} gives length {chain['length']} "
                 f"but lists {len(chain['flops'])} flops")
    return chains


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# An instance that has the name of a net is renamed in a run-time copy, so
# that the rest of the netlist can still be simulated. Exit status 2 says that
# the original is not legal Verilog.
def rename(source, target):
    netlist = Netlist(source)
    clashes = set(netlist.clashes)

    def replace(match):
        name = clean(match.group(2).strip())
        if name not in clashes:
            return match.group(0)
        return f"{match.group(1)}{escape(name + '_cell')}{match.group(3)}"

    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*\w+\s+)(\\\S+ |\w+)(\s*\()", replace, text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    if clashes:
        print(f"SCAN FAIL {source}: {len(clashes)} instances have the name of a net, which Verilog forbids, "
              f"first {min(clashes)}")
        sys.exit(2)


def load(path):
    netlist = Netlist(path)
    if netlist.clashes:
        fail(f"{path}: {len(netlist.clashes)} instances have the name of a net, first {netlist.clashes[0]}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rename", nargs=2, metavar=("NETLIST", "COPY"))
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--sector-netlist")
    parser.add_argument("--sector-chains")
    parser.add_argument("--out")
    arguments = parser.parse_args()
    if arguments.rename:
        rename(*arguments.rename)
        return
    if not (arguments.netlist and arguments.chains and arguments.out):
        parser.error("--netlist, --chains and --out are needed")

    top = load(arguments.netlist)
    chains = read_chains(arguments.chains)
    check_synchronizers(chains)
    sector = None
    sector_instances = sorted(name for name, (master, _) in top.cells.items() if master == "csv_sector")
    if sector_instances:
        if not arguments.sector_netlist or not arguments.sector_chains:
            fail("the netlist holds partitions, but no partition netlist or chain list was given")
        sector = load(arguments.sector_netlist)
        sector_chains = read_chains(arguments.sector_chains)
        for instance in sector_instances:
            index = int(re.search(r"(\d+)$", instance).group(1))
            for chain in sector_chains:
                chains.append({"bit": 2 * index + chain["bit"], "clock": chain["clock"], "length": chain["length"],
                               "flops": [f"{instance}/{flop}" for flop in chain["flops"]], "instance": instance})

    # Ports
    scan_width = 0
    stimulus = []
    for direction, name, width in top.ports:
        if name == "scan_in":
            scan_width = width
        elif direction == "input" and name not in DRIVEN:
            stimulus.append((name, max(width, 1)))
    if scan_width == 0:
        fail(f"{arguments.netlist} has no scan_in bus")
    bits = sorted(chain["bit"] for chain in chains)
    if len(set(bits)) != len(bits) or any(bit >= scan_width for bit in bits):
        fail(f"chain ports {bits} do not fit scan_in of {scan_width} bits")
    chains.sort(key=lambda chain: chain["bit"])

    # Flops, their gates and probes
    gates = []
    gate_index = {}
    flops = []

    def resolve(chain, flop_name):
        if "instance" in chain:
            instance, inner = flop_name.split("/", 1)
            netlist, path, inner_name = sector, f"{instance}.{escape(inner)}", inner
        else:
            instance, netlist, path, inner_name = None, top, escape(flop_name), flop_name
        if inner_name not in netlist.cells:
            fail(f"chain {chain['bit']} lists {flop_name}, which the netlist does not hold")
        master, pins = netlist.cells[inner_name]
        if not SCAN_FLOP.match(master):
            fail(f"chain {chain['bit']} lists {flop_name}, a {master}, which is not a scan flop")
        kind, source = netlist.clock_source(pins["CLK"])
        if kind == "port" and instance is not None:
            kind, source = top.clock_source(top.cells[instance][1][source])
        if kind == "gate":
            key = f"{instance}.{escape(source)}" if instance and source in sector.cells else escape(source)
            if key not in gate_index:
                gate_index[key] = len(gates)
                gates.append(key)
            gate = gate_index[key]
        elif source in CLOCKS:
            gate = -1
        else:
            fail(f"{flop_name} is clocked from {source}, not from a clock port or a clock gate")
        reset = "RESET_B" if "RESET_B" in pins else "SET_B" if "SET_B" in pins else None
        return path, gate, reset, clock_port(netlist, pins["CLK"], instance)

    def clock_port(netlist, net, instance):
        kind, source = netlist.clock_source(net)
        while kind == "gate":
            kind, source = netlist.clock_source(netlist.cells[source][1]["CLK"])
        if instance is not None:
            return clock_port(top, top.cells[instance][1][source], None)
        return source

    for chain in chains:
        chain["start"] = len(flops)
        for flop_name in chain["flops"]:
            path, gate, reset, clock = resolve(chain, flop_name)
            if clock != chain["clock"]:
                fail(f"chain {chain['bit']} on {chain['clock']} holds {flop_name}, which is clocked from {clock}")
            flops.append((flop_name, path, gate, reset))
        if SYNCHRONIZER_FIRST.search(chain["flops"][-1]):
            fail(f"chain {chain['bit']} ends on the first synchronizer stage {chain['flops'][-1]}")

    # Every flop is a scan flop and sits on exactly one chain
    listed = {}
    for chain in chains:
        for flop_name in chain["flops"]:
            listed[flop_name] = listed.get(flop_name, 0) + 1
    twice = [name for name, count in listed.items() if count > 1]
    if twice:
        fail(f"{len(twice)} flops are listed twice, first {twice[0]}")
    prefixes = [("", top)] + [(f"{instance}/", sector) for instance in sector_instances]
    for prefix, netlist in prefixes:
        for name, (master, _) in netlist.cells.items():
            if SCAN_FLOP.match(master) and prefix + name not in listed:
                fail(f"scan flop {prefix}{name} is on no chain")
            if PLAIN_FLOP.match(master):
                fail(f"{prefix}{name} is a {master}, not a scan flop")

    macros = [name for name, (master, _) in top.cells.items() if master.startswith("sky130_sram")]

    with open(arguments.out, "w") as out:
        out.write(f"localparam int FLOPS = {len(flops)};\n")
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int GATES = {max(len(gates), 1)};\n")
        out.write(f"localparam int SCAN_WIDTH = {scan_width};\n")
        out.write(f"localparam int MAX_LENGTH = {max(chain['length'] for chain in chains)};\n")
        out.write("int chain_bit [CHAINS];\nint chain_start [CHAINS];\nint chain_length [CHAINS];\n")
        out.write("\n")

        out.write("logic [SCAN_WIDTH-1:0] scan_in;\n")
        out.write("wire [SCAN_WIDTH-1:0] scan_out;\n")
        for name, width in stimulus:
            out.write(f"logic [{width - 1}:0] {name};\n")
        out.write("\n")

        connections = [f".{name}({name})" for _, name, _ in top.ports if name in DRIVEN]
        connections += [f".{name}({name})" for name, _ in stimulus]
        out.write(f"{top.module} dut (\n  " + ",\n  ".join(connections) + "\n);\n\n")

        out.write("task automatic randomize_inputs();\n")
        for name, width in stimulus:
            words = ", ".join("$urandom()" for _ in range((width + 31) // 32))
            out.write(f"  {name} = {width}'({{{words}}});\n")
        out.write("endtask\n\n")

        for macro in macros:
            out.write(f"defparam dut.{escape(macro)}.VERBOSE = 0;\n")
        out.write("\n")

        out.write("wire [FLOPS-1:0] flop_q;\nwire [FLOPS-1:0] flop_d;\nwire [FLOPS-1:0] flop_reset;\n")
        out.write("wire [GATES-1:0] gate_enable;\nint flop_gate [FLOPS];\nstring flop_name [FLOPS];\n")
        out.write("string gate_name [GATES];\n")
        if not gates:
            out.write("assign gate_enable = '0;\n")
        for index, (name, path, gate, reset) in enumerate(flops):
            out.write(f"assign flop_q[{index}] = dut.{path}.Q;\n")
            out.write(f"assign flop_d[{index}] = dut.{path}.D;\n")
            active = f"!dut.{path}.{reset}" if reset else "1'b0"
            out.write(f"assign flop_reset[{index}] = {active};\n")
        for index, gate in enumerate(gates):
            out.write(f"assign gate_enable[{index}] = dut.{gate}.GATE;\n")
        out.write("initial begin\n")
        for index, chain in enumerate(chains):
            for field in ("bit", "start", "length"):
                out.write(f"  chain_{field}[{index}] = {chain[field]};\n")
        for index, (name, path, gate, reset) in enumerate(flops):
            out.write(f"  flop_gate[{index}] = {gate};\n  flop_name[{index}] = \"{name}\";\n")
        for index, gate in enumerate(gates):
            out.write(f"  gate_name[{index}] = \"{gate.strip()}\";\n")
        out.write("end\n")

    print(f"{top.module}: {len(chains)} chains, {len(flops)} flops, {len(gates)} clock gates, "
          f"{len(macros)} macros, {len(stimulus)} functional inputs")


if __name__ == "__main__":
    main()
