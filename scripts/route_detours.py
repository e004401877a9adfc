#==============================================================================
# route_detours.py : signal nets whose routed wire runs furthest beyond the
# half-perimeter of their pins, on a routed DEF
#==============================================================================
# A report for the run records, not a check: it lists the nets with the most
# wire beyond their half-perimeter and the largest ratios of the two, so that
# a detour such as run R10's (a net led 1.7 mm round a memory) shows. With
# --cut-y and --cut-x it also counts the horizontal wires, by layer, that
# cross each vertical line x between y0 and y1, to show the load of a band
# between macros. It runs in OpenROAD's Python:
#   openroad -python -no_init -no_splash -exit scripts/route_detours.py \
#       --lef TECH.lef CELLS.lef SRAM.lef... --def final.def --out report.txt \
#       [--cut-y Y0 Y1 --cut-x X...]

import argparse
import sys

import odb

LISTED = 20
LONG_UM = 20.0


def count_crossings(net, wire, dbu, band, cuts, cut_nets):
    """Horizontal wire shapes of a net that cross each line of the count."""
    y0, y1 = (value * dbu for value in band)
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia() or shape.getDX() <= shape.getDY():
                continue
            middle = (shape.yMin() + shape.yMax()) / 2
            if not y0 < middle < y1:
                continue
            for x in cuts:
                if shape.xMin() < x * dbu < shape.xMax():
                    layer = item.layer.getName()
                    cuts[x][layer] = cuts[x].get(layer, 0) + 1
                    cut_nets[x].add(net.getName())


def main():
    parser = argparse.ArgumentParser(description="Nets routed furthest beyond their half-perimeter.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--cut-y", nargs=2, type=float, metavar=("Y0", "Y1"), help="band for the wire count (um)")
    parser.add_argument("--cut-x", nargs="+", type=float, default=[], help="vertical lines of the wire count (um)")
    args = parser.parse_args()
    if bool(args.cut_y) != bool(args.cut_x):
        sys.exit("route detours: --cut-y and --cut-x go together")

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.layout)
    if chip is None:
        sys.exit(f"route detours: {args.layout} could not be read")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    rows, unrouted = [], []
    cuts = {x: {} for x in args.cut_x}
    cut_nets = {x: set() for x in args.cut_x}
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        boxes = [term.getBBox() for term in list(net.getITerms()) + list(net.getBTerms())]
        if len(boxes) < 2:
            continue
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
            continue
        width = max(b.xMax() for b in boxes) - min(b.xMin() for b in boxes)
        height = max(b.yMax() for b in boxes) - min(b.yMin() for b in boxes)
        hpwl = (width + height) / dbu
        length = wire.getLength() / dbu
        rows.append((net.getName(), len(boxes), hpwl, length))
        if cuts:
            count_crossings(net, wire, dbu, args.cut_y, cuts, cut_nets)
    if not rows:
        sys.exit(f"route detours: no routed signal net in {args.layout}")

    with open(args.out, "w") as out:
        out.write(f"Routed signal nets of {args.layout}: {len(rows)} with wire\n")
        out.write(f"Signal nets of two or more pins without wire: {len(unrouted)}")
        out.write(f", first: {' '.join(unrouted[:10])}\n" if unrouted else "\n")
        out.write("\nMost wire beyond the half-perimeter (um)\n")
        out.write(f"{'net':60s} {'pins':>5s} {'hpwl':>10s} {'routed':>10s} {'excess':>10s}\n")
        for name, pins, hpwl, length in sorted(rows, key=lambda r: r[3] - r[2], reverse=True)[:LISTED]:
            out.write(f"{name:60s} {pins:5d} {hpwl:10.1f} {length:10.1f} {length - hpwl:10.1f}\n")
        out.write(f"\nLargest routed length over half-perimeter, nets over {LONG_UM:.0f} um of half-perimeter\n")
        out.write(f"{'net':60s} {'pins':>5s} {'hpwl':>10s} {'routed':>10s} {'ratio':>10s}\n")
        long_rows = [r for r in rows if r[2] > LONG_UM]
        for name, pins, hpwl, length in sorted(long_rows, key=lambda r: r[3] / r[2], reverse=True)[:LISTED]:
            out.write(f"{name:60s} {pins:5d} {hpwl:10.1f} {length:10.1f} {length / hpwl:10.2f}\n")
        if cuts:
            y0, y1 = args.cut_y
            out.write(f"\nHorizontal wires crossing x, between y {y0:.1f} and {y1:.1f} um\n")
            layers = sorted({layer for counts in cuts.values() for layer in counts})
            out.write(f"{'x (um)':>10s} " + " ".join(f"{layer:>8s}" for layer in layers) + f" {'nets':>8s}\n")
            for x in args.cut_x:
                out.write(f"{x:10.1f} " + " ".join(f"{cuts[x].get(layer, 0):8d}" for layer in layers)
                          + f" {len(cut_nets[x]):8d}\n")
    print(f"route detours: {len(rows)} nets with wire, {len(unrouted)} without, written to {args.out}")


main()
