# Reference model tests

import math
import os
import random
import sys
from fractions import Fraction

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import (Config, ENTRY_PAIRS, Options, SourcePoint, TargetPixel, asr, config_writes,  # noqa: E402
                   entry_index, narrow, pack_source, pack_target, process_point, reciprocal, result_image, rhe,
                   rhu, ring_packet, run_frame, sat, unpack_source, unpack_target, frame_rows, RECIP_TABLE)
from model.gen_cases import aim, band_limits, directed_config, flat_target, end_rows, pixel  # noqa: E402
from model.icp import accumulate  # noqa: E402
from model.scene import Camera, room, rotation  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


# Rounding and saturation

@pytest.mark.parametrize("x, s, expected", [
    (5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4), (3, 1, 2), (-3, 1, -2), (1, 1, 0), (-1, 1, 0),
    (6, 2, 2), (10, 2, 2), (-6, 2, -2), (-10, 2, -2), (9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3),
    (1 << 23, 24, 0), (3 << 23, 24, 2), (5 << 23, 24, 2), (7 << 23, 24, 4), (-(1 << 23), 24, 0), (-(3 << 23), 24, -2),
    (12345, 0, 12345), (-12345, 0, -12345), ((1 << 42) + (1 << 30), 31, 2048), ((1 << 42) + (3 << 30), 31, 2050),
])
def test_rhe_corners(x, s, expected):
    assert rhe(x, s) == expected


def test_rhe_matches_exact_rounding():
    # round() of a Fraction rounds half to even
    for s in range(0, 9):
        for x in range(-700, 701):
            assert rhe(x, s) == round(Fraction(x, 1 << s)), (x, s)
    print("rhe agrees with exact rounding on 12,609 values")


@pytest.mark.parametrize("x, s, expected", [
    (3, 1, 2), (-3, 1, -1), (-1, 1, 0), (1, 1, 1), (-5, 2, -1), (-6, 2, -1), (-7, 2, -2), (9, 0, 9),
])
def test_rhu_corners(x, s, expected):
    assert rhu(x, s) == expected


def test_asr_floors():
    assert [asr(-1, 3), asr(-8, 3), asr(-9, 3), asr(7, 3), asr(8, 3)] == [-1, -1, -2, 0, 1]


@pytest.mark.parametrize("x, s, expected", [
    (32767, 0, 32767), (32768, 0, 32767), (-32768, 0, -32768), (-32769, 0, -32768),
    (65535, 1, 32767), (65533, 1, 32766), (-65537, 1, -32768), (-65539, 1, -32768), (-65535, 1, -32768),
    (32767 << 14 | 1 << 13, 14, 32767), (-(32768 << 14) - (1 << 13), 14, -32768),
    ((1 << 44), 31, 8192), (-(1 << 44), 31, -8192), (1 << 46, 31, 32767), (-(1 << 46), 31, -32768),
])
def test_narrow_saturates_after_rounding(x, s, expected):
    assert narrow(x, s) == expected


def test_sat_limits():
    assert [sat(1 << 19, 20), sat(-(1 << 19) - 1, 20), sat(-(1 << 19), 20)] == [(1 << 19) - 1, -(1 << 19), -(1 << 19)]


# Reciprocal

def test_reciprocal_table():
    assert RECIP_TABLE[0] == 16647160 and RECIP_TABLE[63] == 8421505
    assert all(RECIP_TABLE[i] > RECIP_TABLE[i + 1] for i in range(63))
    assert all(0 < t < 1 << 24 for t in RECIP_TABLE)


def test_reciprocal_whole_range():
    m = np.arange(1 << 23, 1 << 24, dtype=np.int64)
    y = np.array(RECIP_TABLE, dtype=np.int64)[(m >> 17) & 63]
    for _ in range(2):
        y = (y * ((1 << 25) - ((m * y) >> 23))) >> 24
    error = y - (2.0 ** 47) / m
    print(f"Yr - 2^47/m from {error.min():.4f} to {error.max():.4f} over 2^23 mantissas")
    assert error.min() > -1.05 and error.max() < 1.0
    assert y.max() < 1 << 24

    # the scalar model agrees with the vector one at every exponent
    rng = random.Random(7)
    for e in range(8, 23):
        for _ in range(200):
            z = rng.randrange(1 << e, 1 << (e + 1))
            yr, exponent = reciprocal(z)
            assert exponent == e and yr == y[(z << (23 - e)) - (1 << 23)]


def test_reciprocal_range_limits():
    assert reciprocal(255) is None and reciprocal(0) is None and reciprocal(-300) is None
    assert reciprocal(1 << 23) is None
    assert reciprocal(256) == (16777215, 8)
    assert reciprocal((1 << 23) - 1)[1] == 22


# Words and registers

def test_source_word_fields():
    assert pack_source(SourcePoint(0, 0, 0, 0, 0, 0, 0, pvalid=0, eof=1)) == 1 << 122
    assert pack_source(SourcePoint(0, 0, 0, 0, 0, 0, 0, pvalid=0, eor=1)) == 1 << 121
    assert pack_source(SourcePoint(-1, 0, 0, 0, 0, 0, 0, pvalid=1)) == (1 << 120) | 0xFFFFF
    assert pack_source(SourcePoint(0, 0, 0, 0, 0, -1, 4095, pvalid=0)) == (0xFFFF << 92) | (0xFFF << 108)
    rng = random.Random(3)
    for _ in range(500):
        point = SourcePoint(*(rng.randrange(-(1 << 19), 1 << 19) for _ in range(3)),
                            *(rng.randrange(-(1 << 15), 1 << 15) for _ in range(3)),
                            rng.randrange(4096), rng.randrange(2), rng.randrange(2), rng.randrange(2), rng.randrange(32))
        assert unpack_source(pack_source(point)) == point


def test_target_word_fields():
    assert pack_target(TargetPixel(0, 0, 0, 0, 0, 0, 0, eof=1)) == 1 << 117
    assert pack_target(TargetPixel(0xFFFFF, 0, 0, 0, 0, 0, -1)) == 0xFFFFF | (0xFFFF << 96)
    assert pack_target(TargetPixel(0, 0, 0, 0, 0xABC, 0, 0)) == 0xABC << 68
    pixel_value = TargetPixel(65536, -16384, 1, 2, 4095, -32768, 32767, 0, 1, 0x3FF)
    assert unpack_target(pack_target(pixel_value)) == pixel_value
    with pytest.raises(ValueError):
        pack_target(TargetPixel(1 << 20, 0, 0, 0, 0, 0, 0))


def test_ring_packet():
    assert ring_packet(1, 1, 0x14, 11) == [(1, 0x80010014), (0, 11)]
    assert ring_packet(0, 0x5A, 0x41) == [(1, 0x005A0041), (0, 0)]


def test_register_writes():
    config = config_writes([(0x14, 5), (0x14, 0), (0x14, 22), (0x13, 0), (0x13, 481), (0x13, 480)])
    assert config.lead == 5 and config.height == 480

    # bits above a field are dropped before the range test
    assert config_writes([(0x14, 0xFFFFFFE1)]).lead == 1
    assert config_writes([(0x14, 0x36)]).lead == 11

    # signed fields sign-extend on read
    config = config_writes([(0x03, 0x3FFFF), (0x16, 0x8000), (0x0E, 0x00800000)])
    assert config.rot[0] == -1 and config.normal_gate == -32768 and config.trans[2] == -(1 << 23)
    assert config.read(0x03) == 0xFFFFFFFF and config.read(0x16) == 0xFFFF8000

    # unlisted and read-only indices are refused
    assert Config().write(0x1C, 1) == (Config(), False)
    assert Config().write(0x20, 1) == (Config(), False)
    assert len(Config().writes()) == 25


def test_result_image_layout():
    results = run_frame(directed_config(height=4), [SourcePoint(0, 0, 0, 0, 0, 0, 0, pvalid=0, eof=1)],
                        flat_target(4))
    results.entries = [-(1 << 63) if e == 0 else e - 1 for e in range(28)]
    image = result_image(results)
    assert [index for index, _ in image] == list(range(0x20, 0x25)) + list(range(0x40, 0x78))
    values = dict(image)
    assert values[0x40] == 0 and values[0x41] == 0x80000000
    assert values[0x42] == 0 and values[0x43] == 0
    assert values[0x44] == 1 and values[0x45] == 0
    assert entry_index(0, 6) == 6 and entry_index(1, 1) == 7 and entry_index(6, 6) == 27
    assert [entry_index(i, j) for i, j in ENTRY_PAIRS] == list(range(28))


# Transform and sampling

def test_transform_rounding_and_normal_saturation():
    config = directed_config(rot=(131071, 0, 0, 0, -131072, 0, 0, 0, 65536), trans=(5, -7, 0), height=4)
    point = SourcePoint(3, 3, 65536, 20000, -20000, -16384, 0)
    slot = process_point(config, point, 0, [], 0)
    assert slot.transformed == (rhu(131071 * 3, 16) + 5, -6 - 7, 65536)
    assert slot.transformed[0] == 11
    assert slot.normal == (32767, 32767, -16384)


def test_sampling_order_free_and_exact():
    rng = random.Random(5)
    for _ in range(2000):
        fu, fv = rng.randrange(256), rng.randrange(256)
        corners = [rng.randrange(-(1 << 15), 1 << 15) for _ in range(4)]
        weights = [(256 - fu) * (256 - fv), fu * (256 - fv), (256 - fu) * fv, fu * fv]
        order = list(range(4))
        rng.shuffle(order)
        total = 0
        for k in order:
            total += weights[k] * corners[k]
        assert sum(weights) == 1 << 16
        value = asr(total + (1 << 15), 16)
        assert value == round(Fraction(total, 1 << 16) + Fraction(1, 10 ** 9))
        assert min(corners) <= value <= max(corners)


# Band rules

def _single(config, point, target, row=0):
    """Run one point on source row `row`, after rows made of one invalid word each."""
    source = [SourcePoint(0, 0, 0, 0, 0, 0, 0, pvalid=0, eor=1)] * row + [point._replace(eof=1)]
    return run_frame(config, source, target)


@pytest.mark.parametrize("lead", [1, 11, 21])
def test_band_window_limits(lead):
    config = directed_config(height=40, lead=lead)
    target = flat_target(40)
    checked = 0
    for s in range(0, 44, 3):
        low, high = band_limits(config, s)
        for v0 in (low - 1, low, high, high + 1):
            if not 0 <= v0 <= 39:
                continue
            accepted = low <= v0 <= high
            point = aim(config, pixel(100, 7), pixel(v0, 200), 65536)
            results = _single(config, point, target, row=s)
            assert (results.rejects, results.inliers_geo) == ((0, 1) if accepted else (1, 0)), (lead, s, v0)
            checked += 1
    print(f"LEAD {lead}: {checked} windows at the band limits")


def test_band_columns_and_frame_edges():
    config = directed_config(height=16)
    target = flat_target(16)
    for u, v, accepted in ((pixel(0), pixel(0), True), (pixel(-1, 255), pixel(3), False), (pixel(318, 255), pixel(3), True),
                           (pixel(319), pixel(3), False), (pixel(5), pixel(-1, 255), False),
                           (pixel(5), pixel(14, 255), True), (pixel(5), pixel(15), False)):
        results = _single(config, aim(config, u, v, 65536), target, row=8)
        assert results.rejects == (0 if accepted else 1), (u, v)


def test_short_frame_limits_rows():
    config = directed_config(height=40, lead=11)
    target = flat_target(26, end=False)[:25 * 320 + 100]
    target[-1] = target[-1]._replace(eof=1)
    rows, complete, status = frame_rows(target, 40)
    assert complete == 25 and status == 1
    for v0, accepted in ((23, True), (24, False), (25, False)):
        results = _single(config, aim(config, pixel(50), pixel(v0, 9), 65536), target, row=30)
        assert results.rejects == (0 if accepted else 1), v0


def test_frame_status():
    assert frame_rows(flat_target(4), 4)[1:] == (4, 0)
    assert frame_rows(flat_target(5), 4)[1:] == (4, 2)
    assert frame_rows(flat_target(3), 4)[1:] == (3, 1)
    target = flat_target(4)
    target = target[:-2] + [target[-2]._replace(eof=1)]
    assert frame_rows(target, 4)[1:] == (3, 1)


def test_band_bound_fixed_by_data():
    # using R only when the target frame had ended before the row started gives the same decisions
    rng = random.Random(11)
    for _ in range(20000):
        height, lead = rng.randrange(1, 481), rng.randrange(1, 22)
        complete, s = rng.randrange(0, height + 1), rng.randrange(0, 500)
        v0 = rng.randrange(-2, 482)
        always = v0 + 1 <= min(s + lead, height - 1, complete - 1)
        waited_for_rows = complete - 1 >= min(s + lead, height - 1)
        bound = min(s + lead, height - 1) if waited_for_rows else min(s + lead, height - 1, complete - 1)
        assert always == (v0 + 1 <= bound)


def test_rows_counted_from_markers():
    config = directed_config(height=24, lead=3)
    target = flat_target(24)
    invalid = SourcePoint(0, 0, 0, 0, 0, 0, 0, pvalid=0)
    off = aim(config, pixel(319), pixel(1), 65536)

    # the last point sits on the top row of the band of source row 3 only
    probe = aim(config, pixel(50), pixel(3 + 3 - 1, 10), 65536)
    source = end_rows([[invalid], [off], [invalid, off], [probe]])
    results = run_frame(config, source, target)
    assert results.source_rows == 4 and results.inliers_geo == 1 and results.rejects == 2

    # eor and eof on one word end one row
    source[-1] = source[-1]._replace(eor=1)
    assert run_frame(config, source, target).source_rows == 4

    # one row fewer puts the probe above the band
    source = end_rows([[invalid], [off, invalid, off], [probe]])
    results = run_frame(config, source, target)
    assert results.inliers_geo == 0 and results.rejects == 3


# Gates

def test_gates_at_limits():
    depth = 65536
    config = directed_config(height=8, depth_gate=800, normal_gate=12000, intensity_gate=100)
    target = flat_target(8, depth=depth, intensity=lambda c, r: 2000)

    def inliers(point):
        results = _single(config, point, target, row=2)
        return results.inliers_geo, results.inliers_pho
    at = aim(config, pixel(40), pixel(4), depth)
    assert inliers(at._replace(pz=depth + 800)) == (1, 1)
    assert inliers(at._replace(pz=depth - 801)) == (0, 0)
    assert inliers(at._replace(nz=-12000)) == (1, 1)
    assert inliers(at._replace(nz=-11999)) == (0, 0)
    assert inliers(at._replace(intensity=2100)) == (1, 1)
    assert inliers(at._replace(intensity=1899)) == (1, 0)

    # a zero depth gates the point even where its weight is zero
    holes = list(target)
    holes[4 * 320 + 41] = holes[4 * 320 + 41]._replace(depth=0)
    results = run_frame(config, [at._replace(eof=1)], holes)
    assert results.inliers_geo == 0 and results.rejects == 0


# Accumulation

def test_wrap_and_sticky_overflow():
    entries = [(1 << 63) - 10] + [0] * 27
    row = (1, 0, 0, 0, 0, 0, 0)
    overflow = accumulate(entries, 0, 9, row)
    assert entries[0] == (1 << 63) - 1 and overflow == 0
    overflow = accumulate(entries, overflow, 1, row)
    assert entries[0] == -(1 << 63) and overflow == 1

    # coming back across the limit leaves the bit set
    overflow = accumulate(entries, overflow, 65535, (-1, 0, 0, 0, 0, 0, 0))
    assert entries[0] == -(1 << 63) + 65535 and overflow == 1

    # negative overflow on an off-diagonal entry
    entries = [0] * 28
    entries[1] = -(1 << 63) + 5
    overflow = accumulate(entries, 0, 3, (2, -1, 0, 0, 0, 0, 0))
    assert entries[1] == (1 << 63) - 1 and overflow == 0b10 | 0


def test_wrap_free_bound():
    largest = 65535 * (1 << 30)
    assert 2 * 65536 * largest < 1 << 63
    entries = [0] * 28
    overflow = 0
    row = (-32768,) * 7
    for _ in range(65537):
        overflow = accumulate(entries, overflow, 65535, row)
        overflow = accumulate(entries, overflow, 65535, row)
    assert overflow == 0
    overflow = accumulate(entries, overflow, 65535, row)
    overflow = accumulate(entries, overflow, 65535, row)
    assert overflow == (1 << 28) - 1


def test_accumulation_order_free_modulo():
    rng = random.Random(13)
    updates = [(rng.randrange(65536), tuple(rng.randrange(-32768, 32768) for _ in range(7))) for _ in range(3000)]
    forward, backward = [1 << 62] * 28, [1 << 62] * 28
    for weight, row in updates:
        accumulate(forward, 0, weight, row)
    for weight, row in reversed(updates):
        accumulate(backward, 0, weight, row)
    assert forward == backward


# Pose from the accumulated system

def _scene_frame(height):
    config = Config(fx=4800, fy=4800, cx=160 * 256 - 128, cy=(height // 2) * 256 - 128, height=height, lead=11,
                    depth_gate=1600, normal_gate=11585, intensity_gate=1000, shift_geo=15, shift_pho=12,
                    weight_geo=256, weight_pho=16)
    camera = Camera.from_config(config)
    scene = room()
    target = scene.render_target(camera, height, holes=97)
    truth = rotation((0.3, 1.0, 0.2), 0.25 * math.pi / 180)
    source = scene.render_source(camera, height, 320, truth, (32.0, -16.0, 48.0))
    return config, source, target, truth, np.array([2.0, -1.0, 3.0])


def _solve(entries):
    system = np.zeros((7, 7))
    for e, (i, j) in enumerate(ENTRY_PAIRS):
        system[i, j] = system[j, i] = float(entries[e])
    return -np.linalg.solve(system[:6, :6], system[:6, 6])


def _float_system(config, source, results, rows, bits):
    rot = np.array(config.rot, float).reshape(3, 3) / 65536
    system = np.zeros((7, 7))
    for point, slot in zip(source, results.points):
        if not (slot.w_geo or slot.w_pho):
            continue
        p = rot @ np.array([point.px, point.py, point.pz], float) + np.array(config.trans, float)
        normal = rot @ np.array([point.nx, point.ny, point.nz], float)
        x, y = p[0] / p[2], p[1] / p[2]
        u = config.fx / 16 * x + config.cx / 256
        v = config.fy / 16 * y + config.cy / 256
        u0, v0 = slot.u >> 8, slot.v >> 8
        fu, fv = u - u0, v - v0

        def corner(c, r):
            return np.array(rows[r][c], float)
        sample = ((1 - fu) * (1 - fv) * corner(u0, v0) + fu * (1 - fv) * corner(u0 + 1, v0)
                  + (1 - fu) * fv * corner(u0, v0 + 1) + fu * fv * corner(u0 + 1, v0 + 1))
        zt, it, gxt, gyt = sample[0], sample[4], sample[5], sample[6]
        n = normal + sample[1:4]
        scale = 2.0 ** bits
        geo = [p[1] * n[2] - p[2] * n[1], p[2] * n[0] - p[0] * n[2], p[0] * n[1] - p[1] * n[0],
               n[0] * scale, n[1] * scale, n[2] * scale, (p[2] - zt) * (p @ n) / p[2]]
        gx, gy = gxt * config.fx, gyt * config.fy
        pho = [-(gx * x * y + gy * (1 + y * y)), gx * (1 + x * x) + gy * x * y, gy * x - gx * y,
               gx / p[2] * scale, gy / p[2] * scale, -(gx * x + gy * y) / p[2] * scale, (it - point.intensity) * 256]
        geo = np.array(geo) / 2.0 ** config.shift_geo
        pho = np.array(pho) / 2.0 ** config.shift_pho
        system += slot.w_geo * np.outer(geo, geo) + slot.w_pho * np.outer(pho, pho)
    return -np.linalg.solve(system[:6, :6], system[:6, 6])


ROTATION_TOLERANCE = 3e-4   # radians
TRANSLATION_TOLERANCE = 0.3  # mm


def test_pose_matches_float_solution():
    config, source, target, truth, translation = _scene_frame(48)
    rows, _, _ = frame_rows(target, config.height)
    errors = {}
    for bits in (13, 0):
        results = run_frame(config, source, target, Options(translation_bits=bits), keep_points=True)
        reference = _float_system(config, source, results, rows, bits)
        try:
            solved = _solve(results.entries)
        except np.linalg.LinAlgError:
            solved = np.full(6, np.inf)
        to_mm = 2.0 ** bits / 16
        rotation_error = np.abs(solved[:3] - reference[:3]).max()
        translation_error = np.abs(solved[3:] - reference[3:]).max() * to_mm
        errors[bits] = (rotation_error, translation_error)
        print(f"translation scale 2^{bits}: {results.inliers_geo} inliers, rotation {solved[:3]} rad, "
              f"translation {solved[3:] * to_mm} mm; off the float solution by {rotation_error:.2e} rad "
              f"and {translation_error:.3f} mm")
        if bits:
            assert sum(1 for p in results.points if p.w_geo for x in p.geo_row if abs(x) >= 32767) == 0

            # the float solution itself recovers the known pose
            matrix = np.array(truth).reshape(3, 3)
            axis = np.array([matrix[2, 1] - matrix[1, 2], matrix[0, 2] - matrix[2, 0], matrix[1, 0] - matrix[0, 1]]) / 2
            assert np.abs(reference[:3] - axis).max() < 1e-3
            assert np.abs(reference[3:] * to_mm - translation).max() < 1.0

    assert errors[13][0] < ROTATION_TOLERANCE and errors[13][1] < TRANSLATION_TOLERANCE
    assert errors[0][0] > ROTATION_TOLERANCE or errors[0][1] > TRANSLATION_TOLERANCE
    assert errors[0][1] > 10 * TRANSLATION_TOLERANCE


# Committed cases

def _read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("name", sorted(os.listdir(CASES)) if os.path.isdir(CASES) else [])
def test_case_files_agree_with_model(name):
    folder = os.path.join(CASES, name)
    counts = _read_hex(os.path.join(folder, "counts.hex"))
    writes = [(line >> 32, line & 0xFFFFFFFF) for line in _read_hex(os.path.join(folder, "config.hex"))]
    source = _read_hex(os.path.join(folder, "src.hex"))
    target = _read_hex(os.path.join(folder, "tgt.hex"))
    expected = [(line >> 32, line & 0xFFFFFFFF) for line in _read_hex(os.path.join(folder, "expect.hex"))]
    assert counts == [len(writes), len(source), len(target), len(expected)] and len(expected) == 61
    results = run_frame(config_writes(writes), source, target)
    assert result_image(results) == expected
    print(f"{name}: {len(source)} source and {len(target)} target words agree with expect.hex")


def test_all_named_cases_present():
    names = {"workload", "edges", "lead1", "lead11", "lead21", "markers", "gates", "saturate", "wrap", "short",
             "long", "small"}
    assert names <= set(os.listdir(CASES))
