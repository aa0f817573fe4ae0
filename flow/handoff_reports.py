#!/usr/bin/env python3
import argparse
import json
import shutil
from pathlib import Path


def rules_lines(path):
    if not path.exists():
        raise SystemExit(f"FAIL {path}: missing, run the manufacturability rules first")
    lines = [line for line in path.read_text().splitlines() if line.startswith(("rule ", "PASS", "FAIL", "VIOLATION"))]
    if not any(line.startswith("rule ") for line in lines):
        raise SystemExit(f"FAIL {path}: no rule lines")
    return lines


def check_lines(report, name):
    check = report["checks"].get(name)
    if check is None:
        raise SystemExit(f"FAIL {report['name']}: no {name} check in the sign-off report")
    lines = [f"{name}: {check['status']}"]
    lines += [f"  {item['status']:5} {item['name']}: {item['text']}" for item in check.get("items", [])]
    lines += [f"  note: {note}" for note in check.get("notes", [])]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", type=Path)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "SIGNOFF_FOLDER", "RULES_LOG"))
    args = parser.parse_args()

    for level, signoff_folder, rules_log in args.level:
        signoff_folder, rules_log = Path(signoff_folder), Path(rules_log)
        report_path = signoff_folder / "report.json"
        if not report_path.exists():
            raise SystemExit(f"FAIL {report_path}: missing, run the sign-off {signoff_folder.name} first")
        report = json.loads(report_path.read_text())
        lines = [f"{level}: sign-off {report['name']}, verdict {report['verdict']}", "",
                 f"manufacturability rules (flow/check_rules.tcl, {rules_log}):"]
        lines += ["  " + line for line in rules_lines(rules_log)]
        lines += [""] + check_lines(report, "drc") + [""] + check_lines(report, "lvs")
        target = args.handoff / level
        target.mkdir(parents=True, exist_ok=True)
        (target / "rule_checks.txt").write_text("\n".join(lines) + "\n")
        markers = signoff_folder / "drc" / "violations.txt"
        if not markers.exists():
            raise SystemExit(f"FAIL {markers}: missing")
        shutil.copy(markers, target / "drc_markers.txt")
        print(f"{level}: rule_checks.txt and drc_markers.txt written from {report_path}, verdict {report['verdict']}")


if __name__ == "__main__":
    main()
