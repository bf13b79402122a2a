#!/usr/bin/env python3
"""Summarize a nextpnr-ecp5 run from its log: clocks against targets, utilisation.

usage: pnr_summary.py NEXTPNR_LOG [--require-met]
Exits non-zero when the log lacks a section it needs or the run did not end
with "Program finished normally" (its clock lines are then estimates from
placement), and with --require-met when a clock misses its target. The worst path of each clock is listed from
report.json when the run wrote one beside the log.
"""
import json
import os
import re
import sys

def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    require_met = "--require-met" in sys.argv
    if len(args) != 1:
        sys.exit("usage: pnr_summary.py NEXTPNR_LOG [--require-met]")
    with open(args[0], errors="replace") as handle:
        text = handle.read()

    usage = {}
    for match in re.finditer(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text, re.M):
        usage[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    clocks = {}
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", text):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    hold = re.findall(r"(\d+) Hold/min time violations|Hold/min time violation for", text)

    if not usage:
        sys.exit("pnr_summary: no utilisation section in " + args[0])
    if not clocks:
        sys.exit("pnr_summary: no clock frequency lines in " + args[0])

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
    print("hold: %s" % ("violations reported" if hold else "no violation reported"))

    report = os.path.join(os.path.dirname(args[0]), "report.json")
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
    if "Program finished normally" not in text:
        print("pnr_summary: the run did not finish normally, so the figures above are not final")
        return 1
    if require_met and missed:
        print("pnr_summary: %d clocks miss their targets" % missed)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
