#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import Counter

# regions of the LFE5U-85F, in nextpnr tile coordinates (x right, y down,
# bounds inclusive). rectangles must not overlap, a cell goes to the region
# of its longest matching hierarchy prefix, and a region holds only the
# resources it names (None holds every cell of the prefix).
REGIONS = [
    ("array", [(2, 10, 124, 10), (2, 34, 124, 34)], ["correlator.array"], ("dsp", "alu")),
    ("fit", [(2, 58, 124, 58)], ["hazard.fit"], ("dsp", "alu")),
]

# highest share of a region's sites that its own cells may take. logic stays
# well below the die's own fill, because the static placer never leaves
# global placement when a region is much fuller than the rest of the die.
FILL_LIMIT = {"comb": 0.60, "ff": 0.60, "ebr": 0.90, "dsp": 0.90}

# per slice tile, and per EBR and DSP tile group, as nextpnr numbers the bels.
# a group is anchored on its second tile, because the first tile of the
# group beside the centre spine is a clock mux tile
COMB_PER_TILE = 8
FF_PER_TILE = 8
DP16KD_COLUMN_OFFSETS = (0, 2, 4, 6)
MULT18_COLUMN_OFFSETS = (0, 1, 4, 5)
ALU54_COLUMN_OFFSETS = (3, 7)

# netlist cell type to (resource, sites taken). a DPR16X4 takes the four
# LUTs of two slices for storage and the write port of a third.
NETLIST_COST = {
    "LUT4": ("comb", 1),
    "CCU2C": ("comb", 2),
    "TRELLIS_DPR16X4": ("comb", 6),
    "TRELLIS_FF": ("ff", 1),
    "DP16KD": ("ebr", 1),
    "MULT18X18D": ("dsp", 1),
    "ALU54B": ("alu", 1),
}

RESOURCES = ("comb", "ff", "ebr", "dsp", "alu")
PACKED_TYPES = {"comb": ("TRELLIS_COMB", "TRELLIS_RAMW"), "ff": ("TRELLIS_FF",), "ebr": ("DP16KD",),
                "dsp": ("MULT18X18D",), "alu": ("ALU54B",)}


def packed_types(resources):
    return {kind for resource in resources or RESOURCES for kind in PACKED_TYPES[resource]}

TILEGRID_PLACES = [
    "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json",
    "/usr/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json",
]


def find_tilegrid(given):
    for path in [given] if given else TILEGRID_PLACES:
        if path and os.path.isfile(path):
            return path
    sys.exit("floorplan: no Trellis tile grid of the LFE5U-85F found")


def device_sites(tilegrid_path):
    with open(tilegrid_path) as handle:
        tiles = json.load(handle)
    sites = {"comb": [], "ff": [], "ebr": [], "dsp": [], "alu": []}
    for name, tile in tiles.items():
        match = re.search(r"R(\d+)C(\d+):", name)
        if not match:
            continue
        y, x = int(match.group(1)), int(match.group(2))
        kind = tile["type"]
        if kind == "PLC2":
            sites["comb"].append((x, y, COMB_PER_TILE))
            sites["ff"].append((x, y, FF_PER_TILE))
        elif kind == "MIB_EBR1":
            sites["ebr"] += [(x - 1 + offset, y, 1) for offset in DP16KD_COLUMN_OFFSETS]
        elif kind == "MIB_DSP1":
            sites["dsp"] += [(x - 1 + offset, y, 1) for offset in MULT18_COLUMN_OFFSETS]
            sites["alu"] += [(x - 1 + offset, y, 1) for offset in ALU54_COLUMN_OFFSETS]
    totals = {resource: sum(n for _, _, n in places) for resource, places in sites.items()}
    expected = {"comb": 83640, "ff": 83640, "ebr": 208, "dsp": 156, "alu": 78}
    for resource, count in expected.items():
        if totals[resource] != count:
            sys.exit(f"floorplan: tile grid gives {totals[resource]} {resource} sites, "
                     f"the LFE5U-85F has {count}")
    return sites


def inside(rectangle, x, y):
    x0, y0, x1, y1 = rectangle
    return x0 <= x <= x1 and y0 <= y <= y1


def overlapping(first, second):
    return not (first[2] < second[0] or second[2] < first[0]
                or first[3] < second[1] or second[3] < first[1])


def region_of(cell_name, prefixes):
    best = None
    for prefix, region in prefixes:
        if cell_name.startswith((prefix + ".", prefix + "[")):
            if best is None or len(prefix) > len(best[0]):
                best = (prefix, region)
    return best[1] if best else None


def prefix_table(regions):
    table = []
    for name, _, prefixes, _ in regions:
        table += [(prefix, name) for prefix in prefixes]
    seen = Counter(prefix for prefix, _ in table)
    repeated = [prefix for prefix, count in seen.items() if count > 1]
    if repeated:
        sys.exit(f"floorplan: prefix given to two regions: {', '.join(repeated)}")
    return table


def check(regions, netlist_path, sites, fill_limit):
    problems = []
    rectangles = [(name, rect) for name, rects, _, _ in regions for rect in rects]
    for index, (name, rect) in enumerate(rectangles):
        x0, y0, x1, y1 = rect
        if x0 > x1 or y0 > y1:
            problems.append(f"region {name} rectangle {rect} is empty")
        for other, other_rect in rectangles[index + 1:]:
            if overlapping(rect, other_rect):
                problems.append(f"regions {name} {rect} and {other} {other_rect} overlap")

    with open(netlist_path) as handle:
        netlist = json.load(handle)
    top = [module for module in netlist["modules"].values()
           if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit(f"floorplan: {netlist_path} has no single top module")
    prefixes = prefix_table(regions)
    demand = {name: Counter() for name, _, _, _ in regions}
    held = {name: resources or RESOURCES for name, _, _, resources in regions}
    free = Counter()
    for cell_name, cell in top[0]["cells"].items():
        cost = NETLIST_COST.get(cell["type"])
        if cost is None:
            continue
        resource, count = cost
        region = region_of(cell_name, prefixes)
        if region is None or resource not in held[region]:
            free[resource] += count
        else:
            demand[region][resource] += count

    capacity = {}
    for name, rects, _, _ in regions:
        capacity[name] = Counter()
        for resource, places in sites.items():
            capacity[name][resource] = sum(
                n for x, y, n in places if any(inside(rect, x, y) for rect in rects))

    rows = []
    for name, _, _, _ in regions:
        used = demand[name]
        if not used:
            problems.append(f"region {name} matches no cell of the netlist")
        line = [name]
        for resource in RESOURCES:
            have, need = capacity[name][resource], used[resource]
            limit = fill_limit.get(resource, 0.90)
            line.append(f"{need}/{have}" if resource in held[name] else "-")
            if need > have * limit:
                problems.append(f"region {name} needs {need} {resource} sites, "
                                f"has {have}, limit {limit:.0%}")
        rows.append(line)

    print(f"{'region':12s} {'comb':>14s} {'ff':>14s} {'ebr':>8s} {'dsp':>8s} {'alu':>6s}")
    for line in rows:
        print(f"{line[0]:12s} {line[1]:>14s} {line[2]:>14s} {line[3]:>8s} {line[4]:>8s} {line[5]:>6s}")
    print(f"{'unassigned':12s} {free['comb']:>14d} {free['ff']:>14d} {free['ebr']:>8d} "
          f"{free['dsp']:>8d} {free['alu']:>6d}")
    return problems


PLACE_SCRIPT = '''import collections

regions = {regions!r}
prefixes = {prefixes!r}
held = {held!r}
report_path = {report!r}

# packed cell types to the bel types that hold them
bel_of = {{"TRELLIS_COMB": "TRELLIS_COMB", "TRELLIS_FF": "TRELLIS_FF",
          "TRELLIS_RAMW": "TRELLIS_RAMW", "DP16KD": "DP16KD",
          "MULT18X18D": "MULT18X18D", "ALU54B": "ALU54B"}}


def inside(rectangle, x, y):
    return rectangle[0] <= x <= rectangle[2] and rectangle[1] <= y <= rectangle[3]


def region_of(name):
    best = None
    for prefix, region in prefixes:
        if name.startswith((prefix + ".", prefix + "[")) and (best is None or len(prefix) > len(best[0])):
            best = (prefix, region)
    return best[1] if best else None


# sites per region, counted on the device as nextpnr sees it
sites = collections.defaultdict(collections.Counter)
members = collections.defaultdict(list)
for bel in ctx.getBels():
    bel_type = str(ctx.getBelType(bel))
    if bel_type not in bel_of.values():
        continue
    location = ctx.getBelLocation(bel)
    for name, rectangles in regions.items():
        if any(inside(rect, location.x, location.y) for rect in rectangles):
            sites[name][bel_type] += 1
            if len(rectangles) > 1:
                members[name].append(bel)

for name, rectangles in regions.items():
    ctx.createRectangularRegion(name, *rectangles[0])
    for bel in members[name]:
        location = ctx.getBelLocation(bel)
        if not inside(rectangles[0], location.x, location.y):
            ctx.addBelToRegion(name, bel)

# constrain by hierarchy
cells = collections.defaultdict(collections.Counter)
assigned = {{}}
for cell_name, cell in ctx.cells:
    bel_type = bel_of.get(str(cell.type))
    region = region_of(cell_name)
    if bel_type is None or region is None or bel_type not in held[region]:
        continue
    ctx.constrainCellToRegion(cell_name, region)
    cells[region][bel_type] += 1
    assigned[cell_name] = region

# the packer adds carry cells of its own ($nextpnr_CCU2C_*) with no hierarchy
# in their names. each takes the region of the rest of its chain, because a
# chain is legalised as one macro and a free member leaves no legal spot for it
parent = {{}}


def chain_root(name):
    while parent.setdefault(name, name) != name:
        parent[name] = parent[parent[name]]
        name = parent[name]
    return name


for cell_name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_COMB":
        continue
    for port_name, port in cell.ports:
        net = port.net
        if str(port_name) not in ("FCI", "FCO") or net is None:
            continue
        # the user list of a net can only be walked by a plain loop
        ends = [net.driver.cell]
        for user in net.users:
            ends.append(user.cell)
        for other in ends:
            if other is not None:
                parent[chain_root(str(other.name))] = chain_root(cell_name)

chains = collections.defaultdict(list)
for name in list(parent):
    chains[chain_root(name)].append(name)
split = []
adopted = 0
for members in chains.values():
    found = set(assigned[name] for name in members if name in assigned)
    if len(found) > 1:
        split.append(members[0])
        continue
    if not found:
        continue
    region = found.pop()
    for name in members:
        if name not in assigned:
            ctx.constrainCellToRegion(name, region)
            cells[region]["TRELLIS_COMB"] += 1
            assigned[name] = region
            adopted += 1

# a region that cannot hold its cells makes the placers loop without end,
# so stop here instead
short = []
if split:
    short.append("carry chains across regions: " + ", ".join(split[:5]))
report = open(report_path, "w")
report.write("carry chains %d, free chain cells given a region %d\\n" % (len(chains), adopted))
for name in regions:
    for bel_type, count in sorted(cells[name].items()):
        report.write("%s %s %d of %d\\n" % (name, bel_type, count, sites[name][bel_type]))
        if count > sites[name][bel_type]:
            short.append("%s %s %d > %d" % (name, bel_type, count, sites[name][bel_type]))
    if not cells[name]:
        short.append("%s holds no cell" % name)
report.close()
if short:
    raise RuntimeError("floorplan: region too small: " + ", ".join(short))
'''


def check_placed(regions, routed_path):
    if not os.path.isfile(routed_path):
        print(f"floorplan: no routed design at {routed_path}", file=sys.stderr)
        return 1
    with open(routed_path) as handle:
        routed = json.load(handle)
    top = [module for module in routed["modules"].values()
           if module.get("attributes", {}).get("top")]
    prefixes = prefix_table(regions)
    rectangles = {name: rects for name, rects, _, _ in regions}
    held = {name: packed_types(resources) for name, _, _, resources in regions}
    placed, outside = Counter(), Counter()
    for cell_name, cell in top[0]["cells"].items():
        region = region_of(cell_name, prefixes)
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if region is None or not match or cell["type"] not in held[region]:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        placed[region] += 1
        if not any(inside(rect, x, y) for rect in rectangles[region]):
            outside[region] += 1
    for name, _, _, _ in regions:
        print(f"{name:12s} {placed[name]:7d} placed {outside[name]:5d} outside")
    if not placed:
        print("floorplan: no placed cell matches a region", file=sys.stderr)
        return 1
    return 1 if sum(outside.values()) else 0


def main():
    parser = argparse.ArgumentParser(description="check the floorplan and write the nextpnr pre-place script")
    parser.add_argument("netlist", help="synthesized netlist (yosys JSON)")
    parser.add_argument("script", nargs="?", help="pre-place script to write")
    parser.add_argument("--tilegrid", help="Trellis tilegrid.json of the LFE5U-85F")
    parser.add_argument("--regions", help="JSON file of regions to use instead of the built-in table")
    parser.add_argument("--placed", help="routed design (nextpnr JSON) whose placement is checked against the regions")
    arguments = parser.parse_args()

    regions = REGIONS
    if arguments.regions:
        with open(arguments.regions) as handle:
            regions = [(entry[0], [tuple(rect) for rect in entry[1]], entry[2],
                        tuple(entry[3]) if len(entry) > 3 and entry[3] else None)
                       for entry in json.load(handle)]

    if arguments.placed:
        sys.exit(check_placed(regions, arguments.placed))

    sites = device_sites(find_tilegrid(arguments.tilegrid))
    problems = check(regions, arguments.netlist, sites, FILL_LIMIT)
    if problems:
        for problem in problems:
            print(f"floorplan: {problem}", file=sys.stderr)
        sys.exit(1)

    if arguments.script:
        table = {name: [list(rect) for rect in rects] for name, rects, _, _ in regions}
        held = {name: sorted(packed_types(resources)) for name, _, _, resources in regions}
        with open(arguments.script, "w") as handle:
            handle.write("# generated by flow/floorplan.py from its region table\n")
            handle.write(PLACE_SCRIPT.format(regions=table, prefixes=prefix_table(regions), held=held,
                                             report=os.path.splitext(arguments.script)[0] + ".sites"))
        # the table as applied, for the check of the routed design
        with open(os.path.splitext(arguments.script)[0] + ".json", "w") as handle:
            json.dump([[name, [list(rect) for rect in rects], prefixes, list(resources or RESOURCES)]
                       for name, rects, prefixes, resources in regions], handle)
        print(f"floorplan: wrote {arguments.script}")


if __name__ == "__main__":
    main()
