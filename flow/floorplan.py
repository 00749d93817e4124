# Floorplan for nextpnr-ecp5 (--pre-place): every channel slice is anchored on its own DSP block, and the
# channel's record memory and raw bank on the block RAMs of the same columns.
#
# The LFE5U-85F has DSP blocks in rows 10, 34 and 58, each of four MULT18X18D at columns c, c+1, c+4 and c+5
# of the block's first column c. Seven blocks per row lie left of the centre column and six right of it.
# Chips 0 and 2 enter in the upper half of their sides, chips 1 and 3 in the lower half, so a chip's slices
# take the row nearest its bank first and the middle row for the rest. The middle row keeps its remaining
# blocks for the back-ends.
#
# Block RAM rows 22, 46 and 70 hold four DP16KD per DSP block, at columns c, c+2, c+4 and c+6. Left to the
# placer, a slice's two record halves landed up to 60 columns from its multipliers and from each other, and
# the nets to them took a large share of the wire. Each channel now takes the four RAMs of the row below its
# DSP block: the record halves at c and c+2, the raw bank halves at c+4 and c+6.
import re

LEFT_COLUMNS = [58, 49, 40, 31, 22, 13, 4]
RIGHT_COLUMNS = [69, 78, 87, 96, 105, 114]
SITES = ["MULT18_0", "MULT18_1", "MULT18_4", "MULT18_5"]
OFFSETS = [0, 1, 4, 5]


def blocks_for_chip(chip):
    columns = LEFT_COLUMNS if chip < 2 else RIGHT_COLUMNS
    near_row = 10 if chip % 2 == 0 else 58
    blocks = [(column, near_row) for column in columns]
    # The middle row is shared by the two chips of a side, one from each end of the row
    middle = columns if chip % 2 == 0 else list(reversed(columns))
    blocks += [(column, 34) for column in middle]
    return blocks[:8]


RAM_ROW = {10: 22, 34: 46, 58: 70}
RAM_SLOT = {"record": 0, "raw": 2}

multiplier = re.compile(r"^g_slice\[(\d+)\]\.slice\.g_mult\[(\d)\]\.")
memory = re.compile(r"^g_(?:slice|channel)\[(\d+)\]\.(?:slice\.)?(record|raw)\.g_half\[(\d)\]\.memory$")
anchored = {"MULT18X18D": 0, "DP16KD": 0}
for name, cell in ctx.cells:
    if cell.type == "MULT18X18D":
        match = multiplier.match(name)
        if not match:
            continue
        channel = int(match.group(1))
        tap = int(match.group(2))
        column, row = blocks_for_chip(channel // 8)[channel % 8]
        cell.setAttr("BEL", "X%d/Y%d/%s" % (column + OFFSETS[tap], row, SITES[tap]))
        anchored[cell.type] += 1
    elif cell.type == "DP16KD":
        match = memory.match(name)
        if not match:
            continue
        channel = int(match.group(1))
        slot = RAM_SLOT[match.group(2)] + int(match.group(3))
        column, row = blocks_for_chip(channel // 8)[channel % 8]
        cell.setAttr("BEL", "X%d/Y%d/EBR%d" % (column + 2 * slot, RAM_ROW[row], slot))
        anchored[cell.type] += 1

if anchored != {"MULT18X18D": 128, "DP16KD": 128}:
    raise RuntimeError("floorplan: anchored %s, expected 128 slice multipliers and 128 channel RAMs" % anchored)
print("floorplan: anchored %d slice multipliers and %d channel RAMs" % (anchored["MULT18X18D"], anchored["DP16KD"]))
