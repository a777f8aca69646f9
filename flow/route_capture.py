# =============================================================================
# route_capture.py : fixed fastest routes from DQ pads to capture flops
# =============================================================================

# nextpnr-ecp5 runs this with --pre-route. It does not time a path from a pad
# to a flop, so the router would take any free route and the delay would
# change with congestion from one seed to the next. Each capture net is given
# its lowest-delay route here, before anything else is routed, and the route
# is locked so that the router keeps it.

import heapq
import os

CAPTURE_CLOCK = "$glbnet$sram_capture_clk"
SEARCH_LIMIT  = 1500   # ps, far above the direct route of any pad

# -----------------------------------------------------------------------------
# Find each capture net
# -----------------------------------------------------------------------------
captures = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    nets = {port: cell.ports[port].net for port in ("CLK", "M", "DI")
            if port in cell.ports and cell.ports[port].net is not None}
    if "CLK" not in nets or nets["CLK"].name != CAPTURE_CLOCK:
        continue
    port = "M" if "M" in nets else "DI"
    data = nets.get(port)
    driver = data.driver.cell if data is not None else None
    if driver is None or driver.type != "TRELLIS_IO":
        continue
    captures.append((name, port, data))

if not captures and os.environ.get("FLOW_CAPTURE") != "absent":
    raise RuntimeError(f"no flop on {CAPTURE_CLOCK} is fed by a pad")
if not captures:
    print("route_capture: no SRAM read capture in this design, no route fixed")

# -----------------------------------------------------------------------------
# Lowest-delay path
# -----------------------------------------------------------------------------
def fastest_path(source, sink):
    arrival = {source: 0}
    reached_by = {}
    queue = [(0, 0, source)]
    order = 0
    while queue:
        delay, _, wire = heapq.heappop(queue)
        if wire == sink:
            break
        if delay > arrival[wire]:
            continue
        if delay > SEARCH_LIMIT:
            return None, None
        for pip in ctx.getPipsDownhill(wire):
            if not ctx.checkPipAvail(pip):
                continue
            following = ctx.getPipDstWire(pip)
            if not ctx.checkWireAvail(following):
                continue
            total = delay + ctx.getPipDelay(pip).maxDelay()
            if total < arrival.get(following, total + 1):
                arrival[following] = total
                reached_by[following] = pip
                order += 1
                heapq.heappush(queue, (total, order, following))
    if sink not in reached_by:
        return None, None

    pips = []
    wire = sink
    while wire != source:
        pip = reached_by[wire]
        pips.append(pip)
        wire = ctx.getPipSrcWire(pip)
    return arrival[sink], pips[::-1]

# -----------------------------------------------------------------------------
# Bind and lock each route
# -----------------------------------------------------------------------------
# Routes are laid before any other net is routed, so that a pad gets the same
# route on every seed. Two pads can want the same wire, so the pad whose
# fastest free route is slowest goes first. The router never rips up a wire
# bound above STRENGTH_STRONG.
ends = []
for flop, port, net in captures:
    if len(net.users) != 1:
        raise RuntimeError(f"capture net {net.name} has {len(net.users)} users, one expected")
    source = ctx.getBelPinWire(net.driver.cell.bel, net.driver.port)
    sink = ctx.getBelPinWire(ctx.cells[flop].bel, port)
    alone, _ = fastest_path(source, sink)
    if alone is None:
        raise RuntimeError(f"no route within {SEARCH_LIMIT} ps from {source} to {sink} for {net.name}")
    ends.append((-alone, flop, net, source, sink))

fixed = []
for _, flop, net, source, sink in sorted(ends, key=lambda end: end[:2]):
    delay, pips = fastest_path(source, sink)
    if pips is None:
        raise RuntimeError(f"no free route within {SEARCH_LIMIT} ps from {source} to {sink} for {net.name}")

    ctx.bindWire(source, net, STRENGTH_LOCKED)
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)
    fixed.append(delay)

if fixed:
    print(f"route_capture: {len(fixed)} capture routes locked, "
          f"{min(fixed) / 1000:.3f} to {max(fixed) / 1000:.3f} ns before load adjustment")
