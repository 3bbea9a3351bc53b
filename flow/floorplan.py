# floorplan of dpp_top, run by nextpnr before placement (--pre-place)
#
# tile columns run from 0 at the bank 6 side to 126 at the bank 3 side, and
# rows from 0 at the SDRAM side (banks 0 and 1) to 95 at the flash side
import re

REGIONS = {
    "channels_left": (1, 20, 62, 94),
    "channels_right": (64, 20, 125, 94),
    "buffer": (30, 1, 125, 30),
    "ethernet": (60, 1, 125, 50),
}

UNITS = [
    (re.compile(r"^channels\[([0-7])\]\."), "channels_left"),
    (re.compile(r"^channels\[([89]|1[0-5])\]\."), "channels_right"),
    (re.compile(r"^buffer\."), "buffer"),
    (re.compile(r"^ethernet\."), "ethernet"),
]

# only the block RAMs and multipliers are placed by region, and the logic
# follows them. With the logic cells in regions as well, the static placer
# never finished its strict legalisation and HeAP found no legal place for
# some cells (runs/top/README.md).
PLACED_TYPES = {"DP16KD", "MULT18X18D"}

for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)

constrained = {name: 0 for name in REGIONS}
for name, cell in ctx.cells:
    if cell.type not in PLACED_TYPES:
        continue
    for pattern, region in UNITS:
        if pattern.search(name):
            ctx.constrainCellToRegion(name, region)
            constrained[region] += 1
            break

for region, count in constrained.items():
    print(f"floorplan: {region} {REGIONS[region]} {count} cells")

# Each SDRAM read capture register is locked to the free flip-flop of the
# first logic row nearest to its pin, because the SDRAM budget assumes at most
# 2.0 ns from pad to register and the placer alone put some further away.
# Regions would not do, since strict legalisation does not finish with logic
# cells in small regions.
CAPTURE = re.compile(r"^buffer\.ring\.ctrl\.capture_TRELLIS_FF")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
CAPTURE_ROW = 2

row_bels = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        location = ctx.getBelLocation(bel)
        if location.y == CAPTURE_ROW:
            row_bels.append((location.x, location.z, str(bel)))

pads = []
for name, cell in ctx.cells:
    if CAPTURE.search(name):
        pad = cell.ports["M"].net.driver.cell
        x, y = (int(value) for value in BEL.match(str(pad.attrs["BEL"])).groups())
        pads.append((x, name))

taken = set()
for x, name in sorted(pads):
    free = [(abs(bel_x - x), bel_x, z, bel) for bel_x, z, bel in row_bels if bel not in taken]
    _, bel_x, _, bel = min(free)
    taken.add(bel)
    ctx.cells[name].setAttr("BEL", bel)

print(f"floorplan: {len(pads)} SDRAM capture registers beside their pins in row {CAPTURE_ROW}")
if len(pads) != 32:
    raise RuntimeError(f"floorplan: {len(pads)} SDRAM capture registers found, 32 expected")
