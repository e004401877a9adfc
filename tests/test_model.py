#==============================================================================
# test_model.py : checks of the reference model and its cases
#==============================================================================

import math
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import fuel_network as net                                       # noqa: E402
import hydraulic_model as model                                  # noqa: E402
import make_cases                                                # noqa: E402

RSQRT_BOUND = 2.0 ** -13
RECIP_BOUND = 2.0 ** -15


def run(network, frames, trace=False):
    engine = model.Engine(trace=trace)
    net.apply_writes(engine, net.register_writes(network) + net.memory_words(network))
    engine.start()
    outputs = [engine.frame(*frame) for frame in frames]
    return engine, outputs


def case_named(name):
    return next(case for case in make_cases.cases() if case.name == name)


#------------------------------------------------------------------------------
# Shared functions
#------------------------------------------------------------------------------


def test_seed_tables_match_formulas():
    # exact integer forms of the rounding formulas
    for i in range(32, 128):
        y = model.RS_SEED[i]
        assert (2 * y - 1) ** 2 * (2 * i + 1) <= 2 ** 38 < (2 * y + 1) ** 2 * (2 * i + 1), i
        assert model.RS_SQUARE[i] == (y * y) >> 12, i
    for i in range(128):
        assert model.RC_SEED[i] == (2 ** 25 + 257 + 2 * i) // (2 * (257 + 2 * i)), i


def mantissa_samples(low, high, bin_width):
    rng = random.Random(13)
    samples = {low, high - 1}
    for start in range(low, high, bin_width):
        samples.update((start, start + 1, start + bin_width - 1))
        samples.update(start + step * bin_width // 64 for step in range(64))
        samples.update(rng.randrange(start, start + bin_width) for _ in range(16))
    return sorted(samples)


def test_rsqrt_error_bound():
    worst = max(model.rsqrt_error(m) for m in mantissa_samples(1 << 22, 1 << 24, 1 << 17))
    assert worst < RSQRT_BOUND

    # the normalisation over every exponent, and 0 taken as 1
    for shift in range(24):
        for x in (1 << shift, (1 << shift) + 1, (2 << shift) - 1):
            if x < 1 << 24:
                assert model.rsqrt_error(x) < RSQRT_BOUND, x
    assert model.rsqrt(0) == model.rsqrt(1)


def test_recip_error_bound():
    worst = max(model.recip_error(m) for m in mantissa_samples(1 << 23, 1 << 24, 1 << 16))
    assert worst < RECIP_BOUND
    for shift in range(24):
        for x in (1 << shift, (1 << shift) + 1, (2 << shift) - 1):
            if x < 1 << 24:
                assert model.recip_error(x) < RECIP_BOUND, x
    assert model.recip(0) == model.recip(1)


#------------------------------------------------------------------------------
# Network behaviour
#------------------------------------------------------------------------------


def test_stiff_chambers_decay_without_sign_change():
    case = case_named("stiff")
    engine = model.Engine(trace=True)
    net.apply_writes(engine, net.register_writes(case.network) + net.memory_words(case.network))
    engine.start()
    for frame in case.frames:
        engine.frame(*frame)

    for v in (2, 3, 4):
        gaps = [step["volumes"][v]["p_new"] - step["volumes"][net.RAIL]["p_new"]
                for step in engine.trace]
        start = case.network["volumes"][v]["p_init"] - case.network["volumes"][0]["p_init"]
        assert all(gap * start >= 0 for gap in gaps), (v, gaps)
        assert abs(gaps[0]) < abs(start) / 2, (v, gaps)
        assert abs(gaps[-1]) <= 2, (v, gaps)

    # chambers 3 and 4 are stiff: an explicit step would ring with a conductance this large
    first = engine.trace[0]["volumes"]
    assert all(first[v]["SG"] > 2 * first[v]["C"] for v in (3, 4))


def traced_frames(network, frames):
    """Sub-step traces of each frame, dropped after use to keep memory low."""
    engine = model.Engine(trace=True)
    net.apply_writes(engine, net.register_writes(network) + net.memory_words(network))
    engine.start()
    for frame in frames:
        engine.frame(*frame)
        yield engine, engine.trace
        engine.trace = []


def test_one_way_valves_and_rail_over_pump_stroke():
    case = case_named("pump_stroke")
    rail_start = case.network["volumes"][net.RAIL]["p_init"]
    supply = net.pressure(net.SUPPLY_BAR)

    inlet_open = delivery_open = False
    suction_frames = 0
    for engine, steps in traced_frames(case.network, case.frames):
        suction_frames = suction_frames + 1 if steps[0]["pump"]["DV"] > 0 else 0
        for step in steps:
            flows = {rec["j"]: rec for rec in step["orifices"]}
            inlet, delivery = flows[0], flows[1]
            chamber = step["volumes"][net.PUMP]["p"]
            assert inlet["Q"] >= 0 and delivery["Q"] >= 0

            # the delivery valve closes within the first frame of suction
            if suction_frames > 1:
                assert delivery["Q"] == 0 and delivery["G"] == 0
            if step["pump"]["DV"] < 0 and chamber > supply:
                assert inlet["Q"] == 0 and inlet["G"] == 0
            inlet_open |= inlet["Q"] > 0
            delivery_open |= delivery["Q"] > 0
            assert step["volumes"][net.RAIL]["p_new"] >= rail_start - net.pressure(0.01)
    assert inlet_open and delivery_open
    assert engine.pressures[net.RAIL] > rail_start
    assert engine.status == 0


def test_pump_volume_change_matches_plunger():
    # DV over the delivery stroke against the fall of VCP, so PUMP_DISP and PUMP_AREA agree
    case = case_named("pump_stroke")
    rise = round(net.CAM_RISE * make_cases.CYCLE_FRAMES / net.CAM_LOBES)
    engine, outputs = run(case.network, case.frames[:rise + 1])
    swept = outputs[0]["pump"]["VCP"] - outputs[-1]["pump"]["VCP"]
    displaced = -2 * sum(out["pump"]["DV"] for out in outputs)
    assert outputs[-1]["pump"]["lift"] == 65535
    assert displaced / 2 ** 18 == pytest.approx(swept, rel=2e-3)
    assert engine.status == 0


def test_workload_holds_rail_without_status():
    case = case_named("workload")
    engine, outputs = run(case.network, case.frames)
    start = case.network["volumes"][net.RAIL]["p_init"]
    rails = [out["rail"] for out in outputs]
    assert max(abs(rail - start) for rail in rails) < net.pressure(5.0)
    assert abs(rails[-1] - start) < net.pressure(2.0)
    assert min(out["pump"]["lift"] for out in outputs) == 0
    assert max(out["pump"]["lift"] for out in outputs) == 65535
    assert engine.status == 0


def test_resting_needle_reports_one_seat_event():
    case = case_named("contacts")
    _, outputs = run(case.network, case.frames)
    seats = [k for k, out in enumerate(outputs) if out["events"] >> 1 & 1]
    stops = [k for k, out in enumerate(outputs) if out["events"] >> 5 & 1]
    assert len(seats) == 1 and len(stops) == 1
    assert all(out["lifts"][1] == 0 for out in outputs[seats[0]:])
    assert len(outputs) - seats[0] >= 30

    # needle 3 lands twice, once for each command
    assert sum(out["events"] >> 3 & 1 for out in outputs) == 2


@pytest.mark.parametrize("bit", sorted(make_cases.PROVOKERS))
def test_status_bit_can_be_provoked(bit):
    frames = case_named("saturation").frames
    engine, _ = run(net.base_network(), frames)
    assert engine.status == 0

    network = net.base_network()
    make_cases.PROVOKERS[bit](network)
    engine, _ = run(network, frames)
    assert engine.status == 1 << bit


def test_pump_clamps():
    engine = model.Engine()
    engine.cam = [0x7FFF << 16] * 256
    engine.cam_ratio = 0xFFFF
    engine.pump_disp = 0xFFFFFF
    engine.start()
    first = engine.pump_step(0)
    assert (first["dcam"], first["W"], first["DV"], engine.status) == (0, 0, 0, 0)

    # VCP alone, in a frame without cam speed
    engine.pump_area = 0xFFFF
    engine.first_frame = True
    first = engine.pump_step(0)
    assert (first["VCP"], first["DV"], engine.status) == (2 ** 23 - 1, 0, 1 << model.PUMP_SAT)
    engine.status = 0
    engine.pump_area = 0

    # 2^12 crank counts move the cam by 65,535 counts
    step = engine.pump_step(0x1000)
    assert step["dcam"] == 0xFFFF
    assert (step["W"], step["DV"]) == (2 ** 23 - 1, -2 ** 23)
    assert engine.status == 1 << model.PUMP_SAT

    # W clamped, DV not
    engine.status = 0
    engine.pump_disp = 256
    step = engine.pump_step(0x2000)
    assert (step["W"], step["DV"], engine.status) == (2 ** 23 - 1, -2 ** 22, 1 << model.PUMP_SAT)

    # a small slope stays unclamped
    engine.status = 0
    engine.cam = [0x0100 << 16] * 256
    engine.pump_disp = 1024
    step = engine.pump_step(0x2010)
    assert (step["dcam"], step["W"], step["DV"]) == (0xFF, 256 * 0xFF, -1024 * 256 * 0xFF // 512)
    assert engine.status == 0


def test_cam_continues_across_the_crank_wrap():
    engine = model.Engine()
    engine.cam_ratio = 6144
    engine.start()
    angles = [make_cases.CRANK_STEP * k & 0xFFFF for k in range(make_cases.CYCLE_FRAMES + 1)]
    steps = [engine.pump_step(angle) for angle in angles]
    assert (steps[1023]["cam"], steps[1024]["cam"]) == (32672, 32768)
    assert all(step["dcam"] == 96 for step in steps[1:])

    # a whole-number ratio keeps the cam of the absolute angle through the wrap
    engine.cam_ratio = 3 * 4096
    engine.first_frame = True
    for angle in angles[1000:] + angles[:24]:
        assert engine.pump_step(angle)["cam"] == 3 * angle & 0xFFFF


# Delivered to the rail per pump stroke at 64 crank counts a frame
STROKE_DELIVERY_MM3 = 4.38


@pytest.mark.parametrize("ratio", [4096, 6144, 2048])
def test_delivery_follows_cam_ratio_over_two_cycles(ratio):
    network = net.base_network()
    network["cam_ratio"] = ratio
    count = 2 * make_cases.CYCLE_FRAMES + 1
    frames = [(make_cases.CRANK_STEP * k & 0xFFFF, 0, 3600) for k in range(count)]

    # frames 0 to 2,048 turn the crank twice, so the cam turns twice the ratio
    delivered = 0
    for engine, steps in traced_frames(network, frames):
        delivered += sum(rec["Q"] for step in steps for rec in step["orifices"] if rec["j"] == 1)
    turns = 2 * ratio / 4096
    assert delivered / net.FLOW_PER_MM3 == pytest.approx(turns * STROKE_DELIVERY_MM3, rel=0.01)
    assert engine.status == 0


def test_compliance_clamp_sets_status():
    # den saturates after C in a sub-step, so C is checked on its own here
    engine = model.Engine()
    props = engine.volume_properties(0, 0, 0x7FFFFF)
    assert props["C"] == 2 ** 23 - 1
    assert engine.status == 1 << model.PRESSURE_SAT


def test_trace_names_every_intermediate():
    case = case_named("workload")
    engine, _ = run(case.network, case.frames[:2], trace=True)
    step = engine.trace[-1]
    volume_names = {"K", "D", "RK", "LK", "C", "YR", "KR", "SQ", "SG", "num", "den", "RD", "LD",
                    "dP", "p_new"}
    orifice_names = {"dp", "ad", "laminar", "u", "YU", "KU", "H", "A", "KA", "PQ", "PG",
                     "density_node", "QM", "G", "Q"}
    assert volume_names <= set(step["volumes"][0])
    assert orifice_names <= set(step["orifices"][0])
    assert {"F", "x_new", "v_new", "cv_new", "seat", "stop"} <= set(step["needles"][0])
    assert {"cam", "lift", "slope", "dcam", "VCP", "W", "DV"} <= set(step["pump"])
    assert len(engine.trace) == 4


def test_integer_forms_follow_their_meaning():
    case = case_named("workload")
    engine, _ = run(case.network, case.frames[:40], trace=True)
    checked = 0
    for step in engine.trace:
        for rec in step["orifices"]:
            if rec["blocked"] or rec["QM"] < 4096:
                continue
            coef = case.network["orifices"][rec["j"]]["coef"]
            density = step["volumes"][rec["density_node"]]["D"]
            flow = coef * rec["A"] / 65536 * rec["ad"] / math.sqrt(rec["u"] * density) / 4
            assert rec["QM"] == pytest.approx(flow, rel=3e-3, abs=8)
            slope = 2 ** 7 * flow / rec["ad"] / (1 if rec["laminar"] else 2)
            assert rec["G"] == pytest.approx(slope, rel=3e-3, abs=8)
            checked += 1
        for rec in step["volumes"]:
            assert rec["C"] == pytest.approx(rec["VC"] / rec["K"] * 2 ** 17, rel=1e-4, abs=2)
            assert rec["dP"] == pytest.approx(rec["num"] / rec["den"] * 2 ** 7, rel=1e-4, abs=2)
    assert checked > 100


#------------------------------------------------------------------------------
# Register access
#------------------------------------------------------------------------------


def test_register_access_rules():
    engine = model.Engine()
    assert engine.apb_write(0x3000 + 8, 0x1234)
    assert engine.area[0][2] == engine.area[1][2] == 0x1234
    assert engine.apb_write(0x3400 + 8, 0x5678)
    assert (engine.area[0][2], engine.area[1][2]) == (0x1234, 0x5678)
    assert engine.apb_write(0x0044, 0xAABBCCDD, strb=0x2)
    assert engine.p_floor == 0xCC00
    assert not engine.apb_write(0x0000, 1)
    assert not engine.apb_write(0x0046, 1)
    assert not engine.apb_write(0x0500, 1)

    assert engine.apb_write(0x0004, 1)
    assert not engine.apb_write(0x0044, 0)
    assert not engine.apb_write(0x1000, 0)
    engine.status = 0x1F00
    assert engine.apb_write(0x0008, 0x0500)
    assert engine.status == 0x1A00


#------------------------------------------------------------------------------
# Case files
#------------------------------------------------------------------------------


@pytest.mark.parametrize("name", [case.name for case in make_cases.cases()])
def test_case_file_matches_generator(name):
    path = os.path.join(ROOT, "tests", "cases", name + ".hex")
    with open(path) as handle:
        assert handle.read() == make_cases.generate(case_named(name))

    # and the model replays the file to the same words
    case = model.read_case(path)
    engine, records, _ = model.run_case(case)
    assert records == case["frames"]
    assert [p & 0xFFFFFF for p in engine.pressures] == case["pressures"]
    assert engine.status & model.STICKY_MASK == case["status"]


@pytest.mark.parametrize("name", [case.name for case in make_cases.cases()])
def test_case_reads_only_words_it_writes(name):
    # a bench run that chains cases leaves the earlier case's words in memory
    case = model.read_case(os.path.join(ROOT, "tests", "cases", name + ".hex"))
    frames = [(word & 0xFFFF, word >> 28 & 0xF, word >> 16 & 0xFFF)
              for word, *_ in case["frames"]]
    read = set()
    make_cases.replay(case["writes"], frames, read)
    assert read <= {addr for addr, _ in case["writes"]}


def test_workload_loads_every_memory_word():
    case = model.read_case(os.path.join(ROOT, "tests", "cases", "workload.hex"))
    addresses = {addr for addr, _ in case["writes"]}
    for base, words in ((0x1000, 512), (0x1800, 512), (0x2000, 512), (0x2800, 512),
                        (0x3000, 256), (0x3800, 256)):
        assert all(base + 4 * n in addresses for n in range(words))
    assert len(case["frames"]) == make_cases.CYCLE_FRAMES
