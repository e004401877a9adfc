#!/usr/bin/env python3
#==============================================================================
# abstract_check.py : LEF abstract against the routed DEF
#==============================================================================

import argparse
import re
import sys
from pathlib import Path

SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
SUPPLY_LAYER = "met5"
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}

failures = 0


def verdict(passed, label, text):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {label:<22} {text}")


#------------------------------------------------------------------------------
# LEF
#------------------------------------------------------------------------------
def read_lef(path, top):
    """Size and pins {name: {direction, use, rects: [(layer, x0, y0, x1, y1)]}} in um."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_macro = in_obs = False
    for raw in Path(path).read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            in_macro = words[1] == top
        elif not in_macro:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = pins.setdefault(words[1], {"direction": None, "use": None, "rects": []})
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == top:
            in_macro = False
        elif in_obs:
            continue
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["rects"].append((layer, *(round(float(value), 3) for value in words[1:5])))
    return size, pins


#------------------------------------------------------------------------------
# DEF
#------------------------------------------------------------------------------
def read_def(path):
    """Die, signal pins and the met5 straps of each special net, in um."""
    text = Path(path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        rects = []
        for port in entry.split("+ PORT")[1:] or [entry]:
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not shapes or not place:
                raise ValueError(f"pin {name}: no shape or no location")
            if place.group(3) != "N":
                raise ValueError(f"pin {name}: orientation {place.group(3)} is not read here")
            px, py = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in shapes:
                rects.append((layer, round((px + int(x0)) / units, 3), round((py + int(y0)) / units, 3),
                              round((px + int(x1)) / units, 3), round((py + int(y1)) / units, 3)))
        pins[name] = {"direction": direction, "rects": rects}

    straps = {}
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", entry):
            if layer != SUPPLY_LAYER:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            half = int(width) / 2
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            if y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            straps.setdefault(net, []).append(tuple(round(value / units, 3) for value in rect))
    return die, pins, straps


def inside(rect, outer):
    return outer[0] <= rect[0] and outer[1] <= rect[1] and rect[2] <= outer[2] and rect[3] <= outer[3]


def main():
    parser = argparse.ArgumentParser(description="LEF abstract against the routed DEF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="hydraulic_engine")
    args = parser.parse_args()

    size, lef_pins = read_lef(args.lef, args.top)
    try:
        die, def_pins, straps = read_def(args.def_file)
    except (AttributeError, ValueError) as error:
        verdict(False, "routed DEF", f"{args.def_file} not read: {error}")
        sys.exit(1)

    # Outline
    width, height = die[2] - die[0], die[3] - die[1]
    verdict(size is not None and abs(size[0] - width) < 1e-3 and abs(size[1] - height) < 1e-3,
            "outline", f"SIZE {size} against the die {width:.3f} x {height:.3f} um")

    # Signal pins
    bad = []
    for name, pin in sorted(def_pins.items()):
        lef = lef_pins.get(name)
        if lef is None:
            bad.append(f"{name} missing")
        elif lef["direction"] != pin["direction"] or lef["use"] != "SIGNAL":
            bad.append(f"{name} is {lef['direction']} {lef['use']}, the DEF {pin['direction']} SIGNAL")
        elif sorted(lef["rects"]) != sorted(pin["rects"]):
            bad.append(f"{name} shapes {lef['rects']} against {pin['rects']}")
        else:
            for layer, x0, y0, x1, y1 in pin["rects"]:
                if layer not in SIGNAL_LAYERS:
                    bad.append(f"{name} on {layer}")
                if not (x0 == die[0] or y0 == die[1] or x1 == die[2] or y1 == die[3]):
                    bad.append(f"{name} off the die edge")
    extra = sorted(set(lef_pins) - set(def_pins) - set(SUPPLIES))
    bad += [f"{name} not in the DEF" for name in extra]
    verdict(not bad and def_pins, "signal pins",
            f"{len(def_pins)} pins of the DEF at the edge, each with its direction, layer and shape"
            if not bad else f"{len(bad)} faults: {'; '.join(bad[:6])}")

    # Supply pins
    for net, use in SUPPLIES.items():
        lef = lef_pins.get(net)
        strips = straps.get(net, [])
        if lef is None:
            verdict(False, f"supply {net}", "no pin in the LEF")
            continue
        rects = [tuple(rect[1:]) for rect in lef["rects"] if rect[0] == SUPPLY_LAYER]
        other = [rect for rect in lef["rects"] if rect[0] != SUPPLY_LAYER]
        missing = [strip for strip in strips if strip not in rects]
        stray = [rect for rect in rects if not any(inside(rect, strip) for strip in strips)]
        passed = lef["use"] == use and strips and not missing and not stray and not other
        verdict(passed, f"supply {net}",
                f"USE {lef['use']}, {len(strips)} met5 straps in the DEF, {len(rects)} met5 shapes in the LEF"
                + (f"; {len(missing)} straps without a shape, first {missing[0]}" if missing else "")
                + (f"; {len(stray)} shapes off the straps, first {stray[0]}" if stray else "")
                + (f"; {len(other)} shapes on other layers" if other else "")
                + ("" if strips else "; the DEF has no met5 strap of the net"))

    print(f"abstract check: {failures} of {3 + len(SUPPLIES)} items failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
