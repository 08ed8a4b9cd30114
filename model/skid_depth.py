#!/usr/bin/env python3
"""Cycle model of one averaging bank with averager, throttled weight pipeline and APB.

Mirrors pet_bin_skid, pet_averager's record issue and pet_bank_port cycle by cycle, and reports the highest skid
fill over all phase offsets of the three requesters. The FIFO is modelled without the skid buffer's output
register, which holds one bin more; the specification's skid depth derivation quotes these figures.
"""
import itertools
import sys

RECORDS = 4


def run(bin_phase, weight_start, apb_period, apb_phase, weight_gap=1, cycles=400, bins=64, fold_active_on=True,
        throttle=True, trace=False):
    # skid
    pin_valid = False
    fill = 0
    high = 0
    # averager front
    next_bin = 0
    # records: state in free/filling/ready/reading/writable
    rec = ['free'] * RECORDS
    fill_ptr = read_ptr = data_ptr = write_ptr = 0
    read_granted_last = False
    locked = None
    pipe = []  # (cycle when record becomes writable, index)
    rvalid_q = [None, None, None]  # read grant delay line for averager: index of record
    # bank port
    nxt = 0
    weight_recent = [False, False]
    # weight requester: raise req, drop one cycle after grant, raise again
    weight_req = False
    weight_wait = weight_gap
    weight_started = False
    # apb requester
    apb_req = False
    max_wait = [0, 0, 0]
    wait = [0, 0, 0]
    others = [0, 0, 0]
    max_others = [0, 0, 0]
    popped = 0
    backlog_high = 0
    for t in range(cycles):
        # bin arrival at the pins this cycle (registered next cycle)
        arriving = (t >= bin_phase) and ((t - bin_phase) % 2 == 0) and ((t - bin_phase) // 2 < bins)
        fold_active = fold_active_on and 0 < popped < bins
        # averager front: head of fifo
        pop = False
        if fill > 0:
            even = (next_bin % 2 == 0)
            if (not even) or rec[fill_ptr] == 'free':
                pop = True
        # averager issue
        write_ready = rec[write_ptr] == 'writable'
        read_ready = rec[read_ptr] == 'ready' and not read_granted_last
        if locked is not None:
            issue = locked
        elif write_ready:
            issue = 'w'
        elif read_ready:
            issue = 'r'
        else:
            issue = None
        # weight
        if not weight_started and t >= weight_start:
            weight_started = True
            weight_req = True
        # apb
        if t >= apb_phase and (t - apb_phase) % apb_period == 0:
            apb_req = True
        req = [issue is not None, weight_req, apb_req]
        throttled = fold_active and throttle and any(weight_recent)
        eligible = [req[0], req[1] and not throttled, req[2]]
        gnt = None
        for k in range(3):
            c = (nxt + k) % 3
            if eligible[c]:
                gnt = c
                break
        # fairness bookkeeping
        for c in range(3):
            if req[c] and gnt != c:
                wait[c] += 1
                if gnt is not None:
                    others[c] += 1
                max_wait[c] = max(max_wait[c], wait[c])
                max_others[c] = max(max_others[c], others[c])
            else:
                wait[c] = 0
                others[c] = 0
        # pointer
        if req[1] and throttled:
            nxt = 1
        elif gnt is not None:
            nxt = (gnt + 1) % 3
        weight_recent = [gnt == 1, weight_recent[0]]
        # averager state update
        if gnt == 0:
            locked = None
            if issue == 'w':
                rec[write_ptr] = 'free'
                write_ptr = (write_ptr + 1) % RECORDS
            else:
                rec[read_ptr] = 'reading'
                read_ptr = (read_ptr + 1) % RECORDS
        elif issue is not None:
            locked = issue
        read_granted_last = (gnt == 0 and issue == 'r')
        # data return: rvalid three cycles after grant, writable two cycles later
        landed = rvalid_q[2]
        rvalid_q = [None, rvalid_q[0], rvalid_q[1]]
        if gnt == 0 and issue == 'r':
            rvalid_q[0] = (read_ptr - 1) % RECORDS
        if landed is not None:
            pipe.append((t + 2, landed))
        for entry in list(pipe):
            if entry[0] == t:
                rec[entry[1]] = 'writable'
                pipe.remove(entry)
        # weight and apb requesters
        if gnt == 1:
            weight_req = False
            weight_wait = weight_gap
        elif weight_started and not weight_req:
            weight_wait -= 1
            if weight_wait <= 0:
                weight_req = True
        if gnt == 2:
            apb_req = False
        # front pop
        if pop:
            if next_bin % 2 == 0:
                rec[fill_ptr] = 'filling'
            else:
                rec[fill_ptr] = 'ready'
                fill_ptr = (fill_ptr + 1) % RECORDS
            next_bin += 1
            popped += 1
        fill = fill + (1 if pin_valid else 0) - (1 if pop else 0)
        high = max(high, fill)
        waiting_bins = sum(2 for r in rec if r in ('ready', 'reading', 'writable')) + (1 if rec[fill_ptr] == 'filling' else 0)
        backlog_high = max(backlog_high, fill + waiting_bins)
        pin_valid = arriving
        if trace:
            print(t, 'req', req, 'gnt', gnt, 'fill', fill, rec)
    return high, max_wait, max_others, popped, backlog_high


def main():
    for throttle in (True, False):
        for bins, cycles in ((64, 400), (128, 700)):
            worst = (0, None)
            worst_backlog = 0
            worst_wait = [0, 0, 0]
            worst_others = [0, 0, 0]
            for apb_period in (10, 12, 16, 20, 25, 30):
                for bin_phase, weight_start, apb_phase in itertools.product(range(2), range(12), range(apb_period)):
                    high, max_wait, max_others, popped, backlog = run(bin_phase, weight_start, apb_period, apb_phase,
                                                                      cycles=cycles, bins=bins, throttle=throttle)
                    assert popped == bins
                    if high > worst[0]:
                        worst = (high, (bin_phase, weight_start, apb_period, apb_phase))
                    worst_backlog = max(worst_backlog, backlog)
                    worst_wait = [max(a, b) for a, b in zip(worst_wait, max_wait)]
                    worst_others = [max(a, b) for a, b in zip(worst_others, max_others)]
            print(f"throttle={throttle} bins={bins}: highest skid fill {worst[0]} at (bin phase, weight start,"
                  f" apb period, apb phase) = {worst[1]}; highest backlog of unfolded bins {worst_backlog};"
                  f" longest wait in cycles {worst_wait}; most grants to others {worst_others}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
