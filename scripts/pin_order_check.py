#!/usr/bin/env python3
#==============================================================================
# pin_order_check.py : fresh pin order against the committed one
#==============================================================================

import argparse
import csv
import sys
from pathlib import Path

COLUMNS = ["pin", "direction", "layer", "offset_um", "width_um"]


def read_pins(path):
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ValueError(f"{path}: no header line naming the generator")
    rows = list(csv.reader(lines[1:]))
    if not rows or rows[0] != COLUMNS:
        raise ValueError(f"{path}: columns are not {','.join(COLUMNS)}")
    pins = {}
    for row in rows[1:]:
        if len(row) != len(COLUMNS):
            raise ValueError(f"{path}: line '{','.join(row)}' has {len(row)} fields")
        pins[row[0]] = dict(zip(COLUMNS, row))
    return lines[0], [row[0] for row in rows[1:]], pins


def main():
    parser = argparse.ArgumentParser(description="fresh pin order against the committed one")
    parser.add_argument("--fresh", required=True, help="folder of the pin files from the routed database")
    parser.add_argument("--committed", required=True, help="folder of the committed pin files")
    args = parser.parse_args()
    fresh_dir, committed_dir = Path(args.fresh), Path(args.committed)

    fresh_files = {path.name for path in fresh_dir.glob("*.csv")}
    committed_files = {path.name for path in committed_dir.glob("*.csv")}
    if not fresh_files:
        print(f"pin order: no pin file in {fresh_dir}")
        sys.exit(1)

    differences = 0
    for name in sorted(fresh_files | committed_files):
        edge = name[:-4]
        if name not in committed_files:
            print(f"pin order: the {edge} edge has pins, and {committed_dir / name} does not exist")
            differences += 1
            continue
        if name not in fresh_files:
            print(f"pin order: the {edge} edge has no pins now, and {committed_dir / name} still lists some")
            differences += 1
            continue
        try:
            fresh_header, fresh_order, fresh = read_pins(fresh_dir / name)
            committed_header, committed_order, committed = read_pins(committed_dir / name)
        except ValueError as error:
            print(f"pin order: {error}")
            differences += 1
            continue
        found = []
        if fresh_header != committed_header:
            found.append(f"header differs: '{committed_header}' committed, '{fresh_header}' now")
        for pin in committed_order:
            if pin not in fresh:
                found.append(f"{pin} is gone")
        for pin in fresh_order:
            if pin not in committed:
                found.append(f"{pin} is new, at {fresh[pin]['offset_um']} um on {fresh[pin]['layer']}")
                continue
            changed = [f"{column} {committed[pin][column]} -> {fresh[pin][column]}"
                       for column in COLUMNS[1:] if committed[pin][column] != fresh[pin][column]]
            if changed:
                found.append(f"{pin}: {', '.join(changed)}")
        if not found and fresh_order != committed_order:
            found.append("the same pins stand in another order")
        if found:
            differences += len(found)
            print(f"pin order: the {edge} edge differs from {committed_dir / name} in {len(found)} place{'s' if len(found) > 1 else ''}:")
            for line in found[:40]:
                print(f"  {line}")
            if len(found) > 40:
                print(f"  and {len(found) - 40} more")
        else:
            print(f"pin order: the {edge} edge equals {committed_dir / name} ({len(fresh_order)} pins)")

    if differences:
        print(f"pin order: DIFFERS from the committed files; the neighbours place their pins from those. "
              f"After a deliberate change, run make pins-update and tell both neighbours.")
        sys.exit(1)
    print("pin order: the routed database matches the committed files")


if __name__ == "__main__":
    main()
