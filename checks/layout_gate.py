#!/usr/bin/env python3
"""Hold the routed layout's own report to zero faults and met slack, less the misses that the pending list names.

Opens and dead ends, and the extraction that they stop, count as routing faults, which sign-off's routing check
judges too, so its pending row can name them. Nets with no wire at all never pass, and neither does a pin shape
of the routed DEF that reaches beyond its die area."""

import argparse
import re
import sys

# fault counts that must be zero, and the sign-off check whose pending row excuses each
COUNTS = {
    "unconstrained_endpoints": None,
    "unmatched_constraints": None,
    "illegal_macros": None,
    "unconnected_supplies": None,
    "unrouted_nets": None,
    "wiring_faults": "routing",
    "extraction_refused": "routing",
    "router_markers": "routing",
    "antenna_violations": "antenna",
}
SLACKS = {"setup_wns_ps": "slack", "hold_wns_ps": "slack"}

# DEF orientations as maps of a shape's offset from the pin's placement point
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}
# pin statements that carry no geometry
PIN_ATTRIBUTES = {"NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE"}


def read_pending(path, design):
    listed = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"(\S+)\s+\S+\s+\S+\s+\S+", line)
            if not match:
                sys.exit(f"layout-gate: FAIL {path}:{number} is not a pending row")
            # the own checks' rows have bare keys, and sign-off's are NAME:CHECK or NAME:CHECK:ITEM
            name, _, rest = match.group(1).partition(":")
            if name == design and rest:
                listed.add(rest.split(":")[0])
    return listed


def read_gate(path):
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.fullmatch(r"(\w+) (-?[0-9.]+(?:e[-+]?\d+)?)", line.strip())
            if not match:
                sys.exit(f"layout-gate: FAIL {path}:{number} cannot be read: {line.strip()!r}")
            values[match.group(1)] = float(match.group(2))
    return values


class DefError(Exception):
    pass


def read_points(words, where):
    points = []
    while words[:1] == ["("]:
        if len(words) < 4 or words[3] != ")":
            raise DefError(f"{where}: a point is not ( X Y )")
        try:
            points.append((int(words[1]), int(words[2])))
        except ValueError:
            raise DefError(f"{where}: a point is not ( X Y ) in database units") from None
        words = words[4:]
    if words:
        raise DefError(f"{where}: cannot read {' '.join(words)!r}")
    return points


def read_shape(keyword, words, where):
    name, words = words[0], words[1:]
    while words[:1] and words[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        words = words[2:]
    points = read_points(words, where)
    if keyword == "LAYER" and len(points) != 2 or keyword == "POLYGON" and len(points) < 3:
        raise DefError(f"{where}: {keyword} {name} has {len(points)} points")
    return name, points


def read_pin(words, where):
    ports = [{"shapes": [], "place": None}]
    clauses = []
    for word in words[2:]:
        if word == "+":
            clauses.append([])
        elif not clauses:
            raise DefError(f"{where}: cannot read {word!r} after the pin name")
        else:
            clauses[-1].append(word)
    for clause in clauses:
        if not clause:
            raise DefError(f"{where}: empty statement")
        keyword, rest = clause[0], clause[1:]
        if keyword in PIN_ATTRIBUTES or keyword.startswith("ANTENNA"):
            continue
        if keyword == "PORT":
            if ports[-1]["shapes"] or ports[-1]["place"]:
                ports.append({"shapes": [], "place": None})
        elif keyword in ("LAYER", "POLYGON") and rest:
            ports[-1]["shapes"].append(read_shape(keyword, rest, where))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if len(rest) != 5 or rest[4] not in ORIENTATIONS:
                raise DefError(f"{where}: cannot read {' '.join(clause)!r}")
            point = read_points(rest[:4], where)[0]
            ports[-1]["place"] = (point, rest[4])
        else:
            # a VIA's extent needs its definition, which this check does not read
            raise DefError(f"{where}: cannot read {' '.join(clause)!r}")

    shapes = []
    for port in ports:
        if port["shapes"] and not port["place"]:
            raise DefError(f"{where}: shapes without a placement")
        for layer, points in port["shapes"]:
            (origin_x, origin_y), orient = port["place"]
            moved = [ORIENTATIONS[orient](x, y) for x, y in points]
            xs = [origin_x + x for x, _ in moved]
            ys = [origin_y + y for _, y in moved]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def read_def_pins(path):
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS\b", text, re.S | re.M)
    for found, name in ((units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (section, "PINS section")):
        if not found:
            raise DefError(f"no {name} in {path}")
    corners = read_points(re.findall(r"[()]|[^\s()]+", die.group(1)), "DIEAREA")
    if len(corners) != 2:
        raise DefError(f"DIEAREA of {path} is not a rectangle")
    (x1, y1), (x2, y2) = corners
    die_box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    pins = {}
    line = text.count("\n", 0, section.start(2)) + 1
    body = section.group(2)
    entries = body.split(";")
    if entries.pop().strip():
        raise DefError(f"{path}: the last pin entry has no closing ;")
    for entry in entries:
        start = line + entry[:len(entry) - len(entry.lstrip())].count("\n")
        line += entry.count("\n")
        words = re.findall(r"[()]|[^\s()]+", re.sub(r"(^|\s)#[^\n]*", " ", entry))
        where = f"{path}:{start}"
        if len(words) < 2 or words[0] != "-":
            raise DefError(f"{where}: a pin entry does not start with - NAME")
        pins[words[1]] = read_pin(words, where)
    if not pins:
        raise DefError(f"no pins in {path}")
    if len(pins) != int(section.group(1)):
        raise DefError(f"{path} lists {int(section.group(1))} pins, {len(pins)} found")
    return int(units.group(1)), die_box, pins


def check_pins(path):
    dbu, die, pins = read_def_pins(path)
    shapes = 0
    outside = []
    bare = []
    for name, boxes in pins.items():
        if not boxes:
            bare.append(name)
        for layer, box in boxes:
            shapes += 1
            beyond = max(die[0] - box[0], die[1] - box[1], box[2] - die[2], box[3] - die[3])
            if beyond > 0:
                outside.append((name, layer, beyond))
    summary = f"{len(pins)} pins with {shapes} shapes inside the die"
    faults = []
    if outside:
        names = len({name for name, _, _ in outside})
        first = [f"{name} on {layer} by {beyond / dbu:.3f} um" for name, layer, beyond in outside[:3]]
        more = f" and {len(outside) - 3} more" if len(outside) > 3 else ""
        faults.append(f"{names} of {len(pins)} pins with {len(outside)} shapes outside the die "
                      f"({', '.join(first)}{more})")
    if bare:
        faults.append(f"{len(bare)} pins without a shape (such as {', '.join(bare[:3])})")
    return "; ".join(faults) or None, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gate")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF, whose pins are checked")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", default="mokolo_scl")
    arguments = parser.parse_args()

    try:
        values = read_gate(arguments.gate)
        listed = read_pending(arguments.pending, arguments.design)
        pin_fault, pin_summary = check_pins(arguments.def_path)
    except (OSError, DefError) as error:
        sys.exit(f"layout-gate: FAIL {error}")

    missing = [key for key in list(COUNTS) + list(SLACKS) + ["macros"] if key not in values]
    if missing:
        sys.exit(f"layout-gate: FAIL no {', '.join(missing)} in {arguments.gate}")
    if values["macros"] != 48:
        sys.exit(f"layout-gate: FAIL {values['macros']:.0f} macros, 48 expected")

    failures = []
    excused = []
    for key, check in COUNTS.items():
        if values[key] != 0:
            (excused if check in listed else failures).append(f"{key} {values[key]:.0f}")
    for key, check in SLACKS.items():
        if values[key] < 0:
            (excused if check in listed else failures).append(f"{key} {values[key]:.1f}")

    if pin_fault:
        failures.append(pin_fault)

    figures = f"setup {values['setup_wns_ps']:+.1f} ps, hold {values['hold_wns_ps']:+.1f} ps"
    if failures:
        print(f"layout-gate: FAIL {', '.join(failures)} ({figures})")
        return 1
    note = f", pending: {', '.join(excused)}" if excused else ""
    print(f"layout-gate: PASS no unconstrained endpoint, unmatched constraint, illegal macro, open supply or "
          f"unwired net; {pin_summary}; {figures}{note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
