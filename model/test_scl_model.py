import json
import random
from pathlib import Path

import numpy as np
import pytest

import scl_model as m

ONE = 1 << 16


def make_setup(src_w, src_h, dst_w, dst_h, h_step=2 * ONE, v_step=2 * ONE, h_init=0, v_init=0):
    return {"SRC_W": src_w, "SRC_H": src_h, "DST_W": dst_w, "DST_H": dst_h,
            "H_STEP": h_step, "V_STEP": v_step,
            "H_INIT_Y": h_init, "H_INIT_C": h_init, "V_INIT_Y": v_init, "V_INIT_C": v_init}


def make_coefficients(h_taps, v_taps):
    return list(h_taps) * m.PHASES * 2 + list(v_taps) * m.PHASES * 2


UNITY = make_coefficients([0, 0, 0, 256, 0, 0, 0, 0], [0, 64, 0, 0])


def naive_plane(samples, coefficients, src_w, src_h, dst_w, dst_h, h_init, v_init, h_step, v_step, chroma):
    h_base = 256 if chroma else 0
    v_base = 640 if chroma else 512
    out = []
    for j in range(dst_h):
        q_pos = v_init + j * v_step
        y, q = q_pos >> 16, (q_pos >> 11) & 31
        row = []
        for k in range(dst_w):
            p_pos = h_init + k * h_step
            x, p = p_pos >> 16, (p_pos >> 11) & 31
            total = 0
            for vt in range(4):
                r = min(max(y - 1 + vt, 0), src_h - 1)
                acc = 0
                for ht in range(8):
                    c = min(max(x - 3 + ht, 0), src_w - 1)
                    acc += coefficients[h_base + 8 * p + ht] * samples[r][c]
                hres = max(-2047, min(2047, (acc + 128) >> 8))
                total += coefficients[v_base + 4 * q + vt] * hres
            row.append(max(0, min(1023, (total + 32) >> 6)))
        out.append(row)
    return out


# unity coefficients

@pytest.mark.parametrize("h_step,v_step,h_init,v_init", [
    (2 * ONE, 2 * ONE, 0, 0),
    (2 * ONE, 2 * ONE, ONE // 2, ONE // 2),
    (5 * ONE // 2, 3 * ONE, ONE, 3 * ONE // 4),
    (8 * ONE, 8 * ONE, 7 * ONE, 7 * ONE),
])
def test_unity_subsamples(h_step, v_step, h_init, v_init):
    setup = make_setup(128, 64, 14, 6, h_step, v_step, h_init, v_init)
    assert m.check_setup(setup) == []
    planes = m.pattern_planes(setup, {"name": "noise", "seed": 3})
    outputs = m.scale(setup, UNITY, planes)
    for plane, result in enumerate(outputs):
        geometry = m.plane_geometry(setup, plane)
        ys, _ = m.positions(v_init, v_step, geometry["dst_h"])
        xs, _ = m.positions(h_init, h_step, geometry["dst_w"])
        assert np.array_equal(result, planes[plane][np.ix_(ys, xs)])


# edge folding

def test_fold_left_and_right_edges():
    row = [[10, 20, 30, 40, 50, 60, 70, 80]]
    table = np.array([[1, 2, 4, 8, 16, 32, 64, 129]] * m.PHASES)

    # columns -3 to 4 fold onto 0: 15*10 + 16*20 + 32*30 + 64*40 + 129*50 = 10440
    assert m.horizontal(row, table, 0, ONE, 1).tolist() == [[(10440 + 128) >> 8]]

    # columns 4 to 11 fold onto 7: 50 + 120 + 280 + 640 + 241*80 = 20370
    assert m.horizontal(row, table, 7 * ONE, ONE, 1).tolist() == [[(20370 + 128) >> 8]]


def test_fold_top_and_bottom_edges():
    table = np.array([[1, 2, 4, 57]] * m.PHASES)
    assert m.tap_set(0, 4, table) == [(0, 3), (1, 4), (2, 57)]
    assert m.tap_set(3 * ONE, 4, table) == [(2, 1), (3, 63)]

    hres = np.array([[100], [200], [300], [400]])
    sums = m.vertical_sums(hres, table, 0, 3 * ONE, 2)
    assert sums.tolist() == [[3 * 100 + 4 * 200 + 57 * 300], [1 * 300 + 63 * 400]]
    assert m.round_vertical(sums).tolist() == [[(18200 + 32) >> 6], [(25500 + 32) >> 6]]


def test_one_row_plane_folds_all_taps():
    table = np.array([[10, 20, 30, 4]] * m.PHASES)
    assert m.tap_set(0, 1, table) == [(0, 64)]


def test_whole_picture_matches_direct_sum():
    draw = random.Random(5)
    coefficients = ([draw.randint(-512, 511) for _ in range(512)]
                    + [draw.randint(-128, 127) for _ in range(256)])
    setup = make_setup(40, 24, 14, 8, 5 * ONE // 2, 11 * ONE // 4, 3 * ONE // 2, ONE // 3)
    assert m.check_setup(setup) == []
    planes = m.pattern_planes(setup, {"name": "noise", "seed": 9})
    outputs = m.scale(setup, coefficients, planes)
    for plane in range(3):
        g = m.plane_geometry(setup, plane)
        expected = naive_plane(planes[plane].tolist(), coefficients, g["src_w"], g["src_h"], g["dst_w"], g["dst_h"],
                               g["h_init"], g["v_init"], g["h_step"], g["v_step"], plane > 0)
        assert outputs[plane].tolist() == expected


# extremes and rounding

def test_worst_case_sum_with_saturation():
    coefficients = m.read_coefficients(m.CASES / "coef_extreme.hex")
    setup = make_setup(64, 64, 16, 16, 4 * ONE, 4 * ONE)
    planes = [np.full((64, 64), 1023), np.full((32, 32), 1023), np.full((32, 32), 1023)]
    tables = m.split_coefficients(coefficients)

    # 8 * -512 * 1023 saturates to -2047
    hres = m.horizontal(planes[0], tables["h_luma"], 0, 4 * ONE, 16)
    assert np.all(hres == -2047)

    sums = m.vertical_sums(hres, tables["v_luma"], 0, 4 * ONE, 16)
    assert np.all(sums == 4 * 2047 * 128)
    assert 4 * 2047 * 128 + 32 < 1 << 20

    luma, cb, cr = m.scale(setup, coefficients, planes)
    assert np.all(luma == 1023)
    assert np.all(cb == 0) and np.all(cr == 0)


@pytest.mark.parametrize("acc,expected", [
    (127, 0), (128, 1), (-128, 0), (-129, -1), (-384, -1), (-385, -2),
    (2047 * 256 + 127, 2047), (2048 * 256, 2047), (-2047 * 256 - 128, -2047), (-2049 * 256, -2047),
])
def test_horizontal_rounding(acc, expected):
    assert int(m.round_horizontal(acc)) == expected


def test_horizontal_rounding_through_the_filter():
    row = [[129, 128, 128, 77]]
    table = np.zeros((m.PHASES, 8), dtype=np.int64)
    table[0] = [0, 0, 0, -1, 0, 0, 0, 0]
    table[1] = [0, 0, 0, -3, 0, 0, 0, 0]
    table[2] = [0, 0, 0, -5, 0, 0, 0, 0]

    # phase 1 at column 1, phase 2 at column 3
    results = [m.horizontal(row, table, 0, ONE, 1), m.horizontal(row, table, ONE + (1 << 11), ONE, 1),
               m.horizontal(row, table, 3 * ONE + (2 << 11), ONE, 1)]
    assert [int(r[0][0]) for r in results] == [-1, -1, -2]


@pytest.mark.parametrize("total,expected", [
    (31, 0), (32, 1), (95, 1), (96, 2), (-32, 0), (-33, 0), (1023 * 64 + 31, 1023), (1023 * 64 + 32, 1023),
])
def test_vertical_rounding_and_clip(total, expected):
    assert int(m.round_vertical(total)) == expected


def test_vertical_rounding_is_arithmetic():
    assert (-33 + 32) >> 6 == -1
    assert int(m.round_vertical(-33)) == 0


# segments and cycles

def test_segments_at_2_to_1():
    setup = make_setup(256, 128, 128, 64, h_init=ONE // 2)
    luma = m.segments(setup, 0)
    for n in range(3):
        assert np.flatnonzero(luma == n).tolist() == list(range(max(0, 32 * n - 2), 32 * n + 30))
    assert np.flatnonzero(luma == 3).tolist() == list(range(94, 128))
    assert m.segment_outputs(setup, 1).tolist() == [14, 16, 16, 18]


def test_lane_cycles_at_2_to_1():
    setup = make_setup(256, 128, 128, 64, h_init=ONE // 2, v_init=ONE // 2)
    assert m.superblock_cycles(setup, 4).tolist() == [768, 768, 768, 896]
    assert m.expected_sb_cycles(setup, 4) == 768

    # at two lanes the first superblock, with two outputs fewer a row, is quicker
    assert m.superblock_cycles(setup, 2).tolist() == [1408, 1536, 1536, 1664]
    assert m.expected_sb_cycles(setup, 2) == (1408 + 2 * 1536) / 3


def test_lanes_3_cannot_keep_the_rate():
    setup = make_setup(256, 128, 128, 64, h_init=ONE // 2)
    assert m.superblock_cycles(setup, 3)[1] == 1088


# setup rules

def test_setup_rules_catch_each_fault():
    good = make_setup(128, 64, 64, 32)
    assert m.check_setup(good) == []
    faults = [("SRC_W", 127), ("SRC_H", 8194), ("DST_W", 0), ("DST_H", 3), ("H_STEP", 2 * ONE - 1),
              ("V_STEP", 8 * ONE + 1), ("V_INIT_C", 16 * ONE), ("DST_W", 66), ("DST_H", 34)]
    for field, value in faults:
        assert m.check_setup(dict(good, **{field: value})), f"{field} {value} passed"
    assert m.check_setup(dict(good, BASE_Y=0x1008))
    assert m.check_setup(dict(good, STRIDE_C=0x28))


def test_setup_rule_last_output_per_plane():
    # luma fits, chroma initial position pushes its last output past the plane
    setup = make_setup(128, 64, 64, 32)
    setup["H_INIT_C"] = 2 * ONE
    assert any("cb h" in fault for fault in m.check_setup(setup))


def test_every_case_meets_the_setup_rules():
    cases = sorted(m.CASES.glob("*.json"))
    assert cases, "no case files in tests/cases"
    for path in cases:
        setup, _, _ = m.read_case(path.stem, m.CASES)
        assert m.check_setup(setup) == [], path.name


# files, patterns and checksums

def test_coefficients_take_register_width():
    tables = m.split_coefficients([0x3FF] * 512 + [0x1FF] * 256)
    assert np.all(tables["h_luma"] == -1) and np.all(tables["h_chroma"] == -1)
    assert np.all(tables["v_luma"] == -1) and np.all(tables["v_chroma"] == -1)
    tables = m.split_coefficients([-512] * 512 + [127] * 256)
    assert np.all(tables["h_luma"] == -512) and np.all(tables["v_chroma"] == 127)


def test_coefficient_files():
    for path in sorted(m.CASES.glob("coef_*.hex")):
        values = m.read_coefficients(path)
        assert len(values) == 768
        assert all(-512 <= v <= 511 for v in values[:512]), path.name
        assert all(-128 <= v <= 127 for v in values[512:]), path.name
    values = m.read_coefficients(m.CASES / "coef_extreme.hex")
    assert values[0] == -512 and values[512] == -128 and values[767] == 127


def test_patterns():
    ramp = m.pattern_plane({"name": "ramp"}, 2, 400, 3)
    assert ramp[2, 399] == (3 * 399 + 5 * 2 + 200) & 1023

    h = (7 * 0x9E3779B1 + 1 * 0x85EBCA77 + 5 * 0xC2B2AE3D + 11 * 0x27D4EB2F) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    noise = m.pattern_plane({"name": "noise", "seed": 7}, 1, 12, 6)
    assert noise[5, 11] == h & 1023

    assert np.all(m.pattern_plane({"name": "flat", "value": 321}, 0, 4, 4) == 321)


def test_checksum():
    assert m.checksum([[1, 2], [3, 4]]) == 1 + 4 + 9 + 16
    big = np.full((2, 3), 1023)
    assert m.checksum(big) == sum(1023 * i for i in range(1, 7))
    assert m.checksum(np.full((4096, 4096), 1023)) == (1023 * (4096 * 4096) * (4096 * 4096 + 1) // 2) % (1 << 32)


def test_command_line(tmp_path, capsys):
    for path in m.CASES.glob("coef_*.hex"):
        (tmp_path / path.name).write_text(path.read_text())
    setup = make_setup(256, 128, 128, 64, h_init=ONE // 2, v_init=ONE // 2)
    (tmp_path / "two.json").write_text(json.dumps(
        {"setup": setup, "pattern": {"name": "noise", "seed": 1}, "coefficients": "coef_2to1.hex"}))
    assert m.main(["--case", "two", "--cases", str(tmp_path)]) == 0
    printed = capsys.readouterr().out
    assert "sb_cycles 768.0" in printed
    outputs = m.scale(setup, m.read_coefficients(tmp_path / "coef_2to1.hex"),
                      m.pattern_planes(setup, {"name": "noise", "seed": 1}))
    assert f"checksum {m.checksum(outputs[2]):08x}" in printed

    (tmp_path / "bad.json").write_text(json.dumps(
        {"setup": dict(setup, V_STEP=ONE), "pattern": "ramp", "coefficients": "coef_2to1.hex"}))
    assert m.main(["--case", "bad", "--cases", str(tmp_path)]) == 2
