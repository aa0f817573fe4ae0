#!/usr/bin/env python3
import argparse
import json
import re
import sys

ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def rail_drops(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path}: no ir check in the report")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{path}: ir check did not run ({check.get('status')})")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: unparsed ir item {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: ir check has no drop per rail")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_report")
    parser.add_argument("partition_report")
    parser.add_argument("--share", type=float, default=1.5, help="each level's share, percent")
    parser.add_argument("--total", type=float, default=3.0, help="both levels, percent")
    args = parser.parse_args()

    try:
        top_name, top = rail_drops(args.top_report)
        part_name, part = rail_drops(args.partition_report)
    except (OSError, ValueError) as error:
        print(f"FAIL IR share: {error}")
        return 1

    # The top's run sees a partition only through its abstract, whose supply pins are the M6
    # straps, so its reading ends at those straps and is the top's own share. The partition's
    # run feeds the straps ideally. The drop through both levels is at most the sum.
    failed = False
    for rail in sorted(set(top) | set(part)):
        if rail not in top or rail not in part:
            print(f"FAIL IR share: rail {rail} missing from one report")
            failed = True
            continue
        total = top[rail] + part[rail]
        bad = top[rail] > args.share or part[rail] > args.share or total > args.total
        failed |= bad
        print(f"{'FAIL' if bad else 'PASS'} IR share {rail}: {part_name} {part[rail]:.3f} %, "
              f"{top_name} {top[rail]:.3f} % (each at most {args.share}), "
              f"both {total:.3f} % (at most {args.total})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
