#!/usr/bin/env python3
"""Cycle model of pet_bin_skid, the averager's record issue and the averaging bank ports, for the skid depth."""
import argparse
import multiprocessing
import sys
import time

RECORDS = 5
COPIES = 12
DEPTH = 8
FREE, FILLING, READY, READING, WRITABLE = range(5)
SHARED_BANK = 1
WEIGHT_WORDS = 32
WEIGHT_PERIOD = 360
APB_PERIODS = range(14, 31)
WEIGHT_STARTS = (0, 1)
WEIGHT_PERIOD_STARTS = range(0, WEIGHT_PERIOD, 45)
PROCESSES = 6

# Noise job cycles after its wait: READ, three of DATA, DIFF, SHIFT, ADD, SATURATE, WRITE and PUSH for a terminal
# with averages, WRITE and PUSH for one without
JOB_STEPS = {True: 10, False: 2}


def key_of(terminal, index):
    """Bank and word of a bin, as bank * 256 + word."""
    return (terminal & 3) << 8 | (terminal >> 2) << 5 | index >> 1


# Words are (even half, odd half), each half a token that names how it was made
def initial_word(word):
    return -2 * word - 2, -2 * word - 1


def apb_word(cycle):
    return -10000000 - 2 * cycle, -10000001 - 2 * cycle


def lowest(bits):
    return (bits & -bits).bit_length() - 1


def simulate(arrivals, cycles, weight=None, apb=(), trace=None):
    """Run the skid buffer, the averager and the four bank ports for the given number of cycles.

    arrivals maps a cycle to the (terminal, index) on the bin input in that cycle. weight is None, ("starts",
    [(cycle, bank), ...]) for update starts, ("throughout", cycle) for reads of bank 1 from that cycle on, or
    ("period", cycle) for an update's 32 reads of bank 1 every WEIGHT_PERIOD cycles. apb lists (cycle, bank,
    write, word key) for accesses whose request rises in that cycle. trace, a list, gets a tuple a cycle.
    """
    tokens = {}
    stats = {"high": 0, "high_cycle": None, "lost": 0, "first_lost": None, "wrong": 0, "first_wrong": None,
             "job_stalls": 0, "same_bank": 0, "wait": [0, 0, 0, 0], "copy_hits": 0, "record_hits": 0,
             "merges": 0, "stale_odd": 0, "bank_reads": 0, "back_to_back": 0, "entries": 0, "renewals": 0, "folded": 0,
             "broken": 0}

    # Skid buffer
    pin = None
    fifo = []
    head = None
    bin_count = 0

    # Burst front
    is_open = False
    terminal = 0
    expected = 0
    avg_flags = set()

    # Records
    state = [FREE] * RECORDS
    key = [0] * RECORDS
    folded = [1] * RECORDS
    last = [False] * RECORDS
    data = [(0, 0)] * RECORDS
    serial = [0] * RECORDS
    partial = [False] * RECORDS
    sourceless = [False] * RECORDS
    sourceless_read = False
    fill_pointer = read_pointer = data_pointer = write_pointer = 0
    read_granted_last = last_read_single = last_read_forward = False
    write_locked = read_locked = False
    same_word = [0] * RECORDS
    copy_link = [0] * RECORDS

    # Source search, registered
    source_held = source_partial = copy_held = search_ahead = False
    forward_pick = copy_pick = 0

    # Copies of even halves, and the entry a cycle after a write's grant
    copy_pointer = 0
    copy_valid = 0
    copy_key = [-1] * COPIES
    copy_data = [0] * COPIES
    insert_valid = insert_new = False
    insert_target = insert_record = 0
    insert_key = -1
    insert_data = 0

    # Fold pipeline
    skipped = [False, False, False]
    bank_reads = [None, None, None]
    capture_valid = difference_valid = False
    capture_pointer = difference_pointer = 0
    capture_average = difference_average = difference_h = (0, 0)
    capture_tag = difference_tag = (1, False)
    forward_valid = [False, False]
    forward_latched = [False, False]
    forward_merge = [False, False]
    forward_source = [0, 0]
    forward_word = forward_capture = (0, 0)
    forward_in_capture = forward_in_difference = capture_folded = capture_forwarded = capture_merged = False

    # Energy and noise job
    operand_even = operand_odd = product_even = product_odd = energy_even = energy_odd = False
    operand_last = product_last = energy_last = False
    job_state = "idle"
    job_count = 0
    job_average = burst_average = False
    job_written = job_summed = False

    # Bank words as the macros hold them, and what each record must average with
    memory = {}
    due_average = {}
    results = {}
    latest_record = {}
    latest_pair = {}
    holds_odd = set()
    written = {}

    # Bank ports and the other requesters
    port_next = [0, 0, 0, 0]
    weight_req = False
    weight_active = False
    weight_bank = SHARED_BANK
    weight_count = 0
    weight_passed = 0
    weight_endless = False
    starts = {}
    if weight is not None:
        mode, first = weight
        if mode == "starts":
            starts = dict(first)
        elif mode == "throughout":
            starts = {first: SHARED_BANK}
            weight_endless = True
        else:
            starts = {first + WEIGHT_PERIOD * n: SHARED_BANK for n in range(cycles // WEIGHT_PERIOD + 1)}
    apb_requests = {cycle: (bank, write, word) for cycle, bank, write, word in apb}
    apb_req = False
    apb_bank = apb_write = apb_key = None
    waits = [0, 0, 0, 0]
    longest = stats["wait"]

    final_arrival = max(arrivals, default=0)
    for cycle in range(cycles):
        if cycle > final_arrival and pin is None and head is None and not fifo and not capture_valid \
                and not difference_valid and job_state == "idle" and all(s == FREE for s in state) and trace is None:
            break

        if trace is not None:
            registers = (copy_pointer, copy_valid, int(insert_valid), int(insert_valid and insert_new),
                         insert_target if insert_valid else 0, int(source_held), int(copy_held), int(search_ahead))
            flags = (sum(1 << index for index in range(RECORDS) if partial[index]),
                     sum(1 << index for index in range(RECORDS) if sourceless[index]), read_pointer, write_pointer)

        # Burst front
        opening = folding = aborting = closing = discarding = even = False
        fill_index = fill_pointer
        bin_key = -1
        bin_terminal = bin_index = bin_serial = 0
        if head is not None:
            bin_terminal, bin_index, bin_serial = head
            even = bin_index % 2 == 0
            matches = bin_terminal == terminal and bin_index == expected
            continuing = is_open and matches
            if is_open and expected % 2 == 1:
                fill_index = (fill_pointer + 1) % RECORDS
            job_free = (bin_index != 63 or job_state == "idle")
            fold_allowed = (not even or state[fill_pointer] == FREE) and job_free
            if continuing and not job_free:
                stats["job_stalls"] += 1
            opening = bin_index == 0 and state[fill_index] == FREE
            folding = opening or (continuing and fold_allowed)
            aborting = is_open and not matches
            closing = aborting and expected % 2 == 1
            discarding = not continuing and bin_index != 0
            bin_key = key_of(bin_terminal, bin_index)
        pop = folding or discarding
        fill_even = folding and even

        # Words held by earlier records, and copies. The entry being made shows its new word.
        fill_matches = 0
        copy_fill_matches = 0
        if fill_even:
            for index in range(RECORDS):
                if index != fill_index and state[index] != FREE and key[index] == bin_key:
                    fill_matches |= 1 << index
            if bin_key in copy_key:
                for index, word in enumerate(copy_key):
                    if word == bin_key and copy_valid >> index & 1:
                        copy_fill_matches |= 1 << index
            if insert_valid:
                copy_fill_matches &= ~(1 << insert_target)
                if insert_key == bin_key:
                    copy_fill_matches |= 1 << insert_target

        # Forwarding, from the search of the cycle before
        reader_single = folded[read_pointer] == 1
        record_usable = source_held and (reader_single or not source_partial)
        merge_ready = source_held and not reader_single and source_partial
        copy_usable = copy_held and reader_single
        forward_hit = record_usable or copy_usable
        forward_in_pipeline = source_held and difference_valid and difference_pointer == forward_pick
        forward_final = copy_usable or state[forward_pick] != READING or forward_in_pipeline

        # Record issue
        read_ready = state[read_pointer] == READY and (
            not read_granted_last
            or (last_read_single and search_ahead and (not last_read_forward or sourceless_read)))
        skip_read = read_ready and forward_hit and not read_locked
        bank_read_ready = read_ready and not forward_hit
        write_bank = key[write_pointer] >> 8
        read_bank = key[read_pointer] >> 8
        same_bank = write_bank == read_bank
        write_through = difference_valid and difference_pointer == write_pointer and state[write_pointer] == READING
        write_ready = state[write_pointer] == WRITABLE or (write_through and not (bank_read_ready and same_bank))
        issue_write = write_locked or (write_ready and not (read_locked and same_bank))
        issue_read = read_locked or (bank_read_ready and not (issue_write and same_bank))
        if issue_write and issue_read and same_bank:
            stats["same_bank"] += 1
        folded_word = None
        if difference_valid:
            even_half = tokens.setdefault(("fold", difference_average[0], difference_h[0]), len(tokens) + 1)
            odd_half = difference_average[1]
            if difference_tag[0] == 3:
                odd_half = tokens.setdefault(("fold", difference_average[1], difference_h[1]), len(tokens) + 1)
            folded_word = (even_half, odd_half)
        write_data = folded_word if write_through else data[write_pointer]
        write_mask = folded[write_pointer]

        # Other requesters
        if cycle in apb_requests:
            apb_req = True
            apb_bank, apb_write, apb_key = apb_requests[cycle]
        apb_write_request = apb_req and apb_write

        # Bank ports
        averager_gnt = [False] * 4
        weight_gnt = apb_gnt = False
        requested = set()
        if issue_write:
            requested.add(write_bank)
        if issue_read:
            requested.add(read_bank)
        if weight_req:
            requested.add(weight_bank)
        if apb_req:
            requested.add(apb_bank)
        weight_others = False
        for bank in requested:
            request = (bank == write_bank and issue_write) or (bank == read_bank and issue_read), \
                weight_req and weight_bank == bank, apb_req and apb_bank == bank
            # The weight pipeline yields to the averager until two accesses of others have gone before it, and then
            # goes first
            weight_first = request[1] and weight_passed >= 2
            if request[1] and request[0] and not weight_first:
                request = (request[0], False, request[2])
            requester = port_next[bank]
            if weight_first:
                requester = 1
            while not request[requester]:
                requester = (requester + 1) % 3
            if bank == weight_bank and requester != 1:
                weight_others = True
            port_next[bank] = (requester + 1) % 3
            if requester == 0:
                averager_gnt[bank] = True
            elif requester == 1:
                weight_gnt = True
            else:
                apb_gnt = True

        write_granted = issue_write and averager_gnt[write_bank]
        read_granted = issue_read and averager_gnt[read_bank]
        read_taken = read_granted or skip_read
        forward_read = skip_read or (read_granted and merge_ready)
        apb_write_now = apb_gnt and apb_write
        read_landed = bank_reads[2] is not None or skipped[2]

        # Own waits at the ports: averager write, averager read, weight pipeline, APB
        if not requested:
            waits = [0, 0, 0, 0]
        else:
            for index, waiting in enumerate((issue_write and not write_granted, issue_read and not read_granted,
                                             weight_req and not weight_gnt, apb_req and not apb_gnt)):
                waits[index] = waits[index] + 1 if waiting else 0
                if waits[index] > longest[index]:
                    longest[index] = waits[index]

        # Copy that the write renews, else the ring's next entry
        write_has_copy = False
        write_copy = (copy_pointer + 1) % COPIES if insert_valid and insert_new else copy_pointer
        if write_granted:
            write_matches = 0
            if key[write_pointer] in copy_key:
                for index, word in enumerate(copy_key):
                    if word == key[write_pointer] and copy_valid >> index & 1:
                        write_matches |= 1 << index
            if insert_valid:
                write_matches &= ~(1 << insert_target)
                if insert_key == key[write_pointer]:
                    write_matches |= 1 << insert_target
            if write_matches:
                write_has_copy = True
                write_copy = lowest(write_matches)

        # Source search, a cycle ahead of the read. It serves the record after the pointer when this read is taken.
        # The latest earlier record that holds the word wins, else the lowest linked copy.
        following_record = (read_pointer + 1) % RECORDS
        row = following_record if read_taken else read_pointer
        found = False
        source = 0
        if same_word[row]:
            for distance in range(1, RECORDS):
                index = (row - distance) % RECORDS
                if same_word[row] >> index & 1 and state[index] >= READING:
                    found = True
                    source = index
                    break
        links = copy_link[row] & copy_valid
        copy_found = links != 0
        copy_index = lowest(links) if links else 0
        copy_lost = (apb_write_request and copy_key[copy_index] == apb_key) \
            or (insert_valid and insert_new and insert_target == copy_index)

        # What the record must average with, half by half. Each half is as the latest earlier record of its word
        # still in flight holds it, else the bank's half at the read. A record written in the cycle before the read
        # is still in flight, and its halves may also be the bank's. A record holds the odd half that it read or
        # was passed, or none when its even half came from a copy, and a two-bin record then needs the bank's. An
        # APB write of the word granted in the cycle of the read may go either way. The strict odd half, counted
        # apart, is the bank's unless an earlier two-bin record of the word is still in flight.
        if read_taken:
            word = key[read_pointer]
            record = serial[read_pointer]
            pair = folded[read_pointer] == 3
            current = memory.get(word) or initial_word(word)
            choices = [{current[0]}, {current[1]}]
            if apb_write_now and apb_key == word:
                choices[0].add(apb_word(cycle)[0])
                choices[1].add(apb_word(cycle)[1])
            before = latest_record.get(word)
            if before is not None and written.get(before, cycle) >= cycle - 1:
                even_due = ("record", before)
                odd_due = ("record", before) if before in holds_odd else None
                if before in written:
                    even_due = ("word", choices[0] | {results[before][0]})
                    if odd_due is not None:
                        odd_due = ("word", choices[1] | {results[before][1]})
            else:
                even_due = ("word", choices[0])
                odd_due = None if copy_usable else ("word", choices[1])
            if odd_due is None and pair:
                odd_due = ("word", choices[1])
            if odd_due is not None:
                holds_odd.add(record)
            strict = None
            if pair:
                before = latest_pair.get(word)
                in_flight = before is not None and written.get(before, cycle) >= cycle - 1
                strict = ("record", before) if in_flight else ("word", choices[1])
                latest_pair[word] = record
            due_average[record] = (even_due, odd_due, strict)
            latest_record[word] = record
            if skip_read:
                stats["copy_hits" if copy_usable else "record_hits"] += 1
            else:
                stats["bank_reads"] += 1
                if merge_ready:
                    stats["merges"] += 1
            if read_granted_last:
                stats["back_to_back"] += 1

        # Registers: fold check. A record in the difference stage must hold the word it was due at its read.
        if difference_valid:
            record = serial[difference_pointer]
            dues = due_average.pop(record, None)
            if dues is not None:
                right = [True, True, True]
                for half, due in enumerate(dues):
                    if due is not None:
                        kind, what = due
                        side = min(half, 1)
                        value = difference_average[side]
                        right[half] = value == results[what][side] if kind == "record" else value in what
                if not (right[0] and right[1]):
                    stats["wrong"] += 1
                    if stats["first_wrong"] is None:
                        stats["first_wrong"] = cycle
                elif not right[2]:
                    stats["stale_odd"] += 1
            results[record] = folded_word

        # Registers: capture stage and forwards, from the values before the edge
        capture_next = (capture_pointer, capture_average, capture_tag)
        if read_landed:
            read_word = bank_reads[2]
            if capture_folded:
                average_next = (folded_word[0], read_word[1] if capture_merged else folded_word[1])
            elif capture_forwarded:
                average_next = (forward_capture[0], read_word[1] if capture_merged else forward_capture[1])
            else:
                average_next = read_word
            capture_next = (data_pointer, average_next, (folded[data_pointer], last[data_pointer]))
        if forward_valid[1] and not forward_in_capture:
            if forward_in_difference:
                forward_capture = folded_word
            elif forward_latched[1]:
                forward_capture = forward_word
            else:
                forward_capture = data[forward_source[1]]
        if forward_read and forward_final:
            if copy_usable:
                forward_word = (copy_data[copy_pick], 0)
            elif forward_in_pipeline:
                forward_word = folded_word
            else:
                forward_word = data[forward_pick]
        # The record in the capture stage keeps its H until its own fold
        if capture_valid:
            difference_next = (capture_pointer, capture_average, data[capture_pointer], capture_tag)
        else:
            difference_next = (difference_pointer, difference_average, difference_h, difference_tag)
        forward_in_capture_next = read_landed and not forward_latched[0] and data_pointer == forward_source[0]
        forward_in_difference_next = (capture_valid and not forward_latched[0]
                                      and capture_pointer == forward_source[0])
        capture_folded = forward_valid[1] and forward_in_capture
        capture_forwarded = forward_valid[1] and not forward_in_capture
        capture_merged = forward_merge[1]
        forward_in_capture = forward_in_capture_next
        forward_in_difference = forward_in_difference_next
        forward_valid = [forward_read, forward_valid[0]]
        forward_latched = [forward_read and forward_final, forward_latched[0]]
        forward_merge = [read_granted and merge_ready, forward_merge[0]]
        forward_source = [forward_pick, forward_source[0]]

        # Registers: bank words and read data. A one-bin record writes only the even half.
        if write_granted:
            word = key[write_pointer]
            if write_mask == 3:
                memory[word] = write_data
            else:
                memory[word] = (write_data[0], (memory.get(word) or initial_word(word))[1])
            written[serial[write_pointer]] = cycle
        if apb_write_now:
            memory[apb_key] = apb_word(cycle)
        bank_reads = [(memory.get(key[read_pointer]) or initial_word(key[read_pointer])) if read_granted else None,
                      bank_reads[0], bank_reads[1]]
        skipped = [skip_read, skipped[0], skipped[1]]

        # Registers: source search
        search_next = (found, partial[source], source, not found and copy_found and not copy_lost, copy_index,
                       not same_word[following_record] >> read_pointer & 1)
        if read_taken:
            partial[read_pointer] = skip_read and (copy_usable or partial[forward_pick])
        source_held, source_partial, forward_pick, copy_held, copy_pick, search_ahead = search_next

        # Registers: sourceless flags, copy links and word matches, all from the values before the edge
        sourceless_read = not (fill_even and fill_index == row) and same_word[row] == 0 and copy_link[row] == 0
        if trace is not None:
            sourceless = [not (fill_even and fill_index == index) and same_word[index] == 0 and copy_link[index] == 0
                          for index in range(RECORDS)]
        if insert_valid:
            bit = 1 << insert_target
            for row in range(RECORDS):
                if fill_even and fill_index == row:
                    continue
                if same_word[row] >> insert_record & 1 or (copy_link[row] & bit and not insert_new):
                    copy_link[row] |= bit
                else:
                    copy_link[row] &= ~bit
        if fill_even:
            copy_link[fill_index] = copy_fill_matches
            for row in range(RECORDS):
                if row == fill_index:
                    same_word[row] = fill_matches
                else:
                    same_word[row] &= ~(1 << fill_index)

        # Registers: copies. An APB write request ends every copy of its word, the entry being made included.
        if apb_write_request:
            for index in range(COPIES):
                if copy_key[index] == apb_key:
                    copy_valid &= ~(1 << index)
        if insert_valid:
            if apb_write_request and insert_key == apb_key:
                copy_valid &= ~(1 << insert_target)
            else:
                copy_valid |= 1 << insert_target
            if insert_new:
                copy_pointer = (copy_pointer + 1) % COPIES
                stats["entries"] += 1
            else:
                stats["renewals"] += 1
            copy_key[insert_target] = insert_key
            copy_data[insert_target] = insert_data
        insert_valid = write_granted and (write_has_copy or write_mask == 1)
        insert_new = not write_has_copy
        insert_target = write_copy
        insert_record = write_pointer
        if write_granted:
            insert_key = key[write_pointer]
            insert_data = write_data[0]

        # Registers: energy and noise job
        completing = folding and bin_index == 63
        ready_to_run = job_written and job_summed
        if write_granted and last[write_pointer]:
            job_written = True
        if energy_odd and energy_last:
            job_summed = True
        if job_state == "idle":
            if completing:
                job_state = "wait"
                job_average = burst_average
                job_written = job_summed = False
        elif job_state == "wait":
            if ready_to_run:
                job_state = "run"
                job_count = JOB_STEPS[job_average]
        else:
            job_count -= 1
            if job_count == 0:
                job_state = "idle"
        energy_even, energy_odd, energy_last = product_even, product_odd, product_last
        product_even, product_odd, product_last = operand_even, operand_odd, operand_last
        if capture_valid:
            operand_last = False
        elif difference_valid:
            operand_last = difference_tag[1]
        operand_even, operand_odd = capture_valid, operand_even

        # Registers: records
        last_read_single = read_taken and folded[read_pointer] == 1
        last_read_forward = forward_read
        if fill_even:
            key[fill_index] = bin_key
            data[fill_index] = (tokens.setdefault(("bin", bin_serial), len(tokens) + 1), data[fill_index][1])
            folded[fill_index] = 1
            last[fill_index] = False
            serial[fill_index] = bin_serial
        if folding and not even:
            data[fill_pointer] = (data[fill_pointer][0], tokens.setdefault(("bin", bin_serial), len(tokens) + 1))
            folded[fill_pointer] = 3
            last[fill_pointer] = bin_index == 63
        if difference_valid:
            data[difference_pointer] = folded_word
        if closing or (folding and not even):
            state[fill_pointer] = READY
            fill_pointer = (fill_pointer + 1) % RECORDS
        if fill_even:
            state[fill_index] = FILLING
        if difference_valid:
            state[difference_pointer] = WRITABLE
        read_granted_last = read_taken
        write_locked = issue_write and not write_granted
        read_locked = issue_read and not read_granted
        if write_granted:
            state[write_pointer] = FREE
            write_pointer = (write_pointer + 1) % RECORDS
        if read_taken:
            state[read_pointer] = READING
            read_pointer = (read_pointer + 1) % RECORDS

        # Registers: fold pipeline
        difference_pointer, difference_average, difference_h, difference_tag = difference_next
        capture_pointer, capture_average, capture_tag = capture_next
        difference_valid = capture_valid
        capture_valid = read_landed
        if read_landed:
            data_pointer = (data_pointer + 1) % RECORDS

        # Registers: burst front
        if folding:
            stats["folded"] += 1
        if aborting:
            stats["broken"] += 1
        if opening:
            is_open = True
            terminal = bin_terminal
            expected = 1
            burst_average = bin_terminal in avg_flags
        elif folding:
            expected += 1
            if bin_index == 63:
                is_open = False
        elif aborting:
            is_open = False
        if completing:
            avg_flags.add(terminal)

        # Registers: weight pipeline and APB
        if not weight_req or weight_gnt:
            weight_passed = 0
        elif weight_others:
            weight_passed = min(weight_passed + 1, 3)
        if cycle in starts:
            weight_req = True
            weight_active = True
            weight_bank = starts[cycle]
            weight_count = 0
        elif weight_gnt:
            weight_req = False
            weight_count += 1
            if weight_count == WEIGHT_WORDS:
                weight_count = 0
                weight_active = weight_endless
        elif weight_active:
            weight_req = True
        if apb_gnt:
            apb_req = False

        # Registers: skid buffer
        head_valid = head is not None
        pop_taken = pop and head_valid
        load = bool(fifo) and (not head_valid or pop_taken)
        fill_next = len(fifo) + (pin is not None) - load
        held = fill_next + (load or (head_valid and not pop_taken))
        if held > stats["high"]:
            stats["high"] = held
            stats["high_cycle"] = cycle
        if load:
            head = fifo.pop(0)
        elif pop_taken:
            head = None
        if pin is not None:
            if len(fifo) >= DEPTH:
                stats["lost"] += 1
                if stats["first_lost"] is None:
                    stats["first_lost"] = cycle
            else:
                fifo.append(pin)
        pin = None
        if cycle in arrivals:
            bin_count += 1
            pin = arrivals[cycle] + (bin_count,)

        if trace is not None:
            trace.append((cycle, held, int(pop), int(issue_write), write_bank if issue_write else 0, int(issue_read),
                          read_bank if issue_read else 0, int(write_granted), int(read_granted), int(skip_read),
                          int(weight_gnt), int(apb_gnt)) + registers
                         + (int(forward_read), int(read_granted and merge_ready)) + flags)

    stats["busy_at_end"] = head is not None or bool(fifo) or any(s != FREE for s in state)
    return stats


# Patterns, as (cycle, terminal, index) on the bin input, each followed by a good burst

BANK_ONE = [1, 5, 9, 13, 17, 21, 25, 29]
OTHER_BANKS = [0, 2, 3, 4, 6, 7, 8, 10]


def burst(start, terminal, indices=range(64)):
    return [(start + 2 * n, terminal, index) for n, index in enumerate(indices)]


def followed(cut, good=22, gap=2):
    return cut + burst(cut[-1][0] + gap, good)


def bin_zeros(terminals, count, spacing=2):
    return [(spacing * n, terminals[n % len(terminals)], 0) for n in range(count)]


def cut_bursts(terminals, length, bins):
    """Bursts of bins 0 to length - 1, each broken by the next one's bin 0, through the terminals in turn."""
    stimulus = []
    for n in range(bins // length):
        stimulus += burst(2 * length * n, terminals[n % len(terminals)], range(length))
    return stimulus


def short_bursts(rotation, bins=300):
    """Bursts of bins 0 to length - 1 of the (terminal, length) pairs in turn, each broken by the next one's bin 0."""
    stimulus = []
    while len(stimulus) < bins:
        for terminal, length in rotation:
            stimulus += [(2 * len(stimulus) + 2 * index, terminal, index) for index in range(length)]
            if len(stimulus) >= bins:
                break
    return stimulus


def interleaved(first, second):
    return [terminal for pair in zip(first, second) for terminal in pair]


def whole_bursts(count):
    return [(2 * (64 * n + k), (1, 5)[n % 2], k) for n in range(count) for k in range(64)]


def one_bin_storm(count, start=0):
    """One-bin bursts with terminal 5 every other one and terminals 8 to 15 between."""
    return [(start + 2 * n, 5 if n % 2 == 0 else 8 + n // 2 % 8, 0) for n in range(count)]


def behind_burst():
    others = [t for t in list(range(1, 32)) + [0] if t not in (5, 9)]
    stimulus = burst(0, 9)
    return stimulus + [(128 + 2 * n, 5 if n % 2 == 0 else others[n // 2 % len(others)], 0) for n in range(64)]


def patterns():
    table = {
        "one burst": whole_bursts(1),
        "two bursts back to back": whole_bursts(2),
        "six bin 0s of terminal 5, two cycles apart": followed(bin_zeros([5], 6), 6),
        "eight bin 0s of terminal 5, four cycles apart": followed(bin_zeros([5], 8, 4), 5, 4),
        "sixteen bursts of terminal 5 cut after bin 1": followed([(4 * n + 2 * k, 5, k) for n in range(16)
                                                                  for k in range(2)], 5),
        "64 one-bin bursts through all terminals": followed(bin_zeros(list(range(32)), 64), 6),
        "64 one-bin bursts, terminal 5 every other one": followed(one_bin_storm(64), 5),
        "twelve bin 0s of terminal 5, three cycles apart": followed(bin_zeros([5], 12, 3), 5, 3),
        "400 bin 0s of terminal 5, two cycles apart": followed(bin_zeros([5], 400)),
        "64 one-bin bursts behind terminal 9's burst": followed(behind_burst()),
        "300 bin 0s of terminals 5, 9 and 13 in turn": followed(bin_zeros([5, 9, 13], 300)),
        "300 bin 0s of terminals 1, 5, 9 and 13 in turn": followed(bin_zeros([1, 5, 9, 13], 300)),
        "300 one-bin bursts, terminal 5 every other one": followed(one_bin_storm(300)),
        "300 bin 0s of all 32 terminals in turn": followed(bin_zeros(list(range(32)), 300)),
        "300 bin 0s of bank 1's eight terminals in turn": followed(bin_zeros(BANK_ONE, 300)),
    }
    for extra in (1, 2, 4, 8):
        name = f"300 bin 0s of bank 1's eight and {extra} other{'s' if extra > 1 else ''} in turn"
        table[name] = followed(bin_zeros(BANK_ONE + OTHER_BANKS[:extra], 300))
    table["300 bin 0s of bank 1's eight, others between"] = followed(bin_zeros(interleaved(BANK_ONE, OTHER_BANKS),
                                                                                300))
    table["300 bin 0s of 1, 5, 9, 13, 17, 17, 21, 25, 29, 17, 5 in turn"] = followed(
        bin_zeros([1, 5, 9, 13, 17, 17, 21, 25, 29, 17, 5], 300))
    table["300 bin 0s of terminal 5 and four of bank 2 in turn"] = followed(bin_zeros([5, 6, 10, 14, 18], 300))
    table["100 three-bin bursts through bank 1's eight"] = followed(cut_bursts(BANK_ONE, 3, 300))
    table["60 five-bin bursts through bank 1's eight"] = followed(cut_bursts(BANK_ONE, 5, 300))
    table["300 bin 0s of 1, 5, 13, 13 in turn"] = followed(bin_zeros([1, 5, 13, 13], 300))
    table["300 bin 0s of 1, 1, 9, 5 in turn"] = followed(bin_zeros([1, 1, 9, 5], 300))
    table["300 bins of 17, 9, 21+, 29, 9+, 25, 1, 5, 25, 25 in turn"] = followed(short_bursts(
        [(17, 1), (9, 1), (21, 2), (29, 1), (9, 2), (25, 1), (1, 1), (5, 1), (25, 1), (25, 1)]))
    table["300 bin 0s of bank 1's seven behind terminal 29's burst"] = followed(
        burst(0, 29) + [(128 + 2 * n, [1, 5, 9, 13, 17, 21, 25][n % 7], 0) for n in range(300)])
    return table


# The word that APB writes where it is not the pattern's first bank 1 word: AVG1 word 0, terminal 1's bins 0 and 1
HOT_WORDS = {"300 bin 0s of bank 1's seven behind terminal 29's burst": key_of(1, 0)}


# Sweeps over the phases of the other requesters on bank 1

COLUMNS = [("alone", "Alone", ""), ("apb", "APB", ""), ("weight", "Weight", "throughout"),
           ("weight period", "Weight", "32 in 360"), ("apb weight", "APB, weight", "throughout"),
           ("apb weight period", "APB, weight", "32 in 360")]
TAIL = 200

_stimuli = {}


def hot_word(stimulus):
    """The word of the pattern's first bin on bank 1, which APB writes."""
    for _, terminal, index in stimulus:
        if terminal & 3 == SHARED_BANK:
            return key_of(terminal, index)
    return key_of(5, 0)


def apb_settings():
    for write in (False, True):
        for period in APB_PERIODS:
            for phase in range(period):
                yield write, period, phase


def weight_settings(column):
    if "period" in column:
        return [("period", start) for start in WEIGHT_PERIOD_STARTS]
    return [("throughout", start) for start in WEIGHT_STARTS]


def settings(column):
    apb = [None] if "apb" not in column else list(apb_settings())
    weight = [None] if "weight" not in column else weight_settings(column)
    return [(a, w) for a in apb for w in weight]


def run_one(task):
    order, name, column, apb, weight = task
    arrivals, cycles, word = _stimuli[name]
    requests = []
    if apb is not None:
        write, period, phase = apb
        requests = [(cycle, SHARED_BANK, write, word) for cycle in range(phase, cycles, period)]
    stats = simulate(arrivals, cycles, weight=weight, apb=requests)
    return order, name, column, apb, weight, stats


def load_stimuli(table):
    for name, stimulus in table.items():
        arrivals = {cycle: (terminal, index) for cycle, terminal, index in stimulus}
        if len(arrivals) != len(stimulus):
            raise ValueError(f"{name}: two bins in one cycle")
        _stimuli[name] = (arrivals, max(arrivals) + TAIL, HOT_WORDS.get(name, hot_word(stimulus)))


def describe(apb, weight):
    parts = []
    if apb is not None:
        write, period, phase = apb
        parts.append(f"APB {'writes' if write else 'reads'} every {period} cycles from cycle {phase}")
    if weight is not None:
        mode, start = weight
        parts.append(f"weight {'throughout' if mode == 'throughout' else '32 in 360'} from cycle {start}")
    return ", ".join(parts) or "alone"


def sweep(table, columns, processes):
    load_stimuli(table)
    tasks = [(name, column, apb, weight) for name in table for column in columns
             for apb, weight in settings(column)]
    tasks = [(order,) + task for order, task in enumerate(tasks)]
    worst = {}
    with multiprocessing.Pool(processes, initializer=load_stimuli, initargs=(table,)) as pool:
        for order, name, column, apb, weight, stats in pool.imap_unordered(run_one, tasks, chunksize=64):
            entry = worst.setdefault((name, column), {"lost": 0, "high": 0, "where": None, "order": None,
                                                      "wrong": 0, "wrong_where": None, "wrong_order": None,
                                                      "wait": [0, 0, 0, 0], "runs": 0, "stalls": 0,
                                                      "same_bank": 0, "busy": 0, "stale_odd": 0})
            entry["runs"] += 1

            # The first setting in sweep order names the worst, whatever order the results come in
            result = (stats["lost"], stats["high"])
            if result > (entry["lost"], entry["high"]) or (result == (entry["lost"], entry["high"])
                                                           and (entry["order"] is None or order < entry["order"])):
                entry["lost"], entry["high"], entry["order"] = stats["lost"], stats["high"], order
                entry["where"] = describe(apb, weight)
                entry["cycle"] = stats["first_lost"] if stats["lost"] else stats["high_cycle"]
            if stats["wrong"]:
                entry["wrong"] += 1
                if entry["wrong_order"] is None or order < entry["wrong_order"]:
                    entry["wrong_order"] = order
                    entry["wrong_where"] = (describe(apb, weight), stats["first_wrong"])
            entry["wait"] = [max(a, b) for a, b in zip(entry["wait"], stats["wait"])]
            entry["stalls"] += stats["job_stalls"]
            entry["same_bank"] += stats["same_bank"]
            entry["busy"] += stats["busy_at_end"]
            entry["stale_odd"] += stats["stale_odd"]
    return worst, len(tasks)


def figure(entry):
    return f"lost {entry['lost']}" if entry["lost"] else str(entry["high"])


def print_table(table, columns, worst):
    heads = [c for c in COLUMNS if c[0] in columns]
    first = max(len("Worst fill (bins)"), max(len(name) for name in table))
    widths = [max(len(top), len(bottom), max(len(figure(worst[(name, key)])) for name in table))
              for key, top, bottom in heads]
    rule = "  ".join(["=" * first] + ["=" * width for width in widths])
    print(rule)
    print("  ".join(["Worst fill (bins)".ljust(first)] + [top.ljust(w) for (_, top, _), w in zip(heads, widths)])
          .rstrip())
    if any(bottom for _, _, bottom in heads):
        print("  ".join([" " * first] + [bottom.ljust(w) for (_, _, bottom), w in zip(heads, widths)]).rstrip())
    print(rule)
    for name in table:
        cells = [figure(worst[(name, key)]).ljust(w) for (key, _, _), w in zip(heads, widths)]
        print("  ".join([name.ljust(first)] + cells).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pattern", action="append", help="run only patterns whose name contains this text")
    parser.add_argument("--column", action="append", choices=[c[0] for c in COLUMNS], help="run only this column")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    arguments = parser.parse_args()
    if not 1 <= arguments.processes <= PROCESSES:
        parser.error(f"--processes must be 1 to {PROCESSES}")

    table = patterns()
    if arguments.pattern:
        table = {name: s for name, s in table.items() if any(text in name for text in arguments.pattern)}
        if not table:
            parser.error("no pattern matches")
    columns = arguments.column or [c[0] for c in COLUMNS]

    began = time.time()
    worst, runs = sweep(table, columns, arguments.processes)
    print_table(table, columns, worst)
    print()
    failures = 0
    for name in table:
        for column in columns:
            entry = worst[(name, column)]
            line = f"{name}, {column}: {figure(entry)}"
            if entry["where"] is not None:
                line += f" ({entry['where']}, cycle {entry['cycle']})"
            line += f", longest waits {entry['wait']}"
            if entry["wrong"]:
                line += f", wrong averages in {entry['wrong']} runs, first {entry['wrong_where']}"
            if entry["stale_odd"]:
                line += f", odd halves passed on over an APB write {entry['stale_odd']}"
            if entry["stalls"] or entry["same_bank"] or entry["busy"]:
                line += f", job stalls {entry['stalls']}, same-bank issues {entry['same_bank']}," \
                        f" unfinished {entry['busy']}"
            print(line)
            if entry["lost"] or entry["high"] > DEPTH + 1 or entry["wrong"] or max(entry["wait"][:2]) > 2 \
                    or entry["same_bank"] or entry["busy"]:
                failures += 1
    print(f"\n{runs} runs in {time.time() - began:.0f} s on {arguments.processes} processes, {failures} of"
          f" {len(table) * len(columns)} results lose bins, exceed the depth or break a rule")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
