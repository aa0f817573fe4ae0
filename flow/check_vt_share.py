#!/usr/bin/env python3
import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
CELL = re.compile(r"\b(\w+)_ASAP7_75t_(SL|L|R)\b")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def masters(path):
    with open(path) as text:
        content = text.read()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.S | re.M)
        if not section:
            sys.exit(f"FAIL {path}: no COMPONENTS section")
        lines = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
    else:
        lines = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", content, re.M)
    flavours = []
    for name in lines:
        cell = CELL.fullmatch(name)
        # Fill, tap and decap cells carry no logic and are not counted.
        if cell and not PHYSICAL.match(cell.group(1)):
            flavours.append(cell.group(2))
    return flavours


def main():
    # Each argument is a netlist or DEF, with ':N' where a level is placed N times in the unit.
    if len(sys.argv) < 2:
        sys.exit("usage: check_vt_share.py NETLIST.v|LAYOUT.def[:COPIES] ...")
    counts = Counter()
    for argument in sys.argv[1:]:
        path, _, copies = argument.partition(":")
        for flavour, number in Counter(masters(path)).items():
            counts[flavour] += number * int(copies or 1)
    name = " + ".join(sys.argv[1:])
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"FAIL {name}: no standard cells found")
    share = 100.0 * counts["SL"] / total
    summary = ", ".join(f"{flavour} {counts[flavour]}" for flavour in ("L", "R", "SL"))
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict} {name}: SLVT {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%; {summary})")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
