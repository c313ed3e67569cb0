#!/usr/bin/env python3
import argparse
import csv
import os
import sys

WORST = 200


def fail(reason):
    print(f"slack_table FAIL: {reason}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return float(text) if text != "" else None


def read_stage(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    stage = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for column in ("endpoint", "setup_slack_ps", "hold_slack_ps"):
            if column not in (reader.fieldnames or []):
                fail(f"{path} has no column {column}")
        for row in reader:
            stage[row["endpoint"]] = row
    if not stage:
        fail(f"{path} holds no endpoints")
    return stage


def field(row, check, name):
    value = number(row[f"{check}_{name}_ps"])
    # a path that starts at a port has no launching register, so its clock arrival is zero
    return 0.0 if value is None else value


def rst_table(header, rows):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        text = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(text).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def compare(stages, check, count):
    column = f"{check}_slack_ps"
    final_name, final = stages[-1]
    timed = [(number(row[column]), endpoint) for endpoint, row in final.items() if row[column] != ""]
    if len(timed) < count:
        fail(f"{final_name} has {len(timed)} {check} endpoints, fewer than {count}")
    worst = [endpoint for _, endpoint in sorted(timed)[:count]]

    # every endpoint of the set must be timed at every stage
    for name, stage in stages[:-1]:
        missing = [endpoint for endpoint in worst if endpoint not in stage or stage[endpoint][column] == ""]
        if missing:
            fail(f"{len(missing)} of the {count} worst {check} endpoints at {final_name} have no {check} slack at {name}, first {missing[0]}")

    # slack of the set at each stage, and its mean change from the stage before
    summary = []
    parts = []
    previous = None
    for name, stage in stages:
        slacks = {endpoint: number(stage[endpoint][column]) for endpoint in worst}
        ordered = sorted(slacks.values())
        negative = sum(1 for row in stage.values() if row[column] != "" and number(row[column]) < 0)
        mean = sum(ordered) / count
        row = [name, f"{ordered[0]:.1f}", f"{ordered[9]:.1f}", f"{ordered[99]:.1f}", f"{ordered[count - 1]:.1f}", f"{mean:.1f}"]
        if previous is None:
            row.append("")
        else:
            change = sum(slacks[endpoint] - previous[1][endpoint] for endpoint in worst) / count
            row.append(f"{change:+.1f}")
        row.append(negative)
        summary.append(row)

        # the change split into the launch and capture clock, the data path (clock to output and
        # logic) and the rest of the required time (reconvergence credit, library check, port budget)
        if previous is not None:
            before = previous[0]
            launch = capture = data = rest = cells = restarted = 0.0
            for endpoint in worst:
                old, new = before[endpoint], stage[endpoint]
                launch += field(new, check, "launch") - field(old, check, "launch")
                capture += field(new, check, "capture") - field(old, check, "capture")
                data += (field(new, check, "arrival") - field(new, check, "launch")) - (field(old, check, "arrival") - field(old, check, "launch"))
                rest += (field(new, check, "required") - field(new, check, "capture")) - (field(old, check, "required") - field(old, check, "capture"))
                cells += int(new[f"{check}_cells"]) - int(old[f"{check}_cells"])
                restarted += new[f"{check}_startpoint"] != old[f"{check}_startpoint"]
            parts.append([f"{previous[2]} to {name}", f"{launch / count:+.1f}", f"{capture / count:+.1f}", f"{data / count:+.1f}",
                          f"{rest / count:+.1f}", f"{cells / count:+.2f}", int(restarted)])
        previous = (stage, slacks, name)

    header = ["stage", "worst", "10th", "100th", f"{count}th", "mean", "mean change", "under 0"]
    split = ["stages", "launch clock", "capture clock", "data path", "rest of required", "cells", "new startpoint"]
    return rst_table(header, summary), rst_table(split, parts)


def main():
    parser = argparse.ArgumentParser(description="setup and hold slack of the worst endpoints across the stages of one run")
    parser.add_argument("stages", nargs="+", metavar="NAME=CSV", help="stage CSVs from endpoint_slack.tcl in flow order, the routed extraction last")
    arguments = parser.parse_args()

    if len(arguments.stages) < 2:
        fail("at least two stages are needed")
    stages = []
    for item in arguments.stages:
        name, separator, path = item.partition("=")
        if not separator or not name or not path:
            fail(f"{item} is not NAME=CSV")
        stages.append((name, read_stage(path)))

    for check, corner in (("setup", "SS"), ("hold", "FF")):
        summary, split = compare(stages, check, WORST)
        print(f"{check.capitalize()} at {corner}, worst {WORST} endpoints of {stages[-1][0]} (ps), under 0 counted over all endpoints")
        print()
        print(summary)
        print()
        sign = "capture clock plus the rest of required, minus launch clock and data path" if check == "setup" else "launch clock plus data path, minus capture clock and the rest of required"
        print(f"Mean change of each part of the {check} slack, which is {sign} (ps), cells added per path, and paths with a new startpoint")
        print()
        print(split)
        print()


if __name__ == "__main__":
    main()
