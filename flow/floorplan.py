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

regions_made = set()
for name, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
    regions_made.add(name)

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

# the SDRAM read capture registers sit within two columns and two rows of
# their pins, because the SDRAM budget assumes at most 2.0 ns from pad to
# register and the placer alone put some of them further away
CAPTURE = re.compile(r"^buffer\.ring\.ctrl\.capture_TRELLIS_FF")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")

captures = 0
for name, cell in ctx.cells:
    if not CAPTURE.search(name):
        continue
    pad = cell.ports["M"].net.driver.cell
    x, y = (int(value) for value in BEL.match(str(pad.attrs["BEL"])).groups())
    region = f"capture_{x}_{y}"
    if region not in regions_made:
        ctx.createRectangularRegion(region, max(x - 2, 1), max(y - 2, 1), min(x + 2, 125), min(y + 2, 94))
        regions_made.add(region)
    ctx.constrainCellToRegion(name, region)
    captures += 1

print(f"floorplan: {captures} SDRAM capture registers beside their pins")
if captures != 32:
    raise RuntimeError(f"floorplan: {captures} SDRAM capture registers found, 32 expected")

