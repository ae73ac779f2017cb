#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
BIT = r"(?:\d+'[bhd][0-9a-fA-FxXzZ]+|" + IDENTIFIER + r"(?:\s*\[\d+\])?)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(" + BIT + r")?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:(?:wire|logic|reg)\s+)?(?:\[(\d+):(\d+)\])?\s*(" + IDENTIFIER + r")")
MODULE = re.compile(r"^\s*module\s+(" + IDENTIFIER + r")")
ANSI_PORT = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg)\s+)?(?:\[[^\]]*\])?\s*(" + IDENTIFIER + r")")

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def split_statements(text):
    # escaped identifiers may hold ';', so statements are split outside them
    statement = []
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            statement.append(text[index:end])
            index = end
            continue
        if character == ";":
            yield "".join(statement)
            statement = []
        else:
            statement.append(character)
        index += 1


def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        module = None
        with open(path) as stream:
            for line in stream:
                found = MODULE.match(line)
                if found:
                    module = plain(found.group(1))
                if module is None:
                    continue
                for direction, port in ANSI_PORT.findall(line):
                    directions[module][plain(port)] = direction
                if re.match(r"^\s*endmodule", line):
                    module = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.unknown = set()
        self.top = None
        with open(path) as stream:
            text = stream.read()
        self.top = plain(MODULE.match(text).group(1))
        body = text[text.index(";") + 1:]
        for statement in split_statements(body):
            port = PORT.match(statement)
            if port:
                direction, high, low, name = port.groups()
                name = plain(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    step = 1 if int(low) <= int(high) else -1
                    for bit in range(int(low), int(high) + step, step):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if re.match(r"^\s*(wire|endmodule|assign)\b", statement) or not statement.strip():
                if re.match(r"^\s*assign\b", statement):
                    raise SystemExit(f"unexpected assignment in the netlist: {statement.strip()[:80]}")
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise SystemExit(f"unparsed netlist statement: {statement.strip()[:120]}")
            cell, name, connections = instance.groups()
            name = plain(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = plain(net)
            self.pins[name] = pins
            if cell not in directions:
                self.unknown.add(cell)
                continue
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise SystemExit(f"{cell} has no pin {pin} in its model ({name})")
                if direction == "output":
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[name].append((None, name))


# source of a net through buffers, inverters and, on clock paths, clock gates
def trace_back(netlist, net, stop, through_gates=False):
    inversions = 0
    gates = []
    seen = set()
    while True:
        if net in seen:
            return ("loop", net, inversions, gates)
        seen.add(net)
        if net[0].isdigit():
            return ("constant", net, inversions, gates)
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            return ("undriven", net, inversions, gates)
        if len(drivers) > 1:
            return ("multiple", net, inversions, gates)
        instance, pin = drivers[0]
        if instance is None:
            return ("port", pin, inversions, gates)
        cell = netlist.cells[instance]
        if stop(cell):
            return ("flop", instance, inversions, gates)
        if BUFFERS.match(cell):
            net = netlist.pins[instance].get("A")
        elif INVERTERS.match(cell):
            inversions += 1
            net = netlist.pins[instance].get("A")
        elif through_gates and CLOCK_GATE.match(cell):
            gates.append(instance)
            net = netlist.pins[instance].get("CLK")
        else:
            return ("cell", f"{instance} ({cell})", inversions, gates)
        if net is None:
            return ("undriven", instance, inversions, gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--order", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.models)
    netlist = Netlist(arguments.netlist, directions)
    failures = []
    if netlist.unknown:
        failures.append("cells without a model: " + " ".join(sorted(netlist.unknown)))

    scan_flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    other_flops = sorted(name for name, cell in netlist.cells.items()
                         if FLOP.match(cell) and not SCAN_FLOP.match(cell))

    # scan enable of every scan flop and clock gate
    never = lambda cell: False
    enable_sources = {}
    clock_gates = sorted(name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell))
    enabled = 0
    for name in scan_flops + clock_gates:
        net = netlist.pins[name].get("SE")
        if net is None:
            failures.append(f"{name} has no SE connection")
            continue
        if net not in enable_sources:
            enable_sources[net] = trace_back(netlist, net, never)
        kind, source, inversions, _ = enable_sources[net]
        if kind != "port" or source != "scan_en" or inversions % 2:
            failures.append(f"SE of {name} ({netlist.cells[name]}) comes from {kind} {source}"
                            f" with {inversions} inversions, not from scan_en")
        else:
            enabled += 1

    # clock root and clock gates behind every scan flop
    clock_sources = {}
    clocks = {}
    gates = {}
    for name in scan_flops:
        net = netlist.pins[name].get("CLK")
        if net not in clock_sources:
            clock_sources[net] = trace_back(netlist, net, never, through_gates=True)
        kind, source, inversions, through = clock_sources[net]
        if kind != "port" or inversions % 2:
            failures.append(f"clock of {name} comes from {kind} {source} with {inversions} inversions")
        clocks[name] = source if kind == "port" else None
        gates[name] = through

    # chains, from each scan output back to its scan input
    chains = []
    on_chain = {}
    for chain in range(arguments.chains):
        output = f"scan_out[{chain}]"
        wanted = f"scan_in[{chain}]"
        members = []
        inversions = 0
        net = output
        problem = None
        if output not in netlist.ports:
            problem = f"no port {output}"
        while problem is None:
            kind, source, count, _ = trace_back(netlist, net, lambda cell: bool(SCAN_FLOP.match(cell)))
            inversions += count
            if kind == "port":
                if source != wanted:
                    problem = f"reaches port {source}, not {wanted}"
                break
            if kind != "flop":
                problem = f"broken at {kind} {source}"
                break
            if source in on_chain:
                problem = f"{source} is already on chain {on_chain[source]}"
                break
            on_chain[source] = chain
            members.append(source)
            inversions += 1
            net = netlist.pins[source].get("SI")
            if net is None:
                problem = f"SI of {source} is open"
        members.reverse()
        chain_clocks = sorted({str(clocks.get(name)) for name in members})
        chain_gates = sorted({gate for name in members for gate in gates.get(name, [])})
        if problem is None and not members:
            problem = "holds no flop"
        if problem is None and len(chain_clocks) != 1:
            problem = "mixes clocks " + " ".join(chain_clocks)
        if problem:
            failures.append(f"chain {chain}: {problem}")
        chains.append({
            "chain": chain,
            "members": members,
            "clock": chain_clocks[0] if len(chain_clocks) == 1 else "mixed",
            "length": len(members),
            "inversions": inversions,
            "gates": len(chain_gates),
            "first": members[0] if members else "-",
            "last": members[-1] if members else "-",
            "problem": problem,
        })

    left = [name for name in scan_flops if name not in on_chain]
    if left:
        failures.append(f"{len(left)} scan flops on no chain, first {left[0]}")

    # report and testbench include
    with open(arguments.report, "w") as report:
        report.write("chain clock    length inversions parity gates first / last flop\n")
        for entry in chains:
            report.write(f"{entry['chain']:5d} {entry['clock']:8s} {entry['length']:6d} {entry['inversions']:10d}"
                         f" {entry['inversions'] % 2:6d} {entry['gates']:5d} {entry['first']} / {entry['last']}"
                         f"{'  BROKEN: ' + entry['problem'] if entry['problem'] else ''}\n")
        report.write(f"scan flops {len(scan_flops)}, on chains {len(on_chain)},"
                     f" other flops {len(other_flops)} ({', '.join(other_flops[:3])}{' ...' if len(other_flops) > 3 else ''})\n")
        report.write(f"clock gates {len(clock_gates)}, SE pins on scan_en {enabled} of {len(scan_flops) + len(clock_gates)}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")

    # flop order and the chains behind each clock gate
    with open(arguments.order, "w") as order:
        for entry in chains:
            order.write(f"chain {entry['chain']} {' '.join(entry['members'])}\n")
        behind = defaultdict(set)
        for name, chain in on_chain.items():
            for gate in gates.get(name, []):
                behind[gate].add(chain)
        for gate in sorted(behind):
            order.write(f"gate {gate} {' '.join(str(chain) for chain in sorted(behind[gate]))}\n")

    with open(arguments.include, "w") as include:
        parities = "".join(str(entry["inversions"] % 2) for entry in reversed(chains))
        include.write(f"localparam int CHAINS = {arguments.chains};\n")
        include.write(f"localparam int LONGEST = {max(entry['length'] for entry in chains)};\n")
        include.write(f"localparam bit [CHAINS-1:0] CHAIN_INVERTS = {arguments.chains}'b{parities};\n\n")
        include.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for entry in chains:
            include.write(f"    {entry['chain']}: return {entry['length']};\n")
        include.write("    default: return 0;\n  endcase\nendfunction\n\n")

    held = {"clk": "clk", "reg_clk": "reg_clk", "rst_n": "rst_n", "reg_rst_n": "reg_rst_n",
            "scan_en": "scan_en", "scan_in": "scan_in", "scan_out": "scan_out"}
    buses = {}
    for name, direction in netlist.ports.items():
        base = name.split("[")[0]
        buses.setdefault(base, direction)
    with open(arguments.instance, "w") as instance:
        connections = []
        for base, direction in buses.items():
            if base in held:
                connections.append(f".{base}({held[base]})")
            elif direction == "input":
                connections.append(f".{base}('0)")
            else:
                connections.append(f".{base}()")
        instance.write(f"{netlist.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more")
    print(f"{len(chains)} chains traced, {len(on_chain)} of {len(scan_flops)} scan flops on them")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
