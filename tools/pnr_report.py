#!/usr/bin/env python3
"""Summarize nextpnr-ecp5 runs (report JSON and log) as a short reStructuredText record."""
import argparse
import json
import pathlib
import re
import sys

from pnr_clocks import compare, log_clocks, read_list
from pnr_status import PASS_LINE, hold_result, related_misses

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
    # report.json carries no hold figures, so hold is read from the log
    lines = log_path.read_text(errors="replace").splitlines()
    try:
        hold = hold_result(lines)
    except ValueError as error:
        hold = str(error)
    paths = report.get("critical_paths", [])
    # The constraints that the placement and the route timed each clock at, for the gate to compare with the list
    timed = [("report.json", {name: [constraint] for name, (_, constraint) in clocks.items()}),
             ("pnr.log", log_clocks(log_path))]
    if (folder / "place.log").exists():
        timed.append(("place.log", log_clocks(folder / "place.log")))
    return report["utilization"], clocks, paths, hold, related_misses(lines), timed


def misses(run, required):
    """What keeps a routed seed from meeting every clock of the list at its required frequency, setup and hold,
    or an empty list."""
    clocks, hold, related, timed = run[1], run[3], run[4], run[5]
    found = [line for source, figures in timed for line in compare(figures, required, source)] if required else []
    targets = {name: max(constraint, required.get(name, 0.0)) for name, (_, constraint) in clocks.items()}
    found += [f"{name} {achieved:.2f} MHz against {targets[name]:.2f}" for name, (achieved, _)
              in sorted(clocks.items()) if not achieved > targets[name]]
    found += related
    if isinstance(hold, str):
        found.append(f"hold not read: {hold}")
    elif hold[0]:
        found.append(f"{hold[0]} hold violations, worst {hold[1]:.2f} ns at {hold[2][0]['pin']}")
    return found


def hold_cell(hold):
    if isinstance(hold, str):
        return "unknown"
    if not hold[0]:
        return "met"
    return f"{hold[0]} at {hold[1]:.2f} ns"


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
    parser.add_argument("--clocks", type=pathlib.Path, help="the clocks that every route must time")
    parser.add_argument("--committed", help="folder name of the committed seed, such as seed1")
    args = parser.parse_args()
    # Without both, the summary reports and passes every routed run, as out-of-context runs need
    gated = args.clocks is not None or args.committed is not None
    if gated and (args.clocks is None or args.committed is None):
        raise SystemExit("pnr_report: the timing gate needs both --clocks and --committed")
    required = {}
    if gated:
        try:
            required = read_list(args.clocks)
        except (OSError, ValueError) as error:
            raise SystemExit(f"pnr_report: {error}")
        if args.committed not in [folder.name for folder in args.runs]:
            raise SystemExit(f"pnr_report: the committed seed {args.committed} is not among the runs")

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
    clock_names = sorted({c for run in runs.values() for c in run[1]} | set(required))
    listed = ["Required"] if gated else []
    header = ["Clock"] + listed + list(runs)
    rows = [[c] + [f"{required[c]:g}" if c in required else "not listed" for _ in listed]
            + [f"{runs[r][1][c][0]:.1f}/{runs[r][1][c][1]:.1f}" if c in runs[r][1] else "missing" for r in runs]
            for c in clock_names]
    missed = {r: misses(runs[r], required) for r in runs}
    rows.append(["hold violations"] + ["" for _ in listed] + [hold_cell(runs[r][3]) for r in runs])
    rows.append(["every clock and hold"] + ["" for _ in listed] + ["met" if not missed[r] else "missed" for r in runs])
    widths = [max(len(x) for x in col) for col in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    out += [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    out += ["  ".join(x.ljust(w) for x, w in zip(row, widths)) for row in rows]
    out += [rule, ""]
    met = [r for r in runs if not missed[r]]
    out += ["Seeds meeting every clock, setup and hold: " + (", ".join(met) or "none"), ""]
    for name in runs:
        if missed[name]:
            out += [f"{name} misses:", ""] + [f"- {item}" for item in missed[name]] + [""]
        hold = runs[name][3]
        if not isinstance(hold, str) and hold[0]:
            out += [f"Hold violations of {name} (nextpnr lists the worst 10 of {hold[0]}):", ""]
            out += [f"- {path['slack']:.2f} ns at {path['pin']} ({path['clocks']})" for path in hold[2]] + [""]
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
    # The gate: the committed seed and at least one other seed meet every clock, setup and hold
    gate = []
    if not gated:
        out += ["Report only: no timing gate (no --clocks and --committed)", ""]
        args.out.write_text("\n".join(out) + "\n")
        print("\n".join(out))
        return 1 if failed else 0
    if args.committed not in met:
        gate.append(f"the committed seed {args.committed} does not meet every clock, setup and hold")
    if not [r for r in met if r != args.committed]:
        gate.append("no seed besides the committed one meets every clock, setup and hold")
    unread = [r for r in runs if isinstance(runs[r][3], str)]
    if unread:
        gate.append("hold could not be read for " + ", ".join(unread))
    if failed:
        gate.append("not every seed routed")
    out += ["Timing gate: " + ("passed" if not gate else "failed, " + "; ".join(gate)), ""]
    args.out.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 1 if gate else 0


if __name__ == "__main__":
    sys.exit(main())
