"""DC current density of each supply segment against the technology LEF's limits."""

import argparse
import csv
import math
import os
import sys
from collections import defaultdict

import odb

FLOW_LEF = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SUFFIX = ".current.csv"
BUCKET_UM = 20.0
WORST_SHOWN = 10

# The solver merges nodes that lie closer than 10 um on a layer, so the
# nodes of a via's connection can sit up to that far from its cuts.
VIA_REACH_UM = 20.0


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def read_limits(path, problems):
    """Routing and cut layers in LEF order, and the average DC limit of each."""
    # The kit gives routing layers in mA per um of width and cut layers in
    # mA per cut.
    order = []
    limits = {}
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if layer is None:
                if words[0] == "LAYER" and len(words) == 2:
                    layer = {"name": words[1], "type": None}
                continue
            if words[0] == "END" and words[1:2] == [layer["name"]]:
                if layer["type"] in ("ROUTING", "CUT"):
                    order.append((layer["name"], layer["type"]))
                layer = None
            elif words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DCCURRENTDENSITY":
                try:
                    if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                        raise ValueError
                    limits[layer["name"]] = float(words[2])
                except ValueError:
                    problems.append(f"{path}:{number}: only a single AVERAGE figure is read: {line.strip()}")
    return order, limits


def current_files(paths, problems):
    files = []
    for path in paths:
        if os.path.isdir(path):
            found = sorted(os.path.join(path, name) for name in os.listdir(path) if name.endswith(SUFFIX))
            if not found:
                problems.append(f"{path}: no *{SUFFIX} in this folder")
            files += found
        elif not os.path.isfile(path):
            problems.append(f"{path}: missing")
        elif not path.endswith(SUFFIX):
            problems.append(f"{path}: the net is named by NET{SUFFIX}")
        else:
            files.append(path)
    return files


def read_rows(path, problems):
    rows = []
    if os.path.getsize(path) == 0:
        problems.append(f"{path}: empty")
        return rows
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            problems.append(f"{path}:1: header is not {','.join(HEADER)}")
            return rows
        for row in reader:
            where = f"{path}:{reader.line_num}"
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
                if not all(math.isfinite(value) for value in (*first[1:], *second[1:], amperes)):
                    raise ValueError
            except ValueError:
                problems.append(f"{where}: cannot read {','.join(row)}")
                continue
            rows.append((where, first, second, amperes))
    if not rows:
        problems.append(f"{path}: no segments")
    return rows


class Buckets:
    """Boxes filed by square tiles for nearby lookup."""

    def __init__(self, size):
        self.size = size
        self.boxes = []
        self.tiles = defaultdict(list)

    def add(self, box):
        index = len(self.boxes)
        self.boxes.append(box)
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                self.tiles[column, row].append(index)
        return index

    def near(self, low, high):
        seen = set()
        for column in range(low[0] // self.size, high[0] // self.size + 1):
            for row in range(low[1] // self.size, high[1] // self.size + 1):
                for index in self.tiles.get((column, row), ()):
                    if index not in seen:
                        seen.add(index)
                        yield index, self.boxes[index]

    def nearest(self, x, y, reach):
        best = None
        for index, box in self.near((x - reach, y - reach), (x + reach, y + reach)):
            gap = distance(box, x, y)
            if gap <= reach and (best is None or gap < best[0]):
                best = (gap, index)
        return None if best is None else best[1]


class Grid:
    """One supply net's metal by layer and its vias by cut layer."""

    def __init__(self, block, net, cut_layers):
        self.units = block.getDbUnitsPerMicron()
        self.tile = round(BUCKET_UM * self.units)
        self.metal = defaultdict(lambda: Buckets(self.tile))
        self.vias = defaultdict(lambda: Buckets(self.tile))
        self.cuts = defaultdict(list)

        # Wires, via enclosures and cuts
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    self.add_via(via.getBoxes(), x, y, cut_layers)
                else:
                    self.add_metal(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

        # Pins of cells, macros, pads and the block
        for iterm in net.getITerms():
            if not iterm.getInst().isPlaced():
                continue
            for layer, rect in iterm.getGeometries():
                self.add_metal(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None:
                        self.add_metal(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def add_metal(self, layer, box):
        self.metal[layer].add(box)

    def add_via(self, boxes, x, y, cut_layers):
        cuts = defaultdict(list)
        for box in boxes:
            layer = box.getTechLayer()
            shape = (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            if layer.getName() in cut_layers:
                cuts[layer.getName()].append(shape)
            else:
                self.add_metal(layer.getName(), shape)
        for layer, shapes in cuts.items():
            outline = (min(shape[0] for shape in shapes), min(shape[1] for shape in shapes),
                       max(shape[2] for shape in shapes), max(shape[3] for shape in shapes))
            self.vias[layer].add(outline)
            self.cuts[layer].append(len(shapes))

    def point(self, x, y):
        return round(x * self.units), round(y * self.units)

    def width(self, layer, x, y, along):
        """Width of the merged metal through (x, y) across a current along axis `along` (0 for x)."""
        across = 1 - along
        boxes = self.metal[layer]
        low = high = (x, y)[across]
        fixed = (x, y)[along]
        reached = False
        while True:
            start = [x, y]
            end = [x, y]
            start[across] = low
            end[across] = high
            grown = False
            for _, box in boxes.near(start, end):
                if not box[along] <= fixed <= box[along + 2]:
                    continue
                if box[across] > high or box[across + 2] < low:
                    continue
                reached = True
                if box[across] < low or box[across + 2] > high:
                    low = min(low, box[across])
                    high = max(high, box[across + 2])
                    grown = True
            if not grown:
                break
        return (high - low) / self.units if reached else None


def judge_net(net_name, rows, grid, order, limits, problems, results):
    routing = [name for name, kind in order if kind == "ROUTING"]
    between = {}
    for index, (name, kind) in enumerate(order[:-2]):
        if kind == "ROUTING" and order[index + 1][1] == "CUT" and order[index + 2][1] == "ROUTING":
            between[name, order[index + 2][0]] = order[index + 1][0]
    unlimited = set()

    def limit_of(layer, where):
        if layer not in limits:
            if layer not in unlimited:
                unlimited.add(layer)
                problems.append(f"{where}: {layer} has no DCCURRENTDENSITY in the LEF")
            return None
        return limits[layer]

    # Wire segments
    for where, first, second, amperes in rows:
        if first[0] not in routing or second[0] not in routing:
            problems.append(f"{where}: {first[0]} or {second[0]} is not a routing layer of the LEF")
            continue
        if first[0] != second[0]:
            continue
        layer = first[0]
        limit = limit_of(layer, where)
        if limit is None:
            continue
        start = grid.point(first[1], first[2])
        end = grid.point(second[1], second[2])
        along = 0 if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else 1
        widths = []
        for share in (0.5, 0.25, 0.75):
            x = round(start[0] + share * (end[0] - start[0]))
            y = round(start[1] + share * (end[1] - start[1]))
            widths.append(grid.width(layer, x, y, along))
        if widths[0] is None:
            problems.append(f"{where}: the segment's middle lies on no {layer} shape of {net_name}")
            continue

        # a segment of no length could carry its current either way
        if start == end:
            widths.append(grid.width(layer, start[0], start[1], 1))
        width = min(width for width in widths if width is not None)
        if width <= 0:
            problems.append(f"{where}: the {layer} shape under the segment has no width")
            continue
        capacity = limit * width
        results.append({"net": net_name, "layer": layer, "kind": "wire", "milliamperes": 1e3 * amperes,
                        "size": f"{width:.3f} um", "limit": capacity, "ratio": 1e3 * amperes / capacity,
                        "place": f"({first[1]:.3f}, {first[2]:.3f}) to ({second[1]:.3f}, {second[2]:.3f})"})

    # Vias in groups
    # The solver writes no cut count, and it joins cuts up to 10 um apart into
    # one connection. So every via row is linked to its nearest via, every via
    # to its nearest row, and each linked group's current is shared evenly by
    # its cuts.
    reach = round(VIA_REACH_UM * grid.units)
    via_rows = defaultdict(list)
    for where, first, second, amperes in rows:
        if first[0] == second[0] or first[0] not in routing or second[0] not in routing:
            continue
        pair = tuple(sorted((first[0], second[0]), key=routing.index))
        if pair not in between:
            problems.append(f"{where}: {first[0]} and {second[0]} are not adjacent routing layers")
            continue
        start = grid.point(first[1], first[2])
        end = grid.point(second[1], second[2])
        middle = ((start[0] + end[0]) // 2, (start[1] + end[1]) // 2)
        via_rows[between[pair]].append((where, middle, amperes))
    for layer, entries in sorted(via_rows.items()):
        limit = limit_of(layer, entries[0][0])
        if limit is None:
            continue
        vias = grid.vias[layer]
        middles = Buckets(grid.tile)
        for _, (x, y), _ in entries:
            middles.add((x, y, x, y))
        parent = {}

        def root(item):
            parent.setdefault(item, item)
            while parent[item] != item:
                parent[item] = parent[parent[item]]
                item = parent[item]
            return item

        for index, (where, (x, y), _) in enumerate(entries):
            via = vias.nearest(x, y, reach)
            if via is None:
                problems.append(f"{where}: no {layer} via of {net_name} within {VIA_REACH_UM:g} um")
                continue
            parent[root(("row", index))] = root(("via", via))
        for via, box in enumerate(vias.boxes):
            row = middles.nearest((box[0] + box[2]) // 2, (box[1] + box[3]) // 2, reach)
            if row is not None:
                parent[root(("via", via))] = root(("row", row))
        groups = defaultdict(lambda: {"amperes": 0.0, "cuts": 0, "box": None})
        for item in list(parent):
            group = groups[root(item)]
            kind, index = item
            if kind == "row":
                group["amperes"] += entries[index][2]
                continue
            group["cuts"] += grid.cuts[layer][index]
            box = vias.boxes[index]
            group["box"] = box if group["box"] is None else (
                min(box[0], group["box"][0]), min(box[1], group["box"][1]),
                max(box[2], group["box"][2]), max(box[3], group["box"][3]))
        for group in groups.values():
            if group["box"] is None:
                continue
            capacity = limit * group["cuts"]
            box = group["box"]
            results.append({"net": net_name, "layer": layer, "kind": "via",
                            "milliamperes": 1e3 * group["amperes"], "size": f"{group['cuts']} cuts",
                            "limit": capacity, "ratio": 1e3 * group["amperes"] / capacity,
                            "place": f"({box[0] / grid.units:.3f}, {box[1] / grid.units:.3f}) to "
                                     f"({box[2] / grid.units:.3f}, {box[3] / grid.units:.3f})"})


def load_block(path, lef):
    database = odb.dbDatabase.create()
    if path.endswith(".def"):
        odb.read_lef(database, lef)
        odb.read_def(database.getTech(), path)
    else:
        odb.read_db(database, path)
    return database.getChip().getBlock()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("inputs", nargs="+", help="ir folders or NET.current.csv files")
    parser.add_argument("--database", required=True, help="routed .odb, or a .def read over --lef")
    parser.add_argument("--lef", default=FLOW_LEF, help="technology LEF with the DCCURRENTDENSITY figures")
    arguments = parser.parse_args()

    problems = []
    results = []
    if not os.path.isfile(arguments.lef):
        problems.append(f"{arguments.lef}: missing")
    if not os.path.isfile(arguments.database):
        problems.append(f"{arguments.database}: missing")
    files = current_files(arguments.inputs, problems)
    if problems:
        return finish(problems, results)
    order, limits = read_limits(arguments.lef, problems)
    block = load_block(arguments.database, arguments.lef)
    cut_layers = {name for name, kind in order if kind == "CUT"}

    for path in files:
        net_name = os.path.basename(path)[:-len(SUFFIX)]
        rows = read_rows(path, problems)
        if not rows:
            continue
        net = block.findNet(net_name)
        if net is None:
            problems.append(f"{path}: {net_name} is not a net of {arguments.database}")
            continue
        grid = Grid(block, net, cut_layers)
        judge_net(net_name, rows, grid, order, limits, problems, results)

    print(f"limits from {arguments.lef}")
    return finish(problems, results)


def finish(problems, results):
    # Worst ratio by net and layer
    worst = {}
    counts = defaultdict(int)
    for result in results:
        key = (result["net"], result["layer"])
        counts[key] += 1
        if key not in worst or result["ratio"] > worst[key]["ratio"]:
            worst[key] = result
    if worst:
        print(f"{'net':<6} {'layer':<10} {'kind':<5} {'items':>7} {'worst mA':>10} {'size':>12} "
              f"{'limit mA':>10} {'ratio':>7}")
    for (net, layer), result in sorted(worst.items()):
        print(f"{net:<6} {layer:<10} {result['kind']:<5} {counts[net, layer]:>7} "
              f"{result['milliamperes']:>10.4f} {result['size']:>12} {result['limit']:>10.4f} "
              f"{result['ratio']:>7.3f}")

    # Worst segments and vias
    if results:
        print()
        print("worst segments and vias")
        for result in sorted(results, key=lambda item: item["ratio"], reverse=True)[:WORST_SHOWN]:
            print(f"  {result['ratio']:6.3f}  {result['net']} {result['layer']} {result['kind']} "
                  f"{result['place']}, {result['milliamperes']:.4f} mA over {result['size']}, "
                  f"limit {result['limit']:.4f} mA")

    over = [result for result in results if result["ratio"] > 1.0]
    for problem in problems[:20]:
        print(f"ERROR {problem}")
    if len(problems) > 20:
        print(f"ERROR and {len(problems) - 20} more")
    print()
    if over or problems or not results:
        print(f"FAIL current density: {len(over)} of {len(results)} items over their limit, "
              f"{len(problems)} input errors")
        return 1
    print(f"PASS current density: {len(results)} items within their limits")
    return 0


sys.exit(main())
