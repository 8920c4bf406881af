#!/usr/bin/env python3

import argparse
import gzip
import os
import re
import sys

UTILIZATION = 0.62
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_MAX = 0.72
ASPECT = 1.3
ASPECT_TOLERANCE = 0.05
KEEPOUT = 30.0
CHANNEL = 5.0
BANKS = 44
CONTEXTS = 4
CHAINS = 16
KEEPOUT_LAYERS = [f"M{index}" for index in range(1, 8)]
SIGNAL_LAYERS = "M2-M7"

# pin edge of the register files for each orientation: the LEF puts every pin on the left edge
PIN_EDGE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


class Failures:
    def __init__(self):
        self.lines = []

    def check(self, ok, text):
        self.lines.append(("pass" if ok else "FAIL") + "  " + text)
        return ok


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        master = pin = None
        with opener(path, "rt") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "blockages": [], "special": []}
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    dbu = design["dbu"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / dbu for value in die.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((int(x) / dbu, int(y) / dbu, (int(x) + int(count_x) * int(step_x)) / dbu))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][plain(name)] = (master, int(x) / dbu, int(y) / dbu, orient, status)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][plain(name)] = (master, None, None, None, "UNPLACED")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name or re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][plain(name.group(1))] = (
            layer.group(1) if layer else None,
            int(place.group(2)) / dbu if place else None,
            int(place.group(3)) / dbu if place else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = [(plain(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["nets"][plain(name.group(1))] = connections

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if not box:
            continue
        layer = re.search(r"- LAYER (\S+)", entry)
        design["blockages"].append((layer.group(1) if layer else "PLACEMENT",
                                    tuple(int(value) / dbu for value in box.groups())))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", section.group(1) if section else ""):
        half = int(width) / 2
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        xs = sorted((int(x1), int(x2)))
        ys = sorted((int(y1), int(y2)))
        if xs[0] == xs[1]:
            box = (xs[0] - half, ys[0], xs[1] + half, ys[1])
        else:
            box = (xs[0], ys[0] - half, xs[1], ys[1] + half)
        design["special"].append((layer, tuple(value / dbu for value in box)))
    return design


def read_places(path):
    text = open(path).read()
    places = {}
    for key in ("die_area", "core_area", "keepout", "ctx_strip"):
        match = re.search(r"set %s \{([^}]*)\}" % key, text)
        places[key] = tuple(float(value) for value in match.group(1).split())
    return places


def read_flow_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings.setdefault(match.group(1), match.group(2))
    return settings


def box_of(component, masters):
    master, x, y, orient, _ = component
    width, height = masters[master]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6
            and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--places", required=True, help="the floorplan's places, as written for the layout")
    parser.add_argument("--flow", required=True, help="the flow's make settings")
    parser.add_argument("--platform", required=True)
    args = parser.parse_args()

    lefs = [os.path.join(args.platform, "lef", name) for name in (
        "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")]
    missing = [path for path in lefs + [args.def_path, args.places, args.flow] if not os.path.exists(path)]
    if missing:
        print("FAIL  missing input: " + " ".join(missing))
        return 1
    masters = read_lef(lefs)
    design = read_def(args.def_path)
    places = read_places(args.places)
    settings = read_flow_settings(args.flow)
    result = Failures()
    components = design["components"]

    # outline and utilization
    die = design["die"]
    core = places["core_area"]
    core_w = core[2] - core[0]
    core_h = core[3] - core[1]
    result.check(all(abs(a - b) < 1e-3 for a, b in zip(die, places["die_area"])),
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um as planned")
    result.check(abs(core_w / core_h - ASPECT) <= ASPECT_TOLERANCE,
                 f"core {core_w:.2f} x {core_h:.2f} um, width over height {core_w / core_h:.3f}")
    unplaced = [name for name, component in components.items() if component[4] == "UNPLACED"]
    result.check(not unplaced, f"{len(unplaced)} unplaced instances" + (f", such as {unplaced[0]}" if unplaced else ""))
    unknown = sorted({component[0] for component in components.values() if component[0] not in masters})
    if not result.check(not unknown, "every master has a LEF view" + (": not " + " ".join(unknown) if unknown else "")):
        return report(result)
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for master, *_ in components.values():
        width, height = masters[master]["size"]
        kind = masters[master]["class"]
        if kind.startswith("BLOCK"):
            area["macros"] += width * height
        elif "WELLTAP" in kind or master.startswith("TAPCELL"):
            area["taps"] += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            area["cells"] += width * height
    placed = sum(area.values()) / (core_w * core_h)
    result.check(placed <= PLACED_UTILIZATION_MAX,
                 f"placed utilization {100 * placed:.1f}% (cells {area['cells']:.0f}, taps {area['taps']:.0f}, "
                 f"macros {area['macros']:.0f} um2), at most {100 * PLACED_UTILIZATION_MAX:.0f}%")
    units = os.path.join(os.path.dirname(args.places), "1_synth_units.txt")
    if result.check(os.path.exists(units), "synthesis cell area found"):
        synth_area = [float(line.split()[2]) for line in open(units) if line.startswith("total")][0]
        planned = (synth_area + area["taps"] + area["macros"]) / (core_w * core_h)
        result.check(abs(planned - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"outline utilization {100 * planned:.1f}% of synthesized cells, taps and macros, "
                     f"planned {100 * UTILIZATION:.0f}%")

    # keep-out
    keepout = places["keepout"]
    keep_w = keepout[2] - keepout[0]
    keep_h = keepout[3] - keepout[1]
    centre_x = (keepout[0] + keepout[2]) / 2
    centre_y = (keepout[1] + keepout[3]) / 2
    result.check(keep_w >= KEEPOUT and keep_h >= KEEPOUT and keep_w < KEEPOUT + 0.5 and keep_h < KEEPOUT + 0.6,
                 f"keep-out {keep_w:.2f} x {keep_h:.2f} um")
    result.check(abs(centre_x - (die[0] + die[2]) / 2) < 0.1 and abs(centre_y - (die[3] - die[1]) / 3) < 0.3,
                 f"keep-out centre ({centre_x:.2f}, {centre_y:.2f}) at the middle and a third of the height")
    inside = [name for name, component in components.items()
              if component[1] is not None and overlaps(box_of(component, masters), keepout)]
    result.check(not inside, f"no instance in the keep-out" + (f": {len(inside)}, such as {inside[0]}" if inside else ""))
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 0.27), keepout)]
    result.check(not rows, f"no row in the keep-out" + (f": {len(rows)}" if rows else ""))
    result.check(any(layer == "PLACEMENT" and covers(box, keepout) for layer, box in design["blockages"]),
                 "placement blockage over the keep-out")
    for layer in KEEPOUT_LAYERS:
        result.check(any(kind == layer and covers(box, keepout) for kind, box in design["blockages"]),
                     f"routing obstruction over the keep-out on {layer}")
    wires = [layer for layer, box in design["special"] if layer in KEEPOUT_LAYERS and overlaps(box, keepout)]
    result.check(not wires, "no supply wire on M1 to M7 in the keep-out" + (f": {len(wires)}" if wires else ""))

    # macros
    banks = {}
    contexts = {}
    for name, component in components.items():
        bank = re.search(r"u_psum/g_bank\[(\d+)\]\.u_bank/u_mem$", name)
        context = re.search(r"u_tile_in/g_ctx\[(\d+)\]\.u_ctx/u_mem$", name)
        if bank and component[0] == "fakeregfile_128x64":
            banks[int(bank.group(1))] = component
        elif context and component[0] == "fakeregfile_64x64":
            contexts[int(context.group(1))] = component
    result.check(sorted(banks) == list(range(BANKS)), f"{len(banks)} banks found by name, {BANKS} planned")
    result.check(sorted(contexts) == list(range(CONTEXTS)), f"{len(contexts)} context SRAMs found, {CONTEXTS} planned")
    for north, indexes in ((True, range(0, 22)), (False, range(22, 44))):
        row = [banks[index] for index in indexes if index in banks]
        # flush with the core, to within the M4 pitch that puts the pins on tracks
        edge_ok = all(abs((box_of(bank, masters)[3] if north else box_of(bank, masters)[1])
                          - (core[3] if north else core[1])) < 0.048 for bank in row)
        ordered = sorted(row, key=lambda bank: bank[1])
        faults = []
        for pair in range(len(ordered) // 2):
            west, east = ordered[2 * pair], ordered[2 * pair + 1]
            gap = box_of(east, masters)[0] - box_of(west, masters)[2]
            if PIN_EDGE.get(west[3]) != "east" or PIN_EDGE.get(east[3]) != "west" or abs(gap - CHANNEL) > 0.01:
                faults.append(f"pair {pair} ({west[3]}, {east[3]}, {gap:.2f} um)")
        side = "north" if north else "south"
        result.check(len(row) == 22 and edge_ok, f"banks {indexes.start}..{indexes.stop - 1} along the {side} edge")
        result.check(not faults and len(ordered) == 22,
                     f"{side} banks in 11 mirrored pairs, pin edges facing {CHANNEL} um channels"
                     + (": " + ", ".join(faults) if faults else ""))
    bank_gap = (core[1] + 33.6, core[3] - 33.6)
    for index, context in contexts.items():
        box = box_of(context, masters)
        result.check(PIN_EDGE.get(context[3]) == "east" and box[0] - core[0] < 10.0
                     and box[1] >= bank_gap[0] and box[3] <= bank_gap[1],
                     f"context SRAM {index} on the west edge between the bank rows, pins facing east")
    overlapping = [(a, b) for a in list(banks.values()) + list(contexts.values())
                   for b in list(banks.values()) + list(contexts.values())
                   if a is not b and overlaps(box_of(a, masters), box_of(b, masters))]
    result.check(not overlapping, "no macros overlap")

    # pins by edge
    def edge_of(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    wanted = [(r"s_axis_\w+(\[\d+\])?", "west"), (r"m_axi_\w+(\[\d+\])?", "east"),
              (r"ring_\w+(\[\d+\])?", "north"), (r"clk|rst_n", "north"), (r"scan_\w+(\[\d+\])?", "south")]
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        if x is None:
            wrong.append(f"{name} unplaced")
            continue
        side = next((edge for pattern, edge in wanted if re.fullmatch(pattern, name)), None)
        if side is None or edge_of(x, y) != side:
            wrong.append(f"{name} on the {edge_of(x, y)} edge")
        elif side in ("west", "east") and not bank_gap[0] <= y <= bank_gap[1]:
            wrong.append(f"{name} not between the bank rows")
        elif name in ("clk", "rst_n") and abs(x - (die[0] + die[2]) / 2) > 0.05 * (die[2] - die[0]):
            wrong.append(f"{name} off the centre")
        elif side == "south" and keepout[0] - 2.0 <= x <= keepout[2] + 2.0:
            wrong.append(f"{name} across from the keep-out")
    result.check(not wrong and design["pins"], f"{len(design['pins'])} pins on their edges"
                 + (": " + ", ".join(wrong[:5]) + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "") if wrong else ""))

    # scan chains
    by_pin = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            by_pin[connection] = net

    def driver(net):
        for comp, pin in design["nets"].get(net, []):
            if comp == "PIN":
                if pin in ("clk", "ring_clk"):
                    return ("PIN", pin)
                continue
            if masters[components[comp][0]]["pins"].get(pin) == "OUTPUT":
                return (comp, pin)
        return None

    def clock_root(comp):
        net = by_pin.get((comp, "CLK"))
        for _ in range(64):
            source = driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]][0]
            if master.startswith("ICG"):
                net = by_pin.get((source[0], "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", master):
                net = by_pin.get((source[0], "A"))
            else:
                return None
        return None

    def repeaters(net):
        for comp, pin in design["nets"].get(net, []):
            if comp != "PIN" and pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", components[comp][0]):
                yield by_pin.get((comp, "Y"))

    # the next scan input, or the port, behind a net and the buffers that repair put on it
    def follow(net, port):
        level = [net]
        for _ in range(16):
            found = [comp for net in level for comp, pin in design["nets"].get(net, []) if pin == "SI"]
            if ("PIN", port) in [connection for net in level for connection in design["nets"].get(net, [])]:
                return "PIN", found
            if found:
                return found[0] if len(found) == 1 else None, found
            level = [after for net in level for after in repeaters(net) if after]
        return None, []

    scan_flops = {name for name, component in components.items() if component[0].startswith("SDFH")}
    seen = set()
    lengths = []
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        net = by_pin.get(("PIN", f"scan_in[{chain}]"))
        order = []
        ends = False
        while net is not None:
            following, _ = follow(net, port)
            if following == "PIN":
                ends = True
                break
            if following is None or following in order:
                break
            order.append(following)
            net = by_pin.get((following, "QN"))
        roots = {clock_root(name) for name in order}
        domain = "ring_clk" if chain == 15 else "clk"
        last = order[-1] if order else ""
        result.check(ends and order and roots == {domain},
                     f"chain {chain}: {len(order)} flops from scan_in[{chain}] to scan_out[{chain}], "
                     f"clocks {' '.join(sorted(str(root) for root in roots)) or 'none'}")
        result.check(not re.search(r"(^|/)stage1(\$|$)", last), f"chain {chain} ends on {last or 'nothing'}, "
                     "not on the first stage of a synchronizer")
        seen.update(order)
        if chain < 15:
            lengths.append(len(order))
    result.check(lengths and max(lengths) - min(lengths) <= max(1, 0.01 * max(lengths)),
                 f"chains 0..14 balanced, {min(lengths or [0])} to {max(lengths or [0])} flops")
    result.check(seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on a chain")

    # flow settings
    result.check(settings.get("SIGNAL_LAYERS") == SIGNAL_LAYERS,
                 f"signal routing layers {settings.get('SIGNAL_LAYERS')}, planned {SIGNAL_LAYERS}")
    return report(result)


def report(result):
    failed = sum(line.startswith("FAIL") for line in result.lines)
    print("\n".join(result.lines))
    print(f"{len(result.lines) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
