#!/usr/bin/env python3
# =============================================================================
# plant_report.py : planted faults in a nextpnr timing report
# =============================================================================

import argparse
import copy
import json
import sys

from capture_check import CheckError, read_pads

ACTIONS = ("add-delay", "set-delay", "drop-input", "corrupt", "drop-section")


def plant(report, pads, action, target, value):
    variant = dict(report)
    if action == "drop-section":
        del variant[target]
        return variant, target

    nets = list(report["detailed_net_timings"])
    if target == "longest":
        delays = {net.get("driver"): max(float(endpoint["delay"][1]) for endpoint in net["endpoints"])
                  for net in nets if net.get("port") == "O" and net.get("endpoints")}
        target = max((name for name in pads if pads[name][0] in delays), key=lambda name: delays[pads[name][0]])
    pad = pads[target][0]
    found = [index for index, net in enumerate(nets) if net.get("driver") == pad and net.get("port") == "O"]
    if len(found) != 1:
        raise CheckError(f"{len(found)} report entries are driven by pad {pad} of {target}")
    index = found[0]
    if action == "drop-input":
        del nets[index]
    else:
        net = copy.deepcopy(nets[index])
        for endpoint in net["endpoints"]:
            if action == "add-delay":
                endpoint["delay"] = [delay + value for delay in endpoint["delay"]]
            elif action == "set-delay":
                endpoint["delay"] = [value, value]
            else:
                endpoint["delay"] = ["unparsed", endpoint["delay"][1]]
        nets[index] = net
    variant["detailed_net_timings"] = nets
    return variant, target


def main():
    parser = argparse.ArgumentParser(description="Write copies of a report, each with one planted fault.")
    parser.add_argument("--report", required=True, help="detailed JSON report of nextpnr")
    parser.add_argument("--routed", required=True, help="routed JSON netlist of the same run")
    parser.add_argument("--port", action="append", required=True, metavar="NAME:WIDTH")
    parser.add_argument("plants", nargs="+", metavar="OUTPUT=ACTION:TARGET[:VALUE]",
                        help=f"ACTION is one of {', '.join(ACTIONS)}, TARGET a DQ input, longest or a section")
    arguments = parser.parse_args()

    try:
        ports = [(name, int(width)) for name, _, width in (item.partition(":") for item in arguments.port)]
        pads, _ = read_pads(arguments.routed, ports)
        with open(arguments.report) as handle:
            report = json.load(handle)
        for item in arguments.plants:
            output, _, fault = item.partition("=")
            action, _, rest = fault.partition(":")
            target, _, value = rest.partition(":")
            if action not in ACTIONS or not target or (action.endswith("-delay") != bool(value)):
                raise CheckError(f"cannot parse '{item}'")
            variant, target = plant(report, pads, action, target, float(value) if value else None)
            with open(output, "w") as handle:
                json.dump(variant, handle)
            print(f"plant: {output} with {action} on {target}{' by ' + value if value else ''}")
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"plant: cannot write the planted reports: {error!r}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
