# Floorplan regions for nextpnr-ecp5, applied with --pre-place, and the
# constant feed-ins of carry chains (end of file).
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

# A carry chain whose carry-in is the constant 0 starts with a feed-in cell
# that nextpnr's packer adds ($nextpnr_CCU2C_*), whose first half passes its
# A input, tied to the device-wide constant-zero net, into the carry. In the
# CCU2C the carry-out of a half is CIN where its LUT4 is 1 and its LUT2 (the
# low four INIT bits) where it is 0; with every INIT bit 0 both are 0 for
# any input, so the carry-out is 0 as before and A needs no route. This takes
# several hundred sinks off the constant-zero net, which spans the whole die.
# A carry-in of 1 keeps its route: which level an unrouted LUT input reads
# is not modelled, and no INIT gives a carry of 1 for both levels.
ZERO_INIT = "0" * 16
fed = 0
for cell_name, cell in ctx.cells:
    if (cell.type == "TRELLIS_COMB" and cell_name.startswith("$nextpnr_CCU2C")
            and cell_name.endswith("$CCU2_COMB0")):
        a = cell.ports["A"].net
        if a is not None and a.name == "$PACKER_GND_NET":
            if any(cell.ports[p].net is not None for p in ("B", "C", "D", "FCI")):
                raise RuntimeError("floorplan: carry feed-in " + cell_name + " has more inputs than A")
            ctx.disconnectPort(cell_name, "A")
            cell.setParam("INITVAL", ZERO_INIT)
            fed += 1
print("floorplan: %d carry feed-ins of constant 0 set to INIT 0, input A freed" % fed)
# the packer names these cells itself; none found means its naming changed
if fed == 0:
    raise RuntimeError("floorplan: no carry feed-in on the constant-zero net found")
