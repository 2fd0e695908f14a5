"""Pad list, bond diagram and package check of evr_chip."""

import math
import os
import sys
import textwrap

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = "tests/package/pads.py"

# Package
# The specification gives only the lead count, so the body, pitch, lead
# length and paddle are assumed. Wires land on the inner lead ends.
BODY_UM = 10000.0
LEAD_PITCH_UM = 400.0
LEAD_LENGTH_UM = 400.0
LEAD_WIDTH_UM = 200.0
LEADS_PER_SIDE = 20
LEADS = 4 * LEADS_PER_SIDE
LEAD_SIDES = ("west", "south", "east", "north")
CORNER_LEAD_UM = (LEADS_PER_SIDE - 1) / 2 * LEAD_PITCH_UM
LEAD_TIP_UM = BODY_UM / 2 - LEAD_LENGTH_UM

# Longest bond wire
# The lower end of the 4.5 to 5 mm that is usual for gold wire in a leadframe
# package, since longer wires sweep in the mould.
WIRE_LIMIT_UM = 4500.0

# Die placement
# The die may sit off the body's centre where that shortens the longest wire.
# It must lie wholly on the paddle and keep every edge DIE_TO_LEAD_UM from the
# lead tips, which keeps each wire longer than that. A best place that gains
# less than OFFSET_GAIN_UM is not taken, since the assumed lead tips are far
# less certain than that.
PADDLE_UM = 6000.0
DIE_TO_LEAD_UM = 1000.0
OFFSET_GAIN_UM = 100.0
COARSE_STEP_UM = 100.0
FINE_STEPS_UM = (50.0, 20.0, 10.0)

# Pads by side
LINKS = [[f"fe{n}_clk", f"fe{n}_frame"] + [f"fe{n}_data[{bit}]" for bit in range(4)]
         for n in range(4)]
OUTPUT_LINK = [f"out_data[{bit}]" for bit in range(16)] + [
    "out_clk", "out_valid", "out_hold", "out_refclk"]
SIDE_SIGNALS = {
    "west": sorted(sum(LINKS, [])),
    "east": sorted(OUTPUT_LINK),
    "north": sorted(["core_clk", "rst_n", "ring_clk", "ring_din", "ring_dout", "ring_load",
                     "test_mode", "scan_en"]),
    "south": sorted(["tsync", "busy", "error"]),
}
SIDE_SUPPLIES = {
    "west": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "east": {"VDD": 1, "VSS": 1, "IOVDD": 1, "IOVSS": 1},
    "north": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
    "south": {"VDD": 2, "VSS": 2, "IOVDD": 1, "IOVSS": 1},
}
SUPPLY_NETS = ("VDD", "VSS", "IOVDD", "IOVSS")
PAD_TYPES = ("PAD_INPUT", "PAD_OUTPUT", "PAD_INOUT", "PAD_POWER")

failures = 0


def report(passed, target, detail):
    global failures
    if not passed:
        failures += 1
    print(f"{'PASS' if passed else 'FAIL'} {target}: {detail}")


def unescape(name):
    return name.replace("\\", "")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def outer_terminal(inst):
    # The bonded terminal is the one whose shapes reach the cell's outer edge
    for iterm in inst.getITerms():
        boxes = [box for pin in iterm.getMTerm().getMPins() for box in pin.getGeometry()]
        if boxes and min(box.yMin() for box in boxes) == 0:
            return iterm
    return None


def find_pads(block):
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_x, die_y = centre(die)
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() in PAD_TYPES]
    bonds = [inst for inst in block.getInsts() if inst.getMaster().getType() == "COVER"]

    pads = []
    for inst in cells:
        x, y = centre(inst.getBBox())
        distance = {"west": x - die.xMin(), "east": die.xMax() - x,
                    "south": y - die.yMin(), "north": die.yMax() - y}
        side = min(distance, key=distance.get)
        terminal = outer_terminal(inst)
        net = terminal.getNet() if terminal else None
        port = net.getBTerms()[0] if net is not None and net.getBTerms() else None
        if port is None:
            direction = "unconnected"
        elif port.getSigType() == "POWER":
            direction = "power"
        elif port.getSigType() == "GROUND":
            direction = "ground"
        else:
            direction = port.getIoType().lower()
        pads.append({
            "inst": inst,
            "name": unescape(inst.getName()),
            "cell": inst.getMaster().getName(),
            "side": side,
            "net": unescape(net.getName()) if net is not None else "",
            "signal": port is not None and port.getSigType() == "SIGNAL",
            "direction": direction,
            "bonds": [],
        })

    # Each bond pad belongs to the pad cell whose outer edge it sits on
    for bond in bonds:
        box = bond.getBBox()
        bond_x, bond_y = centre(box)
        for pad in pads:
            cell = pad["inst"].getBBox()
            if pad["side"] in ("west", "east"):
                aligned = cell.yMin() <= bond_y <= cell.yMax()
                touching = box.xMax() == cell.xMin() or box.xMin() == cell.xMax()
            else:
                aligned = cell.xMin() <= bond_x <= cell.xMax()
                touching = box.yMax() == cell.yMin() or box.yMin() == cell.yMax()
            if aligned and touching:
                pad["bonds"].append(bond)

    # Coordinates in um from the die centre
    for pad in pads:
        box = (pad["bonds"][0] if pad["bonds"] else pad["inst"]).getBBox()
        bond_x, bond_y = centre(box)
        pad["x_um"] = bond_x / units
        pad["y_um"] = bond_y / units
        pad["die_point"] = ((bond_x - die_x) / units, (bond_y - die_y) / units)
        pad["die_box"] = ((box.xMin() - die_x) / units, (box.yMin() - die_y) / units,
                          (box.xMax() - die_x) / units, (box.yMax() - die_y) / units)
    place_die(pads, (0.0, 0.0))
    return pads, bonds


def place_die(pads, offset):
    # Package coordinates in um, origin at the package centre
    dx, dy = offset
    for pad in pads:
        pad["point"] = (pad["die_point"][0] + dx, pad["die_point"][1] + dy)
        box = pad["die_box"]
        pad["box"] = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)


def lead_point(number):
    # Inner end of a lead, counted anticlockwise seen from the top with lead 1
    # at the west side's north end
    side = LEAD_SIDES[(number - 1) // LEADS_PER_SIDE]
    along = CORNER_LEAD_UM - ((number - 1) % LEADS_PER_SIDE) * LEAD_PITCH_UM
    if side == "west":
        return (-LEAD_TIP_UM, along)
    if side == "south":
        return (-along, -LEAD_TIP_UM)
    if side == "east":
        return (LEAD_TIP_UM, -along)
    return (along, LEAD_TIP_UM)


def turn(a, b, c):
    return (b[0] - a[0]) * (c[1] - a[1]) - (b[1] - a[1]) * (c[0] - a[0])


def segments_cross(first, second, touching=False):
    a, b = first
    c, d = second
    if touching:
        return turn(a, b, c) * turn(a, b, d) <= 0 and turn(c, d, a) * turn(c, d, b) <= 0
    return turn(a, b, c) * turn(a, b, d) < 0 and turn(c, d, a) * turn(c, d, b) < 0


def point_to_segment(point, start, end):
    dx = end[0] - start[0]
    dy = end[1] - start[1]
    t = ((point[0] - start[0]) * dx + (point[1] - start[1]) * dy) / (dx * dx + dy * dy)
    t = min(1.0, max(0.0, t))
    return math.hypot(start[0] + t * dx - point[0], start[1] + t * dy - point[1])


def clearance(wire, box):
    # Plan-view distance from a wire to a bond pad, 0 where it passes over it
    corners = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]
    for index in range(4):
        if segments_cross(wire, (corners[index], corners[(index + 1) % 4]), touching=True):
            return 0.0
    return min(point_to_segment(corner, *wire) for corner in corners)


def passes_over(wire, box):
    # Clip the wire to the box one axis at a time
    low, high = 0.0, 1.0
    for axis in (0, 1):
        start = wire[0][axis]
        step = wire[1][axis] - start
        if step == 0:
            if not box[axis] <= start <= box[axis + 2]:
                return False
            continue
        near, far = sorted(((box[axis] - start) / step, (box[axis + 2] - start) / step))
        low = max(low, near)
        high = min(high, far)
        if low > high:
            return False
    return True


def wire_clear(pad, lead, pads):
    wire = (pad["point"], lead_point(lead))
    low_x, high_x = sorted((wire[0][0], wire[1][0]))
    low_y, high_y = sorted((wire[0][1], wire[1][1]))
    for other in pads:
        box = other["box"]
        if other is pad or box[2] < low_x or box[0] > high_x or box[3] < low_y \
                or box[1] > high_y:
            continue
        if passes_over(wire, box):
            return False
    return True


def wire_clearance(pad, lead, pads):
    wire = (pad["point"], lead_point(lead))
    low_x = min(wire[0][0], wire[1][0])
    high_x = max(wire[0][0], wire[1][0])
    low_y = min(wire[0][1], wire[1][1])
    high_y = max(wire[0][1], wire[1][1])
    nearest = math.inf
    for other in pads:
        box = other["box"]
        if other is pad or box[2] < low_x - 100 or box[0] > high_x + 100 \
                or box[3] < low_y - 100 or box[1] > high_y + 100:
            continue
        nearest = min(nearest, clearance(wire, box))
    return nearest


def ring_order(pads):
    # Anticlockwise round the die centre from the direction of lead 1
    start = math.atan2(lead_point(1)[1], lead_point(1)[0]) - 1e-6
    return sorted(pads, key=lambda pad: (math.atan2(pad["die_point"][1], pad["die_point"][0])
                                         - start) % (2 * math.pi))


def match(order, allowed, cost):
    # Least total cost of an order-keeping assignment that uses only allowed
    # pairs, over every lead for the first pad, or None
    spare = LEADS - len(order)
    best = None
    for first in range(LEADS):
        totals = {}
        steps = []
        for index in range(len(order)):
            new_totals = {}
            back = {}
            for offset in range(index, index + spare + 1) if index else (0,):
                lead = (first + offset) % LEADS + 1
                if not allowed[index][lead]:
                    continue
                if index == 0:
                    new_totals[offset] = cost[index][lead]
                    continue
                candidates = [(totals[previous], previous) for previous in range(index - 1, offset)
                              if previous in totals]
                if candidates:
                    total, previous = min(candidates)
                    new_totals[offset] = total + cost[index][lead]
                    back[offset] = previous
            if not new_totals:
                break
            totals = new_totals
            steps.append(back)
        if len(steps) < len(order):
            continue
        offset = min(totals, key=lambda key: (totals[key], key))
        if best is not None and totals[offset] >= best[0]:
            continue
        offsets = [offset]
        for back in reversed(steps[1:]):
            offsets.append(back[offsets[-1]])
        offsets.reverse()
        best = (totals[offset], [(first + value) % LEADS + 1 for value in offsets])
    return best


def bottleneck(order, usable, length, cap):
    # Least longest wire of an order-keeping assignment that uses only usable
    # pairs and no wire over cap, over every lead for the first pad, or None
    spare = LEADS - len(order)
    best = None
    for first in range(LEADS):
        limit = cap if best is None else best
        worst = {}
        for index in range(len(order)):
            reached = {}
            running = math.inf if index else 0.0
            for offset in range(index, index + spare + 1) if index else (0,):
                if index:
                    running = min(running, worst.get(offset - 1, math.inf))
                    if running == math.inf:
                        continue
                lead = (first + offset) % LEADS + 1
                value = max(running, length[index][lead])
                if value <= limit and usable(index, lead):
                    reached[offset] = value
            if not reached:
                break
            worst = reached
        else:
            best = min(worst.values())
    return best


def lead_plan(order, pads, cap=math.inf):
    # The pads keep their anticlockwise order on the leads, so no two wires
    # cross, and no wire passes over another bond pad where that can be met.
    # Then the longest wire is made as short as it can be, and the sum of the
    # squared lengths least. Returns None when no plan that keeps the wires off
    # the bond pads stays within cap.
    leads = range(LEADS + 1)
    length = [[math.hypot(lead_point(lead)[0] - pad["point"][0],
                          lead_point(lead)[1] - pad["point"][1]) if lead else 0.0
               for lead in leads] for pad in order]
    checked = {}

    # Clearance is tested only for the pairs that the search reaches, since
    # testing every pair is most of the run time
    def usable(index, lead):
        if over_pads:
            return True
        if (index, lead) not in checked:
            checked[index, lead] = wire_clear(order[index], lead, pads)
        return checked[index, lead]

    over_pads = False
    longest = bottleneck(order, usable, length, cap)
    if longest is None:
        if cap < math.inf:
            return None
        over_pads = True
        longest = bottleneck(order, usable, length, cap)
    allowed = [[bool(lead) and length[index][lead] <= longest and usable(index, lead)
                for lead in leads] for index in range(len(order))]
    squares = [[value ** 2 for value in row] for row in length]
    total, assigned = match(order, allowed, squares)
    return {"over_pads": over_pads, "longest": longest, "squares": total, "leads": assigned}


def rank(plan):
    return (plan["over_pads"], plan["longest"], plan["squares"])


def assign_leads(order, pads, plan):
    if plan is None:
        return list(range(1, LEADS + 1)) if not order else []
    for pad, lead in zip(order, plan["leads"]):
        pad["lead"] = lead
        pad["length_um"] = math.hypot(lead_point(lead)[0] - pad["point"][0],
                                      lead_point(lead)[1] - pad["point"][1])
        pad["clearance_um"] = wire_clearance(pad, lead, pads)
    return sorted(set(range(1, LEADS + 1)) - set(plan["leads"]))


def offset_reach(block):
    # Largest move of the die centre from the package centre, in x and in y,
    # that keeps the die on the paddle and clear of the lead tips
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    room = min(PADDLE_UM / 2, LEAD_TIP_UM - DIE_TO_LEAD_UM)
    return (room - (die.xMax() - die.xMin()) / units / 2,
            room - (die.yMax() - die.yMin()) / units / 2)


def search_offset(order, pads, reach):
    # A coarse grid over the whole reach, then a pattern search at finer steps
    # from its best point. Each plan is only worked out as far as it can beat
    # the best so far.
    best = None

    def attempt(offset):
        nonlocal best
        if abs(offset[0]) > reach[0] or abs(offset[1]) > reach[1]:
            return False
        place_die(pads, offset)
        cap = math.inf if best is None or best[1]["over_pads"] else best[1]["longest"]
        plan = lead_plan(order, pads, cap)
        if plan is None or (best is not None and rank(plan) >= rank(best[1])):
            return False
        best = (offset, plan)
        return True

    attempt((0.0, 0.0))
    columns = int(reach[0] // COARSE_STEP_UM)
    rows = int(reach[1] // COARSE_STEP_UM)
    for column in range(-columns, columns + 1):
        for row in range(-rows, rows + 1):
            if column or row:
                attempt((column * COARSE_STEP_UM, row * COARSE_STEP_UM))

    for step in FINE_STEPS_UM:
        moved = True
        while moved:
            x, y = best[0]
            moved = False
            for dx in (-step, 0.0, step):
                for dy in (-step, 0.0, step):
                    if (dx or dy) and attempt((x + dx, y + dy)):
                        moved = True
    place_die(pads, (0.0, 0.0))
    return best


def choose_offset(block, order, pads):
    placement = {"reach": offset_reach(block), "offset": (0.0, 0.0), "best": None,
                 "plan": None}
    if not order or len(order) > LEADS:
        return placement
    centred = lead_plan(order, pads)
    placement["centred"] = centred["longest"]
    if min(placement["reach"]) >= 0:
        offset, plan = search_offset(order, pads, placement["reach"])
        place_die(pads, offset)
        nearest = min(wire_clearance(pad, lead, pads) for pad, lead in zip(order, plan["leads"]))
        placement["best"] = {"offset": offset, "longest": plan["longest"], "nearest": nearest}
        if plan["over_pads"] < centred["over_pads"] \
                or centred["longest"] - plan["longest"] >= OFFSET_GAIN_UM:
            placement["offset"] = offset
    place_die(pads, placement["offset"])
    placement["plan"] = lead_plan(order, pads)
    return placement


def describe_offset(offset):
    parts = [f"{abs(value):.0f} um {name[value > 0]}"
             for value, name in zip(offset, (("west", "east"), ("south", "north"))) if value]
    return " and ".join(parts) + " of the body's centre" if parts else "at the body's centre"


def side_pads(pads):
    # Each side in anticlockwise order from its start
    sides = {side: [pad for pad in pads if pad["side"] == side] for side in LEAD_SIDES}
    sides["west"].sort(key=lambda pad: -pad["y_um"])
    sides["south"].sort(key=lambda pad: pad["x_um"])
    sides["east"].sort(key=lambda pad: pad["y_um"])
    sides["north"].sort(key=lambda pad: -pad["x_um"])
    for members in sides.values():
        for position, pad in enumerate(members, 1):
            pad["position"] = position
    return sides


def corner_wire(block, pads, offset):
    # From the west pad site next to the die's north-west corner to lead 1
    west = [pad for pad in pads if pad["side"] == "west" and pad["bonds"]]
    if not west:
        return 0.0
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    cell = west[0]["inst"].getBBox()
    along = (cell.xMax() - die.xMin()) + (cell.yMax() - cell.yMin()) / 2
    across = centre(west[0]["bonds"][0].getBBox())[0] - die.xMin()
    x = (-(die.xMax() - die.xMin()) / 2 + across) / units + offset[0]
    y = ((die.yMax() - die.yMin()) / 2 - along) / units + offset[1]
    return math.hypot(lead_point(1)[0] - x, lead_point(1)[1] - y)


def contiguous(order, names):
    indices = sorted(order.index(name) for name in names if name in order)
    return len(indices) == len(names) and indices[-1] - indices[0] == len(names) - 1


def check(block, pads, bonds, sides, order, spare_leads, placement):
    signals = [pad for pad in pads if pad["signal"]]
    supplies = {net: sum(pad["net"] == net for pad in pads) for net in SUPPLY_NETS}
    report(len(pads) == 75 and len(bonds) == 75
           and all(len(pad["bonds"]) == 1 for pad in pads), "pad count",
           f"{len(pads)} pad cells (target 75), {len(bonds)} bond pads, "
           f"{sum(len(pad['bonds']) == 1 for pad in pads)} pad cells with exactly one bond pad")

    for side in ("west", "east", "north", "south"):
        names = [pad["net"] for pad in sides[side]]
        found = sorted(pad["net"] for pad in sides[side] if pad["signal"])
        counts = {net: names.count(net) for net in SUPPLY_NETS}
        target = len(SIDE_SIGNALS[side]) + sum(SIDE_SUPPLIES[side].values())
        passed = (len(names) == target and found == SIDE_SIGNALS[side]
                  and counts == SIDE_SUPPLIES[side])
        present = len(set(found) & set(SIDE_SIGNALS[side]))
        detail = (f"{len(names)} pads (target {target}), "
                  f"{present} of {len(SIDE_SIGNALS[side])} signals, "
                  f"supplies {' '.join(f'{net} {counts[net]}' for net in SUPPLY_NETS)}")
        stray = sorted(set(found) - set(SIDE_SIGNALS[side]))
        if stray:
            detail += ", not expected here: " + " ".join(stray)
        if side == "west":
            split = [group[0].split("_")[0] for group in LINKS if not contiguous(names, group)]
            passed = passed and not split
            detail += ", each link's six pads together" if not split else \
                ", split links: " + " ".join(split)
        if side == "east":
            together = contiguous(names, OUTPUT_LINK)
            link = [name for name in names if name in OUTPUT_LINK]
            middle = together and link.index("out_clk") in (9, 10)
            passed = passed and together and middle
            detail += ", output link together" if together else ", output link split"
            if "out_clk" in link:
                detail += f", out_clk {link.index('out_clk') + 1} of {len(link)}"
        report(passed, f"{side} pads", detail)

    report(supplies == {"VDD": 6, "VSS": 6, "IOVDD": 4, "IOVSS": 4}, "supply pads",
           " ".join(f"{net} {supplies[net]}" for net in SUPPLY_NETS)
           + " (target VDD 6 VSS 6 IOVDD 4 IOVSS 4)")

    ports = sorted(unescape(port.getName()) for port in block.getBTerms()
                   if port.getSigType() == "SIGNAL")
    bonded = {port: sum(pad["net"] == port and len(pad["bonds"]) == 1 for pad in signals)
              for port in ports}
    wrong = sorted(port for port, count in bonded.items() if count != 1)
    unbonded = sorted(pad["name"] for pad in pads if pad["direction"] == "unconnected")
    report(not wrong and not unbonded and len(signals) == len(ports), "ports bonded",
           f"{len(ports) - len(wrong)} of {len(ports)} signal ports on exactly one bond pad"
           + (", not once: " + " ".join(f"{port} ({bonded[port]})" for port in wrong)
              if wrong else "")
           + (", pads without a net: " + " ".join(unbonded) if unbonded else ""))

    wired = [pad for pad in order if "lead" in pad]
    wires = [(pad["point"], lead_point(pad["lead"])) for pad in wired]
    leads = [pad["lead"] for pad in wired]
    turns = sum(leads[index] > leads[(index + 1) % len(leads)] for index in range(len(leads)))
    crossings = sum(segments_cross(wires[first], wires[second])
                    for first in range(len(wires)) for second in range(first + 1, len(wires)))
    over = sorted(pad["net"] for pad in wired if pad["clearance_um"] <= 0)
    nearest = min(wired, key=lambda pad: pad["clearance_um"]) if wired else None
    report(len(wired) == len(pads) and turns == 1 and crossings == 0 and not over,
           "bond wire crossings",
           f"{len(wired)} wires to {len(set(leads))} leads, {crossings} crossings, leads "
           + ("in the pads' anticlockwise order" if turns == 1 else "out of the pads' order")
           + (f", {len(over)} wires over another bond pad ({' '.join(over)})" if over else
              f", nearest to another bond pad {nearest['clearance_um']:.1f} um "
              f"({nearest['net']})" if nearest else "")
           + f", not connected: {' '.join(str(lead) for lead in spare_leads)}")

    reach = placement["reach"]
    offset = placement["offset"]
    best = placement["best"]
    bounds = (f"paddle {PADDLE_UM / 1000:.1f} mm, {DIE_TO_LEAD_UM / 1000:.1f} mm to the lead "
              f"tips")
    if min(reach) < 0:
        detail = f"the die does not fit within the bounds ({bounds})"
    else:
        detail = (f"die centre at ({offset[0]:+.0f}, {offset[1]:+.0f}) um, allowed up to "
                  f"{reach[0]:.0f} x {reach[1]:.0f} um off the centre ({bounds})")
    if best:
        detail += (f", best found ({best['offset'][0]:+.0f}, {best['offset'][1]:+.0f}) um "
                   f"with longest wire {best['longest'] / 1000:.2f} mm against "
                   f"{placement['centred'] / 1000:.2f} mm centred")
    report(min(reach) >= 0 and abs(offset[0]) <= reach[0] and abs(offset[1]) <= reach[1]
           and bool(order), "die placement", detail)

    lengths = [pad["length_um"] for pad in wired]
    longest = max(wired, key=lambda pad: pad["length_um"]) if wired else None
    report(bool(lengths) and max(lengths) <= WIRE_LIMIT_UM, "bond wire length",
           f"{min(lengths) / 1000:.2f} to {max(lengths) / 1000:.2f} mm, longest "
           f"{longest['net']} to lead {longest['lead']}, limit {WIRE_LIMIT_UM / 1000:.2f} mm "
           f"(corner pad site to lead 1 {corner_wire(block, pads, offset) / 1000:.2f} mm)"
           if lengths else "no wires")


def write_pad_list(path, header, block, sides, spare_leads, placement):
    rows = [("Side", "Position", "Pad instance", "Cell", "Net", "Direction",
             "X (um)", "Y (um)", "Lead")]
    for side in LEAD_SIDES:
        for pad in sides[side]:
            rows.append((side, str(pad["position"]), pad["name"], pad["cell"], pad["net"],
                         pad["direction"], f"{pad['x_um']:.1f}", f"{pad['y_um']:.1f}",
                         str(pad.get("lead", ""))))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pads = [pad for members in sides.values() for pad in members]
    wired = [pad for pad in pads if "lead" in pad]
    by_side = []
    for side in LEAD_SIDES:
        numbers = [str(lead) for lead in spare_leads
                   if LEAD_SIDES[(lead - 1) // LEADS_PER_SIDE] == side]
        if numbers:
            listed = ", ".join(numbers[:-1]) + " and " + numbers[-1] if len(numbers) > 1 \
                else numbers[0]
            by_side.append(f"{listed} on the {side} side")
    spare = ", ".join(by_side[:-1]) + " and " + by_side[-1] if len(by_side) > 1 \
        else "".join(by_side)
    plural = "Leads" if len(spare_leads) > 1 else "Lead"

    # Results in words, with the misses named
    results = []
    if wired:
        longest = max(wired, key=lambda pad: pad["length_um"])
        nearest = min(wired, key=lambda pad: pad["clearance_um"])
        results.append(f"The wires are {min(pad['length_um'] for pad in wired) / 1000:.2f} to "
                       f"{longest['length_um'] / 1000:.2f} mm long.")
        if longest["length_um"] > WIRE_LIMIT_UM:
            results.append(f"The longest ({longest['net']} to lead {longest['lead']}) exceeds "
                           f"the {WIRE_LIMIT_UM / 1000:.1f} mm limit.")
        if nearest["clearance_um"] > 0:
            results.append(f"No wire passes over another bond pad, and the nearest "
                           f"({nearest['net']} to lead {nearest['lead']}) clears one by "
                           f"{nearest['clearance_um']:.1f} um in plan view.")
        else:
            over = sum(pad["clearance_um"] <= 0 for pad in wired)
            results.append(f"{over} wires pass over another bond pad, since no order of "
                           f"leads avoids it.")

    # Where the die sits, and why
    reach = placement["reach"]
    offset = placement["offset"]
    best = placement["best"]
    if min(reach) < 0:
        place = ("The die does not fit on the paddle with that distance to the leads, so it is "
                 "shown at the body's centre.")
    elif best is None:
        place = ""
    else:
        place = (f"The die's place is chosen together with the leads. Offsets from the body's "
                 f"centre were tried on a {COARSE_STEP_UM:.0f} um grid over the whole range and "
                 f"the best was refined in steps down to {FINE_STEPS_UM[-1]:.0f} um, each with "
                 f"its own lead plan under the rules above, and ranked in the same way. ")
        gain = placement["centred"] - best["longest"]
        if offset != (0.0, 0.0):
            place += (f"The die is placed {describe_offset(offset)}, where the longest wire "
                      f"is {best['longest'] / 1000:.2f} mm against "
                      f"{placement['centred'] / 1000:.2f} mm with the die centred.")
        elif best["offset"] == (0.0, 0.0) or gain <= 0:
            place += "No place does better than the centre, so the die is placed there."
        else:
            place += (f"The best place found is {describe_offset(best['offset'])}, where the "
                      f"longest wire would be {best['longest'] / 1000:.2f} mm and the nearest "
                      f"wire would clear another bond pad by {best['nearest']:.2f} um. That is "
                      f"only {gain / 1000:.2f} mm shorter than with the die centred, less than "
                      f"the {OFFSET_GAIN_UM / 1000:.1f} mm that we require before moving the "
                      f"die, because the assumed lead tips are far less certain than that. The "
                      f"die is therefore placed at the centre.")

    longest_wire = max((pad["length_um"] for pad in wired), default=0)
    paragraphs = [
        f"The {(die.xMax() - die.xMin()) / units / 1000:.3f} x "
        f"{(die.yMax() - die.yMin()) / units / 1000:.3f} mm die has {len(pads)} pads, bonded "
        f"to an {LEADS}-lead QFN. We assume a {BODY_UM / 1000:.0f} x {BODY_UM / 1000:.0f} mm "
        f"body with {LEADS_PER_SIDE} leads a side at {LEAD_PITCH_UM / 1000:.1f} mm pitch, each "
        f"{LEAD_LENGTH_UM / 1000:.1f} mm long, and each wire bonded at the inner end of its "
        f"lead. The die sits on a square paddle, assumed {PADDLE_UM / 1000:.1f} mm on a side "
        f"and centred in the body. The paddle comes with a leadframe that is not yet chosen, "
        f"so we took a size well between the die's longer side and the "
        f"{2 * LEAD_TIP_UM / 1000:.1f} mm square inside the lead tips, which lets the die move "
        f"without coming near the leads. The die must lie wholly on the paddle, and each edge "
        f"must stay at least {DIE_TO_LEAD_UM / 1000:.1f} mm from the lead tips so that no wire "
        f"is shorter than that, because we have no rule for short wires. Its centre may "
        f"therefore move up to {max(reach[0], 0) / 1000:.2f} mm east or west and "
        f"{max(reach[1], 0) / 1000:.2f} mm north or south of the body's centre. A bond wire "
        f"may be at most {WIRE_LIMIT_UM / 1000:.1f} mm long, the lower end of the 4.5 to 5 mm "
        f"that is usual for gold wire in a leadframe package. For comparison, a wire from the "
        f"west pad site next to the die corner to lead 1 is "
        f"{corner_wire(block, pads, offset) / 1000:.2f} mm long.",

        "Leads are counted anticlockwise seen from the top, with lead 1 at the north end of "
        "the west side. The lead numbers are a suggestion for the package drawing. They keep "
        "the pads' anticlockwise order, so no two wires cross, and keep every wire off the "
        "other bond pads where that is possible. Within those rules the longest wire is made "
        "as short as it can be, and then the sum of the squared wire lengths is kept least. "
        f"{plural} {spare} {'are' if len(spare_leads) > 1 else 'is'} not connected.",

        place,

        " ".join(results),

        f"The {WIRE_LIMIT_UM / 1000:.1f} mm limit is an assumption of the package plan, like "
        "the body size, lead pitch, lead length and paddle above, and no package drawing or "
        "assembly rule stands behind it. The statement of work names only an 80-lead QFN, so we "
        "took the lower end of the range usually allowed for gold wire in a moulded leadframe "
        "package, where longer wires sweep in the mould. The assembler's limit for the chosen "
        "leadframe, wire and mould compound replaces it, and that leadframe's inner lead ends "
        "and paddle replace the assumed ones, which moves every wire length above. A limit of "
        f"{longest_wire / 1000:.2f} mm or more would accept the wires as they are, and leads that "
        "reach closer to the die would shorten them.",

        "Positions count each side's pads anticlockwise, in the direction of the lead "
        "numbers. Bond pad centres are in die coordinates, with the origin at the die's "
        "south-west corner.",
    ]
    text = [f".. {header}", "", "Pads and bonding", "================", ""]
    for paragraph in paragraphs:
        text += [textwrap.fill(paragraph, 90), ""]
    text += [".. image:: bond_diagram.svg", "   :width: 100%", "", rule, line(rows[0]), rule]
    text += [line(row) for row in rows[1:]] + [rule, ""]
    with open(path, "w") as output:
        output.write("\n".join(text))


def write_bond_diagram(path, header, block, sides, spare_leads, offset):
    # 10 um a unit, package centre in the middle, north up
    scale = 0.1
    margin = 60.0
    size = BODY_UM * scale + 2 * margin
    height = size + margin / 2
    middle = size / 2
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    die_x, die_y = centre(die)

    def point(x_um, y_um):
        return middle + x_um * scale, middle - y_um * scale

    def rectangle(box):
        x, y = point(box[0], box[3])
        return (f'x="{x:.1f}" y="{y:.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                f'height="{(box[3] - box[1]) * scale:.1f}"')

    def package_box(rect):
        x = (rect.xMin() - die_x) / units + offset[0]
        y = (rect.yMin() - die_y) / units + offset[1]
        return (x, y, x + (rect.xMax() - rect.xMin()) / units,
                y + (rect.yMax() - rect.yMin()) / units)

    lines = [
        f"<!-- {header} -->",
        f'<svg xmlns="http://www.w3.org/2000/svg" width="{size:.0f}" height="{height:.0f}" '
        f'viewBox="0 0 {size:.0f} {height:.0f}" font-family="sans-serif">',
        f'<rect width="{size:.0f}" height="{height:.0f}" fill="white"/>',
        f'<text x="{middle:.0f}" y="{height - margin / 4:.0f}" font-size="12" '
        f'text-anchor="middle">evr_chip in QFN-{LEADS}, {BODY_UM / 1000:.0f} x '
        f'{BODY_UM / 1000:.0f} mm, top view</text>',
    ]

    # Package body and leads
    half = BODY_UM / 2
    lines.append(f'<rect {rectangle((-half, -half, half, half))} fill="none" stroke="black"/>')
    lines.append('<g fill="silver" stroke="black" stroke-width="0.5">')
    labels = []
    for lead in range(1, LEADS + 1):
        tip_x, tip_y = lead_point(lead)
        side = LEAD_SIDES[(lead - 1) // LEADS_PER_SIDE]
        outward = -1 if side in ("west", "south") else 1
        if side in ("west", "east"):
            ends = sorted((tip_x, tip_x + outward * LEAD_LENGTH_UM))
            box = (ends[0], tip_y - LEAD_WIDTH_UM / 2, ends[1], tip_y + LEAD_WIDTH_UM / 2)
            x, y = point(tip_x + outward * (LEAD_LENGTH_UM + 100), tip_y)
            anchor = "end" if side == "west" else "start"
            y += 3
        else:
            ends = sorted((tip_y, tip_y + outward * LEAD_LENGTH_UM))
            box = (tip_x - LEAD_WIDTH_UM / 2, ends[0], tip_x + LEAD_WIDTH_UM / 2, ends[1])
            x, y = point(tip_x, tip_y + outward * (LEAD_LENGTH_UM + 150))
            anchor = "middle"
            y += 3 if side == "north" else 6
        lines.append(f"<rect {rectangle(box)}/>")
        text = f"{lead} NC" if lead in spare_leads else str(lead)
        labels.append(f'<text x="{x:.1f}" y="{y:.1f}" text-anchor="{anchor}">{text}</text>')
    lines.append("</g>")
    lines.append('<g font-size="9">')
    lines += labels
    lines.append("</g>")

    # Die, pad cells and bond pads
    lines.append(f'<rect {rectangle(package_box(die))} fill="whitesmoke" stroke="black"/>')
    lines.append('<g fill="none" stroke="gray" stroke-width="0.5">')
    for side in LEAD_SIDES:
        for pad in sides[side]:
            lines.append(f'<rect {rectangle(package_box(pad["inst"].getBBox()))}/>')
    lines.append("</g>")
    lines.append('<g fill="goldenrod">')
    for side in LEAD_SIDES:
        for pad in sides[side]:
            lines.append(f'<rect {rectangle(pad["box"])}/>')
    lines.append("</g>")

    # Pad labels inside the pad ring
    lines.append('<g font-size="6">')
    for side in LEAD_SIDES:
        for pad in sides[side]:
            cell = package_box(pad["inst"].getBBox())
            cell_x = (cell[0] + cell[2]) / 2
            cell_y = (cell[1] + cell[3]) / 2
            if side == "west":
                x, y = point(cell[2] + 20, cell_y)
                attributes = f'x="{x:.1f}" y="{y + 2:.1f}"'
            elif side == "east":
                x, y = point(cell[0] - 20, cell_y)
                attributes = f'x="{x:.1f}" y="{y + 2:.1f}" text-anchor="end"'
            elif side == "north":
                x, y = point(cell_x, cell[1] - 20)
                attributes = f'transform="translate({x - 2:.1f} {y:.1f}) rotate(90)"'
            else:
                x, y = point(cell_x, cell[3] + 20)
                attributes = f'transform="translate({x + 2:.1f} {y:.1f}) rotate(-90)"'
            lines.append(f"<text {attributes}>{pad['net']}</text>")
    lines.append("</g>")

    # Bond wires
    lines.append('<g stroke="darkgoldenrod" stroke-width="0.6">')
    for side in LEAD_SIDES:
        for pad in sides[side]:
            if "lead" not in pad:
                continue
            x1, y1 = point(*pad["point"])
            x2, y2 = point(*lead_point(pad["lead"]))
            lines.append(f'<line x1="{x1:.1f}" y1="{y1:.1f}" x2="{x2:.1f}" y2="{y2:.1f}"/>')
    lines.append("</g>")
    lines.append("</svg>")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def default_database():
    build = os.path.join(ROOT, "build", "evr_chip")
    final = os.path.join(build, "6_final.odb")
    return final if os.path.isfile(final) else os.path.join(build, "3_place.odb")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else default_database()
    documents = sys.argv[2] if len(sys.argv) > 2 else os.path.join(ROOT, "doc")
    if not os.path.isfile(path):
        print(f"FAIL database: {path} does not exist")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()

    pads, bonds = find_pads(block)
    order = ring_order(pads)
    placement = choose_offset(block, order, pads)
    spare_leads = assign_leads(order, pads, placement["plan"])
    sides = side_pads(pads)
    layout = f" of {os.environ['PADS_LAYOUT']}" if os.environ.get("PADS_LAYOUT") else ""
    header = (f"Generated by {SCRIPT} from the {block.getName()} database "
              f"{os.path.basename(path)}{layout}. Do not edit.")
    write_pad_list(os.path.join(documents, "pads.rst"), header, block, sides, spare_leads,
                   placement)
    write_bond_diagram(os.path.join(documents, "bond_diagram.svg"), header, block, sides,
                       spare_leads, placement["offset"])
    check(block, pads, bonds, sides, order, spare_leads, placement)
    print(f"{failures} package checks failed" if failures else "pads match the package")
    sys.exit(1 if failures else 0)


main()
