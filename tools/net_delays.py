#!/usr/bin/env python3
"""Latest arrivals per clock, grouped by the net that feeds each endpoint, from a nextpnr report written with
--detailed-timing-report."""
import argparse
import collections
import json
import re
import sys

INDEX = re.compile(r"\[\d+\]")


def pattern(name):
    return INDEX.sub("[*]", name)


def read_nets(path):
    with open(path) as f:
        report = json.load(f)
    if "detailed_net_timings" not in report:
        sys.exit(f"net_delays: {path} has no detailed_net_timings section (route with --detailed-timing-report)")
    # nextpnr lists each timing endpoint under the net that feeds it, with its arrival time from the launching
    # clock edge, so a net's worst figure is the latest path through it to a register, not its own delay.
    # The capturing clock's delay is not taken off and endpoints of other clocks are listed too, so a late
    # count against the period is a guide to where the paths are, not the slack.
    periods = {name: 1000.0 / entry["constraint"] for name, entry in report.get("fmax", {}).items()}
    nets = []
    for net in report["detailed_net_timings"]:
        endpoints = net.get("endpoints", [])
        if not endpoints:
            continue
        worst = max(endpoints, key=lambda e: e["delay"][-1])
        nets.append({"net": net["net"], "clock": net.get("event", "").split(" ", 1)[-1],
                     "delay": worst["delay"][-1], "fanout": len(endpoints), "to": worst["cell"]})
    if not nets:
        sys.exit(f"net_delays: {path} lists no routed net")
    return nets, periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clock", action="append", default=[], help="part of a clock name; all clocks if none")
    parser.add_argument("--top", type=int, default=12, help="groups listed per clock")
    parser.add_argument("--above", type=float, help="ns; endpoints counted above this, default the clock's period")
    args = parser.parse_args()

    nets, periods = read_nets(args.report)
    clocks = sorted({n["clock"] for n in nets})
    chosen = [c for c in clocks if not args.clock or any(part in c for part in args.clock)]
    if not chosen:
        sys.exit(f"net_delays: no clock matches {args.clock}; the report has {', '.join(clocks)}")

    for clock in chosen:
        groups = collections.defaultdict(list)
        for net in nets:
            if net["clock"] == clock:
                groups[pattern(net["net"])].append(net)
        limit = args.above if args.above is not None else periods.get(clock)
        ranked = sorted(groups.items(), key=lambda item: -max(n["delay"] for n in item[1]))
        count = sum(len(g) for g in groups.values())
        if limit is None:
            # a clock that the report does not time (a derived clock without paths of its own, or the
            # unclocked I/O paths) gets its list without a late count
            print(f"{clock}: {count} nets feed endpoints, no constraint in the report")
        else:
            late = sum(1 for members in groups.values() for n in members if n["delay"] > limit)
            late_groups = sum(1 for members in groups.values() if any(n["delay"] > limit for n in members))
            print(f"{clock}: {count} nets feed endpoints, {late} of them later than {limit:.2f} ns in "
                  f"{late_groups} groups")
        print(f"  {'worst ns':>8}  {'nets':>5}  {'late':>5}  {'fanout':>6}  net group (latest endpoint)")
        for name, members in ranked[:args.top]:
            worst = max(members, key=lambda n: n["delay"])
            over = "-" if limit is None else str(sum(1 for n in members if n["delay"] > limit))
            print(f"  {worst['delay']:8.2f}  {len(members):5d}  {over:>5}  {worst['fanout']:6d}  {name} ({worst['to']})")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
