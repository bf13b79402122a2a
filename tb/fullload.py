#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

LINE_RATE = 125e6 / 84          # minimum-size frames a second, preamble and gap included
FRAME_NS = 672
KILLED = 16                     # session 1/0
LOST_PORT = 1
LOAD_PORTS = (0, 2, 3)

# A lost port's load runs for 1.5 times its limit, because its new orders rest
# and 524,288 + 3 x 134,000 of them stay within the 1,048,575 nodes.
# A kill run waits up to six times its limit, so that a walk over the limit is still measured.
SCALES = {
    'full': dict(kill_orders=65536, lost_orders=524288, heartbeat_us=1000, kill_wait_us=60000,
                 lost_wait_us=90000, lead_us=20),
    'short': dict(kill_orders=256, lost_orders=512, heartbeat_us=50, kill_wait_us=600,
                  lost_wait_us=300, lead_us=20),
}

# book shapes of the killed session from instrument 0: instruments and their stride
SHAPES = {
    'spread': (64, 1),
    'lane': (64, 4),
    'level': (1, 1),
}

RUNS = {
    'kill_spread': dict(kind='kill', shape='spread'),
    'kill_lane': dict(kind='kill', shape='lane'),
    'kill_level': dict(kind='kill', shape='level'),
    # the killed session's own port loaded too, by session 1/1
    'kill_own': dict(kind='kill', shape='spread', ports=(0, 1, 2, 3)),
    'lapse': dict(kind='lapse', shape='spread'),
    'lost_new': dict(kind='lost', load='new'),
    'lost_cancel': dict(kind='lost', load='cancel'),
}

LIMITS = {'kill': 10e9, 'lapse': 10e9, 'lost': 60e9}   # ps, as the testbench reports times
CANCELS_PER_NEW = 7


def frames(time_us):
    return int(time_us * 1000 / FRAME_NS) + 1


def make_case(name, run, scale, with_event):
    p = SCALES[scale]
    kind = run['kind']
    wait_us = p['lost_wait_us'] if kind == 'lost' else p['kill_wait_us']
    lapse_us = 3 * p['heartbeat_us'] if kind == 'lapse' else 0
    load_us = p['lead_us'] + lapse_us + wait_us
    ports = run.get('ports', LOAD_PORTS)
    lines = ['# %s, %s scale, %s (written by tb/fullload.py)' % (name, scale, 'with the event' if with_event else 'paired run without it'),
             'variant A']

    # simulated time: build-up on one port, the load, and the final checks
    orders = p['lost_orders'] if kind == 'lost' else p['kill_orders']
    build_us = orders * FRAME_NS / 1000
    lines.append('timeout %dus' % int(build_us + load_us + wait_us + 1000))
    lines.append('reg write 0x0008 %d' % (p['heartbeat_us'] if kind == 'lapse' else 0))

    if kind == 'lost':
        for s in range(16):
            lines.append('login %d %d' % (LOST_PORT, s))
        lines.append('wait 3us')
        for s in range(16):
            lines.append('orders %d %d %d k%d_ 0 sell 20 1 ispread=64' % (LOST_PORT, s, orders // 16, s))
        if run['load'] == 'cancel':
            # the pool that the cancels name is built on the other ports meanwhile
            # sized for the limit's time, so that the book stays within the nodes
            pool_us = min(load_us, p['lead_us'] + LIMITS['lost'] / 1e6)
            pool = frames(pool_us) * CANCELS_PER_NEW // (CANCELS_PER_NEW + 1) + 16
            for port in LOAD_PORTS:
                lines.append('login %d 1' % port)
            lines.append('wait 3us')
            for port in LOAD_PORTS:
                lines.append('orders %d 1 %d pool%d_ 128 buy 11 1 ispread=64' % (port, pool, port))
    else:
        count, stride = SHAPES[run['shape']]
        lines.append('login 1 0')
        lines.append('wait 3us')
        lines.append('orders 1 0 %d k 0 sell 20 1 ispread=%d istride=%d' % (orders, count, stride))
    lines.append('sync')
    lines.append('wait 10us')

    # full load on the other three ports from here to beyond the walk
    if not (kind == 'lost' and run['load'] == 'cancel'):
        for port in ports:
            lines.append('login %d 1' % port)
        lines.append('wait 3us')
    lines.append('latency 1500ns')
    for port in ports:
        if kind == 'lost' and run['load'] == 'cancel':
            lines.append('mix %d 1 %d l%d_ 0 buy 10 1 pool=pool%d_ cancels=%d ispread=128'
                         % (port, frames(load_us), port, port, CANCELS_PER_NEW))
        else:
            lines.append('orders %d 1 %d l%d_ 0 buy 10 1 ispread=128' % (port, frames(load_us), port))
    if kind == 'lapse' and not with_event:
        # the session stays alive on its own port instead of lapsing
        half = p['heartbeat_us'] // 2
        lines.append('repeat %d' % (int(load_us / half) + 1))
        lines.append('heartbeat 1 0')
        lines.append('pause 1 %dus' % half)
        lines.append('end')
    lines.append('wait %dus' % p['lead_us'])

    if kind == 'lost':
        lines.append('reg read 0x0009')
        if with_event:
            lines.append('clock %d stop' % LOST_PORT)
        lines.append('reg read 0x0002')
        lines.append('wait 15us')
        lines.append('reg read 0x0009')
        if with_event:
            for s in range(16):
                lines.append('walk %d %d within=%dus' % (LOST_PORT, s, wait_us))
    elif with_event:
        if kind == 'kill':
            lines.append('kill %d' % KILLED)
        lines.append('walk 1 0 within=%dus' % (wait_us + lapse_us))
    lines.append('sync')
    lines.append('quiet')
    if kind == 'lost' and with_event:
        lines.append('clock %d start' % LOST_PORT)
        lines.append('wait 30us')
    return '\n'.join(lines) + '\n'


def run_binary(binary, case, log, delays, timeout):
    with open(log, 'w') as out:
        try:
            code = subprocess.run([binary, '+case=' + case, '+delays=' + delays], stdout=out,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
    return code


def parse_log(path):
    info = {'result': None, 'walks': {}, 'logouts': {}, 'downs': {}, 'reads': [], 'status': []}
    if not os.path.exists(path):
        return info
    with open(path, errors='replace') as f:
        for line in f:
            if line.startswith('RESULT '):
                info['result'] = line.strip()
            elif line.startswith('MEASURE '):
                words = line.split()
                fields = dict(w.split('=', 1) for w in words[2:] if '=' in w)
                if words[1] == 'walk':
                    info['walks'][int(fields['session'])] = {k: int(v) for k, v in fields.items()}
                elif words[1] == 'logout':
                    info['logouts'][int(fields['session'])] = int(fields['at'])
                elif words[1] == 'down':
                    info['downs'][int(fields['port'])] = (int(fields['event']), int(fields['declared']))
                else:
                    raise ValueError('unparsed MEASURE line: ' + line.strip())
            else:
                match = re.search(r'register 0x0009 reads (0x[0-9a-f]+)', line)
                if match:
                    info['reads'].append(int(match.group(1), 16))
                match = re.match(r'\[([0-9.]+) us\] register 0x0002 reads (0x[0-9a-f]+)', line)
                if match:
                    info['status'].append((int(round(float(match.group(1)) * 1e6)), int(match.group(2), 16)))
    return info


def parse_delays(path):
    messages = {}
    if not os.path.exists(path):
        return None
    with open(path) as f:
        for line in f:
            if line.startswith('#'):
                continue
            words = line.split()
            if len(words) != 7:
                raise ValueError('unparsed line in %s: %s' % (path, line.strip()))
            messages[words[0]] = (int(words[1]), words[3], int(words[4]), int(words[5]), words[6] == '1')
    return messages


class Report:
    def __init__(self):
        self.rows = []
        self.notes = []

    def figure(self, name, value, limit, passed):
        self.rows.append((name, value, limit, passed))

    def failed(self):
        return any(not row[3] for row in self.rows)

    def text(self):
        width = max(len(r[0]) for r in self.rows) if self.rows else 10
        out = []
        for name, value, limit, passed in self.rows:
            out.append('%-*s  %-28s %-12s %s' % (width, name, value, limit, 'pass' if passed else 'FAIL'))
        out.extend([''] + self.notes if self.notes else [])
        return '\n'.join(out) + '\n'


def us(ps):
    return '%.3f us' % (ps / 1e6)


def ms(ps):
    return '%.3f ms' % (ps / 1e9)


def judge(run, scale, kill_info, base_info, kill_delays, base_delays):
    report = Report()
    kind = run['kind']
    p = SCALES[scale]
    sessions = list(range(16, 32)) if kind == 'lost' else [KILLED]

    for label, info in (('run with the event', kill_info), ('paired run', base_info)):
        result = info['result'] or 'no RESULT line'
        ok = result.startswith('RESULT PASS')
        report.figure('%s: model, records, integrity walk' % label, 'pass' if ok else 'fail', 'pass', ok)
        if not ok:
            report.notes.append('%s: %s' % (label, result))

    # book built at the pins
    if kill_delays is None:
        report.figure('book built', 'no message table', '', False)
        return report
    prefix = re.compile(r'^k\d*_?\d+$')
    built = [m for n, m in kill_delays.items() if prefix.match(n) and m[1] == 'new']
    # a reject is a first record too, so only a resting acknowledgement counts
    acked = sum(1 for m in built if m[4])
    wanted = p['lost_orders'] if kind == 'lost' else p['kill_orders']
    report.figure('book built at the pins (orders acknowledged)', '%d of %d' % (acked, len(built)),
                  '%d' % wanted, acked == wanted and len(built) == wanted)

    # the walk window
    walks = [kill_info['walks'].get(s) for s in sessions]
    if any(w is None for w in walks):
        report.figure('walk started', 'no kill seen for %d sessions' % sum(w is None for w in walks), '', False)
        return report
    start = min(w['start'] for w in walks)
    ended = all(w['done'] >= 0 for w in walks)
    logouts = [kill_info['logouts'].get(s, -1) for s in sessions]
    if kind == 'kill':
        origin = walks[0]['kill_write']
        origin_text = 'from the end of the KILL write'
    elif kind == 'lapse':
        origin = start
        origin_text = 'from the lapse'
    else:
        down = kill_info['downs'].get(LOST_PORT)
        origin = down[0] if down else -1
        origin_text = 'from the receive clock stop'
        if down is None or down[1] < down[0]:
            report.figure('port declared down (port_down at the core)', 'never', '10 us', False)
        else:
            report.figure('port declared down (port_down at the core)', us(down[1] - down[0]), '10 us',
                          down[1] - down[0] <= 10000000)
        # STATUS read at the pins right after the stop: its frame's end bounds the time
        status = kill_info['status']
        if len(status) == 1 and down is not None:
            seen_down = not status[0][1] >> (7 + LOST_PORT) & 1
            bound = status[0][0] - down[0]
            report.figure('port down in STATUS, read ending after the stop', us(bound) if seen_down else 'still up',
                          '10 us', seen_down and bound <= 10000000)
        else:
            report.figure('port down in STATUS, read ending after the stop', '%d reads' % len(status), '10 us', False)
        reads = kill_info['reads']
        if len(reads) == 2:
            report.figure('LINK_DOWN_COUNT before and after', '%d, %d' % tuple(reads), 'one more',
                          reads[1] == reads[0] + 1)
        else:
            report.figure('LINK_DOWN_COUNT before and after', '%d reads' % len(reads), 'one more', False)

    # every order of the book walked, none left behind
    walked = sum(max(w['cancelled'], 0) + max(w['traded'], 0) for w in walks) if ended else -1
    report.figure('orders walked (cancelled and traded)', '%d' % walked, '%d' % wanted, walked == wanted)

    limit = LIMITS[kind]
    if ended and all(t >= 0 for t in logouts) and origin >= 0:
        end = max(max(logouts), max(w['done'] for w in walks))
        walk_time = max(logouts) - origin
        report.figure('walk %s to the last bit of the logout record' % origin_text, ms(walk_time), ms(limit),
                      walk_time <= limit)
    else:
        missing = sum(1 for w in walks if w['done'] < 0)
        report.figure('walk %s to the logout record' % origin_text, 'did not end (%d walks open)' % missing,
                      ms(limit), False)
        # the rest of the run stands in for the walk, up to the end of the load
        end = min(max([m[2] for n, m in kill_delays.items() if n.startswith('l%d_' % port)] or [0])
                  for port in run.get('ports', LOAD_PORTS))

    # the load on the other ports during the walk
    for port in run.get('ports', LOAD_PORTS):
        times = sorted(m[2] for n, m in kill_delays.items() if n.startswith('l%d_' % port) or
                       (n.startswith('pool%d_' % port) and n.endswith('.cancel')))
        inside = [t for t in times if start <= t <= end]
        if len(inside) < 2:
            report.figure('port %d load during the walk' % port, 'no frames', '%.3f M/s' % (LINE_RATE / 1e6), False)
            continue
        rate = (len(inside) - 1) / ((inside[-1] - inside[0]) * 1e-12)
        covered = times[-1] >= end
        report.figure('port %d load during the walk' % port, '%.3f M/s%s' % (rate / 1e6, '' if covered else ', ended early'),
                      '%.3f M/s' % (LINE_RATE / 1e6), rate >= 0.99 * LINE_RATE and covered)

    # acknowledgements of resting orders and the delay of other sessions
    latencies = [m[3] - m[2] for m in kill_delays.values()
                 if m[1] == 'new' and m[4] and start <= m[2] <= end and m[0] not in sessions]
    if latencies:
        worst = max(latencies)
        report.figure('worst resting acknowledgement in the walk (%d)' % len(latencies), us(worst), '1.5 us', worst <= 1500000)
    else:
        report.figure('worst resting acknowledgement in the walk', 'none measured', '1.5 us', False)

    if base_delays is None:
        report.figure('delay of other sessions', 'no paired run', '1 us', False)
        return report
    worst = None
    missing = 0
    counted = 0
    for name, m in kill_delays.items():
        if m[0] in sessions or not start <= m[2] <= end:
            continue
        other = base_delays.get(name)
        if m[3] < 0 or other is None or other[3] < 0:
            missing += 1
            continue
        counted += 1
        difference = (m[3] - m[2]) - (other[3] - other[2])
        if worst is None or difference > worst:
            worst = difference
    if missing:
        report.figure('delay of other sessions', '%d messages without a first record' % missing, '1 us', False)
    elif worst is None:
        report.figure('delay of other sessions', 'no message in the walk', '1 us', False)
    else:
        report.figure('delay of other sessions (%d messages)' % counted, us(worst), '1 us', worst <= 1000000)
    return report


def do_run(name, args):
    run = RUNS[name]
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    # the run with the event and its paired run side by side
    def simulate(label, with_event):
        case = os.path.join(folder, label + '.case')
        with open(case, 'w') as f:
            f.write(make_case(name, run, args.scale, with_event))
        log = os.path.join(folder, label + '.log')
        delays = os.path.join(folder, label + '.delays')
        if os.path.exists(delays):
            os.remove(delays)
        code = run_binary(args.binary, case, log, delays, args.timeout)
        return label, (code, parse_log(log), delays)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        outcome = dict(pool.map(lambda item: simulate(*item), (('event', True), ('paired', False))))
    try:
        kill_delays = parse_delays(outcome['event'][2])
        base_delays = parse_delays(outcome['paired'][2])
        report = judge(run, args.scale, outcome['event'][1], outcome['paired'][1], kill_delays, base_delays)
    except (ValueError, KeyError) as error:
        report = Report()
        report.figure('result parsing', str(error)[:60], '', False)
    for label in ('event', 'paired'):
        if outcome[label][0] is None:
            report.figure('%s run' % label, 'no end within %d s of wall time' % args.timeout, '', False)
    text = '%s (%s scale)\n\n%s' % (name, args.scale, report.text())
    with open(os.path.join(folder, 'result.txt'), 'w') as f:
        f.write(text)
    return name, not report.failed(), text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--binary', required=True)
    parser.add_argument('--variant', required=True)
    parser.add_argument('--scale', choices=sorted(SCALES), default='full')
    parser.add_argument('--out', required=True)
    parser.add_argument('--jobs', type=int, default=2)
    parser.add_argument('--timeout', type=int, default=200000, help='wall seconds per simulation')
    parser.add_argument('runs', nargs='*')
    args = parser.parse_args()

    if args.variant != 'A':
        print('full-load runs are defined for variant A only')
        print('0 passed, 1 failed')
        return 1
    if not os.access(args.binary, os.X_OK):
        print('testbench binary missing: ' + args.binary)
        print('0 passed, 1 failed')
        return 1
    names = args.runs or list(RUNS)
    unknown = [n for n in names if n not in RUNS]
    if unknown:
        print('unknown run: ' + ', '.join(unknown))
        print('0 passed, 1 failed')
        return 1
    os.makedirs(args.out, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, ok, text in pool.map(lambda n: do_run(n, args), names):
            print(text)
            sys.stdout.flush()
            results.append((name, ok))
    passed = sum(1 for _, ok in results if ok)
    summary = ''.join('%-5s %s\n' % ('PASS' if ok else 'FAIL', name) for name, ok in results)
    summary += '%d passed, %d failed\n' % (passed, len(results) - passed)
    with open(os.path.join(args.out, 'summary.txt'), 'w') as f:
        f.write(summary)
    print(summary, end='')
    return 0 if passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
