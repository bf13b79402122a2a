#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run from its log: clocks against targets, utilisation.

usage: pnr_summary.py NEXTPNR_LOG [--require-met] [--exit-status N]

Exits non-zero when the log lacks a section it needs or the run did not end
with "Program finished normally" (its clock lines are then estimates from
placement). With --require-met it also exits non-zero when nextpnr exited
with a non-zero status N or logged an error, when a clock of the design has
no line, when a clock misses its target, and on any hold violation, as the
release judges a seed. The worst path of each clock is listed from
report.json when the run wrote one beside the log.
"""
import argparse
import json
import os
import re
import sys

from release import CLOCKS, clean_clock


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--require-met", action="store_true")
    parser.add_argument("--exit-status", type=int, default=0)
    args = parser.parse_args()
    with open(args.log, errors="replace") as handle:
        text = handle.read()

    usage = {}
    for match in re.finditer(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text, re.M):
        usage[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    hold_counts = [int(n) for n in re.findall(r"(\d+) Hold/min time violations", text)]
    hold = max(hold_counts + [len(re.findall(r"Hold/min time violation for", text))])
    errors = len(re.findall(r"^ERROR:", text, re.M))
    totals = re.findall(r"^\d+ warnings?, (\d+) errors?$", text, re.M)

    if not usage:
        sys.exit("pnr_summary: no utilisation section in " + args.log)
    if not clocks:
        sys.exit("pnr_summary: no clock frequency lines in " + args.log)

    print("| Resource | Used | Device | Share |")
    print("|---|---|---|---|")
    for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"):
        if name in usage:
            used, total = usage[name]
            print("| %s | %d | %d | %.0f%% |" % (name, used, total, 100.0 * used / total))
    print()
    print("| Clock | Achieved MHz | Constraint MHz | Result |")
    print("|---|---|---|---|")
    missed = 0
    for clock, (achieved, verdict, constraint) in sorted(clocks.items()):
        if verdict != "PASS":
            missed += 1
        print("| %s | %.1f | %.1f | %s |" % (clock, achieved, constraint, verdict))
    print()
    print("hold: %s" % ("%d violations reported" % hold if hold else "no violation reported"))

    report = os.path.join(os.path.dirname(args.log), "report.json")
    if os.path.isfile(report):
        with open(report) as handle:
            paths = json.load(handle).get("critical_paths", [])
        print()
        print("| Clock | Worst path ns | Logic ns | LUTs | From | To |")
        print("|---|---|---|---|---|---|")
        for path in paths:
            if path["from"] != path["to"]:
                continue
            steps = path["path"]
            total = sum(step["delay"] for step in steps)
            logic = sum(step["delay"] for step in steps if step["type"] != "routing")
            luts = sum(1 for step in steps if step["type"] == "logic")
            print("| %s | %.2f | %.2f | %d | %s | %s |" % (path["from"].split(" ")[-1], total, logic, luts,
                                                           steps[0]["from"]["cell"][:60], steps[-1]["to"]["cell"][:60]))

    failures = []
    if "Program finished normally" not in text:
        failures.append("the run did not finish normally, so the figures above are not final")
    if args.require_met:
        if args.exit_status:
            failures.append("nextpnr exited with status %d" % args.exit_status)
        if not totals:
            failures.append("no count of warnings and errors in the log")
        elif errors or int(totals[-1]):
            count = max(errors, int(totals[-1]))
            failures.append("nextpnr logged %d error%s" % (count, "" if count == 1 else "s"))
        present = {clean_clock(clock) for clock in clocks}
        for clock in CLOCKS:
            if clock not in present:
                failures.append("no frequency line for %s" % clock)
        if missed:
            failures.append("%d clocks miss their targets" % missed)
        if hold:
            failures.append("%d hold violations" % hold)
    for failure in failures:
        print("pnr_summary: " + failure)
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
