#!/usr/bin/env python3

import argparse
import math
import re
import sys

SITE_W = 0.054
ROW_H = 0.270
UTILIZATION = 0.62
ASPECT = 1.3
CORE_MARGIN = 2.16

BANK_W = 8.36
BANK_H = 33.6
CTX_W = 8.36
CTX_H = 28.0
CHANNEL = 5.0
PAIR_W = 2 * BANK_W + CHANNEL
PAIRS = 11
BANKS = 44
CONTEXTS = 4
TAP_AREA = 0.108 * ROW_H
TAP_STEP = 25.0

KEEPOUT = 30.0
KEEPOUT_MARGIN_SITES = 18
KEEPOUT_MARGIN_ROWS = 4
CTX_INSET = 6.0
PIN_CLEARANCE = 2.0

# pin tracks of the kit (layer, offset, pitch)
M4_TRACK = (0.012, 0.048)
M5_TRACK = (0.012, 0.048)

# the register files' M4 pins stand 0.060 um above a multiple of 0.048 um from the lower edge in R0
REGISTER_FILE_PIN_Y = 0.060


def snap(value, step, mode=round):
    return mode(round(value / step, 6)) * step


def on_track(value, track):
    offset, pitch = track
    return offset + round((value - offset) / pitch) * pitch


# the router reaches a macro pin only on a track: the macro moves by less than a pitch, away from the core edge
def pins_on_track(y, height, flipped, mode):
    centre = height - REGISTER_FILE_PIN_Y if flipped else REGISTER_FILE_PIN_Y
    offset, pitch = M4_TRACK
    return offset + mode(round((y + centre - offset) / pitch, 6)) * pitch - centre


def read_ports(netlist):
    text = open(netlist).read()
    header = re.search(r"module\s+mokolo_scl\b(.*?)endmodule", text, re.S)
    if not header:
        sys.exit("floorplan: no module mokolo_scl in " + netlist)
    ports = []
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", header.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [(f"{name}[{bit}]", kind) for bit in range(low, high + 1)]
            else:
                ports.append((name, kind))
    return ports


def read_cell_area(units):
    for line in open(units):
        fields = line.split()
        if fields and fields[0] == "total":
            return float(fields[2])
    sys.exit("floorplan: no total line in " + units)


def spread(names, low, high):
    if len(names) == 1:
        return [(names[0], (low + high) / 2)]
    step = (high - low) / (len(names) - 1)
    return [(name, low + index * step) for index, name in enumerate(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--units", required=True, help="cell count and area by unit from synthesis")
    parser.add_argument("--macro-area", type=float, default=BANKS * BANK_W * BANK_H + CONTEXTS * CTX_W * CTX_H)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the frozen core size in um, in place of the one that the utilization gives")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # outline, from the starting utilization until the RTL is frozen, then the frozen one
    cell_area = read_cell_area(args.units)
    area = cell_area + args.macro_area
    core_area = area / UTILIZATION
    for _ in range(3):
        core_w = snap(math.sqrt(ASPECT * core_area), SITE_W)
        core_h = snap(core_area / core_w, ROW_H)
        taps = (core_h / ROW_H) * (core_w / TAP_STEP + 2)
        core_area = (area + taps * TAP_AREA) / UTILIZATION
    if args.core:
        core_w, core_h = snap(args.core[0], SITE_W), snap(args.core[1], ROW_H)
    if core_w < PAIRS * PAIR_W + 2 * SITE_W:
        sys.exit(f"floorplan: core width {core_w:.2f} um cannot hold a bank row of {PAIRS * PAIR_W:.2f} um")
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_w, CORE_MARGIN + core_h)
    die = (0.0, 0.0, core[2] + CORE_MARGIN, core[3] + CORE_MARGIN)
    die_w, die_h = die[2], die[3]

    # banks: luma 0..21 north, chroma 22..43 south, pairs mirrored about their channel
    row_x = core[0] + snap((core_w - PAIRS * PAIR_W) / 2, SITE_W)
    slots = {}
    for bank in range(BANKS):
        south = bank >= BANKS // 2
        index = bank % (BANKS // 2)
        pair, side = divmod(index, 2)
        x = row_x + pair * PAIR_W + side * (BANK_W + CHANNEL)
        # pins are on the left edge in R0: the west bank of a pair is flipped to face the channel
        if south:
            orient = "MX" if side else "R180"
            y = pins_on_track(core[1], BANK_H, True, math.ceil)
        else:
            orient = "R0" if side else "MY"
            y = pins_on_track(core[3] - BANK_H, BANK_H, False, math.floor)
        slots[f"bank {bank}"] = (x, y, orient)

    # context SRAMs along the west edge, pins facing east into the core
    gap_low = core[1] + BANK_H
    gap_high = core[3] - BANK_H
    free = gap_high - gap_low - CONTEXTS * CTX_H
    if free < (CONTEXTS + 1) * 1.0:
        sys.exit(f"floorplan: {gap_high - gap_low:.2f} um between the bank rows cannot hold the context SRAMs")
    ctx_gap = free / (CONTEXTS + 1)
    ctx_x = core[0] + CTX_INSET
    for ctx in range(CONTEXTS):
        y = gap_low + ctx_gap + ctx * (CTX_H + ctx_gap)
        slots[f"ctx {ctx}"] = (ctx_x, pins_on_track(y, CTX_H, False, round), "MY")

    # keep-out for the monitor, on whole rows and sites
    centre_x = die_w / 2
    centre_y = die_h / 3
    keepout = (snap(centre_x - KEEPOUT / 2, SITE_W, math.floor),
               snap(centre_y - KEEPOUT / 2, ROW_H, math.floor),
               snap(centre_x + KEEPOUT / 2, SITE_W, math.ceil),
               snap(centre_y + KEEPOUT / 2, ROW_H, math.ceil))
    if keepout[1] < gap_low + 2.0:
        sys.exit("floorplan: keep-out reaches the southern bank row")

    # pins
    ports = dict(read_ports(args.netlist))
    names = list(ports)
    edges = []

    def group(prefixes):
        return [name for name in names if any(re.fullmatch(prefix, name) for prefix in prefixes)]

    low = gap_low + PIN_CLEARANCE
    high = gap_high - PIN_CLEARANCE
    west = group([r"s_axis_tdata\[\d+\]", "s_axis_tvalid", "s_axis_tlast", "s_axis_tuser", "s_axis_tready"])
    edges += [("M4", die[0], y, name) for name, y in spread(west, low, high)]
    east = group([r"m_axi_aw\w+(\[\d+\])?", r"m_axi_w\w+(\[\d+\])?", r"m_axi_b\w+(\[\d+\])?"])
    edges += [("M4", die[2], y, name) for name, y in spread(east, low, high)]

    # clock root at the centre, ring beside it to the west
    edges += [("M5", centre_x, die[3], "clk"), ("M5", centre_x + 1.0, die[3], "rst_n")]
    ring = group([r"ring_in_\w+(\[\d+\])?", "ring_clk", "ring_rst_n", r"ring_out_\w+(\[\d+\])?"])
    edges += [("M5", x, die[3], name) for name, x in spread(ring, core[0] + 0.15 * core_w, centre_x - 4.0)]

    # scan: chain pins west to east in chain order, none across from the keep-out
    scan = ["scan_mode", "scan_en", "scan_in[15]", "scan_out[15]"]
    for chain in range(15):
        scan += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    span_low = core[0] + 4.0
    span_high = core[2] - 4.0
    blocked = (keepout[0] - 4.0, keepout[2] + 4.0)
    open_w = (span_high - span_low) - (blocked[1] - blocked[0])
    for index, name in enumerate(scan):
        x = span_low + (index + 0.5) * open_w / len(scan)
        if x > blocked[0]:
            x += blocked[1] - blocked[0]
        edges.append(("M5", x, die[1], name))

    placed = {name for _, _, _, name in edges}
    missing = [name for name in names if name not in placed]
    if missing:
        sys.exit("floorplan: no edge for " + " ".join(missing))

    with open(args.output, "w") as out:
        out.write(f"set die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}\n")
        out.write(f"set core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}\n")
        out.write(f"set keepout {{{keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}}}\n")
        # rows stop about a micron short of the keep-out, whose obstructions would cut their rails, and whose
        # edges the routes round it already crowd
        out.write(f"set keepout_rows {{{keepout[0] - KEEPOUT_MARGIN_SITES * SITE_W:.3f} "
                  f"{keepout[1] - KEEPOUT_MARGIN_ROWS * ROW_H:.3f} {keepout[2] + KEEPOUT_MARGIN_SITES * SITE_W:.3f} "
                  f"{keepout[3] + KEEPOUT_MARGIN_ROWS * ROW_H:.3f}}}\n")
        out.write(f"set ctx_strip {{{core[0]:.3f} {gap_low:.3f} {ctx_x + CTX_W:.3f} {gap_high:.3f}}}\n")
        out.write(f"set channel {CHANNEL}\n")
        out.write("set macro_slots {\n")
        for key, (x, y, orient) in slots.items():
            out.write(f"  {{{key}}} {{{x:.3f} {y:.3f} {orient}}}\n")
        out.write("}\n")
        out.write("set pin_places {\n")
        for layer, x, y, name in edges:
            track = M4_TRACK if layer == "M4" else M5_TRACK
            if layer == "M4":
                y = on_track(y, track)
            else:
                x = on_track(x, track)
            out.write(f"  {{{name}}} {layer} {x:.3f} {y:.3f}\n")
        out.write("}\n")

    print(f"floorplan: cells {cell_area:.0f} um2, macros {args.macro_area:.0f} um2, "
          f"core {core_w:.2f} x {core_h:.2f} um, die {die_w:.2f} x {die_h:.2f} um")


if __name__ == "__main__":
    main()
