#!/usr/bin/env python3
"""Longest routed nets per clock from a nextpnr report written with --detailed-timing-report."""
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
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clock", action="append", default=[], help="part of a clock name; all clocks if none")
    parser.add_argument("--top", type=int, default=12, help="groups listed per clock")
    parser.add_argument("--above", type=float, default=3.0, help="ns; nets counted in a group above this")
    args = parser.parse_args()

    nets = read_nets(args.report)
    clocks = sorted({n["clock"] for n in nets})
    chosen = [c for c in clocks if not args.clock or any(part in c for part in args.clock)]
    if not chosen:
        sys.exit(f"net_delays: no clock matches {args.clock}; the report has {', '.join(clocks)}")

    for clock in chosen:
        groups = collections.defaultdict(list)
        for net in nets:
            if net["clock"] == clock:
                groups[pattern(net["net"])].append(net)
        ranked = sorted(groups.items(), key=lambda item: -max(n["delay"] for n in item[1]))
        print(f"{clock}: {sum(len(g) for g in groups.values())} nets, longest groups")
        print(f"  {'worst ns':>8}  {'nets':>5}  {'over':>5}  {'fanout':>6}  net group (worst sink)")
        for name, members in ranked[:args.top]:
            worst = max(members, key=lambda n: n["delay"])
            over = sum(1 for n in members if n["delay"] > args.above)
            print(f"  {worst['delay']:8.2f}  {len(members):5d}  {over:5d}  {worst['fanout']:6d}  {name} ({worst['to']})")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
