#!/usr/bin/env python3
import argparse
import re
import sys


def find_instance(text, name):
    pattern = re.compile(r"\s(\\" + re.escape(name) + r" |" + re.escape(name) + r")\s*\(")
    found = pattern.search(text)
    if not found:
        raise SystemExit(f"instance {name} not in the netlist")
    start = found.start()
    end = text.index(");\n", start) + 2
    return start, end


def pin_net(statement, pin):
    found = re.search(r"\." + pin + r"\((\\\S+ |[^()\s]+)\)", statement)
    if not found:
        raise SystemExit(f"no {pin} connection in: {statement.strip()[:100]}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("order")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()

    chains = {}
    gates = {}
    with open(arguments.order) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "chain":
                chains[int(fields[1])] = fields[2:]
            elif fields[0] == "gate":
                gates[fields[1]] = [int(chain) for chain in fields[2:]]
    with open(arguments.netlist) as stream:
        text = stream.read()

    # Two flops of one chain swap their scan inputs, which cuts the flops
    # between them out into a loop.
    members = chains[arguments.chain]
    first = members[len(members) // 3]
    second = members[2 * len(members) // 3]
    start, end = find_instance(text, first)
    first_statement = text[start:end]
    first_net = pin_net(first_statement, "SI")
    second_start, second_end = find_instance(text, second)
    second_statement = text[second_start:second_end]
    second_net = pin_net(second_statement, "SI")
    edits = [
        (start, end, first_statement[:first_net.start(1)] + second_net.group(1) + first_statement[first_net.end(1):]),
        (second_start, second_end,
         second_statement[:second_net.start(1)] + first_net.group(1) + second_statement[second_net.end(1):]),
    ]

    # The test enable of one clock gate is tied low, so the gate passes the
    # clock in shift only while its functional enable happens to be high.
    candidates = [gate for gate, behind in sorted(gates.items()) if len(behind) == 1 and behind[0] != arguments.chain]
    if not candidates:
        raise SystemExit("no clock gate feeds a single other chain")
    gate = candidates[0]
    gate_start, gate_end = find_instance(text, gate)
    statement = text[gate_start:gate_end]
    enable = pin_net(statement, "SE")
    edits.append((gate_start, gate_end, statement[:enable.start(1)] + "1'b0" + statement[enable.end(1):]))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(arguments.output, "w") as stream:
        stream.write(text)

    print(f"swapped SI of {first} and {second} on chain {arguments.chain}")
    print(f"tied SE of {gate} low, behind it chain {gates[gate][0]}")
    print(f"expect {arguments.chain} {gates[gate][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
