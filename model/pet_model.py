"""Bit-exact transaction-level model of pet_trainer."""

import math

BINS = 64
TAPS = 16
TERMINALS = 32

PRE_I = 0xB3A5_1C6E_F024_9D87
PRE_Q = 0x5E19_C2A7_3B60_D4F8

CTRL_RESET = 0x001C_0231
NOISE_INIT_RESET = 0x0010_0000
UNIT_TAP = 16384
PRIOR_CURSOR = 4

SEED = [(2**32 + d) // (2 * d) for d in (32768 + 512 * i + 256 for i in range(64))]
WC = [math.floor(16384 * math.cos(2 * math.pi * m / 64) + 0.5) for m in range(32)]
WS = [math.floor(16384 * math.sin(2 * math.pi * m / 64) + 0.5) for m in range(32)]

# Cycle bounds behind the queue rules. An update is pushed PUSH after its
# last bin, holds IFFT_X for HOLD from its weight start, and has read every
# average READ after that start. A case whose outcome falls between bounds is
# refused rather than guessed.
PUSH_MIN = 2
PUSH_MAX = 40
HOLD_MIN = 260
HOLD_MAX = 400
READ_MAX = 120
CONFIG_SETTLE = 200


def sat16(x):
    return max(-32768, min(32767, x))


def sat32u(x):
    return max(0, min(2**32 - 1, x))


def bitrev6(n):
    return int(f"{n:06b}"[::-1], 2)


def ctrl_fields(value):
    return {
        "enable": value & 1,
        "avg_shift": (value >> 4) & 7,
        "blend_shift": (value >> 8) & 7,
        "gain": (value >> 16) & 63,
    }


def make_ctrl(enable=1, avg_shift=3, blend_shift=2, gain=28):
    return (enable & 1) | (avg_shift & 7) << 4 | (blend_shift & 7) << 8 | (gain & 63) << 16


def strip_preamble(k, i, q):
    a = -1 if (PRE_I >> k) & 1 else 1
    b = -1 if (PRE_Q >> k) & 1 else 1
    return sat16((a * i + b * q) >> 1), sat16((a * q - b * i) >> 1)


def preamble_symbol(k):
    a = -1 if (PRE_I >> k) & 1 else 1
    b = -1 if (PRE_Q >> k) & 1 else 1
    return a, b


def fold(average, h, shift, averages_valid):
    if not averages_valid:
        return h
    return (average[0] + ((h[0] - average[0]) >> shift),
            average[1] + ((h[1] - average[1]) >> shift))


def residual_power(h, average):
    d_i = h[0] - average[0]
    d_q = h[1] - average[1]
    return d_i * d_i + d_q * d_q


def noise_update(noise, energy, noise_init, shift, averages_valid):
    if not averages_valid:
        return noise_init
    burst_noise = energy >> 6
    return sat32u(noise + ((burst_noise - noise) >> shift))


def reciprocal(d):
    """Return (p, M, R1) for D > 0, with R1 close to 2^31 / M."""
    p = d.bit_length() - 1
    m = d >> (p - 15) if p >= 15 else d << (15 - p)
    r0 = SEED[(m >> 9) & 63]
    v = (m * r0) >> 15
    t = (1 << 17) - v
    r1 = min((r0 * t) >> 16, 65535)
    return p, m, r1


def mmse_weight(h, noise, gain):
    d = h[0] * h[0] + h[1] * h[1] + noise
    if d == 0:
        return 0, 0
    p, _, r1 = reciprocal(d)
    shift = 16 + p - gain

    def scale(pw):
        if shift >= 0:
            return sat16(pw >> min(shift, 40))
        if pw == 0:
            return 0
        return 32767 if pw > 0 else -32768

    return scale(h[0] * r1), scale(-(h[1] * r1))


def ifft_positions(weights):
    """Run the six stages and return the buffer in position order."""
    x = list(weights)
    for stage in range(6):
        span = 32 >> stage
        y = list(x)
        for i in range(BINS):
            if i % (2 * span) >= span:
                continue
            a = x[i]
            b = x[i + span]
            m = (i % span) << stage
            y[i] = ((a[0] + b[0]) >> 1, (a[1] + b[1]) >> 1)
            d_i = a[0] - b[0]
            d_q = a[1] - b[1]
            y[i + span] = (sat16((d_i * WC[m] - d_q * WS[m]) >> 15),
                           sat16((d_i * WS[m] + d_q * WC[m]) >> 15))
        x = y
    return x


def ifft(weights):
    positions = ifft_positions(weights)
    taps = [None] * BINS
    for q in range(BINS):
        taps[bitrev6(q)] = positions[q]
    return taps


def find_cursor(h):
    magnitudes = [abs(tap[0]) + abs(tap[1]) for tap in h]
    return magnitudes.index(max(magnitudes))


def window(h, cursor, window_taps):
    pre = window_taps // 4
    return [h[(cursor - pre + j) % BINS] for j in range(window_taps)]


def unit_prior():
    prior = [(0, 0)] * TAPS
    prior[PRIOR_CURSOR] = (UNIT_TAP, 0)
    return prior


def convolve(g, prior, window_taps):
    pre = window_taps // 4
    result = []
    for i in range(TAPS):
        acc_i = 0
        acc_q = 0
        for j in range(window_taps):
            n = i + pre - j
            if 0 <= n < TAPS:
                acc_i += g[j][0] * prior[n][0] - g[j][1] * prior[n][1]
                acc_q += g[j][0] * prior[n][1] + g[j][1] * prior[n][0]
        result.append((sat16(acc_i >> 14), sat16(acc_q >> 14)))
    return result


def convolve_terms(window_taps):
    pre = window_taps // 4
    return sum(1 for i in range(TAPS) for j in range(window_taps) if 0 <= i + pre - j < TAPS)


def blend(c, prior, shift):
    return [(p[0] + ((t[0] - p[0]) >> shift), p[1] + ((t[1] - p[1]) >> shift))
            for t, p in zip(c, prior)]


class TimingRefused(Exception):
    pass


class Update:
    def __init__(self, serial, terminal, noise, gain, blend_shift, averages, last_bin_time):
        self.serial = serial
        self.terminal = terminal
        self.noise = noise
        self.gain = gain
        self.blend_shift = blend_shift
        self.averages = averages
        self.push = (last_bin_time + PUSH_MIN, last_bin_time + PUSH_MAX)
        self.start = None
        self.result = None


class Burst:
    def __init__(self, terminal, avg_shift, blend_shift, gain, noise_init, averages_valid):
        self.terminal = terminal
        self.avg_shift = avg_shift
        self.blend_shift = blend_shift
        self.gain = gain
        self.noise_init = noise_init
        self.averages_valid = averages_valid
        self.expect = 0
        self.energy = 0


class Trainer:
    """One core reset's worth of traffic, fed in time order.

    Every update that survives the queue rules is run in push order by
    finish(), as it would be with an always-ready sink and no full-queue drop.
    With sink_stalled the sink takes no beat before the last input, so every
    update after the first waits for the compounding engine meanwhile.
    """

    def __init__(self, window_taps=16, sink_ready=True, sink_stalled=False):
        if not 12 <= window_taps <= 16:
            raise ValueError("WINDOW_TAPS must be 12 to 16")
        self.window_taps = window_taps
        self.sink_ready = sink_ready and not sink_stalled
        self.sink_stalled = sink_stalled

        self.ctrl = CTRL_RESET
        self.noise_init = NOISE_INIT_RESET
        self.config_time = None

        self.averages_flag = [False] * TERMINALS
        self.taps_flag = [False] * TERMINALS
        self.averages = [[None] * BINS for _ in range(TERMINALS)]
        self.noise = [None] * TERMINALS
        self.count = [None] * TERMINALS
        self.cursor = [None] * TERMINALS
        self.prior = [None] * TERMINALS

        self.err_count = 0
        self.drop_count = 0
        self.update_count = 0
        self.drop_possible = False

        self.burst = None
        self.queue = []
        self.removed = []
        self.done = []
        self.serial = 0
        self.last_bin_time = None
        self.finished = False

    # Configuration

    def write_ctrl(self, time, value):
        self.ctrl = value & 0xFFFF_FFFF
        self.config_time = time

    def write_noise_init(self, time, value):
        self.noise_init = value & 0xFFFF_FFFF
        self.config_time = time

    # Input bins

    def bin(self, time, terminal, index, i, q):
        if self.finished:
            raise RuntimeError("bin after finish")
        if self.last_bin_time is not None and time - self.last_bin_time < 2:
            raise TimingRefused(f"bins closer than two cycles at {time}")
        self.last_bin_time = time
        if index == 0 and self.config_time is not None and time - self.config_time < CONFIG_SETTLE:
            raise TimingRefused(f"bin 0 at {time} within {CONFIG_SETTLE} cycles of a register write")

        burst = self.burst
        if burst is not None:
            if terminal == burst.terminal and index == burst.expect:
                self._fold(time, index, i, q)
                return
            self.err_count = min(self.err_count + 1, 0xFFFF)
            self.burst = None

        if index == 0:
            self._open(time, terminal, i, q)

    def _open(self, time, terminal, i, q):
        config = ctrl_fields(self.ctrl)
        if not config["enable"]:
            return
        self._remove_queued(time, terminal)
        self.burst = Burst(terminal, config["avg_shift"], config["blend_shift"], config["gain"],
                           self.noise_init, self.averages_flag[terminal])
        self._fold(time, 0, i, q)

    def _fold(self, time, index, i, q):
        burst = self.burst
        terminal = burst.terminal
        self._check_reads(time, terminal)

        h = strip_preamble(index, i, q)
        old = self.averages[terminal][index]
        if burst.averages_valid:
            burst.energy += residual_power(h, old)
        self.averages[terminal][index] = fold(old, h, burst.avg_shift, burst.averages_valid)
        burst.expect = index + 1
        if index == BINS - 1:
            self._complete(time)

    def _complete(self, time):
        burst = self.burst
        terminal = burst.terminal
        self.burst = None

        noise = noise_update(self.noise[terminal], burst.energy, burst.noise_init,
                             burst.avg_shift, burst.averages_valid)
        self.noise[terminal] = noise
        self.averages_flag[terminal] = True

        update = Update(self.serial, terminal, noise, burst.gain, burst.blend_shift,
                        list(self.averages[terminal]), time)
        self.serial += 1
        self.queue.append(update)
        self._schedule()
        waiting = [u for u in self.queue[:-1] if u.start[1] > update.push[0]]
        if len(waiting) >= 2:
            self.drop_possible = True

    # Queue timing

    def _schedule(self):
        # The compounding engine is idle for the first update, which therefore
        # lets IFFT_X go whatever the sink does.
        release = (-math.inf, -math.inf)
        for n, update in enumerate(self.queue):
            update.start = (max(update.push[0], release[0]), max(update.push[1], release[1]))
            hold_min = math.inf if self.sink_stalled and n > 0 else HOLD_MIN
            hold_max = HOLD_MAX if self.sink_ready or n == 0 else math.inf
            release = (update.start[0] + hold_min, update.start[1] + hold_max)

    def _remove_queued(self, time, terminal):
        for update in list(self.queue):
            if update.terminal != terminal or time > update.start[1] + READ_MAX:
                continue
            if update.push[1] < time < update.start[0]:
                self.queue.remove(update)
                self.removed.append(update)
                self.drop_count = min(self.drop_count + 1, 0xFFFF)
                self._schedule()
            else:
                raise TimingRefused(
                    f"bin 0 of terminal {terminal} at {time} against its update pushed "
                    f"{update.push} and started {update.start}")

    def _check_reads(self, time, terminal):
        for update in self.queue:
            if update.terminal == terminal and time <= update.start[1] + READ_MAX:
                raise TimingRefused(
                    f"bin of terminal {terminal} at {time} may fold while its update "
                    f"(started {update.start}) reads the averages")

    # Updates

    def finish(self):
        """Run every queued update and return the output beats in order."""
        if self.finished:
            raise RuntimeError("finish called twice")
        self.finished = True
        beats = []
        for update in self.queue:
            beats.extend(self.run_update(update))
        return beats

    def run_update(self, update):
        terminal = update.terminal
        weights = [mmse_weight(h, update.noise, update.gain) for h in update.averages]
        h = ifft(weights)
        cursor = find_cursor(h)
        g = window(h, cursor, self.window_taps)

        taps_valid = self.taps_flag[terminal]
        prior = self.prior[terminal] if taps_valid else unit_prior()
        c = convolve(g, prior, self.window_taps)
        out = blend(c, prior, update.blend_shift)

        self.prior[terminal] = out
        self.taps_flag[terminal] = True
        self.count[terminal] = ((self.count[terminal] + 1) & 0xFFFF) if taps_valid else 1
        self.cursor[terminal] = cursor
        self.update_count = (self.update_count + 1) & 0xFFFF_FFFF
        update.result = {"weights": weights, "taps": h, "cursor": cursor, "window": g,
                         "prior": prior, "convolution": c, "out": out}
        self.done.append(update)
        return [(terminal, tap, out[tap][0], out[tap][1], tap == TAPS - 1) for tap in range(TAPS)]

    # Memory images

    def bank_words(self):
        """Return the averaging banks as 4 x 256 (low, high) pairs, None where unknown."""
        words = [[(None, None)] * 256 for _ in range(4)]
        for terminal in range(TERMINALS):
            bank = terminal & 3
            for word in range(BINS // 2):
                address = (terminal >> 2) << 5 | word
                halves = []
                for h in self.averages[terminal][2 * word:2 * word + 2]:
                    halves.append(None if h is None else (h[0] & 0xFFFF) << 16 | (h[1] & 0xFFFF))
                words[bank][address] = tuple(halves)
        return words

    def state_words(self):
        """Return STATE as 64 words, None where unknown."""
        words = [None] * 64
        for terminal in range(TERMINALS):
            if self.noise[terminal] is not None:
                words[terminal << 1] = self.noise[terminal]
            if self.count[terminal] is not None:
                words[terminal << 1 | 1] = self.count[terminal] << 16 | self.cursor[terminal]
        return words
