#!/usr/bin/env python3
#==============================================================================
# timing_excerpts.py : short record of the timing reports of a run
#==============================================================================

import argparse
import re
import sys
from pathlib import Path

# Report sessions: mode, corner and the checks each one holds
SESSIONS = [
    ("func", "ss_100C_1v60", ("setup", "hold")),
    ("func", "ff_n40C_1v95", ("hold",)),
    ("shift", "ss_100C_1v60", ("setup", "hold")),
    ("shift", "ff_n40C_1v95", ("hold",)),
]

GROUPS = [
    ("clk", "clk, register to register"),
    ("pclk", "pclk, register to register"),
    ("crank_inputs", "West inputs (crank_*)"),
    ("crank_ready", "West output (crank_ready)"),
    ("east_outputs", "East outputs (combustion_*)"),
    ("sensor_outputs", "Sensor word (sensor_*)"),
    ("apb_inputs", "APB inputs"),
    ("apb_outputs", "APB outputs"),
    ("scan_inputs", "Scan inputs"),
    ("scan_outputs", "Scan outputs"),
    ("clk_to_pclk", "clk to pclk, under the bound"),
    ("pclk_to_clk", "pclk to clk, under the bound"),
    ("resets", "rst_n and presetn, under the bound"),
    ("asynchronous", "Recovery and removal"),
]

# Groups that must hold paths in every report: the others may have none,
# where an exception cuts the check or the mode bypasses the synchronizers
REQUIRED = {"clk", "pclk", "crank_inputs", "east_outputs", "sensor_outputs", "apb_inputs", "apb_outputs"}

ENDPOINTS_KEPT = 2

END_LINE = re.compile(r"^(\S+)(?: \(([^)]*)\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)\s*$")


def fail(message):
    print(f"timing_excerpts: {message}", file=sys.stderr)
    sys.exit(1)


def read_ends(path):
    """{group: [(endpoint, required, actual, slack)]} from a report of endpoints."""
    if not path.exists():
        fail(f"{path} is missing")
    groups = {}
    group = None
    for line in path.read_text().splitlines():
        match = re.match(r"^(?:max|min)_delay/(?:setup|hold) group (\S+)$", line)
        if match:
            group = match.group(1)
            groups[group] = []
            continue
        match = END_LINE.match(line)
        if match:
            if group is None:
                fail(f"{path}: an endpoint before any group")
            endpoint = match.group(1) + (" (output)" if match.group(2) == "output" else "")
            groups[group].append((endpoint, *match.group(3, 4, 5), match.group(6)))
    unknown = set(groups) - {name for name, _ in GROUPS}
    if unknown:
        fail(f"{path}: groups not known here: {', '.join(sorted(unknown))}")
    missing = [name for name in REQUIRED if not groups.get(name)]
    if missing:
        fail(f"{path}: no path in the groups {', '.join(sorted(missing))}")
    return groups


def read_paths(path):
    """{(group, endpoint): True where the path passes an SRAM} from a full report."""
    if not path.exists():
        fail(f"{path} is missing")
    found = {}
    for block in path.read_text().split("Startpoint: ")[1:]:
        group = re.search(r"^Path Group: (\S+)$", block, re.M)
        endpoint = re.search(r"^Endpoint: (\S+)", block, re.M)
        if not group or not endpoint:
            fail(f"{path}: a path without its group or endpoint")
        found[(group.group(1), endpoint.group(1))] = "sky130_sram" in block
    if not found:
        fail(f"{path}: no path")
    return found


def through_sram(paths, group, endpoint):
    """yes or no for an endpoint of the short report; its pin is left off in the full one."""
    name = endpoint.split()[0]
    for key in (name, name.rsplit("/", 1)[0]):
        if (group, key) in paths:
            return "yes" if paths[(group, key)] else "no"
    fail(f"{group} endpoint {endpoint} is not among the full report's paths")


def read_clocks(path):
    if not path.exists():
        fail(f"{path} is missing")
    text = path.read_text()
    found = {}
    for clock in ("clk", "pclk"):
        mean = re.search(rf"^\s+{clock}\s+(-?[0-9.]+) ns$", text, re.M)
        latency = re.search(rf"^Clock {clock}\nrise -> rise\n.*?^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$",
                            text, re.M | re.S)
        if not mean or not latency:
            fail(f"{path}: no mean arrival or insertion delay of {clock}")
        found[clock] = (mean.group(1), latency.group(1), latency.group(2))
    section = text.split("Pins over their slew, load and fanout limits", 1)
    if len(section) != 2:
        fail(f"{path}: no section of limits")
    found["violations"] = section[1].split("Largest transitions", 1)[0].count("(VIOLATED)")
    for kind in ("clock", "data"):
        match = re.search(rf"Largest transitions on {kind} pins \(ns\)\n\s+Pin\s+Slew\n\s+(\S+)\s+([0-9.]+)", text)
        if not match:
            fail(f"{path}: no largest transition on {kind} pins")
        found[kind] = (match.group(1), match.group(2))
    return found


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description="short record of the timing reports of a run")
    parser.add_argument("--reports", required=True, help="folder of the full reports")
    parser.add_argument("--run", required=True, help="name of the run that made the layout")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    reports = Path(args.reports)

    ends = {}
    paths = {}
    clocks = {}
    for mode, corner, checks in SESSIONS:
        for check in checks:
            ends[(mode, corner, check)] = read_ends(reports / f"{mode}_{corner}_{check}_ends.rpt")
            paths[(mode, corner, check)] = read_paths(reports / f"{mode}_{corner}_{check}.rpt")
        clocks[(mode, corner)] = read_clocks(reports / f"{mode}_{corner}_clocks.rpt")

    title = f"Timing reports of run {args.run}"
    parts = [f".. Generated by scripts/timing_excerpts.py (make timing-reports) from the reports of run "
             f"{args.run}; do not edit.", "", "=" * len(title), title, "=" * len(title), "",
             f"The routed layout of run {args.run} was timed by make timing-reports, one mode and "
             "corner a session, on the flow's own extraction and the block's own constraints with the "
             "long-life grade. Setup is reported at ss_100C_1v60, hold at ss_100C_1v60 and "
             "ff_n40C_1v95. The full reports, five paths of each path group with every clock and "
             "data point, are written to reports/ in the views folder, and this record keeps the "
             "worst figures of each group.", ""]

    # Worst slack
    columns = [(mode, corner, check) for mode, corner, checks in SESSIONS for check in checks]
    header = ["Path group"] + [f"{mode} {check} {corner.split('_')[0]}" for mode, corner, check in columns]
    rows = []
    for name, label in GROUPS:
        cells = []
        for key in columns:
            worst = ends[key].get(name)
            if not worst:
                cells.append("none")
                continue
            sram = through_sram(paths[key], name, worst[0][0]) == "yes"
            cells.append(worst[0][3] + (" *" if sram else ""))
        rows.append([label] + cells)
    parts += ["Worst slack", "===========", "",
              "The worst slack of each path group is given below in ns. A group marked none has no "
              "path of that check, because an exception cuts it (hold across the clocks and from "
              "the resets) or because the mode bypasses the reset synchronizers (recovery and "
              "removal in shift). A slack marked * rests on a path through an SRAM, whose typical-only "
              "view makes it an estimate.", "", rst_table(header, rows), ""]

    # Clocks
    header = ["Mode", "Corner", "clk mean", "clk min", "clk max", "pclk mean", "pclk min", "pclk max",
              "Limits missed", "Largest clock-pin slew", "Largest data-pin slew"]
    rows = []
    for (mode, corner), found in clocks.items():
        rows.append([mode, corner, *found["clk"], *found["pclk"], str(found["violations"]),
                     f"{found['clock'][1]} ({found['clock'][0]})", f"{found['data'][1]} ({found['data'][0]})"])
    parts += ["Clocks and transitions", "======================", "",
              "The clock arrivals at the register clock pins are given below in ns: the mean, to which "
              "the port delays count, and the earliest early and latest late arrival. Limits missed "
              "counts the pins over a slew, load or fanout limit of the constraints, and the last two "
              "columns give the largest transition of each kind of pin.", "",
              rst_table(header, rows), ""]

    # Worst endpoints
    parts += ["Worst endpoints", "===============", ""]
    for key in columns:
        mode, corner, check = key
        rows = []
        for name, label in GROUPS:
            for endpoint, required, actual, slack, verdict in ends[key].get(name, [])[:ENDPOINTS_KEPT]:
                rows.append([name, f"``{endpoint}``", required, actual, slack,
                             through_sram(paths[key], name, endpoint)])
        heading = f"{mode}, {check}, {corner}"
        parts += [heading, "-" * len(heading), "",
                  f"The two worst endpoints of each path group are given below, times in ns. Column "
                  f"SRAM marks a path through an SRAM.", "",
                  rst_table(["Group", "Endpoint", "Required", "Arrival", "Slack", "SRAM"], rows), ""]

    text = "\n".join(parts)
    output = Path(args.output)
    if not output.exists() or output.read_text() != text:
        output.write_text(text)
    print(f"timing_excerpts: {len(columns)} reports of run {args.run} written to {output}")


if __name__ == "__main__":
    main()
