# =============================================================================
# place_capture.py : keeps SRAM read capture flops beside their pads
# =============================================================================

# nextpnr-ecp5 runs this with --pre-place. It does not time a path from a pad
# to a flop, so unless it is bound the placer may put a capture flop anywhere
# and the read budget would move from one run to the next.

import os

CAPTURE_CLOCK = "$glbnet$sram_capture_clk"
FIRST_COLUMN  = 2      # logic column beside the left I/O column
LAST_COLUMN   = 124    # logic column beside the right I/O column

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
# Each flop is bound to the first logic column of its pad row, in the slice
# that matches the pad's letter. Small regions made the static placer's
# strict legalisation loop without end on some seeds, and a bound flop is
# not legalised at all.
bound = set()
for flop, pad, bel in captures:
    column, row = (int(part[1:]) for part in bel.split("/")[:2])
    letter = bel.split("/")[2][-1]
    if column == 0:
        logic_column = FIRST_COLUMN
    elif column == 126:
        logic_column = LAST_COLUMN
    else:
        raise RuntimeError(f"capture pad {pad} at {bel} is not on a side edge")
    target = f"X{logic_column}/Y{row}/SLICE{letter}.FF0"
    if target in bound:
        raise RuntimeError(f"capture flops {flop} and another share {target}")
    bound.add(target)
    ctx.cells[flop].setAttr("BEL", target)

print(f"place_capture: {len(captures)} capture flops bound beside their pads")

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
