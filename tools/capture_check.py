#!/usr/bin/env python3
# =============================================================================
# capture_check.py : routed DQ pad to capture flop delays
# =============================================================================

import argparse
import json
import re
import sys

ROW = "Pad to capture flop, routed"


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_budget(path):
    """Earliest and latest pad-to-flop figures of the read window row."""
    with open(path) as handle:
        rows = [line for line in handle if line.startswith(ROW)]
    if len(rows) != 1:
        raise CheckError(f"{path}: {len(rows)} rows start with '{ROW}', one expected")
    match = re.match(rf"^{re.escape(ROW)}.*?\s([0-9]+\.[0-9]+) ns\s+([0-9]+\.[0-9]+) ns\s+R\s*$", rows[0])
    if not match:
        raise CheckError(f"{path}: cannot parse the row '{rows[0].rstrip()}'")
    earliest, latest = float(match.group(1)), float(match.group(2))
    if earliest > latest:
        raise CheckError(f"{path}: earliest figure {earliest} ns is above the latest {latest} ns")
    return earliest, latest


def read_pads(path, ports):
    """Pad cell, its site and the port bit name of every DQ input, by port."""
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        raise CheckError(f"{path}: {len(modules)} modules, one expected")
    module = next(iter(modules.values()))
    for section in ("ports", "cells"):
        if section not in module:
            raise CheckError(f"{path}: no {section} section")

    pad_of_bit = {}
    for name, cell in module["cells"].items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        for bit in cell.get("connections", {}).get("B", []):
            pad_of_bit[bit] = (name, cell.get("attributes", {}).get("NEXTPNR_BEL", "unplaced"))

    pads = {}
    for port, width in ports:
        if port not in module["ports"]:
            raise CheckError(f"{path}: no port {port}")
        bits = module["ports"][port].get("bits", [])
        if len(bits) != width:
            raise CheckError(f"{path}: port {port} has {len(bits)} bits, {width} expected")
        for index, bit in enumerate(bits):
            if bit not in pad_of_bit:
                raise CheckError(f"{path}: {port}[{index}] has no pad cell")
            pads[f"{port}[{index}]"] = pad_of_bit[bit]
    placed = {name: cell.get("attributes", {}).get("NEXTPNR_BEL", "unplaced")
              for name, cell in module["cells"].items()}
    return pads, placed


def clock_of(event):
    match = re.match(r"^(posedge|negedge) (?:\$glbnet\$)?(.+)$", event)
    if not match:
        raise CheckError(f"cannot parse clock event '{event}'")
    return match.group(1), match.group(2)


# -----------------------------------------------------------------------------
# Check of one seed
# -----------------------------------------------------------------------------
def check(label, routed, report_path, ports, unread, clock, earliest, latest, table):
    pads, placed = read_pads(routed, ports)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError(f"{report_path}: {error}")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{report_path}: no detailed_net_timings section "
                         "(run nextpnr with --report and --detailed-timing-report)")

    # Capture flop endpoints of every net driven by a pad output
    by_pad = {}
    for net in report["detailed_net_timings"]:
        try:
            if net.get("port") != "O":
                continue
            for endpoint in net["endpoints"]:
                edge, name = clock_of(endpoint["event"]) if endpoint["event"] != "<async>" else (None, None)
                if name != clock:
                    continue
                if edge != "posedge":
                    raise CheckError(f"net {net['net']}: capture on {endpoint['event']}")
                delay = [float(value) for value in endpoint["delay"]]
                if len(delay) != 2:
                    raise CheckError(f"net {net['net']}: delay {endpoint['delay']} is not a minimum and maximum")
                by_pad.setdefault(net["driver"], []).append((endpoint["cell"], endpoint["port"], delay[0], delay[1]))
        except (KeyError, IndexError, TypeError, ValueError) as error:
            raise CheckError(f"{report_path}: cannot parse net entry {net.get('net', '?')} ({error!r})")

    errors = [f"{name}: listed as unread, but no such DQ input" for name in unread if name not in pads]
    figures = {}
    for name, (pad, site) in pads.items():
        captures = by_pad.get(pad, [])
        if name in unread:
            if captures:
                errors.append(f"{name}: listed as unread, but captured by {captures[0][0]}")
            continue
        if not captures:
            errors.append(f"{name}: no capture flop on {clock} found behind pad {pad}")
            continue
        for cell, port, shortest, longest in captures:
            table.append(f"{label:<8} {name:<14} {site:<16} {cell + '.' + port:<36} "
                         f"{placed.get(cell, 'not in routed netlist'):<22} {shortest:6.3f} {longest:6.3f}")
            if longest > latest:
                errors.append(f"{name}: {longest:.3f} ns to {cell}.{port}, above the budget's {latest:.2f} ns")
            if shortest < earliest:
                errors.append(f"{name}: {shortest:.3f} ns to {cell}.{port}, below the budget's {earliest:.2f} ns")
        figures[name] = (min(c[2] for c in captures), max(c[3] for c in captures))

    for port, _ in ports:
        found = {name: value for name, value in figures.items() if name.startswith(port + "[")}
        if found:
            shortest = min(found, key=lambda name: found[name][0])
            longest = max(found, key=lambda name: found[name][1])
            print(f"{label}: {port:<10} {len(found):3d} inputs  shortest {found[shortest][0]:.3f} ns "
                  f"({shortest}), longest {found[longest][1]:.3f} ns ({longest})")
    if unread:
        print(f"{label}: not checked, not read by the design: {' '.join(unread)}")
    return errors


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the routed pad-to-capture-flop delay of every DQ input.")
    parser.add_argument("--budgets", required=True, help="interface timing budgets with the read window row")
    parser.add_argument("--port", action="append", required=True, metavar="NAME:WIDTH",
                        help="DQ port of one channel and its width")
    parser.add_argument("--unread", action="append", default=[], metavar="NAME[BIT]",
                        help="DQ input that the design does not read, which must have no capture flop")
    parser.add_argument("--clock", required=True, help="capture clock net")
    parser.add_argument("--table", help="file to receive the figure of every DQ input")
    parser.add_argument("runs", nargs="+", metavar="LABEL=ROUTED,REPORT",
                        help="routed JSON netlist and detailed JSON report of one seed")
    arguments = parser.parse_args()

    try:
        earliest, latest = read_budget(arguments.budgets)
        ports = []
        for item in arguments.port:
            name, _, width = item.partition(":")
            ports.append((name, int(width)))
    except (OSError, ValueError, CheckError) as error:
        print(f"capture: cannot run: {error}")
        return 1

    table = []
    failed = 0
    for item in arguments.runs:
        label, _, paths = item.rpartition("=")
        routed, _, report = paths.partition(",")
        label = label or routed
        try:
            if not report:
                raise CheckError(f"{item} is not LABEL=ROUTED,REPORT")
            errors = check(label, routed, report, ports, arguments.unread, arguments.clock, earliest, latest, table)
        except (OSError, ValueError, CheckError) as error:
            errors = [f"cannot run: {error}"]
        for error in errors[:20]:
            print(f"{label}: {error}")
        if len(errors) > 20:
            print(f"{label}: and {len(errors) - 20} more")
        print(f"{'FAIL' if errors else 'ok  '} {label}: every read DQ input within {earliest:.2f} to {latest:.2f} ns")
        failed += bool(errors)

    if arguments.table:
        with open(arguments.table, "w") as handle:
            handle.write(f"{'run':<8} {'input':<14} {'pad':<16} {'capture flop':<36} {'flop site':<22} "
                         f"{'min':>6} {'max':>6}\n")
            handle.write("\n".join(table) + "\n")
    print(f"capture: {len(arguments.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
