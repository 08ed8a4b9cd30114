#!/usr/bin/env python3
"""Random search over rotations of short bursts on the skid depth cycle model."""
import argparse
import collections
import multiprocessing
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import skid_depth as model  # noqa: E402

MODEL_DEPTH = model.DEPTH
SEED = 39
PROCESSES = 3
ROTATION_BINS = 300
CHUNK = 200
TOP = 4
LISTED = 12
REACHABLE = ["alone", "apb", "weight period", "apb weight period"]
STRESS = ["weight", "apb weight"]
HEADS = {key: f"{top} {bottom}".strip() for key, top, bottom in model.COLUMNS}
OTHER_TERMINALS = [t for t in range(32) if t & 3 != model.SHARED_BANK]
KINDS = ("bin 0", "bins 0 and 1", "one to six")
COUNTS = ("runs", "lost_runs", "wrong_runs", "rule_runs", "failed_runs")


# Patterns

def draw(seed, number):
    """Pattern number of the seed's sequence, the same whatever the number of patterns run."""
    rng = random.Random(f"{seed}:{number}")

    # Terminals, most of them on bank 1
    distinct = rng.randint(2, 16)
    others = 0 if rng.random() < 0.4 else rng.randint(1, max(1, distinct // 3))
    others = min(max(others, distinct - len(model.BANK_ONE)), distinct - 1)
    terminals = rng.sample(model.BANK_ONE, distinct - others) + rng.sample(OTHER_TERMINALS, others)
    repeats = min(rng.choice((0, 0, 1, 1, 2, 3, 4)), 16 - distinct)
    order = terminals + [rng.choice(terminals) for _ in range(repeats)]
    rng.shuffle(order)

    # Burst lengths, one per place in the rotation
    kind = rng.choices(KINDS, weights=(35, 25, 40))[0]
    if kind == "bin 0":
        lengths = [1] * len(order)
    elif kind == "bins 0 and 1":
        lengths = [rng.choice((1, 2)) for _ in order]
    else:
        lengths = [rng.randint(1, 6) for _ in order]

    lead = None
    if rng.random() < 0.25:
        lead = rng.choice([t for t in model.BANK_ONE if t not in order] or model.BANK_ONE)
    good = rng.choice([t for t in range(32) if t not in order and t != lead])
    return {"number": number, "rotation": list(zip(order, lengths)), "lead": lead, "good": good, "rng": rng}


def stimulus(pattern):
    start = 0
    lead = []
    if pattern["lead"] is not None:
        lead = model.burst(0, pattern["lead"])
        start = 128
    rotation = [(start + cycle, terminal, index)
                for cycle, terminal, index in model.short_bursts(pattern["rotation"], ROTATION_BINS)]
    return model.followed(lead + rotation, pattern["good"]), len(rotation)


def hot_word(pattern):
    """Word 0 of the rotation's first bank 1 terminal, which APB reads or writes."""
    for terminal, _ in pattern["rotation"]:
        if terminal & 3 == model.SHARED_BANK:
            return model.key_of(terminal, 0)
    return model.key_of(5, 0)


def name(pattern, bins):
    rotation = pattern["rotation"]
    if all(length == 1 for _, length in rotation):
        text = f"{bins} bin 0s of {', '.join(str(t) for t, _ in rotation)} in turn"
    else:
        marks = {1: "", 2: "+"}
        parts = [f"{t}{marks.get(length, f'({length})')}" for t, length in rotation]
        text = f"{bins} bins of {', '.join(parts)} in turn"
    if pattern["lead"] is not None:
        text += f" behind terminal {pattern['lead']}'s burst"
    return f"{text}, then {pattern['good']}'s burst"


# Settings of the other requesters

def column_settings(column, rng, samples):
    """Settings of a column, every one or, with samples, that many drawn at random when there are more."""
    every = model.settings(column)
    if "apb" not in column or not samples or samples >= len(every):
        return every
    picks = sorted(rng.sample(range(len(every)), samples))
    return [every[index] for index in picks]


# Workers

_cache = {}


def start_worker(depth):
    model.DEPTH = depth


def prepared(seed, number):
    if (seed, number) not in _cache:
        pattern = draw(seed, number)
        cut, _ = stimulus(pattern)
        arrivals = {cycle: (terminal, index) for cycle, terminal, index in cut}
        if len(arrivals) != len(cut):
            raise ValueError(f"pattern {number}: two bins in one cycle")
        _cache.clear()
        _cache[(seed, number)] = (arrivals, max(arrivals) + model.TAIL, hot_word(pattern))
    return _cache[(seed, number)]


def rule_broken(stats):
    return max(stats["wait"][:2]) > 2 or stats["same_bank"] > 0 or stats["busy_at_end"]


def run_chunk(task):
    seed, number, column, chunk = task
    arrivals, cycles, word = prepared(seed, number)
    summary = {field: 0 for field in COUNTS}
    summary["worst"] = None
    for order, (apb, weight) in chunk:
        requests = []
        if apb is not None:
            write, period, phase = apb
            requests = [(cycle, model.SHARED_BANK, write, word) for cycle in range(phase, cycles, period)]
        stats = model.simulate(arrivals, cycles, weight=weight, apb=requests)
        broken = rule_broken(stats)
        summary["runs"] += 1
        summary["lost_runs"] += stats["lost"] > 0
        summary["wrong_runs"] += stats["wrong"] > 0
        summary["rule_runs"] += broken
        summary["failed_runs"] += stats["lost"] > 0 or stats["wrong"] > 0 or broken

        # Worst first, and the earliest setting among equals
        rank = (stats["lost"], stats["wrong"], int(broken), stats["high"], -order)
        if summary["worst"] is None or rank > summary["worst"]["rank"]:
            summary["worst"] = {"rank": rank, "lost": stats["lost"], "wrong": stats["wrong"], "rule": broken,
                                "high": stats["high"], "where": model.describe(apb, weight),
                                "cycle": stats["first_lost"] if stats["lost"] else stats["high_cycle"]}
    return number, column, summary


# Report

def figure(worst):
    text = f"lost {worst['lost']}" if worst["lost"] else str(worst["high"])
    if worst["wrong"]:
        text += f", {worst['wrong']} wrong"
    if worst["rule"]:
        text += ", rule"
    return text


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def print_worst(columns, worst, names):
    rows = []
    for column in columns:
        ranked = sorted(worst[column].items(), key=lambda item: (item[1]["rank"][:4], -item[0]), reverse=True)
        for number, entry in ranked[:TOP]:
            rows.append((HEADS[column], str(entry["high"]), str(entry["lost"]), str(entry["wrong"]),
                         "broken" if entry["rule"] else "", str(number), names[number], entry["where"]))
    heads = ("Column", "Fill", "Lost", "Wrong", "Rules", "No.", "Pattern", "Worst setting")
    widths = [max(len(head), max(len(row[n]) for row in rows)) for n, head in enumerate(heads)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(rule)
    previous = None
    for row in rows:
        shown = ("" if row[0] == previous else row[0],) + row[1:]
        previous = row[0]
        print("  ".join(cell.ljust(width) for cell, width in zip(shown, widths)).rstrip())
    print(rule)


def sweep(arguments, numbers, samples, columns, progress, began):
    """Run every pattern of numbers in the columns, and keep each pattern's worst setting per column."""
    tasks = []
    expected = {column: 0 for column in columns}
    found = {"names": {}, "kinds": {kind: 0 for kind in KINDS}, "leads": 0, "samples": samples}
    for number in numbers:
        pattern = draw(arguments.seed, number)
        _, bins = stimulus(pattern)
        found["names"][number] = name(pattern, bins)
        lengths = {length for _, length in pattern["rotation"]}
        found["kinds"]["bin 0" if lengths == {1} else "bins 0 and 1" if lengths <= {1, 2} else "one to six"] += 1
        found["leads"] += pattern["lead"] is not None
        for column in columns:
            chosen = list(enumerate(column_settings(column, pattern["rng"], samples)))
            expected[column] += len(chosen)
            for start in range(0, len(chosen), CHUNK):
                tasks.append((arguments.seed, number, column, chosen[start:start + CHUNK]))

    worst = {column: {} for column in columns}
    totals = {column: {field: 0 for field in COUNTS} for column in columns}
    left = collections.Counter(task[1] for task in tasks)
    done = 0
    with multiprocessing.Pool(arguments.processes, initializer=start_worker, initargs=(arguments.depth,)) as pool:
        for number, column, summary in pool.imap_unordered(run_chunk, tasks):
            for field in COUNTS:
                totals[column][field] += summary[field]
            held = worst[column].get(number)
            if held is None or summary["worst"]["rank"] > held["rank"]:
                worst[column][number] = summary["worst"]
            left[number] -= 1
            if not left[number]:
                done += 1
                if progress:
                    high = max(entry["high"] for entry in worst[REACHABLE[-1]].values())
                    progress.write(f"{time.time() - began:7.0f} s  pattern {number}, {done} of {len(numbers)} done,"
                                   f" worst fill with APB and weight 32 in 360 so far {high}\n")
                    progress.flush()

    # Every setting must have come back
    for column in columns:
        if totals[column]["runs"] != expected[column] or len(worst[column]) != len(numbers):
            raise RuntimeError(f"{column}: {totals[column]['runs']} of {expected[column]} settings came back")
    found.update(worst=worst, totals=totals, numbers=numbers)
    return found


def report(title, found, columns):
    """Print a sweep's table and counts, and return the failing settings of the reachable and stress columns."""
    worst, totals, names = found["worst"], found["totals"], found["names"]
    kinds = found["kinds"]
    print(title)
    print(f"Patterns: {kinds['bin 0']} of bin 0s, {kinds['bins 0 and 1']} of bursts of bins 0 and 1 or bin 0,"
          f" {kinds['one to six']} of bursts of one to six bins, {found['leads']} behind a bank 1 terminal's burst.")
    first, last = model.APB_PERIODS.start, model.APB_PERIODS.stop - 1
    if found["samples"]:
        print(f"APB phases sampled: per pattern and APB column, {found['samples']} settings drawn at random from"
              f" the reads and writes every {first} to {last} cycles at every phase.")
    else:
        print(f"APB at every phase of reads and writes every {first} to {last} cycles.")
    print()
    print_worst(columns, worst, names)
    print()

    failures = {"reachable": 0, "stress": 0}
    for column in columns:
        counts = collections.Counter(entry["high"] for entry in worst[column].values())
        spread = ", ".join(f"{count} at {high}" for high, count in sorted(counts.items()))
        total = totals[column]
        label = "stress" if column in STRESS else "reachable"
        print(f"{HEADS[column]} ({label}): {plural(total['runs'], 'setting')}, lost bins in {total['lost_runs']},"
              f" wrong folds in {total['wrong_runs']}, other rules broken in {total['rule_runs']}."
              f" Patterns by worst fill: {spread}.")
        failures[label] += total["failed_runs"]

    # Failing patterns, the worst of each column by name
    for column in columns:
        label = "STRESS LOSS" if column in STRESS else "FAIL"
        failing = [(number, entry) for number, entry in worst[column].items()
                   if entry["lost"] or entry["wrong"] or entry["rule"]]
        failing.sort(key=lambda item: (item[1]["rank"][:4], -item[0]), reverse=True)
        for number, entry in failing[:LISTED]:
            print(f"{label}, {HEADS[column]}: pattern {number}, {names[number]}: {figure(entry)}"
                  f" ({entry['where']}, cycle {entry['cycle']})")
        if len(failing) > LISTED:
            print(f"{label}, {HEADS[column]}: {len(failing) - LISTED} more failing patterns")
    print()
    return failures


def write_details(path, found, columns):
    with open(path, "a") as details:
        for number in found["numbers"]:
            for column in columns:
                entry = found["worst"][column][number]
                details.write("\t".join(str(value) for value in (
                    number, column, entry["high"], entry["lost"], entry["wrong"], int(entry["rule"]),
                    entry["where"], found["samples"], found["names"][number])) + "\n")


def recheck_list(found, numbers, columns, count):
    """The worst patterns in the reachable columns and in the stress columns, taken in turn."""
    def severity(number, group):
        return max((found["worst"][column][number]["rank"][:4] for column in columns if column in group),
                   default=())

    orders = [sorted(numbers, key=lambda number: (severity(number, group), -number), reverse=True)
              for group in (REACHABLE, STRESS)]
    picked = []
    for pair in zip(*orders):
        for number in pair:
            if number not in picked and len(picked) < count:
                picked.append(number)
    return sorted(picked)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--patterns", type=int, default=200, help="number of patterns")
    parser.add_argument("--first", type=int, default=0, help="number of the first pattern")
    parser.add_argument("--processes", type=int, default=PROCESSES)
    parser.add_argument("--depth", type=int, default=model.DEPTH, help="skid FIFO depth, without the output register")
    parser.add_argument("--apb-samples", type=int, default=0,
                        help="APB settings drawn at random per pattern and column, 0 for every phase")
    parser.add_argument("--recheck", type=int, default=0,
                        help="run this many of the worst patterns again at every APB phase")
    parser.add_argument("--no-stress", action="store_true", help="leave out the weight throughout columns")
    parser.add_argument("--progress", help="file that gets a line per finished pattern")
    parser.add_argument("--details", help="file that gets each pattern's worst setting per column, tab separated")
    arguments = parser.parse_args()
    if not 1 <= arguments.processes <= PROCESSES:
        parser.error(f"--processes must be 1 to {PROCESSES}")
    if arguments.patterns < 1 or arguments.depth < 1:
        parser.error("--patterns and --depth must be positive")
    if min(arguments.first, arguments.apb_samples, arguments.recheck) < 0:
        parser.error("--first, --apb-samples and --recheck must not be negative")

    began = time.time()
    model.DEPTH = arguments.depth
    columns = REACHABLE + ([] if arguments.no_stress else STRESS)
    numbers = range(arguments.first, arguments.first + arguments.patterns)
    progress = open(arguments.progress, "w") if arguments.progress else None

    print(f"Random search over burst rotations on the skid depth model, seed {arguments.seed}")
    print(f"Skid FIFO depth {arguments.depth} plus the output register, so a fill of 0 to {arguments.depth + 1}"
          f" (the model's depth is {MODEL_DEPTH}).")
    print(f"APB reads or writes word 0 of the rotation's first bank 1 terminal. Weight 32 in 360 starts at cycles"
          f" {model.WEIGHT_PERIOD_STARTS.start} to {model.WEIGHT_PERIOD_STARTS[-1]} in steps of"
          f" {model.WEIGHT_PERIOD_STARTS.step}, weight throughout at cycles"
          f" {', '.join(str(start) for start in model.WEIGHT_STARTS)}.")
    print("In a pattern, + marks a burst of bins 0 and 1 and (n) a burst of bins 0 to n - 1.")
    print()

    found = sweep(arguments, numbers, arguments.apb_samples, columns, progress, began)
    failures = report(f"Search, patterns {numbers.start} to {numbers.stop - 1}", found, columns)
    runs = sum(total["runs"] for total in found["totals"].values())
    if arguments.details:
        open(arguments.details, "w").close()
        write_details(arguments.details, found, columns)

    # The worst patterns again, at every phase
    if arguments.recheck and arguments.apb_samples:
        picked = recheck_list(found, numbers, columns, arguments.recheck)
        if progress:
            progress.write(f"{time.time() - began:7.0f} s  recheck of {len(picked)} patterns\n")
        again = sweep(arguments, picked, 0, columns, progress, began)
        more = report(f"Recheck at every APB phase, the {len(picked)} worst patterns of the search", again, columns)
        if arguments.details:
            write_details(arguments.details, again, columns)
        for label in failures:
            failures[label] += more[label]
        runs += sum(total["runs"] for total in again["totals"].values())
    if progress:
        progress.close()

    print(f"{len(numbers)} patterns, {runs} settings in {time.time() - began:.0f} s on {arguments.processes}"
          f" processes, seed {arguments.seed}")
    print(f"Reachable columns: {plural(failures['reachable'], 'setting')} lost bins, broke the fold check"
          f" or broke a rule.")
    if arguments.no_stress:
        print("Stress columns (weight throughout): not run.")
    else:
        print(f"Stress columns (weight throughout): {plural(failures['stress'], 'setting')} lost bins, broke the"
              f" fold check or broke a rule.")
    return 1 if failures["reachable"] else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
