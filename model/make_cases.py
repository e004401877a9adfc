#!/usr/bin/env python3
#==============================================================================
# make_cases.py : bench case files generated from the model
#==============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fuel_network as net                                       # noqa: E402
import hydraulic_model as model                                  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                        "tests", "cases")

# crank counts a frame, the fast step about 59 times 2,000 rpm
REAL_2000_RPM = 65536 * 2000 / 120 * 1e-6
CYCLE_FRAMES = 1024
CRANK_STEP = 65536 // CYCLE_FRAMES


def crank(start, step, count):
    return [(start + int(k * step)) & 0xFFFF for k in range(count)]


#------------------------------------------------------------------------------
# Cases
#------------------------------------------------------------------------------


class Case:
    def __init__(self, name, title, network, frames, full_memories=False):
        self.name = name
        self.title = title
        self.network = network
        self.frames = frames
        self.full_memories = full_memories


def workload():
    network = net.base_network()
    rng = random.Random(2000)
    angles = crank(0, CRANK_STEP, CYCLE_FRAMES)
    injector = [0] * CYCLE_FRAMES

    # pilot and main of each cylinder in firing order, a quarter cycle apart
    for slot, cylinder in enumerate((0, 2, 3, 1)):
        start = CYCLE_FRAMES // 4 * slot
        for k in list(range(start, start + 5)) + list(range(start + 17, start + 43)):
            injector[k] |= 1 << cylinder
    frames = [(angles[k], injector[k], 3600 + rng.randrange(-64, 65))
              for k in range(CYCLE_FRAMES)]
    return Case("workload", "one engine cycle of injections and one pump stroke, "
                "every memory word loaded", network, frames, full_memories=True)


def contacts():
    network = net.base_network()
    angles = crank(0x4000, REAL_2000_RPM, 100)
    injector = [0] * 100
    for k in range(2, 34):
        injector[k] |= 0x2
    for k in list(range(4, 10)) + list(range(40, 46)):
        injector[k] |= 0x8
    frames = [(angles[k], injector[k], 2400) for k in range(100)]
    return Case("contacts", "needles at stop and seat, needle 1 then rests on its seat",
                network, frames)


# One change of the base network per status bit, each provoking its bit
def provoke_orifice(network):
    # rail drained through a full-size orifice, too large to empty the rail in a case
    network["orifices"][9].update(coef=0x7FFFFF, lift_source=0, node_a=net.RAIL)


def provoke_pressure(network):
    network["volumes"][9].update(vc=0x7FFFFF, temp=0x7FFF)


def provoke_floor(network):
    network["p_floor"] = net.pressure(10.0)


def provoke_needle(network):
    network["needle_an"] = 0xFFFF
    network["needle_ac"] = 0


# Last cam point of the steep rise in the saturation case, whose frames 1 to 3
# run the rise and frames 4 to 7 the fall
PROVOKE_RISE_POINTS = 13


def provoke_pump(network):
    # Steepest cam at 16 cam turns a cycle clamps W both ways. PUMP_DISP at 2^9
    # leaves DV at -(2^23 - 1) on the rise and clamps it at 2^23 - 1 on the
    # fall. A negative DV clamp would also clamp num and set PRESSURE_SAT. A
    # chamber beyond 23 bits clamps VCP.
    network["cam"] = [(0x7FFF if i < PROVOKE_RISE_POINTS else 0x8000) << 16 | word & 0xFFFF
                      for i, word in enumerate(network["cam"])]
    network["cam_ratio"] = 0xFFFF
    network["pump_disp"] = 512
    network["pump_vdead"] = 0xFFFFFF

    # a cold chamber keeps the compliance of the clamped volume below its own limit
    network["volumes"][net.PUMP]["temp"] = 0


PROVOKERS = {
    model.ORIFICE_SAT: provoke_orifice,
    model.PRESSURE_SAT: provoke_pressure,
    model.FLOOR: provoke_floor,
    model.NEEDLE_SAT: provoke_needle,
    model.PUMP_SAT: provoke_pump,
}


def saturation():
    network = net.base_network()
    for provoke in PROVOKERS.values():
        provoke(network)
    angles = crank(0, CRANK_STEP, 8)
    frames = [(angles[k], 0x1 if k >= 2 else 0, 4095) for k in range(8)]
    return Case("saturation", "every status bit provoked", network, frames)


def grid_edges():
    network = net.base_network()
    volumes = network["volumes"]
    orifices = network["orifices"]
    boundary = network["boundary"]

    # temperature at both ends of the grid
    volumes[2]["temp"] = 0
    volumes[3]["temp"] = 0x7FFF
    volumes[4]["temp"] = 31 * 1024

    # Density column 0 at a quarter of the fuel law, below 2^14, gives control 0
    # an odd density exponent KR = 5, so the flow of its outlet uses both
    # parities of KR.
    for row in network["density"]:
        row[0] //= 4

    # control 3 pulled below the floor through its inlet
    network["p_floor"] = net.pressure(-2.0)
    boundary[5] = net.pressure(-50.0)
    orifices[8]["node_a"] = net.CYLINDER[3]
    volumes[5]["p_init"] = net.pressure(-1.0)

    # nozzle 3 fed above the top pressure row
    boundary[3] = net.pressure(4090.0)
    orifices[16]["node_a"] = net.CYLINDER[1]
    volumes[9]["p_init"] = net.pressure(4000.0)
    network["needle_nodes"][3] = net.NOZZLE[3] << 4 | net.NOZZLE[3]

    # sensor word clamped at the top of its input range
    network["sensor_offset"] = net.pressure(-4000.0)

    # a cam that runs through point 255 to point 0
    network["cam_ratio"] = 3 * 4096
    start = 0x10000 - 12 * 60
    angles = crank(start, 60, 40)

    # needle 0 to stop and back, metering command at full
    frames = [(angles[k], 0x1 if 2 <= k < 30 else 0, 4095) for k in range(40)]
    return Case("grid_edges", "table edges of pressure, temperature, lift and cam",
                network, frames)


def stiff():
    network = net.base_network()
    volumes = network["volumes"]
    rail = net.RAIL_BAR

    # small chambers a fraction of a bar from the rail, inside the laminar range
    volumes[2].update(vc=net.volume(5.0), p_init=net.pressure(rail + 0.9))
    volumes[3].update(vc=net.volume(0.2), p_init=net.pressure(rail - 0.5))
    volumes[4].update(vc=net.volume(0.2), p_init=net.pressure(rail + 0.9))

    # rail output taken from control 0, so that the bench sees its decay
    network["rail_node"] = net.CONTROL[0]
    angles = crank(0, REAL_2000_RPM, 16)
    frames = [(angles[k], 0, 2400) for k in range(16)]
    return Case("stiff", "stiff chambers near dp = 0 settle without changing sign",
                network, frames)


def pump_stroke():
    network = net.base_network()
    angles = crank(0, CRANK_STEP, CYCLE_FRAMES)
    frames = [(angles[k], 0, 3600) for k in range(CYCLE_FRAMES)]
    return Case("pump_stroke", "one delivery and suction stroke of the pump", network, frames)


# Frames of the cam wrap cases before the wrap of the crank angle, then after it
WRAP_LEAD = 16
WRAP_FRAMES = 100


def cam_wrap(name, ratio, title):
    network = net.base_network()
    network["cam_ratio"] = round(ratio * 4096)
    angles = crank(0x10000 - WRAP_LEAD * CRANK_STEP, CRANK_STEP, WRAP_FRAMES)
    frames = [(angle, 0, 3600) for angle in angles]
    return Case(name, title, network, frames)


def cam_wrap_fast():
    return cam_wrap("cam_wrap_fast", 1.5, "CAM_RATIO 1.5, the cam carried across the wrap of "
                    "the crank angle in mid suction")


def cam_wrap_slow():
    return cam_wrap("cam_wrap_slow", 0.5, "CAM_RATIO 0.5, the cam carried across the wrap of "
                    "the crank angle in mid suction")


def orifice_modes():
    network = net.base_network()
    orifices = network["orifices"]

    # orifice between two boundaries, and a disabled one
    orifices[16].update(node_a=net.SUPPLY, node_b=net.RETURN)
    orifices[17]["enable"] = 0

    # lift sources 10 to 15 take lift 0 on the ramp curve
    orifices[14].update(lift_source=12, curve=net.RAMP_CURVE)
    orifices[12].update(lift_source=15, curve=net.RAMP_CURVE)

    # two reports to injector 3, one of them running backwards
    orifices[4].update(report=1, injector=3)
    orifices[15].update(report=1, injector=3, node_a=net.CYLINDER[2], node_b=net.NOZZLE[2],
                        lift_source=13, curve=net.RAMP_CURVE)

    # laminar limit of zero reads as one
    orifices[10]["dp_laminar"] = 0

    # rail output taken from control 0, pump node on a boundary
    network["rail_node"] = net.CONTROL[0]
    network["pump_node"] = net.RETURN
    network["sensor_offset"] = net.pressure(1000.0)

    # needle 3 between two boundaries
    network["needle_nodes"][3] = net.CYLINDER[3] << 4 | net.CYLINDER[1]
    network["boundary"][3] = net.pressure(1400.0)
    network["boundary"][5] = net.pressure(900.0)

    angles = crank(0x2000, CRANK_STEP, 30)
    frames = [(angles[k], 0x1 if 2 <= k < 12 else 0, 1000 + 100 * k) for k in range(30)]
    return Case("orifice_modes", "table options: lift sources, reports, boundaries, nodes",
                network, frames)


def cases():
    return [workload(), contacts(), saturation(), grid_edges(), stiff(), pump_stroke(),
            orifice_modes(), cam_wrap_fast(), cam_wrap_slow()]


#------------------------------------------------------------------------------
# Generation
#------------------------------------------------------------------------------


def replay(writes, frames, read_log=None):
    engine = model.Engine()
    net.apply_writes(engine, writes)
    engine.read_log = read_log
    engine.start()
    records = []
    for angle, injector, metering in frames:
        out = engine.frame(angle, injector, metering)
        records.append(model.frame_record(angle, injector, metering, out))
    return engine, records


def case_writes(case):
    """Register writes, then the memory words that the case reads."""
    registers = net.register_writes(case.network)
    memories = net.memory_words(case.network)
    if case.full_memories:
        return registers + memories

    used = set()
    replay(registers + memories, case.frames, used)

    # area points 0 and 1 of each enabled curve, read or not
    for row in case.network["orifices"]:
        if row["enable"]:
            used.add(0x3000 + 4 * row["curve"] * 64)
            used.add(0x3000 + 4 * (row["curve"] * 64 + 1))
    return registers + [(addr, data) for addr, data in memories if addr in used]


def generate(case):
    """Text of the case file."""
    writes = case_writes(case)
    engine, records = replay(writes, case.frames)
    full, check = replay(net.register_writes(case.network) + net.memory_words(case.network),
                         case.frames)
    if (check, full.status, full.pressures) != (records, engine.status, engine.pressures):
        raise RuntimeError(f"{case.name}: the written memory words do not cover the case")

    lines = [
        "// Generated by model/make_cases.py, do not edit.",
        f"// Case {case.name}: {case.title}.",
        "// header: magic, register writes, frames, expected STATUS",
        f"{model.CASE_MAGIC:08x}",
        f"{len(writes):08x}",
        f"{len(records):08x}",
        f"{engine.status & model.STICKY_MASK:08x}",
        "// register writes: address, data",
    ]
    for addr, data in writes:
        lines += [f"{addr:08x}", f"{data & 0xFFFFFFFF:08x}"]
    for n, record in enumerate(records):
        lines.append(f"// frame {n}")
        lines += [f"{word:08x}" for word in record]
    lines.append("// final pressures")
    lines += [f"{p & 0xFFFFFF:08x}" for p in engine.pressures]
    return "\n".join(lines) + "\n"


def print_network(network):
    print("volume  name            VC        P_INIT    TEMP")
    for v, row in enumerate(network["volumes"]):
        print(f"{v:6d}  {row['name']:14s}  {row['vc']:8d}  {row['p_init']:8d}  {row['temp']:6d}")
    print("orifice name                COEF     DP_LAMINAR  WORD2")
    for j, row in enumerate(network["orifices"]):
        print(f"{j:7d} {row['name']:18s}  {row['coef']:7d}  {row['dp_laminar']:10d}"
              f"  {net.orifice_word2(row):#09x}")
    for name in net.PARAMETER_ADDRESS:
        print(f"{name:14s}  {network[name]}")


def main():
    parser = argparse.ArgumentParser(description="Write the case files.")
    parser.add_argument("--out", default=CASE_DIR, help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing")
    parser.add_argument("--network", action="store_true",
                        help="print the registers of the base network and stop")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    args = parser.parse_args()

    if args.network:
        print_network(net.base_network())
        return 0

    stale = 0
    for case in cases():
        if args.names and case.name not in args.names:
            continue
        path = os.path.join(args.out, case.name + ".hex")
        text = generate(case)
        if args.check:
            current = open(path).read() if os.path.exists(path) else None
            if current != text:
                stale += 1
                print(f"{path}: differs from the generator")
            continue
        with open(path, "w") as handle:
            handle.write(text)
        print(f"{path}: {len(case.frames)} frames")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
