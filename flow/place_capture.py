# =============================================================================
# place_capture.py : keeps SRAM read capture flops beside their pads
# =============================================================================

# nextpnr-ecp5 runs this with --pre-place. It does not time a path from a pad
# to a flop, so unless it is bound the placer may put a capture flop anywhere
# and the read budget would move from one run to the next.

import heapq
import os

CAPTURE_CLOCK = "$glbnet$sram_capture_clk"
FIRST_COLUMN  = 2      # logic column beside the left I/O column
LAST_COLUMN   = 124    # logic column beside the right I/O column
SEARCH_LIMIT  = 1000   # ps

# -----------------------------------------------------------------------------
# Find each capture flop and its pad
# -----------------------------------------------------------------------------
captures = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    nets = {port: cell.ports[port].net for port in ("CLK", "M", "DI")
            if port in cell.ports and cell.ports[port].net is not None}
    if "CLK" not in nets or nets["CLK"].name != CAPTURE_CLOCK:
        continue
    data = nets.get("M", nets.get("DI"))
    driver = data.driver.cell if data is not None else None
    if driver is None or driver.type != "TRELLIS_IO":
        continue
    captures.append((name, driver.name, driver.attrs["BEL"]))

# A design that reads no SRAM data has no capture flops. The flow must say
# so with FLOW_CAPTURE=absent, and the capture bound is then not checked.
if not captures and os.environ.get("FLOW_CAPTURE") != "absent":
    raise RuntimeError(f"no flop on {CAPTURE_CLOCK} is fed by a pad")
if captures and os.environ.get("FLOW_CAPTURE") == "absent":
    raise RuntimeError(f"FLOW_CAPTURE=absent, but {len(captures)} capture flops exist")
if not captures:
    print("place_capture: no SRAM read capture in this design, capture bound not checked")

# -----------------------------------------------------------------------------
# One flop beside each pad
# -----------------------------------------------------------------------------
# Bind each flop to the free site that its pad reaches first, because a pad
# reaches a few M inputs far sooner than the rest. The slowest pads choose
# first. Regions are not used, because small regions made the static
# placer's strict legalisation loop without end on some seeds.
def arrivals(source):
    arrival = {source: 0}
    queue = [(0, 0, source)]
    order = 0
    while queue:
        delay, _, wire = heapq.heappop(queue)
        if delay > arrival[wire]:
            continue
        if delay > SEARCH_LIMIT:
            break
        for pip in ctx.getPipsDownhill(wire):
            following = ctx.getPipDstWire(pip)
            total = delay + ctx.getPipDelay(pip).maxDelay()
            if total < arrival.get(following, total + 1):
                arrival[following] = total
                order += 1
                heapq.heappush(queue, (total, order, following))
    return arrival

choices = []
for flop, pad, bel in captures:
    column, row = (int(part[1:]) for part in bel.split("/")[:2])
    if column == 0:
        columns = (FIRST_COLUMN, FIRST_COLUMN + 1)
    elif column == 126:
        columns = (LAST_COLUMN, LAST_COLUMN - 1)
    else:
        raise RuntimeError(f"capture pad {pad} at {bel} is not on a side edge")

    arrival = arrivals(ctx.getBelPinWire(bel, "O"))
    sites = []
    for logic_column in columns:
        for logic_row in range(row - 1, row + 4):
            for letter in "ABCD":
                for half in (0, 1):
                    site = f"X{logic_column}/Y{logic_row}/SLICE{letter}.FF{half}"
                    try:
                        wire = ctx.getBelPinWire(site, "M")
                    except AssertionError:
                        continue
                    if wire in arrival:
                        sites.append((arrival[wire], site))
    if not sites:
        raise RuntimeError(f"no flop within {SEARCH_LIMIT} ps of capture pad {pad} at {bel}")
    choices.append((flop, pad, sorted(sites)))

bound = {}
for flop, pad, sites in sorted(choices, key=lambda choice: (-choice[2][0][0], choice[0])):
    free = [(delay, site) for delay, site in sites if site not in bound and ctx.checkBelAvail(site)]
    if not free:
        raise RuntimeError(f"no free flop site for capture pad {pad}")
    delay, site = free[0]
    bound[site] = delay
    ctx.cells[flop].setAttr("BEL", site)

if bound:
    print(f"place_capture: {len(bound)} capture flops bound beside their pads, "
          f"{min(bound.values()) / 1000:.3f} to {max(bound.values()) / 1000:.3f} ns unloaded")

# -----------------------------------------------------------------------------
# Lane halves
# -----------------------------------------------------------------------------
# With FLOW_FLOORPLAN=lanes each lane stays on the side of its SRAM channel,
# below the PHY banks at the top. The halves overlap in the middle columns,
# where the management block and the shared registers go.
if os.environ.get("FLOW_FLOORPLAN") == "lanes":
    ctx.createRectangularRegion("lane0_half", 1, 1, 68, 94)
    ctx.createRectangularRegion("lane1_half", 58, 1, 125, 94)
    constrained = 0
    held = {flop for flop, _, _ in captures}
    for name, cell in ctx.cells:
        if name in held or cell.type not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
            continue
        for lane in (0, 1):
            if name.startswith(f"core.lanes[{lane}]."):
                ctx.constrainCellToRegion(name, f"lane{lane}_half")
                constrained += 1
    print(f"place_capture: {constrained} lane cells held on their own side")
