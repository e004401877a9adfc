#!/usr/bin/env python3
#==============================================================================
# model_timing.py : timing models against the block's own timing
#==============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

GROUP_NAMES = {
    "crank_inputs": "West inputs (crank_*)",
    "crank_ready": "West output (crank_ready)",
    "east_outputs": "East outputs (combustion_*)",
    "sensor_outputs": "Sensor word (sensor_*)",
    "apb_inputs": "APB inputs",
    "apb_outputs": "APB outputs",
    "clocks": "Clock pin",
}

# Check, Liberty timing type, tables, worst of them, and a predicate on the
# group's sdf_cond, which holds the early arcs in the model's own convention
CHECKS = {
    "setup": ("setup_rising", ("rise_constraint", "fall_constraint"), max, None),
    "hold": ("hold_rising", ("rise_constraint", "fall_constraint"), max, None),
    "delay_max": ("rising_edge", ("cell_rise", "cell_fall"), max, False),
    "delay_min": ("rising_edge", ("cell_rise", "cell_fall"), min, True),
    "insertion_max": ("max_clock_tree_path", ("cell_rise",), max, None),
    "insertion_min": ("min_clock_tree_path", ("cell_rise",), min, None),
}

CHECK_NAMES = {
    "setup": "setup",
    "hold": "hold",
    "delay_max": "clock to output, late",
    "delay_min": "clock to output, early",
    "insertion_max": "insertion, late",
    "insertion_min": "insertion, early",
}

TOLERANCE_PCT = 2.0


def fail(message):
    print(f"model_timing: {message}", file=sys.stderr)
    sys.exit(1)


#------------------------------------------------------------------------------
# Liberty
#------------------------------------------------------------------------------
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(text):
    """Groups as dicts: type, args, attrs (name: list of values), groups."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, args):
        nonlocal position
        node = {"type": kind, "args": args, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attrs"][name] = [value.strip('"')]
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                values = [t.strip('"') for t in tokens[position + 1:close] if t != ","]
                position = close + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"][name] = values
            else:
                fail(f"unexpected '{tokens[position]}' after '{name}' in the Liberty file")
        return node

    if not tokens:
        fail("empty Liberty file")
    root = group("root", [])
    libraries = [node for node in root["groups"] if node["type"] == "library"]
    if len(libraries) != 1:
        fail("the Liberty file holds no single library")
    return libraries[0]


def numbers(values):
    return [float(x) for value in values for x in value.split(",") if x.strip()]


def linear(axis, values, point):
    """Linear in one axis, extrapolating past either end as a timer does."""
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return values[i] + (point - axis[i]) * (values[i + 1] - values[i]) / (axis[i + 1] - axis[i])


def table_value(table, templates, point):
    template = templates.get(table["args"][0], {}) if table["args"] else {}
    axes, coordinates = [], []
    for n in (1, 2):
        variable = template.get(f"variable_{n}")
        if variable is None:
            break
        axes.append(numbers(table["attrs"].get(f"index_{n}", template.get(f"index_{n}", []))))
        coordinates.append(point[variable[0]])
    values = numbers(table["attrs"]["values"])
    if not axes:
        return values[0]
    if len(axes) == 1:
        return linear(axes[0], values, coordinates[0])
    columns = len(axes[1])
    rows = [linear(axes[1], values[row * columns:(row + 1) * columns], coordinates[1])
            for row in range(len(axes[0]))]
    return linear(axes[0], rows, coordinates[0])


def model_values(library, loads):
    """{(pin, check): ns} at ideal input transitions and each output's load."""
    templates = {node["args"][0]: node["attrs"] for node in library["groups"]
                 if node["type"] == "lu_table_template"}
    cells = [node for node in library["groups"] if node["type"] == "cell"]
    if len(cells) != 1:
        fail("the model holds no single cell")
    pins = [node for node in cells[0]["groups"] if node["type"] == "pin"]
    pins += [node for bus in cells[0]["groups"] if bus["type"] == "bus"
             for node in bus["groups"] if node["type"] == "pin"]
    found = {}
    for pin in pins:
        name = pin["args"][0]
        if pin["attrs"].get("direction") == ["output"] and name not in loads:
            fail(f"{name}: the constraints give the output no load")
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": loads.get(name, 0.0)}
        for timing in pin["groups"]:
            if timing["type"] != "timing":
                continue
            kind = timing["attrs"].get("timing_type", ["combinational"])[0]
            early = "sdf_cond" in timing["attrs"]
            for check, (wanted, tables, worst, needs_early) in CHECKS.items():
                if kind != wanted or (needs_early is not None and early != needs_early):
                    continue
                values = [table_value(table, templates, point) for table in timing["groups"]
                          if table["type"] in tables]
                if not values:
                    fail(f"{name}: a {kind} arc without tables")
                value = worst(values)
                key = (name, check)
                found[key] = worst(found[key], value) if key in found else value
    return found


#------------------------------------------------------------------------------
# Own timing and loads
#------------------------------------------------------------------------------
def read_own(path):
    rows = []
    with open(path) as file:
        header = file.readline().split()
        if header != ["group", "pin", "check", "ns", "sram"]:
            fail(f"{path}: unexpected header {header}")
        for line in file:
            group, pin, check, value, sram = line.rstrip("\n").split("\t")
            rows.append((group, pin, check, float(value), sram == "1"))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def read_loads(sdc):
    loads = {}
    pattern = re.compile(r"^set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]")
    with open(sdc) as file:
        for line in file:
            match = pattern.match(line)
            if match:
                for port in (match.group(2) or match.group(3)).split():
                    loads[port] = float(match.group(1))
    if not loads:
        fail(f"{sdc}: no set_load on any port")
    return loads


#------------------------------------------------------------------------------
# Table
#------------------------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def compare(corner, library, own_rows, loads):
    model = model_values(library, loads)
    by_group = {}
    srams = {}
    for group, pin, check, value, sram in own_rows:
        by_group.setdefault((group, check), {})[pin] = value
        srams[(pin, check)] = sram
    rows = []
    over = []
    for group in GROUP_NAMES:
        for check in CHECKS:
            own = by_group.get((group, check))
            if not own:
                continue
            missing = [pin for pin in own if (pin, check) not in model]
            if missing:
                fail(f"{corner}: the model has no {check} arc for {', '.join(missing[:5])}")
            # Each clock pin has a row of its own, every other group its worst pin
            worst = CHECKS[check][2]
            pins = sorted(own) if group == "clocks" else [worst(own, key=lambda name: model[(name, check)])]
            for pin in pins:
                model_ns = model[(pin, check)]
                own_ns = own[pin]
                difference = model_ns - own_ns
                percent = 100.0 * difference / own_ns if own_ns else float("inf")
                if abs(percent) > TOLERANCE_PCT:
                    over.append((group, check, pin, percent))
                rows.append([GROUP_NAMES[group], CHECK_NAMES[check], f"``{pin}``", f"{model_ns:.3f}",
                             f"{own_ns:.3f}", f"{difference:+.3f}", f"{percent:+.1f}",
                             "yes" if srams[(pin, check)] else "no"])
    for group in ("crank_inputs", "east_outputs", "sensor_outputs", "apb_inputs", "apb_outputs", "clocks"):
        if not any(key[0] == group for key in by_group):
            fail(f"{corner}: no figures of the group {group} in the own timing")
    return rows, over


def main():
    parser = argparse.ArgumentParser(description="timing models against the block's own timing")
    parser.add_argument("--views", required=True, help="views folder")
    parser.add_argument("--top", default="hydraulic_engine")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    views = Path(args.views)
    loads = read_loads(views / f"{args.top}_func.sdc")

    parts = [f".. Generated by scripts/model_timing.py (make views) from the hand-off views "
             f"of run {args.run}; do not edit.", ""]
    all_over = []
    for corner in args.corners:
        library = parse_liberty((views / f"{args.top}_{corner}.lib").read_text())
        rows, over = compare(corner, library, read_own(views / "model" / f"{corner}_own.tsv"), loads)
        all_over += [(corner,) + item for item in over]
        parts += [f"The timing model at {corner} is compared below with the block's own timing of "
                  f"the routed layout of run {args.run}, written by scripts/model_timing.py. Times "
                  f"are in ns, and a difference is the model's figure less the own one. A path through "
                  f"an SRAM (column SRAM) rests on the SRAMs' typical-only view and is an estimate.", "",
                  rst_table(["Ports", "Arc", "Pin, worst in the model", "Model", "Own", "Difference",
                             "%", "SRAM"], rows), ""]
    text = "\n".join(parts)
    output = Path(args.output)
    if not output.exists() or output.read_text() != text:
        output.parent.mkdir(parents=True, exist_ok=True)
        output.write_text(text)
    print(f"model_timing: {len(args.corners)} corners compared, written to {output}")
    for corner, group, check, pin, percent in all_over:
        print(f"model_timing: {corner} {group} {check} at {pin} differs by {percent:+.1f}%, "
              f"more than {TOLERANCE_PCT:.0f}%")


if __name__ == "__main__":
    main()
