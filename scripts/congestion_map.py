#!/usr/bin/env python3
#==============================================================================
# congestion_map.py : map of gcell edges over capacity, as SVG
#==============================================================================

import argparse
import re
import sys

SRAM = re.compile(r"^sky130_sram_")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def read_layout(def_path, sizes):
    units, die, macros = 1000, None, []
    section = None
    with open(def_path) as design:
        for line in design:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = [n / units for n in numbers[:4]]
            elif words[0] == "COMPONENTS":
                section = "components"
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif section == "components" and words[0] == "-" and SRAM.match(words[2]):
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if place and words[2] in sizes:
                    width, height = sizes[words[2]]
                    x, y = int(place.group(1)) / units, int(place.group(2)) / units
                    macros.append((words[1], x, y, x + width, y + height))
    if die is None:
        raise SystemExit(f"congestion map: no DIEAREA in {def_path}")
    return die, macros


def read_congestion(report_path):
    with open(report_path) as report:
        text = report.read()
    edges = []
    # The congestion field is the edge's overflow in tracks. Usage and
    # capacity sum the layers of one direction, so they can tie while one
    # layer is over: they do not decide.
    pattern = re.compile(r"violation type: (\S+) congestion.*?congestion:(\d+)\s*\n.*?"
                         r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", re.S)
    for kind, tracks, x0, y0, x1, y1 in pattern.findall(text):
        if int(tracks) <= 0:
            continue
        edges.append((kind, int(tracks), float(x0), float(y0), float(x1), float(y1)))
    if text.count("violation type") != len(pattern.findall(text)):
        raise SystemExit(f"congestion map: not every entry of {report_path} could be read")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, macros = read_layout(args.def_path, read_sizes(args.lef))
    edges = read_congestion(args.report)
    scale = 0.25
    width, height = (die[2] - die[0]) * scale, (die[3] - die[1]) * scale

    def box(x0, y0, x1, y1, style):
        return (f'<rect x="{(x0 - die[0]) * scale:.1f}" y="{(die[3] - y1) * scale:.1f}" '
                f'width="{max((x1 - x0) * scale, 1.5):.1f}" height="{max((y1 - y0) * scale, 1.5):.1f}" {style}/>')

    shapes = [box(*die, 'fill="#202020"')]
    shapes += [box(x0, y0, x1, y1, 'fill="#e8a0a8" stroke="#ffffff" stroke-width="0.5"')
               for _, x0, y0, x1, y1 in macros]
    # One track over in yellow, two in orange, more in red
    colours = {1: "#ffe000", 2: "#ff8000"}
    for kind, over, x0, y0, x1, y1 in edges:
        shapes.append(box(x0, y0, x1, y1, f'fill="{colours.get(over, "#ff0000")}"'))
    caption = f"{args.title}: {len(edges)} gcell edges over capacity" if args.title else \
        f"{len(edges)} gcell edges over capacity"
    shapes.append(f'<text x="4" y="{height + 14:.0f}" font-family="DejaVu Sans" font-size="11" '
                  f'fill="#000000">{caption}</text>')
    with open(args.output, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height + 20:.0f}">\n')
        svg.write('<rect width="100%" height="100%" fill="#ffffff"/>\n')
        svg.write("\n".join(shapes) + "\n</svg>\n")
    print(f"congestion map: {len(edges)} edges over capacity, {len(macros)} SRAMs, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
