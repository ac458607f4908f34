#!/usr/bin/env python3
"""Summary at the end of make signoff.

Lists each configuration's verdict as the signoff command printed it (its last SIGNOFF line in the output
that make signoff keeps), the items that an OPEN verdict leaves open (from the command's report.json), the
exit status of every other part, and each project check's result in the named checks folders.

The last line says PASS only when every configuration is SIGNOFF PASS and every part and check passed. With
an OPEN configuration and nothing failed, it says OPEN and names the open items, and the script exits 0, as
the command does for SIGNOFF OPEN. It says FAIL, and exits 1, on a FAIL verdict, a part or check that
failed, or anything it cannot read: a missing status, output, verdict, report or result.
"""

import argparse
import json
import os
import re
import sys

# "SIGNOFF PASS cgra_tile: 28 passed; ..." or "SIGNOFF OPEN cgra_tile_recovery (not signed off): ..."
VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL) ([A-Za-z0-9_]+)[: ]")


def read_status(path):
    """Exit status that a part wrote, or None when missing or not a number."""
    try:
        with open(path) as handle:
            text = handle.read().strip()
    except OSError:
        return None
    return int(text) if re.fullmatch(r"-?\d+", text) else None


def verdict_line(path, config):
    """The last SIGNOFF line of a configuration's output, or None."""
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError:
        return None
    found = None
    for line in lines:
        match = VERDICT.match(line)
        if match and match.group(2) == config:
            found = line
    return found


def open_items(report_path):
    """Names CHECK:ITEM of the items that an OPEN report leaves open, or None if the report can't be read."""
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return None
    names = []
    for check, body in report.get("checks", {}).items():
        if not isinstance(body, dict) or body.get("status") != "open":
            continue
        for item in body.get("items", []):
            if item.get("status") != "pass":
                names.append(f"{check}:{item.get('name', '?')}")
    return names or None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--status-dir", required=True, help="folder of signoff_NAME.status and signoff_NAME.log")
    parser.add_argument("--signoff-dir", required=True, help="folder of the configurations' sign-off output")
    parser.add_argument("--configs", nargs="+", required=True, help="sign-off configurations")
    parser.add_argument("--parts", nargs="*", default=[], help="other parts of make signoff")
    parser.add_argument("--checks", nargs="*", default=[], help="RELEASE=FOLDER of a project check run")
    args = parser.parse_args()

    failed = []
    opened = []
    print("signoff summary: configurations, as the signoff command printed their verdicts")
    for config in args.configs:
        status = read_status(os.path.join(args.status_dir, f"signoff_{config}.status"))
        line = verdict_line(os.path.join(args.status_dir, f"signoff_{config}.log"), config)
        if line is None:
            print(f"  {config}: no SIGNOFF line in its output (exit status {status})")
            failed.append(f"{config} (no verdict)")
            continue
        print(f"  {line}")
        verdict = VERDICT.match(line).group(1)
        if verdict == "FAIL":
            failed.append(config)
        elif status != 0:
            print(f"  {config}: the command exited with status {status}")
            failed.append(f"{config} (exit {status})")
        elif verdict == "OPEN":
            items = open_items(os.path.join(args.signoff_dir, config, "report.json"))
            if items is None:
                print(f"  {config}: its report names no open item")
                failed.append(f"{config} (open items unread)")
            else:
                print(f"    open: {', '.join(items)}")
                opened.append(f"{config} ({', '.join(items)})")

    print("signoff summary: other parts, by exit status")
    for part in args.parts:
        status = read_status(os.path.join(args.status_dir, f"signoff_{part}.status"))
        result = "PASS" if status == 0 else "FAIL"
        print(f"  {result} {part}" + ("" if status == 0 else f" (exit status {status})"))
        if status != 0:
            failed.append(part)

    for entry in args.checks:
        release, _, folder = entry.partition("=")
        print(f"signoff summary: project checks on release {release}, in {folder}")
        results = sorted(name for name in (os.listdir(folder) if os.path.isdir(folder) else [])
                         if name.startswith("result_"))
        if not results:
            print(f"  no check results in {folder}")
            failed.append(f"checks {release} (no results)")
            continue
        for name in results:
            with open(os.path.join(folder, name)) as handle:
                result = handle.read().strip()
            check = name[len("result_"):]
            if result not in ("pass", "fail"):
                print(f"  {check}: unreadable result {result!r}")
                failed.append(f"{check} {release}")
            else:
                print(f"  {result.upper()} {check}")
                if result == "fail":
                    failed.append(f"{check} {release}")

    if failed:
        print(f"FAIL signoff: {'; '.join(failed)}")
        return 1
    if opened:
        print(f"OPEN signoff: every part and check passed; open: {'; '.join(opened)}")
        return 0
    print(f"PASS signoff: {len(args.configs)} configurations SIGNOFF PASS, every part and check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
