#!/usr/bin/env python3
"""CI checks: every check runs and is reported, and any failure fails the run.

A check listed in tests/known_misses.txt is expected to fail for the reason
given there. It still runs; its failure is reported as a known miss, and its
passing is reported as a failure so that the list stays exact.

A name of the form check/part lists one part of a check that the check judges
itself: the check must print "known miss check/part" and pass, and it fails
by itself if the part passes.
"""
import os
import subprocess
import sys
import time

BUILD = "build"
KNOWN = "tests/known_misses.txt"

# synthesis of both variants is the longest step, so it starts first; the
# whole design's placement takes too long for CI, so CI checks its fit after
# packing and places the shell alone. Every check has build folders of its own,
# and the planted faults work on a copy of the tree, so all of them run at once
# and are reported in this order when all have ended
BACKGROUND = [
    ("fit-A", ["make", "fit-A"]),
    ("fit-B", ["make", "fit-B"]),
    ("pack-shell", ["make", "pack-shell"]),
]
CHECKS = [
    ("docs", ["python3", "flow/check_docs.py"]),
    ("lint", ["make", "lint"]),
    ("pins", ["make", "pins"]),
    ("unit", ["make", "unit"]),
    ("refmodel", ["make", "refmodel"]),
    ("tb-A", ["make", "tb-A", "TB_JOBS=4"]),
    ("tb-B", ["make", "tb-B", "TB_JOBS=4"]),
    ("tb-tools", ["make", "tb-records", "tb-fullload-judge"]),
    ("flow-judge", ["make", "pnr-judge", "resets-plant"]),
    ("resets", ["make", "-k", "resets"]),
    ("mutants", ["make", "mutants"]),
]


def read_known():
    known = {}
    with open(KNOWN) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if not reason.strip():
                sys.exit("%s:%d: a known miss needs a reason" % (KNOWN, number))
            known[name] = reason.strip()
    names = {name for name, _ in BACKGROUND + CHECKS}
    for name in known:
        if name.split("/")[0] not in names:
            sys.exit("%s: %s is not a check" % (KNOWN, name))
    return known


def tail(path, lines=40):
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


def report(name, code, seconds, log, known, results):
    if name in known:
        verdict = "known miss" if code != 0 else "FAILED (listed as a known miss but passed)"
        ok = code != 0
    else:
        verdict = "passed" if code == 0 else "FAILED"
        ok = code == 0
    with open(log, errors="replace") as handle:
        text = handle.read()
    parts = sorted(part for part in known if part.startswith(name + "/"))
    unreported = [part for part in parts if "known miss " + part not in text]
    if unreported:
        verdict = "FAILED (known miss %s not reported)" % ", ".join(unreported)
        ok = False
    results.append((name, ok, name in known and code != 0))
    print("check %-11s %s  %5.0f s" % (name, verdict, seconds), flush=True)
    if name in known and code != 0:
        print("  reason: " + known[name], flush=True)
    for part in parts:
        if part not in unreported:
            results.append((part, True, True))
            print("  known miss %s: %s" % (part, known[part]), flush=True)
    if not ok or name in known:
        print(tail(log, 25 if ok else 40), flush=True)


def main():
    known = read_known()
    os.makedirs(os.path.join(BUILD, "checks"), exist_ok=True)
    results = []
    running = []
    for name, command in BACKGROUND:
        log = os.path.join(BUILD, "checks", name + ".log")
        handle = open(log, "w")
        running.append((name, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT),
                        log, handle, time.time()))

    for name, command in CHECKS:
        log = os.path.join(BUILD, "checks", name + ".log")
        handle = open(log, "w")
        running.append((name, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT),
                        log, handle, time.time()))

    ended = {}
    while len(ended) < len(running):
        for name, process, log, handle, start in running:
            if name not in ended and process.poll() is not None:
                handle.close()
                ended[name] = (process.returncode, time.time() - start)
        time.sleep(1)
    order = [name for name, _ in CHECKS] + [name for name, _ in BACKGROUND]
    for name in order:
        code, seconds = ended[name]
        report(name, code, seconds, os.path.join(BUILD, "checks", name + ".log"), known, results)

    passed = sum(1 for _, ok, miss in results if ok and not miss)
    failed = sum(1 for _, ok, _ in results if not ok)
    misses = sum(1 for _, _, miss in results if miss)
    print("%d passed, %d failed" % (passed, failed))
    print("%d known misses, listed in %s and in the README" % (misses, KNOWN))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
