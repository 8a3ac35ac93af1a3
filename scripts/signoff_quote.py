#!/usr/bin/env python3
"""Excerpt of whole sign-offs for runs/: one verdict row per check.

Reads the report.json that `signoff run` leaves in its --out folder, for each
level given, and the run's log for the closing SIGNOFF line of each level,
which is quoted as printed. The rows are taken from the report, in its order,
because the release run signs off the block and the derivative side by side
and their printed rows interleave in the log. The lock check's reason is
replaced by the project's words when the report says the check was not
applicable. Stops on a missing report, an unknown status or a level whose
SIGNOFF line is not in the log.

  signoff_quote.py --title TEXT --log LOG LEVEL=REPORT_JSON ... > runs/FILE.txt
"""
import argparse
import json
import re
import sys

STATUS = {"pass": "PASS", "fail": "FAIL", "n/a": "N/A", "open": "OPEN", "error": "ERROR"}
LOCK_NA = ("[not applicable in a clean checkout, which holds no locked limits to "
           "compare with; the command's own reason is left out here]")


def rows(level, path):
    with open(path) as handle:
        report = json.load(handle)
    if report.get("name") != level:
        sys.exit(f"{path} is the report of {report.get('name')!r}, not of {level!r}")
    out = [f"release mode: {'yes' if report.get('release') else 'no'}, "
           f"signoff version {report.get('version')}, verdict {report.get('verdict')}"]
    if report.get("not_run"):
        out.append("not run: " + ", ".join(map(str, report["not_run"])))
    for name, check in report["checks"].items():
        status = check.get("status")
        if status not in STATUS:
            sys.exit(f"{path}: check {name} has status {status!r}")
        label = f"{STATUS[status]:<6}{name:<13}"
        if status == "n/a":
            reason = LOCK_NA if name == "lock" else "; ".join(check.get("notes") or [])
            if not reason:
                sys.exit(f"{path}: check {name} is not applicable without a reason")
            out.append(label + reason)
        else:
            items = check.get("items") or []
            passed = sum(1 for item in items if item.get("status") == "pass")
            out.append(label + f"{passed} of {len(items)} items passed, {check.get('seconds', 0):.0f} s")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("reports", nargs="+", metavar="LEVEL=REPORT_JSON")
    args = parser.parse_args()
    with open(args.log) as handle:
        log = handle.read().splitlines()
    lines = [args.title, ""]
    for pair in args.reports:
        level, _, path = pair.partition("=")
        if not path:
            sys.exit(f"{pair}: expected LEVEL=REPORT_JSON")
        closing = [re.sub(r"^\d\d:\d\d:\d\d ", "", line) for line in log
                   if re.search(rf"SIGNOFF \S+ {re.escape(level)}( \(not signed off\))?:", line)]
        if len(closing) != 1:
            sys.exit(f"{args.log}: {len(closing)} SIGNOFF lines for {level}, expected one")
        lines.append(f"{level} ({path})")
        lines.extend(rows(level, path))
        lines.append(closing[0])
        lines.append("")
    sys.stdout.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
