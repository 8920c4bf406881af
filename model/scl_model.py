#!/usr/bin/env python3
"""Reference model of Mokolo-SCL, bit-exact to the number formats of the specification."""

import argparse
import json
import sys
from pathlib import Path

import numpy as np

PLANE_NAMES = ("luma", "cb", "cr")

HTAPS = 8
VTAPS = 4
PHASES = 32
ONE = 1 << 16

HRES_LIMIT = 2047
SAMPLE_MAX = 1023
SUM_BITS = 21

SB_COLUMNS = (64, 32, 32)
ROW_BEATS = (8, 4, 4)
SB_ROWS = (64, 32, 32)

SETUP_FIELDS = ("SRC_W", "SRC_H", "DST_W", "DST_H", "H_STEP", "V_STEP",
                "H_INIT_Y", "H_INIT_C", "V_INIT_Y", "V_INIT_C")

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


# coefficients

def read_coefficients(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        values.append(word - 0x10000 if word & 0x8000 else word)
    if len(values) != 2 * PHASES * HTAPS + 2 * PHASES * VTAPS:
        raise ValueError(f"{path}: {len(values)} coefficients, expected 768")
    return values


def register_value(values, bits):
    half = 1 << (bits - 1)
    return ((values & ((1 << bits) - 1)) ^ half) - half


def split_coefficients(coefficients):
    """Luma and chroma tables as the registers hold them, 10-bit horizontal and 8-bit vertical."""
    coefficients = np.asarray(coefficients, dtype=np.int64)
    h_size = PHASES * HTAPS
    v_size = PHASES * VTAPS
    horizontal = register_value(coefficients[:2 * h_size], 10)
    vertical = register_value(coefficients[2 * h_size:2 * h_size + 2 * v_size], 8)
    return {
        "h_luma": horizontal[:h_size].reshape(PHASES, HTAPS),
        "h_chroma": horizontal[h_size:].reshape(PHASES, HTAPS),
        "v_luma": vertical[:v_size].reshape(PHASES, VTAPS),
        "v_chroma": vertical[v_size:].reshape(PHASES, VTAPS),
    }


# geometry of one plane

def plane_geometry(setup, plane):
    chroma = plane > 0
    scale = 2 if chroma else 1
    return {
        "src_w": setup["SRC_W"] // scale,
        "src_h": setup["SRC_H"] // scale,
        "dst_w": setup["DST_W"] // scale,
        "dst_h": setup["DST_H"] // scale,
        "h_init": setup["H_INIT_C" if chroma else "H_INIT_Y"],
        "v_init": setup["V_INIT_C" if chroma else "V_INIT_Y"],
        "h_step": setup["H_STEP"],
        "v_step": setup["V_STEP"],
    }


def positions(init, step, count):
    position = init + step * np.arange(count, dtype=np.int64)
    return position >> 16, (position >> 11) & (PHASES - 1)


# rounding

def round_horizontal(acc):
    return np.clip((np.asarray(acc, dtype=np.int64) + 128) >> 8, -HRES_LIMIT, HRES_LIMIT)


def round_vertical(total):
    return np.clip((np.asarray(total, dtype=np.int64) + 32) >> 6, 0, SAMPLE_MAX)


# horizontal filter

def horizontal(rows, table, init, step, count):
    rows = np.asarray(rows, dtype=np.int64)
    width = rows.shape[1]
    centre, phase = positions(init, step, count)
    acc = np.zeros((rows.shape[0], count), dtype=np.int64)
    for tap in range(HTAPS):
        columns = np.clip(centre - 3 + tap, 0, width - 1)
        acc += rows[:, columns] * table[phase, tap]
    return round_horizontal(acc)


# vertical filter

def tap_set(position, height, table):
    """Distinct clamped rows of one output row, in increasing order, with their folded weights."""
    centre = position >> 16
    phase = (position >> 11) & (PHASES - 1)
    weights = {}
    for tap in range(VTAPS):
        row = min(max(centre - 1 + tap, 0), height - 1)
        weights[row] = weights.get(row, 0) + int(table[phase][tap])
    return sorted(weights.items())


def vertical_sums(hres, table, init, step, count):
    """Partial sums before rounding, accumulated in input row order as the engine does."""
    hres = np.asarray(hres, dtype=np.int64)
    height = hres.shape[0]
    limit = 1 << (SUM_BITS - 1)
    sums = np.zeros((count, hres.shape[1]), dtype=np.int64)
    for j in range(count):
        for row, weight in tap_set(init + j * step, height, table):
            assert -512 <= weight <= 511, "folded weight beyond 10 bits"
            sums[j] += weight * hres[row]
            assert np.all(sums[j] >= -limit) and np.all(sums[j] + 32 < limit), "partial sum beyond 21 bits"
    return sums


# whole picture

def scale_plane(samples, setup, plane, tables):
    geometry = plane_geometry(setup, plane)
    kind = "chroma" if plane else "luma"

    # bits 15 to 10 of a container and samples beyond the picture are ignored
    picture = np.asarray(samples, dtype=np.int64)[:geometry["src_h"], :geometry["src_w"]] & SAMPLE_MAX

    hres = horizontal(picture, tables["h_" + kind], geometry["h_init"], geometry["h_step"], geometry["dst_w"])
    sums = vertical_sums(hres, tables["v_" + kind], geometry["v_init"], geometry["v_step"], geometry["dst_h"])
    return round_vertical(sums)


def scale(setup, coefficients, planes):
    """Scales the three planes (luma, Cb, Cr) and returns the three output planes."""
    tables = split_coefficients(coefficients)
    return tuple(scale_plane(planes[plane], setup, plane, tables) for plane in range(3))


# segments and lane cycles

def sb_columns(setup):
    return (setup["SRC_W"] + 63) // 64


def segments(setup, plane):
    """Segment (superblock column) of every output column of a plane."""
    geometry = plane_geometry(setup, plane)
    centre, _ = positions(geometry["h_init"], geometry["h_step"], geometry["dst_w"])
    return np.minimum((centre + 4) // SB_COLUMNS[plane], sb_columns(setup) - 1)


def segment_outputs(setup, plane):
    """Number of outputs of a plane in each superblock column."""
    return np.bincount(segments(setup, plane), minlength=sb_columns(setup))


def superblock_cycles(setup, lanes):
    """Lane cycles of each superblock column, one input row at a time."""
    cycles = np.zeros(sb_columns(setup), dtype=np.int64)
    for plane in range(3):
        outputs = segment_outputs(setup, plane)
        per_row = np.maximum(ROW_BEATS[plane], -(-outputs // lanes))
        cycles += SB_ROWS[plane] * per_row
    return cycles


def expected_sb_cycles(setup, lanes):
    """Mean over the superblocks of a row that are not its last, or None for a one-column picture."""
    cycles = superblock_cycles(setup, lanes)
    if len(cycles) < 2:
        return None
    return float(np.mean(cycles[:-1]))


# setup rules

def check_setup(setup):
    """Returns the broken setup rules, an empty list for a legal setup."""
    broken = []
    for name in ("SRC_W", "SRC_H"):
        value = setup[name]
        if value % 2 or not 2 <= value <= 8192:
            broken.append(f"{name} {value} is not even in 2 to 8192")
    for name in ("DST_W", "DST_H"):
        value = setup[name]
        if value % 2 or value < 2:
            broken.append(f"{name} {value} is not even and at least 2")
    for name in ("H_STEP", "V_STEP"):
        value = setup[name]
        if not 2 * ONE <= value <= 8 * ONE:
            broken.append(f"{name} {value / ONE:g} is not in 2.0 to 8.0")
    for name in ("H_INIT_Y", "H_INIT_C", "V_INIT_Y", "V_INIT_C"):
        if not 0 <= setup[name] < 16 * ONE:
            broken.append(f"{name} {setup[name] / ONE:g} is not below 16.0")
    for name in ("BASE_Y", "BASE_CB", "BASE_CR", "STRIDE_Y", "STRIDE_C"):
        if name in setup and setup[name] % 16:
            broken.append(f"{name} {setup[name]:#x} is not a multiple of 16")
    if broken:
        return broken

    for plane in range(3):
        geometry = plane_geometry(setup, plane)
        for direction in ("h", "v"):
            size = geometry["src_w"] if direction == "h" else geometry["src_h"]
            count = geometry["dst_w"] if direction == "h" else geometry["dst_h"]
            last = (geometry[direction + "_init"] + (count - 1) * geometry[direction + "_step"]) >> 16
            if last > size - 1:
                broken.append(f"{PLANE_NAMES[plane]} {direction} last output at {last}, beyond {size - 1}")
    return broken


# test pictures

def pattern_plane(pattern, plane, width, height):
    name = pattern["name"]
    x = np.arange(width, dtype=np.uint64)[None, :]
    y = np.arange(height, dtype=np.uint64)[:, None]
    mask = np.uint64(0xFFFFFFFF)
    if name == "ramp":
        return ((3 * x + 5 * y + np.uint64(100 * plane)) & np.uint64(SAMPLE_MAX)).astype(np.int64)
    if name == "flat":
        return np.full((height, width), pattern["value"], dtype=np.int64)
    if name == "noise":
        start = (pattern.get("seed", 0) * 0x9E3779B1 + plane * 0x85EBCA77) & 0xFFFFFFFF
        h = (np.uint64(start) + y * np.uint64(0xC2B2AE3D) + x * np.uint64(0x27D4EB2F)) & mask
        h ^= h >> np.uint64(15)
        h = (h * np.uint64(0x2C1B3C6D)) & mask
        h ^= h >> np.uint64(12)
        return (h & np.uint64(SAMPLE_MAX)).astype(np.int64)
    raise ValueError(f"unknown pattern {name}")


def pattern_planes(setup, pattern):
    planes = []
    for plane in range(3):
        geometry = plane_geometry(setup, plane)
        planes.append(pattern_plane(pattern, plane, geometry["src_w"], geometry["src_h"]))
    return planes


# checksums

def checksum(plane):
    """32-bit sum of value * (index + 1) over the raster in row order."""
    values = np.asarray(plane, dtype=np.uint64).ravel()
    index = np.arange(1, values.size + 1, dtype=np.uint64)
    return int(np.sum((values * index) & np.uint64(0xFFFFFFFF), dtype=np.uint64) & np.uint64(0xFFFFFFFF))


# cases

def read_case(name, cases=CASES):
    cases = Path(cases)
    case = json.loads((cases / f"{name}.json").read_text())
    setup = {field: int(value) for field, value in case["setup"].items()}
    missing = [field for field in SETUP_FIELDS if field not in setup]
    if missing:
        raise ValueError(f"{name}.json: setup lacks {', '.join(missing)}")
    pattern = case["pattern"]
    if isinstance(pattern, str):
        pattern = {"name": pattern}
    coefficients = read_coefficients(cases / case["coefficients"])
    return setup, pattern, coefficients


def run_case(name, cases=CASES, lanes=4, out=None):
    out = out or sys.stdout
    setup, pattern, coefficients = read_case(name, cases)
    broken = check_setup(setup)

    print(f"case {name}", file=out)
    print(f"setup {setup['SRC_W']}x{setup['SRC_H']} to {setup['DST_W']}x{setup['DST_H']}, "
          f"steps {setup['H_STEP'] / ONE:.4f} {setup['V_STEP'] / ONE:.4f}, pattern {pattern['name']}", file=out)
    if broken:
        print("setup rules broken, output undefined: " + "; ".join(broken), file=out)
        return None
    print("setup rules met", file=out)

    outputs = scale(setup, coefficients, pattern_planes(setup, pattern))
    cycles = superblock_cycles(setup, lanes)
    mean = expected_sb_cycles(setup, lanes)
    runs = []
    for value in cycles.tolist():
        if runs and runs[-1][0] == value:
            runs[-1][1] += 1
        else:
            runs.append([value, 1])
    listed = ", ".join(f"{value}" if count == 1 else f"{value} x{count}" for value, count in runs)
    print(f"lanes {lanes} superblock cycles {listed}" + (f", sb_cycles {mean:.1f}" if mean is not None else ""),
          file=out)
    for plane, result in enumerate(outputs):
        print(f"{PLANE_NAMES[plane]:5} {result.shape[1]}x{result.shape[0]} checksum {checksum(result):08x}", file=out)
    return outputs


def main(argv=None):
    parser = argparse.ArgumentParser(description="Mokolo-SCL reference model")
    parser.add_argument("--case", required=True,
                        help="case NAME, read from NAME.json with keys setup, pattern and coefficients (a hex file name)")
    parser.add_argument("--cases", default=str(CASES), help="folder of the case files")
    parser.add_argument("--lanes", type=int, default=4)
    args = parser.parse_args(argv)
    if not (Path(args.cases) / f"{args.case}.json").exists():
        parser.error(f"no case file {args.case}.json in {args.cases}")
    outputs = run_case(args.case, args.cases, args.lanes)
    return 0 if outputs is not None else 2


if __name__ == "__main__":
    sys.exit(main())
