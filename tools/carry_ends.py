#!/usr/bin/env python3
"""Leave open the carry ports that nextpnr-ecp5 would give a cell of their own, in a Yosys JSON netlist."""
import argparse
import collections
import json
import sys

# nextpnr-ecp5 ends every carry chain whose last COUT is tied to a net with a feed-out CCU2C, even
# when the net has no load, and starts every chain whose CIN is tied, to a constant too, with a
# feed-in CCU2C. Yosys leaves the top carry of each adder on such a net, which cost the image one
# CCU2C (two logic cells) per chain, so a COUT with no reader is left open. A chain that starts
# with a carry generator (flow/ccu2c_const_carry.v) does not depend on its CIN, which Yosys ties to
# a constant all the same, so that CIN is left open as well.


def readers(module):
    count = collections.Counter()
    for cell in module.get("cells", {}).values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                count.update(bit for bit in bits if isinstance(bit, int))
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            count.update(bit for bit in port["bits"] if isinstance(bit, int))
    return count


def is_high(cell, port):
    bits = cell["connections"].get(port)
    return bits is None or bits == ["1"]


def carry_independent(cell):
    """Whether the first half's LUT4 is 0 with C0 and D0 high, so that CIN reaches only S0."""
    init = cell.get("parameters", {}).get("INIT0")
    if init is None:
        return False
    return is_high(cell, "C0") and is_high(cell, "D0") and (int(init, 2) >> 12) & 0xF == 0


def open_carry_starts(module, count):
    opened = 0
    for cell in module.get("cells", {}).values():
        if cell["type"] != "CCU2C":
            continue
        cin = cell["connections"].get("CIN")
        s0 = cell["connections"].get("S0")
        if cin in (["0"], ["1"], ["x"]) and carry_independent(cell):
            if s0 is not None and isinstance(s0[0], int) and count[s0[0]] > 0:
                continue
            cell["connections"]["CIN"] = ["x"]
            opened += 1
    return opened


def open_carry_ends(module, count):
    opened = 0
    cells = 0
    for cell in module.get("cells", {}).values():
        if cell["type"] != "CCU2C":
            continue
        cells += 1
        cout = cell["connections"].get("COUT")
        if cout is None or len(cout) != 1:
            raise SystemExit("carry_ends: a CCU2C without a one-bit COUT connection")
        if isinstance(cout[0], int) and count[cout[0]] == 0:
            cell["connections"]["COUT"] = ["x"]
            opened += 1
    return cells, opened


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
    parser.add_argument("output", help="netlist with the unread carry outputs open")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = design.get("modules", {}).get(args.top)
    if module is None or "cells" not in module:
        raise SystemExit(f"carry_ends: {args.netlist} has no module {args.top} with cells")
    # Opening a COUT takes away a driver, never a reader, so one count serves both passes
    count = readers(module)
    cells, opened = open_carry_ends(module, count)
    started = open_carry_starts(module, count)
    with open(args.output, "w") as handle:
        json.dump(design, handle)
    print(f"carry_ends: {opened} of {cells} CCU2C carry outputs had no reader and were left open")
    print(f"carry_ends: {started} carry inputs of chains that start with a carry generator were left open")


if __name__ == "__main__":
    sys.exit(main())
