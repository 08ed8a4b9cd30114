#!/usr/bin/env python3
"""Cycle model of the skid buffer, the averager's record issue and the four bank ports.

Mirrors pet_bin_skid, pet_averager's burst rules, records, issue, skipped reads and forwarding, and pet_bank_port
cycle by cycle, with APB and the weight pipeline on bank 1, and reports the highest skid fill (as SKID_MAX counts
it, the output register included) and the bins lost over phase offsets of the three requesters, for whole bursts
and for broken ones. The weight pipeline reads bank 1 throughout, or, with WEIGHT_PERIOD set, reads an update's
32 words and starts the next update's reads that many cycles after the first.
"""
import itertools
import sys

RECORDS = 5
WEIGHT_PERIOD = None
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


# APB presents one bank access in at least 14 cycles (specification, section Bank bandwidth and skid depth)
APB_PERIODS = (14, 16, 18, 20, 22, 25, 28, 30)


def storms(kind):
    """The bank_storms case's patterns and two more rotations, each followed by a good burst."""
    if kind == "400 bin 0s of terminal 5":
        cut = [(2 * n, 5, 0) for n in range(400)]
    elif kind == "one-bin bursts behind terminal 9's burst":
        others = [t for t in list(range(1, 32)) + [0] if t not in (5, 9)]
        cut = [(2 * k, 9, k) for k in range(64)]
        cut += [(128 + 2 * n, 5 if n % 2 == 0 else others[n // 2 % len(others)], 0) for n in range(64)]
    elif kind == "bin 0s of terminals 5, 9 and 13 in turn":
        cut = [(2 * n, (5, 9, 13)[n % 3], 0) for n in range(300)]
    elif kind == "bin 0s of terminals 1, 5, 9 and 13 in turn":
        cut = [(2 * n, (1, 5, 9, 13)[n % 4], 0) for n in range(300)]
    elif kind == "300 one-bin bursts, terminal 5 every other one":
        cut = [(2 * n, 5 if n % 2 == 0 else 8 + n // 2 % 8, 0) for n in range(300)]
    elif kind == "bin 0s of all 32 terminals in turn, 300 bins":
        cut = [(2 * n, n % 32, 0) for n in range(300)]
    else:
        raise ValueError(kind)
    start = cut[-1][0] + 2
    return cut + [(start + 2 * k, 22, k) for k in range(64)]


PATTERNS = {
    "one burst": whole_bursts(1),
    "two bursts back to back": whole_bursts(2),
    **{kind: broken_bursts(kind) for kind in ("bin 0 at the peak rate", "bin 0 at half the rate", "bins 0 and 1",
                                              "one bin, all terminals", "one bin, terminal 5 every other",
                                              "bin 0 every three cycles")},
    **{kind: storms(kind) for kind in ("400 bin 0s of terminal 5", "one-bin bursts behind terminal 9's burst",
                                       "bin 0s of terminals 5, 9 and 13 in turn",
                                       "bin 0s of terminals 1, 5, 9 and 13 in turn",
                                       "300 one-bin bursts, terminal 5 every other one",
                                       "bin 0s of all 32 terminals in turn, 300 bins")},
}


class Port:
    """pet_bank_port: round robin of averager (0), weight pipeline (1) and APB (2) from the pointer."""

    def __init__(self):
        self.next = 0
        self.joined = False
        self.others = [0, 0, 0]

    def grant(self, req, behind):
        held_off = behind and not self.joined
        eligible = [req[0], req[1] and not held_off, req[2]]
        gnt = None
        for k in range(3):
            c = (self.next + k) % 3
            if eligible[c]:
                gnt = c
                break
        self.joined = eligible[1] and gnt != 1
        if gnt is not None:
            self.next = (gnt + 1) % 3
        return gnt


def run(stimulus, bin_phase, weight_start, apb_period, apb_phase, weight_gap=1, tail=80, trace=False):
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
    clean = [False] * RECORDS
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
    weight_reads = 0
    weight_next = 0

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

        # A read whose word an earlier record holds (in flight, or written back and not refilled) skips the bank
        read_ready = state[read_pointer] == READY and not read_granted_last
        source = None
        if read_ready:
            for distance in range(RECORDS - 1, 0, -1):
                index = (read_pointer - distance) % RECORDS
                holds = state[index] in (READING, WRITABLE) or (state[index] == FREE and clean[index])
                if holds and address[index] == address[read_pointer]:
                    source = index
        skip_read = read_ready and source is not None and not (locked and not locked_write)
        bank_read_ready = read_ready and source is None

        # Issue: writable records first, then bank reads, then a write straight from the difference stage
        write_through = difference is not None and difference == write_pointer and state[write_pointer] == READING
        write_ready = state[write_pointer] == WRITABLE or (write_through and not read_ready)
        issue_write = locked_write if locked else write_ready
        issue_read = (not locked_write) if locked else (not write_ready and bank_read_ready)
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
            gnt = port.grant(req, len(fifo) > 1)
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

        write_granted = gnt_avg and issue_write
        read_taken = (gnt_avg and issue_read) or skip_read

        # Forwards in flight: the source must still hold its word a cycle before the capture
        for reader, (source_index, source_generation, capture_cycle) in list(forwards.items()):
            if t == capture_cycle - 1:
                in_capture = capture == source_index
                in_difference = difference == source_index
                if source_generation is not None and not in_capture and not in_difference and generation[source_index] != source_generation:
                    raise AssertionError(f"record {source_index} refilled before its forward to {reader}")
            if t == capture_cycle:
                if source_generation is not None and generation[source_index] != source_generation:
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
        read_granted_last = read_taken
        if not locked:
            locked_write = issue_write
        locked = (issue_write or issue_read) and not gnt_avg
        if write_granted:
            state[write_pointer] = FREE
            clean[write_pointer] = True
            write_pointer = (write_pointer + 1) % RECORDS
        if read_taken:
            if source is not None:
                distance = t - last_read[source]
                stats["forwards"][distance] = stats["forwards"].get(distance, 0) + 1
                # A folded or written-back source is kept at the read; one still in the pipeline is not
                final = state[source] in (WRITABLE, FREE) or difference == source
                forwards[read_pointer] = (source, None if final else generation[source], t + 3)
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
                    clean[fill_pointer] = False
                    address[fill_pointer] = (bin_terminal, bin_index // 2)
                    generation[fill_pointer] += 1
                else:
                    state[fill_pointer] = READY
                    fill_pointer = (fill_pointer + 1) % RECORDS

        # Registers: other requesters
        if shared == 1:
            weight_reads += 1
            if weight_reads % 32 == 1:
                weight_next = t + 360
            weight_req = False
            weight_wait = weight_gap
        elif weight_started and not weight_req and WEIGHT_PERIOD and weight_reads % 32 == 0 and t < weight_next:
            pass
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


def sweep(stimulus):
    worst = {"high": 0, "where": None, "lost": 0, "lost_where": None, "max_wait": [0, 0, 0], "max_others": [0, 0, 0]}
    for apb_period in APB_PERIODS:
        for bin_phase, weight_start, apb_phase in itertools.product(range(2), range(0, 12, 3), range(apb_period)):
            stats = run(stimulus, bin_phase, weight_start, apb_period, apb_phase)
            where = (bin_phase, weight_start, apb_period, apb_phase)
            if stats["high"] > worst["high"]:
                worst["high"] = stats["high"]
                worst["where"] = where
            if stats["lost"] > worst["lost"]:
                worst["lost"] = stats["lost"]
                worst["lost_where"] = where
            worst["max_wait"] = [max(a, b) for a, b in zip(worst["max_wait"], stats["max_wait"])]
            worst["max_others"] = [max(a, b) for a, b in zip(worst["max_others"], stats["max_others"])]
    return worst


def main():
    global WEIGHT_PERIOD
    # Alone on the banks, each pattern must keep up with the peak bin rate
    for name, stimulus in PATTERNS.items():
        stats = run(stimulus, 0, 10 ** 6, 10 ** 6, 10 ** 6)
        print(f"alone, {name}: highest skid fill {stats['high']}, bins lost {stats['lost']}, errors {stats['errors']}")
    # With APB on bank 1 and the weight pipeline reading it throughout, or one update's words every 360 cycles
    for period in (None, 360):
        WEIGHT_PERIOD = period
        mode = "weight throughout" if period is None else f"weight every {period}"
        for name, stimulus in PATTERNS.items():
            worst = sweep(stimulus)
            print(f"{mode}, {name}: highest skid fill {worst['high']} at (bin phase, weight start, apb period, apb"
                  f" phase) = {worst['where']}, bins lost {worst['lost']} (at {worst['lost_where']}); longest wait in"
                  f" cycles {worst['max_wait']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
