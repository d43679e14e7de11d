# Placement regions for the unmixer out of context, for nextpnr-ecp5 --pre-place
import collections
import os
import re

# Multipliers sit in rows 10, 34 and 58 at x 4 to 119 in groups of four, block RAMs in rows 22, 46,
# 70 and 82. The unit box spans two multiplier rows and the block RAM row between them.
UNIT = ("unit", 61, 34, 124, 69)

PATTERNS = {
    "loop_mult": r"^rls\.mult_(a|b|c0|c1|i0|i1|ab|cc|ii|h\w+|z\w+)\.mult$",
    "p_mult": r"^rls\.mult_(a|b|c0|c1|i0|i1|ab|cc|ii)\.mult$",
    "h_mult": r"^rls\.mult_h\w+\.mult$",
    "z_mult": r"^rls\.mult_z\w+\.mult$",
    "w_mult": r"^rls\.gen_weight_product\[\d\]\.mult\.mult$",
    "y_mult": r"^(gen_y_product\[\d\]\.mult\.mult|mult_pre\d\.mult)$",
    "ram": r"^rls\.recip_[ab]\.\d\.\d$",
}

# Each variant lists its regions as (name, x0, y0, x1, y1), inclusive, and whether every other
# cell is held in the unit box
VARIANTS = {
    "box": ([], True),
    "rows": ([("loop_mult", 69, 34, 115, 34), ("w_mult", 78, 58, 97, 58), ("y_mult", 100, 58, 124, 58),
              ("ram", 78, 46, 100, 46)], True),
    "groups": ([("h_mult", 44, 34, 63, 34), ("z_mult", 62, 34, 70, 34), ("p_mult", 73, 34, 92, 34),
                ("y_mult", 22, 34, 41, 34), ("w_mult", 44, 58, 63, 58), ("ram", 66, 46, 82, 46)], False),
}

HARD = ("MULT18X18D", "DP16KD")


def apply(context, variant):
    regions, boxed = VARIANTS[variant]
    if boxed:
        context.createRectangularRegion(*UNIT)
    for region in regions:
        context.createRectangularRegion(*region)
    count = collections.Counter()
    for name, cell in context.cells:
        if cell.bel:
            continue
        chosen = "unit" if boxed else None
        if cell.type in HARD:
            for region in regions:
                if re.search(PATTERNS[region[0]], name):
                    chosen = region[0]
                    break
        if chosen:
            context.constrainCellToRegion(name, chosen)
            count[(chosen, cell.type)] += 1
    for (region, kind), cells in sorted(count.items()):
        print(f"floorplan {variant}: {region} {kind} {cells}")


if "ctx" in globals():
    apply(ctx, os.environ["UNMIXER_FLOORPLAN"])  # noqa: F821
