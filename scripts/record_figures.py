#!/usr/bin/env python3
# pcon sign-off record

import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a sign-off run's main figures into runs/signoff.csv")
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--record", default="runs/signoff.csv")
    args = parser.parse_args()

    # Keep the names and figures that the record already holds
    with open(args.record) as file:
        rows = list(csv.DictReader(file))
    with open(args.report) as file:
        figures = json.load(file)["figures"]

    # Take each figure from the run, and stop on one that the run lacks
    missing = [row["figure"] for row in rows if row["figure"] not in figures]
    if missing:
        print("record-figures: the run has no " + ", ".join(missing), file=sys.stderr)
        return 1
    for row in rows:
        value = figures[row["figure"]]
        row["value"] = str(int(value)) if float(value).is_integer() else f"{value:.6g}"
        print(f"record-figures: {row['figure']} {row['value']}")

    with open(args.record, "w", newline="") as file:
        writer = csv.DictWriter(file, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
