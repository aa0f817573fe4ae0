#!/usr/bin/env python3
import sys
from pathlib import Path

OPTIMISM_PS = 5.0


def read(path):
    slacks = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line!r}")
        corner, group, check, slack = fields
        slacks[(corner, group, check)] = None if slack == "none" else float(slack)
    if not slacks:
        raise SystemExit(f"FAIL {path}: no slack")
    return slacks


def main():
    flat_files, model_files = sys.argv[1].split(","), sys.argv[2].split(",")
    failures = 0
    print(f"{'corner':6} {'group':15} {'check':6} {'flat_ps':>9} {'model_ps':>9} {'model-flat':>10}")
    for flat_file, model_file in zip(flat_files, model_files):
        flat, model = read(flat_file), read(model_file)
        for key in sorted(set(flat) | set(model)):
            flat_slack, model_slack = flat.get(key, "missing"), model.get(key, "missing")
            if isinstance(flat_slack, float) and isinstance(model_slack, float):
                difference = model_slack - flat_slack
                verdict = "FAIL optimistic" if difference > OPTIMISM_PS else ""
                print(f"{key[0]:6} {key[1]:15} {key[2]:6} {flat_slack:9.1f} {model_slack:9.1f} {difference:10.1f} {verdict}")
                failures += bool(verdict)
            elif flat_slack is None and model_slack is None:
                print(f"{key[0]:6} {key[1]:15} {key[2]:6} {'none':>9} {'none':>9}")
            else:
                print(f"{key[0]:6} {key[1]:15} {key[2]:6} {flat_slack!s:>9} {model_slack!s:>9} FAIL unmatched")
                failures += 1
    if failures:
        print(f"FAIL model comparison: {failures} port groups differ beyond {OPTIMISM_PS} ps or are unmatched")
        return 1
    print(f"PASS model comparison: the model is nowhere more than {OPTIMISM_PS} ps optimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
