#!/usr/bin/env python3
#==============================================================================
# derate_model.py : long-life derates on a timing model's delay arcs
#==============================================================================
# The layout tool writes setup and hold arcs from derated timing, but its
# clock-to-output and clock-tree arcs without any derate. Late arcs take the
# grade's late cell derate, and early arcs (the groups with an sdf_cond, in
# that tool's convention, and min_clock_tree_path) the early one.

import argparse
import re
import sys
from pathlib import Path

DELAY_TABLES = ("cell_rise", "cell_fall")
EDGE_ARCS = {"rising_edge", "falling_edge", "combinational"}
TREE_ARCS = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
CHECK_ARCS = re.compile(r"^(setup|hold|recovery|removal|skew|nochange)_|^(min_pulse_width|minimum_period)$")


def fail(message):
    print(f"derate_model: {message}", file=sys.stderr)
    sys.exit(1)


def grade_derates(grade):
    """Late and early cell-delay derates of every cell, from the grade file."""
    found = {}
    pattern = re.compile(r"^set_timing_derate\s+-(late|early)\s+[^\[]*-cell_delay\s+([0-9.]+)\s*$")
    for line in Path(grade).read_text().splitlines():
        match = pattern.match(line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    if set(found) != {"late", "early"}:
        fail(f"{grade}: no cell-delay derate for every cell, late and early")
    if found["late"] < 1.0 or found["early"] > 1.0:
        fail(f"{grade}: late derate {found['late']} or early derate {found['early']} on the wrong side of 1")
    return found


def scale_values(line, factor):
    def scaled(match):
        return ",".join(f"{float(x) * factor:.5f}".rstrip("0").rstrip(".") for x in match.group(1).split(","))
    return re.sub(r'"([-0-9.eE+,]+)"', lambda m: '"' + scaled(m) + '"', line)


def derate_block(lines, derates, counts):
    """One timing() group: its delay tables scaled by the side it stands for."""
    text = "".join(lines)
    kind = re.search(r"timing_type\s*:\s*\"?(\w+)", text)
    kind = kind.group(1) if kind else "combinational"
    if CHECK_ARCS.search(kind):
        return lines
    if kind in TREE_ARCS:
        side = TREE_ARCS[kind]
    elif kind in EDGE_ARCS:
        side = "early" if re.search(r"^\s*sdf_cond\s*:", text, re.M) else "late"
    else:
        fail(f"no derate rule for arcs of type {kind}")
    factor = derates[side]
    out = []
    in_table = in_values = False
    for line in lines:
        if re.match(r"^\s*(" + "|".join(DELAY_TABLES) + r")\s*\(", line):
            in_table = True
        elif in_table and re.match(r"^\s*}", line):
            in_table = False
        if in_table and "values(" in line:
            in_values = True
        if in_values:
            line = scale_values(line, factor)
            in_values = ");" not in line
        out.append(line)
    counts[side] += 1
    return out


def main():
    parser = argparse.ArgumentParser(description="long-life derates on a timing model's delay arcs")
    parser.add_argument("--grade", required=True, help="grade file of the constraints")
    parser.add_argument("--input", required=True, help="model as the layout tool wrote it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    derates = grade_derates(args.grade)
    lines = Path(args.input).read_text().splitlines(keepends=True)
    if not lines or "library" not in "".join(lines[:3]):
        fail(f"{args.input}: no Liberty library at the top")

    out = [lines[0], f"/* Delay arcs multiplied by the grade's cell derates, late {derates['late']:.3f} "
                     f"and early {derates['early']:.3f}, by scripts/derate_model.py */\n"]
    counts = {"late": 0, "early": 0}
    block = None
    depth = 0
    for line in lines[1:]:
        if block is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            block, depth = [], 0
        if block is None:
            out.append(line)
            continue
        block.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            out += derate_block(block, derates, counts)
            block = None
    if block is not None:
        fail(f"{args.input}: a timing group is not closed")
    if not counts["late"] or not counts["early"]:
        fail(f"{args.input}: no late or no early delay arc found")
    Path(args.output).write_text("".join(out))
    print(f"derate_model: {counts['late']} late arcs x{derates['late']:.3f}, "
          f"{counts['early']} early arcs x{derates['early']:.3f}, written to {args.output}")


if __name__ == "__main__":
    main()
