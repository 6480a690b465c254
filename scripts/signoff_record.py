#!/usr/bin/env python3
# ==============================================================================
# signoff_record.py
# Sign-off verdict and named checks of one layout
# ==============================================================================

import hashlib
import json
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: signoff_record.py REPORT_JSON LAYOUT_DEF [CHECK ...]")
    report_path, layout, checks = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(report_path) as stream:
        report = json.load(stream)

    # The record stands for the layout only if the run read this very file.
    judged = report.get("inputs", {}).get(layout)
    found = digest(layout)
    if judged is None:
        sys.exit(f"Error: {report_path} does not name {layout} among its inputs")
    if judged != found:
        sys.exit(f"Error: {report_path} judged {layout} with SHA-256 {judged}, and it is now {found}")
    if report.get("verdict") != "PASS":
        sys.exit(f"Error: {report_path} gives {report.get('verdict')}")

    print(f"Sign-off run    {report['name']} (signoff {report['version']})")
    print(f"Verdict         {report['verdict']}")
    print(f"Layout          {layout}")
    print(f"SHA-256         {found}")

    failed = []
    for name in checks:
        check = report["checks"].get(name)
        if check is None:
            sys.exit(f"Error: {report_path} has no check {name}")
        print(f"\n{name}: {check['status']} ({check.get('seconds', 0):.0f} s)")
        for item in check.get("items", []):
            print(f"  {item['status']:5} {item['name']:10} {item.get('text', '')}")
        for note in check.get("notes", []):
            print(f"  note: {note}")
        if check["status"] != "pass":
            failed.append(name)

    if failed:
        sys.exit(f"Error: {', '.join(failed)} did not pass")


if __name__ == "__main__":
    main()
