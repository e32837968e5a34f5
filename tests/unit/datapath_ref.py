# Bit-exact datapath arithmetic for the unit tests


def asr(x, s):
    return x >> s


def rhu(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def rhe(x, s):
    if s == 0:
        return x
    q = x >> s
    r = x - (q << s)
    half = 1 << (s - 1)
    return q + 1 if r > half or (r == half and q & 1) else q


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, x))


def narrow(x, s):
    return sat(rhe(x, s), 16)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


RECIP_TABLE = [((1 << 32) // (129 + 2 * i) + 1) // 2 for i in range(64)]


def transform(cfg, p, n):
    pp = []
    np_ = []
    for i in range(3):
        row = cfg["rot"][3 * i:3 * i + 3]
        pp.append(rhu(sum(r * v for r, v in zip(row, p)), 16) + cfg["trans"][i])
    for i in range(3):
        row = cfg["rot"][3 * i:3 * i + 3]
        np_.append(sat(rhu(sum(r * v for r, v in zip(row, n)), 16), 16))
    return pp, np_


def reciprocal(z):
    if z < 256 or z >= 1 << 23:
        return None
    e = z.bit_length() - 1
    m = z << (23 - e)
    y = RECIP_TABLE[(m >> 17) % 64]
    for _ in range(2):
        d = (m * y) >> 23
        c = (1 << 25) - d
        y = (y * c) >> 24
    return y, e


def project(cfg, pp, row, pvalid, rows_ended, rows_complete):
    """Return a dict with the band decision and the projection fields."""
    out = {"accept": 0, "reject": 0, "u0": 0, "v0": 0, "fu": 0, "fv": 0, "e": 0, "xn": 0, "yn": 0,
           "yr": 0, "in_range": 0}
    rec = reciprocal(pp[2])
    if rec is None:
        # Carry the values the pipeline makes anyway only when the depth is in range
        out["reject"] = pvalid
        return out
    yr, e = rec
    xn = sat(asr(pp[0] * yr, 8 + e), 20)
    yn = sat(asr(pp[1] * yr, 8 + e), 20)
    u = asr(cfg["fx"] * xn, 12) + cfg["cx"]
    v = asr(cfg["fy"] * yn, 12) + cfg["cy"]
    u0 = u >> 8
    v0 = v >> 8
    fu = u - 256 * u0
    fv = v - 256 * v0
    bound = min(row + cfg["lead"], cfg["height"] - 1)
    if rows_ended:
        bound = min(bound, rows_complete - 1)
    ok = (0 <= u0 <= 318 and v0 >= 0 and v0 >= row + cfg["lead"] - 22 and v0 + 1 <= bound)
    accept = int(bool(pvalid and ok))
    out.update(accept=accept, reject=int(bool(pvalid and not ok)), u0=u0, v0=v0, fu=fu, fv=fv, e=e,
               xn=xn, yn=yn, yr=yr, in_range=1)
    return out


PIXEL_FIELDS = (("depth", 0, 20, False), ("nx", 20, 16, True), ("ny", 36, 16, True), ("nz", 52, 16, True),
                ("int", 68, 12, False), ("gx", 80, 16, True), ("gy", 96, 16, True))


def unpack_pixel(word):
    out = {}
    for name, low, bits, is_signed in PIXEL_FIELDS:
        value = field(word, low, bits)
        out[name] = to_signed(value, bits) if is_signed else value
    return out


def sample(cfg, accept, pixels, fu, fv, pp, np_, intensity):
    """pixels: four 117-bit words c00, c10, c01, c11. Returns the sampler's outputs."""
    c = [unpack_pixel(word) for word in pixels]
    weights = [(256 - fu) * (256 - fv), fu * (256 - fv), (256 - fu) * fv, fu * fv]
    val = {}
    for name, _, _, _ in PIXEL_FIELDS:
        s = sum(w * corner[name] for w, corner in zip(weights, c))
        val[name] = asr(s + (1 << 15), 16)
    zt = val["depth"]
    nt = [val["nx"], val["ny"], val["nz"]]
    depth_ok = all(corner["depth"] != 0 for corner in c) and abs(zt - pp[2]) <= cfg["depth_gate"]
    normal_ok = sum(a * b for a, b in zip(np_, nt)) >= cfg["normal_gate"] * (1 << 14)
    geo_in = int(bool(accept and depth_ok and normal_ok))
    pho_in = int(bool(geo_in and abs(val["int"] - intensity) <= cfg["intensity_gate"]))
    return {"zt": zt, "nt": nt, "it": val["int"], "gx": val["gx"], "gy": val["gy"],
            "dz": pp[2] - zt, "di": val["int"] - intensity, "geo_in": geo_in, "pho_in": pho_in}


def jacobian(cfg, pp, np_, nt, xn, yn, yr, e, dz, di, gx, gy, geo_in, pho_in):
    n = [a + b for a, b in zip(np_, nt)]
    g = [pp[1] * n[2] - pp[2] * n[1],
         pp[2] * n[0] - pp[0] * n[2],
         pp[0] * n[1] - pp[1] * n[0],
         n[0] << 13, n[1] << 13, n[2] << 13]
    md = asr(xn * n[0] + yn * n[1] + (n[2] << 16), 16)
    g.append(dz * md)
    big_gx = gx * cfg["fx"]
    big_gy = gy * cfg["fy"]
    a = asr(xn * yn, 16)
    bx = asr(xn * xn, 16) + (1 << 16)
    by = asr(yn * yn, 16) + (1 << 16)
    h = [-asr(big_gx * a + big_gy * by, 16),
         asr(big_gx * bx + big_gy * a, 16),
         asr(big_gy * xn - big_gx * yn, 16),
         asr(big_gx * yr, 11 + e),
         asr(big_gy * yr, 11 + e),
         -asr(asr(big_gx * xn + big_gy * yn, 16) * yr, 11 + e),
         di << 8]
    w_geo = cfg["weight_geo"] if geo_in else 0
    w_pho = cfg["weight_pho"] if pho_in else 0
    rows_a = [narrow(x, cfg["shift_geo"]) if geo_in else 0 for x in g]
    rows_b = [narrow(x, cfg["shift_pho"]) if pho_in else 0 for x in h]
    return rows_a, rows_b, w_geo, w_pho


# Configuration packing in icp_cfg_t order, most significant field first
CFG_FIELDS = (("rot", 9, 18), ("trans", 3, 24), ("fx", 1, 16), ("fy", 1, 16), ("cx", 1, 18), ("cy", 1, 18),
              ("height", 1, 9), ("lead", 1, 5), ("depth_gate", 1, 20), ("normal_gate", 1, 16),
              ("intensity_gate", 1, 12), ("shift_geo", 1, 5), ("shift_pho", 1, 5), ("weight_geo", 1, 16),
              ("weight_pho", 1, 16))


def pack_cfg(cfg):
    word = 0
    width = 0
    for name, count, bits in CFG_FIELDS:
        values = cfg[name] if count > 1 else [cfg[name]]
        # Packed arrays [N-1:0] put element N-1 at the top
        for value in reversed(values):
            word = (word << bits) | (value & ((1 << bits) - 1))
            width += bits
    return word, width


def pack(fields):
    """fields: list of (value, bits), first entry at the bottom."""
    word = 0
    low = 0
    for value, bits in fields:
        word |= (value & ((1 << bits) - 1)) << low
        low += bits
    return word, low
