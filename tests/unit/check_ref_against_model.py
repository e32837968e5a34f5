#!/usr/bin/env python3
# Compare the unit-test arithmetic with the reference model, point by point

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

import datapath_ref as ref  # noqa: E402
import gen_datapath_cases as gen  # noqa: E402
from model import Config, SourcePoint, process_point, reciprocal  # noqa: E402


def main():
    rng = random.Random(7)
    mismatches = 0
    wrong = "--wrong" in sys.argv

    # Reciprocal at every exponent edge and at random depths
    depths = [d for k in range(8, 24) for d in ((1 << k) - 1, 1 << k, (1 << k) + 1)]
    depths += [rng.randint(-10, (1 << 24)) for _ in range(20000)]
    for z in depths:
        if ref.reciprocal(z) != reciprocal(z):
            mismatches += 1
    print("reciprocal: {} depths compared".format(len(depths)))

    # Whole points against a random band of target rows
    checked = 0
    accepted = 0
    inliers = 0
    for trial in range(300):
        cfg = gen.random_cfg(rng)
        cfg["fx"], cfg["fy"] = rng.randint(0x800, 0x3000), rng.randint(0x800, 0x3000)
        cfg["height"] = rng.randint(30, 480)
        model_cfg = Config(**{k: (tuple(v) if isinstance(v, list) else v) for k, v in cfg.items()})
        # Target rows near one depth, so that many points pass the gates
        depth0 = rng.randint(3000, 60000)
        rows = []
        for _ in range(cfg["height"]):
            row_pixels = []
            for _ in range(320):
                pixel = ref.unpack_pixel(gen.random_pixel(rng))
                if rng.random() < 0.95:
                    pixel["depth"] = depth0 + rng.randint(-300, 300)
                    pixel["nz"] = rng.randint(12000, 16384)
                row_pixels.append(tuple(pixel.values()))
            rows.append(tuple(row_pixels))
        for _ in range(30):
            row = rng.randint(0, cfg["height"] - 1)
            z = depth0 + rng.randint(-2000, 2000)
            target_u = rng.uniform(-2, 322)
            target_v = rng.uniform(row + cfg["lead"] - 24, row + cfg["lead"] + 1)
            # Aim with the identity rotation and no translation
            model_cfg2 = Config(**{**model_cfg.__dict__, "rot": (65536, 0, 0, 0, 65536, 0, 0, 0, 65536),
                                   "trans": (0, 0, 0)})
            point = SourcePoint(px=gen.aim(cfg, z, target_u, cfg["fx"], cfg["cx"]),
                                py=gen.aim(cfg, z, target_v, cfg["fy"], cfg["cy"]), pz=z,
                                nx=gen.s16(rng), ny=gen.s16(rng), nz=rng.choice([gen.s16(rng), 16384]),
                                intensity=rng.randint(0, 4095), pvalid=1, eor=0, eof=0)
            result = process_point(model_cfg2, point, row, rows, cfg["height"])
            local = dict(cfg, rot=list(model_cfg2.rot), trans=[0, 0, 0])
            pp, np_ = ref.transform(local, [point.px, point.py, point.pz], [point.nx, point.ny, point.nz])
            out = ref.project(local, pp, row, 1, 1, cfg["height"])
            checked += 1
            if wrong and checked == 50:
                result.accepted = not result.accepted
            if bool(out["accept"]) != result.accepted:
                mismatches += 1
                continue
            if not out["accept"]:
                continue
            accepted += 1
            u0, v0 = out["u0"], out["v0"]
            pixels = [rows[v0][u0], rows[v0][u0 + 1], rows[v0 + 1][u0], rows[v0 + 1][u0 + 1]]
            words = [ref.pack(list(zip(p, (20, 16, 16, 16, 12, 16, 16))))[0] for p in pixels]
            sampled = ref.sample(local, 1, words, out["fu"], out["fv"], pp, np_, point.intensity)
            rows_a, rows_b, w_geo, w_pho = ref.jacobian(
                local, pp, np_, sampled["nt"], out["xn"], out["yn"], out["yr"], out["e"], sampled["dz"],
                sampled["di"], sampled["gx"], sampled["gy"], sampled["geo_in"], sampled["pho_in"])
            same = (sampled["geo_in"] == result.geo_in and sampled["pho_in"] == result.pho_in
                    and w_geo == result.w_geo and w_pho == result.w_pho
                    and (not result.geo_in or tuple(rows_a) == result.geo_row)
                    and (not result.pho_in or tuple(rows_b) == result.pho_row))
            inliers += sampled["pho_in"]
            if not same:
                mismatches += 1
    print("points: {} compared, {} accepted, {} pass every gate".format(checked, accepted, inliers))
    if mismatches or accepted < checked // 10 or inliers < checked // 20:
        print("FAIL: {} mismatches".format(mismatches))
        sys.exit(1)
    print("PASS: unit-test arithmetic agrees with the model")


if __name__ == "__main__":
    main()
