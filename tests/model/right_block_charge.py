#!/usr/bin/env python3
# ==============================================================
# right_block_charge.py   Finds a right chroma charge past bit 18
# ==============================================================

import argparse
import contextlib
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import range_check  # noqa: E402
from xcd_model import cases as model_cases  # noqa: E402
from xcd_model import convert as model_convert  # noqa: E402
from xcd_model import front as model_front  # noqa: E402
from xcd_model import residual as model_residual  # noqa: E402
from xcd_model import tables_front  # noqa: E402
from xcd_model import transcode  # noqa: E402

CASE = "right_block_charge"
ECO1_CFG = dict(transcode.DEFAULT_CFG, range_rule=1)

# The Cb block of an intra macroblock (0, 0) at QP 4, as in
# edge_chroma_intra. Row 1 of the right 4x4 block leaves the lanes in the
# second cycle of its row on lanes 1 and 2 (columns 0 and 1), and both
# levels are raised together. Every MPEG-2 level takes the sign of its
# coefficient's weight on the sum of the two, and one magnitude is scanned.
KIND = "chroma_intra"
DC = 0
ROW = 1
SAVE_BIT = 18
MAGNITUDES = range(1, 2048)


# --------------------------------------------------------------
# Charge of the right block's phase 1 group, as the RTL sums it
# --------------------------------------------------------------
def csa(a, b, c):
    return a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1


def save_row(costs):
    """Save and carry rows of the group's cost terms. A chroma lane gives
    its cost as the high term and a low term of 0, lane 1 first."""
    terms = []
    for cost in costs:
        terms += [cost, 0]
    save, carry = csa(terms[0], terms[1], terms[2])
    return csa(save, carry, terms[3])


def group_costs(lv, row, mc, qc6):
    """Costs of lanes 1 and 2 in the right block's row; lane 1 holds the
    DC position in row 0 and carries no cost there."""
    costs = []
    for column in (0, 1):
        position = 4 * row + column
        factor = 16 * model_residual.tr.V4[mc][model_residual.tr.class4(row, column)]
        cost = 4 * model_residual.scaled4(abs(lv[position]), factor, qc6) if position else 0
        costs.append(cost)
    return costs


def judge_right(levels, mc, qc6, cleared):
    """Levels of a right 4x4 block after the budget, and the shift of each
    group (None for a group cut to 0). With cleared set, bit 18 of each
    phase 1 group's save row is held at 0."""
    lv = list(levels)
    total = 0
    shifts = []
    for row in range(4):
        for group in model_residual.LANE_GROUPS:
            positions = [4 * row + (c & 3) for c in group if c >> 2 == 1 and (row or c & 3)]
            if not positions:
                continue
            costs = [4 * model_residual.scaled4(abs(lv[p]), 16 * model_residual.tr.V4[mc][
                model_residual.tr.class4(row, p & 3)], qc6) for p in positions]
            charge = sum(costs)
            if cleared and group == model_residual.LANE_GROUPS[1]:
                save, carry = save_row(group_costs(lv, row, mc, qc6))
                charge = (save & ~(1 << SAVE_BIT)) + carry
            shift = next((s for s in range(16) if total + (charge >> s) <= model_residual.AC_BUDGET), None)
            for p in positions:
                magnitude = 0 if shift is None else abs(lv[p]) >> shift
                lv[p] = -magnitude if lv[p] < 0 else magnitude
            if shift is not None:
                total += charge >> shift
            shifts.append(shift)
    return lv, shifts, total


released_clamp = model_residual.ResidualCoder._clamp_chroma_ac


def cleared_clamp(self, lv, half, mc, qc6, clamped, name):
    if not half:
        return released_clamp(self, lv, half, mc, qc6, clamped, name)
    judged, _, total = judge_right(lv, mc, qc6, True)
    for p in range(16):
        self._note(clamped, name, lv[p], judged[p])
        lv[p] = judged[p]
    return total


@contextlib.contextmanager
def save_bit_cleared():
    """The model's chroma AC clamp replaced for this process only."""
    model_residual.ResidualCoder._clamp_chroma_ac = cleared_clamp
    try:
        yield
    finally:
        model_residual.ResidualCoder._clamp_chroma_ac = released_clamp


# --------------------------------------------------------------
# Candidate streams
# --------------------------------------------------------------
def weight_signs():
    """Sign of each scan index's weight on the sum of the two target
    coefficients, from the conversion's real matrices; 0 weights left out."""
    column, _ = model_convert.real_matrices()
    chroma = column[model_convert.SET_CHROMA][0]
    signs = {}
    for index in range(1, 64):
        raster = tables_front.ZIGZAG[index]
        u, v = raster >> 3, raster & 7
        weight = chroma[ROW][u] * (chroma[4][v] + chroma[5][v])
        if abs(weight) > 1e-6:
            signs[index] = 1 if weight > 0 else -1
    return signs


def case_words(levels):
    words = []
    for data in model_cases.edge_units(KIND, levels, DC):
        words.extend(model_cases.link_words(0, data))
    return words


def right_block(words):
    """Cb block 1 of macroblock (0, 0) before the budget, with QPc % 6
    and QPc / 6."""
    found = []

    def spy(self, lv, half, mc, qc6, clamped, name):
        if name == "chroma 0 block 1" and not found:
            found.append((list(lv), mc, qc6))
        return released_clamp(self, lv, half, mc, qc6, clamped, name)

    model_residual.ResidualCoder._clamp_chroma_ac = spy
    try:
        chan, data, _ = model_cases.words_to_runs(words)[0]
        picture = model_front.FrontEnd().feed_access_unit(chan, data)[0]
        coder = model_residual.ResidualCoder(picture.pic, ECO1_CFG)
        mb = picture.mbs[0]
        coder.code_mb(model_front.mbinfo(picture.pic, mb), model_convert.convert_mb(mb["blocks"], mb["dct_type"]))
    finally:
        model_residual.ResidualCoder._clamp_chroma_ac = released_clamp
    return found[0]


def inside(found):
    return found["lowest"] >= range_check.LOW and found["highest"] <= range_check.HIGH


def search(verbose):
    signs = weight_signs()
    for magnitude in MAGNITUDES:
        levels = {index: sign * magnitude for index, sign in signs.items()}
        words = case_words(levels)
        lv, mc, qc6 = right_block(words)
        costs = group_costs(lv, ROW, mc, qc6)
        save, carry = save_row(costs)
        if not save >> SAVE_BIT & 1:
            continue
        judged, shifts, _ = judge_right(lv, mc, qc6, False)
        cleared, cleared_shifts, _ = judge_right(lv, mc, qc6, True)
        if judged == cleared:
            continue
        if verbose:
            print(f"magnitude {magnitude}: levels {lv[4 * ROW]}, {lv[4 * ROW + 1]}, costs {costs}, "
                  f"save {save:#x}, carry {carry:#x}, shifts {shifts}, with bit {SAVE_BIT} cleared {cleared_shifts}")

        # Whole outputs must differ, and the budget keeps the range
        eco1 = transcode.transcode(words, ECO1_CFG)
        with save_bit_cleared():
            mutant = transcode.transcode(words, ECO1_CFG)
        if eco1 == mutant:
            continue
        budget = range_check.check_words(words, 1)
        if inside(budget):
            return {"magnitude": magnitude, "count": len(signs), "levels": lv, "costs": costs, "save": save,
                    "carry": carry, "judged": judged, "shifts": shifts, "cleared": cleared,
                    "cleared_shifts": cleared_shifts, "released": range_check.check_words(words, 0),
                    "budget": budget, "words": words}
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", type=Path, help="cases folder to write the case to, e.g. tests/cases")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    found = search(args.verbose)
    if found is None:
        print(f"FAIL no stream in the scan sets bit {SAVE_BIT} of the save row and changes the judge with it cleared")
        return 1
    print(f"{CASE}: Cb block of macroblock (0, 0), dc {DC}, {found['count']} levels of magnitude "
          f"{found['magnitude']}")
    print(f"  right block row {ROW}, columns 0 and 1: levels {found['levels'][4 * ROW]} and "
          f"{found['levels'][4 * ROW + 1]}, costs {found['costs'][0]} and {found['costs'][1]}")
    print(f"  save row {found['save']:#x}, carry row {found['carry']:#x}, charge {sum(found['costs'])}")
    print(f"  group shifts {found['shifts']}, with bit {SAVE_BIT} cleared {found['cleared_shifts']}")
    print(f"  judged {found['judged']}")
    print(f"  with bit {SAVE_BIT} cleared {found['cleared']}")
    for name in ("released", "budget"):
        figures = found[name]
        print(f"  range, {name}: {figures['lowest']} to {figures['highest']}, "
              f"{len(figures['outside'])} blocks outside")

    if args.write:
        folder = args.write / CASE
        folder.mkdir(parents=True, exist_ok=True)
        model_cases.write_hex(folder / "input.hex", found["words"])
        model_cases.write_hex(folder / "expected.hex", transcode.transcode(found["words"]))
        print(f"{CASE} written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
