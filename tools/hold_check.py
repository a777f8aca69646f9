#!/usr/bin/env python3
# ============================================================================
# hold_check.py : hold slack from nextpnr's detailed timing report
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

RULES = ("same-clock", "derived")

# ----------------------------------------------------------------------------
# Register inputs by port name
# ----------------------------------------------------------------------------
# Each endpoint port of the packed ECP5 netlist maps to the cell entry of the
# Trellis timing database and the pin name used there. An endpoint port that
# is not listed stops the check, because its hold time would be unknown.
ASYNC_PORTS = {"I", "T", "PAD", "PADDO", "IOLTO"}


def database_pin(port):
    """Return (cell entry, pin) of the timing database for an endpoint port."""
    if port in ("DI", "M", "CE", "LSR"):
        return "SLOGICB", {"DI": "DI0", "M": "M0", "CE": "CE", "LSR": "LSR"}[port]
    if port.startswith(("WAD", "WD", "WRE")):
        return "SDPRAME", "WD0" if port == "WD" else port
    if port.startswith(("DIA", "DIB", "ADA", "ADB", "CEA", "CEB", "WEA", "WEB", "CSA", "CSB",
                        "OCEA", "OCEB", "RSTA", "RSTB")):
        return "DP16KD:REGMODE_A=NOREG,REGMODE_B=NOREG", port
    # The database gives no hold time for the ODDRX1F data inputs, so the
    # figure of the output register in the same cell is used
    if port.startswith(("TXD", "TXDATA")):
        return "IOLOGIC:MODE=OREG", "TXDATA0"
    if port.startswith(("TSD", "TSDATA")):
        return "IOLOGIC:MODE=TSREG", "TSDATA0"
    if port.startswith(("RXD", "DI")):
        return "IOLOGIC:MODE=IDDRX1F", "DI"
    return None, None


def hold_table(cells):
    """Largest hold time in ns of every (cell entry, pin) of the database."""
    table = {}
    for entry, arcs in cells.items():
        for arc in arcs:
            if arc.get("type") != "SetupHold" or not isinstance(arc.get("pin"), str):
                continue
            key = (entry, arc["pin"])
            table[key] = max(table.get(key, 0.0), max(arc["hold"]) / 1000.0)
    return table


def hold_time(table, port):
    entry, pin = database_pin(port)
    if entry is None:
        return None
    if (entry, pin) in table:
        return table[(entry, pin)]
    # Pins of one bus share a figure, so the first of the bus is taken
    stem = pin.rstrip("0123456789")
    for (known_entry, known_pin), value in table.items():
        if known_entry == entry and known_pin.rstrip("0123456789") == stem:
            return value
    return None


# ----------------------------------------------------------------------------
# Clock pin delays
# ----------------------------------------------------------------------------
# Every arrival of nextpnr-ecp5 0.11.1 includes the routed delay to the
# launching flop's clock pin, so the delay to the capturing clock pin must be
# taken off. A cell with two pins on one clock (a block RAM with both ports
# on it) is given the later of the two.
def clock_pins(path):
    with open(path) as handle:
        nets = json.load(handle)
    delays = {}
    for net, pins in nets.items():
        for pin, delay in pins.items():
            cell = pin.rpartition(".")[0]
            delays[(net, cell)] = max(delays.get((net, cell), 0.0), float(delay))
    return delays


def clock_net(event):
    match = re.match(r"^(posedge|negedge) (.+)$", event)
    if not match:
        raise ValueError(f"cannot parse clock event '{event}'")
    return match.group(2)


# ----------------------------------------------------------------------------
# Check of one report
# ----------------------------------------------------------------------------
def check(report_path, clocks_path, table, skew):
    """Return the figures and a list of (rule, message), rule None when the check cannot run."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        delays = clock_pins(clocks_path)
    except (OSError, ValueError, AttributeError) as error:
        return None, [(None, f"cannot read the report or its clock pin delays ({error})")]
    if "detailed_net_timings" not in report or "critical_paths" not in report:
        return None, [(None, f"{report_path}: no detailed_net_timings or critical_paths section "
                             "(run nextpnr with --report and --detailed-timing-report)")]

    findings = []

    # Clocks that nextpnr relates through logic
    derived = set()
    try:
        for path in report["critical_paths"]:
            if any(step["type"] == "clk-to-clk" for step in path["path"]):
                derived.add((path["from"], path["to"]))
    except (KeyError, TypeError) as error:
        return None, [(None, f"{report_path}: cannot parse a critical path ({error!r})")]

    worst = {}
    counted = defaultdict(int)
    crossings = 0
    opposite = 0
    for net in report["detailed_net_timings"]:
        try:
            launch = net.get("event", "<async>")
            for endpoint in net["endpoints"]:
                capture = endpoint["event"]
                port = endpoint["port"]
                cell = endpoint["cell"]
                arrival = float(endpoint["delay"][0])
                if launch == "<async>" or capture == "<async>" or port in ASYNC_PORTS:
                    continue
                if (launch, capture) in derived:
                    findings.append(("derived", f"{capture} is derived from {launch} through logic, "
                                                f"so their skew is not bounded, at {cell}.{port}"))
                    continue
                if clock_net(launch) != clock_net(capture):
                    crossings += 1
                    continue
                if launch != capture:
                    opposite += 1
                    continue
                hold = hold_time(table, port)
                if hold is None:
                    findings.append((None, f"no hold time for port {port} of {cell}"))
                    continue
                if (clock_net(capture), cell) not in delays:
                    findings.append((None, f"no clock pin delay for {cell} on {clock_net(capture)}"))
                    continue
                clock = delays[(clock_net(capture), cell)]
                slack = arrival - clock - hold - skew
                counted[capture] += 1
                if capture not in worst or slack < worst[capture][0]:
                    worst[capture] = (slack, cell, port, arrival, clock, hold)
        except (KeyError, IndexError, TypeError, ValueError) as error:
            return None, [(None, f"{report_path}: cannot parse net entry {net.get('net', '?')} ({error!r})")]

    if not worst and not any(rule == "derived" for rule, _ in findings):
        findings.append((None, "no register input on a clock was found"))
    for capture, (slack, cell, port, arrival, clock, hold) in sorted(worst.items()):
        if slack < 0.0:
            findings.append(("same-clock", f"hold violated on {capture}, slack {slack:.3f} ns at {cell}.{port}"))
    return {"worst": worst, "counted": counted, "crossings": crossings, "opposite": opposite}, findings


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold slack per clock from nextpnr's detailed report")
    parser.add_argument("--cells", required=True, help="Trellis timing database cells.json of the speed grade")
    parser.add_argument("--skew", type=float, required=True, help="assumed clock skew within one clock, ns")
    parser.add_argument("--expect-violation", choices=RULES,
                        help="pass only when this rule, and no other, rejects the report (probe design)")
    parser.add_argument("reports", nargs="+", metavar="LABEL=REPORT,CLOCKS",
                        help="nextpnr JSON report and the clock pin delays of the same run")
    arguments = parser.parse_args()

    try:
        with open(arguments.cells) as handle:
            table = hold_table(json.load(handle))
    except (OSError, ValueError) as error:
        print(f"hold: cannot read {arguments.cells} ({error})")
        return 2

    failed = False
    for item in arguments.reports:
        label, _, paths = item.rpartition("=")
        report_path, _, clocks_path = paths.partition(",")
        label = label or report_path
        if not clocks_path:
            print(f"{label}: not checked, no clock pin delays given (LABEL=REPORT,CLOCKS)")
            failed = True
            continue
        result, findings = check(report_path, clocks_path, table, arguments.skew)
        if result is None:
            print(f"{label}: not checked, {findings[0][1]}")
            failed = True
            continue

        for capture in sorted(result["worst"]):
            slack, cell, port, arrival, clock, hold = result["worst"][capture]
            print(f"{label}: {capture:48s} {result['counted'][capture]:6d} inputs  worst slack {slack:7.3f} ns  "
                  f"(arrival {arrival:.3f}, clock pin {clock:.3f}, hold {hold:.3f}, skew {arguments.skew:.3f}) "
                  f"at {cell}.{port}")
        print(f"{label}: {result['crossings']} inputs on asynchronous crossings left to the crossing check")
        if result["opposite"]:
            print(f"{label}: {result['opposite']} inputs launched on the opposite edge of their own clock, "
                  "half a period of hold margin")
        for rule, message in findings:
            print(f"{label}: {'cannot check' if rule is None else 'rule ' + rule}: {message}")

        rules = {rule for rule, _ in findings}
        if arguments.expect_violation:
            rejected = rules == {arguments.expect_violation}
            found = ", ".join(sorted(rule or "cannot check" for rule in rules)) or "nothing"
            verdict = "rejected by rule" if rejected else "NOT rejected by rule"
            print(f"{label}: probe {verdict} {arguments.expect_violation} alone (found: {found})")
            failed = failed or not rejected
        else:
            verdict = "not checked" if None in rules else "not met" if findings else "met"
            print(f"{label}: hold {verdict}")
            failed = failed or bool(findings)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
