#!/usr/bin/env python3
"""Planted faults.

draw:  mutants.py draw TABLE FILE CHECK --seed N [--count K]
       appends K rows; each picks a line of FILE at random and an operator
       from OPERATORS that applies to it
run:   mutants.py run TABLE OUTDIR
       applies each row to a copy of the tracked tree and requires CHECK to
       fail there
follow: mutants.py follow TABLE
       gives a row whose line has moved the number of the one line that now
       holds its text; a row whose text is gone or found twice is reported
"""
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

# fixed operator list: name, pattern, replacement, kinds of file
OPERATORS = [
    ("eq-to-ne", r"==", "!=", "rtl"),
    ("ne-to-eq", r"!=", "==", "rtl"),
    ("and-to-or", r"&&", "||", "rtl"),
    ("or-to-and", r"\|\|", "&&", "rtl"),
    ("plus-to-minus", r"(?<=[\w)\]]) \+ (?=[\w(])", " - ", "rtl"),
    ("minus-to-plus", r"(?<=[\w)\]]) - (?=[\w(])", " + ", "rtl"),
    ("invert-if", r"if \((.*)\)", r"if (!(\1))", "rtl"),
    ("literal-plus-one", r"(?<![\w'.])(\d+)(?![\w'.])", None, "rtl"),
    ("bit-flip-one", r"1'b1", "1'b0", "rtl"),
    ("bit-flip-zero", r"1'b0", "1'b1", "rtl"),
    ("drop-line", r"^.*$", "", "lpf"),
    ("iotype-swap", r"LVCMOS(18|25|33)", None, "lpf"),
    ("frequency-half", r"FREQUENCY (PORT|NET) (\S+) ([\d.]+) MHZ", None, "lpf"),
]

# a widened declaration is almost always equivalent, so literals in
# declarations are not drawn
DECLARATION = re.compile(r"\s*(input|output|inout|logic|wire|reg|localparam|parameter)\b")

TABLE_HEADER = "id\tfile\tline\toperator\tcheck\ttext\tstatus\n"


def file_kind(path):
    return "lpf" if path.endswith(".lpf") else "rtl"


def is_code(text, kind):
    stripped = text.strip()
    if not stripped:
        return False
    if kind == "rtl":
        return not stripped.startswith("//") and not stripped.startswith("/*")
    return not stripped.startswith("#")


def apply(operator, text):
    name, pattern, replacement, _ = operator
    if name == "literal-plus-one":
        match = re.search(pattern, text)
        if not match:
            return None
        value = int(match.group(1)) + 1
        return text[:match.start(1)] + str(value) + text[match.end(1):]
    if name == "iotype-swap":
        swap = {"18": "25", "25": "33", "33": "18"}
        return re.sub(pattern, lambda m: "LVCMOS" + swap[m.group(1)], text, count=1)
    if name == "frequency-half":
        def half(match):
            return "FREQUENCY %s %s %g MHZ" % (match.group(1), match.group(2), float(match.group(3)) / 2)
        result = re.sub(pattern, half, text, count=1)
        return result if result != text else None
    if name == "drop-line":
        return "" if text.strip() else None
    result = re.sub(pattern, replacement, text, count=1)
    return result if result != text else None


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline()
        if header != TABLE_HEADER:
            sys.exit("mutants: unexpected table header in " + path)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit("mutants: %s:%d: expected 7 fields" % (path, number))
            rows.append(dict(zip(TABLE_HEADER.strip().split("\t"), fields)))
    return rows


def draw(args):
    with open(args.file) as handle:
        lines = handle.read().split("\n")
    kind = file_kind(args.file)
    operators = [op for op in OPERATORS if op[3] == kind]
    rows = read_table(args.table) if os.path.exists(args.table) else []
    next_id = 1 + max([int(r["id"]) for r in rows], default=0)
    generator = random.Random(args.seed)
    candidates = [i for i, text in enumerate(lines) if is_code(text, kind)]
    drawn = {(r["file"], r["line"], r["operator"]) for r in rows}
    added = []
    attempts = 0
    while len(added) < args.count and attempts < 10000:
        attempts += 1
        index = generator.choice(candidates)
        applicable = [op for op in operators if apply(op, lines[index]) is not None
                      and (args.file, str(index + 1), op[0]) not in drawn
                      and not (op[0] == "literal-plus-one" and DECLARATION.match(lines[index]))]
        if not applicable:
            continue
        operator = generator.choice(applicable)
        drawn.add((args.file, str(index + 1), operator[0]))
        added.append("%d\t%s\t%d\t%s\t%s\t%s\tdrawn\n" % (
            next_id, args.file, index + 1, operator[0], args.check, lines[index].strip()))
        next_id += 1
    if len(added) < args.count:
        sys.exit("mutants: found only %d applicable lines" % len(added))
    new_table = not os.path.exists(args.table)
    with open(args.table, "a") as handle:
        if new_table:
            handle.write(TABLE_HEADER)
        handle.writelines(added)
    sys.stdout.writelines(added)
    return 0


def write_table(path, rows):
    with open(path, "w") as handle:
        handle.write(TABLE_HEADER)
        for row in rows:
            handle.write("\t".join(row[key] for key in TABLE_HEADER.strip().split("\t")) + "\n")


def follow(args):
    rows = read_table(args.table)
    unresolved = 0
    for row in rows:
        if row["status"] in ("gone", "no-build"):
            continue
        with open(row["file"]) as handle:
            lines = handle.read().split("\n")
        index = int(row["line"]) - 1
        if index < len(lines) and lines[index].strip() == row["text"]:
            continue
        found = [i for i, text in enumerate(lines) if text.strip() == row["text"]]
        if len(found) == 1:
            print("mutant %s: line %s of %s is now line %d" % (row["id"], row["line"], row["file"], found[0] + 1))
            row["line"] = str(found[0] + 1)
        else:
            print("mutant %s: text found %d times in %s; mark the row gone and draw another"
                  % (row["id"], len(found), row["file"]))
            unresolved += 1
    write_table(args.table, rows)
    return 1 if unresolved else 0


def tracked_files():
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True)
    return [p for p in listing.stdout.decode().split("\0") if p]


def run(args):
    rows = read_table(args.table)
    if len([r for r in rows if r["status"] not in ("gone", "no-build")]) < 3:
        sys.exit("mutants: fewer than three live rows in " + args.table)
    operators = {op[0]: op for op in OPERATORS}
    failures = 0
    for row in rows:
        if row["status"] in ("gone", "no-build", "equivalent"):
            print("mutant %s: listed as %s, not run" % (row["id"], row["status"]))
            continue
        work = os.path.join(args.outdir, "m" + row["id"])
        shutil.rmtree(work, ignore_errors=True)
        for path in tracked_files():
            target = os.path.join(work, path)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            if os.path.islink(path):
                continue
            shutil.copy2(path, target)
        os.makedirs(os.path.join(work, "build"), exist_ok=True)
        source = os.path.join(work, row["file"])
        with open(source) as handle:
            lines = handle.read().split("\n")
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["text"]:
            print("mutant %s: FAILED, line %s of %s has changed; mark the row gone and draw another"
                  % (row["id"], row["line"], row["file"]))
            failures += 1
            continue
        mutated = apply(operators[row["operator"]], lines[index])
        if mutated is None:
            print("mutant %s: FAILED, operator %s no longer applies" % (row["id"], row["operator"]))
            failures += 1
            continue
        lines[index] = mutated
        with open(source, "w") as handle:
            handle.write("\n".join(lines))
        log = os.path.join(args.outdir, "m%s.log" % row["id"])
        with open(log, "w") as handle:
            result = subprocess.run(row["check"], shell=True, cwd=work, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode == 0:
            print("mutant %s: FAILED, survived %s (%s line %s, %s)"
                  % (row["id"], row["check"], row["file"], row["line"], row["operator"]))
            failures += 1
        else:
            print("mutant %s: caught by %s (%s line %s, %s)"
                  % (row["id"], row["check"], row["file"], row["line"], row["operator"]))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    d = sub.add_parser("draw")
    d.add_argument("table")
    d.add_argument("file")
    d.add_argument("check")
    d.add_argument("--seed", type=int, required=True)
    d.add_argument("--count", type=int, default=1)
    r = sub.add_parser("run")
    r.add_argument("table")
    r.add_argument("outdir")
    r.add_argument("--timeout", type=int, default=1800)
    f = sub.add_parser("follow")
    f.add_argument("table")
    args = parser.parse_args()
    return {"draw": draw, "run": run, "follow": follow}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
