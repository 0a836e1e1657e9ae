#!/usr/bin/env python3
# Rule count row

import argparse
import subprocess
import sys

RULES = ("clock_layers", "padding", "m7_tracks")


def fail(message):
    print("FAIL rules_row: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Append the last run of scripts/check_rules.tcl in its log to runs/rules.rst.")
    parser.add_argument("--record", required=True, help="title of the run record that reports the run")
    parser.add_argument("--database", help="database of the run, for example build/lzm_top/final.odb; default: the last run logged")
    parser.add_argument("--commit", help="commit whose scripts built the database; default: HEAD")
    parser.add_argument("--log", default="build/checks/rules.log")
    parser.add_argument("--table", default="runs/rules.rst")
    args = parser.parse_args()

    # Gather the counts of each run, leaving out the bad cases
    runs = {}
    try:
        with open(args.log) as stream:
            lines = stream.read().splitlines()
    except FileNotFoundError:
        fail("no log %s" % args.log)
    for line in lines:
        fields = line.split()
        if len(fields) < 6 or "case" in fields:
            continue
        date, time, level, database = fields[:4]
        rule, count = fields[-2:]
        if args.database and database != args.database:
            continue
        key = (date, time, level, database, "placed-only" in fields)
        runs.setdefault(key, {})[rule] = count
    if not runs:
        fail("no run of %s in %s" % (args.database or "any database", args.log))
    key = list(runs)[-1]
    date, time, level, database, placed_only = key
    counts = runs[key]
    if set(counts) != set(RULES):
        fail("the run at %s %s logged %s, not the three rules" % (date, time, ", ".join(sorted(counts))))

    # Name the commit, and say so when the checkout differed from it
    commit = args.commit
    if not commit:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True, check=True).stdout
        commit = "``%s``%s" % (commit, " with local changes" if status.strip() else "")
    else:
        commit = "``%s``" % commit

    # Append the row to the table, which ends the file
    with open(args.table) as stream:
        text = stream.read()
    if not text.rstrip().splitlines()[-1].startswith("     - "):
        fail("%s does not end in its table" % args.table)
    described = "``%s``%s (log %s %s)" % (database, ", placed only" if placed_only else "", date, time)
    cells = [
        "``%s``" % level, described, args.record, commit,
        *["not checked" if counts[rule] == "NOT_CHECKED" else counts[rule] for rule in RULES],
    ]
    row = "   * - " + cells[0] + "\n" + "".join("     - %s\n" % cell for cell in cells[1:])
    with open(args.table, "w") as stream:
        stream.write(text.rstrip("\n") + "\n" + row)
    print(row, end="")
    print("Appended %s %s to %s" % (level, database, args.table))


if __name__ == "__main__":
    main()
