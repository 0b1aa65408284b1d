"""Bit-exact model of the sample path, from the AFE stream to the report words.

A Chain object takes a clean AFE stream through afe_rx, the bin slices and the
baseline unit a window at a time with numpy, and hands every window's peaks
and 7-line windows to model/solver.py for the report words. It keeps what
crosses windows: NCO phases, baselines, noise floors and the solver's filters.
"""

import argparse
import math
import pathlib
import re

import numpy as np

import solver

LINES = 64
AXIS_LINES = 32
SWEEP = 64
SWEEPS_PER_WINDOW = 256
MAG_MAX = (1 << 18) - 1
BASE_MAX = (1 << 26) - 1
CORR_MIN = -(1 << 19)
CORR_MAX = (1 << 19) - 1
COUNT_RELEARN = 15

# The RTL takes its bin count from the define STYLUS_NUM_BINS, which is 6
# unless the chip's design file sets it, and the model must be told the same
NUM_BINS = 6

# register addresses
THRESH_MIN = 0x05
THRESH_MUL = 0x06
CONTACT_LEVEL = 0x07
LSF_SCALE = 0x08
RING_DIST = 0x09
BASE_RATE = 0x0A
GAIN_HOVER = 0x0B
GAIN_CONTACT = 0x0C
FREQ_BASE = 0x10
TRIM = 0x30

HELD = {
    THRESH_MIN: 0xFFFFF,
    THRESH_MUL: 0xFF,
    CONTACT_LEVEL: 0xFFFFFF,
    LSF_SCALE: 0xFFFFFFFF,
    RING_DIST: 0xFFFF,
    BASE_RATE: 0xFFFF,
    GAIN_HOVER: 0xFFFFFFFF,
    GAIN_CONTACT: 0xFFFFFFFF,
}

RESET_VALUES = {
    THRESH_MIN: 0x200,
    THRESH_MUL: 0x40,
    CONTACT_LEVEL: 0x8000,
    LSF_SCALE: 0x00AB00AB,
    RING_DIST: 0x0200,
    BASE_RATE: 0x1,
    GAIN_HOVER: 0x08004000,
    GAIN_CONTACT: 0x4000C000,
}


def default_freq(b):
    return 0x0A40 + 0x60 * b


def carrier_conflicts(words):
    """Pairs of frequency words whose carriers leak into each other's bins over a window.

    A line is sampled once a sweep, so a carrier at word fa seen in the bin at
    word fb leaves a difference term and a sum term that turn by (fa - fb) / 1024
    and (fa + fb) / 1024 of a turn per sweep. Both vanish over 256 sweeps only
    when each is a multiple of 4 and not a multiple of 1024. With fa = fb the
    sum term alone remains, so a word that is a multiple of 512 doubles or
    cancels its own carrier depending on its phase.
    """
    conflicts = []
    for a, fa in enumerate(words):
        for b, fb in enumerate(words):
            terms = [fa + fb] if a == b else [fa - fb, fa + fb]
            if any(term % 4 or term % 1024 == 0 for term in terms):
                conflicts.append((a, b))
    return conflicts


# oscillator table
QUARTER = [math.floor(511 * math.sin(2 * math.pi * (q + 0.5) / 256) + 0.5) for q in range(64)]
SINE = np.array([QUARTER[i % 64] if i < 64 else
                 QUARTER[63 - i % 64] if i < 128 else
                 -QUARTER[i % 64] if i < 192 else
                 -QUARTER[63 - i % 64] for i in range(256)], dtype=np.int64)
COSINE = np.roll(SINE, -64)


def wrap32(value):
    return ((value + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


def magnitude(i_sum, q_sum):
    a = np.abs(i_sum)
    b = np.abs(q_sum)
    larger = np.maximum(a, b)
    smaller = np.minimum(a, b)
    m = np.maximum(larger, larger - (larger >> 3) + (smaller >> 1))
    return np.minimum(m >> 10, MAG_MAX)


def demodulate(samples, index, phase_first, freq):
    """Line magnitudes of one bin over one window.

    ``samples`` and ``index`` are (256, 64) arrays of the accepted samples and
    their stream sample numbers. While a bin's frequency word stays the same,
    its phase is the word times the stream sample number plus a constant,
    and skipped sweeps keep it so, which is the point of the NCO catch-up.
    Words that the AFE never sent after a cut only change the constant.
    """
    phase = (phase_first + freq * (index - index[0, 0])) & 0xFFFF
    table_index = phase >> 8
    i_sum = wrap32((samples * COSINE[table_index]).sum(axis=0))
    q_sum = wrap32((samples * SINE[table_index]).sum(axis=0))
    return magnitude(i_sum, q_sum)


def axis_window(corr, peak):
    lines = peak + np.arange(-3, 4)
    inside = (lines >= 0) & (lines < AXIS_LINES)
    return np.where(inside, corr[np.clip(lines, 0, AXIS_LINES - 1)], 0)


class Chain:
    def __init__(self, num_bins=NUM_BINS):
        self.num_bins = num_bins
        self.registers = dict(RESET_VALUES)
        for b in range(self.num_bins):
            self.registers[FREQ_BASE + b] = default_freq(b)
        self.trim = np.zeros(LINES, dtype=np.int64)
        self.trim_written = np.zeros(LINES, dtype=bool)

        # window state
        self.phase = np.zeros(self.num_bins, dtype=np.int64)
        self.freq = np.zeros(self.num_bins, dtype=np.int64)
        self.base = np.zeros((2, LINES), dtype=np.int64)
        self.count = np.zeros(LINES, dtype=np.int64)
        self.learned = False
        self.noise_floor = np.zeros(self.num_bins, dtype=np.int64)
        self.pen_prev = False
        self.window_count = 0
        self.solver_state = solver.SolverState()

        # stream state
        self.sweep = 0
        self.pending = []
        self.rows = []
        self.indices = []
        self.skips = 0
        self.phase_index = 0
        self.unsent = 0
        self.held = None
        self.held_trim = None

    # register writes
    def write(self, address, data):
        if address == TRIM:
            line = (data >> 8) & 0x3F
            value = data & 0xFF
            self.trim[line] = value - 256 if value & 0x80 else value
            self.trim_written[line] = True
        elif address in HELD:
            self.registers[address] = data & HELD[address]
        elif FREQ_BASE <= address < FREQ_BASE + self.num_bins:
            self.registers[address] = data & 0xFFFF
        else:
            raise ValueError(f"the model does not handle a write of {data:#x} to {address:#04x}")

    def schedule(self, writes):
        """Writes that complete during a stream sweep, as (sweep, address, data).

        A write that completes during sweep N comes after that sweep's first
        sample, so it misses a copy taken at the start of sweep N.
        """
        self.pending = sorted(self.pending + list(writes), key=lambda w: w[0])

    def _apply_writes_before(self, sweep):
        while self.pending and self.pending[0][0] < sweep:
            _, address, data = self.pending.pop(0)
            self.write(address, data)

    def run(self, blocks, skips=(), cuts=None):
        """Feed blocks of stream sweeps ((n, 64) arrays) and return the completed windows.

        ``skips`` holds the stream sweeps that afe_rx discards. ``cuts`` maps a
        stream sweep to the number of its lines that the AFE sends before it
        goes on with line 0 of the next sweep, which aborts the open window.
        """
        skips = set(skips)
        cuts = dict(cuts or {})
        results = []
        for block in blocks:
            for row in np.asarray(block, dtype=np.int64):
                sweep = self.sweep
                self.sweep += 1
                if sweep in skips:
                    self.skips = min(self.skips + 1, 255)
                elif sweep in cuts:
                    self._abort(sweep, cuts[sweep])
                else:
                    self._accept(sweep, row, results)
        return results

    def _accept(self, sweep, row, results):
        position = len(self.rows)
        if position == 0:
            self._apply_writes_before(sweep)
            self._start_window(sweep)
        if position == SWEEPS_PER_WINDOW - 1:
            self._apply_writes_before(sweep)
            self.held = {address: self.registers[address] for address in HELD}
            self.held_trim = self.trim.copy()
        self.rows.append(row)
        self.indices.append(sweep * SWEEP + np.arange(SWEEP))
        if position == SWEEPS_PER_WINDOW - 1:
            results.append(self._finish_window())

    # A frame in place of line `lines` aborts the window. The NCOs have stepped
    # over the lines sent before it, and the skips so far go with that window.
    def _abort(self, sweep, lines):
        if not 0 < lines < SWEEP:
            raise ValueError(f"a cut of stream sweep {sweep} after {lines} lines aborts no window")
        if not self.rows:
            self._apply_writes_before(sweep)
            self._start_window(sweep)
        self.rows = []
        self.indices = []
        self.skips = 0
        self.unsent += SWEEP - lines

    def _start_window(self, sweep):
        # the NCOs run on at the old word up to the first sample of sweep 0
        first = sweep * SWEEP - self.unsent
        self.phase = (self.phase + self.freq * (first - self.phase_index)) & 0xFFFF
        self.phase_index = first
        self.freq = np.array([self.registers[FREQ_BASE + b] for b in range(self.num_bins)], dtype=np.int64)

    def _finish_window(self):
        samples = np.array(self.rows)
        index = np.array(self.indices)
        self.rows = []
        self.indices = []

        mag = np.array([demodulate(samples, index, self.phase[b], self.freq[b]) for b in range(self.num_bins)])
        end = int(index[-1, -1]) + 1 - self.unsent
        self.phase = (self.phase + self.freq * (end - self.phase_index)) & 0xFFFF
        self.phase_index = end

        held = self.held
        threshold = max(held[THRESH_MIN], (int(self.noise_floor[2:].min()) * held[THRESH_MUL]) >> 4)
        learned = self.learned
        result = self.baseline(mag, threshold, held)
        self.noise_floor = mag.sum(axis=1) >> 6
        self.window_count += 1

        axes = [{"tip": (bool(result["found"][0, a]), int(result["peak"][0, a]), result["window"][0, a].tolist()),
                 "ring": (bool(result["found"][1, a]), int(result["peak"][1, a]), result["window"][1, a].tolist())}
                for a in range(2)]
        settings = {
            "lsf_scale_tip": held[LSF_SCALE] & 0xFFFF,
            "lsf_scale_ring": held[LSF_SCALE] >> 16,
            "contact_level": held[CONTACT_LEVEL],
            "ring_dist": held[RING_DIST],
            "gain_hover": held[GAIN_HOVER],
            "gain_contact": held[GAIN_CONTACT],
        }
        header = {
            "learned": learned,
            "bist_flag": False,
            "window_count": self.window_count & 0xFF,
            "skip_count": self.skips,
        }
        self.skips = 0
        words, self.solver_state, self.pen_prev = solver.solve(axes[0], axes[1], settings, self.solver_state, header)
        result.update({
            "first_sample": int(index[0, 0]),
            "last_sample": int(index[-1, -1]),
            "mag": mag,
            "threshold": threshold,
            "noise_floor": self.noise_floor.copy(),
            "learned": learned,
            "report": words,
        })
        return result

    def baseline(self, mag, threshold, held):
        tip_and_ring = mag[:2] << 8
        found = np.zeros((2, 2), dtype=bool)
        peak = np.zeros((2, 2), dtype=np.int64)
        window = np.zeros((2, 2, 7), dtype=np.int64)

        if not self.learned:
            self.base = tip_and_ring.copy()
            self.count[:] = 0
            self.learned = True
            return {"found": found, "peak": peak, "window": window, "corr": np.zeros((2, LINES), dtype=np.int64)}

        # The trims have no reset value, so a case must write every line's trim before the stream.
        if not self.trim_written.all():
            raise ValueError("a gain trim was never written; the baseline SRAM holds none after reset")

        # correction
        diff = tip_and_ring - self.base
        corr = np.clip((diff * (256 + self.held_trim)) >> 16, CORR_MIN, CORR_MAX)

        # tracking
        quiet = (np.abs(corr) < threshold).all(axis=0)
        if self.pen_prev:
            self.count[:] = 0
        else:
            rate = held[BASE_RATE]
            step = np.clip(diff >> 4, -rate, rate)
            tracked = np.clip(self.base + step, 0, BASE_MAX)
            count = np.where(quiet, 0, self.count + 1)
            relearn = count >= COUNT_RELEARN
            self.base = np.where(quiet, tracked, np.where(relearn, tip_and_ring, self.base))
            self.count = np.where(relearn, 0, count)

        # peak search, electrode e on axis a
        for e in range(2):
            for a in range(2):
                profile = corr[e, a * AXIS_LINES:(a + 1) * AXIS_LINES]
                peak[e, a] = int(np.argmax(profile))
                found[e, a] = profile[peak[e, a]] > threshold
                window[e, a] = axis_window(profile, peak[e, a])
        return {"found": found, "peak": peak, "window": window, "corr": corr}


def read_hex(path, digits):
    words = []
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != digits or not re.fullmatch(r"[0-9A-Fa-f]+", text):
            raise ValueError(f"{path}:{number}: not a {digits}-digit hex word: {text!r}")
        words.append(int(text, 16))
    if not words or words[-1] != (1 << (4 * digits)) - 1:
        raise ValueError(f"{path}: no sentinel at the end")
    return words[:-1]


def read_case(directory):
    """Stream, register writes, and the writes, skips and cuts of the stream's events."""
    directory = pathlib.Path(directory)
    afe = np.array(read_hex(directory / "afe.hex", 4), dtype=np.int64)
    if afe.size % SWEEP:
        raise ValueError(f"{directory}/afe.hex: not whole sweeps")
    frame = (afe >> 12) & 1
    expected = (np.arange(afe.size) % SWEEP) == 0
    if (afe >> 13).any() or (frame != expected).any():
        raise ValueError(f"{directory}/afe.hex: frame bits do not mark line 0 of every sweep")
    data = afe & 0xFFF
    samples = np.where(data & 0x800, data - 0x1000, data).reshape(-1, SWEEP)

    writes = []
    for word in read_hex(directory / "regs.hex", 10):
        command = word >> 32
        if not command & 0x80:
            raise ValueError(f"{directory}/regs.hex: read command {command:#04x}")
        writes.append((command & 0x7F, word & 0xFFFFFFFF))

    # events: 1 write, 2 skip, 3 held span (already in afe.hex), 4 cut
    late = []
    skips = []
    cuts = {}
    for word in read_hex(directory / "events.hex", 16):
        kind = word >> 60
        sweep = (word >> 44) & 0xFFFF
        payload = word & 0xFF_FFFF_FFFF
        if kind == 1:
            late.append((sweep, (payload >> 32) & 0x7F, payload & 0xFFFFFFFF))
        elif kind == 2:
            skips.append(sweep)
        elif kind == 4:
            cuts[sweep] = payload & 0x3F
        elif kind != 3:
            raise ValueError(f"{directory}/events.hex: event kind {kind}")
    return samples, writes, late, skips, cuts


def run_case(directory, skips=(), cuts=None, num_bins=NUM_BINS):
    samples, writes, late, case_skips, case_cuts = read_case(directory)
    chain = Chain(num_bins)
    for address, data in writes:
        chain.write(address, data)
    chain.schedule(late)
    return chain.run([samples], set(case_skips) | set(skips), {**case_cuts, **(cuts or {})})


def main():
    parser = argparse.ArgumentParser(description="Run the chain model on a case directory and print its report words.")
    parser.add_argument("case")
    parser.add_argument("--bins", type=int, default=NUM_BINS, help=f"demodulation bins (default {NUM_BINS})")
    parser.add_argument("--skip", default="", help="comma-separated stream sweeps that afe_rx discards besides the case's")
    parser.add_argument("--cut", default="", help="comma-separated SWEEP:LINES, stream sweeps that the AFE cuts after LINES lines besides the case's")
    args = parser.parse_args()
    skips = [int(s) for s in args.skip.split(",") if s]
    cuts = dict((int(sweep), int(lines)) for sweep, lines in (c.split(":") for c in args.cut.split(",") if c))
    for result in run_case(args.case, skips, cuts, args.bins):
        print(" ".join(f"{word:08X}" for word in result["report"]))


if __name__ == "__main__":
    main()
