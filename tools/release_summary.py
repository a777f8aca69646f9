#!/usr/bin/env python3
# =============================================================================
# release_summary.py : seed table and bar summary of a release
# =============================================================================

import argparse
import json
import os
import re
import sys

# Bars in the order of the summary, with the file each one is judged from
BARS = (
    ("setup",       "timing met on the committed seed and one of three others"),
    ("hold",        "hold met on committed seed and one other, probes rejected"),
    ("capture",     "every DQ pad to capture flop within the SRAM read budget"),
    ("pins",        "every port has its pin and I/O standard"),
    ("crossings",   "every clock crossing listed, synchronized and bounded"),
    ("crossings-test", "crossing check catches its planted faults"),
    ("coverage",    "testbench covers at least 90% of the RTL lines"),
    ("netlist",     "basic scenario passes on the synthesized netlist"),
    ("traffic",     "same traffic in the normal, coverage and netlist builds"),
    ("four-state",  "no unknown control output after reset (Icarus)"),
    ("four-state-test", "four-state run catches its planted unknown"),
    ("long",        "full-length runs hold line rate on both ports"),
    ("pack",        "bitstream packs"),
    ("budgets",     "every port under an interface timing budget or untimed"),
)


def clock_name(net):
    name = net[len("$glbnet$"):] if net.startswith("$glbnet$") else net
    return name[:-len("$TRELLIS_IO_IN")] if name.endswith("$TRELLIS_IO_IN") else name


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return None


# -----------------------------------------------------------------------------
# Seeds
# -----------------------------------------------------------------------------
def seeds(arguments):
    results = {}
    clocks = {}
    for seed in arguments.seeds:
        folder = os.path.join(arguments.dir, f"seed-{seed}")
        status = read_text(os.path.join(folder, "status"))
        entry = {"status": None, "fmax": {}, "reason": ""}
        if status is None or not status.strip().lstrip("-").isdigit():
            entry["reason"] = "no status, the run did not finish"
        else:
            entry["status"] = int(status.strip())
        try:
            with open(os.path.join(folder, "pnr_report.json")) as handle:
                report = json.load(handle)
            for net, figures in report["fmax"].items():
                name = clock_name(net)
                entry["fmax"][name] = figures["achieved"]
                clocks[name] = figures["constraint"]
        except (OSError, ValueError, KeyError) as error:
            entry["reason"] = entry["reason"] or f"no timing report ({error.__class__.__name__})"
        log = read_text(os.path.join(folder, "pnr.log"))

        # The first error of nextpnr, or of its pre-place script, says most
        output = (read_text(os.path.join(folder, "nextpnr.out")) or "") + (log or "")
        script_errors = [line.strip() for line in output.splitlines() if re.match(r"^\w+Error: ", line)]
        tool_errors = [line.strip() for line in output.splitlines() if line.startswith("ERROR: ")]
        if script_errors or tool_errors:
            entry["reason"] = (script_errors + tool_errors)[0][:110]
        missed = [f"{name} {entry['fmax'][name]:.2f} of {clocks[name]:.2f} MHz"
                  for name in sorted(entry["fmax"]) if entry["fmax"][name] < clocks[name]]
        if missed:
            entry["reason"] = "missed " + ", ".join(missed)
        timing = read_text(os.path.join(folder, "timing.txt"))
        if timing is not None and entry["status"] not in (0, None) and not entry["reason"]:
            failures = [line.strip() for line in timing.splitlines() if line.startswith("FAIL")]
            entry["reason"] = "; ".join(failures)[:100]
        entry["met"] = entry["status"] == 0
        results[seed] = entry

    lines = []
    header = f"{'clock':<20} {'needed':>8} " + " ".join(f"{'seed ' + s:>10}" for s in arguments.seeds)
    lines.append(header)
    for name in sorted(clocks):
        cells = []
        for seed in arguments.seeds:
            value = results[seed]["fmax"].get(name)
            cells.append(f"{value:10.2f}" if value is not None else f"{'-':>10}")
        lines.append(f"{name:<20} {clocks[name]:8.2f} " + " ".join(cells))
    lines.append(f"{'all clocks met':<29} " + " ".join(
        f"{('yes' if results[s]['met'] else 'no'):>10}" for s in arguments.seeds))
    for seed in arguments.seeds:
        if not results[seed]["met"]:
            lines.append(f"seed {seed}: {results[seed]['reason'] or 'failed'}")

    committed = arguments.seeds[0]
    others = [s for s in arguments.seeds[1:] if results[s]["met"]]
    setup_met = results[committed]["met"] and bool(others)
    if setup_met:
        setup = f"met (seed {committed} and seed {', '.join(others)})"
    else:
        setup = f"not met (committed seed {committed} {'met' if results[committed]['met'] else 'failed'}, " \
                f"{len(others)} of {len(arguments.seeds) - 1} others met)"

    if arguments.capture == "absent":
        setup += ", SRAM capture bound not checked (FLOW_CAPTURE=absent)"
    lines.append(f"setup: {setup}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(arguments.dir, "pnr_summary.txt"), "w") as handle:
        handle.write(text)
    return 0 if setup_met else 1


# -----------------------------------------------------------------------------
# Bars
# -----------------------------------------------------------------------------
def bars(arguments):
    verdicts = {}
    pnr = read_text(os.path.join(arguments.dir, "pnr_summary.txt")) or ""
    pnr_status = read_text(os.path.join(arguments.dir, "bars", "pnr.status")) or ""
    for key in ("setup",):
        match = re.search(rf"^{key}: (.*)$", pnr, re.MULTILINE)
        if match and "not checked (FLOW_CAPTURE" in match.group(1) and match.group(1).startswith("met"):
            verdicts[key] = "not checked, " + match.group(1)
        elif match:
            verdicts[key] = match.group(1)
        elif pnr_status.startswith("skipped"):
            verdicts[key] = f"not checked ({pnr_status.strip()[len('skipped: '):]})"
        else:
            verdicts[key] = "not checked (place and route did not report)"
    for key, _ in BARS:
        if key in verdicts:
            continue
        status = read_text(os.path.join(arguments.dir, "bars", f"{key}.status"))
        if status is None:
            verdicts[key] = "not checked (not run)"
        elif status.startswith("skipped"):
            verdicts[key] = f"not checked ({status.strip()[len('skipped: '):]})"
        elif status.strip() == "0":
            verdicts[key] = "met"
        else:
            verdicts[key] = f"not met (exit {status.strip()}, see bars/{key}.log)"

    lines = [f"release of {arguments.commit}" + ("" if arguments.clean else ", NOT A RELEASE (the tree had changes or moved to another commit)")]
    for key, description in BARS:
        lines.append(f"{description:<58} {verdicts[key]}")
    met = all(verdicts[key].startswith("met") for key, _ in BARS)
    lines.append(f"release: {'all bars met' if met and arguments.clean else 'not released'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(os.path.join(arguments.dir, "summary.txt"), "w") as handle:
        handle.write(text)
    return 0 if met and arguments.clean else 1


def main():
    parser = argparse.ArgumentParser(description="Summarize the release runs.")
    commands = parser.add_subparsers(dest="command", required=True)

    seed_parser = commands.add_parser("seeds", help="Fmax table of the place and route seeds")
    seed_parser.add_argument("--dir", required=True)
    seed_parser.add_argument("--capture", choices=("present", "absent"), required=True,
                             help="whether the design has SRAM read capture flops")
    seed_parser.add_argument("seeds", nargs="+", help="committed seed first")

    bar_parser = commands.add_parser("bars", help="one line per release bar")
    bar_parser.add_argument("--dir", required=True)
    bar_parser.add_argument("--commit", required=True)
    bar_parser.add_argument("--clean", type=int, choices=(0, 1), required=True)

    arguments = parser.parse_args()
    return seeds(arguments) if arguments.command == "seeds" else bars(arguments)


if __name__ == "__main__":
    sys.exit(main())
