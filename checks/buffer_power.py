#!/usr/bin/env python3
"""Power that the recovery's buffer lever could give back at most, on one level.

Reads the buffer candidates that flow/lib/recovery_count.tcl lists (instance and master, one a line)
and a sign-off run's power/instances.tsv (the workload at TT), and sums each candidate's internal,
switching and leakage power. Removing a buffer saves at most its internal and leakage power and the
switching of its input pin's capacitance; the wire that it drove stays, so the total, which counts
the switching of its whole output net, bounds the lever from above. Judges nothing: it fails only when
it can't read its inputs or a candidate has no row in the power report.
"""

import argparse
import csv
import sys

FIELDS = ("internal_w", "switching_w", "leakage_w", "total_w")


def read_candidates(path):
    """Return the candidate names, in the file's order."""
    names = []
    with open(path) as candidates_file:
        for number, line in enumerate(candidates_file, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 2 or not parts[0]:
                raise ValueError(f"{path}:{number}: expected instance<TAB>master, read {line!r}")
            names.append(parts[0])
    return names


def read_power(path):
    """Return the power report's rows by instance name, in watts."""
    rows = {}
    with open(path) as power_file:
        reader = csv.DictReader(power_file, delimiter="\t")
        missing = [field for field in ("instance",) + FIELDS if field not in (reader.fieldnames or [])]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)}")
        for row in reader:
            rows[row["instance"]] = {field: float(row[field]) for field in FIELDS}
    if not rows:
        raise ValueError(f"{path}: no instance rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--candidates", required=True)
    parser.add_argument("--instances", required=True)
    arguments = parser.parse_args()
    try:
        names = read_candidates(arguments.candidates)
        rows = read_power(arguments.instances)
    except (OSError, ValueError) as error:
        print(f"FAIL buffer_power {arguments.level}: {error}")
        return 1
    absent = [name for name in names if name not in rows]
    if absent:
        print(f"FAIL buffer_power {arguments.level}: {len(absent)} candidates have no power row, first {absent[0]}")
        return 1
    sums = {field: sum(rows[name][field] for name in names) * 1e3 for field in FIELDS}
    level_mw = sum(row["total_w"] for row in rows.values()) * 1e3
    print(f"buffer_power {arguments.level}: {len(names)} candidates of {len(rows)} instances in {arguments.instances}")
    print(f"buffer_power {arguments.level}: internal {sums['internal_w']:.5f} mW, switching of their output nets "
          f"{sums['switching_w']:.5f} mW, leakage {sums['leakage_w']:.6f} mW, total {sums['total_w']:.5f} mW "
          f"(the report's instances sum to {level_mw:.4f} mW)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
