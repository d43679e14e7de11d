# Placement regions of bedrock_top for nextpnr-ecp5 --pre-place
import collections
import re

# Regions as (name, x0, y0, x1, y1), tile coordinates inclusive, y counted from the top edge.
# Multipliers sit in rows 10, 34 and 58 and block RAMs in rows 22, 46, 70 and 82, so every
# unit with multipliers spans the rows it takes them from.
REGIONS = [
    ("fir0", 2, 2, 46, 22),
    ("front_end0", 2, 22, 37, 45),
    ("timing", 2, 35, 37, 57),
    ("front_end1", 2, 46, 37, 69),
    ("fir1", 38, 34, 60, 69),
    ("unmixer", 61, 34, 124, 69),
    ("back_end", 38, 2, 124, 33),
    ("back_end0", 38, 2, 81, 33),
    ("back_end1", 82, 2, 124, 33),
    ("capture0", 2, 30, 11, 49),
    ("capture1", 2, 40, 11, 61),
    ("transmit", 92, 71, 124, 93),
    ("qspi", 66, 2, 86, 7),
    ("egress", 16, 11, 46, 24),
    ("estimator", 47, 12, 76, 33),
    ("control", 20, 25, 46, 42),
]

# Cell name prefixes to regions, the longest matching prefix wins
UNITS = [
    ("receive.branch[0].", "fir0"),
    ("receive.branch[1].", "fir1"),
    ("receive.resampler.branch[0].", "front_end0"),
    ("receive.resampler.branch[1].", "front_end1"),
    ("receive.resampler.timing.", "timing"),
    ("unmix.", "unmixer"),
    ("backend.carrier0.", "back_end0"),
    ("backend.rotate0.", "back_end0"),
    ("backend.carrier1.", "back_end1"),
    ("backend.rotate1.", "back_end1"),
    ("backend.", "back_end"),
    ("capture0.", "capture0"),
    ("samples.fifo0.", "capture0"),
    ("capture1.", "capture1"),
    ("samples.fifo1.", "capture1"),
    ("transmit.", "transmit"),
    ("host.port.", "qspi"),
    ("egress.", "egress"),
    ("backend.estimator.", "estimator"),
    ("backend.control.", "control"),
]

# The multipliers and block RAMs are constrained, and the placer pulls each unit's logic after
# them. Logic is constrained only in the regions named here and for the registers that feed one
# region, because with the logic of whole units in regions the static placer's legalizer, which
# searches outward from each cell's unconstrained position, ran for over 20 minutes.
CONSTRAINED = {"MULT", "EBR"}
LOGIC_REGIONS = {"qspi", "estimator", "control"}

# Registers at fixed sites: each tracker's Gray bits and parity, the sources in one column and
# their first flops in the next, one per slice and a source beside its first flop, so that the
# routes between them are alike and the parity's delay stays within 0.3 ns of every Gray bit's
# (Baseband specification, Clock crossings). A source's driving LUT goes with it, because the
# packer joins the two and the placer moves them as one. A source fed by a carry chain stays with
# its chain, and its first flop is moved beside it before routing. Register group of the Gray
# bits' first flops, of the parity's first flop, column of the sources, first row.
PINNED = [
    ("ingress.core.tracker.count_sync.meta", "ingress.core.tracker.parity_meta", 72, 50),
    ("stamps.gray_first", "stamps.parity_first", 10, 50),
]

# Highest share of any resource in a region, counting the regions inside it, and in every group
# of overlapping regions
LIMIT = 0.80

KINDS = {"TRELLIS_COMB": "LUT", "TRELLIS_FF": "FF", "TRELLIS_RAMW": "RAMW",
         "MULT18X18D": "MULT", "DP16KD": "EBR"}

# Ports that join cells into one placement cluster (carry chains, wide muxes, distributed RAM)
CLUSTER_PORTS = {"FCO", "OFX", "WCKO", "WREO"} | {f"WADO{i}" for i in range(4)} | {f"WDO{i}" for i in range(4)}


def register_cells(context, stem):
    pattern = re.compile(rf"^{re.escape(stem)}(\[\d+\])?_TRELLIS_FF_Q(_\d+)?$")
    found = []
    for name, cell in context.cells:
        if cell.type == "TRELLIS_FF" and pattern.match(name):
            found.append(name)
    return sorted(found)


def data_driver(cell):
    for port_name in ("DI", "M"):
        for name, port in cell.ports:
            if name == port_name and port.net is not None and port.net.driver.cell is not None:
                return port.net.driver.cell
    return None


def logic_lut(cell):
    if cell is None or cell.type != "TRELLIS_COMB":
        return False
    for name, value in cell.params:
        if name == "MODE":
            return str(value).strip('"') == "LOGIC"
    return True


def fix(cell, site):
    # BEL places the cell and the placer drops it; BEDROCK_SITE stays for the check before routing
    cell.setAttr("BEL", site)
    cell.setAttr("BEDROCK_SITE", site)


def pin(context):
    """Fixed sites of PINNED; the names of the cells placed."""
    pinned = set()
    for gray_stem, parity_stem, x, y in PINNED:
        gray = register_cells(context, gray_stem)
        parity = register_cells(context, parity_stem)
        if not gray or len(parity) != 1:
            raise RuntimeError(f"floorplan: {len(gray)} cells of {gray_stem} and {len(parity)} of {parity_stem}")
        for index, name in enumerate(gray + parity):
            site = f"Y{y + index // 4}/SLICE{'ABCD'[index % 4]}"
            first = context.cells[name]
            source = data_driver(first)
            if source is None or source.type != "TRELLIS_FF" or source.name in pinned:
                raise RuntimeError(f"floorplan: {name} is not fed by a flop of its own")
            pinned.update((name, source.name))
            lut = data_driver(source)
            if lut is not None and lut.type == "TRELLIS_COMB" and not logic_lut(lut):
                # a source that a carry chain feeds is placed with the chain, so its first flop is
                # moved beside it before routing (flow/region_repair.py)
                first.setAttr("BEDROCK_NEAR", source.name)
                print(f"floorplan: {name} beside its source {source.name}, which goes with its carry chain")
                continue
            fix(first, f"X{x + 1}/{site}.FF0")
            fix(source, f"X{x}/{site}.FF0")
            if logic_lut(lut):
                fix(lut, f"X{x}/{site}.K0")
                pinned.add(lut.name)
            print(f"floorplan: {source.name} at X{x}/{site}.FF0, {name} at X{x + 1}/{site}.FF0"
                  f"{', its LUT beside it' if logic_lut(lut) else ''}")
    return pinned


def unit_region(name):
    best = None
    for prefix, region in UNITS:
        if name.startswith(prefix) and (best is None or len(prefix) > len(best[0])):
            best = (prefix, region)
    return best[1] if best else None


def assign(context):
    # Only fabric cells that the placer moves, the I/O cells and clock buffers stay where the pin
    # plan puts them
    names = {}
    for name, cell in context.cells:
        if cell.type in KINDS and not cell.bel:
            names[name] = cell
    chosen = {name: unit_region(name) for name in names}
    matched = collections.Counter(prefix for name in names for prefix, _ in UNITS if name.startswith(prefix))
    missing = [prefix for prefix, _ in UNITS if not matched[prefix]]
    if missing:
        raise RuntimeError(f"floorplan: no cell matches {', '.join(missing)}")

    # Cells that synthesis named after a top-level net or that the packer made take the region
    # most of their nets point to, judged by the net names
    for name, cell in names.items():
        if chosen[name] is not None:
            continue
        votes = collections.Counter()
        for _, port in cell.ports:
            net = port.net
            if net is None or net.name.startswith("$PACKER") or net.name.startswith("$glbnet"):
                continue
            region = unit_region(net.name)
            if region:
                votes[region] += 1
        if votes:
            ranked = votes.most_common(2)
            if len(ranked) == 1 or ranked[0][1] > ranked[1][1]:
                chosen[name] = ranked[0][0]

    # A LUT that synthesis named after a net of a held unit may compute another unit's logic (the
    # frame sync's next phase from its own registers and the controller's stop, say). When none of
    # the cells it connects to, the drivers of its inputs and the loads of its output, lies in the
    # region of its name, it takes the region most of them have, or none.
    for name, cell in names.items():
        if cell.type != "TRELLIS_COMB" or chosen[name] not in LOGIC_REGIONS:
            continue
        votes = collections.Counter()
        for _, port in cell.ports:
            net = port.net
            if net is None or net.name.startswith("$glbnet"):
                continue
            driver = net.driver.cell
            if driver is not None and driver.name == name:
                # the user vector's iterator is not itself iterable, so no comprehension here
                others = []
                for user in net.users:
                    others.append(user.cell)
            else:
                others = [driver]
            for other in others:
                if other is not None and other.name != name:
                    votes[chosen.get(other.name, unit_region(other.name))] += 1
        if votes and chosen[name] not in votes:
            region = votes.most_common(1)[0][0]
            print(f"floorplan: {name} goes with its neighbours to {region or 'no region'}")
            chosen[name] = region

    # A top-level register whose loads nearly all sit in one region (a reset copy, a settings
    # register) is held in that region, so that its long route is the one without logic after it
    feeders = set()
    for name, cell in names.items():
        if chosen[name] is not None or cell.type != "TRELLIS_FF":
            continue
        loads = collections.Counter()
        for port_name, port in cell.ports:
            if port_name == "Q" and port.net is not None:
                for user in port.net.users:
                    loads[chosen.get(user.cell.name)] += 1
        if loads:
            region, count = loads.most_common(1)[0]
            if region is not None and count >= 0.9 * sum(loads.values()):
                chosen[name] = region
                feeders.add(name)

    # A cluster is placed as one, so all its cells take the region most of them have
    parent = {}

    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name

    for name, cell in names.items():
        for port_name, port in cell.ports:
            if port_name in CLUSTER_PORTS and port.net is not None:
                for user in port.net.users:
                    if user.cell.name not in names:
                        continue
                    a, b = root(name), root(user.cell.name)
                    if a != b:
                        parent[b] = a
    groups = collections.defaultdict(list)
    for name in parent:
        groups[root(name)].append(name)
    for top, members in groups.items():
        members = set(members) | {top}
        votes = collections.Counter(chosen[m] for m in members if chosen[m])
        region = votes.most_common(1)[0][0] if votes else None
        for member in members:
            chosen[member] = region
    return names, chosen, feeders


def inside(inner, outer):
    return outer[1] <= inner[1] and inner[3] <= outer[3] and outer[2] <= inner[2] and inner[4] <= outer[4]


def overlapping(a, b):
    return max(a[1], b[1]) <= min(a[3], b[3]) and max(a[2], b[2]) <= min(a[4], b[4])


def overlap_groups():
    group = {box[0]: box[0] for box in REGIONS}
    for a in REGIONS:
        for b in REGIONS:
            if overlapping(a, b) and group[a[0]] != group[b[0]]:
                old = group[b[0]]
                for name in group:
                    if group[name] == old:
                        group[name] = group[a[0]]
    return group


def site_counts(context, group):
    regions = collections.defaultdict(collections.Counter)
    groups = collections.defaultdict(collections.Counter)
    for bel in context.getBels():
        kind = KINDS.get(context.getBelType(bel))
        if not kind:
            continue
        loc = context.getBelLocation(bel)
        hits = {name for name, x0, y0, x1, y1 in REGIONS if x0 <= loc.x <= x1 and y0 <= loc.y <= y1}
        for name in hits:
            regions[name][kind] += 1
        for leader in {group[name] for name in hits}:
            groups[leader][kind] += 1
    return regions, groups


def check(label, demand, sites, problems):
    fields = []
    for kind in ("LUT", "FF", "RAMW", "MULT", "EBR"):
        if not sites[kind]:
            if demand[kind]:
                problems.append(f"{label} {demand[kind]} {kind} and no sites")
            continue
        share = demand[kind] / sites[kind]
        fields.append(f"{kind} {demand[kind]}/{sites[kind]} {share:.0%}")
        if share > LIMIT:
            problems.append(f"{label} {kind} {share:.0%}")
    return ", ".join(fields)


def apply(context):
    pinned = pin(context)
    names, chosen, feeders = assign(context)
    for name in pinned:
        chosen.pop(name, None)
        names.pop(name, None)
    for box in REGIONS:
        context.createRectangularRegion(*box)

    own = collections.defaultdict(collections.Counter)
    held = 0
    for name, region in chosen.items():
        if region is None:
            continue
        kind = KINDS[names[name].type]
        own[region][kind] += 1
        if kind in CONSTRAINED or region in LOGIC_REGIONS or name in feeders:
            context.constrainCellToRegion(name, region)
            names[name].setAttr("BEDROCK_REGION", region)
            held += 1

    # Each region must hold its own cells and those of the regions inside it, and every group of
    # overlapping regions all their cells
    group = overlap_groups()
    region_sites, group_sites = site_counts(context, group)
    problems = []
    print("floorplan: cells / sites of each region, with the regions inside it")
    for box in REGIONS:
        demand = collections.Counter()
        for other in REGIONS:
            if inside(other, box):
                demand.update(own[other[0]])
        line = check(box[0], demand, region_sites[box[0]], problems)
        print(f"floorplan: {box[0]:11s} x {box[1]}-{box[3]} y {box[2]}-{box[4]}: {line}")
    for leader in sorted(set(group.values())):
        members = [name for name in group if group[name] == leader]
        if len(members) < 2:
            continue
        demand = collections.Counter()
        for name in members:
            demand.update(own[name])
        line = check("+".join(members), demand, group_sites[leader], problems)
        print(f"floorplan: {'+'.join(members)}: {line}")
    free = sum(1 for region in chosen.values() if region is None)
    print(f"floorplan: {len(chosen) - free} cells assigned to a region, {held} of them held there, {free} free")
    if problems:
        raise RuntimeError(f"floorplan: over {LIMIT:.0%} or without sites: {', '.join(problems)}")


if "ctx" in globals():
    apply(ctx)  # noqa: F821
