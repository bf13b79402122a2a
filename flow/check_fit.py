#!/usr/bin/env python3
"""Fail when nextpnr's packed design exceeds the device in any resource.

usage: check_fit.py [--known FILE --check NAME] NEXTPNR_LOG

A resource R over the device is a known miss when FILE lists NAME/over-R,
and the check then prints "known miss NAME/over-R" and passes on it.
"""
import re
import sys


def listed_parts(path, check):
    parts = set()
    with open(path) as handle:
        for line in handle:
            name = line.split("#", 1)[0].strip().split(" ", 1)[0]
            if name.startswith(check + "/over-"):
                parts.add(name[len(check) + 6:])
    return parts


def main():
    args = sys.argv[1:]
    known, check = set(), None
    if args[:1] == ["--known"]:
        if len(args) != 5 or args[2] != "--check":
            sys.exit(__doc__.strip().splitlines()[2])
        check = args[3]
        known = listed_parts(args[1], check)
        args = args[4:]
    if len(args) != 1:
        sys.exit(__doc__.strip().splitlines()[2])
    with open(args[0], errors="replace") as handle:
        text = handle.read()
    usage = re.findall(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", text, re.M)
    if not usage:
        sys.exit("fit: no utilisation section in " + args[0])
    over = []
    for name, used, total, _ in usage:
        share = 100.0 * int(used) / int(total)
        print("fit: %-14s %7s / %7s  %5.1f%%" % (name, used, total, share))
        if int(used) > int(total):
            over.append(name)
    for name in over:
        if name in known:
            print("known miss %s/over-%s" % (check, name))
    unlisted = [name for name in over if name not in known]
    if unlisted:
        print("fit: over the device in " + ", ".join(unlisted))
        return 1
    if over:
        print("fit: over the device only in listed known misses")
        return 0
    print("fit: every resource within the device")
    return 0


if __name__ == "__main__":
    sys.exit(main())
