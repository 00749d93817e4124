# Floorplan for nextpnr-ecp5 (--pre-place): every channel slice is anchored on its own DSP block, and the
# channel's record memory and raw bank on the block RAMs of the same columns.
#
# The LFE5U-85F has DSP blocks in rows 10, 34 and 58, each of four MULT18X18D at columns c, c+1, c+4 and c+5
# of the block's first column c, at columns 4, 13, 22, 31, 40, 49 and 58 left of the centre and 69, 78, 87, 96,
# 105 and 114 right of it. Chips 0 and 2 enter in the upper half of their sides, chips 1 and 3 in the lower
# half, so a chip's slices take the row nearest its bank first and the middle row for the rest.
#
# Block RAM rows 22, 46 and 70 hold four DP16KD per DSP block, at columns c, c+2, c+4 and c+6. Left to the
# placer, a slice's two record halves landed up to 60 columns from its multipliers and from each other, and
# the nets to them took a large share of the wire. Each channel now takes the four RAMs of the row below its
# DSP block: the record halves at c and c+2, the raw bank halves at c+4 and c+6.
import re

SITES = ["MULT18_0", "MULT18_1", "MULT18_4", "MULT18_5"]
OFFSETS = [0, 1, 4, 5]


# The top row's six centre blocks stay free. The host link, the SDRAM side, the sequencer and the back-ends crowd
# under the top pins there, and with slices on those blocks as well the router's overuse peaked in that area.
BLOCKS = {
    0: [(22, 10), (13, 10), (4, 10), (58, 34), (49, 34), (40, 34), (31, 34), (22, 34)],
    1: [(58, 58), (49, 58), (40, 58), (31, 58), (22, 58), (13, 58), (4, 58), (4, 34)],
    2: [(87, 10), (96, 10), (105, 10), (114, 10), (69, 34), (78, 34), (87, 34), (96, 34)],
    3: [(69, 58), (78, 58), (87, 58), (96, 58), (105, 58), (114, 58), (114, 34), (105, 34)],
}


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
        column, row = BLOCKS[channel // 8][channel % 8]
        cell.setAttr("BEL", "X%d/Y%d/%s" % (column + OFFSETS[tap], row, SITES[tap]))
        anchored[cell.type] += 1
    elif cell.type == "DP16KD":
        match = memory.match(name)
        if not match:
            continue
        channel = int(match.group(1))
        slot = RAM_SLOT[match.group(2)] + int(match.group(3))
        column, row = BLOCKS[channel // 8][channel % 8]
        cell.setAttr("BEL", "X%d/Y%d/EBR%d" % (column + 2 * slot, RAM_ROW[row], slot))
        anchored[cell.type] += 1

if anchored != {"MULT18X18D": 128, "DP16KD": 128}:
    raise RuntimeError("floorplan: anchored %s, expected 128 slice multipliers and 128 channel RAMs" % anchored)
print("floorplan: anchored %d slice multipliers and %d channel RAMs" % (anchored["MULT18X18D"], anchored["DP16KD"]))
