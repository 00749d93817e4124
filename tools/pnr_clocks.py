#!/usr/bin/env python3
"""Compare the clock constraints of a nextpnr-ecp5 run with the required frequencies of a clock list."""
import argparse
import json
import pathlib
import re
import sys

# nextpnr cuts a period to whole picoseconds where the LPF gives it and again at every PLL or divider that derives
# one from it, so 240 MHz is timed at 240.0384 MHz and the capture clocks made from it at 120.0192 MHz, 160 ppm
# over. We allow 0.05%, which takes in those cuts and the two decimals of the log and stays well below the smallest
# change that a setting can make (a FREQUENCY of 241 MHz for 240 is 0.42%, one step of a 7-bit output divider at
# least 0.78%).
TOLERANCE = 5e-4

CLOCK_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'(?P<clock>[^']+)': [0-9.]+ MHz "
                        r"\((?:PASS|FAIL) at (?P<mhz>[0-9.]+) MHz\)$")


def read_list(path):
    """Required MHz per clock name; ValueError on any line that is not a name and a frequency."""
    required = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            mhz = float(fields[1]) if len(fields) == 2 else None
        except ValueError:
            mhz = None
        if mhz is None or not mhz > 0:
            raise ValueError(f"{path}:{number}: '{line}' is not a clock name and its frequency in MHz")
        if fields[0] in required:
            raise ValueError(f"{path}:{number}: {fields[0]} is listed twice")
        required[fields[0]] = mhz
    if not required:
        raise ValueError(f"{path} names no clock")
    return required


def report_clocks(path):
    """Constraint per clock from the fmax section of a --report file."""
    report = json.loads(pathlib.Path(path).read_text())
    if "fmax" not in report:
        raise ValueError(f"{path} has no fmax section")
    return {name: [float(entry["constraint"])] for name, entry in report["fmax"].items()}


def log_clocks(path):
    """Every constraint that a log prints per clock, from its frequency lines."""
    found = {}
    for line in pathlib.Path(path).read_text(errors="replace").splitlines():
        match = CLOCK_LINE.match(line)
        if match:
            found.setdefault(match.group("clock"), []).append(float(match.group("mhz")))
    return found


def shown(mhz):
    return f"{mhz:.4f}".rstrip("0").rstrip(".")


def off(mhz, required):
    return abs(mhz / required - 1) > TOLERANCE


def compare(timed, required, source):
    """What keeps the clocks that a run timed from being those of the list, as lines naming the source."""
    found = [f"{name} missing from {source}" for name in required if name not in timed]
    found += [f"{name} timed in {source} but not in the clock list" for name in sorted(timed) if name not in required]
    for name, figures in sorted(timed.items()):
        wrong = sorted({mhz for mhz in figures if name in required and off(mhz, required[name])})
        if wrong:
            listing = ", ".join(shown(mhz) for mhz in wrong)
            found.append(f"{name} timed at {listing} MHz in {source}, required {shown(required[name])} MHz")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clocks", required=True, help="clock list: a name and its required MHz per line")
    parser.add_argument("--report", action="append", default=[], help="a --report file of nextpnr-ecp5")
    parser.add_argument("--log", action="append", default=[], help="a --log file of nextpnr-ecp5")
    args = parser.parse_args()
    if not args.report and not args.log:
        sys.exit("pnr_clocks: no --report or --log to compare")

    try:
        required = read_list(args.clocks)
        sources = [(path, report_clocks(path)) for path in args.report]
        sources += [(path, log_clocks(path)) for path in args.log]
    except (OSError, ValueError, KeyError) as error:
        print(f"pnr_clocks: failed, {error}")
        return 1

    names = sorted(set(required) | {name for _, timed in sources for name in timed})
    header = ["Clock", "Required"] + [pathlib.Path(path).name for path, _ in sources]
    rows = [[name, shown(required[name]) if name in required else "not listed"]
            + [" ".join(shown(mhz) for mhz in sorted(set(timed[name]))) if name in timed else "missing"
               for _, timed in sources]
            for name in names]
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())

    problems = [line for path, timed in sources for line in compare(timed, required, path)]
    for line in problems:
        print(f"pnr_clocks: {line}")
    if problems:
        count = f"{len(problems)} difference" + ("s" if len(problems) > 1 else "")
        print(f"pnr_clocks: failed, {count} from {args.clocks}")
        return 1
    print(f"pnr_clocks: passed, {len(required)} clocks within {TOLERANCE:.2%} of {args.clocks}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
