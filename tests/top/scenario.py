#!/usr/bin/env python3
"""Expand a top-level case into the files that sim/tb_top.sv reads and tests/top/check.py checks against."""

import argparse
import copy
import hashlib
import json
import math
import sys
from dataclasses import asdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import backend, law as law_model, packets, registers as reg, scan, scene  # noqa: E402
from model.law import Focus, Law, Probe, Wedge  # noqa: E402
from model.params import (CHANNELS_PER_CHIP, CODE_CHIPS, FRACTION_BITS, MAX_DELAY, MAX_SLOPE, MIN_SEGMENT,  # noqa: E402
                          NUM_CHANNELS, NUM_CHIPS, NUM_SAMPLES, NUM_SEGMENTS, SAMPLE_MAX, SAMPLE_MIN,
                          SAMPLE_PERIOD, STEPS_PER_SAMPLE)

CASES_DIR = ROOT / "tests" / "cases"
BUILD_DIR = ROOT / "build" / "top"

# Sizes of the testbench memories (sim/tb_top.sv has the same numbers)
PATTERN_SAMPLES = 2176
MAX_PATTERNS = 64
MAX_RUNS = 16
MAX_SHOTS = 2048
MAX_LAW_FILES = 64
NOISE_REALIZATIONS = 16
PLAN_MARGIN = 32

ALL_CHIPS = (1 << NUM_CHIPS) - 1
TRIGGERS = {"timer": reg.TRIGGER_TIMER, "encoder": reg.TRIGGER_ENCODER, "host": reg.TRIGGER_HOST}
ENVELOPE_PEAK = 20000
LINK_WAIT_US = 20
BRINGUP_TIMEOUT_US = 3000
STOP_SETTLE_US = 120
RESPONSE_TIMEOUT_US = 400
FIRE_SLACK_US = 400
RAW_TIMEOUT_US = 5000

DOMAIN_BITS = {"dp": 1 << 0, "be": 1 << 1, "sd": 1 << 2, "usb": 1 << 8,
               **{f"cap{n}": 1 << (4 + n) for n in range(NUM_CHIPS)}}

# Board packets that a reset can be forced into
PACKET_KINDS = {"line": packets.LINE, "raw": packets.RAW, "alarm": packets.ALARM_REPORT}

# Registers that a domain reset leaves alone
RAM_REGISTERS = (reg.DP_SHOT_TABLE, reg.DP_CHIP_IMAGE)

# A register of each domain probed during and right after its reset: (address, value after the reset or None)
RESET_PROBES = {
    "dp": (int(reg.DP_PERIOD), reg.DP_PERIOD.reset),
    "be": (reg.be_address(0, reg.BE_COMPRESSION), 0),
    "sd": (int(reg.SD_STATUS), None),
    "usb": (int(reg.USB_SCRATCH), 0),
}

# Counters read at the end of every case, for the checker's totals
FINAL_COUNTERS = [
    ("DP_SHOT_COUNTER", int(reg.DP_SHOT_COUNTER)),
    ("DP_LAW_WAITS", int(reg.DP_LAW_WAITS)),
    ("DP_EVENTS_DROPPED", int(reg.DP_EVENTS_DROPPED)),
    ("DP_RAW_REQUESTED", int(reg.DP_RAW_REQUESTED)),
    ("DP_RAW_CAPTURED", int(reg.DP_RAW_CAPTURED)),
    ("DP_RAW_REFUSED", int(reg.DP_RAW_REFUSED)),
    ("SD_RAW_WRITTEN", int(reg.SD_RAW_WRITTEN)),
    ("SD_RAW_SENT", int(reg.SD_RAW_SENT)),
    ("SD_RAW_DROPPED", int(reg.SD_RAW_DROPPED)),
    ("USB_SKIPPED_WORDS", int(reg.USB_SKIPPED_WORDS)),
    ("USB_BAD_PACKETS", int(reg.USB_BAD_PACKETS)),
] + [(f"{name}_{beam}", reg.be_address(beam, register)) for beam in range(2)
     for name, register in (("BE_LINES_FORMED", reg.BE_LINES_FORMED), ("BE_LINES_DROPPED", reg.BE_LINES_DROPPED),
                            ("BE_REPORTS_DROPPED", reg.BE_REPORTS_DROPPED))] \
  + [(f"{name}_{chip}", register.at(chip)) for chip in range(NUM_CHIPS)
     for name, register in (("DP_CHIP_LOSSES", reg.DP_CHIP_LOSSES), ("DP_CHIP_REALIGNS", reg.DP_CHIP_REALIGNS),
                            ("DP_CHIP_FAILURES", reg.DP_CHIP_FAILURES))]


class CaseError(ValueError):
    pass


# Laws

def switch_all_law(spec, rng):
    """Every channel switches segment on the same samples into 32-sample segments, slopes of alternating sign
    at the specification's limit, so a stale slope after a refill shows in every channel."""
    at_start = spec.get("at", "end") == "start"
    short = [MIN_SEGMENT] * (NUM_SEGMENTS - 1)
    lengths = short + [NUM_SAMPLES - sum(short)] if at_start else [NUM_SAMPLES - sum(short)] + short
    law = Law()
    law.length_field[:] = np.array(lengths) - 1
    for k in range(NUM_SEGMENTS):
        if lengths[k] == MIN_SEGMENT:
            law.slope[:, k] = MAX_SLOPE if k % 2 else -MAX_SLOPE
    base = int(spec.get("start_steps", 4000))
    law.start[:] = (base + 37 * np.arange(NUM_CHANNELS)) << FRACTION_BITS
    law.start[:] += rng.integers(0, 1 << FRACTION_BITS, NUM_CHANNELS)
    law.weight[:] = rng.integers(20000, 65536, NUM_CHANNELS)
    law.lead = law_model.lead_table(law)
    return law


def split_law(spec, rng):
    """Even channels at one constant delay and odd channels at another (0 and 20 us by default)."""
    low, high = (int(v) for v in spec.get("steps", (0, MAX_DELAY)))
    law = Law()
    law.length_field[:] = NUM_SAMPLES // NUM_SEGMENTS - 1
    law.start[:] = np.where(np.arange(NUM_CHANNELS) % 2, high, low) << FRACTION_BITS
    law.weight[:] = rng.integers(30000, 65536, NUM_CHANNELS)
    law.lead = law_model.lead_table(law)
    return law


def ramp_law(spec, rng):
    """Even channels ramp from 0 to 20 us over the line and odd channels from 20 us to 0."""
    law = Law()
    law.length_field[:] = NUM_SAMPLES // NUM_SEGMENTS - 1
    slope = (MAX_DELAY << FRACTION_BITS) // (NUM_SAMPLES - 1)
    odd = np.arange(NUM_CHANNELS) % 2 == 1
    law.start[:] = np.where(odd, MAX_DELAY << FRACTION_BITS, 0)
    law.slope[:] = np.where(odd, -slope, slope)[:, None]
    law.weight[:] = rng.integers(30000, 65536, NUM_CHANNELS)
    law.join[:] = rng.integers(0, 64, NUM_CHANNELS)
    law.lead = law_model.lead_table(law)
    return law


def chip_offsets_law(spec, rng):
    """Constant delays per chip (steps), so the lead of a mask is set by the chips in it."""
    law = Law()
    law.length_field[:] = NUM_SAMPLES // NUM_SEGMENTS - 1
    offsets = np.repeat(np.array(spec, dtype=np.int64), CHANNELS_PER_CHIP)
    law.start[:] = offsets << FRACTION_BITS
    law.weight[:] = rng.integers(30000, 65536, NUM_CHANNELS)
    law.lead = law_model.lead_table(law)
    return law


def random_fields_law(spec, rng):
    """Random segments inside the law rules; with "clamped" some segments and slopes break them."""
    law = Law()
    for channel in range(NUM_CHANNELS):
        extra = rng.multinomial(NUM_SAMPLES - NUM_SEGMENTS * MIN_SEGMENT, np.ones(NUM_SEGMENTS) / NUM_SEGMENTS)
        lengths = MIN_SEGMENT + extra
        level = float(rng.uniform(10, MAX_DELAY - 10))
        law.start[channel] = int(level * (1 << FRACTION_BITS))
        acc = law.start[channel]
        for k, length in enumerate(lengths):
            target = float(rng.uniform(10, MAX_DELAY - 10))
            slope = int((target * (1 << FRACTION_BITS) - acc) / length)
            slope = max(-MAX_SLOPE, min(MAX_SLOPE, slope))
            law.slope[channel, k] = slope
            law.length_field[channel, k] = length - 1
            acc += slope * length
        law.join[channel] = int(rng.integers(0, 1200))
        law.weight[channel] = int(rng.integers(0, 65536))
    if spec.get("clamped"):
        law.length_field[3, 2] = 9
        law.slope[7, 1] = MAX_SLOPE + 40000
        law.length_field[11, :] = 200
    law.lead = law_model.lead_table(law)
    return law


def cached_focus_law(probe, wedge, focus):
    """The calculator takes seconds per law, so its results are kept under build/top/laws."""
    key = json.dumps([asdict(probe), asdict(wedge), asdict(focus)], sort_keys=True)
    path = BUILD_DIR / "laws" / (hashlib.sha1(key.encode()).hexdigest() + ".json")
    if path.exists():
        values = json.loads(path.read_text())
        if values["key"] == key:
            return Law.from_dict(values["law"]), np.array(values["curves"])
    law, curves = law_model.compute_law(probe, wedge, focus)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps({"key": key, "law": law.to_dict(), "curves": curves.tolist()}))
    return law, curves


def build_law(spec, probe, wedge, index, seed):
    """Law of one case entry and its floating-point delays in steps (None unless calculated for the case)."""
    rng = np.random.default_rng([seed, index])
    curves = None
    if "focus" in spec:
        law, curves = cached_focus_law(probe, wedge, Focus(**spec["focus"]))
    elif "random" in spec:
        setup = law_model.random_setup(np.random.default_rng(int(spec["random"])))
        law, _ = cached_focus_law(*setup)
    elif "random_fields" in spec:
        law = random_fields_law(spec["random_fields"], np.random.default_rng(int(spec["random_fields"].get("seed", index))))
    elif "switch_all" in spec:
        law = switch_all_law(spec["switch_all"], rng)
    elif "split" in spec:
        law = split_law(spec["split"], rng)
    elif "ramps" in spec:
        law = ramp_law(spec["ramps"], rng)
    elif "chip_offsets" in spec:
        law = chip_offsets_law(spec["chip_offsets"], rng)
    else:
        raise CaseError(f"law {index}: no known law kind in {sorted(spec)}")
    law = law.copy()

    # Lead table overrides: none (a law whose offset the lead does not cover) or too large (EARLY)
    lead = spec.get("lead")
    if lead == "zero":
        law.lead[:] = 0
    elif isinstance(lead, dict) and "plus" in lead:
        law.lead[1:] = np.minimum(law.lead[1:] + int(lead["plus"]), (1 << 10) - 1)
    elif lead is not None:
        raise CaseError(f"law {index}: unknown lead override {lead}")
    law_model.check_fields(law)
    return law, curves


# Shot table

def expand_table(items, laws):
    slots = [law["slot"] for law in laws]
    entries = []

    def slot(position):
        if not 0 <= position < len(slots):
            raise CaseError(f"shot table names law {position}, the case has {len(slots)}")
        return slots[position]

    def pair(item, key):
        if "slots" in item:
            return tuple(int(v) for v in item["slots"])
        return tuple(slot(p) for p in item[key])

    for item in items:
        if "pairs" in item:
            law0, law1 = pair(item, "laws")
            raw = set(item.get("raw", []))
            count = 2 * int(item["pairs"])
            for repeat in range(int(item.get("repeat", 1))):
                for n in range(count):
                    entries.append(scan.ShotEntry(law0, law1, code=n % 2, group_start=n == 0,
                                                  group_end=n == count - 1, raw=repeat * count + n in raw))
        elif "single" in item:
            law0, law1 = pair(item, "single")
            raw = set(item.get("raw", []))
            for repeat in range(int(item.get("repeat", 1))):
                entries.append(scan.ShotEntry(law0, law1, code=int(item.get("code", 0)), group_start=True,
                                              group_end=True, raw=repeat in raw))
        else:
            entries.append(scan.ShotEntry(slot(item["law0"]), slot(item["law1"]), code=int(item.get("code", 0)),
                                          group_start=bool(item.get("group_start", False)),
                                          group_end=bool(item.get("group_end", False)),
                                          raw=bool(item.get("raw", False))))
    if not entries:
        raise CaseError("empty shot table")
    if len(entries) > reg.DP_SHOT_TABLE.count:
        raise CaseError(f"shot table of {len(entries)} entries")
    entries[-1].last = True
    return entries


def plan_shots(entries, start_entry, count):
    """Entry index of each shot fired from a run command, with its offset in its group (None outside)."""
    plan = []
    position = start_entry
    offset = None
    for shot in range(count):
        entry = entries[position]
        offset = 0 if entry.group_start or shot == 0 else (None if offset is None else offset + 1)
        plan.append((position, offset))
        if entry.group_end or (offset is not None and offset + 1 == reg.GROUP_SHOTS_MAXIMUM):
            offset = None
        position = 0 if entry.last or position + 1 == len(entries) else position + 1
    return plan


# Back-end settings

def gain_points(spec, auto_code):
    if spec == "auto":
        return [(0, auto_code)] * backend.GAIN_POINTS
    points = [(int(p), int(g)) for p, g in spec]
    if not 1 <= len(points) <= backend.GAIN_POINTS:
        raise CaseError(f"gain curve of {len(points)} points")
    return points + [points[-1]] * (backend.GAIN_POINTS - len(points))


def beam_settings(spec, auto_code, thresholds):
    gates = []
    for g, gate in enumerate(spec.get("gates", [])):
        threshold = thresholds[g] if "fraction" in gate else int(gate.get("threshold", 0xFFFF))
        gates.append(backend.Gate(int(gate["start"]), int(gate["width"]), threshold))
    gates += [backend.Gate()] * (backend.NUM_GATES - len(gates))
    return backend.BackendSettings(gain_points=gain_points(spec.get("gain", [[0, 0]]), auto_code), gates=gates,
                                   compression_log2=int(spec.get("compression_log2", 0)),
                                   alarm_hold_us=int(spec.get("alarm_hold_us", 0)))


def settings_to_dict(settings):
    return {"gain_points": [list(p) for p in settings.gain_points],
            "gates": [asdict(g) for g in settings.gates],
            "compression_log2": settings.compression_log2, "alarm_hold_us": settings.alarm_hold_us}


def settings_from_dict(values):
    return backend.BackendSettings(gain_points=[tuple(p) for p in values["gain_points"]],
                                   gates=[backend.Gate(**g) for g in values["gates"]],
                                   compression_log2=values["compression_log2"],
                                   alarm_hold_us=values["alarm_hold_us"])


def settings_writes(beam, settings):
    writes = []
    for j, (position, value) in enumerate(settings.gain_points):
        writes.append((reg.be_address(beam, reg.BE_GAIN_POINT, j),
                       reg.BE_GAIN_POINT_POSITION.put(position) | reg.BE_GAIN_POINT_VALUE.put(value & 0xFFFF)))
    for g, gate in enumerate(settings.gates):
        writes.append((reg.be_address(beam, reg.BE_GATE_WINDOW, g),
                       reg.BE_GATE_WINDOW_START.put(gate.start) | reg.BE_GATE_WINDOW_WIDTH.put(gate.width)))
        writes.append((reg.be_address(beam, reg.BE_GATE_THRESHOLD, g), reg.BE_GATE_THRESHOLD_LEVEL.put(gate.threshold)))
    writes.append((reg.be_address(beam, reg.BE_ALARM_HOLD), reg.BE_ALARM_HOLD_TIME.put(settings.alarm_hold_us)))
    writes.append((reg.be_address(beam, reg.BE_COMPRESSION), reg.BE_COMPRESSION_LOG2.put(settings.compression_log2)))
    return writes


# Register image kept by the generator, so reads can carry their expected value

class RegisterImage:
    def __init__(self):
        self.values = {}
        self.readable = {}
        for register in reg.registers().values():
            addresses = reg.occupied(register)
            for address in addresses:
                if register.access in (reg.RW,) and register not in RAM_REGISTERS:
                    self.values[address] = register.reset
                self.readable[address] = register

    def write(self, address, data):
        register = self.readable.get(address)
        if register is not None and register.access == reg.RW:
            self.values[address] = data

    def expected(self, address):
        """(value, mask) that a read must return; mask 0 when the value is live or unknown."""
        if address in self.values:
            return self.values[address], 0xFFFFFFFF
        return 0, 0

    def reset(self, domain):
        codes = [code for code, name in reg.DOMAINS.items() if name == domain]
        for register in reg.registers().values():
            if register in RAM_REGISTERS or register.access != reg.RW:
                continue
            for address in reg.occupied(register):
                if address >> 12 in codes:
                    self.values[address] = register.reset


# Program

class Program:
    """The command script: one command per line, each with a sequence number that the testbench logs."""

    def __init__(self, case, out):
        self.case = case
        self.out = out
        self.lines = []
        self.seq = 0
        self.image = RegisterImage()
        self.requests = {}
        self.faults = []
        self.resets = []
        self.runs = []
        self.settings_changes = []
        self.run = -1
        self.counters = {}

    def command(self, keyword, *args, words=()):
        self.seq += 1
        fields = [keyword, str(self.seq)] + [a if isinstance(a, str) else str(int(a)) for a in args]
        self.lines.append(" ".join(fields))
        self.lines.extend(f"{int(w) & 0xFFFF:04x}" for w in words)
        return self.seq

    def write(self, address, data, statuses=(reg.STATUS_OK,), note=""):
        data = int(data) & 0xFFFFFFFF
        seq = self.command("W", f"{address:04x}", f"{data:08x}", f"{status_mask(statuses):02x}", "00000000", "00000000")
        self.requests[seq] = {"kind": "write", "address": address, "data": data, "statuses": list(statuses), "note": note}
        if reg.STATUS_OK in statuses and len(statuses) == 1:
            self.image.write(address, data)
        return seq

    def read(self, address, statuses=(reg.STATUS_OK,), expect=None, note=""):
        value, mask = self.image.expected(address) if expect is None else expect
        seq = self.command("R", f"{address:04x}", f"{status_mask(statuses):02x}", f"{value & 0xFFFFFFFF:08x}",
                           f"{mask & 0xFFFFFFFF:08x}")
        self.requests[seq] = {"kind": "read", "address": address, "statuses": list(statuses), "value": value,
                              "mask": mask, "note": note}
        return seq

    def poll(self, address, mask, value, timeout_us, note=""):
        seq = self.command("POLL", f"{address:04x}", f"{mask:08x}", f"{value:08x}", timeout_us)
        self.requests[seq] = {"kind": "poll", "address": address, "mask": mask, "value": value, "note": note}
        return seq


def status_mask(statuses):
    mask = 0
    for status in statuses:
        mask |= 1 << status
    return mask


def register_address(name, beam=0, index=0):
    if isinstance(name, int):
        return name
    register = getattr(reg, name, None)
    if not isinstance(register, reg.Register):
        raise CaseError(f"unknown register {name}")
    if register.domain == "be":
        return reg.be_address(beam, register, index)
    return register.at(index)


class Builder:
    def __init__(self, case, out):
        self.case = case
        self.out = Path(out)
        self.seed = int(case.get("seed", 0))
        self.probe = Probe(**case.get("probe", {}))
        self.wedge = Wedge(**case.get("wedge", {}))
        self.chip_length = int(case.get("chip_length", 8))
        self.period = int(case.get("period", reg.DP_PERIOD.reset))
        self.minimum_period = int(case.get("minimum_period", reg.DP_MINIMUM_PERIOD.reset))
        self.trigger = TRIGGERS[case.get("trigger", "timer")]
        self.start_entry = int(case.get("start_entry", 0))
        self.chip_enable = int(case.get("chip_enable", ALL_CHIPS))
        self.raw_enable = bool(case.get("raw", False))

        self.laws = []
        for index, spec in enumerate(case["laws"]):
            spec = dict(spec)
            spec.setdefault("slot", index)
            if not 0 <= spec["slot"] < reg.DP_SHOT_TABLE_BEAM0_LAW.maximum + 1:
                raise CaseError(f"law {index}: slot {spec['slot']}")
            self.laws.append(spec)
        built = [build_law(spec, self.probe, self.wedge, index, self.seed) for index, spec in enumerate(self.laws)]
        self.law_values = [law for law, _ in built]
        self.law_curves = [curves for _, curves in built]
        self.slot_content = {}
        self.entries = expand_table(case["shot_table"], self.laws)
        self.scene = self.scene_case()
        self.patterns = []
        self.pattern_keys = {}
        self.echoes = {}

    # Scene and channel samples

    def reflectors(self):
        found = []
        for item in self.case.get("reflectors", []):
            if "beam_law" in item:
                spec = self.laws[item["beam_law"]]
                if "focus" not in spec:
                    raise CaseError("a reflector on a beam axis needs a calculated law")
                found.append(scene.reflector_on_beam(self.probe, self.wedge, Focus(**spec["focus"]),
                                                     float(item["distance_mm"]), float(item.get("amplitude", 400.0))))
            else:
                found.append(scene.Reflector(**item))
        return found

    def scene_case(self):
        laws = [{"focus": spec["focus"]} if "focus" in spec else {"fields": self.law_values[index].to_dict()}
                for index, spec in enumerate(self.laws)]
        return scene.Case(name=self.case["name"], seed=self.seed, probe=self.probe, wedge=self.wedge, laws=laws,
                          reflectors=self.reflectors(), shot_table=[scene.ShotSpec(0, 0)], shot_count=1,
                          chip_length=self.chip_length, noise=float(self.case.get("noise", 3.0)))

    def pattern(self, code, realization, chip_length):
        key = (code, realization, chip_length)
        if key in self.pattern_keys:
            return self.pattern_keys[key]
        if (code, chip_length) not in self.echoes:
            self.scene.chip_length = chip_length
            self.echoes[(code, chip_length)] = scene.clean_echoes(self.scene, code)
        signal = self.echoes[(code, chip_length)].copy()
        if self.scene.noise > 0:
            rng = np.random.default_rng([self.seed, code, realization, chip_length])
            signal += rng.normal(0.0, self.scene.noise, signal.shape)
        samples = np.zeros((NUM_CHANNELS, PATTERN_SAMPLES), dtype=np.int64)
        length = NUM_SAMPLES + (CODE_CHIPS - 1) * chip_length
        samples[:, :length] = np.clip(np.round(signal), SAMPLE_MIN, SAMPLE_MAX)
        if len(self.patterns) == MAX_PATTERNS:
            raise CaseError(f"more than {MAX_PATTERNS} sample patterns")
        self.pattern_keys[key] = len(self.patterns)
        self.patterns.append(samples)
        return self.pattern_keys[key]

    def run_plan(self, run, shots, start_entry, chip_length):
        plan = []
        for shot, (position, offset) in enumerate(plan_shots(self.entries, start_entry, shots)):
            entry = self.entries[position]
            realization = 0 if self.scene.noise == 0 else (run * 7 + shot) % NOISE_REALIZATIONS
            plan.append({"entry": position, "offset": offset, "code": entry.code,
                         "pattern": self.pattern(entry.code, realization, chip_length)})
        return plan

    def shot_samples(self, plan_item, chip_length):
        length = NUM_SAMPLES + (CODE_CHIPS - 1) * chip_length
        return self.patterns[plan_item["pattern"]][:, :length]

    # Back-end settings with automatic gain and thresholds

    def model_lines(self, settings, shots=16):
        plan = self.run_plan(0, min(shots, 4 * len(self.entries)), self.start_entry, self.chip_length)
        samples = [self.shot_samples(item, self.chip_length) for item in plan]
        table = [entry.pack() for entry in self.entries]
        laws = {spec["slot"]: self.law_values[index] for index, spec in enumerate(self.laws)}
        result = scan.run_scan(samples, table, laws, scan.ScanSettings(self.chip_length, settings),
                               start_entry=self.start_entry)
        return result

    def backend_settings(self):
        specs = self.case.get("backend", [{}, {}])
        if len(specs) != 2:
            raise CaseError("backend needs one entry per beam")
        plain = [beam_settings({**spec, "gates": []}, 0, None) for spec in specs]
        auto = [0, 0]
        if any(spec.get("gain") == "auto" for spec in specs):
            result = self.model_lines(plain)
            for beam in range(2):
                tops = [int(np.abs(r.avg >> 3).max()) for p, r in zip(result.line_packets, result.line_results)
                        if p.beam == beam]
                top = max(1, max(tops, default=1))
                auto[beam] = max(backend.GAIN_MIN, min(backend.GAIN_MAX, round(256 * math.log2(ENVELOPE_PEAK / top))))
        gained = [beam_settings({**spec, "gates": []}, auto[b], None) for b, spec in enumerate(specs)]

        thresholds = [[0xFFFF] * backend.NUM_GATES for _ in range(2)]
        if any("fraction" in gate for spec in specs for gate in spec.get("gates", [])):
            result = self.model_lines(gained)
            for beam, spec in enumerate(specs):
                for g, gate in enumerate(spec.get("gates", [])):
                    if "fraction" not in gate:
                        continue
                    low, high = int(gate["start"]), min(NUM_SAMPLES, int(gate["start"]) + int(gate["width"]))
                    peaks = [int(r.env[low:high].max(initial=0)) for p, r in
                             zip(result.line_packets, result.line_results) if p.beam == beam]
                    fraction = float(gate["fraction"])
                    reference = min(peaks) if fraction < 1 else max(peaks)
                    thresholds[beam][g] = max(1, min(0xFFFF, int(math.ceil(fraction * reference))))
        return [beam_settings(spec, auto[b], thresholds[b]) for b, spec in enumerate(specs)]

    # Program steps

    def build(self):
        program = Program(self.case, self.out)
        self.program = program
        self.settings = self.backend_settings()
        self.settings_state = [settings_to_dict(s) for s in self.settings]
        program.settings_changes.append({"seq": 0, "beams": [settings_to_dict(backend.BackendSettings())
                                                             for _ in range(2)], "reset": True})

        for chip, spec in enumerate(self.case.get("chips", [{}] * NUM_CHIPS)):
            program.command("PHASE", chip, round(float(spec.get("tpd_ns", 3.0)) * 1000))
            if spec.get("drift_ns_per_ms"):
                low, high = spec.get("drift_range_ns", (2.0, 4.5))
                program.command("DRIFT", chip, round(float(spec["drift_ns_per_ms"]) * 1000), round(low * 1000),
                                round(high * 1000))
        clocks = self.case.get("clocks", {})
        program.command("USBCLK", round(float(clocks.get("usb_period_ps", 10000.0)) * 1000))

        for step in self.case["program"]:
            op = step["op"]
            handler = getattr(self, "op_" + op, None)
            if handler is None:
                raise CaseError(f"unknown program step {op}")
            handler(step)
        if not program.lines or not program.lines[-1].startswith("END"):
            self.op_finish({})
        return program

    def op_startup(self, step):
        p = self.program
        p.command("WAIT_LINK", int(step.get("wait_us", LINK_WAIT_US)))
        p.read(int(reg.USB_IDENTIFICATION), expect=(reg.USB_IDENTIFICATION.reset, 0xFFFFFFFF))
        p.read(int(reg.USB_VERSION), expect=(reg.USB_VERSION.reset, 0xFFFFFFFF))
        p.poll(int(reg.SD_STATUS), reg.SD_STATUS_READY.mask, reg.SD_STATUS_READY.mask, BRINGUP_TIMEOUT_US,
               note="SDRAM ready")
        self.wait_chips()

    def wait_chips(self):
        mask = reg.DP_CHIP_STATUS_PRESENT.mask
        self.program.poll(int(reg.DP_CHIP_STATUS), mask, reg.DP_CHIP_STATUS_PRESENT.put(self.chip_enable),
                          BRINGUP_TIMEOUT_US, note="chips present")

    def configure_dp(self):
        p = self.program
        p.write(int(reg.DP_CHIP_LENGTH), self.chip_length)
        p.write(int(reg.DP_MINIMUM_PERIOD), self.minimum_period)
        p.write(int(reg.DP_PERIOD), self.period)
        p.write(int(reg.DP_START_ENTRY), self.start_entry)
        p.write(int(reg.DP_RAW_CONTROL), int(self.raw_enable))
        p.write(int(reg.DP_CONTROL), reg.DP_CONTROL_TRIGGER_SOURCE.put(self.trigger))
        if self.chip_enable != ALL_CHIPS:
            p.write(int(reg.DP_CHIP_ENABLE), self.chip_enable)
        if "encoder_trigger" in self.case:
            p.write(int(reg.DP_ENCODER_TRIGGER), reg.DP_ENCODER_TRIGGER_STEP.put(int(self.case["encoder_trigger"])))

    def configure_be(self, beams=(0, 1)):
        p = self.program
        first = None
        for beam in beams:
            for address, data in settings_writes(beam, self.settings[beam]):
                seq = p.write(address, data)
                first = seq if first is None else first
        return first, p.seq

    def op_configure(self, step):
        p = self.program
        self.configure_dp()
        first, last = self.configure_be()
        p.settings_changes.append({"seq": first, "last": last, "beams": copy.deepcopy(self.settings_state)})
        for index, entry in enumerate(self.entries):
            p.write(reg.DP_SHOT_TABLE.at(index), entry.pack())

        # The encoders start moving once the board is up
        encoder = self.case.get("encoder", {})
        p.command("ENCODER", int(encoder.get("step_ns", 0)), int(encoder.get("reverse_every", 0)))
        if self.case.get("status_interval_us"):
            p.write(int(reg.USB_STATUS_INTERVAL), int(self.case["status_interval_us"]))

    def law_file(self, index):
        files = self.program.__dict__.setdefault("law_files", [])
        if index not in files:
            if len(files) == MAX_LAW_FILES:
                raise CaseError(f"more than {MAX_LAW_FILES} law files")
            files.append(index)
        return files.index(index)

    def op_upload(self, step):
        """Law uploads in back-to-back packets, each law into its own slot or into the slot given."""
        p = self.program
        indices = step.get("laws", range(len(self.laws)))
        status = int(step.get("status", reg.STATUS_OK))
        for index in indices:
            slot = int(step.get("slot", self.laws[index]["slot"]))
            seq = p.command("U", slot, self.law_file(index), f"{status_mask([status]):02x}")
            p.requests[seq] = {"kind": "upload", "slot": slot, "law": index, "statuses": [status]}
            if status == reg.STATUS_OK:
                self.slot_content[slot] = index

    def op_wait_chips(self, step):
        self.wait_chips()

    def op_phase_step(self, step):
        """New t_PD on every chip while all four capture domains are held in reset, so that each chip is lost
        once and aligned again at its new phase (a jump of two phase bins on a running chip is a loss too)."""
        p = self.program
        control = int(reg.USB_RESET_CONTROL)
        seq = p.write(control, reg.USB_RESET_CONTROL_CAPTURE.put(ALL_CHIPS))
        for chip, value in enumerate(step["tpd_ns"]):
            p.command("PHASE", chip, round(float(value) * 1000))
        p.command("WAIT_US", int(step.get("hold_us", 2)))
        release = p.write(control, 0)
        for chip in range(NUM_CHIPS):
            p.resets.append({"domain": f"cap{chip}", "seq": seq, "release": release})
            p.faults.append({"seq": seq, "kind": "capture_reset", "chip": chip, "run": p.run, "release": release})
        self.wait_chips()

    def op_chip_length(self, step):
        self.chip_length = int(step["value"])
        self.program.write(int(reg.DP_CHIP_LENGTH), self.chip_length)

    def op_run(self, step):
        p = self.program
        p.run += 1
        if p.run >= MAX_RUNS:
            raise CaseError(f"more than {MAX_RUNS} runs")
        shots = int(step.get("plan", 0)) or int(self.case.get("plan_shots", 64))
        plan = self.run_plan(p.run, min(MAX_SHOTS, shots + PLAN_MARGIN), self.start_entry, self.chip_length)
        p.command("RUN", p.run)
        seq = p.write(int(reg.DP_CONTROL), reg.DP_CONTROL_RUN.put(1) | reg.DP_CONTROL_TRIGGER_SOURCE.put(self.trigger),
                      statuses=tuple(step.get("statuses", [reg.STATUS_OK])))
        p.runs.append({"run": p.run, "seq": seq, "chip_length": self.chip_length, "start_entry": self.start_entry,
                       "slots": {str(k): v for k, v in self.slot_content.items()}, "plan": plan})

    def op_stop(self, step):
        p = self.program
        seq = p.write(int(reg.DP_CONTROL), reg.DP_CONTROL_TRIGGER_SOURCE.put(self.trigger))
        p.command("WAIT_US", STOP_SETTLE_US)
        p.poll(int(reg.DP_STATUS), reg.DP_STATUS_RUNNING.mask, 0, 400, note="sequencer stopped")
        return seq

    def op_shot_then_stop(self, step):
        """A host-triggered run, one shot command once the first group's laws are in, and the stop a given time
        after the command's response. Whether the shot fires before the stop's response is free, so the run
        may end without a fire. With "shots" set, that many shots are fired first, each followed by a wait of
        "settle_us" so that the next commit is not held back by the minimum period."""
        if self.trigger != reg.TRIGGER_HOST:
            raise CaseError("shot_then_stop needs the host trigger source")
        p = self.program
        fired = int(step.get("shots", 0))
        self.op_run({"plan": 2 + fired})
        p.runs[-1]["fires_optional"] = True
        p.command("WAIT_US", int(step.get("laws_us", 30)))
        for shot in range(fired):
            p.write(int(reg.DP_SHOT_COMMAND), 1)
            p.command("WAIT_SHOTS", shot + 1, self.shot_timeout(1))
            p.command("WAIT_US", int(step.get("settle_us", 100)))
        command = p.write(int(reg.DP_SHOT_COMMAND), 1)
        spacing = int(step["spacing_ns"])
        p.command("WAIT_ANSWERED", spacing, RESPONSE_TIMEOUT_US)
        stop = self.op_stop({})
        p.__dict__.setdefault("stops", []).append({"run": p.run, "command": command, "stop": stop,
                                                   "spacing_ns": spacing, "shot": fired})

    def shot_timeout(self, count):
        return int(count * max(self.period, self.minimum_period) * 0.025 * 1.5 + FIRE_SLACK_US)

    def op_wait_shots(self, step):
        count = int(step["count"])
        self.program.command("WAIT_SHOTS", count, int(step.get("timeout_us", self.shot_timeout(count))))

    def op_wait_lines(self, step):
        count = int(step["count"])
        self.program.command("WAIT_LINES", count, int(step.get("timeout_us", self.shot_timeout(4 * count))))

    def op_wait_us(self, step):
        self.program.command("WAIT_US", int(step["us"]))

    def op_wait_quiet(self, step):
        self.program.command("WAIT_QUIET", int(step.get("us", 30)), int(step.get("timeout_us", 20000)))

    def op_stall(self, step):
        self.program.command("STALL", int(step["us"]))

    def op_stall_random(self, step):
        self.program.command("STALL_RANDOM", int(step.get("duty_pct", 50)), int(step.get("mean_ns", 200)),
                             int(step["us"]))

    def op_phase(self, step):
        self.program.command("PHASE", int(step["chip"]), round(float(step["tpd_ns"]) * 1000))

    def op_drift(self, step):
        low, high = step.get("range_ns", (2.0, 4.5))
        self.program.command("DRIFT", int(step["chip"]), round(float(step["ns_per_ms"]) * 1000), round(low * 1000),
                             round(high * 1000))

    def fault(self, kind, step, amount):
        p = self.program
        chip = int(step["chip"])
        shot = int(step.get("shot", -1))
        sample = int(step.get("sample", 0))
        if shot >= 0:
            p.command("WAIT_SAMPLE", chip, shot, sample, self.shot_timeout(shot + 2))
        seq = p.command(kind, chip, amount)
        p.faults.append({"seq": seq, "kind": kind.lower(), "chip": chip, "run": p.run, "shot": shot,
                         "sample": sample, "amount": amount})

    def op_loss(self, step):
        self.fault("LOSS", step, round(float(step["duration_us"]) * 1e6))

    def op_slip(self, step):
        self.fault("SLIP", step, int(step["cycles"]))

    def op_garbage(self, step):
        words = [int(w, 16) if isinstance(w, str) else int(w) for w in step["words"]]
        seq = self.program.command("H", len(words), 0, "00", words=words)
        self.program.requests[seq] = {"kind": "garbage", "words": words}

    def op_bad_packet(self, step):
        packet_type = int(step["type"], 16) if isinstance(step["type"], str) else int(step["type"])
        length = int(step["length"])
        body = [int(w) for w in step.get("body", [0] * int(step.get("words", length)))]
        words = [(reg.PACKET_SYNC << 8) | packet_type, length] + body
        seq = self.program.command("H", len(words), reg.PACKET_WRITE_RESPONSE, f"{status_mask([reg.STATUS_BAD_PACKET]):02x}",
                                   words=words)
        self.program.requests[seq] = {"kind": "bad", "words": words, "address": words[0],
                                      "statuses": [reg.STATUS_BAD_PACKET]}

    def op_read(self, step):
        address = register_address(step["register"], int(step.get("beam", 0)), int(step.get("index", 0)))
        statuses = tuple(step.get("statuses", [reg.STATUS_OK]))
        expect = None
        if "value" in step:
            expect = (int(step["value"]), 0xFFFFFFFF)
        elif step.get("any"):
            expect = (0, 0)
        self.program.read(address, statuses=statuses, expect=expect)

    def op_write(self, step):
        address = register_address(step["register"], int(step.get("beam", 0)), int(step.get("index", 0)))
        self.program.write(address, int(step["value"]), statuses=tuple(step.get("statuses", [reg.STATUS_OK])))

    def op_fields(self, step):
        """Bits that no field covers must read as 0 and writes must ignore them. Each listed register is read,
        then every pattern is written and read back under the field mask (or as "expect" gives, for a W1C
        register), and the restore value written last."""
        p = self.program
        for item in step["registers"]:
            mask = int(item["mask"], 16)
            for beam in item.get("beams", [0]):
                for index in item.get("indices", [0]):
                    address = register_address(item["register"], int(beam), int(index))
                    name = item["register"] + (f" beam {beam}" if "beams" in item else "") + \
                        (f" index {index}" if "indices" in item else "")
                    p.read(address, expect=(0, ~mask & 0xFFFFFFFF), note=f"{name}, bits outside {mask:08x} read 0")
                    for n, pattern in enumerate(item.get("writes", [])):
                        data = int(pattern, 16)
                        value = int(item["expect"][n], 16) if "expect" in item else data & mask
                        p.write(address, data, note=f"{name} written {data:08x}")
                        p.read(address, expect=(value, 0xFFFFFFFF),
                               note=f"{name} written {data:08x}, fields {mask:08x}")
                    if "restore" in item:
                        p.write(address, int(item["restore"]), note=f"{name} restored")

    def op_status_request(self, step):
        seq = self.program.write(int(reg.USB_STATUS_REQUEST), 1)
        self.program.requests[seq]["status_packet"] = True

    def op_set_backend(self, step):
        """Back-end registers written while the sequencer may run; each write is a settings change of its own."""
        beam = int(step["beam"])
        settings = settings_from_dict(settings_to_dict(self.settings[beam]))
        if "gain" in step:
            settings.gain_points = gain_points(step["gain"], 0)
        if "compression_log2" in step:
            settings.compression_log2 = int(step["compression_log2"])
        if "alarm_hold_us" in step:
            settings.alarm_hold_us = int(step["alarm_hold_us"])
        for gate in step.get("gates", []):
            settings.gates[int(gate["index"])] = backend.Gate(int(gate["start"]), int(gate["width"]),
                                                              int(gate.get("threshold", 0xFFFF)))
        p = self.program
        for address, data in settings_writes(beam, settings):
            if p.image.expected(address)[0] == data:
                continue
            seq = p.write(address, data)
            self.apply_write(beam, address, data)
            p.settings_changes.append({"seq": seq, "last": seq, "beams": copy.deepcopy(self.settings_state)})
        self.settings[beam] = settings

    def apply_write(self, beam, address, data):
        """Settings state after one back-end register write, as the board takes registers whole."""
        state = self.settings_state[beam]
        offset = address - reg.be_address(beam, reg.BE_GAIN_POINT)
        if offset < backend.GAIN_POINTS:
            state["gain_points"][offset] = [reg.BE_GAIN_POINT_POSITION.get(data), reg.BE_GAIN_POINT_VALUE.signed(data)]
        elif address in (reg.be_address(beam, reg.BE_GATE_WINDOW, g) for g in range(backend.NUM_GATES)):
            g = (address - reg.be_address(beam, reg.BE_GATE_WINDOW)) // reg.BE_GATE_WINDOW.stride
            state["gates"][g]["start"] = reg.BE_GATE_WINDOW_START.get(data)
            state["gates"][g]["width"] = reg.BE_GATE_WINDOW_WIDTH.get(data)
        elif address in (reg.be_address(beam, reg.BE_GATE_THRESHOLD, g) for g in range(backend.NUM_GATES)):
            g = (address - reg.be_address(beam, reg.BE_GATE_THRESHOLD)) // reg.BE_GATE_THRESHOLD.stride
            state["gates"][g]["threshold"] = reg.BE_GATE_THRESHOLD_LEVEL.get(data)
        elif address == reg.be_address(beam, reg.BE_ALARM_HOLD):
            state["alarm_hold_us"] = reg.BE_ALARM_HOLD_TIME.get(data)
        elif address == reg.be_address(beam, reg.BE_COMPRESSION):
            state["compression_log2"] = reg.BE_COMPRESSION_LOG2.get(data)

    def op_reset(self, step):
        """A soft reset of one domain: accesses while it is held and in the first cycles after it ends, and an
        upload while it is held when the step gives one."""
        p = self.program
        domain = step["domain"]
        if domain not in DOMAIN_BITS:
            raise CaseError(f"unknown domain {domain}")
        hold = int(step.get("hold_us", 5))
        access = bool(step.get("access", True))
        probe = RESET_PROBES.get(domain)
        control = int(reg.USB_RESET_CONTROL)

        # A reset forced inside a board packet is requested once the packet has begun on the bus. An alarm
        # report is over long before a write reaches the board, so the host stops taking board words first.
        inside = step.get("inside")
        if inside is not None:
            if inside not in PACKET_KINDS or domain == "usb":
                raise CaseError(f"reset of {domain} inside a {inside} packet")
            p.command("WAIT_PACKET", f"{PACKET_KINDS[inside]:02x}", int(step.get("words", 64)),
                      int(step.get("timeout_us", RAW_TIMEOUT_US)), int(step.get("beam", -1)))
            if step.get("stall_us"):
                p.command("STALL", int(step["stall_us"]))

        if domain == "usb":
            seq = p.write(control, DOMAIN_BITS["usb"])
            p.command("USB_RESET", 2)
            p.resets.append({"domain": domain, "seq": seq, "release": seq})
            p.image.reset("usb")
            if access:
                p.read(int(reg.USB_RESET_EVENTS), expect=(DOMAIN_BITS["usb"], DOMAIN_BITS["usb"]))
                p.read(probe[0], expect=(probe[1], 0xFFFFFFFF))
            self.after_reset(domain)
            return

        seq = p.write(control, DOMAIN_BITS[domain])
        if access and probe is not None:
            p.read(probe[0], statuses=(reg.STATUS_IN_RESET,), expect=(0, 0xFFFFFFFF))
            p.write(probe[0], 1, statuses=(reg.STATUS_IN_RESET,))
        if "upload" in step:
            self.op_upload({"laws": [int(step["upload"]["law"])], "status": int(step["upload"]["status"])})
        if step.get("release") == "response":
            p.command("WAIT_RESPONSES", RESPONSE_TIMEOUT_US)
        else:
            p.command("WAIT_US", hold)
        release = p.write(control, 0)
        if not domain.startswith("cap"):
            p.image.reset(domain)
        if access and probe is not None:
            # Right after the release the access is either refused with status 1 or served in full
            value = probe[1]
            p.read(probe[0], statuses=(reg.STATUS_OK, reg.STATUS_IN_RESET),
                   expect=(0 if value is None else value, 0 if value is None else 0xFFFFFFFF))
        p.resets.append({"domain": domain, "seq": seq, "release": release, "inside": inside})
        self.after_reset(domain)

    def after_reset(self, domain):
        p = self.program
        if domain == "dp":
            self.wait_chips()
            self.configure_dp()
        elif domain == "be":
            p.settings_changes.append({"seq": p.resets[-1]["seq"], "last": p.resets[-1]["release"],
                                       "beams": [settings_to_dict(backend.BackendSettings()) for _ in range(2)],
                                       "reset": True})
            first, last = self.configure_be()
            p.settings_changes.append({"seq": first, "last": last, "beams": copy.deepcopy(self.settings_state)})
        elif domain == "usb" and self.case.get("status_interval_us"):
            p.write(int(reg.USB_STATUS_INTERVAL), int(self.case["status_interval_us"]))
        elif domain.startswith("cap"):
            p.faults.append({"seq": p.resets[-1]["seq"], "kind": "capture_reset", "chip": int(domain[3:]),
                             "run": p.run, "release": p.resets[-1]["release"]})

    def op_wait_responses(self, step):
        self.program.command("WAIT_RESPONSES", int(step.get("timeout_us", RESPONSE_TIMEOUT_US)))

    def op_trigger(self, step):
        """Trigger source of the runs that follow, and the encoder and its step when given; the sequencer must be
        stopped."""
        if step["source"] not in TRIGGERS:
            raise CaseError(f"unknown trigger {step['source']}")
        self.trigger = TRIGGERS[step["source"]]
        p = self.program
        p.write(int(reg.DP_CONTROL), reg.DP_CONTROL_TRIGGER_SOURCE.put(self.trigger))
        if "encoder_step" in step:
            p.write(int(reg.DP_ENCODER_TRIGGER), reg.DP_ENCODER_TRIGGER_STEP.put(int(step["encoder_step"]))
                    | reg.DP_ENCODER_TRIGGER_ENCODER.put(int(step.get("encoder", 0))))

    def op_chip_enable(self, step):
        self.chip_enable = int(step["mask"])
        self.program.write(int(reg.DP_CHIP_ENABLE), self.chip_enable)

    def op_wait_raw(self, step):
        """Until the raw bank is drained. The last raw shot's bank freezes only once its 2,048 samples are in,
        up to about 60 us after its fire, so the poll starts after that."""
        self.op_wait_us({"us": 80})
        self.program.poll(int(reg.DP_STATUS), reg.DP_STATUS_RAW_FROZEN.mask, 0,
                          int(step.get("raw_timeout_us", RAW_TIMEOUT_US)), note="raw bank drained")

    def op_counters(self, step):
        """Every counter read once; "baseline" keeps them apart from the final reads."""
        p = self.program
        kept = p.__dict__.setdefault("baseline", {}) if step.get("baseline") else p.counters
        for name, address in FINAL_COUNTERS:
            seq = p.read(address, expect=(0, 0))
            kept[name] = seq

    def op_finish(self, step):
        p = self.program

        # A raw shot takes about 0.7 ms to drain and as long again to read back, which the link does not show.
        # A full ring takes 128 times as long to read out, so a case that fills it gives its own time-out.
        if self.raw_enable:
            self.op_wait_raw(step)
        if self.raw_enable and step.get("drain_raw", True):
            busy = reg.SD_STATUS_RAW_WRITE.mask | reg.SD_STATUS_RAW_READ.mask
            p.poll(int(reg.SD_STATUS), busy, 0, int(step.get("raw_timeout_us", RAW_TIMEOUT_US)),
                   note="raw ring read out")
        elif self.raw_enable:
            # Raw read-back goes on behind the counters and the board is never quiet, so the case ends with the
            # ring's pointers read and the raw packet under way cut
            p.command("WAIT_US", int(step.get("quiet_us", 50)))
            self.op_counters(step)
            for name in ("SD_RAW_WRITE_POINTER", "SD_RAW_READ_POINTER"):
                p.counters[name] = p.read(int(getattr(reg, name)), expect=(0, 0))
            p.raw_left = True
            p.command("WAIT_RESPONSES", RESPONSE_TIMEOUT_US)
            p.command("END")
            return
        p.command("WAIT_QUIET", int(step.get("quiet_us", 50)), 20000)
        self.op_counters(step)
        p.command("WAIT_RESPONSES", RESPONSE_TIMEOUT_US)
        p.command("WAIT_QUIET", 20, 20000)
        p.command("END")

    # Files

    def write(self):
        program = self.build()
        self.out.mkdir(parents=True, exist_ok=True)
        (self.out / "commands.txt").write_text("\n".join(program.lines) + "\n")

        write_hex(self.out / "patterns.hex", [samples.reshape(-1) & 0xFFF for samples in self.patterns], 3)
        law_files = getattr(program, "law_files", [])
        write_hex(self.out / "laws.hex", [law_model.pack_law(self.law_values[index]) for index in law_files], 4)
        with open(self.out / "plan.txt", "w") as handle:
            for run in program.runs:
                for shot, item in enumerate(run["plan"]):
                    handle.write(f"{run['run']} {shot} {item['pattern']} {item['code']}\n")

        description = {
            "name": self.case["name"],
            "note": self.case.get("note", ""),
            "seed": self.seed,
            "pattern_samples": PATTERN_SAMPLES,
            "period": max(self.period, self.minimum_period),
            "patterns": len(self.patterns),
            "law_files": law_files,
            "laws": [law.to_dict() for law in self.law_values],
            "law_specs": self.laws,
            "table": [entry.pack() for entry in self.entries],
            "runs": program.runs,
            "requests": {str(k): v for k, v in program.requests.items()},
            "faults": program.faults,
            "resets": program.resets,
            "settings_changes": program.settings_changes,
            "counters": program.counters,
            "stops": getattr(program, "stops", []),
            "baseline": getattr(program, "baseline", {}),
            "raw_left": getattr(program, "raw_left", False),
            "chip_enable": self.chip_enable,
            "reflectors": [asdict(r) for r in self.scene.reflectors],
            "reflector_lines": self.reflector_lines(),
            "probe": asdict(self.probe),
            "expect": self.case.get("expect", {}),
        }
        (self.out / "scenario.json").write_text(json.dumps(description, indent=1) + "\n")
        return description

    def reflector_lines(self):
        """Beam sample of every reflector's echo in each calculated law's line with all chips present, and
        whether the reflector was placed on that law's axis: the arrival at each active channel plus its
        delay, averaged over the active channels (as the scene model does)."""
        found = {}
        if not self.scene.reflectors:
            return found
        arrival, _ = scene.arrivals(self.scene, scene.scene_velocity(self.scene))
        arrival = arrival / SAMPLE_PERIOD
        items = self.case.get("reflectors", [])
        for index, curves in enumerate(self.law_curves):
            if curves is None:
                continue
            join = self.law_values[index].join
            positions = []
            for r, item in enumerate(items):
                sample = float(arrival[:, r].max())
                for _ in range(20):
                    nearest = int(np.clip(round(sample), 0, NUM_SAMPLES - 1))
                    act = join <= nearest
                    sample = float(np.mean(arrival[act, r] + curves[act, nearest] / STEPS_PER_SAMPLE))
                axis = item.get("beam_law") == index
                positions.append([sample, axis])
            found[str(index)] = positions
        return found


def write_hex(path, blocks, digits):
    form = f"{{:0{digits}x}}".format
    with open(path, "w") as handle:
        for block in blocks:
            handle.write("\n".join(map(form, np.asarray(block, dtype=np.int64).tolist())) + "\n")


def load(name):
    path = Path(name)
    if not path.exists():
        path = CASES_DIR / (name if name.endswith(".json") else f"{name}.json")
    case = json.loads(path.read_text())
    if case.get("name") != path.stem:
        raise CaseError(f"{path}: name {case.get('name')} differs from the file name")
    return case


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="case name under tests/cases or a JSON path")
    parser.add_argument("--out", type=Path, help="output folder (build/top/<case> by default)")
    args = parser.parse_args(argv)
    case = load(args.case)
    out = args.out or BUILD_DIR / case["name"]
    try:
        description = Builder(case, out).write()
    except CaseError as error:
        print(f"{case['name']}: {error}", file=sys.stderr)
        return 2
    print(f"{case['name']}: {len(description['runs'])} run(s), {description['patterns']} pattern(s), "
          f"{len(description['law_files'])} law(s), {len(description['requests'])} request(s) -> {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
