#!/usr/bin/env python3
"""Check what sim/tb_top.sv recorded for one case against the bit-exact model, and print every miss."""

import argparse
import bisect
import json
import math
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tools"))

from model import backend, law as law_model, packets, registers as reg, scan  # noqa: E402
from model.beamformer import INTERP  # noqa: E402
from model.law import Law, Probe  # noqa: E402
from model.params import (CHANNELS_PER_CHIP, LOST_NONE, NUM_CHANNELS, NUM_CHIPS, NUM_SAMPLES,  # noqa: E402
                          STEPS_PER_SAMPLE)
import check_sidelobes  # noqa: E402

PS = 1
NS = 1000 * PS
US = 1000 * NS
SAMPLE_PS = 25 * NS
CHIP_PIPELINE = 8
ALARM_LIMIT = 2 * US
SETTINGS_SETTLE = 40 * US
SHOT_SPAN = 60 * US
BACKEND_LEAD = 26 * US
LOSS_WINDOW = (-1, 2)
REJOIN_SHOTS = 100
DISTURBED_AFTER = 300 * US
TRAILING_PACKETS = 300 * US
EVENT_DELAY = 2000 * US
HOLD_TOLERANCE = (-50 * NS, 150 * NS)
COMMITTED_AFTER = 100 * US
COMMITTED_MARGIN = 1 * US
COMMITTED_WINDOW = 1000 * US
ALARM_SEARCH = (5 * US, 20 * US)
WORDS_SHOWN = 8
USB_PERIOD = 10 * NS
TURN_WORDS = 32
TURN_MARGIN = 1 * US

# Model results by their inputs, so settings states with equal values and repeated checks run the model once
MODEL_CACHE = {}


# Records written by the testbench

@dataclass
class BoardPacket:
    kind: str
    start: int
    end: int
    words: list
    packet: object = None


@dataclass
class Request:
    seq: int
    kind: str
    time: int
    address: int
    data: int
    statuses: int
    value: int
    mask: int


@dataclass
class Fire:
    run: int
    shot: int
    edge: int
    trig: int
    code: int
    encoders: list
    delays: list


@dataclass
class Mark:
    time: int
    keyword: str
    seq: int
    args: list


@dataclass
class Recording:
    packets: list = field(default_factory=list)
    requests: list = field(default_factory=list)
    fires: list = field(default_factory=list)
    alarms: list = field(default_factory=list)
    marks: list = field(default_factory=list)


def read_lines(path):
    if not path.exists():
        raise FileNotFoundError(f"{path} is missing")
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def read_recording(folder):
    record = Recording()
    for fields in read_lines(folder / "packets.txt"):
        kind, start, end, count = fields[0], int(fields[1]), int(fields[2]), int(fields[3])
        words = [int(w, 16) for w in fields[4:]]
        if kind not in "PCS" or len(words) != count:
            raise ValueError(f"packets.txt: malformed line {' '.join(fields[:4])}")
        record.packets.append(BoardPacket(kind, start, end, words))
    for fields in read_lines(folder / "requests.txt"):
        record.requests.append(Request(int(fields[0]), fields[1], int(fields[2]), int(fields[3], 16),
                                       int(fields[4], 16), int(fields[5], 16), int(fields[6], 16), int(fields[7], 16)))
    for fields in read_lines(folder / "fires.txt"):
        values = [int(v) for v in fields]
        record.fires.append(Fire(values[0], values[1], values[2], values[3], values[4],
                                 [(values[5], values[6]), (values[7], values[8])], values[9:13]))
    for fields in read_lines(folder / "alarms.txt"):
        record.alarms.append((int(fields[0]), int(fields[1]), int(fields[2])))
    for fields in read_lines(folder / "marks.txt"):
        record.marks.append(Mark(int(fields[0]), fields[1], int(fields[2]), fields[3:]))
    return record


# Report

class Report:
    def __init__(self, case):
        self.case = case
        self.misses = 0
        self.notes = []

    def miss(self, what, *details):
        self.misses += 1
        print(f"MISS {self.case} {what}" + ("".join(f" {d}" for d in details)), flush=True)

    def note(self, text):
        print(f"     {self.case} {text}", flush=True)


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


# Scenario

class Scenario:
    def __init__(self, folder):
        self.folder = Path(folder)
        self.values = json.loads((self.folder / "scenario.json").read_text())
        self.name = self.values["name"]
        self.laws = [Law.from_dict(law) for law in self.values["laws"]]
        self.table = [scan.ShotEntry.unpack(word) for word in self.values["table"]]
        self.runs = self.values["runs"]
        self.requests = {int(k): v for k, v in self.values["requests"].items()}
        self.expect = self.values.get("expect", {})
        self._patterns = None

    @property
    def patterns(self):
        if self._patterns is None:
            words = np.array((self.folder / "patterns.hex").read_text().split(), dtype=object)
            values = np.array([int(w, 16) for w in words], dtype=np.int64)
            values = np.where(values >= 2048, values - 4096, values)
            self._patterns = values.reshape(-1, NUM_CHANNELS, self.values["pattern_samples"])
        return self._patterns

    def slot_laws(self, run):
        """Law in each slot at a run's command, by slot."""
        return {int(slot): self.laws[index] for slot, index in self.runs[run]["slots"].items()}

    def slot_law_index(self, run, slot):
        return self.runs[run]["slots"].get(str(slot))

    def shot_samples(self, run, shot, chip_length):
        item = self.runs[run]["plan"][shot]
        return self.patterns[item["pattern"]][:, :NUM_SAMPLES + 7 * chip_length]


# Timeline from the testbench's own marks and the request log

class Timeline:
    def __init__(self, record):
        self.sent = {r.seq: r.time for r in record.requests}
        self.answered = {}
        self.responses = {}
        self.packet_run = {}
        self.run_marks = {int(m.args[0]): m.time for m in record.marks if m.keyword == "RUN"}
        self.marks = record.marks
        self.reset_packets = {}

    def run_of(self, time):
        runs = [run for run, start in self.run_marks.items() if start <= time]
        return max(runs) if runs else None


# Responses

RESPONSE_TYPES = {"W": packets.WRITE_RESPONSE, "R": packets.READ_RESPONSE, "P": packets.READ_RESPONSE,
                  "U": packets.LAW_RESPONSE}


def check_responses(report, scenario, record, timeline):
    responses = [p for p in record.packets if p.packet is not None and
                 p.packet.TYPE in (packets.WRITE_RESPONSE, packets.READ_RESPONSE, packets.LAW_RESPONSE)]
    expected = [r for r in record.requests if r.kind != "H" or r.value != 0]
    latencies = []
    for request, response in zip(expected, responses):
        packet = response.packet
        timeline.answered[request.seq] = response.start
        timeline.responses[request.seq] = packet
        wanted = RESPONSE_TYPES.get(request.kind, packets.WRITE_RESPONSE)
        if request.kind == "H":
            wanted = request.value
        label = f"request {request.seq} ({request.kind} {request.address:04x})"
        note = scenario.requests.get(request.seq, {}).get("note")
        if note:
            label += f" [{note}]"
        if packet.TYPE != wanted:
            report.miss("response", label, f"type expected {wanted:#04x} got {packet.TYPE:#04x}")
            continue
        address = packet.index if packet.TYPE == packets.LAW_RESPONSE else packet.address
        if address != request.address:
            report.miss("response", label, f"address expected {request.address:04x} got {address:04x}")
        if not request.statuses >> packet.status & 1:
            report.miss("response", label, f"status expected mask {request.statuses:#x} got {packet.status}")
        if packet.TYPE == packets.READ_RESPONSE:
            if packet.status == reg.STATUS_OK and request.kind == "R" and (packet.data ^ request.value) & request.mask:
                report.miss("response", label, f"data expected {request.value:08x} (mask {request.mask:08x}) "
                            f"got {packet.data:08x}")
            if packet.status != reg.STATUS_OK and packet.data != 0:
                report.miss("response", label, f"status {packet.status} with data {packet.data:08x}")
        latencies.append(response.start - request.time)
    if len(responses) != len(expected):
        report.miss("responses", f"expected {len(expected)} got {len(responses)}")
    if latencies:
        report.note(f"{len(latencies)} responses in request order, latency from the request's hand-over "
                    f"{min(latencies) / US:.2f} to {max(latencies) / US:.2f} us")


# Resets forced inside a board packet

PACKET_KINDS = {"line": packets.LINE, "raw": packets.RAW, "alarm": packets.ALARM_REPORT}


def check_resets_inside(report, scenario, record, timeline):
    """Each reset that the case forces inside a packet must assert while a packet of that kind is on the bus,
    and that packet must keep its stated length, so the host stays in step. What it carries is checked with
    the other lines and raw packets."""
    asserted = [m for m in record.marks if m.keyword == "RESET_ASSERTED"]
    for item in scenario.values["resets"]:
        kind = item.get("inside")
        if kind is None:
            continue
        sent = timeline.sent.get(item["seq"])
        label = f"{item['domain']} reset of request {item['seq']}"
        times = [m.time for m in asserted if m.args and m.args[0] == item["domain"] and sent is not None
                 and m.time >= sent]
        if not times:
            report.miss("reset inside packet", label, "never asserted")
            continue
        when = min(times)
        around = [p for p in record.packets if p.kind in "PC" and p.words and p.words[0] & 0xFF == PACKET_KINDS[kind]
                  and p.start <= when <= p.end]
        if not around:
            report.miss("reset inside packet", label, f"asserted at {when / US:.3f} us outside every {kind} packet")
            continue
        packet = around[0]
        timeline.reset_packets[id(packet)] = (item["domain"], when)
        if packet.kind != "P":
            report.miss("reset inside packet", label, f"the {kind} packet from {packet.start / US:.3f} us was cut "
                        f"after {len(packet.words)} words")
        else:
            report.note(f"{label} asserted at {when / US:.3f} us inside the {kind} packet on the bus from "
                        f"{packet.start / US:.3f} to {packet.end / US:.3f} us, which kept its {len(packet.words)} words")


def note_reset_spans(report, record):
    """Time each domain spent in reset after power-up, from the testbench's marks of the FPGA's own resets."""
    begun = {}
    for mark in record.marks:
        if mark.keyword not in ("RESET_ASSERTED", "RESET_RELEASED") or not mark.args:
            continue
        domain = mark.args[0]
        if mark.keyword == "RESET_ASSERTED":
            begun[domain] = mark.time
        elif domain in begun:
            start = begun.pop(domain)
            if start > 0:
                report.note(f"{domain} in reset from {start / US:.3f} to {mark.time / US:.3f} us "
                            f"({(mark.time - start) / US:.1f} us)")


def asserted_times(record, domain):
    """Every time a domain's reset asserted inside the FPGA, soft or not."""
    return sorted(m.time for m in record.marks if m.keyword == "RESET_ASSERTED" and m.args and m.args[0] == domain)


def reset_assertions(scenario, record, timeline, domain):
    """Time at which each soft reset of a domain asserted inside the FPGA."""
    asserted = asserted_times(record, domain)
    times = []
    for item in scenario.values["resets"]:
        sent = timeline.sent.get(item["seq"])
        if item["domain"] != domain or sent is None:
            continue
        later = [t for t in asserted if t >= sent]
        if later:
            times.append(later[0])
    return times


# Chip events against the injected faults

@dataclass
class Fault:
    seq: int
    kind: str
    chip: int
    run: int
    shot: int
    sample: int
    start: int
    end: int
    lost: object = None
    rejoined: object = None


def fault_times(scenario, timeline):
    faults = []
    marks = {(m.keyword, m.seq): m for m in timeline.marks}
    for item in scenario.values["faults"]:
        if item["kind"] == "capture_reset":
            start = timeline.sent.get(item["seq"])
            end = timeline.answered.get(item["release"])
        else:
            begin = marks.get((item["kind"].upper(), item["seq"]))
            close = marks.get(("FAULT_END", item["seq"]))
            start = None if begin is None else begin.time
            end = None if close is None else close.time
        faults.append(Fault(item["seq"], item["kind"], item["chip"], item.get("run", -1), item.get("shot", -1),
                            item.get("sample", 0), start, end))
    return faults


def disturbed_windows(scenario, timeline, domains):
    windows = []
    for item in scenario.values["resets"]:
        if item["domain"] in domains:
            start = timeline.sent.get(item["seq"])
            end = timeline.answered.get(item["release"], start)
            if start is not None:
                windows.append((start - SHOT_SPAN, (end or start) + DISTURBED_AFTER))
    return windows


def inside(windows, time):
    return any(low <= time <= high for low, high in windows)


def check_events(report, scenario, record, timeline):
    """Match lost and rejoined events with the injected faults; return the accepted events by run."""
    events = [p for p in record.packets if p.packet is not None and p.packet.TYPE == packets.CHIP_EVENT]
    faults = fault_times(scenario, timeline)
    fires = defaultdict(dict)
    for fire in record.fires:
        fires[fire.run][fire.shot] = fire
    # Bring-up after configuration counts like a dp reset
    loose = disturbed_windows(scenario, timeline, ("dp",))
    if timeline.run_marks:
        loose.append((0, min(timeline.run_marks.values())))
    by_run = defaultdict(list)

    for item in events:
        event = item.packet
        run = event_run(timeline, fires, item.start, event)
        label = f"chip {event.chip} {'lost' if event.event == packets.EVENT_LOST else 'rejoined'} shot {event.shot}"
        if event.chip >= NUM_CHIPS or event.event not in (packets.EVENT_LOST, packets.EVENT_REJOINED):
            report.miss("chip event", f"malformed {event}")
            continue
        if event.event == packets.EVENT_LOST:
            candidates = [f for f in faults if f.chip == event.chip and f.lost is None and f.start is not None
                          and f.start - 2 * US <= item.start <= f.start + EVENT_DELAY]
            if not candidates:
                if inside(loose, item.start):
                    report.note(f"{label} accepted during bring-up or a dp reset")
                else:
                    report.miss("chip event", label, "with no injected fault")
                continue
            else:
                fault = candidates[0]
                fault.lost = event
                check_lost_event(report, scenario, fault, event, fires, label)
        else:
            candidates = [f for f in faults if f.chip == event.chip and f.lost is not None and f.rejoined is None]
            if not candidates:
                if inside(loose, item.start):
                    report.note(f"{label} accepted during bring-up or a dp reset")
                else:
                    report.miss("chip event", label, "rejoin without a loss")
                continue
            else:
                fault = candidates[0]
                fault.rejoined = event
                check_rejoin(report, scenario, fault, event, fires, run, label)
        if run is not None:
            by_run[run].append((item.start, event))

    for fault in faults:
        if fault.start is None:
            report.miss("fault", f"{fault.kind} {fault.seq} on chip {fault.chip} was never injected")
        elif fault.lost is None:
            report.miss("fault", f"{fault.kind} {fault.seq} on chip {fault.chip} gave no lost event")
        elif fault.rejoined is None:
            report.miss("fault", f"{fault.kind} {fault.seq} on chip {fault.chip} never rejoined")
    return by_run


def event_run(timeline, fires, arrival, event):
    """Run whose shot numbers an event carries: the last run started before it arrived, or the one before when
    the event names a shot of that run and arrived before the later run fired that shot."""
    run = timeline.run_of(arrival)
    if run is None or run - 1 not in timeline.run_marks:
        return run
    fired = fires.get(run, {}).get(event.shot)
    if (fired is None or fired.edge > arrival) and arrival - timeline.run_marks[run] < TRAILING_PACKETS:
        return run - 1
    return run


def check_lost_event(report, scenario, fault, event, fires, label):
    if fault.shot < 0:
        return
    run = scenario.runs[fault.run]
    chip_length = run["chip_length"]

    # Declared at input sample k_det from one sample before the fault to two after it; a loss declared once the
    # record is complete belongs to the next shot with lost address 0
    addresses = [fault.sample + k - 7 * chip_length - 3 for k in range(LOSS_WINDOW[0], LOSS_WINDOW[1] + 1)]
    allowed = {(fault.shot, max(0, a)) if a < NUM_SAMPLES else (fault.shot + 1, 0) for a in addresses}
    shots = {shot for shot, _ in allowed}
    if event.shot not in shots:
        report.miss("chip event", label, f"expected shot {sorted(shots)} (fault at input sample {fault.sample})")
        return
    low = min(a for s, a in allowed if s == event.shot)
    high = max(a for s, a in allowed if s == event.shot)
    if not low <= event.lost_address <= high:
        report.miss("chip event", label, f"lost address {event.lost_address} outside {low}..{high} "
                    f"(fault at input sample {fault.sample}, L {chip_length})")
    else:
        detected = event.lost_address + 7 * chip_length + 3 if event.lost_address else None
        report.note(f"{label}: fault at input sample {fault.sample}, declared at "
                    f"{'sample ' + str(detected) if detected is not None else 'lost address 0'}")


def check_rejoin(report, scenario, fault, event, fires, run, label):
    if run is None or fault.end is None:
        return
    shots = fires.get(run, {})
    if event.shot not in shots:
        report.note(f"{label}: while stopped")
        return
    plan = scenario.runs[run]["plan"]
    item = plan[event.shot] if event.shot < len(plan) else None
    if item is None or item["code"] != 0 or item["offset"] is None or item["offset"] % 2:
        report.miss("chip event", label, "rejoin away from a pair start")
    returned = [s for s, fire in shots.items() if fire.edge >= fault.end]
    first = min(returned) if returned else event.shot
    if event.shot - first > REJOIN_SHOTS:
        report.miss("chip event", label, f"rejoin {event.shot - first} shots after the bit clock returned")
    else:
        report.note(f"{label}: {event.shot - first} shots after the bit clock returned")


# Runs through the model

def present_masks(events, start_mask):
    mask = start_mask
    for _, event in events:
        bit = 1 << event.chip
        mask = mask | bit if event.event == packets.EVENT_REJOINED else mask & ~bit
    return mask


def settings_candidates(scenario, timeline, fire_time):
    """Settings states that may apply to a line whose last shot fired at fire_time."""
    changes = scenario.values["settings_changes"]
    found = []
    for k, change in enumerate(changes):
        begin = timeline.sent.get(change["seq"], -math.inf) if change["seq"] else -math.inf
        if k + 1 < len(changes):
            following = changes[k + 1]
            close = timeline.answered.get(following.get("last", following["seq"]))
            over = math.inf if close is None else close + SETTINGS_SETTLE
        else:
            over = math.inf
        if begin <= fire_time + SHOT_SPAN and over > fire_time - BACKEND_LEAD:
            found.append(k)
    return found


@dataclass
class ModelRun:
    run: int
    shots: list
    lines: dict
    alarms: dict
    raws: list
    groups: dict
    events: list
    start_mask: int
    encoder_offsets: object = None


def model_run(report, scenario, record, timeline, run, events, start_mask):
    fires = sorted((f for f in record.fires if f.run == run), key=lambda f: f.shot)
    if not fires:
        return None
    plan = scenario.runs[run]["plan"]
    chip_length = scenario.runs[run]["chip_length"]
    shots = []
    for fire in fires:
        if fire.shot >= len(plan):
            report.miss("fire", f"run {run} shot {fire.shot} beyond the planned {len(plan)} shots")
            break
        if fire.code != plan[fire.shot]["code"]:
            report.miss("fire", f"run {run} shot {fire.shot} pulser_code {fire.code}, shot table gives "
                        f"{plan[fire.shot]['code']}")
        shots.append(scenario.shot_samples(run, fire.shot, chip_length))
    encoders = [tuple(e[0] for e in fire.encoders) for fire in fires[:len(shots)]]
    chip_events = [e for _, e in events]

    lines, alarms = {}, {}
    states = scenario.values["settings_changes"]
    result = None
    for k, state in enumerate(states):
        settings = scan.ScanSettings(chip_length, [settings_of(beam) for beam in state["beams"]])
        key = json.dumps([scenario.name, run, [f.shot for f in fires[:len(shots)]], encoders,
                          [(e.chip, e.event, e.shot, e.lost_address) for e in chip_events], start_mask,
                          state["beams"]])
        try:
            if key not in MODEL_CACHE:
                MODEL_CACHE[key] = scan.run_scan(shots, scenario.values["table"], scenario.slot_laws(run), settings,
                                                 chip_events, encoders=encoders, initial_mask=start_mask,
                                                 start_entry=scenario.runs[run]["start_entry"])
            result = MODEL_CACHE[key]
        except ValueError as error:
            report.miss("model", f"run {run} refused the board's chip events: {error}")
            return None
        for words, packet in zip(result.lines, result.line_packets):
            lines.setdefault((packet.beam, packet.shot), {})[k] = np.asarray(words, dtype=np.int64)
        for words in result.alarms:
            alarm = packets.decode(words)
            alarms.setdefault((alarm.beam, alarm.shot), {}).setdefault(k, []).append(alarm)
    groups = group_spans(scenario, run, len(shots))
    return ModelRun(run, fires[:len(shots)], lines, alarms, result.raws if result else [], groups, chip_events,
                    start_mask, EncoderOffsets(report, run))


def settings_of(values):
    return backend.BackendSettings(gain_points=[tuple(p) for p in values["gain_points"]],
                                   gates=[backend.Gate(**g) for g in values["gates"]],
                                   compression_log2=values["compression_log2"], alarm_hold_us=values["alarm_hold_us"])


def group_spans(scenario, run, count):
    """First shot of the group that ends at each shot, following the model's grouping rules."""
    spans = {}
    first = None
    for shot in range(count):
        item = scenario.runs[run]["plan"][shot]
        entry = scenario.table[item["entry"]]
        if entry.group_start or shot == 0:
            first = shot
        if first is not None and (entry.group_end or shot - first + 1 == reg.GROUP_SHOTS_MAXIMUM):
            spans[shot] = first
            first = None
    return spans


# Lines and alarm reports by run

def line_matches(model, packet, words):
    expected = model.lines.get((packet.beam, packet.shot), {})
    skip = set(ENCODER_WORDS) | {reg.LINE_WORD_DROPPED}
    return any(len(line) == len(words) and all(int(line[i]) == int(words[i]) for i in range(len(words))
                                                if i not in skip) for line in expected.values())


def assign_runs(record, timeline, models):
    """Run of each line and alarm report: the last run started before it arrived, or the run before that when
    it arrives just after a run command and belongs to the earlier run's model only."""
    by_run = {m.run: m for m in models if m is not None}
    for item in record.packets:
        if item.packet is None or item.packet.TYPE not in (packets.LINE, packets.ALARM_REPORT):
            continue
        run = timeline.run_of(item.start)
        timeline.packet_run[id(item)] = run
        if run is None or run - 1 not in by_run or item.start - timeline.run_marks[run] > TRAILING_PACKETS:
            continue
        earlier, current = by_run[run - 1], by_run.get(run)
        packet = item.packet
        fired = {f.shot: f.edge for f in current.shots} if current is not None else {}
        if fired.get(packet.shot, math.inf) > item.start:
            current = None
        if packet.TYPE == packets.LINE:
            fits_earlier = line_matches(earlier, packet, item.words)
            fits_current = current is not None and line_matches(current, packet, item.words)
        else:
            fits_earlier = (packet.beam, packet.shot) in earlier.alarms
            fits_current = current is not None and (packet.beam, packet.shot) in current.alarms
        if fits_earlier and not fits_current:
            timeline.packet_run[id(item)] = run - 1


def compare_words(report, label, expected, got, skip=()):
    if len(expected) != len(got):
        report.miss("line", label, f"length expected {len(expected)} got {len(got)}")
        return 1
    bad = [i for i in range(len(expected)) if i not in skip and int(expected[i]) != int(got[i])]
    for i in bad[:WORDS_SHOWN]:
        report.miss("line", label, f"word {i} expected {int(expected[i]):04x} got {int(got[i]):04x}")
    if len(bad) > WORDS_SHOWN:
        report.miss("line", label, f"{len(bad) - WORDS_SHOWN} further words differ")
    return len(bad)


ENCODER_WORDS = (reg.LINE_WORD_ENCODER0_HIGH, reg.LINE_WORD_ENCODER0_LOW, reg.LINE_WORD_ENCODER1_HIGH,
                 reg.LINE_WORD_ENCODER1_LOW)


class EncoderOffsets:
    """The board's encoder counts start at its own dp reset while the testbench's count runs from the start of
    the simulation, so within a run the board's count must differ from the testbench's by one constant."""

    def __init__(self, report, run):
        self.report = report
        self.run = run
        self.offsets = [None, None]
        self.broken = [False, False]

    def check(self, fire, counts, label):
        for e in range(2):
            options = {(counts[e] - v) & 0xFFFFFFFF for v in fire.encoders[e]}
            known = options if self.offsets[e] is None else self.offsets[e] & options
            if not known and not self.broken[e]:
                self.broken[e] = True
                self.report.miss("encoder", label, f"encoder {e} count {signed32(counts[e])}, testbench count "
                                 f"{fire.encoders[e]} at the fire, not the run's offset "
                                 f"{sorted(signed32(o) for o in self.offsets[e])}")
            elif known:
                self.offsets[e] = known

    def note(self):
        for e in range(2):
            if self.offsets[e] is not None and not self.broken[e]:
                self.report.note(f"run {self.run} encoder {e}: board count = testbench count + "
                                 f"{min(signed32(o) for o in self.offsets[e])}")


def check_lines(report, scenario, record, timeline, model, summary):
    run = model.run
    fires = {f.shot: f for f in model.shots}
    loose = disturbed_windows(scenario, timeline, ("be", "dp", "usb"))
    delivered = defaultdict(list)
    for item in record.packets:
        if item.packet is None or item.packet.TYPE != packets.LINE or timeline.packet_run.get(id(item)) != run:
            continue
        packet = item.packet
        label = f"run {run} beam {packet.beam} shot {packet.shot}"
        expected = model.lines.get((packet.beam, packet.shot))
        if expected is None:
            report.miss("line", label, "not formed by the model")
            continue
        fire = fires.get(packet.shot)
        candidates = settings_candidates(scenario, timeline, fire.edge) if fire else list(expected)
        words = np.asarray(item.words, dtype=np.int64)
        skip = set(ENCODER_WORDS) | {reg.LINE_WORD_DROPPED}
        matched = None
        for k in candidates:
            if k in expected and len(expected[k]) == len(words) and not any(
                    int(expected[k][i]) != int(words[i]) for i in range(len(words)) if i not in skip):
                matched = k
                break
        # A line already on the bus when a reset asserts must still complete with its own words
        if id(item) in timeline.reset_packets:
            domain, when = timeline.reset_packets[id(item)]
            report.note(f"{label}: on the bus when the {domain} reset asserted at {when / US:.3f} us, "
                        + ("every word equals the model" if matched is not None else "compared below"))
        if matched is None:
            k = candidates[-1] if candidates else max(expected)
            compare_words(report, label + f" (settings state {k})", expected[k], words, skip)
        else:
            summary["settings"].add(matched)
        if fire:
            model.encoder_offsets.check(fire, [int(words[7]) << 16 | int(words[8]), int(words[9]) << 16 |
                                               int(words[10])], label)
        delivered[packet.beam].append((packet.shot, int(words[reg.LINE_WORD_DROPPED]), packet, matched, item))
        summary["lines"] += 1

    # Drop counts: every model line not delivered is counted in the next delivered line of its beam
    for beam in range(2):
        expected_shots = sorted(shot for b, shot in model.lines if b == beam)
        got = sorted(delivered[beam], key=lambda d: d[0])
        order = [d[0] for d in delivered[beam]]
        if order != sorted(order):
            report.miss("line order", f"run {run} beam {beam} lines out of shot order {order}")
        # The count runs from the beam's last delivered line, so lines missing at the end of the run before
        # are counted in the first line of this one
        previous = -1
        carried, carried_relaxed = summary["carry"][beam]
        for shot, dropped, packet, _, item in got:
            missing = [s for s in expected_shots if previous < s < shot]
            relaxed = any(inside(loose, fires[s].edge) for s in missing if s in fires) or \
                inside(loose, item.start) or carried_relaxed
            count = len(missing) + carried
            if (dropped != count) if not relaxed else dropped > count:
                report.miss("line", f"run {run} beam {beam} shot {shot}",
                            f"dropped count {dropped}, lines missing before it {count}")
            summary["dropped"][beam] += dropped
            summary["missing"][beam] += len(missing)
            previous = shot
            carried, carried_relaxed = 0, False
        trailing = [s for s in expected_shots if s > previous]
        summary["carry"][beam] = (carried + len(trailing),
                                  carried_relaxed or any(inside(loose, fires[s].edge) for s in trailing if s in fires))
        summary["trailing"][beam] += len(trailing)
        summary["expected"][beam] += len(expected_shots)
        for shot in trailing:
            if shot in fires and inside(loose, fires[shot].edge):
                summary["excused"][beam] += 1

    # A be reset clears only uncommitted lines. A beam's line with a given law is complete a fixed time after
    # its last fire, and no later than the earliest start on the bus seen for such a line, so every line that
    # was complete by then before the reset must arrive.
    complete = {}
    for beam, items in delivered.items():
        for shot, _, packet, _, item in items:
            if shot in fires:
                key = (beam, packet.law_index)
                complete[key] = min(complete.get(key, math.inf), item.start - fires[shot].edge)
    resets = reset_assertions(scenario, record, timeline, "be")
    for (beam, shot), options in sorted(model.lines.items()):
        fire = fires.get(shot)
        if fire is None or any(d[0] == shot for d in delivered[beam]):
            continue
        law_index = int(next(iter(options.values()))[reg.LINE_WORD_LAW])
        done = fire.edge + complete.get((beam, law_index), COMMITTED_AFTER)
        after = [t for t in resets if done + COMMITTED_MARGIN < t <= fire.edge + COMMITTED_WINDOW]
        if after:
            report.miss("line", f"run {run} beam {beam} shot {shot}", f"complete by {done / US:.3f} us, before "
                        f"the be reset at {after[0] / US:.3f} us, but never delivered")
    return delivered


# Line order between the beams

def bridge_period(folder):
    """Shortest bridge clock period the testbench ran, from its USBCLK commands (in fs), or its default."""
    periods = [int(fields[2]) / 1000 for fields in read_lines(Path(folder) / "commands.txt") if fields[0] == "USBCLK"]
    return min(periods, default=USB_PERIOD)


def check_line_turns(report, record, timeline, models, period):
    """When both beams have a line ready, the line of the beam that did not send the last one goes first, and
    beam 0 after a usb reset. The next packet is chosen as the last word of the packet before it enters the
    transmit buffer, so the choice of a packet comes no earlier than the bus time of the word TURN_WORDS
    before its word 0."""
    fires = {m.run: {f.shot: f.edge for f in m.shots} for m in models if m is not None}
    usb_resets = asserted_times(record, "usb")

    # Stream position of each packet
    first_words = []
    total = 0
    for item in record.packets:
        first_words.append(total)
        total += len(item.words)

    # Line packets, cut ones included
    lines = []
    for n, item in enumerate(record.packets):
        words = item.words
        if len(words) <= reg.LINE_WORD_FLAGS or words[0] & 0xFF != packets.LINE or item.kind == "S":
            continue
        if item.kind == "P" and (item.packet is None or item.packet.TYPE != packets.LINE):
            continue
        lines.append((n, item, reg.LINE_FLAGS_BEAM.get(words[reg.LINE_WORD_FLAGS])))

    # A line is complete a fixed time after its last fire for one run, beam, law and chip state, because the
    # lead and so the line's place after the fire follow the chip-present mask. The earliest start on the bus
    # of such a line bounds that time.
    def key_of(item):
        packet = item.packet
        if packet is None or item.kind != "P":
            return None, None
        run = timeline.packet_run.get(id(item))
        edge = fires.get(run, {}).get(packet.shot)
        if edge is None:
            return None, None
        return (run, packet.beam, packet.law_index, packet.present_mask, packet.lost_mask, packet.rejoined_mask,
                packet.chips_changed, packet.chip_lost, packet.late), edge

    keys = [key_of(item) for _, item, _ in lines]
    complete = {}
    for (_, item, _), (key, edge) in zip(lines, keys):
        if key is not None:
            complete[key] = min(complete.get(key, math.inf), item.start - edge)
    done = [math.inf if key is None else edge + complete[key] for key, edge in keys]

    judged = both = skipped = 0
    last = None
    for position, (n, item, beam) in enumerate(lines):
        previous, last = last, (item, beam)
        if item.packet is None:
            continue
        since = previous[0].start if previous else -math.inf

        # A usb reset this close to either start may have met the transmitter before or after it, so the turn
        # is left open
        near = [t for t in usb_resets if abs(t - item.start) <= TURN_MARGIN or abs(t - since) <= TURN_MARGIN]
        if near:
            skipped += 1
            continue
        reset = [t for t in usb_resets if since < t < item.start]
        preferred = 0 if reset or previous is None else 1 - previous[1]

        # The word TURN_WORDS before word 0 has left the 16-word buffer and the bridge interface's few output
        # registers, and the k-th word of a packet is on the bus no earlier than k bridge clock periods after
        # its start
        target = first_words[n] - TURN_WORDS
        if target < 0:
            continue
        holder = bisect.bisect_right(first_words, target) - 1
        choice = record.packets[holder].start + (target - first_words[holder]) * period

        # A usb reset empties the line queues, so no line sent after the next one was waiting at this choice
        following = [t for t in usb_resets if t > item.start]
        until = following[0] if following else math.inf
        ready = [math.inf, math.inf]
        waiting = [None, None]
        for later in range(position + 1, len(lines)):
            _, other, other_beam = lines[later]
            if other.start >= until:
                break
            if done[later] < ready[other_beam]:
                ready[other_beam], waiting[other_beam] = done[later], other
        judged += 1
        if ready[1 - beam] + TURN_MARGIN >= choice:
            continue
        both += 1
        if beam != preferred:
            packet, rival = item.packet, waiting[preferred].packet
            why = (f"the usb reset at {reset[-1] / US:.3f} us" if reset else "power-on" if previous is None else
                   f"a beam {previous[1]} line from {since / US:.3f} us")
            report.miss("line turn", f"run {timeline.packet_run.get(id(item))} beam {beam} shot {packet.shot}",
                        f"sent from {item.start / US:.3f} us after {why}, though beam {preferred} shot {rival.shot} "
                        f"was complete by {ready[preferred] / US:.3f} us and the choice came no earlier than "
                        f"{choice / US:.3f} us")
    report.note(f"line turns judged for {judged} line packets, {both} of them chosen while both beams had a complete "
                f"line waiting, {skipped} left open next to a usb reset")


# Sidelobes of reflector lines

def sidelobe_figures(scenario, run, packet):
    """Sidelobe level of each reflector placed on the line's own axis: the largest point between the midpoints
    to the neighbouring echoes, outside the main lobe, against the peak."""
    positions = scenario.values["reflector_lines"].get(str(scenario.slot_law_index(run, packet.law_index)))
    if not positions or not any(axis for _, axis in positions):
        return []
    probe = Probe(**scenario.values["probe"])
    scale = 1 << packet.compression_log2
    half = max(1, int(math.ceil(check_sidelobes.main_lobe_half_width(probe) / scale)))
    env = np.asarray(packet.points, dtype=np.float64)
    echoes = sorted((p / scale, axis) for p, axis in positions if 0 <= p < NUM_SAMPLES)
    figures = []
    for n, (centre, axis) in enumerate(echoes):
        if not axis:
            continue
        low = 0 if n == 0 else int((echoes[n - 1][0] + centre) / 2)
        high = len(env) if n + 1 == len(echoes) else int((centre + echoes[n + 1][0]) / 2)
        start = max(low, int(centre) - half)
        search = env[start:min(high, int(centre) + half + 1)]
        if search.size == 0 or search.max() <= 0:
            continue
        peak_at = start + int(np.argmax(search))
        window = env[low:high].copy()
        window[max(0, peak_at - half - low):max(0, peak_at + half + 1 - low)] = 0
        side = window.max(initial=0.0)
        level = -math.inf if side <= 0 else 20 * math.log10(side / env[peak_at])
        figures.append((centre * scale, level))
    return figures


def check_sidelobes_of(report, scenario, run, delivered):
    limit = scenario.expect.get("sidelobe_db")
    for beam, items in delivered.items():
        for shot, _, packet, _, _ in items:
            figures = sidelobe_figures(scenario, run, packet)
            if not figures:
                continue
            worst = max(level for _, level in figures)
            text = ", ".join(f"{level:.1f} dB at {centre:.0f}" for centre, level in figures)
            report.note(f"sidelobes beam {beam} shot {shot} law {packet.law_index}: {text}")
            if limit is not None and worst > limit:
                report.miss("sidelobe", f"beam {beam} shot {shot}", f"{worst:.1f} dB above the limit of {limit} dB")


# Alarm reports and pins

def newest_contributing_sample(scenario, model, shot, beam, crossing, present, lost, chip_length):
    """Input sample index and chip of the newest sample with a nonzero coefficient in beam sample crossing."""
    entry = scenario.table[scenario.runs[model.run]["plan"][shot]["entry"]]
    law = scenario.slot_laws(model.run)[entry.laws[beam]]
    delays, _ = law_model.focus_delays(law)
    act = law_model.active(law, present)[:, crossing] & (law.weight > 0)
    lead = int(law.lead[present])
    best = None
    for channel in np.flatnonzero(act):
        whole = int(delays[channel, crossing]) // STEPS_PER_SAMPLE
        phase = int(delays[channel, crossing]) % STEPS_PER_SAMPLE
        t = crossing - whole - 2
        for j in range(4):
            address = t + j
            if INTERP[phase][j] == 0 or not 0 <= address < NUM_SAMPLES:
                continue
            if address > crossing + 1 - lead or address >= lost[channel]:
                continue
            sample = address + 7 * chip_length
            chip = channel // CHANNELS_PER_CHIP
            if best is None or sample > best[0]:
                best = (sample, chip)
    return best


def chip_state_at(model, shot):
    """Present mask at the shot's start and per-channel lost addresses in it, from the run's events."""
    mask = model.start_mask
    for event in model.events:
        if event.shot < shot:
            bit = 1 << event.chip
            mask = mask | bit if event.event == packets.EVENT_REJOINED else mask & ~bit
        elif event.shot == shot and event.event == packets.EVENT_REJOINED:
            mask |= 1 << event.chip
    lost = {}
    for event in model.events:
        if event.shot == shot and event.event == packets.EVENT_LOST:
            lost[event.chip] = event.lost_address
    addresses = np.zeros(NUM_CHANNELS, dtype=np.int64)
    for chip in range(NUM_CHIPS):
        value = lost.get(chip, LOST_NONE) if mask >> chip & 1 else 0
        addresses[chip * CHANNELS_PER_CHIP:(chip + 1) * CHANNELS_PER_CHIP] = value
    return mask, addresses


def check_alarms(report, scenario, record, timeline, model, delivered, summary, used_edges):
    run = model.run
    fires = {f.shot: f for f in model.shots}
    chip_length = scenario.runs[run]["chip_length"]
    loose = disturbed_windows(scenario, timeline, ("be", "dp", "usb"))
    be_resets = reset_assertions(scenario, record, timeline, "be")
    matched_state = {}
    for beam, items in delivered.items():
        for shot, _, _, state, _ in items:
            matched_state[(beam, shot)] = state

    got = defaultdict(list)
    for item in record.packets:
        if item.packet is not None and item.packet.TYPE == packets.ALARM_REPORT and \
                timeline.packet_run.get(id(item)) == run:
            got[(item.packet.beam, item.packet.shot)].append((item.packet, item.start))
            if id(item) in timeline.reset_packets:
                domain, when = timeline.reset_packets[id(item)]
                report.note(f"run {run} beam {item.packet.beam} shot {item.packet.shot} alarm report: on the bus "
                            f"when the {domain} reset asserted at {when / US:.3f} us, compared below")

    edges = defaultdict(list)
    for pin, level, time in record.alarms:
        edges[pin].append((time, level))

    start = timeline.run_marks.get(run, 0)
    run_low = min((m.time for m in record.marks if m.keyword == "RUN_LOW" and m.time > start), default=None)

    keys = set(got) | set(model.alarms)
    for key in sorted(keys):
        beam, shot = key
        fire = fires.get(shot)
        if fire is None and got.get(key):
            check_cancelled_alarms(report, scenario, run, beam, shot, got[key], edges, run_low, used_edges)
            continue
        options = model.alarms.get(key, {})
        state = matched_state.get(key)
        if state is None:
            candidates = settings_candidates(scenario, timeline, fire.edge) if fire else list(options)
        else:
            candidates = [state]
        expected_sets = {k: options.get(k, []) for k in candidates}
        reports = [p for p, _ in got.get(key, [])]
        label = f"run {run} beam {beam} shot {shot}"

        def same(a, b):
            return (a.gate, a.crossing, a.late) == (b.gate, b.crossing, b.late)

        # Reports of one group may come in crossing order; only two crossings on one sample must be gate 0 first
        ordered = sorted(reports, key=lambda a: a.gate)
        for first, second in zip(reports, reports[1:]):
            if first.crossing == second.crossing and first.gate > second.gate:
                report.miss("alarm report", label, f"gate {first.gate} reported before gate {second.gate} for "
                            f"crossings on one sample ({first.crossing})")
        chosen = None
        for k, wanted in expected_sets.items():
            if len(wanted) == len(ordered) and all(same(a, b) for a, b in zip(wanted, ordered)):
                chosen = wanted
                break
        if chosen is None:
            wanted = next(iter(expected_sets.values()), [])
            if len(reports) < len(wanted) and all(any(same(r, w) for w in wanted) for r in reports):
                if not inside(loose, fire.edge if fire else 0):
                    summary["reports_missing"] += len(wanted) - len(reports)
                chosen = wanted
            else:
                report.miss("alarm report", label, f"expected {[(a.gate, a.crossing, a.late) for a in wanted]} "
                            f"got {[(a.gate, a.crossing, a.late) for a in ordered]}")
                chosen = wanted
        for alarm in reports:
            if fire:
                model.encoder_offsets.check(fire, [alarm.encoder0 & 0xFFFFFFFF, alarm.encoder1 & 0xFFFFFFFF],
                                            label + " alarm report")
        summary["reports"] += len(reports)

        # Pin latency from the newest contributing sample at the balls. A group that met a reset of be or dp
        # may lose its alarm along with its report.
        if fire is None:
            continue
        group_start = fires.get(model.groups.get(shot, shot), fire).edge
        disturbed = inside(loose, group_start) or inside(loose, fire.edge)
        pinned = reports if disturbed else chosen
        present, lost = chip_state_at(model, shot)
        for alarm in pinned:
            pin = 2 * beam + alarm.gate
            newest = newest_contributing_sample(scenario, model, shot, beam, alarm.crossing, present, lost,
                                                chip_length)
            # A crossing on a beam sample that no input sample reaches (inside the delay, or under a lead beyond
            # it) still raises its pin, so its edge is taken here without a latency
            if newest is None:
                near = [t for t, level in edges[pin] if level == 1 and (pin, t) not in used_edges
                        and fire.edge - BACKEND_LEAD <= t <= fire.edge + SHOT_SPAN]
                if near:
                    used_edges.add((pin, near[0]))
                    report.note(f"{label} gate {alarm.gate}: no contributing sample, pin rose "
                                f"{(near[0] - fire.edge) / US:.3f} us after the fire, latency not measured")
                else:
                    report.note(f"{label} gate {alarm.gate}: no contributing sample and no rising edge near the fire")
                continue
            sample, chip = newest
            reference = fire.edge + (sample + CHIP_PIPELINE) * SAMPLE_PS + fire.delays[chip]
            rising = [t for t, level in edges[pin] if level == 1 and (pin, t) not in used_edges
                      and reference - ALARM_SEARCH[0] <= t <= reference + ALARM_SEARCH[1]]
            if not rising:
                high_before = [t for t, level in edges[pin] if t <= reference]
                if high_before and edges[pin][[t for t, _ in edges[pin]].index(high_before[-1])][1] == 1:
                    report.note(f"{label} gate {alarm.gate}: pin already high, held")
                    continue
                report.miss("alarm pin", label, f"gate {alarm.gate} crossing {alarm.crossing}: no rising edge")
                continue
            edge = rising[0]
            used_edges.add((pin, edge))
            latency = edge - reference
            summary["latencies"].append((latency, alarm.late, label, alarm.gate))
            if latency < 0:
                report.miss("alarm pin", label, f"gate {alarm.gate} rose {-latency / NS:.0f} ns before its last "
                            "contributing sample reached the balls")
            elif latency > ALARM_LIMIT and not alarm.late:
                report.miss("alarm pin", label, f"gate {alarm.gate} latency {latency / NS:.0f} ns above the "
                            f"specification's {ALARM_LIMIT / NS:.0f} ns")
            check_hold(report, scenario, edges[pin], edge, label, alarm.gate, beam, be_resets)


def check_hold(report, scenario, pin_edges, rise, label, gate, beam, be_resets=()):
    falls = [t for t, level in pin_edges if level == 0 and t > rise]
    if not falls:
        return
    # A be reset takes the alarm pins low at once
    if any(rise <= t <= falls[0] for t in be_resets):
        return
    rises = [t for t, level in pin_edges if level == 1 and rise < t < falls[0]]
    if rises:
        return
    holds = {change["beams"][beam]["alarm_hold_us"] for change in scenario.values["settings_changes"]}
    width = falls[0] - rise
    if not any(max(1, h) * US + HOLD_TOLERANCE[0] <= width <= max(1, h) * US + HOLD_TOLERANCE[1] for h in holds):
        report.miss("alarm pin", label, f"gate {gate} high for {width / NS:.0f} ns, hold settings {sorted(holds)} us")


def check_cancelled_alarms(report, scenario, run, beam, shot, reports, edges, run_low, used_edges):
    """A shot that a stop cancelled gives no alarm after RUN falls. Before its fire a beam reads only zeros, so a
    crossing there needs a gate LEVEL of 0 and lies on the first sample of the window, and its alarm, raised
    before the stop, stays given."""
    label = f"run {run} beam {beam} shot {shot} (cancelled)"
    for alarm, _ in reports:
        gate = alarm.gate
        level_zero = any(change["beams"][beam]["gates"][gate]["threshold"] == 0 and
                         change["beams"][beam]["gates"][gate]["start"] == alarm.crossing
                         for change in scenario.values["settings_changes"])
        pin = 2 * beam + gate
        rises = [time for time, level in edges[pin] if level == 1 and (pin, time) not in used_edges]
        before = [time for time in rises if run_low is not None and time <= run_low]
        if not level_zero:
            report.miss("alarm report", label, f"gate {gate} crossing {alarm.crossing} from a shot that never fired")
        elif not before:
            report.miss("alarm report", label, f"gate {gate} crossing {alarm.crossing} without a pin edge before "
                        "RUN fell")
        else:
            used_edges.add((pin, before[-1]))
            report.note(f"{label} gate {gate}: crossing {alarm.crossing} at LEVEL 0 before the fire, pin {pin} rose "
                        f"{(run_low - before[-1]) / US:.3f} us before RUN fell")


def check_spurious_edges(report, scenario, record, timeline, used_edges):
    loose = disturbed_windows(scenario, timeline, ("be",))
    for pin, level, time in record.alarms:
        if level == 1 and (pin, time) not in used_edges and not inside(loose, time):
            report.miss("alarm pin", f"pin {pin} rose at {time / US:.3f} us with no alarm of the model")


# Stops against a shot command

def check_stops(report, scenario, record, timeline):
    """The stop fires no further shot, so pulser_trig must not rise after the first word of the stop's write
    response is on the bus, whatever the spacing between the shot command and the stop. The testbench's probes
    of the sequencer show when the commanded shot was committed, when each of its beams started and when RUN
    fell, so each spacing is printed against them."""
    commits = [m.time for m in record.marks if m.keyword == "COMMIT"]
    run_lows = [m.time for m in record.marks if m.keyword == "RUN_LOW"]
    starts = [(m.time, int(m.args[0])) for m in record.marks if m.keyword == "BEAM_START" and m.args]
    for item in scenario.values.get("stops", []):
        shot = item.get("shot", 0)
        code = "AB"[scenario.runs[item["run"]]["plan"][shot]["code"]]
        label = f"{item['spacing_ns']} ns after the shot command's response (run {item['run']} shot {shot}, {code})"
        sent = timeline.sent.get(item["command"])
        commanded = timeline.answered.get(item["command"])
        answered = timeline.answered.get(item["stop"])
        if answered is None or commanded is None or sent is None:
            report.miss("stop", label, "a response is missing")
            continue
        rises = sorted(f.trig for f in record.fires if f.run == item["run"] and f.trig > sent)
        late = [t for t in rises if t > answered]
        if late:
            report.miss("stop", label, f"pulser_trig rose {(late[0] - answered) / NS:.0f} ns after the first word "
                        f"of the stop's write response")

        entry = scenario.table[scenario.runs[item["run"]]["plan"][shot]["entry"]]
        laws = scenario.slot_laws(item["run"])
        mask = scenario.values.get("chip_enable", 0xF)
        leads = ", ".join(f"beam {b} {int(laws[entry.laws[b]].lead[mask])}" if entry.laws[b] in laws else
                          f"beam {b} none" for b in range(2))
        committed = [t for t in commits if sent <= t <= answered]
        fell = [t for t in run_lows if sent <= t <= answered]
        if not fell:
            report.miss("stop", label, "the sequencer's RUN did not fall before the stop's response")
            continue
        if not committed:
            if scenario.expect.get("stops_committed"):
                report.miss("stop", label, "no shot was committed before the stop's response, the case needs one")
            else:
                report.note(f"stop {label}: no shot was committed before the stop's response")
            continue
        commit, low = committed[-1], fell[-1]
        begun = []
        for beam in range(2):
            times = [t for t, b in starts if b == beam and commit <= t]
            if times and times[0] <= low:
                begun.append(f"beam {beam} started {(times[0] - commit) / US:.3f} us after it")
            else:
                begun.append(f"beam {beam} not started")
        if rises and not late:
            outcome = f"the shot fired {(answered - rises[-1]) / NS:.0f} ns before the stop's response"
        elif rises:
            outcome = "the shot fired after the stop's response"
        else:
            outcome = "no shot fired"
        report.note(f"stop {label}: leads {leads}; committed {(commit - commanded) / US:+.3f} us from the command's "
                    f"response, RUN fell {(low - commit) / US:.3f} us after the commit, {', '.join(begun)} before RUN "
                    f"fell; {outcome}")


# Raw captures

def check_raw(report, scenario, record, timeline, models, summary):
    items = [p for p in record.packets if p.packet is not None and p.packet.TYPE == packets.RAW]
    previous_slot = None
    previous_time = None
    current = []
    last_time = None
    resets = disturbed_windows(scenario, timeline, ("sd", "usb", "dp"))
    ring_restarts = [timeline.sent[item["seq"]] for item in scenario.values["resets"]
                     if item["domain"] == "sd" and item["seq"] in timeline.sent]
    link_restarts = [timeline.sent[item["seq"]] for item in scenario.values["resets"]
                     if item["domain"] == "usb" and item["seq"] in timeline.sent]
    for item in items:
        raw = item.packet
        run = timeline.run_of(item.start)
        label = f"raw shot {raw.shot} channel {raw.channel} slot {raw.slot}"

        # Raw read-back may trail a later run command, so every earlier run with this raw shot is a candidate
        candidates = []
        for candidate in sorted((r for r in models if r is not None and (run is None or r.run <= run)),
                                key=lambda m: -m.run):
            plan = scenario.runs[candidate.run]["plan"]
            if raw.shot not in {f.shot for f in candidate.shots} or not scenario.table[plan[raw.shot]["entry"]].raw:
                continue
            chip_length = scenario.runs[candidate.run]["chip_length"]
            samples = scenario.shot_samples(candidate.run, raw.shot, chip_length)[raw.channel, :NUM_SAMPLES]
            present, lost = chip_state_at(candidate, raw.shot)
            limit = NUM_SAMPLES
            if not present >> (raw.channel // CHANNELS_PER_CHIP) & 1:
                limit = 0
            elif lost[raw.channel] < LOST_NONE:
                limit = max(0, int(lost[raw.channel]) + 7 * chip_length)
            bad = np.flatnonzero(samples[:limit] != raw.samples[:limit])
            candidates.append((len(bad), candidate.run, bad, samples, limit))
        if not candidates:
            report.miss("raw", label, "not a fired raw shot")
            continue
        _, _, bad, samples, limit = min(candidates, key=lambda c: c[0])
        for k in bad[:WORDS_SHOWN]:
            report.miss("raw", label, f"sample {k} expected {samples[k]} got {raw.samples[k]}")
        if len(bad) > WORDS_SHOWN:
            report.miss("raw", label, f"{len(bad) - WORDS_SHOWN} further samples differ")
        summary["raw_samples"] += limit

        # Packets of one raw shot come as channels 0 to 31 of one slot, and slots follow each other
        if raw.channel == 0:
            # A reset between the last packet of a shot and the next shot's first one may cut a read-out
            cut = bool(current) and any(low <= item.start and last_time <= high for low, high in resets)
            if current and len(current) != NUM_CHANNELS and not cut:
                report.miss("raw", f"raw shot {current[0].shot} has {len(current)} channels")
            # An sd reset empties the ring, and a usb reset sends the slot being read out again
            restarted = previous_time is not None and any(previous_time < t < item.start for t in ring_restarts)
            resent = previous_time is not None and any(previous_time < t < item.start for t in link_restarts)
            if previous_slot is not None and raw.slot != (previous_slot + 1) % reg.RAW_SLOTS and \
                    not (restarted and raw.slot == 0) and not (resent and raw.slot == previous_slot):
                report.miss("raw", label, f"slot after slot {previous_slot}")
            previous_slot = raw.slot
            previous_time = item.start
            current = [raw]
            last_time = item.start
        else:
            if not current or raw.channel != current[-1].channel + 1 or raw.slot != current[-1].slot:
                report.miss("raw", label, "out of channel order")
            current.append(raw)
            last_time = item.start
        if raw.channel == NUM_CHANNELS - 1:
            summary["raw_shots"] += 1


# Counters and totals

def counter_values(scenario, timeline, key="counters"):
    values = {}
    for name, seq in scenario.values.get(key, {}).items():
        packet = timeline.responses.get(seq)
        if packet is not None and packet.TYPE == packets.READ_RESPONSE and packet.status == reg.STATUS_OK:
            values[name] = packet.data
    return values


def ring_held(counters):
    pointers = [counters.get(name) for name in ("SD_RAW_WRITE_POINTER", "SD_RAW_READ_POINTER")]
    return None if None in pointers else (pointers[0] - pointers[1]) % (2 * reg.RAW_SLOTS)


def ring_left_misses(counters, received):
    """A case that ends with the raw ring holding slots reads the counters while read-back goes on, so the last
    shot handed to the link may not have reached the host, and the slot under way may be counted as held."""
    sent, written, held = counters.get("SD_RAW_SENT"), counters.get("SD_RAW_WRITTEN"), ring_held(counters)
    if None in (sent, written, held):
        return ["raw ring counters or pointers not read"]
    misses = []
    if not 0 <= written - sent - held <= 1:
        misses.append(f"raw written {written}, sent {sent} and {held} slots held")
    if not sent - 1 <= received <= sent:
        misses.append(f"SD_RAW_SENT {sent}, whole raw shots received {received}")
    return misses


def check_totals(report, scenario, record, timeline, summary):
    counters = counter_values(scenario, timeline)
    domains = {item["domain"] for item in scenario.values["resets"]}
    if not counters:
        report.miss("counters", "no final counter was read")
        return counters

    for beam in range(2):
        dropped = counters.get(f"BE_LINES_DROPPED_{beam}")
        formed = counters.get(f"BE_LINES_FORMED_{beam}")
        if not domains & {"be", "dp", "usb"}:
            counted = summary["dropped"][beam] + summary["trailing"][beam]
            if dropped is not None and dropped != counted:
                report.miss("counters", f"BE_LINES_DROPPED beam {beam} {dropped}, lines missing {counted}")
            if formed is not None and formed != summary["expected"][beam]:
                report.miss("counters", f"BE_LINES_FORMED beam {beam} {formed}, model lines {summary['expected'][beam]}")
        report.note(f"beam {beam}: {summary['expected'][beam]} model lines, "
                    f"{summary['expected'][beam] - summary['missing'][beam] - summary['trailing'][beam]} delivered, "
                    f"{summary['dropped'][beam]} counted as dropped in headers, {summary['trailing'][beam]} missing "
                    f"at the end, counters formed {formed} dropped {dropped}")

    if not domains & {"be"}:
        dropped = [counters.get(f"BE_REPORTS_DROPPED_{beam}") for beam in range(2)]
        if None not in dropped and summary["reports_missing"] > sum(dropped):
            report.miss("counters", f"{summary['reports_missing']} alarm reports missing, BE_REPORTS_DROPPED "
                        f"{dropped}")
    elif summary["reports_missing"]:
        report.note(f"{summary['reports_missing']} alarm reports missing around a be reset")

    if not domains & {"usb"}:
        bad = sum(1 for r in record.requests if r.kind == "H" and r.value != 0)
        if counters.get("USB_BAD_PACKETS") is not None and counters["USB_BAD_PACKETS"] != bad:
            report.miss("counters", f"USB_BAD_PACKETS {counters['USB_BAD_PACKETS']}, bad packets sent {bad}")
        skipped = sum(r.data for r in record.requests if r.kind == "H" and r.value == 0)
        if counters.get("USB_SKIPPED_WORDS") is not None and counters["USB_SKIPPED_WORDS"] != skipped:
            report.miss("counters", f"USB_SKIPPED_WORDS {counters['USB_SKIPPED_WORDS']}, garbage words sent {skipped}")

    if not domains & {"dp"}:
        for chip in range(NUM_CHIPS):
            losses = counters.get(f"DP_CHIP_LOSSES_{chip}")
            events = summary["losses"][chip]
            if losses is not None and losses != events:
                report.miss("counters", f"DP_CHIP_LOSSES chip {chip} {losses}, lost events {events}")
        requested = counters.get("DP_RAW_REQUESTED")
        captured = counters.get("DP_RAW_CAPTURED")
        refused = counters.get("DP_RAW_REFUSED")
        if None not in (requested, captured, refused) and requested != captured + refused:
            report.miss("counters", f"raw requested {requested} != captured {captured} + refused {refused}")
        if not domains & {"sd"}:
            written = counters.get("SD_RAW_WRITTEN")
            dropped = counters.get("SD_RAW_DROPPED")
            if None not in (captured, written, dropped) and captured != written + dropped:
                report.miss("counters", f"raw captured {captured} != written {written} + dropped {dropped}")
            sent = counters.get("SD_RAW_SENT")
            received = summary["raw_shots"]
            if scenario.values.get("raw_left"):
                for text in ring_left_misses(counters, received):
                    report.miss("counters", text)
                report.note(f"raw ring left with {ring_held(counters)} slots, {sent} shots sent, {received} received whole")
            elif sent is not None and not domains & {"usb"} and sent != received:
                report.miss("counters", f"SD_RAW_SENT {sent}, whole raw shots received {received}")
    return counters


def check_expectations(report, scenario, record, timeline, models, delivered_all, summary, counters):
    expect = scenario.expect
    lines = [item for runs in delivered_all for beam in runs.values() for item in beam]
    for flag in ("late", "clamped", "early"):
        wanted = expect.get(flag)
        if wanted is None:
            continue
        for beam, value in enumerate(wanted):
            if value is None:
                continue
            values = [getattr(item[2], flag) for item in lines if item[2].beam == beam]
            if not values:
                report.miss("expectation", f"no line of beam {beam} to show {flag.upper()}")
            elif any(v != bool(value) for v in values):
                report.miss("expectation", f"{flag.upper()} of beam {beam} lines {values}, the case needs {value}")
    fired = {(item.packet.beam, item.packet.gate) for item in record.packets
             if item.packet is not None and item.packet.TYPE == packets.ALARM_REPORT}
    for beam, gate in expect.get("alarms", []):
        if (beam, gate) not in fired:
            report.miss("expectation", f"beam {beam} gate {gate} never raised an alarm")
    for beam, gate in expect.get("no_alarms", []):
        if (beam, gate) in fired:
            report.miss("expectation", f"beam {beam} gate {gate} raised an alarm, the case sets it not to fire")
    if expect.get("drops") and not any(summary["dropped"]):
        report.miss("expectation", "no line was dropped, the case needs drops")
    if expect.get("raw") and not summary["raw_shots"]:
        report.miss("expectation", "no whole raw shot was received")
    if expect.get("status_packets"):
        count = sum(1 for p in record.packets if p.packet is not None and p.packet.TYPE == packets.STATUS)
        if count < int(expect["status_packets"]):
            report.miss("expectation", f"{count} status packets, the case needs {expect['status_packets']}")


# Whole case

def check(folder, quiet=False):
    folder = Path(folder)
    scenario = Scenario(folder)
    report = Report(scenario.name)
    try:
        record = read_recording(folder)
        period = bridge_period(folder)
    except (OSError, ValueError) as error:
        report.miss("recording", str(error))
        return report

    # Testbench complaints and the end of the run
    for mark in record.marks:
        if mark.keyword == "ERROR":
            report.miss("testbench", f"at {mark.time / US:.3f} us:", " ".join(mark.args))
    if not any(m.keyword == "END" for m in record.marks):
        report.miss("testbench", "the command script did not reach its end")

    # Packets
    for item in record.packets:
        if item.kind == "S":
            report.miss("packet", f"word {item.words[0]:04x} outside any packet at {item.start / US:.3f} us")
            continue
        if item.kind == "C":
            continue
        try:
            item.packet = packets.decode(item.words)
        except packets.PacketError as error:
            report.miss("packet", f"at {item.start / US:.3f} us: {error}")
            continue
        if isinstance(item.packet, packets.UnknownPacket):
            report.miss("packet", f"unknown type {item.packet.type:#04x} at {item.start / US:.3f} us")
            item.packet = None
    timeline = Timeline(record)
    usb_windows = disturbed_windows(scenario, timeline, ("usb",))
    for n, item in enumerate(record.packets):
        trailing_raw = scenario.values.get("raw_left") and n == len(record.packets) - 1 and \
            item.words[0] & 0xFF == packets.RAW
        if item.kind == "C" and not inside(usb_windows, item.start) and not trailing_raw:
            report.miss("packet", f"cut packet at {item.start / US:.3f} us outside a usb reset")

    check_responses(report, scenario, record, timeline)
    check_resets_inside(report, scenario, record, timeline)
    note_reset_spans(report, record)
    events = check_events(report, scenario, record, timeline)

    summary = {"lines": 0, "carry": [(0, False), (0, False)], "dropped": [0, 0], "missing": [0, 0], "trailing": [0, 0], "expected": [0, 0],
               "excused": [0, 0], "settings": set(), "reports": 0, "reports_missing": 0, "latencies": [],
               "raw_samples": 0, "raw_shots": 0, "losses": [0] * NUM_CHIPS}
    for runs in events.values():
        for _, event in runs:
            if event.event == packets.EVENT_LOST:
                summary["losses"][event.chip] += 1

    models, delivered_all = [], []
    used_edges = set()
    mask = scenario.values.get("chip_enable", 0xF)
    all_events = sorted(((t, e) for runs in events.values() for t, e in runs), key=lambda pair: pair[0])
    for run in range(len(scenario.runs)):
        start = timeline.run_marks.get(run)
        if start is None:
            report.miss("run", f"run {run} was never started")
            models.append(None)
            continue
        before = [(t, e) for t, e in all_events if t < start]
        model = model_run(report, scenario, record, timeline, run, events.get(run, []), present_masks(before, mask))
        if model is None and not scenario.runs[run].get("fires_optional"):
            report.miss("run", f"run {run} fired no shot")
        models.append(model)
    assign_runs(record, timeline, models)
    for item in record.packets:
        run = timeline.packet_run.get(id(item))
        if run is not None and run < len(models) and models[run] is None:
            kind = "line" if item.packet.TYPE == packets.LINE else "alarm report"
            report.miss(kind, f"run {run} beam {item.packet.beam} shot {item.packet.shot}", "in a run that fired no shot")
    for model in models:
        if model is None:
            continue
        delivered = check_lines(report, scenario, record, timeline, model, summary)
        delivered_all.append(delivered)
        check_sidelobes_of(report, scenario, model.run, delivered)
        check_alarms(report, scenario, record, timeline, model, delivered, summary, used_edges)
        model.encoder_offsets.note()
    check_spurious_edges(report, scenario, record, timeline, used_edges)
    check_line_turns(report, record, timeline, models, period)
    check_stops(report, scenario, record, timeline)
    check_raw(report, scenario, record, timeline, models, summary)
    counters = check_totals(report, scenario, record, timeline, summary)
    check_expectations(report, scenario, record, timeline, models, delivered_all, summary, counters)

    # Rates over each run, and the counters read at the end
    for model in models:
        if model is None or len(model.shots) < 2:
            continue
        span = (model.shots[-1].edge - model.shots[0].edge) / 1e12
        period = span / (len(model.shots) - 1)
        raws = sum(1 for f in model.shots
                   if scenario.table[scenario.runs[model.run]["plan"][f.shot]["entry"]].raw)
        report.note(f"run {model.run}: {len(model.shots)} shots at {1 / period:.0f} shots/s, {raws} raw-flagged "
                    f"({raws / (span + period):.0f} per s)")
    if counters:
        report.note("counters: " + ", ".join(f"{name} {value}" for name, value in sorted(counters.items())))
    baseline = counter_values(scenario, timeline, "baseline")
    if baseline:
        report.note("counters before the run: " + ", ".join(f"{name} {value}" for name, value in sorted(baseline.items())))

    latencies = summary["latencies"]
    if latencies:
        held = [l for l, late, _, _ in latencies if not late]
        worst = max(held) if held else None
        report.note(f"{len(latencies)} alarm edges measured, latency "
                    + (f"{min(held) / NS:.0f} to {worst / NS:.0f} ns without LATE" if held else "all LATE")
                    + (f", {len(latencies) - len(held)} LATE up to {max(l for l, late, _, _ in latencies if late) / NS:.0f} ns"
                       if len(held) < len(latencies) else ""))
    report.note(f"{summary['lines']} lines compared, {summary['reports']} alarm reports, {summary['raw_shots']} raw "
                f"shots ({summary['raw_samples']} channel-samples), {sum(len(m.shots) for m in models if m)} shots fired")
    first = scenario.patterns[:, :, 0]
    report.note(f"sample 0 nonzero in {np.count_nonzero(first)} of {first.size} channel patterns")
    print(f"{scenario.name}: {report.misses} miss(es)" if report.misses else f"{scenario.name}: pass")
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", type=Path, help="case folders under build/top")
    args = parser.parse_args(argv)
    failed = 0
    for folder in args.folders:
        try:
            failed += check(folder).misses > 0
        except Exception as error:
            print(f"MISS {folder.name} checker stopped: {type(error).__name__}: {error}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
