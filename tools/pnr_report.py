#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 runs (report JSON and log) as a short reStructuredText record."""
import argparse
import json
import pathlib
import re
import sys

from pnr_status import PASS_LINE

UTILIZATION = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
               "TRELLIS_IO", "DCCA", "ECLKSYNCB", "CLKDIVF", "IDDRX2F", "DELAYG"]


def unrouted(folder):
    """Why a seed folder holds no finished route, or None when it does."""
    log_path = folder / "pnr.log"
    if not log_path.exists():
        return "no route log"
    text = log_path.read_text(errors="replace")
    if "Info: Routing complete." in text and (folder / "report.json").exists():
        return None
    passes = [m.groups() for m in map(PASS_LINE.match, text.splitlines()) if m]
    errors = re.findall(r"(?m)^ERROR: .*$", text)
    if passes:
        least = min(passes, key=lambda p: int(p[1]))
        reason = (f"router2 stopped after pass {passes[-1][0]} with {passes[-1][1]} overused wires "
                  f"(fewest {least[1]}, pass {least[0]})")
    else:
        reason = "the route did not start"
    return reason + (f"; {errors[-1]}" if errors else "")


def read_run(folder):
    report_path = folder / "report.json"
    log_path = folder / "pnr.log"
    report = json.loads(report_path.read_text())
    if "fmax" not in report or "utilization" not in report:
        raise SystemExit(f"pnr_report: {report_path} has no fmax or utilization section")
    clocks = {}
    for name, entry in report["fmax"].items():
        clocks[name] = (entry["achieved"], entry["constraint"])
    if not clocks:
        raise SystemExit(f"pnr_report: {report_path} lists no clock")
    text = log_path.read_text(errors="replace")
    hold = re.findall(r"(?m)^.*hold.*violat.*$", text, re.I)
    paths = report.get("critical_paths", [])
    return report["utilization"], clocks, paths, hold


def worst_path_lines(path, count=6):
    steps = path.get("path", [])
    lines = [f"{path.get('from', '?')} -> {path.get('to', '?')}"]
    total = 0.0
    for step in steps:
        total += step.get("delay", 0.0)
    for step in steps[-count:]:
        kind = step.get("type", "")
        net = step.get("net", "")
        frm = step.get("from", {}).get("cell", "")
        to = step.get("to", {}).get("cell", "")
        lines.append(f"  {kind:8s} {step.get('delay', 0.0):6.2f} ns  {frm} -> {to} {net}".rstrip())
    lines.append(f"  total {total:.2f} ns")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", type=pathlib.Path, help="seed folders with report.json and pnr.log")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    failed = {folder.name: unrouted(folder) for folder in args.runs}
    failed = {name: why for name, why in failed.items() if why}
    runs = {folder.name: read_run(folder) for folder in args.runs if folder.name not in failed}
    out = []
    if failed:
        out += ["Seeds without a finished route", ""] + [f"- {name}: {why}" for name, why in failed.items()] + [""]
    if not runs:
        args.out.write_text("\n".join(out + ["No seed routed."]) + "\n")
        print("\n".join(out + ["No seed routed."]))
        return 1
    first = next(iter(runs.values()))
    out += ["Utilization (first routed seed)", "", "=================  =========  =========", "Resource           Used       Available",
           "=================  =========  ========="]
    for name in UTILIZATION:
        if name in first[0]:
            entry = first[0][name]
            out.append(f"{name:17s}  {entry['used']:9d}  {entry['available']:9d}")
    out += ["=================  =========  =========", "", "Clocks per seed (achieved MHz against the constraint)", ""]
    clock_names = sorted({c for run in runs.values() for c in run[1]})
    header = ["Clock"] + list(runs)
    rows = [[c] + [f"{runs[r][1][c][0]:.1f}/{runs[r][1][c][1]:.1f}" if c in runs[r][1] else "missing" for r in runs]
            for c in clock_names]
    widths = [max(len(x) for x in col) for col in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    out += ["  ".join(x.ljust(w) for x, w in zip(row, widths)) for row in rows]
    out += [rule, ""]
    met = {r: all(a >= c for a, c in runs[r][1].values()) for r in runs}
    out += ["Seeds meeting every clock: " + (", ".join(r for r in runs if met[r]) or "none"), ""]
    for name, run in runs.items():
        if run[3]:
            out += [f"Hold reports in {name}:", ""] + ["  " + h for h in run[3][:5]] + [""]
    # the paths of the clocks furthest below their constraints first
    def shortfall(path):
        clock = path.get("to", "").split(" ", 1)[-1]
        achieved, constraint = first[1].get(clock, (float("inf"), 1.0))
        return achieved / constraint
    out += ["Worst paths of the first routed seed, clocks furthest below their constraints first", "", "::", ""]
    within = [p for p in first[2] if p.get("from") == p.get("to")]
    for path in sorted(within, key=shortfall)[:4]:
        out += ["  " + line for line in worst_path_lines(path)]
        out.append("")
    args.out.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
