#!/usr/bin/env python3
"""Adds the on-chip variation that write_timing_model leaves out to the setup
and hold arcs of a block's Liberty view.

write_timing_model computes every arc at nominal delays: the SDC's timing
derates do not reach the view. At the top, the chip's derates scale the view's
delay arcs (clock to output) as they would scale the flat paths, but not its
setup and hold arcs, which carry the block's clock latency and the logic
behind each input. Those arcs come out optimistic by the derate's share of
both. This script takes each input pin's worst setup and hold slack, for a
rising and a falling edge, from flat timing of the final database and from a
top that holds the view (both from scripts/liberty_compare.tcl, MODE=flat and
MODE=measure, under the same SDC at the same corner), and raises that pin's
setup or hold constraints of that edge by the amount the view is optimistic.
A view that is already pessimistic is left as it is.

usage: liberty_ocv.py NOMINAL_LIB FLAT_TABLE VIEW_TABLE OUT_LIB
"""
import re
import sys

SIDES = ("setup_rise", "setup_fall", "hold_rise", "hold_fall")


def fail(text):
    print(f"FAIL liberty_ocv: {text}")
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
            name = words[0].strip("{}")
            values = {}
            for side, word in zip(SIDES, words[2:]):
                if word == "none":
                    values[side] = None
                else:
                    try:
                        values[side] = float(word)
                    except ValueError:
                        fail(f"unparsed value '{word}' in {path}: {line.strip()}")
            rows[name] = (words[1], values)
    if not rows:
        fail(f"{path} holds no port")
    return rows


def main():
    if len(sys.argv) != 5:
        fail("usage: liberty_ocv.py NOMINAL_LIB FLAT_TABLE VIEW_TABLE OUT_LIB")
    lib_path, flat_path, view_path, out_path = sys.argv[1:]
    flat = read_table(flat_path)
    view = read_table(view_path)

    # the amount (ps) by which each input pin's constraints of one side and edge rise
    raise_by = {}
    for name, (direction, flat_values) in flat.items():
        if direction != "input":
            continue
        if name not in view:
            fail(f"{name} is in {flat_path} but not in {view_path}")
        view_values = view[name][1]
        for side in SIDES:
            flat_value, view_value = flat_values[side], view_values[side]
            if flat_value is None or view_value is None:
                continue
            if view_value > flat_value:
                raise_by[(name, side)] = view_value - flat_value

    try:
        with open(lib_path) as stream:
            lines = stream.read().split("\n")
    except OSError as error:
        fail(f"{lib_path}: {error}")

    pin = None
    timing_type = None
    constraint = None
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
        match = re.match(r"\s*(rise|fall)_constraint\s*\(", line)
        if match:
            constraint = match.group(1)
        if re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values and constraint and timing_type and pin:
            side = timing_type.split("_")[0]
            key = (pin, f"{side}_{constraint}")
            if side in ("setup", "hold") and key in raise_by:
                amount = raise_by[key]

                def shifted(match):
                    return f"{float(match.group(0)) + amount:.5f}"

                head, quoted = line.split("(", 1) if "values" in line else ("", line)
                quoted = re.sub(r'(?<=["\s,])-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?(?=[\s,"])', shifted, quoted)
                line = f"{head}({quoted}" if head else quoted
                changed[key] = amount
        if in_values and ");" in line:
            in_values = False
            constraint = None
        out.append(line)

    missing = sorted(set(raise_by) - set(changed))
    if missing:
        fail(f"{len(missing)} pin edges to raise have no such arc in {lib_path}, first {missing[0]}")
    with open(out_path, "w") as stream:
        stream.write("\n".join(out))
    if changed:
        worst = max(changed, key=changed.get)
        print(
            f"liberty_ocv: raised {len(changed)} setup or hold constraints of "
            f"{len({key[0] for key in changed})} input pins, by up to {changed[worst]:.2f} ps "
            f"({worst[0]} {worst[1]}), into {out_path}"
        )
    else:
        print(f"liberty_ocv: no constraint of {lib_path} was optimistic; {out_path} is a copy")


if __name__ == "__main__":
    main()
