#!/usr/bin/env python3
import json
import shutil
import sys
from pathlib import Path

LEVELS = {"atu_lookup": "lookup", "atu_top": "top"}


def rules_lines(path):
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
    build, handoff = Path(sys.argv[1]), Path(sys.argv[2])
    for level, folder in LEVELS.items():
        report_path = build / "signoff" / level / "report.json"
        if not report_path.exists():
            raise SystemExit(f"FAIL {report_path}: missing, run the sign-off of {level} first")
        report = json.loads(report_path.read_text())
        lines = [f"{level}: sign-off verdict {report['verdict']}", "", "manufacturability rules (flow/check_rules.tcl):"]
        lines += ["  " + line for line in rules_lines(build / folder / "rules.log")]
        lines += [""] + check_lines(report, "drc") + [""] + check_lines(report, "lvs")
        target = handoff / level
        target.mkdir(parents=True, exist_ok=True)
        (target / "rule_checks.txt").write_text("\n".join(lines) + "\n")
        markers = build / "signoff" / level / "drc" / "violations.txt"
        if not markers.exists():
            raise SystemExit(f"FAIL {markers}: missing")
        shutil.copy(markers, target / "drc_markers.txt")
        print(f"{level}: rule_checks.txt and drc_markers.txt written, verdict {report['verdict']}")


if __name__ == "__main__":
    main()
