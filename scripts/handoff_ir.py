#!/usr/bin/env python3
"""Static IR-drop summary of a sign-off run, for the hand-off folder.

The run must have judged the same routed DEF as the one handed off. Usage: handoff_ir.py RUN_FOLDER ROUTED.def OUT
"""
import hashlib
import json
import pathlib
import re
import sys

REPORT_FIELDS = ("Net", "Total power", "Supply voltage", "Worstcase voltage", "Average IR drop",
                 "Worstcase IR drop", "Percentage drop")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def rail_report(log):
    """The analysis' own lines for one rail, from its log."""
    fields = dict(re.findall(r"^(\w[\w ]*?)\s*:\s*(\S.*)$", log.read_text(), re.M))
    missing = [field for field in REPORT_FIELDS if field not in fields]
    if missing:
        raise SystemExit(f"{log}: no {', '.join(missing)}")
    return [f"  {field:18s} {fields[field]}" for field in REPORT_FIELDS]


def main():
    run, routed_def, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    report_file = run / "report.json"
    if not report_file.is_file():
        raise SystemExit(f"{report_file}: no sign-off report; run make signoff, or name the run by SIGNOFF_OUT")
    report = json.loads(report_file.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SystemExit(f"{report_file}: the run has no ir check")

    judged = [name for name in report.get("inputs", {}) if name.endswith(".def")]
    if len(judged) != 1:
        raise SystemExit(f"{report_file}: expected one routed DEF among the inputs, found {judged}")
    if report["inputs"][judged[0]] != sha256(routed_def):
        raise SystemExit(f"{report_file}: the run judged {judged[0]}, which differs from {routed_def}")

    lines = [f"Static IR drop of {report['name']}, from the sign-off run in {run}",
             f"check ir: {check['status'].upper()}, verdict of the run {report['verdict']}", ""]
    for item in check.get("items", []):
        lines.append(f"{item['name']:10s} {item['status']:5s} {item['text']}")
    for note in check.get("notes", []):
        lines.append(f"note: {note}")
    rails = sorted((run / "ir").glob("*.log"))
    if not rails:
        raise SystemExit(f"{run / 'ir'}: no log of a rail")
    for log in rails:
        lines.append("")
        lines.extend(rail_report(log))
    output.write_text("\n".join(lines) + "\n")
    print(output.read_text(), end="")
    if check["status"] != "pass":
        raise SystemExit(f"{report_file}: the ir check did not pass")


if __name__ == "__main__":
    main()
