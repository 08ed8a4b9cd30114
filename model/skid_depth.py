#!/usr/bin/env python3
"""Cycle model of the skid buffer, the averager's record issue and the four bank ports.

Mirrors pet_bin_skid, pet_averager's burst rules, records, issue and forwarding, and pet_bank_port cycle by cycle,
with a throttled weight pipeline and APB on bank 1, and reports the highest skid fill (as SKID_MAX counts it, the
output register included) over all phase offsets of the three requesters, for whole bursts and for broken ones.
"""
import itertools
import sys

RECORDS = 4
DEPTH = 8
FREE, FILLING, READY, READING, WRITABLE = range(5)
SHARED_BANK = 1


def whole_bursts(count):
    """Bursts of terminals 1 and 5 (both on bank 1) back to back at the peak rate."""
    return [(2 * (64 * n + k), (1, 5)[n % 2], k) for n in range(count) for k in range(64)]


def broken_bursts(kind):
    """The broken patterns of the broken_bursts case, each followed by a good burst, as (cycle, terminal, index)."""
    if kind == "bin 0 at the peak rate":
        cut = [(2 * n, 5, 0) for n in range(6)]
        good = 6
    elif kind == "bin 0 at half the rate":
        cut = [(4 * n, 5, 0) for n in range(8)]
        good = 5
    elif kind == "bins 0 and 1":
        cut = [(2 * n, 5, n % 2) for n in range(32)]
        good = 5
    elif kind == "one bin, all terminals":
        cut = [(2 * n, n % 32, 0) for n in range(64)]
        good = 6
    elif kind == "one bin, terminal 5 every other":
        cut = [(2 * n, 5 if n % 2 == 0 else 8 + n // 2 % 8, 0) for n in range(64)]
        good = 5
    elif kind == "bin 0 every three cycles":
        cut = [(3 * n, 5, 0) for n in range(12)]
        good = 5
    else:
        raise ValueError(kind)
    start = cut[-1][0] + cut[1][0]
    return cut + [(start + 2 * k, good, k) for k in range(64)]


PATTERNS = {
    "one burst": whole_bursts(1),
    "two bursts back to back": whole_bursts(2),
    **{kind: broken_bursts(kind) for kind in ("bin 0 at the peak rate", "bin 0 at half the rate", "bins 0 and 1",
                                              "one bin, all terminals", "one bin, terminal 5 every other",
                                              "bin 0 every three cycles")},
}


class Port:
    """pet_bank_port: round robin of averager (0), weight pipeline (1) and APB (2) from the pointer."""

    def __init__(self):
        self.next = 0
        self.weight_recent = [False, False]
        self.others = [0, 0, 0]

    def grant(self, req, fold_active, throttle):
        throttled = fold_active and throttle and any(self.weight_recent)
        eligible = [req[0], req[1] and not throttled, req[2]]
        gnt = None
        for k in range(3):
            c = (self.next + k) % 3
            if eligible[c]:
                gnt = c
                break
        if req[1] and throttled:
            self.next = 1
        elif gnt is not None:
            self.next = (gnt + 1) % 3
        self.weight_recent = [gnt == 1, self.weight_recent[0]]
        return gnt


def run(stimulus, bin_phase, weight_start, apb_period, apb_phase, weight_gap=1, throttle=True, tail=80,
        trace=False):
    arrivals = {bin_phase + time: (terminal, index) for time, terminal, index in stimulus}
    cycles = max(arrivals) + tail
    stats = {"high": 0, "lost": 0, "errors": 0, "folded": 0, "forwards": {}, "refilled_at_capture": 0,
             "max_wait": [0, 0, 0], "max_others": [0, 0, 0]}

    # skid
    pin = None
    fifo = []
    head = None
    # front
    is_open = False
    terminal = 0
    expected = 0
    # records
    state = [FREE] * RECORDS
    address = [None] * RECORDS
    generation = [0] * RECORDS
    last_read = [0] * RECORDS
    fill_pointer = read_pointer = data_pointer = write_pointer = 0
    read_granted_last = False
    locked = False
    locked_write = False
    # fold pipeline: pointers, or None
    read_stages = [None, None, None]
    capture = None
    difference = None
    forwards = {}
    # bank ports and the other requesters
    ports = [Port() for _ in range(4)]
    waits = [0, 0, 0]
    weight_req = False
    weight_started = False
    weight_wait = weight_gap
    apb_req = False

    for t in range(cycles):
        # Front: fold, open, break or discard the bin at the head
        pop = opening = folding = aborting = closing = False
        if head is not None:
            bin_terminal, bin_index = head
            continuing = is_open and bin_terminal == terminal and bin_index == expected
            aborting = is_open and not continuing
            closing = aborting and expected % 2 == 1
            fill_index = (fill_pointer + closing) % RECORDS
            allowed = bin_index % 2 == 1 or state[fill_index] == FREE
            opening = not continuing and bin_index == 0 and allowed
            folding = opening or (continuing and allowed)
            discarding = not continuing and bin_index != 0
            pop = folding or discarding

        # Issue: writable records first, then reads, then a write straight from the difference stage
        write_through = difference is not None and difference == write_pointer and state[write_pointer] == READING
        read_ready = state[read_pointer] == READY and not read_granted_last
        write_ready = state[write_pointer] == WRITABLE or (write_through and not read_ready)
        issue_write = locked_write if locked else write_ready
        issue_read = (not locked_write) if locked else (not write_ready and read_ready)
        issue_pointer = write_pointer if issue_write else read_pointer
        bank = address[issue_pointer][0] % 4 if (issue_write or issue_read) else None

        # Other requesters on the shared bank
        if not weight_started and t >= weight_start:
            weight_started = True
            weight_req = True
        if t >= apb_phase and (t - apb_phase) % apb_period == 0:
            apb_req = True

        # Bank ports
        gnt_avg = False
        shared = None
        for b, port in enumerate(ports):
            req = [bank == b, weight_req and b == SHARED_BANK, apb_req and b == SHARED_BANK]
            fold_active = is_open and terminal % 4 == b
            gnt = port.grant(req, fold_active, throttle)
            if gnt == 0:
                gnt_avg = True
            if b == SHARED_BANK:
                shared = gnt
                for c in range(3):
                    if req[c] and gnt != c:
                        waits[c] += 1
                        if gnt is not None:
                            port.others[c] += 1
                    else:
                        waits[c] = 0
                        port.others[c] = 0
                    stats["max_wait"][c] = max(stats["max_wait"][c], waits[c])
                    stats["max_others"][c] = max(stats["max_others"][c], port.others[c])
            elif req[0] and gnt != 0:
                raise AssertionError("averager refused at an idle bank")

        # Forward source of a read: the latest earlier record of its word not yet written back
        source = None
        if gnt_avg and issue_read:
            for distance in (3, 2, 1):
                index = (read_pointer - distance) % RECORDS
                if state[index] in (READING, WRITABLE) and address[index] == address[read_pointer]:
                    source = index

        # Forwards in flight: the source must still hold its word a cycle before the capture
        for reader, (source_index, source_generation, capture_cycle) in list(forwards.items()):
            if t == capture_cycle - 1:
                in_capture = capture == source_index
                in_difference = difference == source_index
                if not in_capture and not in_difference and generation[source_index] != source_generation:
                    raise AssertionError(f"record {source_index} refilled before its forward to {reader}")
            if t == capture_cycle:
                if generation[source_index] != source_generation:
                    stats["refilled_at_capture"] += 1
                del forwards[reader]

        # Registers: fold pipeline
        landed = read_stages[2]
        if difference is not None:
            state[difference] = WRITABLE
        difference = capture
        capture = None
        if landed is not None:
            capture = data_pointer
            data_pointer = (data_pointer + 1) % RECORDS
        read_stages = [None, read_stages[0], read_stages[1]]

        # Registers: issue
        read_granted_last = gnt_avg and issue_read
        if not locked:
            locked_write = issue_write
        locked = (issue_write or issue_read) and not gnt_avg
        if gnt_avg and issue_write:
            state[write_pointer] = FREE
            write_pointer = (write_pointer + 1) % RECORDS
        if gnt_avg and issue_read:
            if source is not None:
                distance = t - last_read[source]
                stats["forwards"][distance] = stats["forwards"].get(distance, 0) + 1
                forwards[read_pointer] = (source, generation[source], t + 3)
            last_read[read_pointer] = t
            state[read_pointer] = READING
            read_stages[0] = read_pointer
            read_pointer = (read_pointer + 1) % RECORDS

        # Registers: front
        if head is not None:
            bin_terminal, bin_index = head
            if aborting:
                stats["errors"] += 1
                is_open = False
            if closing:
                state[fill_pointer] = READY
                fill_pointer = (fill_pointer + 1) % RECORDS
            if folding:
                stats["folded"] += 1
                if opening:
                    is_open = True
                    terminal = bin_terminal
                    expected = 1
                else:
                    expected += 1
                    if bin_index == 63:
                        is_open = False
                if bin_index % 2 == 0:
                    state[fill_pointer] = FILLING
                    address[fill_pointer] = (bin_terminal, bin_index // 2)
                    generation[fill_pointer] += 1
                else:
                    state[fill_pointer] = READY
                    fill_pointer = (fill_pointer + 1) % RECORDS

        # Registers: other requesters
        if shared == 1:
            weight_req = False
            weight_wait = weight_gap
        elif weight_started and not weight_req:
            weight_wait -= 1
            if weight_wait <= 0:
                weight_req = True
        if shared == 2:
            apb_req = False

        # Registers: skid buffer
        head_valid = head is not None
        pop_taken = pop and head_valid
        load = len(fifo) > 0 and (not head_valid or pop_taken)
        fill_next = len(fifo) + (pin is not None) - load
        stats["high"] = max(stats["high"], fill_next + (load or (head_valid and not pop_taken)))
        head = head if head_valid and not pop_taken else None
        if load:
            head = fifo.pop(0)
        if pin is not None:
            if len(fifo) >= DEPTH and not load:
                stats["lost"] += 1
            else:
                fifo.append(pin)
        pin = arrivals.get(t)
        if trace:
            print(t, "head", head, "fifo", len(fifo), "states", state, "issue", "w" if issue_write else
                  "r" if issue_read else "-", "granted", gnt_avg, "shared", shared)
    return stats


def sweep(stimulus, throttle):
    worst = {"high": 0, "where": None, "lost": 0, "max_wait": [0, 0, 0], "max_others": [0, 0, 0], "forwards": {},
             "refilled_at_capture": 0}
    for apb_period in (10, 12, 16, 20, 25, 30):
        for bin_phase, weight_start, apb_phase in itertools.product(range(2), range(12), range(apb_period)):
            stats = run(stimulus, bin_phase, weight_start, apb_period, apb_phase, throttle=throttle)
            if stats["high"] > worst["high"]:
                worst["high"] = stats["high"]
                worst["where"] = (bin_phase, weight_start, apb_period, apb_phase)
            worst["lost"] = max(worst["lost"], stats["lost"])
            worst["max_wait"] = [max(a, b) for a, b in zip(worst["max_wait"], stats["max_wait"])]
            worst["max_others"] = [max(a, b) for a, b in zip(worst["max_others"], stats["max_others"])]
            for distance, count in stats["forwards"].items():
                worst["forwards"][distance] = worst["forwards"].get(distance, 0) + count
            worst["refilled_at_capture"] += stats["refilled_at_capture"]
    return worst


def main():
    # Alone on the banks, each pattern must keep up with the peak bin rate
    for name, stimulus in PATTERNS.items():
        stats = run(stimulus, 0, 10 ** 6, 10 ** 6, 10 ** 6)
        distances = dict(sorted(stats["forwards"].items()))
        print(f"alone, {name}: highest skid fill {stats['high']}, bins lost {stats['lost']}, errors "
              f"{stats['errors']}, forwards by read distance {distances}, sources refilled by the capture "
              f"{stats['refilled_at_capture']}")
    for throttle in (True, False):
        for name, stimulus in PATTERNS.items():
            worst = sweep(stimulus, throttle)
            print(f"throttle={throttle}, {name}: highest skid fill {worst['high']} at (bin phase, weight start,"
                  f" apb period, apb phase) = {worst['where']}, bins lost {worst['lost']}; longest wait in cycles"
                  f" {worst['max_wait']}; most grants to others {worst['max_others']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
