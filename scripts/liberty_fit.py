#!/usr/bin/env python3
"""Fits a block's Liberty view to flat timing of its final database, for setup
(max) or for hold (min).

write_timing_model computes every arc at nominal delays, without the SDC's
derates, and gives one clock-to-output arc per edge, the latest path's. At the
top the chip's derates scale that arc but not the view's setup and hold arcs,
which carry the block's clock latency and the logic behind each input, and
the early paths to an output use the late arc. The view is then optimistic at
the inputs and, for hold, at the outputs. This script takes each port's worst
setup or hold slack, for a rising and a falling edge, from flat timing and
from a top that holds the view (both from scripts/liberty_compare.tcl, MODE=flat
and MODE=measure, under the same SDC at the same corner) and shifts that pin's
arcs of that edge by the difference: the setup (max) or hold (min) constraints
of an input, and the clock-to-output delay of an output, later for max and
earlier for min. The max view serves setup and the min view hold
(read_liberty -max and -min). A second pass on its own output takes up what
the top's derate made of the first shift.

usage: liberty_fit.py max|min LIB FLAT_TABLE VIEW_TABLE OUT_LIB [EXCLUDED_PORT...]
"""
import re
import sys

SIDES = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def fail(text):
    print(f"FAIL liberty_fit: {text}")
    sys.exit(1)


def read_table(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if len(words) != 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            values = {}
            for side, word in zip(SIDES, words[2:]):
                try:
                    values[side] = None if word == "none" else float(word)
                except ValueError:
                    fail(f"unparsed value '{word}' in {path}: {line.strip()}")
            rows[words[0].strip("{}")] = (words[1], values)
    if not rows:
        fail(f"{path} holds no port")
    return rows


def main():
    if len(sys.argv) < 6 or sys.argv[1] not in ("max", "min"):
        fail("usage: liberty_fit.py max|min LIB FLAT_TABLE VIEW_TABLE OUT_LIB [EXCLUDED_PORT...]")
    kind, lib_path, flat_path, view_path, out_path = sys.argv[1:6]
    excluded = set(sys.argv[6:])
    check = "setup" if kind == "max" else "hold"
    flat = read_table(flat_path)
    view = read_table(view_path)

    # the shift (ps) of each pin's arcs of one edge: for inputs the constraint, for outputs the delay
    shift = {}
    for name, (direction, flat_values) in flat.items():
        if name in excluded:
            continue
        if name not in view:
            fail(f"{name} is in {flat_path} but not in {view_path}")
        for edge in ("rise", "fall"):
            flat_value = flat_values[f"{check}_{edge}"]
            view_value = view[name][1][f"{check}_{edge}"]
            if flat_value is None or view_value is None:
                continue
            difference = view_value - flat_value
            if direction == "output" and kind == "min":
                difference = -difference
            shift[(name, edge)] = difference

    try:
        with open(lib_path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"{lib_path}: {error}")

    pin = None
    timing_type = None
    table = None
    in_values = False
    changed = {}
    out = []
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
            timing_type = None
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r"\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", line)
        if match:
            table = match.group(1)
        if re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values and pin and timing_type and table:
            edge = None
            if table in ("rise_constraint", "fall_constraint") and timing_type.startswith(check + "_"):
                edge = table.split("_")[0]
            elif table in ("cell_rise", "cell_fall") and timing_type in ("rising_edge", "falling_edge"):
                edge = table.split("_")[1]
            if edge and (pin, edge) in shift:
                amount = shift[(pin, edge)]
                head, body = line.split("(", 1) if "values" in line else ("", line)
                body = re.sub(r'(?<=["\s,])-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?(?=[\s,"])',
                              lambda number: f"{float(number.group(0)) + amount:.5f}", body)
                line = f"{head}({body}" if head else body
                changed[(pin, edge)] = amount
        if in_values and ");" in line:
            in_values = False
            table = None
        out.append(line)

    missing = sorted(set(shift) - set(changed))
    if missing:
        fail(f"{len(missing)} pin edges to shift have no such arc in {lib_path}, first {missing[0]}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))
    if changed:
        worst = max(changed, key=lambda key: abs(changed[key]))
        print(f"liberty_fit: {kind} view, {len(changed)} arcs of {len({key[0] for key in changed})} pins shifted, "
              f"by up to {changed[worst]:+.2f} ps ({worst[0]} {worst[1]}), into {out_path}")
    else:
        print(f"liberty_fit: {kind} view, no arc shifted; {out_path} is a copy")


if __name__ == "__main__":
    main()
