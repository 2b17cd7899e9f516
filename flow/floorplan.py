# ============================================================================
# floorplan.py  Regions for the multipliers and block RAMs
# ============================================================================
# Run by nextpnr-ecp5 with --pre-place. Left free, every tap tree spread its
# block RAMs and multipliers across the die, and the trees met in the
# multiplier row at Y58, which was full (52 of 52) and held most of the
# router's overuse. Each tap tree now takes its block RAMs and multipliers
# from one quarter of the lower die (multiplier rows Y34 and Y58, block RAM
# rows Y46, Y70 and Y82), and the coefficient domain from the upper band
# (Y10 and Y22). Only these blocks are constrained, because the static
# placer's strict legalisation did not finish when the logic cells carried
# regions too. The logic follows its blocks.

import re

COEFFICIENT_BAND = (1, 1, 125, 29)
TREE_QUARTERS = [(1, 30, 31, 94), (32, 30, 63, 94), (64, 30, 95, 94), (96, 30, 125, 94)]
BLOCKS = ("MULT18X18D", "DP16KD")


def region_of(name):
    """Region of one block, or None to leave it free."""
    tree = re.match(r"core\.port\[(\d)\]\.", name)
    if tree:
        return f"tree{tree.group(1)}"
    if name.startswith("coefficients."):
        return "coefficients"
    return None


rectangles = {"coefficients": COEFFICIENT_BAND}
for index, quarter in enumerate(TREE_QUARTERS):
    rectangles[f"tree{index}"] = quarter

for region, (x0, y0, x1, y1) in rectangles.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: 0 for region in rectangles}
for name, cell in ctx.cells:
    region = region_of(name) if cell.type in BLOCKS else None
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1

for region, count in counts.items():
    print(f"floorplan: {count} blocks in region {region} {rectangles[region]}")
