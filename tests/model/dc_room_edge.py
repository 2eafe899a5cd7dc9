#!/usr/bin/env python3
# ==============================================================
# dc_room_edge.py   Finds a chroma DC chain that exhausts its room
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
from xcd_model import transcode  # noqa: E402

CASE = "dc_room_edge"
ECO1_CFG = dict(transcode.DEFAULT_CFG, range_rule=1)

# Starting block: the Cb block of edge_chroma_intra with scan levels 1
# and 2 raised, so that DC 0 and DC 1 leave little room. Levels 3 and 4
# are then scanned. Level 4 is kept positive so that the Hadamard inputs
# differ in sign and release 1.0 stays inside the range.
START = {**model_cases.EDGE_BLOCKS["chroma_intra"]["levels"], 1: -1000, 2: -400}
DC = 0
ROOM_LEVEL = 3
ROOM_SPAN = range(-900, -150, 3)
LAST_LEVEL = 4
LAST_SPAN = range(0, 700)


# --------------------------------------------------------------
# Chroma DC judge with bit 0 of the room left cleared
# --------------------------------------------------------------
def judge_chain(levels, room, factor, qc6, cleared):
    """Levels after the DC judge, and the room left after each level."""
    judged = []
    rooms = []
    for level in levels:
        cost = 4 * model_residual.scaled_chroma_dc(abs(level), factor, qc6)
        for shift in range(16):
            if cost >> shift <= room:
                magnitude = abs(level) >> shift
                judged.append(-magnitude if level < 0 else magnitude)
                room -= cost >> shift
                if cleared:
                    room &= ~1
                break
        else:
            judged.append(0)
        rooms.append(room)
    return judged, rooms


def cleared_clamp(self, dc_levels, ac_sum, mc, qc6, clamped, name):
    factor = 16 * model_residual.tr.V4[mc][0]
    judged, _ = judge_chain(dc_levels, model_residual.DC_BUDGET - ac_sum, factor, qc6, True)
    for k in range(4):
        self._note(clamped, name, dc_levels[k], judged[k])
        dc_levels[k] = judged[k]


@contextlib.contextmanager
def room_bit_cleared():
    """The model's chroma DC clamp replaced for this process only."""
    released = model_residual.ResidualCoder._clamp_chroma_dc
    model_residual.ResidualCoder._clamp_chroma_dc = cleared_clamp
    try:
        yield
    finally:
        model_residual.ResidualCoder._clamp_chroma_dc = released


# --------------------------------------------------------------
# Candidate streams
# --------------------------------------------------------------
def case_words(levels):
    words = []
    for data in model_cases.edge_units("chroma_intra", levels, DC):
        words.extend(model_cases.link_words(0, data))
    return words


def first_chain(words):
    """Cb DC levels of macroblock (0, 0) before the judge, with their
    room, factor and QPc / 6."""
    found = []

    def spy(self, dc_levels, ac_sum, mc, qc6, clamped, name):
        if not found:
            found.append((list(dc_levels), model_residual.DC_BUDGET - ac_sum, 16 * model_residual.tr.V4[mc][0], qc6))

    released = model_residual.ResidualCoder._clamp_chroma_dc
    model_residual.ResidualCoder._clamp_chroma_dc = spy
    try:
        chan, data, _ = model_cases.words_to_runs(words)[0]
        picture = model_front.FrontEnd().feed_access_unit(chan, data)[0]
        coder = model_residual.ResidualCoder(picture.pic, ECO1_CFG)
        mb = picture.mbs[0]
        coder.code_mb(model_front.mbinfo(picture.pic, mb), model_convert.convert_mb(mb["blocks"], mb["dct_type"]))
    finally:
        model_residual.ResidualCoder._clamp_chroma_dc = released
    return found[0]


def inside(found):
    return found["lowest"] >= range_check.LOW and found["highest"] <= range_check.HIGH


def search(verbose):
    for room_level in ROOM_SPAN:
        for last_level in LAST_SPAN:
            levels = {**START, ROOM_LEVEL: room_level, LAST_LEVEL: last_level}
            words = case_words(levels)
            dc_levels, room, factor, qc6 = first_chain(words)
            judged, rooms = judge_chain(dc_levels, room, factor, qc6, False)
            cleared, _ = judge_chain(dc_levels, room, factor, qc6, True)
            if judged == cleared:
                continue
            if verbose:
                print(f"levels {room_level}, {last_level}: DC {dc_levels} room {room}, judged {judged}, "
                      f"rooms {rooms}, with bit 0 cleared {cleared}")

            # Whole outputs must differ, and both rules stay in range
            eco1 = transcode.transcode(words, ECO1_CFG)
            with room_bit_cleared():
                mutant = transcode.transcode(words, ECO1_CFG)
            if eco1 == mutant:
                continue
            released = range_check.check_words(words, 0)
            budget = range_check.check_words(words, 1)
            if inside(released) and inside(budget):
                return {"levels": levels, "dc": dc_levels, "room": room, "judged": judged, "rooms": rooms,
                        "cleared": cleared, "released": released, "budget": budget, "words": words}
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--write", type=Path, help="cases folder to write the case to, e.g. tests/cases")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    found = search(args.verbose)
    if found is None:
        print("FAIL no stream in the scan separates the judge from one with bit 0 of the room cleared")
        return 1
    levels = ", ".join(f"{index}: {level}" for index, level in sorted(found["levels"].items()) if level)
    print(f"{CASE}: Cb block of macroblock (0, 0), dc {DC}, levels {{{levels}}}")
    print(f"  DC levels {found['dc']} against a room of {found['room']}")
    print(f"  judged {found['judged']}, room left {found['rooms']}")
    print(f"  with bit 0 of the room cleared {found['cleared']}")
    for name in ("released", "budget"):
        figures = found[name]
        print(f"  range, {name}: {figures['lowest']} to {figures['highest']}")

    if args.write:
        folder = args.write / CASE
        folder.mkdir(parents=True, exist_ok=True)
        model_cases.write_hex(folder / "input.hex", found["words"])
        model_cases.write_hex(folder / "expected.hex", transcode.transcode(found["words"]))
        print(f"{CASE} written to {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
