#!/usr/bin/env python3
"""Pin and bank plan of bf_top on the LFE5U-85F in CABGA381: writes the LPF, the pin tables and the bad cases."""

import argparse
import json
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"
ROOT = Path(__file__).resolve().parent.parent


@dataclass(frozen=True)
class Port:
    name: str
    direction: str
    width: int
    standard: str
    banks: tuple
    note: str = ""


# Top-level ports of bf_top
PORTS = [
    Port("ref_clk_a", "input", 1, "LVCMOS25", (3,), "40 MHz reference of PLL A"),
    Port("ref_clk_b", "input", 1, "LVCMOS25", (6,), "40 MHz reference of PLL B"),
    Port("fe_bclk_p", "input", 4, "LVDS", (7, 6, 2, 3), "240 MHz bit clock of chip n"),
    Port("fe_data_p", "input", 32, "LVDS", (7, 6, 2, 3), "channel 8n+k of chip n"),
    Port("fe_spi_sclk", "output", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("fe_spi_mosi", "output", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("fe_spi_miso", "input", 1, "LVCMOS25", (2, 3, 6, 7), "shared read-back line"),
    Port("fe_spi_cs_n", "output", 4, "LVCMOS25", (2, 3, 6, 7), "select of chip n, in its own bank"),
    Port("fe_reset_n", "output", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("pulser_trig", "output", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("pulser_code", "output", 1, "LVCMOS25", (2, 3, 6, 7), "0 = code A, 1 = code B"),
    Port("enc0_a", "input", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("enc0_b", "input", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("enc0_z", "input", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("enc1_a", "input", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("enc1_b", "input", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("enc1_z", "input", 1, "LVCMOS25", (2, 3, 6, 7)),
    Port("alarm", "output", 4, "LVCMOS25", (2, 3, 6, 7), "alarm[2b+g] is beam b, gate g"),
    Port("sdram_clk", "output", 1, "LVCMOS33", (0, 1), "phase-shifted PLL B output"),
    Port("sdram_cke", "output", 1, "LVCMOS33", (0, 1)),
    Port("sdram_ras_n", "output", 1, "LVCMOS33", (0, 1)),
    Port("sdram_cas_n", "output", 1, "LVCMOS33", (0, 1)),
    Port("sdram_we_n", "output", 1, "LVCMOS33", (0, 1)),
    Port("sdram_dqm", "output", 1, "LVCMOS33", (0, 1), "drives DQML and DQMH"),
    Port("sdram_ba", "output", 2, "LVCMOS33", (0, 1)),
    Port("sdram_a", "output", 13, "LVCMOS33", (0, 1)),
    Port("sdram_dq", "inout", 16, "LVCMOS33", (0, 1)),
    Port("usb_clk", "input", 1, "LVCMOS33", (0,), "100 MHz bridge clock into PLL C"),
    Port("usb_data", "inout", 16, "LVCMOS33", (0, 1)),
    Port("usb_rxf_n", "input", 1, "LVCMOS33", (0, 1)),
    Port("usb_txe_n", "input", 1, "LVCMOS33", (0, 1)),
    Port("usb_rd_n", "output", 1, "LVCMOS33", (0, 1)),
    Port("usb_wr_n", "output", 1, "LVCMOS33", (0, 1)),
    Port("usb_oe_n", "output", 1, "LVCMOS33", (0, 1)),
    Port("usb_reset_n", "output", 1, "LVCMOS33", (8,), "bridge reset"),
    Port("led", "output", 4, "LVCMOS33", (8,), "status"),
]

# Bank plan: side, VCCIO and bonded user pins in CABGA381
BANKS = {
    0: ("top", 3.3, 27),
    1: ("top", 3.3, 33),
    2: ("right", 2.5, 34),
    3: ("right", 2.5, 33),
    6: ("left", 2.5, 33),
    7: ("left", 2.5, 32),
    8: ("bottom", 3.3, 13),
}
STANDARD_VCCIO = {"LVCMOS25": 2.5, "LVDS": 2.5, "LVCMOS33": 3.3}

CHIP_BANKS = (7, 6, 2, 3)
PCLKT_BALLS = {7: ("F2", "G3"), 6: ("H2", "G2"), 2: ("J20", "J19"), 3: ("L19", "L20")}
# Bit clock of each chip. Chip 3 feeds the URC PLL, which makes its edge and capture clocks, because nextpnr
# cannot give the second chip of the right side its own CLKDIVF; its clock therefore enters on the URC GPLL
# pair in bank 2, next to its data in bank 3.
BIT_CLOCK_BALLS = {0: ("F2", "PCLKT7_0"), 1: ("H2", "PCLKT6_0"), 2: ("J20", "PCLKT2_0"), 3: ("C18", "URC_GPLL0T_IN")}
CLOCK_BALLS = {
    "ref_clk_a": ("U16", "LRC_GPLL0T_IN", 3),
    "ref_clk_b": ("P3", "LLC_GPLL0T_IN", 6),
    "usb_clk": ("A6", "ULC_GPLL1T_IN", 0),
}
GPLL_BALLS = {
    "ULC_GPLL0T_IN": ("A4", 7),
    "ULC_GPLL1T_IN": ("A6", 0),
    "URC_GPLL1T_IN": ("A19", 1),
    "URC_GPLL0T_IN": ("C18", 2),
    "LRC_GPLL0T_IN": ("U16", 3),
    "LLC_GPLL0T_IN": ("P3", 6),
}
FREQUENCIES = {"ref_clk_a": 40, "ref_clk_b": 40, "usb_clk": 100, "fe_bclk_p": 240}

# Bank 8 balls that the master SPI boot from the configuration flash uses, and
# DOUT/CSON, which the device drives while it configures.
CONFIG_BALLS = {"R2": "flash select", "W2": "flash data 0", "V2": "flash data 1",
                "Y2": "flash data 2", "W1": "flash data 3", "R3": "driven while configuring"}

# Side-bank LVCMOS25 groups, per bank
SIDE_GROUPS = {
    7: ["fe_spi_cs_n[0]", "fe_spi_sclk", "fe_spi_mosi", "fe_spi_miso"],
    6: ["fe_spi_cs_n[1]", "fe_reset_n", "pulser_trig", "pulser_code"],
    2: ["fe_spi_cs_n[2]", "enc0_a", "enc0_b", "enc0_z", "enc1_a", "enc1_b", "enc1_z"],
    3: ["fe_spi_cs_n[3]", "alarm[0]", "alarm[1]", "alarm[2]", "alarm[3]"],
}

# Top banks in column order, left to right
BANK0_ORDER = (["usb_clk", None, "usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n"]
               + [f"usb_data[{i}]" for i in range(16)]
               + ["sdram_cke", "sdram_dqm", "sdram_ba[0]", "sdram_ba[1]"])
BANK1_ORDER = ([f"sdram_a[{i}]" for i in range(13)]
               + ["sdram_ras_n", "sdram_cas_n", "sdram_we_n", "sdram_clk"]
               + [f"sdram_dq[{i}]" for i in range(16)])
BANK8_ORDER = {"usb_reset_n": "U2", "led[0]": "R1", "led[1]": "T1", "led[2]": "U1", "led[3]": "V1"}

OUTPUT_SETTINGS = {"LVCMOS33": "DRIVE=8 SLEWRATE=FAST", "LVCMOS25": "SLEWRATE=SLOW"}
SLOW_LVCMOS33 = {"usb_reset_n": "DRIVE=4 SLEWRATE=SLOW", "led": "DRIVE=8 SLEWRATE=SLOW"}
INPUT_SETTINGS = {"fe_spi_miso": "PULLMODE=UP", "usb_rxf_n": "PULLMODE=UP", "usb_txe_n": "PULLMODE=UP",
                  "enc0_a": "PULLMODE=UP", "enc0_b": "PULLMODE=UP", "enc0_z": "PULLMODE=UP",
                  "enc1_a": "PULLMODE=UP", "enc1_b": "PULLMODE=UP", "enc1_z": "PULLMODE=UP"}


@dataclass(frozen=True)
class Ball:
    name: str
    bank: int
    col: int
    row: int
    pio: str
    function: str
    dqs: str


@dataclass
class Pin:
    bit: str
    port: Port
    ball: Ball
    n_ball: Ball = None
    settings: str = ""
    notes: list = field(default_factory=list)


def port_bits(ports=PORTS):
    bits = []
    for port in ports:
        if port.width == 1:
            bits.append((port.name, port))
        else:
            bits.extend((f"{port.name}[{i}]", port) for i in range(port.width))
    return bits


def is_clock_capable(ball):
    return "GPLL" in ball.function or "PCLKT" in ball.function or "PCLKC" in ball.function


class Package:
    def __init__(self, iodb_path):
        with open(iodb_path) as handle:
            iodb = json.load(handle)
        metadata = {(m["col"], m["row"], m["pio"]): m for m in iodb["pio_metadata"]}
        self.balls = {}
        self.sites = {}
        for name, site in iodb["packages"][PACKAGE].items():
            key = (site["col"], site["row"], site["pio"])
            if key not in metadata:
                raise SystemExit(f"pinplan: ball {name} has no PIO metadata in {iodb_path}")
            info = metadata[key]
            ball = Ball(name, info["bank"], key[0], key[1], key[2], info.get("function", ""), info.get("dqs", ""))
            self.balls[name] = ball
            self.sites[key] = ball

    def partner(self, ball):
        other = {"A": "B", "B": "A", "C": "D", "D": "C"}[ball.pio]
        return self.sites.get((ball.col, ball.row, other))

    def true_pair(self, ball):
        return ball.pio in "AC" and self.partner(ball) is not None

    def bank_balls(self, bank):
        return sorted((b for b in self.balls.values() if b.bank == bank), key=lambda b: (b.col, b.row, b.pio))


def verify_database(package):
    faults = []
    for bank, (_, _, bonded) in BANKS.items():
        count = len(package.bank_balls(bank))
        if count != bonded:
            faults.append(f"bank {bank} bonds {count} user pins, the plan expects {bonded}")
    for chip, (name, function) in BIT_CLOCK_BALLS.items():
        ball = package.balls.get(name)
        if ball is None or function not in ball.function or not package.true_pair(ball):
            faults.append(f"bit clock ball {name} of chip {chip} is not the true side of {function}")
    for function, (name, bank) in GPLL_BALLS.items():
        ball = package.balls.get(name)
        if ball is None or ball.bank != bank or function not in ball.function:
            faults.append(f"{function} is not ball {name} in bank {bank}")
    for bank, names in PCLKT_BALLS.items():
        for name in names:
            ball = package.balls.get(name)
            if ball is None or ball.bank != bank or f"PCLKT{bank}_" not in ball.function:
                faults.append(f"ball {name} is not a PCLKT pin of bank {bank}")
            elif not package.true_pair(ball):
                faults.append(f"PCLKT ball {name} has no complement ball")
    for name in CONFIG_BALLS:
        if name not in package.balls or package.balls[name].bank != 8:
            faults.append(f"configuration ball {name} is not in bank 8")
    if faults:
        raise SystemExit("pinplan: the I/O database does not match the plan:\n  " + "\n  ".join(faults))


def settings_for(port):
    if port.standard == "LVDS":
        return "IO_TYPE=LVDS DIFFRESISTOR=100"
    words = [f"IO_TYPE={port.standard}"]
    if port.direction in ("output", "inout"):
        words.append(SLOW_LVCMOS33.get(port.name, OUTPUT_SETTINGS[port.standard]))
    if port.name in INPUT_SETTINGS:
        words.append(INPUT_SETTINGS[port.name])
    return " ".join(words)


def assign(package):
    ports = dict(port_bits())
    used = {}
    pins = {}

    def place(bit, ball, n_ball=None, note=None):
        for item in (ball, n_ball):
            if item is None:
                continue
            if item.name in used:
                raise SystemExit(f"pinplan: ball {item.name} wanted by {bit} and {used[item.name]}")
            used[item.name] = bit
        pin = Pin(bit, ports[bit], ball, n_ball, settings_for(ports[bit]))
        if note:
            pin.notes.append(note)
        pins[bit] = pin

    # Reference and bridge clocks on their GPLL inputs
    for bit, (name, function, _) in CLOCK_BALLS.items():
        place(bit, package.balls[name], note=function)

    # Chip bit clocks and data pairs
    for chip, bank in enumerate(CHIP_BANKS):
        clock = package.balls[BIT_CLOCK_BALLS[chip][0]]
        place(f"fe_bclk_p[{chip}]", clock, package.partner(clock), clock.function)
        anchor = package.balls[PCLKT_BALLS[bank][0]]
        candidates = [b for b in package.bank_balls(bank)
                      if package.true_pair(b) and not is_clock_capable(b)
                      and not is_clock_capable(package.partner(b))
                      and b.name not in used and package.partner(b).name not in used]
        candidates.sort(key=lambda b: (abs(b.row - anchor.row), b.row, b.pio))
        chosen = sorted(candidates[:8], key=lambda b: (b.row, b.pio))
        if len(chosen) < 8:
            raise SystemExit(f"pinplan: bank {bank} has only {len(chosen)} free true pairs for chip {chip}")
        for lane, ball in enumerate(chosen):
            place(f"fe_data_p[{8 * chip + lane}]", ball, package.partner(ball))

    # Side-bank LVCMOS25 groups, far end of each bank from the bit clock
    for bank, bits in SIDE_GROUPS.items():
        clock_row = package.balls[PCLKT_BALLS[bank][0]].row
        clock_tiles = {(package.balls[n].col, package.balls[n].row) for n, _, b in CLOCK_BALLS.values() if b == bank}
        quiet = {b.name for b in package.bank_balls(bank) if (b.col, b.row) in clock_tiles}
        spare = [b for b in package.bank_balls(bank)
                 if b.name not in used and b.name not in quiet and not is_clock_capable(b)]
        spare.sort(key=lambda b: (-abs(b.row - clock_row), b.row, b.pio))
        chosen = sorted(spare[:len(bits)], key=lambda b: (b.row, b.pio))
        if len(chosen) < len(bits):
            raise SystemExit(f"pinplan: bank {bank} has too few spare pins for {bits}")
        for bit, ball in zip(bits, chosen):
            place(bit, ball)

    # SDRAM and bridge across the top banks
    for bank, order in ((0, BANK0_ORDER), (1, BANK1_ORDER)):
        balls = package.bank_balls(bank)
        if len(order) != len(balls):
            raise SystemExit(f"pinplan: bank {bank} order lists {len(order)} balls, the bank bonds {len(balls)}")
        for bit, ball in zip(order, balls):
            if bit in pins and pins[bit].ball != ball:
                raise SystemExit(f"pinplan: {bit} is on {pins[bit].ball.name}, the bank {bank} order puts it on {ball.name}")
            if bit is not None and bit not in pins:
                place(bit, ball)

    # Bridge reset and LEDs on bank 8, clear of the configuration balls
    for bit, name in BANK8_ORDER.items():
        ball = package.balls[name]
        if name in CONFIG_BALLS or ball.bank != 8:
            raise SystemExit(f"pinplan: {bit} placed on configuration ball {name}")
        place(bit, ball, note=ball.function)

    missing = [bit for bit, _ in port_bits() if bit not in pins]
    if missing:
        raise SystemExit("pinplan: ports left without a ball: " + ", ".join(missing))
    return pins


# LPF sections, by clock and interface
SECTIONS = [
    ("PLL A and PLL B references", lambda b: b in ("ref_clk_a", "ref_clk_b")),
    ("Chip 0 capture, cap0 (bank 7)", lambda b: chip_of(b) == 0),
    ("Chip 1 capture, cap1 (bank 6)", lambda b: chip_of(b) == 1),
    ("Chip 2 capture, cap2 (bank 2)", lambda b: chip_of(b) == 2),
    ("Chip 3 capture, cap3 (bank 3)", lambda b: chip_of(b) == 3),
    ("Chip control and SPI, dp", lambda b: b.startswith(("fe_spi", "fe_reset"))),
    ("Pulser and encoders, dp", lambda b: b.startswith(("pulser", "enc"))),
    ("Gate alarms, be", lambda b: b.startswith("alarm")),
    ("Bridge, usb (PLL C)", lambda b: b.startswith("usb_") and b != "usb_reset_n"),
    ("Bridge reset, usb (bank 8)", lambda b: b == "usb_reset_n"),
    ("SDRAM, sd (PLL B)", lambda b: b.startswith("sdram")),
    ("Status LEDs (bank 8)", lambda b: b.startswith("led")),
]


def chip_of(bit):
    match = re.fullmatch(r"fe_(bclk|data)_p\[(\d+)\]", bit)
    if not match:
        return None
    index = int(match.group(2))
    return index if match.group(1) == "bclk" else index // 8


def sort_key(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, -1)


def lpf_text(pins):
    lines = ["# Generated by tools/pinplan.py from the Trellis I/O database. Do not edit; change the generator.", ""]
    done = set()
    for title, belongs in SECTIONS:
        bits = [bit for bit, _ in port_bits() if belongs(bit)]
        bits.sort(key=lambda b: "bclk" not in b)
        lines.append(f"# {title}")
        for bit in bits:
            pin = pins[bit]
            lines.append(f'LOCATE COMP "{bit}" SITE "{pin.ball.name}";')
            lines.append(f'IOBUF PORT "{bit}" {pin.settings};')
            base = sort_key(bit)[0]
            if base in FREQUENCIES:
                lines.append(f'FREQUENCY PORT "{bit}" {FREQUENCIES[base]} MHZ;')
            done.add(bit)
        lines.append("")
    left = [bit for bit, _ in port_bits() if bit not in done]
    if left:
        raise SystemExit("pinplan: ports in no LPF section: " + ", ".join(left))
    return "\n".join(lines).rstrip() + "\n"


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append(rule)
    return out


BANK_CONTENTS = {
    0: "bridge clock (PLL C), bridge data and control, SDRAM CKE, DQM and bank address",
    1: "SDRAM clock, address, command and data",
    2: "chip 2, chip 3 bit clock, encoders, chip 2 select",
    3: "chip 3, PLL A reference, gate alarms, chip 3 select",
    6: "chip 1, PLL B reference, chip reset, pulser, chip 1 select",
    7: "chip 0, SPI clock and data, chip 0 select",
    8: "configuration flash, bridge reset, status LEDs",
}


def bank_table(package, pins):
    used = {}
    for pin in pins.values():
        for ball in (pin.ball, pin.n_ball):
            if ball is not None:
                used[ball.bank] = used.get(ball.bank, 0) + 1
    rows = []
    for bank in sorted(BANKS, key=lambda b: (BANKS[b][0] != "left", BANKS[b][0] != "right", b)):
        side, vccio, bonded = BANKS[bank]
        rows.append((str(bank), side, f"{vccio:.1f} V", BANK_CONTENTS[bank], f"{used.get(bank, 0)} of {bonded}"))
    return rst_table(("Bank", "Side", "VCCIO", "Contents", "Pins used"), rows)


def pin_table(pins):
    rows = []
    for bit, _ in port_bits():
        pin = pins[bit]
        notes = list(pin.notes) or ([pin.ball.function] if pin.ball.function else [])
        if pin.port.note and pin.port.width == 1:
            notes.append(pin.port.note)
        if pin.port.standard == "LVDS":
            notes.append("100 ohm on-chip termination")
        direction = {"input": "in", "output": "out", "inout": "inout"}[pin.port.direction]
        rows.append((f"``{bit}``", pin.ball.name, pin.n_ball.name if pin.n_ball else "", str(pin.ball.bank),
                     pin.port.standard, direction, ", ".join(notes)))
    return rst_table(("Port", "Ball", "N ball", "Bank", "Standard", "Dir", "Notes"), rows)


def spare_table(package, pins):
    used = set()
    for pin in pins.values():
        used.add(pin.ball.name)
        if pin.n_ball:
            used.add(pin.n_ball.name)
    rows = []
    for bank in sorted(BANKS):
        spare = [b for b in package.bank_balls(bank) if b.name not in used]
        free = [b for b in spare if b.name not in CONFIG_BALLS]
        names = []
        for ball in spare:
            detail = [ball.function] if ball.function else []
            if ball.name in CONFIG_BALLS:
                detail.append("reserved, " + CONFIG_BALLS[ball.name])
            names.append(ball.name + (f" ({', '.join(detail)})" if detail else ""))
        rows.append((str(bank), str(len(free)), ", ".join(names)))
    return rst_table(("Bank", "Free", "Unused balls"), rows)


def replace_block(text, tag, lines):
    begin = f".. begin {tag} (generated by tools/pinplan.py)"
    end = f".. end {tag}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if not pattern.search(text):
        raise SystemExit(f"pinplan: marker '{begin}' or '{end}' missing from the pin document")
    body = "\n".join([begin, ""] + lines + ["", end])
    return pattern.sub(lambda _: body, text)


# Bad LPF variants for the pin check: name, expected message, edit
def bad_cases(pins, package):
    spare7 = next(b for b in package.bank_balls(7)
                  if b.name not in {p.ball.name for p in pins.values()}
                  and b.name not in {p.n_ball.name for p in pins.values() if p.n_ball}
                  and not is_clock_capable(b))
    data3 = pins["fe_data_p[3]"]
    return [
        ("ball_twice", "used twice",
         "led[1] moved onto the ball of led[0]",
         {"led[1]": (pins["led[0]"].ball.name, None)}),
        ("lvds_on_n", "is not the true ball of a pair",
         "fe_data_p[3] moved onto the N ball of its own pair",
         {"fe_data_p[3]": (data3.n_ball.name, None)}),
        ("sdram_on_2v5", "has no single VCCIO",
         "sdram_a[5] moved onto a spare ball of the 2.5 V bank 7",
         {"sdram_a[5]": (spare7.name, None)}),
        ("bclk_not_pclk", "is not on a PCLKT ball",
         "fe_bclk_p[1] swapped with the pair of fe_data_p[8]",
         {"fe_bclk_p[1]": (pins["fe_data_p[8]"].ball.name, None),
          "fe_data_p[8]": (pins["fe_bclk_p[1]"].ball.name, None)}),
        ("ref_clk_moved", "ref_clk_a must be on U16",
         "ref_clk_a swapped with alarm[0] in bank 3",
         {"ref_clk_a": (pins["alarm[0]"].ball.name, None), "alarm[0]": (pins["ref_clk_a"].ball.name, None)}),
        ("no_iobuf", "has no IO_TYPE",
         "the IOBUF line of sdram_dq[7] removed",
         {"sdram_dq[7]": (None, "drop-iobuf")}),
        ("no_frequency", "has no FREQUENCY",
         "the FREQUENCY line of fe_bclk_p[2] removed",
         {"fe_bclk_p[2]": (None, "drop-frequency")}),
        ("misspelt", "unparsed LPF command",
         "SITE misspelt in the LOCATE line of led[2]",
         {"led[2]": (None, "misspell-site")}),
    ]


def apply_edit(lpf, edits):
    out = []
    for line in lpf.splitlines():
        match = re.match(r'(LOCATE COMP|IOBUF PORT|FREQUENCY PORT) "([^"]+)"', line)
        if match and match.group(2) in edits:
            ball, action = edits[match.group(2)]
            kind = match.group(1)
            if kind == "LOCATE COMP" and ball:
                line = re.sub(r'SITE "[^"]+"', f'SITE "{ball}"', line)
            if kind == "LOCATE COMP" and action == "misspell-site":
                line = line.replace(" SITE ", " STE ")
            if kind == "IOBUF PORT" and action == "drop-iobuf":
                continue
            if kind == "FREQUENCY PORT" and action == "drop-frequency":
                continue
        out.append(line)
    return "\n".join(out) + "\n"


def stub_text(pins):
    """Pin-fit top: every port, the three PLLs and the four capture clock chains."""
    decl = []
    for port in PORTS:
        width = f" [{port.width - 1}:0]" if port.width > 1 else ""
        decl.append(f"    {port.direction} wire{width} {port.name}")
    return STUB.replace("@PORTS@", ",\n".join(decl))


STUB = r"""// Generated by tools/pinplan.py: pin-fit top for the pin plan, not a design file.
module bf_top (
@PORTS@
);
    wire clk_dp, clk_be, clk_ref40, clk_dp90, lock_a, pll_ref40, pll_dp90;
    (* ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS2"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(11), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(4), .CLKOS3_CPHASE(4), .CLKOS3_FPHASE(0)
    ) pll_a (
        .CLKI(ref_clk_a), .CLKFB(clk_ref40), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_dp), .CLKOS(clk_be), .CLKOS2(pll_ref40), .CLKOS3(pll_dp90), .LOCK(lock_a)
    );

    // few loads, so nextpnr would leave them off the primary network
    DCCA ref40_buffer (.CLKI(pll_ref40), .CE(1'b1), .CLKO(clk_ref40));
    DCCA dp90_buffer (.CLKI(pll_dp90), .CE(1'b1), .CLKO(clk_dp90));

    wire clk_sd, clk_sd_shift, lock_b;
    (* ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
    EHXPLLL #(
        .CLKI_DIV(2), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(8), .CLKOS_FPHASE(6)
    ) pll_b (
        .CLKI(ref_clk_b), .CLKFB(clk_sd), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(clk_sd), .CLKOS(clk_sd_shift), .LOCK(lock_b)
    );

    wire clk_usb, lock_c, pll_usb_feedback, usb_feedback;
    (* ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(10), .CLKOS_FPHASE(5)
    ) pll_c (
        .CLKI(usb_clk), .CLKFB(usb_feedback), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
        .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_usb_feedback), .CLKOS(clk_usb), .LOCK(lock_c)
    );
    DCCA usb_feedback_buffer (.CLKI(pll_usb_feedback), .CE(1'b1), .CLKO(usb_feedback));

    // Capture chains. nextpnr 0.11.1 gives the first edge clock of every bank the index 0 and needs the CLKDIVF
    // index to match, so chip 1 goes through the left edge-clock bridge (index 1) and chip 3 takes its edge and
    // capture clocks from the URC PLL locked to its bit clock, with no CLKDIVF.
    wire [3:0] clk_cap;
    wire bit_watch;
    reg [3:0] cap_word;
    genvar chip, lane;
    generate
        for (chip = 0; chip < 4; chip = chip + 1) begin : capture
            wire edge_clock, sync_in;
            wire [31:0] bits;
            if (chip == 1) begin : bridged
                ECLKBRIDGECS bridge (.CLK0(fe_bclk_p[chip]), .CLK1(fe_bclk_p[chip]), .SEL(1'b0), .ECSOUT(sync_in));
            end else if (chip == 3) begin : locked
                wire pll_fast, lock_d;
                (* ICP_CURRENT="12", LPF_RESISTOR="8", MFG_ENABLE_FILTEROPAMP="1", MFG_GMCREF_SEL="2" *)
                EHXPLLL #(
                    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
                    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
                    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0)
                ) pll_d (
                    .CLKI(fe_bclk_p[chip]), .CLKFB(pll_fast), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
                    .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
                    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
                    .CLKOP(pll_fast), .CLKOS(clk_cap[chip]), .LOCK(lock_d)
                );
                assign sync_in = pll_fast;
            end else begin : direct
                assign sync_in = fe_bclk_p[chip];
            end
            ECLKSYNCB edge_sync (.ECLKI(sync_in), .STOP(1'b0), .ECLKO(edge_clock));
            if (chip != 3) begin : own
                CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(clk_cap[chip]));
            end
            for (lane = 0; lane < 8; lane = lane + 1) begin : pair
                wire delayed;
                DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (.A(fe_data_p[8 * chip + lane]), .Z(delayed));
                IDDRX2F gearing (.D(delayed), .SCLK(clk_cap[chip]), .ECLK(edge_clock), .RST(1'b0), .ALIGNWD(1'b0),
                                 .Q0(bits[4 * lane]), .Q1(bits[4 * lane + 1]), .Q2(bits[4 * lane + 2]), .Q3(bits[4 * lane + 3]));
            end
            always @(posedge clk_cap[chip]) cap_word[chip] <= ^bits;
            if (chip == 3) begin : watched
                // chip 3's bit-clock watch: a divider on the pad itself, because the PLL runs on without its input
                reg [1:0] watch;
                always @(posedge fe_bclk_p[chip]) watch <= {watch[1] ^ watch[0], !watch[0]};
                assign bit_watch = watch[1];
            end
        end
    endgenerate

    // one register per domain towards the pins
    reg [7:0] dp_count;
    reg [1:0] phase_toggle;
    always @(posedge clk_dp) dp_count <= dp_count + {7'd0, enc0_a ^ enc0_b ^ enc0_z ^ enc1_a ^ enc1_b ^ enc1_z ^ fe_spi_miso};
    always @(posedge clk_ref40) phase_toggle[0] <= ~phase_toggle[0];
    always @(negedge clk_dp) phase_toggle[1] <= phase_toggle[0];
    reg [3:0] dp90_sample;
    always @(posedge clk_dp90) dp90_sample <= cap_word ^ {bit_watch, 3'b000};
    reg [3:0] be_alarm;
    always @(posedge clk_be) be_alarm <= be_alarm + 4'd1;

    assign alarm = be_alarm ^ cap_word;
    assign fe_spi_sclk = dp_count[0];
    assign fe_spi_mosi = dp_count[1];
    assign fe_spi_cs_n = dp_count[5:2];
    assign fe_reset_n = lock_a;
    assign pulser_trig = dp_count[6] ^ phase_toggle[1];
    assign pulser_code = dp_count[7] ^ (^dp90_sample);

    reg [15:0] sd_word;
    reg sd_drive;
    always @(posedge clk_sd) begin
        sd_word <= sdram_dq + 16'd1;
        sd_drive <= ~sd_drive;
    end
    assign sdram_dq = sd_drive ? sd_word : 16'bz;
    assign sdram_a = {sd_word[12:0]};
    assign sdram_ba = sd_word[14:13];
    assign {sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} = {lock_b, sd_word[15:12]};
    ODDRX1F sdram_clock (.D0(1'b1), .D1(1'b0), .SCLK(clk_sd_shift), .RST(1'b0), .Q(sdram_clk));

    reg [15:0] usb_word;
    reg usb_drive;
    always @(posedge clk_usb) begin
        usb_word <= usb_data + {14'd0, usb_rxf_n, usb_txe_n};
        usb_drive <= ~usb_drive;
    end
    assign usb_data = usb_drive ? usb_word : 16'bz;
    assign {usb_rd_n, usb_wr_n, usb_oe_n} = usb_word[2:0];
    assign usb_reset_n = lock_c;
    assign led = {lock_a, lock_b, lock_c, ^usb_word};
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--lpf", default=str(ROOT / "constraints/bf_top.lpf"))
    parser.add_argument("--rst-in", default=str(ROOT / "doc/pins.rst"))
    parser.add_argument("--rst", default=None, help="pin document to write (default: update --rst-in)")
    parser.add_argument("--cases", default=str(ROOT / "tests/cases"))
    parser.add_argument("--stub", default=None, help="also write the pin-fit top to this file")
    parser.add_argument("--ports", default=None, help="also write the port list to this file")
    args = parser.parse_args()

    if not Path(args.iodb).is_file():
        raise SystemExit(f"pinplan: I/O database {args.iodb} not found")
    package = Package(args.iodb)
    verify_database(package)
    pins = assign(package)

    lpf = lpf_text(pins)
    Path(args.lpf).parent.mkdir(parents=True, exist_ok=True)
    Path(args.lpf).write_text(lpf)

    text = Path(args.rst_in).read_text()
    text = replace_block(text, "bank table", bank_table(package, pins))
    text = replace_block(text, "pin table", pin_table(pins))
    text = replace_block(text, "spare table", spare_table(package, pins))
    Path(args.rst or args.rst_in).write_text(text)

    Path(args.cases).mkdir(parents=True, exist_ok=True)
    for name, expect, change, edits in bad_cases(pins, package):
        head = (f"# Generated by tools/pinplan.py: bad pin plan for the pin check, {change}.\n"
                f"# expect: {expect}\n")
        body = apply_edit(lpf, edits).split("\n", 1)[1]
        Path(args.cases, f"pins_bad_{name}.lpf").write_text(head + body)

    if args.stub:
        Path(args.stub).write_text(stub_text(pins))
    if args.ports:
        Path(args.ports).write_text("".join(f"{p.direction} {p.width} {p.name}\n" for p in PORTS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
