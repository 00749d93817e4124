#!/usr/bin/env python3
"""The checker must pass a faultless board's recording of a case and fail every planted corruption of it."""

import argparse
import io
import shutil
import subprocess
import sys
from contextlib import redirect_stdout
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "top"))

import check  # noqa: E402
import emulate  # noqa: E402

LINE_TYPE = 0x90
RAW_TYPE = 0x91
EVENT_TYPE = 0x94
READ_RESPONSE = 0x82
WRITE_RESPONSE = 0x81


def edit_packet(folder, kind, edit, which=0):
    """Change the words of the which-th packet of a type in packets.txt."""
    path = folder / "packets.txt"
    lines = path.read_text().splitlines()
    seen = 0
    for n, line in enumerate(lines):
        fields = line.split()
        words = [int(w, 16) for w in fields[4:]]
        if fields[0] == "P" and words[0] & 0xFF == kind:
            if seen == which:
                words = edit(words)
                fields = fields[:3] + [str(len(words))] + [f"{w:04x}" for w in words]
                lines[n] = " ".join(fields)
                path.write_text("\n".join(lines) + "\n")
                return
            seen += 1
    raise LookupError(f"no packet of type {kind:#04x} number {which}")


def drop_line(folder, beam, shot):
    """Remove the line packet of one beam and shot of the first run."""
    path = folder / "packets.txt"
    lines = path.read_text().splitlines()
    for n, line in enumerate(lines):
        words = [int(w, 16) for w in line.split()[4:]]
        if line.startswith("P ") and words[0] & 0xFF == LINE_TYPE and words[2] & 1 == beam and \
                (words[4] << 16 | words[5]) == shot:
            del lines[n]
            path.write_text("\n".join(lines) + "\n")
            return
    raise LookupError(f"no line of beam {beam} shot {shot}")


def delay_line(folder, beam, shot):
    """Move the first line packet of one beam and shot to just after the next line of the other beam."""
    path = folder / "packets.txt"
    lines = path.read_text().splitlines()

    def line_of(text):
        fields = text.split()
        words = [int(w, 16) for w in fields[4:]]
        if fields[0] != "P" or words[0] & 0xFF != LINE_TYPE:
            return None
        return words[2] & 1, words[4] << 16 | words[5], int(fields[2])

    moved = next(n for n, text in enumerate(lines) if line_of(text) and line_of(text)[:2] == (beam, shot))
    passed = next(n for n in range(moved + 1, len(lines)) if line_of(lines[n]) and line_of(lines[n])[0] != beam)
    fields = lines[moved].split()
    start = line_of(lines[passed])[2] + emulate.WORD
    fields[1], fields[2] = str(start), str(start + (int(fields[3]) - 1) * emulate.WORD)
    lines.insert(passed + 1, " ".join(fields))
    del lines[moved]
    path.write_text("\n".join(lines) + "\n")


def set_word(index, value=None, xor=None):
    def edit(words):
        words = list(words)
        words[index] = value if value is not None else words[index] ^ xor
        return words
    return edit


def shift_alarms(folder, delay_ps):
    path = folder / "alarms.txt"
    lines = []
    for line in path.read_text().splitlines():
        pin, level, time = line.split()
        lines.append(f"{pin} {level} {int(time) + delay_ps}")
    path.write_text("\n".join(lines) + "\n")


def add_alarm(folder):
    path = folder / "alarms.txt"
    path.write_text(path.read_text() + "3 1 1000000\n3 0 2000000\n")


def truncate(folder):
    path = folder / "packets.txt"
    text = path.read_text()
    path.write_text(text[:len(text) // 2])


CORRUPTIONS = [
    ("line point", "line", lambda f: edit_packet(f, LINE_TYPE, set_word(40, xor=0x0001))),
    ("line LATE flag", "line", lambda f: edit_packet(f, LINE_TYPE, set_word(2, xor=0x0010), 1)),
    ("line gate crossing", "line", lambda f: edit_packet(f, LINE_TYPE, set_word(13, xor=0x0004), 2)),
    ("line drop count", "line", lambda f: edit_packet(f, LINE_TYPE, set_word(12, value=1), 3)),
    ("line encoder count", "encoder", lambda f: edit_packet(f, LINE_TYPE, set_word(8, xor=0x0100), 4)),
    ("line missing", "line", lambda f: drop_line(f, 0, 9), "top_wedge_reflectors"),
    ("beam 1 line after the next beam 0 line", "line turn", lambda f: delay_line(f, 1, 2)),
    ("response status", "response", lambda f: edit_packet(f, WRITE_RESPONSE, set_word(3, value=1), 5)),
    ("read data", "response", lambda f: edit_packet(f, READ_RESPONSE, set_word(5, xor=0x0002))),
    ("chip event lost address", "chip event", lambda f: edit_packet(f, EVENT_TYPE, set_word(6, xor=0x0010))),
    ("raw sample", "raw", lambda f: edit_packet(f, RAW_TYPE, set_word(500, xor=0x0001), 7)),
    ("alarm pins 1 us late", "alarm pin", lambda f: shift_alarms(f, 1_000_000)),
    ("spurious alarm edge", "alarm pin", add_alarm),
    ("truncated packet file", "", truncate),
]


def run_check(folder):
    output = io.StringIO()
    with redirect_stdout(output):
        try:
            misses = check.check(folder).misses
        except Exception as error:
            print(f"MISS checker stopped: {type(error).__name__}: {error}")
            misses = 1
    return misses, output.getvalue()


def recording(case, build):
    """A faultless board's recording of a case, written once per selftest run."""
    scenario = build / case / "scenario"
    good = build / case / "good"
    subprocess.run([sys.executable, str(ROOT / "tests" / "top" / "scenario.py"), case, "--out", str(scenario)],
                   check=True)
    subprocess.run([sys.executable, str(ROOT / "tests" / "top" / "emulate.py"), str(scenario), "--out", str(good)],
                   check=True)
    return good


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="top_ci_short")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "top" / "selftest")
    args = parser.parse_args(argv)

    failures = 0
    cases = [args.case] + sorted({c[3] for c in CORRUPTIONS if len(c) > 3} - {args.case})
    recordings = {}
    for case in cases:
        recordings[case] = recording(case, args.build)
        misses, output = run_check(recordings[case])
        if misses:
            print(output)
            print(f"selftest: the checker failed the faultless recording of {case} with {misses} miss(es)")
            failures += 1
        else:
            print(f"selftest: the checker passes the faultless recording of {case}")

    for name, category, corrupt, *case in CORRUPTIONS:
        good = recordings[case[0] if case else args.case]
        folder = args.build / "planted" / name.replace(" ", "_")
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(good, folder)
        corrupt(folder)
        misses, output = run_check(folder)
        found = [line for line in output.splitlines() if line.startswith("MISS") and category in line]
        if misses and found:
            print(f"selftest: {name}: {misses} miss(es), first: {found[0]}")
        else:
            print(f"selftest: {name}: the checker did not report it ({misses} miss(es))")
            print(output)
            failures += 1
    print(f"selftest: {failures} failure(s)" if failures else "selftest: every planted corruption was reported")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
