#!/usr/bin/env python3
# =============================================================================
# lut_depth.py : LUT levels from input ports to flops
# =============================================================================

import argparse
import json
import sys

COMBINATIONAL_INPUTS = {
    "LUT4":    ["A", "B", "C", "D"],
    "PFUMX":   ["ALUT", "BLUT", "C0"],
    "L6MUX21": ["D0", "D1", "SD"],
    "CCU2C":   ["A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"],
}
COMBINATIONAL_OUTPUTS = {
    "LUT4":    ["Z"],
    "PFUMX":   ["Z"],
    "L6MUX21": ["Z"],
    "CCU2C":   ["S0", "S1", "COUT"],
}
FLOP_INPUTS = ["DI", "CE", "LSR"]


def load_top(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"lut_depth: {path} has {len(tops)} top modules")
    return tops[0]


def levels_from(module, sources):
    """LUT levels from the source bits to every driven bit, None where unreached.
    A LUT adds a level, a carry chain adds one where it is entered and none
    along its carry, and the wide multiplexers add none."""
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for port in COMBINATIONAL_OUTPUTS.get(cell["type"], []):
            for bit in cell["connections"].get(port, []):
                driver[bit] = name

    memo = {}

    def bit_level(bit):
        if bit in sources:
            return 0
        name = driver.get(bit)
        if name is None:
            return None
        if name not in memo:
            memo[name] = None
            cell = cells[name]
            best = None
            for port in COMBINATIONAL_INPUTS[cell["type"]]:
                for source in cell["connections"].get(port, []):
                    if isinstance(source, str):
                        continue
                    level = bit_level(source)
                    if level is None:
                        continue
                    if cell["type"] == "LUT4" or (cell["type"] == "CCU2C" and port != "CIN"):
                        level += 1
                    best = level if best is None else max(best, level)
            memo[name] = best
        return memo[name]

    return bit_level


def main():
    parser = argparse.ArgumentParser(description="LUT levels from input ports to flops")
    parser.add_argument("netlist", help="JSON netlist written by synth_ecp5")
    parser.add_argument("--port", action="append", required=True, help="input port, repeatable")
    parser.add_argument("--flop", action="append", default=[],
                        help="register name whose flops are listed alone, repeatable")
    arguments = parser.parse_args()

    sys.setrecursionlimit(100000)
    module = load_top(arguments.netlist)
    for port in arguments.port:
        if port not in module["ports"] or module["ports"][port]["direction"] != "input":
            sys.exit(f"lut_depth: no input port {port}")
        bit_level = levels_from(module, set(module["ports"][port]["bits"]))

        deepest = {}
        for name, cell in module["cells"].items():
            if cell["type"] != "TRELLIS_FF":
                continue
            groups = ["any flop"] + [flop for flop in arguments.flop
                                     if name.startswith(flop + "_TRELLIS_FF")]
            for pin in FLOP_INPUTS:
                for bit in cell["connections"].get(pin, []):
                    level = None if isinstance(bit, str) else bit_level(bit)
                    if level is None:
                        continue
                    for group in groups:
                        if level > deepest.get(group, (-1, ""))[0]:
                            deepest[group] = (level, pin)
        for group in ["any flop"] + arguments.flop:
            level, pin = deepest.get(group, (None, ""))
            shown = "not reached" if level is None else f"{level} ({pin})"
            print(f"{port:12} {group:16} {shown}")


if __name__ == "__main__":
    main()
