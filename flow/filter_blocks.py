# Run by nextpnr-ecp5 --pre-place. The 48 filter blocks go to the centre of the two upper EBR rows,
# positions 0 and 1 in row 22 and positions 2 and 3 in row 46, twelve adjacent blocks a position.
# Without this the static placer spreads them over all four EBR rows, and port A's address and the
# read bits run the height of the device.

# EBR sites of the centre of a row, left to right
CENTRE = [(x0 + 2 * i, f"EBR{i}") for x0 in (40, 49, 58, 69, 78, 87) for i in range(4)]
ROWS = {0: (22, 0), 1: (22, 12), 2: (46, 0), 3: (46, 12)}

placed = 0
for name, cell in ctx.cells:
    if cell.type != "DP16KD" or not name.startswith("chip.engine.filter.g_position["):
        continue
    position = int(name.split("g_position[")[1].split("]")[0])
    bit = int(name.split("g_bit[")[1].split("]")[0])
    row, first = ROWS[position]
    x, site = CENTRE[first + bit]
    cell.setAttr("BEL", f"X{x}/Y{row}/{site}")
    placed += 1

if placed != 48:
    raise RuntimeError(f"filter_blocks: {placed} filter blocks found, 48 expected")
print(f"filter_blocks: 48 filter blocks fixed in rows 22 and 46")
