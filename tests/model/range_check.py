#!/usr/bin/env python3
# ==============================================================
# range_check.py   Checks the model's levels against the decoder's range
# ==============================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
from xcd_model import cases as model_cases  # noqa: E402
from xcd_model import convert as model_convert  # noqa: E402
from xcd_model import front as model_front  # noqa: E402
from xcd_model import residual as model_residual  # noqa: E402
from xcd_model import tables_residual as tables  # noqa: E402

# Range of every scaled coefficient and transform value at 8-bit depth
LOW, HIGH = -(1 << 15), (1 << 15) - 1


# --------------------------------------------------------------
# Scaling and inverse transforms of the H.264 decoder
# --------------------------------------------------------------
def scale8(level, qp, row, col):
    factor = 16 * tables.NA8[qp % 6][tables.class8(row, col)]
    if qp >= 36:
        return (level * factor) << (qp // 6 - 6)
    return (level * factor + (1 << (5 - qp // 6))) >> (6 - qp // 6)


def scale4(level, qpc, row, col):
    factor = 16 * tables.V4[qpc % 6][tables.class4(row, col)]
    if qpc >= 24:
        return (level * factor) << (qpc // 6 - 4)
    return (level * factor + (1 << (3 - qpc // 6))) >> (4 - qpc // 6)


def inverse8(d):
    """Outputs of one eight-point pass and every value formed on the way."""
    e = [d[0] + d[4],
         -d[3] + d[5] - d[7] - (d[7] >> 1),
         d[0] - d[4],
         d[1] + d[7] - d[3] - (d[3] >> 1),
         (d[2] >> 1) - d[6],
         -d[1] + d[7] + d[5] + (d[5] >> 1),
         d[2] + (d[6] >> 1),
         d[3] + d[5] + d[1] + (d[1] >> 1)]
    f = [e[0] + e[6], e[1] + (e[7] >> 2), e[2] + e[4], e[3] + (e[5] >> 2),
         e[2] - e[4], (e[3] >> 2) - e[5], e[0] - e[6], e[7] - (e[1] >> 2)]
    g = [f[0] + f[7], f[2] + f[5], f[4] + f[3], f[6] + f[1],
         f[6] - f[1], f[4] - f[3], f[2] - f[5], f[0] - f[7]]
    return g, e + f + g


def inverse4(d):
    e = [d[0] + d[2], d[0] - d[2], (d[1] >> 1) - d[3], d[1] + (d[3] >> 1)]
    f = [e[0] + e[3], e[1] + e[2], e[1] - e[2], e[0] - e[3]]
    return f, e + f


def block_values(d, size):
    """Every value of the two-dimensional inverse, rows first."""
    one_d = inverse8 if size == 8 else inverse4
    values = list(d)
    rows = []
    for r in range(size):
        out, seen = one_d(d[size * r:size * r + size])
        rows.append(out)
        values += seen
    for c in range(size):
        _, seen = one_d([rows[r][c] for r in range(size)])
        values += seen
    return values


# --------------------------------------------------------------
# Blocks of one macroblock result
# --------------------------------------------------------------
def luma_blocks(levels, qp):
    for b in range(4):
        raster = [0] * 64
        for i in range(64):
            raster[model_residual.ZIGZAG8[i]] = levels[64 * b + i]
        yield f"luma {b}", [scale8(raster[p], qp, p >> 3, p & 7) for p in range(64)], 8


def chroma_blocks(levels, qpc):
    for comp in range(2):
        dc = levels[256 + 4 * comp:260 + 4 * comp]
        mixed = [dc[0] + dc[1] + dc[2] + dc[3], dc[0] - dc[1] + dc[2] - dc[3],
                 dc[0] + dc[1] - dc[2] - dc[3], dc[0] - dc[1] - dc[2] + dc[3]]
        factor = 16 * tables.V4[qpc % 6][0]
        yield f"chroma {comp} DC", mixed, 0
        for blk in range(4):
            raster = [0] * 16
            for k in range(1, 16):
                raster[model_residual.ZIGZAG4[k]] = levels[264 + 60 * comp + 15 * blk + k - 1]
            d = [scale4(raster[p], qpc, p >> 2, p & 3) for p in range(16)]
            d[0] = ((mixed[blk] * factor) << (qpc // 6)) >> 5
            yield f"chroma {comp} block {blk}", d, 4


def check_case(path, rule=0):
    return check_words(model_cases.read_hex(path), rule, model_cases.CFG_UPDATES.get(path.parent.name))


def check_words(words, rule=0, updates=None):
    """Figures of one case: blocks, the blocks and levels that the rule
    changed, the lowest and highest value, and the blocks that leave the
    range. updates gives the configuration fields set before an access
    unit, as in the case generator."""
    frontend = model_front.FrontEnd()
    cfg = {"range_rule": rule}
    unit = 0
    blocks = 0
    lowest = 0
    highest = 0
    outside = []
    pictures = 0
    changed_blocks = 0
    changed_levels = 0
    for chan, data, ended in model_cases.words_to_runs(words):
        cfg.update((updates or {}).get(unit, {}))
        unit += ended
        for picture in frontend.feed_access_unit(chan, data):
            if picture.error:
                continue
            pic = picture.pic
            coder = model_residual.ResidualCoder(pic, cfg)
            for mb in picture.mbs:
                converted = model_convert.convert_mb(mb["blocks"], mb["dct_type"])
                result = coder.code_mb(model_front.mbinfo(pic, mb), converted)
                changed_blocks += len(result["clamped"])
                changed_levels += sum(result["clamped"].values())
                qp = result["qp"]
                qpc = coder.image[tables.QPC_BASE + qp] & 63
                found = list(luma_blocks(result["levels"], qp)) + list(chroma_blocks(result["levels"], qpc))
                for name, d, size in found:
                    values = block_values(d, size) if size else d
                    blocks += 1
                    lowest = min(lowest, min(values))
                    highest = max(highest, max(values))
                    if min(values) < LOW or max(values) > HIGH:
                        outside.append(f"picture {pictures} channel {chan} macroblock "
                                       f"({mb['mb_x']}, {mb['mb_y']}) {name}: {min(values)} to {max(values)}")
            pictures += 1
    return {"blocks": blocks, "changed_blocks": changed_blocks, "changed_levels": changed_levels,
            "lowest": lowest, "highest": highest, "outside": outside}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", type=Path)
    parser.add_argument("--case", action="append", default=[],
                        help="check only this case (may be repeated)")
    parser.add_argument("--exclude", action="append", default=[],
                        help="leave this case out (may be repeated)")
    parser.add_argument("--rule", type=int, choices=(0, 1), default=0,
                        help="range rule of the model: 0 release 1.0, 1 ECO 1")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    found = sorted(path for path in args.cases.iterdir() if (path / "input.hex").exists())
    missing = set(args.case) - {path.name for path in found}
    if missing:
        print(f"FAIL no case {' '.join(sorted(missing))} in {args.cases}")
        return 1
    selected = [path for path in found if (not args.case or path.name in args.case)
                and path.name not in args.exclude]
    if not selected:
        print(f"FAIL no case to check in {args.cases}")
        return 1

    failures = 0
    for case in selected:
        found = check_case(case / "input.hex", args.rule)
        outside = found["outside"]
        verdict = "FAIL" if outside or not found["blocks"] else "PASS"
        failures += verdict == "FAIL"
        changes = (f", rule changed {found['changed_blocks']} blocks and {found['changed_levels']} levels"
                   if args.rule else "")
        largest = max(-found["lowest"], found["highest"])
        print(f"{verdict} {case.name}: {found['blocks']} blocks{changes}, values {found['lowest']} to "
              f"{found['highest']}, largest magnitude {largest}, {len(outside)} outside {LOW} to {HIGH}")
        for line in outside if args.verbose else outside[:3]:
            print(f"     {line}")

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
