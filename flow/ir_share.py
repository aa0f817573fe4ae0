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
    parser.add_argument("--limit", type=float, default=1.5, help="top's own share, percent")
    args = parser.parse_args()

    try:
        top_name, top = rail_drops(args.top_report)
        part_name, part = rail_drops(args.partition_report)
    except (OSError, ValueError) as error:
        print(f"FAIL IR share: {error}")
        return 1

    # The top's run reads the drop down to the partitions' rows, through the top's mesh and the
    # partition's own grid, so its reading is the total of both levels.
    failed = False
    for rail in sorted(top):
        if rail not in part:
            print(f"FAIL IR share: rail {rail} missing from {part_name}")
            failed = True
            continue
        share = top[rail] - part[rail]
        verdict = "PASS" if share <= args.limit else "FAIL"
        failed |= share > args.limit
        print(f"{verdict} IR share {rail}: {top_name} total {top[rail]:.3f} %, {part_name} "
              f"{part[rail]:.3f} %, top's own {share:.3f} % (at most {args.limit})")
    for rail in sorted(set(part) - set(top)):
        print(f"FAIL IR share: rail {rail} missing from {top_name}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
