#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

# nextpnr runs this file as its --pre-route script, with ctx defined, to write
# the placed bounding box of every net for the router2 heat maps
if "ctx" in globals():
    dump_path = os.environ.get("PNR_NET_DUMP")
    if not dump_path:
        raise RuntimeError("heatmap: PNR_NET_DUMP is not set")

    def public(name):
        return name and not name.startswith("$")

    with open(dump_path, "w") as dump:
        for cell_name, cell in ctx.cells:
            if str(cell.type) in ("MULT18X18D", "ALU54B", "DP16KD") and cell.bel:
                location = ctx.getBelLocation(cell.bel)
                dump.write(f"cell\t{cell_name}\t{cell.type}\t{location.x}\t{location.y}\n")
        for net_name, net in ctx.nets:
            points = []
            names = []
            if net.driver.cell is not None and net.driver.cell.bel:
                location = ctx.getBelLocation(net.driver.cell.bel)
                points.append((location.x, location.y))
                names.append(str(net.driver.cell.name))
            # the user list of a net can only be walked by a plain loop
            for user in net.users:
                if user.cell is not None and user.cell.bel:
                    location = ctx.getBelLocation(user.cell.bel)
                    points.append((location.x, location.y))
                    names.append(str(user.cell.name))
            # global clock nets use the clock tree, not the general routing
            if len(points) < 2 or str(net_name).startswith("$glbnet$"):
                continue
            label = next((name for name in [str(net_name)] + names if public(name)), str(net_name))
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            dump.write(f"net\t{net_name}\t{label}\t{min(xs)}\t{min(ys)}\t{max(xs)}\t{max(ys)}\t{len(points)}\n")

ITERATION = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+) overuse=(\d+)")

def read_iterations(log_path):
    if not os.path.isfile(log_path):
        sys.exit(f"heatmap: no router log at {log_path}")
    rows = []
    with open(log_path) as handle:
        for line in handle:
            match = ITERATION.search(line)
            if match:
                rows.append(tuple(int(value) for value in match.groups()))
    if not rows:
        sys.exit(f"heatmap: {log_path} holds no router2 iteration line")
    return rows


def read_map(path):
    import numpy
    columns = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.strip().rstrip(",")
            if not fields:
                continue
            try:
                columns.append([int(field) for field in fields.split(",")])
            except ValueError:
                sys.exit(f"heatmap: {path} line {number} is not a row of integers")
    if not columns or len(set(len(column) for column in columns)) != 1:
        sys.exit(f"heatmap: {path} is empty or ragged")
    # one line per tile column x, one field per tile row y
    return numpy.array(columns, dtype=float)


def heat_maps(prefix, kind):
    folder, stem = os.path.split(prefix)
    pattern = re.compile(re.escape(stem) + "_" + kind + r"_(\d+)\.csv$")
    found = {}
    for name in os.listdir(folder or "."):
        match = pattern.match(name)
        if match:
            found[int(match.group(1))] = os.path.join(folder, name)
    return found


def window(profile, share):
    # shortest index range that holds the given share of the total
    total = profile.sum()
    best = (0, len(profile) - 1)
    for start in range(len(profile)):
        running = 0.0
        for end in range(start, len(profile)):
            running += profile[end]
            if running >= share * total:
                if end - start < best[1] - best[0]:
                    best = (start, end)
                break
    return best


def group_of(label, depth):
    parts = [re.sub(r"\[.*?\]", "", part) for part in label.split(".")]
    return ".".join(parts[:depth]) if not label.startswith("$") else "(no hierarchy)"


def read_dump(path):
    if not os.path.isfile(path):
        sys.exit(f"heatmap: no net dump at {path}")
    nets, cells = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "net":
                    nets.append((fields[1], fields[2], *map(int, fields[3:8])))
                elif fields[0] == "cell":
                    cells.append((fields[1], fields[2], int(fields[3]), int(fields[4])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"heatmap: {path} line {number} is not a net or cell line")
    if not nets:
        sys.exit(f"heatmap: {path} holds no net")
    return nets, cells


def read_net_counts(path):
    # per net, the excess use summed over its overused wires
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name, _, count = line.rstrip("\n").rpartition(",")
            try:
                counts[name] = int(count)
            except ValueError:
                sys.exit(f"heatmap: {path} line {number} is not a net and a count")
    return counts


def main():
    parser = argparse.ArgumentParser(description="summarise the router2 congestion heat maps of a run")
    parser.add_argument("run", help="place and route folder (build/pnr/seed<n>...)")
    parser.add_argument("--iteration", type=int, help="heat map to analyse, the last one by default")
    parser.add_argument("--depth", type=int, default=2, help="hierarchy levels of a net group")
    parser.add_argument("--nets", type=int, default=15, help="nets to list")
    arguments = parser.parse_args()
    import numpy

    iterations = read_iterations(os.path.join(arguments.run, "nextpnr.log"))
    maps = heat_maps(os.path.join(arguments.run, "heat", "router2"), "congestion_by_coordinate")
    net_maps = heat_maps(os.path.join(arguments.run, "heat", "router2"), "congestion_by_net")
    if not maps:
        sys.exit(f"heatmap: no congestion_by_coordinate heat map in {arguments.run}/heat")
    chosen = arguments.iteration if arguments.iteration is not None else max(maps)
    if chosen not in maps or chosen not in net_maps:
        sys.exit(f"heatmap: no coordinate and net heat maps of iteration {chosen}")

    print(f"{'iter':>5s} {'wires':>9s} {'overused':>9s} {'overuse':>9s} {'map sum':>9s}")
    for iteration, wires, overused, overuse in iterations:
        total = read_map(maps[iteration]).sum() if iteration in maps else float("nan")
        print(f"{iteration:5d} {wires:9d} {overused:9d} {overuse:9d} {total:9.0f}")

    heat = read_map(maps[chosen])
    total = heat.sum()
    print(f"\niteration {chosen}: {total:.0f} bound wire uses on overused wires, "
          f"{int((heat > 0).sum())} tiles")
    if total == 0:
        return 0
    x0, x1 = window(heat.sum(1), 0.8)
    y0, y1 = window(heat.sum(0), 0.8)
    inner = heat[x0:x1 + 1, y0:y1 + 1].sum()
    print(f"80% window: columns {x0} to {x1}, rows {y0} to {y1}, "
          f"{inner:.0f} of {total:.0f} ({inner / total:.0%}) inside both")
    for low, high in ((0, 21), (22, 45), (46, 69), (70, heat.shape[1] - 1)):
        band = heat[:, low:high + 1].sum()
        print(f"rows {low:2d} to {high:2d}: {band:7.0f} ({band / total:.0%})")
    hottest = numpy.dstack(numpy.unravel_index(numpy.argsort(-heat, axis=None)[:10], heat.shape))[0]
    print("hottest tiles: " + ", ".join(f"({x},{y}) {heat[x, y]:.0f}" for x, y in hottest))

    nets, cells = read_dump(os.path.join(arguments.run, "placed_nets.tsv"))
    counts = read_net_counts(net_maps[chosen])
    labels = {name: label for name, label, *_ in nets}
    boxes = {name: box for name, _, *box, _ in nets}
    groups, window_groups = defaultdict(int), defaultdict(int)
    for name, count in counts.items():
        group = group_of(labels.get(name, name), arguments.depth)
        groups[group] += count
        box = boxes.get(name)
        if box and box[0] <= x1 and box[2] >= x0 and box[1] <= y1 and box[3] >= y0:
            window_groups[group] += count
    overuse = sum(counts.values())
    print(f"\nexcess use by net group, {overuse} in all, {len(counts)} nets "
          f"(second column: nets whose placed box meets the window)")
    for group, count in sorted(groups.items(), key=lambda item: -item[1])[:12]:
        print(f"  {count:7d} {window_groups[group]:7d}  {group}")
    print("\nnets with the largest excess use")
    for name, count in sorted(counts.items(), key=lambda item: -item[1])[:arguments.nets]:
        print(f"  {count:5d}  {name}  box {tuple(boxes[name]) if name in boxes else '?'}")

    rows = defaultdict(lambda: defaultdict(int))
    for name, kind, x, y in cells:
        if kind == "MULT18X18D":
            rows[y][group_of(name, arguments.depth)] += 1
    print("\nmultipliers by row")
    for y in sorted(rows):
        print(f"  row {y}: " + ", ".join(f"{group} {count}" for group, count in
                                         sorted(rows[y].items(), key=lambda item: -item[1])))
    return 0


if __name__ == "__main__" and "ctx" not in globals():
    sys.exit(main())
