# Floorplan regions for nextpnr-ecp5, applied with --pre-place.
# Left half: receive, analysis, first corner turn, detector, covariance.
# Centre: projection and eigen solver. Right half: second corner turn,
# synthesis and transmit, next to bank 3. The SPI port sits beside its pins
# in bank 0, and the register file in a box around it at the top of the die,
# so its read multiplexer and range checks stay short. Regions overlap on
# purpose so the placer keeps room around the EBR and multiplier columns.

import re

REGIONS = {
    "left": (0, 0, 88, 95),
    "centre": (30, 0, 116, 95),
    "right": (50, 0, 126, 95),
    "spi": (44, 0, 76, 12),
    "control": (40, 0, 80, 28),
}

UNITS = {
    "frontend": "left",
    "analysis_a": "left",
    "analysis_b": "left",
    "turn_in": "left",
    "detector": "left",
    "covariance": "left",
    "projector": "centre",
    "eigen": "centre",
    "solver": "centre",
    "turn_out": "right",
    "synthesis_a": "right",
    "synthesis_b": "right",
    "transmitter": "right",
    "spi": "spi",
    "registers": "control",
}

# Top-level cells that Yosys names after a top-level net (miso_TRELLIS_FF_Q),
# by that net. The MISO register and its enable belong to the SPI port.
NETS = {
    "miso": "spi",
    "miso_oe": "spi",
}
NET_CELL = r"(.+?)_(TRELLIS_FF|LUT4)_[A-Z]+(_\d+)?$"

FIXED = ("TRELLIS_IO", "DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "IDDRX2F", "ODDRX2F")

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

held = set()
for cell_name, cell in ctx.cells:
    if "." in cell_name:
        region = UNITS.get(cell_name.split(".", 1)[0])
    else:
        net = re.match(NET_CELL, cell_name)
        region = NETS.get(net.group(1)) if net else None
        if region:
            held.add(net.group(1))
    if region and cell.type not in FIXED:
        ctx.constrainCellToRegion(cell_name, region)

# a renamed net would silently leave its cells free
if held != set(NETS):
    raise RuntimeError("floorplan: no top-level cell for net " + ", ".join(sorted(set(NETS) - held)))
