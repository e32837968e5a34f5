# Iteration of the accumulator

from dataclasses import dataclass, field

from .arith import narrow, reciprocal, rhe, rhu, sat
from .registers import ENTRY_PAIRS
from .words import SourcePoint, TargetPixel, unpack_source, unpack_target

COLS = 320
BAND_SLOTS = 24
WORD_MASK = (1 << 64) - 1
SIGNED_LIMIT = 1 << 63


@dataclass(frozen=True)
class Options:
    # Translation columns are scaled by 2^translation_bits before narrowing; 0 drops the scale.
    translation_bits: int = 13


@dataclass
class Point:
    """Everything the model knows about one slot."""
    row: int
    valid: bool
    accepted: bool = False
    rejected: bool = False
    geo_in: bool = False
    pho_in: bool = False
    transformed: tuple = ()
    normal: tuple = ()
    recip: tuple = None
    xn: int = 0
    yn: int = 0
    u: int = 0
    v: int = 0
    samples: tuple = ()
    depth_ok: bool = False
    normal_ok: bool = False
    geo_raw: tuple = ()
    pho_raw: tuple = ()
    geo_row: tuple = (0,) * 7
    pho_row: tuple = (0,) * 7
    w_geo: int = 0
    w_pho: int = 0


@dataclass
class Results:
    inliers_geo: int = 0
    inliers_pho: int = 0
    rejects: int = 0
    overflow: int = 0
    frame_status: int = 0
    entries: list = field(default_factory=lambda: [0] * 28)
    complete_rows: int = 0
    source_rows: int = 0
    points: list = None


def frame_rows(target_words, height):
    """Return (complete rows below H as pixel tuples, R, FRAME_STATUS) for one target frame."""
    pixels = [w if isinstance(w, TargetPixel) else unpack_target(w) for w in target_words]
    ends = [k for k, pixel in enumerate(pixels) if pixel.eof]
    if not ends:
        raise ValueError("target frame has no end-of-frame word")
    if ends[0] != len(pixels) - 1:
        raise ValueError("target words follow the end-of-frame word")
    last = ends[0]
    complete = min(height, (last + 1) // COLS)
    rows = []
    for t in range(complete):
        rows.append(tuple(
            (p.depth, p.nx, p.ny, p.nz, p.intensity, p.gx, p.gy)
            for p in pixels[t * COLS:(t + 1) * COLS]))
    status = 0
    if last < COLS * height - 1:
        status |= 1
    if last > COLS * height - 1:
        status |= 2
    return rows, complete, status


def process_point(config, point, row, rows, complete, options=Options()):
    """Run one source point of source row `row` against the resident target rows."""
    result = Point(row=row, valid=bool(point.pvalid))
    if not point.pvalid:
        return result

    # transform
    r = config.rot
    p = (point.px, point.py, point.pz)
    n = (point.nx, point.ny, point.nz)
    pt = tuple(rhu(r[3 * i] * p[0] + r[3 * i + 1] * p[1] + r[3 * i + 2] * p[2], 16) + config.trans[i]
               for i in range(3))
    nt = tuple(sat(rhu(r[3 * i] * n[0] + r[3 * i + 1] * n[1] + r[3 * i + 2] * n[2], 16), 16)
               for i in range(3))
    result.transformed = pt
    result.normal = nt

    # reciprocal and projection
    recip = reciprocal(pt[2])
    result.recip = recip
    if recip is None:
        result.rejected = True
        return result
    yr, e = recip
    xn = sat((pt[0] * yr) >> (8 + e), 20)
    yn = sat((pt[1] * yr) >> (8 + e), 20)
    u = ((config.fx * xn) >> 12) + config.cx
    v = ((config.fy * yn) >> 12) + config.cy
    result.xn, result.yn, result.u, result.v = xn, yn, u, v
    u0, fu = u >> 8, u & 255
    v0, fv = v >> 8, v & 255

    # band rule
    top = min(row + config.lead, config.height - 1, complete - 1)
    if not (0 <= u0 <= COLS - 2 and v0 >= 0 and v0 >= row + config.lead - (BAND_SLOTS - 2)
            and v0 + 1 <= top):
        result.rejected = True
        return result
    result.accepted = True

    # bilinear sampling
    c00 = rows[v0][u0]
    c10 = rows[v0][u0 + 1]
    c01 = rows[v0 + 1][u0]
    c11 = rows[v0 + 1][u0 + 1]
    w00 = (256 - fu) * (256 - fv)
    w10 = fu * (256 - fv)
    w01 = (256 - fu) * fv
    w11 = fu * fv
    samples = tuple((w00 * c00[k] + w10 * c10[k] + w01 * c01[k] + w11 * c11[k] + (1 << 15)) >> 16
                    for k in range(7))
    result.samples = samples
    zt, ntx, nty, ntz, it, gxt, gyt = samples

    # gates
    depth_ok = c00[0] != 0 and c10[0] != 0 and c01[0] != 0 and c11[0] != 0 \
        and abs(zt - pt[2]) <= config.depth_gate
    normal_ok = nt[0] * ntx + nt[1] * nty + nt[2] * ntz >= config.normal_gate * (1 << 14)
    geo_in = depth_ok and normal_ok
    pho_in = geo_in and abs(it - point.intensity) <= config.intensity_gate
    result.depth_ok, result.normal_ok = depth_ok, normal_ok
    result.geo_in, result.pho_in = geo_in, pho_in

    # geometric row
    scale = 1 << options.translation_bits
    sx, sy, sz = nt[0] + ntx, nt[1] + nty, nt[2] + ntz
    md = (xn * sx + yn * sy + (sz << 16)) >> 16
    geo = (
        pt[1] * sz - pt[2] * sy,
        pt[2] * sx - pt[0] * sz,
        pt[0] * sy - pt[1] * sx,
        sx * scale,
        sy * scale,
        sz * scale,
        (pt[2] - zt) * md,
    )

    # photometric row
    gx = gxt * config.fx
    gy = gyt * config.fy
    a = (xn * yn) >> 16
    bx = ((xn * xn) >> 16) + (1 << 16)
    by = ((yn * yn) >> 16) + (1 << 16)
    tshift = 24 - options.translation_bits + e
    pho = (
        -((gx * a + gy * by) >> 16),
        (gx * bx + gy * a) >> 16,
        (gy * xn - gx * yn) >> 16,
        (gx * yr) >> tshift,
        (gy * yr) >> tshift,
        -((((gx * xn + gy * yn) >> 16) * yr) >> tshift),
        (it - point.intensity) << 8,
    )
    result.geo_raw, result.pho_raw = geo, pho

    # narrowing and weights
    result.geo_row = tuple(narrow(x, config.shift_geo) for x in geo)
    result.pho_row = tuple(narrow(x, config.shift_pho) for x in pho)
    result.w_geo = config.weight_geo if geo_in else 0
    result.w_pho = config.weight_pho if pho_in else 0
    return result


def accumulate(entries, overflow, weight, row):
    """Add weight * row_i * row_j to every entry modulo 2^64; return the new overflow bits."""
    if weight == 0:
        return overflow
    for e, (i, j) in enumerate(ENTRY_PAIRS):
        total = entries[e] + weight * row[i] * row[j]
        if total >= SIGNED_LIMIT or total < -SIGNED_LIMIT:
            overflow |= 1 << e
            total = ((total + SIGNED_LIMIT) & WORD_MASK) - SIGNED_LIMIT
        entries[e] = total
    return overflow


def run_frame(config, source_words, target_words, options=Options(), keep_points=False):
    """Accumulate one iteration; words are 128-bit integers or unpacked tuples."""
    rows, complete, status = frame_rows(target_words, config.height)
    results = Results(frame_status=status, complete_rows=complete)
    if keep_points:
        results.points = []

    row = 0
    ended = False
    for word in source_words:
        if ended:
            raise ValueError("source words follow the end-of-frame word")
        point = word if isinstance(word, SourcePoint) else unpack_source(word)
        slot = process_point(config, point, row, rows, complete, options)
        if keep_points:
            results.points.append(slot)

        # counters and accumulation
        results.rejects += slot.rejected
        results.inliers_geo += slot.geo_in
        results.inliers_pho += slot.pho_in
        for weight, values in ((slot.w_geo, slot.geo_row), (slot.w_pho, slot.pho_row)):
            results.overflow = accumulate(results.entries, results.overflow, weight, values)

        if point.eor or point.eof:
            row += 1
        ended = bool(point.eof)
    if not ended:
        raise ValueError("source frame has no end-of-frame word")
    results.source_rows = row
    return results
