#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
import fullload  # noqa: E402

US = 1000000
MS = 1000 * US


# a kill run and its paired run as the testbench reports them
def run_pair(walk_ps=5 * MS, extra_delay=0, ack_ps=700000, load_gap=672000, drop_first=False, walked=256):
    start = 100 * US
    done = start + walk_ps
    info = {'result': 'RESULT PASS event', 'walks': {16: {'session': 16, 'start': start, 'kill_write': start - 20000,
                                                          'done': done, 'cancelled': walked, 'traded': 0}},
            'logouts': {16: done + 2 * US}, 'downs': {}, 'reads': [], 'status': []}
    base = dict(info, walks={}, logouts={})
    kill_delays, base_delays = {}, {}
    for k in range(256):
        kill_delays['k%d' % k] = (16, 'new', k * 672000, k * 672000 + 700000, True)
    t = start - 20 * US
    k = 0
    while t < done + 10 * US:
        for port in fullload.LOAD_PORTS:
            name = 'l%d_%d' % (port, k)
            session = port * 16 + 1
            base_delays[name] = (session, 'new', t, t + ack_ps, True)
            kill_delays[name] = (session, 'new', t, t + ack_ps + extra_delay, True)
        t += load_gap
        k += 1
    if drop_first:
        name = 'l0_%d' % (k // 2)
        kill_delays[name] = kill_delays[name][:3] + (-1, False)
    return fullload.judge(fullload.RUNS['kill_spread'], 'short', info, base, kill_delays, base_delays)


def main():
    cases = [
        ('walk within its limit', run_pair(), True),
        ('walk over 10 ms', run_pair(walk_ps=11 * MS), False),
        ('other sessions delayed by 1.2 us', run_pair(walk_ps=200 * US, ack_ps=300000, extra_delay=1200000), False),
        ('acknowledgement after 1.6 us', run_pair(walk_ps=200 * US, ack_ps=1600000), False),
        ('load below line rate', run_pair(walk_ps=200 * US, load_gap=700000), False),
        ('a message without its record', run_pair(walk_ps=200 * US, drop_first=True), False),
        ('a walk that cancels none of the book', run_pair(walk_ps=200 * US, walked=0), False),
    ]
    failed = 0
    for name, report, want in cases:
        ok = not report.failed()
        status = 'pass' if ok == want else 'FAIL'
        failed += status == 'FAIL'
        print('%s  %s (judged %s)' % (status, name, 'pass' if ok else 'fail'))
    print('%d passed, %d failed' % (len(cases) - failed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
