# =============================================================================
# clock_delays.py : routed network delay at every clock pin
# =============================================================================

# nextpnr-ecp5 runs this with --post-route and CLOCK_DELAYS naming the output.
# Each arrival in its detailed timing report already holds the network delay
# of the launching clock pin, so the hold check must also know the delay to
# the capturing clock pin.

import json
import os

CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK", "SCLK")

delays = {}
for net_name, net in ctx.nets:
    for user in net.users:
        if user.port in CLOCK_PORTS:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            delays.setdefault(net_name, {})[f"{user.cell.name}.{user.port}"] = round(delay, 4)

with open(os.environ["CLOCK_DELAYS"], "w") as handle:
    json.dump(delays, handle, indent=1, sort_keys=True)

print(f"clock_delays: {sum(len(pins) for pins in delays.values())} clock pins on {len(delays)} nets")
