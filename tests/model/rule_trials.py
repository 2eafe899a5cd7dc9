#!/usr/bin/env python3
# ==============================================================
# rule_trials.py   Range rules tried beside the ECO 1 block budget
# ==============================================================

import sys
import tempfile
from contextlib import contextmanager
from dataclasses import dataclass
from pathlib import Path

import av.logging

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "model"))
import decode_check  # noqa: E402
import range_check  # noqa: E402
from xcd_model import cases as model_cases  # noqa: E402
from xcd_model import residual as model_residual  # noqa: E402
from xcd_model import tables_residual as tables  # noqa: E402
from xcd_model import transcode  # noqa: E402

CASES = ROOT / "tests" / "cases"
LIMIT = 32767 - 64

# Bound weights 1 and 1.5, doubled
WEIGHTS = (2, 3, 2, 3, 2, 3, 2, 3)

# Columns of each lane, and its share of the split budget
SPLIT_COLUMNS = ((0, 1, 2), (3, 4, 5), (6, 7))
SPLIT_SHARES = (0.5, 0.3, 0.2)


@dataclass(frozen=True)
class Rule:
    name: str
    kind: str                    # bound or budget
    steps: int = 16              # bound: cut in steps of 1/steps
    drop: bool = False           # bound: AC of a changed block dropped
    lanes: str = "shared"        # budget: shared, split or quarter
    dc_reserve: int = 16384      # budget: kept from the AC budget
    ac_first: bool = False       # budget: DC takes what the AC left
    cases: tuple = ("escapes",)


RULES = (
    Rule("Bound, block halved", "bound", steps=2),
    Rule("Bound, block in 1/16 steps", "bound"),
    Rule("Bound, AC of a changed block dropped", "bound", drop=True),
    Rule("Budget, DC share of 16384 taken first", "budget",
         cases=("escapes", "b_picture", "three_channels")),
    Rule("Budget split over the three lanes", "budget", lanes="split"),
    Rule("Budget, a quarter of the rest per cycle", "budget", lanes="quarter"),
    Rule("Budget, AC first, DC floor 1024", "budget", dc_reserve=1024, ac_first=True),
)


# --------------------------------------------------------------
# Costs and searches
# --------------------------------------------------------------
def luma_cost(qp, row, column):
    weight = WEIGHTS[row] * WEIGHTS[column]
    return lambda magnitude: weight * range_check.scale8(magnitude, qp, row, column)


def luma_dc_cost(qp):
    return lambda magnitude: range_check.scale8(magnitude, qp, 0, 0)


def chroma_cost(qpc, row, column):
    return lambda magnitude: range_check.scale4(magnitude, qpc, row, column)


def chroma_dc_cost(qpc):
    factor = 16 * tables.V4[qpc % 6][0]
    return lambda magnitude: ((magnitude * factor) << (qpc // 6)) >> 5


def shift_search(cost, magnitude, room):
    for shift in range(16):
        if cost(magnitude >> shift) <= room:
            return magnitude >> shift
    return 0


def largest_within(cost, magnitude, room):
    low, high = 0, magnitude
    while low < high:
        middle = (low + high + 1) // 2
        if cost(middle) <= room:
            low = middle
        else:
            high = middle - 1
    return low


def clamp_level(levels, pos, cost, room, search=shift_search):
    level = levels[pos]
    if cost(abs(level)) > room:
        magnitude = search(cost, abs(level), room)
        levels[pos] = magnitude if level > 0 else -magnitude
    return cost(abs(levels[pos]))


# --------------------------------------------------------------
# Budget rules
# --------------------------------------------------------------
def budget_shared(lv, qp, budget):
    total = 0
    for row in range(8):
        for column in model_residual.LANE_COLUMNS:
            if row or column:
                total += clamp_level(lv, 8 * row + column, luma_cost(qp, row, column), budget - total)
    return total


def budget_split(lv, qp, budget):
    total = 0
    for columns, share in zip(SPLIT_COLUMNS, SPLIT_SHARES):
        lane_budget = int(budget * share)
        spent = 0
        for row in range(8):
            for column in columns:
                if row or column:
                    spent += clamp_level(lv, 8 * row + column, luma_cost(qp, row, column), lane_budget - spent)
        total += spent
    return total


def budget_quarter(lv, qp, budget):
    """Each level of a cycle may take a quarter of the budget left when
    the cycle starts."""
    total = 0
    for row in range(8):
        for cycle in range(3):
            room = (budget - total) >> 2
            total += sum(clamp_level(lv, 8 * row + column, luma_cost(qp, row, column), room)
                         for column in model_residual.LANE_COLUMNS[3 * cycle:3 * cycle + 3] if row or column)
    return total


LUMA_BUDGETS = {"shared": budget_shared, "split": budget_split, "quarter": budget_quarter}


def budget_chroma_ac(lv, qpc, budget):
    total = 0
    for row in range(4):
        for column in range(4):
            if row or column:
                total += clamp_level(lv, 4 * row + column, chroma_cost(qpc, row, column), budget - total)
    return total


def budget_chroma_dc(dc_levels, qpc, room):
    """The Hadamard mix of the four DC levels can reach the sum of their
    magnitudes, so that sum is limited, and the first levels take it."""
    most = largest_within(chroma_dc_cost(qpc), 1 << 20, room)
    spent = 0
    for k, level in enumerate(dc_levels):
        magnitude = min(abs(level), most - spent)
        spent += magnitude
        dc_levels[k] = magnitude if level > 0 else -magnitude


# --------------------------------------------------------------
# Bound rules
# --------------------------------------------------------------
def cut(levels, k, steps):
    return [(abs(level) * k // steps) * (1 if level > 0 else -1) for level in levels]


def luma_bound(lv, qp):
    return sum(WEIGHTS[pos >> 3] * WEIGHTS[pos & 7] * abs(range_check.scale8(lv[pos], qp, pos >> 3, pos & 7))
               for pos in range(64))


def chroma_ac_bound(lv, qpc):
    return sum(abs(range_check.scale4(lv[pos], qpc, pos >> 2, pos & 3)) for pos in range(1, 16))


def bound_luma(lv, qp, rule):
    if luma_bound(lv, qp) <= 4 * LIMIT:
        return
    if rule.drop:
        lv[1:] = [0] * 63
        clamp_level(lv, 0, luma_dc_cost(qp), LIMIT, largest_within)
        return
    for k in range(rule.steps - 1, -1, -1):
        trial = cut(lv, k, rule.steps)
        if luma_bound(trial, qp) <= 4 * LIMIT:
            lv[:] = trial
            return


def bound_chroma_dc(dc_levels, qpc, rule):
    cost = chroma_dc_cost(qpc)
    if cost(sum(abs(level) for level in dc_levels)) <= LIMIT:
        return
    for k in range(rule.steps - 1, -1, -1):
        trial = cut(dc_levels, k, rule.steps)
        if cost(sum(abs(level) for level in trial)) <= LIMIT:
            dc_levels[:] = trial
            return
    dc_levels[:] = [0] * 4


def bound_chroma_ac(lv, dc_level, qpc, rule):
    room = LIMIT - chroma_dc_cost(qpc)(abs(dc_level))
    if chroma_ac_bound(lv, qpc) <= room:
        return
    if rule.drop:
        lv[1:] = [0] * 15
        return
    for k in range(rule.steps - 1, -1, -1):
        trial = [lv[0]] + cut(lv[1:], k, rule.steps)
        if chroma_ac_bound(trial, qpc) <= room:
            lv[:] = trial
            return


# --------------------------------------------------------------
# Coder with a trial rule
# --------------------------------------------------------------
class TrialCoder(model_residual.ResidualCoder):
    rule = None

    def __init__(self, pic, cfg):
        super().__init__(pic, cfg)
        self.range_rule = 1
        self.held = []

    def _mark(self, clamped, name, before, after):
        for old, new in zip(before, after):
            self._note(clamped, name, old, new)

    def _clamp_luma_ac(self, lv, m, q6, clamped, name):
        if self.rule.kind == "bound":
            return 0
        before = list(lv)
        total = LUMA_BUDGETS[self.rule.lanes](lv, 6 * q6 + m, 4 * (LIMIT - self.rule.dc_reserve))
        self._mark(clamped, name, before, lv)
        return (total + 3) // 4

    def _clamp_chroma_ac(self, lv, half, mc, qc6, clamped, name):
        # The bound rules judge a chroma block with its DC, so the AC
        # blocks are held until the hook of their component's DC
        if self.rule.kind == "bound":
            self.held.append((lv, name))
            return 0
        before = list(lv)
        total = budget_chroma_ac(lv, 6 * qc6 + mc, LIMIT - self.rule.dc_reserve)
        self._mark(clamped, name, before, lv)
        return total

    def _clamp_luma_dc(self, lv, ac_sum, m, q6, clamped, name):
        before = list(lv)
        if self.rule.kind == "bound":
            bound_luma(lv, 6 * q6 + m, self.rule)
        else:
            room = LIMIT - ac_sum if self.rule.ac_first else self.rule.dc_reserve
            clamp_level(lv, 0, luma_dc_cost(6 * q6 + m), room)
        self._mark(clamped, name, before, lv)

    def _clamp_chroma_dc(self, dc_levels, ac_sum, mc, qc6, clamped, name):
        qpc = 6 * qc6 + mc
        before = list(dc_levels)
        if self.rule.kind == "bound":
            bound_chroma_dc(dc_levels, qpc, self.rule)
            mixed = model_residual.hadamard2(dc_levels)
            for blk in range(4):
                lv, block_name = self.held.pop(0)
                block_before = list(lv)
                bound_chroma_ac(lv, mixed[blk], qpc, self.rule)
                self._mark(clamped, block_name, block_before, lv)
        else:
            room = LIMIT - ac_sum if self.rule.ac_first else self.rule.dc_reserve
            budget_chroma_dc(dc_levels, qpc, room)
        self._mark(clamped, name, before, dc_levels)


@contextmanager
def trial_coder(rule):
    """The chain model and the range check build their coder through
    the model's module, so the trial coder is put there for the run."""
    released = model_residual.ResidualCoder
    model_residual.ResidualCoder = type("TrialCoder", (TrialCoder,), {"rule": rule})
    try:
        yield
    finally:
        model_residual.ResidualCoder = released


# --------------------------------------------------------------
# Runs
# --------------------------------------------------------------
def least_psnr(case, words):
    """Least luma PSNR over the case's channels, and the decoders'
    problems."""
    inputs, _dropped, fields = decode_check.accepted_input(CASES / case / "input.hex")
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "expected.hex"
        model_cases.write_hex(str(path), words)
        outputs = decode_check.read_link(path)
    figures = []
    problems = []
    for chan, nal_bytes in sorted(outputs.items()):
        found, frames = decode_check.check_channel(case, chan, nal_bytes, inputs.get(chan, b""), 0.0, False,
                                                   fields.get(chan, []))
        problems += [f"{case} channel {chan}: {problem}" for problem in found]
        figures += frames
    if not figures:
        problems.append(f"{case}: no frame decoded")
    return min(figures, default=None), problems


def run(rule, case):
    words = model_cases.read_hex(CASES / case / "input.hex")
    with trial_coder(rule):
        output = transcode.transcode(words)
        found = range_check.check_words(words, rule=1)
    verdict = "FAIL" if found["outside"] or not found["blocks"] else "PASS"
    least, problems = least_psnr(case, output)
    return found["changed_blocks"], verdict, least, problems


def main():
    # PyAV keeps the decoders' log closed unless a level is set
    av.logging.set_level(av.logging.WARNING)

    failed = []
    for rule in RULES:
        parts = []
        for case in rule.cases:
            blocks, verdict, least, problems = run(rule, case)
            figure = "none" if least is None else f"{least:4.1f} dB"
            parts.append(f"{case:15s} {blocks:4d} blocks changed   range {verdict}   least luma PSNR {figure}")
            failed += problems
        print(f"{rule.name:42s} " + "   ".join(parts), flush=True)

    for problem in failed:
        print(f"     {problem}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
