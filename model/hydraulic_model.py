#!/usr/bin/env python3
#==============================================================================
# hydraulic_model.py : bit-accurate reference model of the engine
#==============================================================================

import argparse
import math
import sys

VOLUMES = 10
ORIFICES = 18
NEEDLES = 4
BOUNDARIES = 6
AREA_COPIES = 2

ENGINE_ID = 0x43524801
CASE_MAGIC = 0x43415345

ORIFICE_SAT = 8
PRESSURE_SAT = 9
FLOOR = 10
NEEDLE_SAT = 11
PUMP_SAT = 12
STICKY_MASK = 0x1F00

#------------------------------------------------------------------------------
# Integer helpers
#------------------------------------------------------------------------------


def lead(x):
    return x.bit_length() - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp_signed(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(x, low), high)


def clamp_unsigned(x, bits):
    return min(max(x, 0), (1 << bits) - 1)


#------------------------------------------------------------------------------
# Seed tables
#------------------------------------------------------------------------------

RS_SEED = [0] * 128
RS_SQUARE = [0] * 128
for _i in range(32, 128):
    RS_SEED[_i] = math.floor(2 ** 14 / math.sqrt((_i + 0.5) / 128) + 0.5)
    RS_SQUARE[_i] = (RS_SEED[_i] * RS_SEED[_i]) >> 12

RC_SEED = [math.floor(2 ** 15 / ((128 + _i + 0.5) / 256) + 0.5) for _i in range(128)]


#------------------------------------------------------------------------------
# Shared functions
#------------------------------------------------------------------------------


def rsqrt(x):
    """Return (Y, k) with 1/sqrt(x) close to Y * 2**(k - 34)."""
    if x == 0:
        x = 1
    assert 0 < x < (1 << 24)
    k = (23 - lead(x)) >> 1
    m = x << (2 * k)
    i = m >> 17
    t = (m * RS_SQUARE[i]) >> 17
    y = (RS_SEED[i] * (3 * (1 << 23) - t)) >> 16
    return y, k


def recip(x):
    """Return (Y, L) with 1/x close to Y * 2**-(23 + L)."""
    if x == 0:
        x = 1
    assert 0 < x < (1 << 24)
    shift = lead(x)
    m = x << (23 - shift)
    i = (m >> 16) - 128
    seed = RC_SEED[i]
    t = (m * seed) >> 16
    y = (seed * ((1 << 24) - t)) >> 16
    return y, shift


def rsqrt_error(x):
    y, k = rsqrt(x)
    return abs(y * 2.0 ** (k - 34) * math.sqrt(x) - 1.0)


def recip_error(x):
    y, shift = recip(x)
    return abs(y * 2.0 ** -(23 + shift) * x - 1.0)


def worst_errors():
    """Largest relative errors of RSQRT and RECIP, with the input that gives each.

    Every input normalises to one mantissa m and the result depends on m
    alone, so sweeping every m covers every input.
    """
    worst_rsqrt = (0.0, 0)
    for m in range(1 << 22, 1 << 24):
        error = rsqrt_error(m)
        if error > worst_rsqrt[0]:
            worst_rsqrt = (error, m)
    worst_recip = (0.0, 0)
    for m in range(1 << 23, 1 << 24):
        error = recip_error(m)
        if error > worst_recip[0]:
            worst_recip = (error, m)
    return worst_rsqrt, worst_recip


#------------------------------------------------------------------------------
# Engine
#------------------------------------------------------------------------------


class Engine:
    """Register-level model: configure with apb_write, then start and frame."""

    def __init__(self, trace=False):
        self.trace_enabled = trace
        self.trace = []
        self.read_log = None

        # memories keep contents through reset, so they live outside reset()
        self.bulk = [[0] * 512, [0] * 512]
        self.density = [[0] * 512, [0] * 512]
        self.area = [[0] * 256 for _ in range(AREA_COPIES)]
        self.cam = [0] * 256
        self.reset()

    # reset of the clk domain
    def reset(self):
        self.run = False
        self.status = 0
        self.frame_count = 0
        self.nodes = 0
        self.p_floor = 0
        self.sensor_gain = 0
        self.sensor_offset = 0
        self.cam_ratio = 0
        self.pump_vdead = 0
        self.pump_area = 0
        self.pump_disp = 0
        self.valve_rate = 0
        self.needle_stop = 0
        self.needle_an = 0
        self.needle_ac = 0
        self.needle_ks = 0
        self.needle_cd = 0
        self.needle_f0 = 0
        self.needle_nodes = [0] * NEEDLES
        self.orifice_words = [[0, 0, 0] for _ in range(ORIFICES)]
        self.volume_words = [[0, 0, 0] for _ in range(VOLUMES)]
        self.boundary = [0] * BOUNDARIES
        self.pressures = [0] * VOLUMES
        self.needle_x = [0] * NEEDLES
        self.needle_v = [0] * NEEDLES
        self.valve_lift = [0] * NEEDLES
        self.cam_phase = 0
        self.angle_previous = 0
        self.cam_previous = 0
        self.first_frame = True
        self.outputs = None

    #--------------------------------------------------------------------------
    # Register access
    #--------------------------------------------------------------------------

    @property
    def idle(self):
        return not self.run

    def _param_table(self):
        # offset -> (attribute, field mask)
        return {
            0x0040: ("nodes", 0xFF),
            0x0044: ("p_floor", 0xFFFFFF),
            0x0048: ("sensor_gain", 0xFFFF),
            0x004C: ("sensor_offset", 0xFFFFFF),
            0x0050: ("cam_ratio", 0xFFFF),
            0x0054: ("pump_vdead", 0xFFFFFF),
            0x0058: ("pump_area", 0xFFFF),
            0x005C: ("pump_disp", 0xFFFFFF),
            0x0060: ("valve_rate", 0xFFFFFFFF),
            0x0064: ("needle_stop", 0x7FFFFF),
            0x0068: ("needle_an", 0xFFFF),
            0x006C: ("needle_ac", 0xFFFF),
            0x0070: ("needle_ks", 0xFFFF),
            0x0074: ("needle_cd", 0xFFFF),
            0x0078: ("needle_f0", 0xFFFFFF),
        }

    def _locate(self, addr):
        """Map a byte address to (kind, index, field mask) or None."""
        if addr & 3 or addr < 0 or addr > 0xFFFF:
            return None
        if addr in (0x0000, 0x0004, 0x0008, 0x000C, 0x0010):
            return ("control", addr, 0xFFFFFFFF)
        params = self._param_table()
        if addr in params:
            return ("param", addr, params[addr][1])
        if 0x0080 <= addr < 0x0090:
            return ("needle_nodes", (addr - 0x0080) >> 2, 0xFF)
        if 0x0100 <= addr < 0x0100 + 16 * ORIFICES:
            row, word = divmod(addr - 0x0100, 16)
            word >>= 2
            mask = (0x7FFFFF, 0x7FFFFF, 0x1713FFF, 0)[word]
            return ("orifice", (row, word), mask)
        if 0x0300 <= addr < 0x0300 + 16 * VOLUMES:
            row, word = divmod(addr - 0x0300, 16)
            word >>= 2
            mask = (0x7FFFFF, 0xFFFFFF, 0x7FFF, 0)[word]
            return ("volume", (row, word), mask)
        if 0x0400 <= addr < 0x0400 + 4 * BOUNDARIES:
            return ("boundary", (addr - 0x0400) >> 2, 0xFFFFFF)
        if 0x0500 <= addr < 0x0500 + 4 * VOLUMES:
            return ("pressure", (addr - 0x0500) >> 2, 0xFFFFFF)
        for base, kind, words in ((0x1000, "bulk0", 512), (0x1800, "bulk1", 512),
                                  (0x2000, "density0", 512), (0x2800, "density1", 512),
                                  (0x3000, "area", 256), (0x3400, "area1", 256),
                                  (0x3800, "cam", 256)):
            if base <= addr < base + 4 * words:
                return (kind, (addr - base) >> 2, 0xFFFFFFFF)
        return None

    def _memory(self, kind):
        return {
            "bulk0": self.bulk[0], "bulk1": self.bulk[1],
            "density0": self.density[0], "density1": self.density[1],
            "area": self.area[0], "area1": self.area[1], "cam": self.cam,
        }[kind]

    @staticmethod
    def _merge(old, data, strb):
        mask = 0
        for byte in range(4):
            if strb >> byte & 1:
                mask |= 0xFF << (8 * byte)
        return (old & ~mask) | (data & mask), mask

    def apb_write(self, addr, data, strb=0xF):
        """Perform one APB write; return False where the access is refused."""
        where = self._locate(addr)
        if where is None:
            return False
        kind, index, field = where
        data &= 0xFFFFFFFF

        if kind == "control":
            if index == 0x0004:
                value, mask = self._merge(int(self.run), data, strb)
                if value & 1 and not self.run:
                    self.start()
                self.run = bool(value & 1)
                return True
            if index == 0x0008:
                _, mask = self._merge(0, data, strb)
                self.status &= ~(data & mask & STICKY_MASK)
                return True
            return False

        if kind == "pressure" or not self.idle:
            return False

        if kind == "param":
            name = self._param_table()[index][0]
            value, _ = self._merge(getattr(self, name), data, strb)
            setattr(self, name, value & field)
        elif kind == "needle_nodes":
            value, _ = self._merge(self.needle_nodes[index], data, strb)
            self.needle_nodes[index] = value & field
        elif kind == "orifice":
            row, word = index
            if word < 3:
                value, _ = self._merge(self.orifice_words[row][word], data, strb)
                self.orifice_words[row][word] = value & field
        elif kind == "volume":
            row, word = index
            if word < 3:
                value, _ = self._merge(self.volume_words[row][word], data, strb)
                self.volume_words[row][word] = value & field
        elif kind == "boundary":
            value, _ = self._merge(self.boundary[index], data, strb)
            self.boundary[index] = value & field
        elif kind == "area":
            for copy in self.area:
                copy[index], _ = self._merge(copy[index], data, strb)
        else:
            memory = self._memory(kind)
            memory[index], _ = self._merge(memory[index], data, strb)
        return True

    def apb_read(self, addr):
        """Return (data, refused) of one APB read."""
        where = self._locate(addr)
        if where is None:
            return 0, True
        kind, index, field = where
        if kind == "control":
            if index == 0x0000:
                return ENGINE_ID, False
            if index == 0x0004:
                return int(self.run), False
            if index == 0x0008:
                return self.status | (0 if self.run else 1), False
            if index == 0x000C:
                return self.frame_count & 0xFFFFFFFF, False
            return 0, False
        if not self.idle:
            return 0, True
        if kind == "param":
            return getattr(self, self._param_table()[index][0]), False
        if kind == "needle_nodes":
            return self.needle_nodes[index], False
        if kind == "orifice":
            row, word = index
            return (self.orifice_words[row][word] if word < 3 else 0), False
        if kind == "volume":
            row, word = index
            return (self.volume_words[row][word] if word < 3 else 0), False
        if kind == "boundary":
            return self.boundary[index], False
        if kind == "pressure":
            return self.pressures[index] & 0xFFFFFF, False
        return self._memory(kind)[index], False

    #--------------------------------------------------------------------------
    # Decoded fields
    #--------------------------------------------------------------------------

    @property
    def rail_node(self):
        return self.nodes & 0xF

    @property
    def pump_node(self):
        return self.nodes >> 4 & 0xF

    def orifice(self, j):
        coef, laminar, word = self.orifice_words[j]
        return {
            "coef": coef,
            "dp_laminar": laminar,
            "node_a": word & 0xF,
            "node_b": word >> 4 & 0xF,
            "lift_source": word >> 8 & 0xF,
            "curve": word >> 12 & 0x3,
            "one_way": word >> 16 & 1,
            "report": word >> 20 & 1,
            "report_injector": word >> 21 & 0x3,
            "enable": word >> 24 & 1,
        }

    def volume(self, v):
        vc, p_init, temp = self.volume_words[v]
        return {"vc": vc, "p_init": signed(p_init, 24), "temp": temp}

    #--------------------------------------------------------------------------
    # Run control
    #--------------------------------------------------------------------------

    def start(self):
        """What the rising edge of RUN does."""
        self.run = True
        self.pressures = [self.volume(v)["p_init"] for v in range(VOLUMES)]
        self.needle_x = [0] * NEEDLES
        self.needle_v = [0] * NEEDLES
        self.valve_lift = [0] * NEEDLES
        self.frame_count = 0
        self.first_frame = True

    #--------------------------------------------------------------------------
    # Saturation with status
    #--------------------------------------------------------------------------

    def _sat(self, x, bits, bit):
        y = clamp_signed(x, bits)
        if y != x:
            self.status |= 1 << bit
        return y

    def _satu(self, x, bits, bit):
        y = clamp_unsigned(x, bits)
        if y != x:
            self.status |= 1 << bit
        return y

    #--------------------------------------------------------------------------
    # Frame
    #--------------------------------------------------------------------------

    def node_pressure(self, n, pressures):
        if n < VOLUMES:
            return pressures[n]
        return signed(self.boundary[n - VOLUMES], 24)

    def pump_step(self, angle):
        # cam phase carried across the wrap of the crank angle
        if self.first_frame:
            self.cam_phase = (angle * self.cam_ratio) & 0xFFFFFFF
        else:
            advance = (angle - self.angle_previous) & 0xFFFF
            self.cam_phase = (self.cam_phase + advance * self.cam_ratio) & 0xFFFFFFF
        self.angle_previous = angle
        cam = self.cam_phase >> 12
        i = cam >> 8
        f = cam & 0xFF
        j = (i + 1) & 0xFF
        self._log(0x3800, i)
        self._log(0x3800, j)
        lift_i = self.cam[i] & 0xFFFF
        lift_j = self.cam[j] & 0xFFFF
        slope_i = signed(self.cam[i] >> 16, 16)
        slope_j = signed(self.cam[j] >> 16, 16)
        lift = lift_i + (((lift_j - lift_i) * f) >> 8)
        slope = slope_i + (((slope_j - slope_i) * f) >> 8)
        dcam = 0 if self.first_frame else (cam - self.cam_previous) & 0xFFFF
        vcp = self._satu(self.pump_vdead + ((self.pump_area * (65535 - lift)) >> 8), 23, PUMP_SAT)
        w = self._sat(slope * dcam, 24, PUMP_SAT)
        dv = self._sat((-(self.pump_disp * w)) >> 9, 24, PUMP_SAT)
        self.cam_previous = cam
        self.first_frame = False
        return {"phase": self.cam_phase, "cam": cam, "i": i, "f": f, "lift": lift, "slope": slope,
                "dcam": dcam, "VCP": vcp, "W": w, "DV": dv}

    def _log(self, base, index):
        if self.read_log is not None:
            self.read_log.add(base + 4 * index)

    def _table(self, memories, r, c):
        index = (r >> 1) * 32 + c
        base = 0x1000 if memories is self.bulk else 0x2000
        self._log(base + 0x800 * (r & 1), index)
        return memories[r & 1][index] & 0x7FFFFF

    def volume_properties(self, v, p, vc):
        temp = self.volume(v)["temp"]
        pc = min(max(p, 0), (1 << 23) - 1)
        r = pc >> 18
        fp = (pc >> 8) & 1023
        c = temp >> 10
        ft = temp & 1023
        if r == 31:
            r, fp = 30, 1024
        if c == 31:
            c, ft = 30, 1024
        w00 = (1024 - fp) * (1024 - ft)
        w01 = (1024 - fp) * ft
        w10 = fp * (1024 - ft)
        w11 = fp * ft

        def blend(memories):
            return (self._table(memories, r, c) * w00 + self._table(memories, r, c + 1) * w01
                    + self._table(memories, r + 1, c) * w10
                    + self._table(memories, r + 1, c + 1) * w11) >> 20

        k = blend(self.bulk)
        d = blend(self.density)
        rk, lk = recip(k)
        compliance = self._satu((vc * rk) >> (6 + lk), 23, PRESSURE_SAT)
        yr, kr = rsqrt(d)
        return {"r": r, "fp": fp, "c": c, "ft": ft, "VC": vc, "K": k, "D": d,
                "RK": rk, "LK": lk, "C": compliance, "YR": yr, "KR": kr}

    def lift16(self, source, metering, x, cv):
        if source == 1:
            return (metering & 0xFFF) * 16
        if 2 <= source <= 5:
            return cv[source - 2]
        if 6 <= source <= 9:
            return x[source - 6] >> 7 & 0xFFFF
        return 0

    def area_factor(self, copy, curve, l16):
        i = l16 >> 10
        f = l16 & 1023
        if i == 63:
            i, f = 62, 1024
        self._log(0x3000, curve * 64 + i)
        self._log(0x3000, curve * 64 + i + 1)
        a0 = self.area[copy][curve * 64 + i] & 0xFFFF
        a1 = self.area[copy][curve * 64 + i + 1] & 0xFFFF
        return a0 + (((a1 - a0) * f) >> 10)

    def orifice_flow(self, j, pressures, props, metering, x, cv):
        o = self.orifice(j)
        a, b = o["node_a"], o["node_b"]
        dp = clamp_signed(self.node_pressure(a, pressures) - self.node_pressure(b, pressures), 24)
        ad = abs(dp)
        dl = max(o["dp_laminar"], 1)
        laminar = ad < dl
        u = dl if laminar else ad
        yu, ku = rsqrt(u)
        h = ((ad << (2 * ku)) * yu) >> 24
        if o["lift_source"] == 0:
            l16 = None
            area = 65536
        else:
            l16 = self.lift16(o["lift_source"], metering, x, cv)
            area = self.area_factor(j % AREA_COPIES, o["curve"], l16)
        ka = (o["coef"] * area) >> 16
        pq = (ka * h) >> 23
        pg = (ka * yu) >> 23

        upstream, other = (a, b) if dp >= 0 else (b, a)
        density_node = upstream if upstream < VOLUMES else other
        rec = {"j": j, "A_node": a, "B_node": b, "dp": dp, "ad": ad, "dl": dl, "laminar": int(laminar),
               "u": u, "YU": yu, "KU": ku, "H": h, "L16": l16, "A": area, "KA": ka,
               "PQ": pq, "PG": pg, "density_node": None, "YR": None, "KR": None,
               "QM": 0, "G": 0, "Q": 0, "blocked": 0}
        if density_node >= VOLUMES or (o["one_way"] and dp < 0):
            rec["blocked"] = 1
            return rec

        yr = props[density_node]["YR"]
        kr = props[density_node]["KR"]
        qm = self._satu((pq * yr) >> (23 + ku - kr), 23, ORIFICE_SAT)
        g = self._satu((pg * yr) >> (40 - ku - kr + (0 if laminar else 1)), 23, ORIFICE_SAT)
        rec.update({"density_node": density_node, "YR": yr, "KR": kr, "QM": qm, "G": g,
                    "Q": qm if dp >= 0 else -qm})
        return rec

    def volume_update(self, v, p, props, flows, dv):
        sq = 0
        sg = 0
        for rec in flows:
            if rec["B_node"] == v:
                sq += rec["Q"]
            if rec["A_node"] == v:
                sq -= rec["Q"]
            if rec["A_node"] == v or rec["B_node"] == v:
                sg += rec["G"]
        num = self._sat(sq - dv, 24, PRESSURE_SAT)
        den = self._satu(sg + props["C"], 23, PRESSURE_SAT)
        if den == 0:
            den = 1
        rd, ld = recip(den)
        dp = self._sat((num * rd) >> (16 + ld), 24, PRESSURE_SAT)
        p_new = self._sat(p + dp, 24, PRESSURE_SAT)
        floored = 0
        p_floor = signed(self.p_floor, 24)
        if p_new < p_floor:
            p_new = p_floor
            floored = 1
            self.status |= 1 << FLOOR
        return {"SQ": sq, "SG": sg, "DV": dv, "num": num, "den": den, "RD": rd, "LD": ld,
                "dP": dp, "p_new": p_new, "floored": floored}

    def needle_step(self, i, pressures, cmd):
        nozzle = self.needle_nodes[i] & 0xF
        control = self.needle_nodes[i] >> 4 & 0xF
        x = self.needle_x[i]
        v = self.needle_v[i]
        cv = self.valve_lift[i]
        force = (((self.node_pressure(nozzle, pressures) * self.needle_an) >> 16)
                 - ((self.node_pressure(control, pressures) * self.needle_ac) >> 16)
                 - ((x * self.needle_ks) >> 16)
                 - ((v * self.needle_cd) >> 16)
                 - signed(self.needle_f0, 24))
        v_new = self._sat(v + self._sat(force, 24, NEEDLE_SAT), 24, NEEDLE_SAT)
        x_new = x + (v_new >> 8)
        stop = self.needle_stop
        if x_new <= 0:
            x_new = 0
            if v_new < 0:
                v_new = 0
        if x_new >= stop:
            x_new = stop
            if v_new > 0:
                v_new = 0
        seat = int(x_new == 0 and x != 0)
        stop_event = int(x_new == stop and x != stop)
        if cmd:
            cv_new = min(cv + (self.valve_rate & 0xFFFF), 65535)
        else:
            cv_new = max(cv - (self.valve_rate >> 16), 0)
        return {"i": i, "F": force, "x": x, "v": v, "cv": cv, "x_new": x_new, "v_new": v_new,
                "cv_new": cv_new, "seat": seat, "stop": stop_event}

    def substep(self, index, pump, injector, metering):
        pressures = list(self.pressures)
        x = list(self.needle_x)
        cv = list(self.valve_lift)

        # volume properties
        props = []
        for v in range(VOLUMES):
            vc = pump["VCP"] if v == self.pump_node else self.volume(v)["vc"]
            props.append(self.volume_properties(v, pressures[v], vc))

        # orifice flows
        flows = []
        for j in range(ORIFICES):
            if self.orifice(j)["enable"]:
                flows.append(self.orifice_flow(j, pressures, props, metering, x, cv))

        # implicit volume update
        updates = []
        for v in range(VOLUMES):
            dv = pump["DV"] if v == self.pump_node else 0
            updates.append(self.volume_update(v, pressures[v], props[v], flows, dv))

        # needles and control valves
        needles = [self.needle_step(i, pressures, injector >> i & 1) for i in range(NEEDLES)]

        # commit at the end of the sub-step
        self.pressures = [u["p_new"] for u in updates]
        self.needle_x = [n["x_new"] for n in needles]
        self.needle_v = [n["v_new"] for n in needles]
        self.valve_lift = [n["cv_new"] for n in needles]

        if self.trace_enabled:
            volumes = []
            for v in range(VOLUMES):
                rec = {"v": v, "p": pressures[v]}
                rec.update(props[v])
                rec.update(updates[v])
                volumes.append(rec)
            self.trace.append({"frame": self.frame_count, "substep": index, "pump": pump,
                               "volumes": volumes, "orifices": flows, "needles": needles})
        return flows, needles

    def frame(self, angle, injector, metering):
        """Run one frame; return the east and south outputs."""
        angle &= 0xFFFF
        injector &= 0xF
        metering &= 0xFFF
        pump = self.pump_step(angle)

        rates = [0] * NEEDLES
        events = 0
        for index in range(2):
            flows, needles = self.substep(index, pump, injector, metering)
            for rec in flows:
                o = self.orifice(rec["j"])
                if o["report"]:
                    rates[o["report_injector"]] += rec["Q"]
            for n in needles:
                events |= n["seat"] << n["i"]
                events |= n["stop"] << (4 + n["i"])

        rail = self.node_pressure(self.rail_node, self.pressures)
        above = min(max(rail - signed(self.sensor_offset, 24), 0), (1 << 23) - 1)
        sensor = (above * self.sensor_gain) >> 23
        self.outputs = {
            "rates": [clamp_signed(r, 24) for r in rates],
            "rail": rail,
            "lifts": [x >> 7 & 0xFFFF for x in self.needle_x],
            "events": events,
            "sensor": sensor,
            "pump": pump,
        }
        self.frame_count += 1
        return self.outputs


#------------------------------------------------------------------------------
# Case files
#------------------------------------------------------------------------------


def read_case(path):
    """Parse a case file into writes, frames and expected results."""
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    if words[0] != CASE_MAGIC:
        raise ValueError(f"{path}: bad magic {words[0]:#x}")
    writes, frames, status = words[1], words[2], words[3]
    at = 4
    pairs = [(words[at + 2 * n], words[at + 2 * n + 1]) for n in range(writes)]
    at += 2 * writes
    records = []
    for _ in range(frames):
        records.append(words[at:at + 10])
        at += 10
    pressures = words[at:at + VOLUMES]
    if len(pressures) != VOLUMES or at + VOLUMES != len(words):
        raise ValueError(f"{path}: length does not match its header")
    return {"writes": pairs, "frames": records, "status": status, "pressures": pressures}


def frame_record(angle, injector, metering, out):
    """Ten-word frame record of a case file."""
    return [
        (injector & 0xF) << 28 | (metering & 0xFFF) << 16 | (angle & 0xFFFF),
        *[r & 0xFFFFFF for r in out["rates"]],
        out["rail"] & 0xFFFFFF,
        out["lifts"][1] << 16 | out["lifts"][0],
        out["lifts"][3] << 16 | out["lifts"][2],
        out["sensor"] << 8 | out["events"],
        0,
    ]


def run_case(case, trace_frame=None):
    """Replay a parsed case; return (engine, records, trace of trace_frame)."""
    engine = Engine()
    for addr, data in case["writes"]:
        if not engine.apb_write(addr, data):
            raise ValueError(f"write to {addr:#06x} refused")
    engine.start()
    records = []
    trace = []
    for n, record in enumerate(case["frames"]):
        word = record[0]
        engine.trace_enabled = n == trace_frame
        out = engine.frame(word & 0xFFFF, word >> 28 & 0xF, word >> 16 & 0xFFF)
        records.append(frame_record(word & 0xFFFF, word >> 28, word >> 16, out))
        if engine.trace_enabled:
            trace = engine.trace
            engine.trace = []
    engine.trace_enabled = False
    return engine, records, trace


#------------------------------------------------------------------------------
# Command line
#------------------------------------------------------------------------------

VOLUME_KEYS = ("p", "r", "fp", "c", "ft", "VC", "K", "D", "RK", "LK", "C", "YR", "KR",
               "SQ", "SG", "DV", "num", "den", "RD", "LD", "dP", "p_new", "floored")
ORIFICE_KEYS = ("A_node", "B_node", "dp", "ad", "dl", "laminar", "u", "YU", "KU", "H", "L16", "A",
                "KA", "PQ", "PG", "density_node", "YR", "KR", "QM", "G", "Q", "blocked")
NEEDLE_KEYS = ("x", "v", "cv", "F", "x_new", "v_new", "cv_new", "seat", "stop")
PUMP_KEYS = ("phase", "cam", "i", "f", "lift", "slope", "dcam", "VCP", "W", "DV")


def print_table(title, label, rows, keys):
    print(title)
    cells = [[label] + list(keys)]
    for n, rec in enumerate(rows):
        cells.append([str(n if label != "j" else rec["j"])]
                     + ["-" if rec.get(k) is None else str(rec[k]) for k in keys])
    widths = [max(len(row[c]) for row in cells) for c in range(len(cells[0]))]
    for row in cells:
        print("  " + " ".join(cell.rjust(width) for cell, width in zip(row, widths)))
    print()


def print_trace(trace):
    pump = trace[0]["pump"]
    print(f"frame {trace[0]['frame']}")
    print("pump  " + "  ".join(f"{k}={pump[k]}" for k in PUMP_KEYS))
    print()
    for step in trace:
        print(f"--- sub-step {step['substep']} ---")
        print_table("volumes", "v", step["volumes"], VOLUME_KEYS)
        print_table("orifices", "j", step["orifices"], ORIFICE_KEYS)
        print_table("needles", "i", step["needles"], NEEDLE_KEYS)


def main():
    parser = argparse.ArgumentParser(description="Replay a case file on the model.")
    parser.add_argument("--case", help="case file (.hex)")
    parser.add_argument("--trace", type=int, help="print the intermediates of this frame")
    parser.add_argument("--accuracy", action="store_true",
                        help="measure RSQRT and RECIP over every input")
    args = parser.parse_args()

    if args.accuracy:
        for name, (error, m) in zip(("RSQRT", "RECIP"), worst_errors()):
            print(f"{name} worst relative error {error:.4e} = 2^{math.log2(error):.2f}"
                  f" at mantissa {m:#08x}")
        if not args.case:
            return 0
    if not args.case:
        parser.error("--case is required")

    case = read_case(args.case)
    engine, records, trace = run_case(case, args.trace)
    if args.trace is not None:
        if not trace:
            parser.error(f"frame {args.trace} is not in the case")
        print_trace(trace)

    # compare with the expected words of the file
    misses = 0
    for n, (got, want) in enumerate(zip(records, case["frames"])):
        if got != want:
            misses += 1
            print(f"frame {n}: model {[hex(w) for w in got]} case {[hex(w) for w in want]}")
    pressures = [p & 0xFFFFFF for p in engine.pressures]
    if pressures != case["pressures"]:
        misses += 1
        print("final pressures differ")
    if engine.status & STICKY_MASK != case["status"]:
        misses += 1
        print(f"status {engine.status:#06x}, case {case['status']:#06x}")
    print(f"{len(records)} frames, {misses} mismatches")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
