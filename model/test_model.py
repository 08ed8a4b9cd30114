#!/usr/bin/env python3
"""Self checks of the pet_trainer model."""

import cmath
import math
import os
import random
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pet_model as m  # noqa: E402
import gen_vectors  # noqa: E402

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def dft(weights, n):
    return sum(complex(*weights[k]) * cmath.exp(2j * math.pi * k * n / 64) for k in range(64)) / 64


def samples_for(channel):
    """Bins that strip back to exactly the given averages."""
    result = []
    for k, h in enumerate(channel):
        a, b = m.preamble_symbol(k)
        y = complex(*h) * complex(a, b)
        result.append((int(y.real), int(y.imag)))
    return result


def feed_burst(trainer, start, terminal, samples, indices=None, gap=2):
    indices = range(m.BINS) if indices is None else indices
    time = start
    for index in indices:
        trainer.bin(time, terminal, index, *samples[index])
        time += gap
    return time - gap


# Tables

@test
def seed_table():
    check(len(m.SEED) == 64 and m.SEED[0] == 65028, "SEED[0]")
    for i, seed in enumerate(m.SEED):
        exact = Fraction(2**31, 32768 + 512 * i + 256) + Fraction(1, 2)
        check(seed == math.floor(exact), f"SEED[{i}]")
        check(0 < seed < 65536, f"SEED[{i}] width")
    check(all(a > b for a, b in zip(m.SEED, m.SEED[1:])), "SEED not decreasing")


@test
def twiddles():
    check(m.WC[0] == 16384 and m.WS[0] == 0, "m = 0")
    check(m.WC[16] == 0 and m.WS[16] == 16384, "m = 16")
    check(m.WC[8] == m.WS[8] == 11585, "m = 8")
    check(all(abs(m.WC[k] - m.WS[16 - k]) == 0 for k in range(17)), "symmetry")


# Averager

@test
def preamble_strip_exact():
    rng = random.Random(11)
    for k in range(m.BINS):
        h = (rng.randint(-16000, 16000), rng.randint(-16000, 16000))
        i, q = samples_for([h] * m.BINS)[k]
        check(m.strip_preamble(k, i, q) == h, f"bin {k}")


@test
def preamble_strip_saturation():
    for k in range(m.BINS):
        a, b = m.preamble_symbol(k)
        i, q = -32768 * a, -32768 * b
        if abs(i) > 32767 or abs(q) > 32767:
            i, q = (-32768 if a > 0 else 32767), (-32768 if b > 0 else 32767)
        h = m.strip_preamble(k, i, q)
        check(-32768 <= h[0] <= 32767 and -32768 <= h[1] <= 32767, f"bin {k} range")
    k = next(k for k in range(64) if m.preamble_symbol(k) == (-1, -1))
    check(m.strip_preamble(k, -32768, -32768) == (32767, 0), "positive rail")


@test
def fold_edges():
    check(m.fold((5, 5), (100, -100), 3, False) == (100, -100), "flag clear")
    check(m.fold((5, 5), (100, -100), 0, True) == (100, -100), "shift 0")
    check(m.fold((0, 0), (-1, 1), 7, True) == (-1, 0), "floor")
    for shift in range(8):
        for average, h in (((-32768, 32767), (32767, -32768)), ((32767, -32768), (-32768, 32767))):
            out = m.fold(average, h, shift, True)
            check(all(-32768 <= x <= 32767 for x in out), f"range at shift {shift}")


@test
def noise_edges():
    check(m.noise_update(7, 10**9, 1234, 3, False) == 1234, "flag clear")
    check(m.noise_update(7, 64 * 1000, 0, 0, True) == 1000, "shift 0")
    check(m.noise_update(1000, 0, 0, 1, True) == 500, "falling")
    check(m.noise_update(2**32 - 1, (2**34 - 1) << 6, 0, 0, True) == 2**32 - 1, "saturation")
    check(m.noise_update(3, 0, 0, 7, True) == 2, "floor of a negative step")
    worst = 2 * 65535**2 * 64
    check(worst < 2**40, "energy width")


# Reciprocal and weights

@test
def reciprocal_bound():
    for mantissa in range(1 << 15, 1 << 16):
        p, normal, r1 = m.reciprocal(mantissa)
        check(p == 15 and normal == mantissa, "normalization")
        error = abs(r1 - Fraction(2**31, mantissa))
        check(error <= 5, f"R1 off by {float(error):.2f} at M = {mantissa}")


@test
def reciprocal_worked_example():
    check(m.reciprocal(2**20) == (20, 32768, 65532), "D = 2^20")
    check(m.mmse_weight((1000, 0), 2**20 - 10**6, 20) == (999, 0), "W_I")
    check(m.mmse_weight((0, 1000), 2**20 - 10**6, 20) == (0, -1000), "W_Q floors")
    check(m.mmse_weight((1000, 0), 2**20 - 10**6, 30) == (32767, 0), "saturation")


@test
def reciprocal_normalization():
    for d in (1, 2, 3, 32767, 32768, 65535, 65536, 2**31 + 2**32 - 1, 2**33 - 1):
        p, normal, _ = m.reciprocal(d)
        check(p == d.bit_length() - 1, f"p for {d}")
        check(32768 <= normal < 65536, f"M for {d}")
    check(m.reciprocal(2**33 - 1)[0] == 32, "p = 32")


@test
def weight_against_float():
    rng = random.Random(12)
    for _ in range(3000):
        magnitude = 2 ** rng.uniform(6, 15)
        angle = rng.uniform(0, 2 * math.pi)
        h = (int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle)))
        noise = rng.randint(0, 1 << rng.randint(0, 32))
        d = h[0] ** 2 + h[1] ** 2 + noise
        if d == 0:
            continue
        ideal = complex(h[0], -h[1]) / d
        gain = int(math.floor(math.log2(16000 / (abs(ideal) + 1e-30)))) if abs(ideal) else 28
        gain = max(0, min(63, gain))
        w = m.mmse_weight(h, noise, gain)
        target = ideal * 2**gain
        for got, want in ((w[0], target.real), (w[1], target.imag)):
            if abs(want) < 32000:
                check(abs(got - want) <= abs(want) * 2**-12 + 1.5,
                      f"W {w} against {target} for H {h}, noise {noise}, gain {gain}")


@test
def weight_edges():
    check(m.mmse_weight((0, 0), 0, 28) == (0, 0), "D = 0")
    check(m.mmse_weight((0, 0), 5, 63) == (0, 0), "zero H, negative shift")
    check(m.mmse_weight((100, -100), 0, 63) == (32767, 32767), "negative shift rails")
    check(m.mmse_weight((-100, 100), 0, 63) == (-32768, -32768), "negative shift low rails")
    check(m.mmse_weight((5, 0), 2**32 - 1, 0) == (0, 0), "shift beyond 40")
    check(m.mmse_weight((-5, 0), 2**32 - 1, 0) == (-1, 0), "shift beyond 40, negative")
    w = m.mmse_weight((0, -32768), 0, 31)
    check(w == (0, 32767), f"negated rail {w}")
    w = m.mmse_weight((32767, 32767), 2**32 - 1, 16 + 32)
    check(all(-32768 <= x <= 32767 for x in w), "p = 32")


# Transform and taps

@test
def ifft_against_dft():
    rng = random.Random(13)
    worst = 0.0
    for _ in range(100):
        weights = [(rng.randint(-8192, 8191), rng.randint(-8192, 8191)) for _ in range(64)]
        h = m.ifft(weights)
        for n in range(64):
            ref = dft(weights, n)
            worst = max(worst, abs(h[n][0] - ref.real), abs(h[n][1] - ref.imag))
    check(worst <= 3, f"IFFT error {worst:.2f} LSB")


@test
def ifft_impulses():
    flat = m.ifft([(1000, -640)] * 64)
    check(flat[0] == (1000, -640) and all(t == (0, 0) for t in flat[1:]), "flat weights")
    for n in (1, 5, 32, 63):
        tone = [(round(16000 * math.cos(2 * math.pi * k * n / 64)),
                 round(-16000 * math.sin(2 * math.pi * k * n / 64))) for k in range(64)]
        h = m.ifft(tone)
        check(m.find_cursor(h) == n, f"tone {n}")
        check(abs(h[n][0] - 16000) <= 3 and abs(h[n][1]) <= 3, f"tone {n} level")


@test
def ifft_floor_rounding():
    # With only bins 0 and 32 set, every later butterfly uses m = 0 against a
    # zero partner, so each stage is a plain floor halving.
    weights = [(0, 0)] * 64
    weights[0] = (1000, -77)
    weights[32] = (333, 5)
    h = m.ifft(weights)
    check(all(h[n] == (20, -2) for n in range(0, 64, 2)), "even taps")
    check(all(h[n] == (10, -2) for n in range(1, 64, 2)), "odd taps")
    weights = [(0, 0)] * 64
    weights[0] = (1, 1)
    check(all(t == (0, 0) for t in m.ifft(weights)), "one LSB floors away")


@test
def ifft_positions_bit_reversed():
    weights = [(k * 100, 0) for k in range(64)]
    positions = m.ifft_positions(weights)
    taps = m.ifft(weights)
    for q in range(64):
        check(positions[q] == taps[m.bitrev6(q)], f"position {q}")


@test
def cursor_and_window():
    h = [(0, 0)] * 64
    check(m.find_cursor(h) == 0, "all zero")
    h = list(h)
    h[9] = (3, -4)
    h[40] = (-7, 0)
    check(m.find_cursor(h) == 9, "tie goes to the smaller index")
    h = [(n, 0) for n in range(64)]
    check([t[0] for t in m.window(h, 0, 16)] == [60, 61, 62, 63] + list(range(12)), "wrap at 0")
    check([t[0] for t in m.window(h, 63, 12)] == list(range(60, 64)) + list(range(8)), "wrap at 63")


@test
def unit_prior_gives_window():
    rng = random.Random(14)
    for taps in (16, 12, 13):
        g = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(taps)]
        c = m.convolve(g, m.unit_prior(), taps)
        shift = m.PRIOR_CURSOR - taps // 4
        for i in range(16):
            j = i - shift
            want = g[j] if 0 <= j < taps else (0, 0)
            check(c[i] == want, f"WINDOW_TAPS {taps}, tap {i}")
        check(m.blend(c, m.unit_prior(), 0) == c, "blend shift 0")


@test
def convolution_terms():
    check(m.convolve_terms(16) == 180, "WINDOW_TAPS 16")
    check(m.convolve_terms(12) == 150, "WINDOW_TAPS 12")


@test
def convolution_limits():
    rail = [(-32768, -32768)] * 16
    c = m.convolve(rail, rail, 16)
    check(all(t == (0, 32767) for t in c[4:12]), "saturated product")
    # 16 terms of 2^31 stay inside 40 bits
    check(16 * 2 * 2**30 < 2**39, "accumulator width")


@test
def blend_edges():
    prior = [(32767, -32768)] * 16
    c = [(-32768, 32767)] * 16
    for shift in range(8):
        out = m.blend(c, prior, shift)
        check(all(-32768 <= x <= 32767 for t in out for x in t), f"range at shift {shift}")
    check(m.blend(c, prior, 0) == c, "shift 0")
    check(m.blend([(0, 0)] * 16, m.unit_prior(), 2)[4] == (12288, 0), "decay")


# Burst and queue rules

def channel(level=6000):
    return [(level, -level // 2)] * m.BINS


@test
def complete_burst():
    trainer = m.Trainer()
    feed_burst(trainer, 0, 3, samples_for(channel()))
    beats = trainer.finish()
    check(len(beats) == 16 and [b[1] for b in beats] == list(range(16)), "tap order")
    check([b[4] for b in beats] == [False] * 15 + [True], "tlast")
    check(trainer.averages_flag[3] and trainer.taps_flag[3], "flags")
    check(trainer.noise[3] == m.NOISE_INIT_RESET, "first noise")
    check(trainer.count[3] == 1 and trainer.update_count == 1, "counts")
    check(trainer.state_words()[7] == 1 << 16 | trainer.cursor[3], "STATE word")


@test
def repeat_after_reset():
    trainer = m.Trainer()
    feed_burst(trainer, 0, 3, samples_for(channel(6000)))
    feed_burst(trainer, 400, 3, samples_for(channel(2000)))
    trainer.finish()
    first, second = trainer.done
    check(first.result["prior"] == m.unit_prior(), "first update uses the unit prior")
    check(second.result["prior"] == first.result["out"], "second update compounds")
    check(second.averages[0] == (5500, -2750), "second burst folds with shift 3")
    check(trainer.count[3] == 2, "count")


@test
def malformed_bursts():
    samples = samples_for(channel())
    trainer = m.Trainer()
    trainer.bin(0, 4, 7, *samples[7])
    check(trainer.err_count == 0, "stray bin")
    feed_burst(trainer, 10, 4, samples, list(range(10)) + [11, 12, 13])
    check(trainer.err_count == 1 and not trainer.averages_flag[4], "skipped bin")
    check(trainer.averages[4][9] is not None and trainer.averages[4][10] is None, "partial fold")
    feed_burst(trainer, 500, 5, samples, range(20))
    feed_burst(trainer, 540, 6, samples)
    check(trainer.err_count == 2, "C3")
    feed_burst(trainer, 1000, 7, samples, [0, 1, 2, 2, 3, 4])
    check(trainer.err_count == 3, "repeated bin, no further errors")
    trainer.finish()
    check([u.terminal for u in trainer.done] == [6], "only the complete burst updates")


@test
def disabled_burst_and_capture():
    samples = samples_for(channel())
    trainer = m.Trainer()
    trainer.write_ctrl(0, m.make_ctrl(enable=0))
    feed_burst(trainer, 300, 1, samples)
    trainer.write_ctrl(500, m.make_ctrl(blend_shift=5, gain=20))
    feed_burst(trainer, 800, 1, samples)
    trainer.write_ctrl(850, m.make_ctrl(blend_shift=1, gain=30))
    trainer.finish()
    check(trainer.err_count == 0 and len(trainer.done) == 1, "disabled burst ignored")
    update = trainer.done[0]
    check(update.blend_shift == 5 and update.gain == 20, "fields captured at bin 0")


@test
def config_settle_refused():
    trainer = m.Trainer()
    trainer.write_ctrl(100, m.CTRL_RESET)
    try:
        trainer.bin(250, 1, 0, 0, 0)
    except m.TimingRefused:
        return
    raise AssertionError("bin 0 close to a write accepted")


@test
def queued_update_removed():
    samples = samples_for(channel())
    trainer = m.Trainer()
    feed_burst(trainer, 0, 14, samples)
    feed_burst(trainer, 128, 15, samples)
    feed_burst(trainer, 340, 15, samples)
    trainer.finish()
    check(trainer.drop_count == 1, "drop counted")
    check([u.terminal for u in trainer.done] == [14, 15], "one update of terminal 15")
    check(trainer.done[1].result["prior"] == m.unit_prior(), "removed update never wrote taps")
    check(not trainer.drop_possible, "no full-queue risk")


@test
def stalled_sink_removal():
    samples = samples_for(channel())
    for stalled in (True, False):
        trainer = m.Trainer(sink_ready=False, sink_stalled=stalled)
        try:
            for n, terminal in enumerate((3, 7, 11, 20, 20)):
                feed_burst(trainer, 400 * n, terminal, samples)
        except m.TimingRefused:
            check(not stalled, "removal refused with the sink stalled")
            continue
        check(stalled, "removal accepted with a sink that may take beats")
        trainer.finish()
        check(trainer.drop_count == 1 and not trainer.drop_possible, "one removal, no full queue")
        check([u.terminal for u in trainer.done] == [3, 7, 11, 20], "the second update of terminal 20 runs")
        check(trainer.done[3].result["prior"] == m.unit_prior(), "removed update never wrote taps")


@test
def ambiguous_timing_refused():
    samples = samples_for(channel())
    for start in (128 + 126 + 20, 128 + 126 + 270):
        trainer = m.Trainer()
        feed_burst(trainer, 0, 14, samples)
        feed_burst(trainer, 128, 15, samples)
        try:
            trainer.bin(start, 15, 0, *samples[0])
        except m.TimingRefused:
            continue
        raise AssertionError(f"bin 0 at {start} accepted")


@test
def full_queue_flagged():
    samples = samples_for(channel())
    trainer = m.Trainer()
    for n, terminal in enumerate((1, 2, 3, 4)):
        feed_burst(trainer, 128 * n, terminal, samples)
    check(trainer.drop_possible, "three updates 128 cycles apart")


@test
def bank_layout():
    trainer = m.Trainer()
    samples = samples_for([(k, -k) for k in range(64)])
    feed_burst(trainer, 0, 13, samples)
    words = trainer.bank_words()
    low, high = words[1][3 << 5 | 2]
    check(low == (4 << 16 | 0xFFFC) and high == (5 << 16 | 0xFFFB), "bank 1 word {3, 2}")
    check(words[0][0] == (None, None), "unwritten word")


# Vector format

@test
def record_format():
    case = gen_vectors.Case("format")
    case.ctrl(3, 0x001C0231)
    case.bin(10, 31, 63, (-1, 2))
    case.run()
    check(case.records[0] == 1 << 60 | 3 << 44 | 0x001C0231, "CTRL record")
    check(case.records[1] == 7 << 44 | 0x7FF << 32 | 0xFFFF0002, "bin record")
    check(case.records[2] == 15 << 60, "end record")
    check(gen_vectors.expected_word((31, 15, -1, 2, True)) == 1 << 41 | 0x1FF << 32 | 0xFFFF0002,
          "expected word")


def main():
    passed = 0
    failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=1)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
