#!/usr/bin/env python3
"""Counts of the clk tree's levels on a layout, read from its DEF.

usage: clock_levels.py LAYOUT.def

Prints, for each level of the tree that flow/clock_tree.tcl builds (head,
roots, relays, hubs, sectors, regions, leaves, delay cells), the number of
cells and the mean and largest number of tree cells or sinks that one cell
drives, as the floorplan document's table of levels lists them. A cell's
level is read from its name: clk_head_N, clk_root_N, clk_hub_N, clk_sector_N,
clk_region_N, clk_leaf_N (buffers for the ungated sinks), names ending in
_relay or _delay, and the copies of the clock gates (u_cell_copy_N and the
gates themselves, any instance of sdlclkp). It fails on a DEF without a
COMPONENTS or NETS section, or without any cell of the tree.
"""
import re
import sys
from collections import defaultdict


def level_of(name, master):
    if re.search(r"_relay(_[0-9]+)?$", name):
        return "relays"
    if re.search(r"_delay(_[0-9]+)?$", name):
        return "delay cells"
    match = re.match(r"clk_(head|root|hub|sector|region|leaf)_[0-9]+$", name)
    if match:
        return {"head": "heads", "root": "roots", "hub": "hubs", "sector": "sectors",
                "region": "regions", "leaf": "leaf buffers"}[match.group(1)]
    if re.search(r"__s?dlclkp_[0-9]+$", master):
        return "gate copies"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    comps = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not comps or not nets:
        sys.exit("clock_levels: no COMPONENTS or NETS section in " + sys.argv[1])
    levels = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)", comps.group(1), re.M):
        level = level_of(match.group(1).replace("\\", ""), match.group(2))
        if level:
            levels[match.group(1).replace("\\", "")] = level
    if not levels:
        sys.exit("clock_levels: no cell of the clk tree in " + sys.argv[1])
    # Output pins of the tree's cells; a net is driven by the tree cell on it
    # whose pin is an output (X, Y or GCLK)
    loads = defaultdict(list)
    for block in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0])
        pins = [(inst.replace("\\", ""), pin) for inst, pin in pins]
        drivers = [inst for inst, pin in pins if inst in levels and pin in ("X", "Y", "GCLK")]
        if len(drivers) != 1:
            continue
        loads[drivers[0]] = [inst for inst, pin in pins if inst != drivers[0]]
    order = ["heads", "roots", "relays", "hubs", "sectors", "regions", "gate copies",
             "leaf buffers", "delay cells"]
    print(f"{'level':14s} {'cells':>6s} {'mean loads':>10s} {'largest':>8s}")
    for level in order:
        cells = [name for name, lv in levels.items() if lv == level]
        if not cells:
            continue
        counts = [len(loads.get(name, [])) for name in cells]
        print(f"{level:14s} {len(cells):6d} {sum(counts) / len(cells):10.1f} {max(counts):8d}")


if __name__ == "__main__":
    main()
