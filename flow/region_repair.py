# Before routing, for nextpnr-ecp5 --pre-route: a cell held in a region of flow/floorplan.py that
# the static placer's legaliser left outside it is moved to the nearest free site inside, where the
# slice stays valid. A flop fed by a LUT of its own slice moves with that LUT. A cell that cannot
# be moved stays where it is, and the seed summary's floorplan table reports it. A tracker's first
# flop whose source goes with a carry chain (attribute BEDROCK_NEAR) is moved next to its source,
# one column to the right in the source's slice position where it can.
import os
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
from floorplan import REGIONS  # noqa: E402


def attribute(cell, key):
    for name, value in cell.attrs:
        if name == key:
            return str(value).strip('"')
    return None


def lut_partner(cell):
    """The LUT that feeds a flop's DI from the same slice, or None."""
    if cell.type != "TRELLIS_FF":
        return None
    for name, port in cell.ports:
        if name == "DI" and port.net is not None and port.net.driver.cell is not None:
            driver = port.net.driver.cell
            if driver.type == "TRELLIS_COMB" and driver.bel and cell.bel and \
                    driver.bel.rsplit(".", 1)[0] == cell.bel.rsplit(".", 1)[0]:
                return driver
    return None


def try_move(context, cell, target, partner):
    """Move a cell, and its LUT partner to the LUT of the target's slice, if both sites are free
    and the slice stays valid; otherwise leave both where they were."""
    moves = [(cell, cell.bel, target)]
    if partner:
        moves.append((partner, partner.bel, target.replace(".FF", ".K")))
    if not all(context.checkBelAvail(new) for _, _, new in moves):
        return False
    for _, old, _ in moves:
        context.unbindBel(old)
    for moved, _, new in moves:
        context.bindBel(new, moved, STRENGTH_STRONG)  # noqa: F821
    if context.isBelLocationValid(target, False):
        return True
    for _, _, new in moves:
        context.unbindBel(new)
    for moved, old, _ in moves:
        context.bindBel(old, moved, STRENGTH_STRONG)  # noqa: F821
    return False


def near_sites(context, source_bel):
    """Flop sites beside a source: the next column, then the one before, same slice first."""
    loc = context.getBelLocation(source_bel)
    slice_name = source_bel.split("/")[2].split(".")[0]
    order = [slice_name] + [f"SLICE{s}" for s in "ABCD" if f"SLICE{s}" != slice_name]
    for dx, dy in ((1, 0), (-1, 0), (1, 1), (1, -1), (0, 1), (0, -1)):
        for name in order:
            for ff in (0, 1):
                yield f"X{loc.x + dx}/Y{loc.y + dy}/{name}.FF{ff}"


def place_beside(context, flop_sites):
    for name, cell in context.cells:
        source_name = attribute(cell, "BEDROCK_NEAR")
        if source_name is None:
            continue
        source = context.cells[source_name]
        old = cell.bel
        for site in near_sites(context, source.bel):
            # sites beyond the edge of the die or in a hard-block row do not exist
            if site in flop_sites and (site == old or try_move(context, cell, site, None)):
                print(f"region repair: {name} moved from {old} to {cell.bel}, beside its source {source_name} "
                      f"at {source.bel}")
                break
        else:
            print(f"region repair: {name} stays at {old}, no free valid site beside its source {source_name} "
                  f"at {source.bel}")


def repair(context):
    sites = {}
    for bel in context.getBels():
        sites.setdefault(context.getBelType(bel), []).append(bel)
    place_beside(context, set(sites.get("TRELLIS_FF", [])))
    boxes = {box[0]: box[1:] for box in REGIONS}
    stray = []
    for name, cell in context.cells:
        region = attribute(cell, "BEDROCK_REGION")
        if region is None or not cell.bel:
            continue
        x0, y0, x1, y1 = boxes[region]
        loc = context.getBelLocation(cell.bel)
        if not (x0 <= loc.x <= x1 and y0 <= loc.y <= y1):
            stray.append((name, region))
    # the cells that flow/floorplan.py put at fixed sites must be there
    for name, cell in context.cells:
        site = attribute(cell, "BEDROCK_SITE")
        if site is not None and cell.bel != site:
            print(f"region repair: {name} is at {cell.bel}, not at its fixed site {site}")
    if not stray:
        print("region repair: every held cell lies in its region")
        return
    left = 0
    for name, region in stray:
        cell = context.cells[name]
        x0, y0, x1, y1 = boxes[region]
        here = context.getBelLocation(cell.bel)
        partner = lut_partner(cell)
        candidates = []
        for bel in sites.get(cell.type, []):
            loc = context.getBelLocation(bel)
            if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
                candidates.append((abs(loc.x - here.x) + abs(loc.y - here.y), bel))
        candidates.sort()
        old = cell.bel
        for _, bel in candidates:
            if try_move(context, cell, bel, partner):
                print(f"region repair: {name} moved from {old} to {bel} in {region}"
                      f"{', with its LUT' if partner else ''}")
                break
        else:
            print(f"region repair: {name} at {old} stays outside {region}, no free valid site inside")
            left += 1
    print(f"region repair: {len(stray) - left} of {len(stray)} cells outside their region moved in")


if "ctx" in globals():
    repair(ctx)  # noqa: F821
