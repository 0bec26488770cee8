#!/usr/bin/env python3
"""Worst slack per clock group and per port interface, read from a sign-off run's timing reports."""

import argparse
import csv
import os
import re
import sys

INTERFACES = ["pix", "ref", "dec", "rec", "cfg", "scan", "rst"]


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_groups(report_path):
    """Worst slack per path group of a setup or hold report, in ps."""
    if not os.path.exists(report_path):
        fail(f"missing {report_path}")
    worst = {}
    group = None
    with open(report_path) as report:
        for line in report:
            match = re.match(r"Path Group:\s+(\S+)", line)
            if match:
                group = match.group(1)
            match = re.match(r"\s*(-?\d+\.\d+)\s+slack", line)
            if match:
                if group is None:
                    fail(f"{report_path}: slack line before any path group")
                slack = 1000 * float(match.group(1))
                worst[group] = min(worst.get(group, slack), slack)
    if not worst:
        fail(f"{report_path}: no slack lines")
    return worst


def interface_of(name):
    if "/" in name:
        return None
    prefix = name.split("_")[0]
    return prefix if prefix in INTERFACES else "other"


def read_ports(table_path):
    """Worst slack per interface and check kind from the endpoint table, in ps."""
    if not os.path.exists(table_path):
        fail(f"missing {table_path}")
    worst = {}
    rows = 0
    with open(table_path, newline="") as table:
        for row in csv.reader(table, delimiter="\t"):
            if not row or row[0] != "slack":
                continue
            if len(row) < 7:
                fail(f"{table_path}: short slack row {row}")
            rows += 1
            check, slack, endpoint, startpoint = row[2], 1000 * float(row[4]), row[5], row[6]
            if check.startswith("output"):
                interface, kind = interface_of(endpoint), f"out {check.split()[1]}"
            else:
                interface, kind = interface_of(startpoint), f"in {check}"
            if interface is None:
                continue
            key = (interface, kind)
            worst[key] = min(worst.get(key, slack), slack)
    if rows == 0:
        fail(f"{table_path}: no slack rows")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the sign-off run's output folder")
    args = parser.parse_args()

    timing = os.path.join(args.run, "timing")
    modes = sorted(os.listdir(timing)) if os.path.isdir(timing) else []
    if not modes:
        fail(f"no timing reports under {timing}")
    print(f"Sign-off run {args.run}, slack in ps")
    for mode in modes:
        for corner in ("SS", "TT", "FF"):
            folder = os.path.join(timing, mode, corner)
            if not os.path.isdir(folder):
                fail(f"missing {folder}")
            setup = read_groups(os.path.join(folder, "setup.rpt"))
            hold = read_groups(os.path.join(folder, "hold.rpt"))
            print(f"\n{mode} {corner}")
            for group in sorted(set(setup) | set(hold)):
                print(f"  clock group {group:10s} setup {setup.get(group, float('nan')):8.1f}"
                      f"  hold {hold.get(group, float('nan')):8.1f}")
            ports = read_ports(os.path.join(folder, "sta.tsv"))
            for interface in INTERFACES + ["other"]:
                cells = [f"{kind} {ports[(interface, kind)]:8.1f}"
                         for kind in ("in setup", "in hold", "out setup", "out hold")
                         if (interface, kind) in ports]
                if cells:
                    print(f"  ports {interface + '_*':8s} " + "  ".join(cells))
    print("\nFIGURES WRITTEN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
