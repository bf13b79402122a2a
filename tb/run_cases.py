#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time


def case_variants(path):
    with open(path) as f:
        for line in f:
            words = line.split('#')[0].split()
            if words and words[0] == 'variant':
                return set(words[1:])
    return {'A', 'B'}


def case_checks(path):
    names = set()
    with open(path) as f:
        for line in f:
            for word in line.split('#')[0].split():
                if word.startswith('check='):
                    names.add(word[6:])
    return names


FIGURE = re.compile(r'^(\d+(?:\.\d+)?)(ns|us|ms)?$')
SCALE = {'ns': 1, 'us': 1000, 'ms': 1000000}


# a listed time is the most that a check's figure may reach, and a listed count the least
def parse_figure(text):
    if text == '-':
        return None
    match = FIGURE.match(text)
    if not match:
        raise ValueError(text)
    if match.group(2):
        return ('time', float(match.group(1)) * SCALE[match.group(2)])
    if '.' in match.group(1):
        raise ValueError(text)
    return ('count', int(match.group(1)))


def read_known(path, variant):
    known = {}
    errors = []
    folder = os.path.dirname(os.path.abspath(path))
    with open(path) as f:
        for number, line in enumerate(f, 1):
            words = line.split('#')[0].split()
            if not words:
                continue
            where = '%s:%d' % (path, number)
            if len(words) < 5 or words[1] not in ('A', 'B', 'both'):
                errors.append('%s: expected "case A|B|both check figure reason"' % where)
                continue
            case, variants, check, figure = words[:4]
            case_path = os.path.join(folder, case + '.case')
            if not os.path.exists(case_path):
                errors.append('%s: no case named %s' % (where, case))
                continue
            if check not in case_checks(case_path):
                errors.append('%s: %s has no check named %s (check=%s)' % (where, case, check, check))
                continue
            try:
                limit = parse_figure(figure)
            except ValueError:
                errors.append('%s: figure %s is neither a time, a count nor -' % (where, figure))
                continue
            listed = {'A', 'B'} if variants == 'both' else {variants}
            missing = listed - case_variants(case_path)
            if missing:
                errors.append('%s: %s does not run in variant %s' % (where, case, ''.join(sorted(missing))))
                continue
            if variant in listed:
                if case in known:
                    errors.append('%s: %s listed twice for variant %s' % (where, case, variant))
                    continue
                known[case] = (check, figure, limit, ' '.join(words[4:]))
    return known, errors


def within(figure, limit):
    if limit is None:
        return figure == '-'
    try:
        seen = parse_figure(figure)
    except ValueError:
        return False
    if seen is None or seen[0] != limit[0]:
        return False
    return seen[1] <= limit[1] if limit[0] == 'time' else seen[1] >= limit[1]


def judge_known(detail, failures, entry):
    check, figure, limit, reason = entry
    if not failures:
        return 'FAIL', 'listed as a known miss of %s, but failed without a named check: %s' % (check, detail)
    others = [f for f in failures if f[0] != check]
    if others:
        return 'FAIL', 'listed as a known miss of %s, but %d other check%s failed, first %s: %s' % (
            check, len(others), '' if len(others) == 1 else 's', others[0][0], others[0][2])
    seen = failures[0][1]
    if not within(seen, limit):
        return 'FAIL', 'check %s at %s, beyond its listed %s: %s' % (check, seen, figure, failures[0][2])
    return 'KNOWN', 'check %s at %s, listed %s: %s [%s]' % (check, seen, figure, failures[0][2], reason)


def run_case(label, binary, path, out, timeout, plusargs):
    name = label
    log_path = os.path.join(out, name + '.log')
    start = time.time()
    command = [binary, '+case=' + os.path.abspath(path)] + plusargs
    try:
        with open(log_path, 'w') as log:
            process = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        return name, False, 'no result within %d s of wall time' % timeout, time.time() - start, []
    elapsed = time.time() - start
    result = None
    failures = []
    with open(log_path, errors='replace') as log:
        for line in log:
            if line.startswith('RESULT '):
                result = line.strip()
            elif line.startswith('CHECK '):
                match = re.match(r'CHECK FAIL (\S+) (\S+) (.*)', line.strip())
                if not match:
                    return name, False, 'unparsed check line: ' + line.strip(), elapsed, []
                failures.append(match.groups())
    if result is None:
        return name, False, 'no RESULT line, exit code %d, see %s' % (code, log_path), elapsed, []
    match = re.match(r'RESULT (PASS|FAIL) \S+ ?(.*)', result)
    if not match:
        return name, False, 'unparsed result: ' + result, elapsed, []
    passed = match.group(1) == 'PASS' and code == 0 and not failures
    detail = match.group(2)
    if match.group(1) == 'PASS' and code != 0:
        detail = 'exit code %d after a pass line' % code
    elif match.group(1) == 'PASS' and failures:
        failures = []
        detail = 'check lines after a pass line'
    elif match.group(1) == 'FAIL' and not failures:
        detail = 'no check line with the failure: ' + detail
    elif code != 0:
        failures = []
        detail = 'exit code %d: %s' % (code, detail)
    return name, passed, detail, elapsed, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--binary')
    parser.add_argument('--run', action='append', default=[], metavar='NAME=BINARY')
    parser.add_argument('--variant', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--timeout', type=int, default=1200)
    parser.add_argument('--all', metavar='FOLDER')
    parser.add_argument('--plusarg', action='append', default=[])
    parser.add_argument('--expect-fail', action='append', default=[])
    parser.add_argument('--known', metavar='FILE', help='list of known misses')
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()

    cases = []
    if args.all:
        for entry in sorted(os.listdir(args.all)):
            path = os.path.join(args.all, entry)
            # full-load cases belong to the release flow, which names them
            if entry.endswith('.case') and not entry.startswith('full_') and args.variant in case_variants(path):
                cases.append(path)
    for case in args.cases:
        cases.append(case if case.endswith('.case') or os.path.exists(case)
                     else os.path.join(os.path.dirname(__file__), '..', 'tests', 'cases', case + '.case'))
    if not cases:
        print('no case selected')
        print('0 passed, 1 failed')
        return 1
    runs = []
    if args.binary:
        runs = [(os.path.splitext(os.path.basename(c))[0], args.binary, c) for c in cases]
    for entry in args.run:
        label, binary = entry.split('=', 1)
        for c in cases:
            name = label if len(cases) == 1 else label + '.' + os.path.splitext(os.path.basename(c))[0]
            runs.append((name, binary, c))
    if not runs:
        print('no testbench binary given')
        print('0 passed, 1 failed')
        return 1
    missing = sorted({binary for _, binary, _ in runs if not os.access(binary, os.X_OK)})
    if missing:
        print('testbench binary missing: ' + ', '.join(missing))
        print('0 passed, %d failed' % len(runs))
        return 1
    os.makedirs(args.out, exist_ok=True)

    known = {}
    passed = failed = misses = 0
    if args.known:
        if not os.path.exists(args.known):
            print('FAIL known-miss list %s not found' % args.known)
            failed += 1
        else:
            known, errors = read_known(args.known, args.variant)
            for error in errors:
                print('FAIL ' + error)
            failed += len(errors)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        jobs = [pool.submit(run_case, label, binary, c, args.out, args.timeout, args.plusarg)
                for label, binary, c in runs]
        for job in jobs:
            name, ok, detail, elapsed, failures = job.result()
            if name in args.expect_fail or 'all' in args.expect_fail:
                ok = not ok
                detail = ('failed as it must: ' if ok else 'passed, but must fail: ') + detail
            elif len(failures) > 1:
                detail = '%s (%d more failed: %s)' % (re.sub(r' \(\d+ checks failed\)$', '', detail),
                                                    len(failures) - 1, ', '.join(f[0] for f in failures[1:]))
            status = 'PASS' if ok else 'FAIL'
            if name in known:
                if ok:
                    status = 'FAIL'
                    detail = 'listed as a known miss but passed: remove it from the list'
                else:
                    status, detail = judge_known(detail, failures, known[name])
            print('%-5s %-28s %6.1f s  %s' % (status, name, elapsed, detail))
            sys.stdout.flush()
            if status == 'PASS':
                passed += 1
            elif status == 'KNOWN':
                misses += 1
            else:
                failed += 1
    print('%d passed, %d failed' % (passed, failed))
    if args.known:
        print('%d known misses' % misses)
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
