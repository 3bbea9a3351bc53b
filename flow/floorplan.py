# channels 0 to 7 take ADC A's samples on the left edge, 8 to 15 ADC B's on the right
left = "channels_left"
right = "channels_right"
ctx.createRectangularRegion(left, 2, 2, 60, 92)
ctx.createRectangularRegion(right, 66, 2, 124, 92)

for name, cell in ctx.cells:
    if not name.startswith("channels["):
        continue
    channel = int(name[len("channels["):name.index("]")])
    ctx.constrainCellToRegion(name, left if channel < 8 else right)
