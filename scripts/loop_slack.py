#!/usr/bin/env python3
"""Worst setup slack of the restructured loops and the other endpoint groups of the trial
RTL's run 2, from the endpoint tables that scripts/endpoint_slack.tcl writes.

usage: loop_slack.py NAME=CSV [NAME=CSV ...]

Each CSV is one database (for example a final routed database timed on its extracted
parasitics with RESERVE=off). Only register data pins (D) are counted. The table gives, for each group, the worst setup slack and
the number of endpoints below zero in each database, beside the figures of run 2 (trial
RTL, placed, ideal clocks, no timing repair), which are written below as run 2 recorded
them. An endpoint group that matches no endpoint of a database fails the script.
"""
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from slack_table import rst_table  # noqa: E402

# group, endpoint pattern, run 2's worst slack (ps) and failing endpoints
GROUPS = [
    ("label walker W2 (carry loop)", r"^u_front\.u_walker\.(carry|phase|reported)\b", -5182, 178),
    ("responder", r"^u_response\.u_responder\.", -1926, 153),
    ("response beat data", r"^u_response\.beat_data\[", -712, 66),
    ("bucket loop L2 (lookup unit)", r"^u_lookup\.", -439, 30),
    ("descriptor queue", r"^u_front\.u_descriptors\.", -393, 18),
]


def fail(reason):
    print(f"loop_slack FAIL: {reason}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for column in ("endpoint", "kind", "setup_slack_ps"):
            if column not in (reader.fieldnames or []):
                fail(f"{path} has no column {column}")
        for row in reader:
            # register data pins only: the scan input and enable of each register are endpoints too
            if row["setup_slack_ps"] == "" or row["kind"] != "D":
                continue
            try:
                slack = float(row["setup_slack_ps"])
            except ValueError:
                fail(f"{path}: unparsed slack {row['setup_slack_ps']!r} at {row['endpoint']}")
            rows.append((row["endpoint"].replace("\\", ""), slack))
    if not rows:
        fail(f"{path} holds no setup endpoints")
    return rows


def main(arguments):
    if not arguments:
        fail("no NAME=CSV argument")
    databases = []
    for argument in arguments:
        if "=" not in argument:
            fail(f"argument {argument!r} is not NAME=CSV")
        name, path = argument.split("=", 1)
        databases.append((name, read(path)))

    header = ["Endpoints", "Run 2 worst (ps)", "Run 2 failing"]
    for name, _ in databases:
        header += [f"{name} worst (ps)", f"{name} failing"]
    rows = []
    for group, pattern, worst, failing in GROUPS:
        regex = re.compile(pattern)
        row = [group, f"{worst:,}", f"{failing:,}"]
        for name, endpoints in databases:
            slacks = [slack for endpoint, slack in endpoints if regex.search(endpoint)]
            if not slacks:
                fail(f"group {group!r} matches no endpoint of {name}")
            row += [f"{min(slacks):+.1f}", f"{sum(slack < 0 for slack in slacks):,} of {len(slacks):,}"]
        rows.append(row)
    print(rst_table(header, rows))


if __name__ == "__main__":
    main(sys.argv[1:])
