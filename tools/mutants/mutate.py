#!/usr/bin/env python3
# ==============================================================
# mutate.py   Mutated RTL copies of the surviving mutants
# ==============================================================
"""Write a copy of the RTL with one surviving mutant of the sign-off
mutant check put back into its source line.

Usage: mutate.py NUMBER RTL_DIR OUT_DIR
       mutate.py --list

Every file of RTL_DIR is copied to OUT_DIR, and the mutant's file is
written with its line changed. The line must still hold the original
text, so a change that moved or rewrote it stops the copy (exit 1).
The top printed by --list is the unit that the proof compares.
"""
import pathlib
import sys

# number: (file, line, original text, mutated text, unit compared)
MUTANTS = {
    3: ("xcd_table_port.sv", 90,
        "if (link_act && !pending && !issued",
        "if (link_act && 1'b1 && !issued",
        "xcd_table_port"),
    4: ("xcd_iq.sv", 141,
        "tok_pop = 1'b1;",
        "tok_pop = 1'b1; a_op = 1'b1;",
        "xcd_iq"),
    28: ("xcd_cabac.sv", 44,
         "assign sl_ready = alive & ~init_busy & ",
         "assign sl_ready = 1'b1 & ",
         "xcd_cabac"),
    29: ("xcd_cabac_low.sv", 113,
         "keep_mask[b] = 5'(b - 2) < cnt_step;",
         "keep_mask[b] = (b == 21) ? 1'b0 : (5'(b - 2) < cnt_step);",
         "xcd_cabac_low"),
}


def main():
    if sys.argv[1:] == ["--list"]:
        for number, (name, line, _, _, unit) in sorted(MUTANTS.items()):
            print(number, unit, f"{name}:{line}")
        return
    if len(sys.argv) != 4 or not sys.argv[1].isdigit() or int(sys.argv[1]) not in MUTANTS:
        sys.exit(__doc__)
    number = int(sys.argv[1])
    rtl_dir = pathlib.Path(sys.argv[2])
    out_dir = pathlib.Path(sys.argv[3])
    name, line, original, mutated, _ = MUTANTS[number]

    lines = (rtl_dir / name).read_text().splitlines(keepends=True)
    if line > len(lines) or lines[line - 1].count(original) != 1:
        sys.exit(f"mutant {number}: {name}:{line} no longer holds '{original}'")
    lines[line - 1] = lines[line - 1].replace(original, mutated)

    out_dir.mkdir(parents=True, exist_ok=True)
    for source in sorted(rtl_dir.glob("*.sv")):
        if source.name != name:
            (out_dir / source.name).write_text(source.read_text())
    (out_dir / name).write_text("".join(lines))
    print(f"mutant {number}: {name}:{line} '{original}' -> '{mutated}'")


if __name__ == "__main__":
    main()
