"""Panel and pen model: the AFE sample stream that a pen over the panel gives."""

from dataclasses import dataclass

import numpy as np

LINES = 64
AXIS_LINES = 32
SWEEP = 64
SWEEPS_PER_WINDOW = 256
WINDOW = SWEEP * SWEEPS_PER_WINDOW
SAMPLE_PERIOD = 15e-9
FULL_SCALE = 2047


@dataclass
class PanelConfig:
    seed: int = 1
    tip_drive: float = 1240.0
    ring_drive: float = 990.0
    pen_length: float = 2.0
    pen_range: float = 8.0
    gain_spread: float = 0.03
    background_min: float = 4.0
    background_max: float = 16.0
    noise_sigma: float = 6.0


class Panel:
    """Per-line gains and backgrounds of one panel, fixed by its seed."""

    def __init__(self, config=None):
        self.config = config or PanelConfig()
        rng = np.random.default_rng(self.config.seed)
        self.gain = 1.0 + self.config.gain_spread * rng.standard_normal(LINES)
        amplitude = rng.uniform(self.config.background_min, self.config.background_max, (2, LINES))
        phase = rng.uniform(0.0, 1.0, (2, LINES))
        self.background = amplitude * np.exp(2j * np.pi * phase)
        self.carrier_phase = rng.uniform(0.0, 1.0, 2)
        self.noise = np.random.default_rng(self.config.seed + 1000)

    def trims(self):
        """Gain trims that cancel the line gains, as a host calibration would write them."""
        trim = np.rint(256.0 / self.gain - 256.0)
        return np.clip(trim, -128, 127).astype(int)


@dataclass
class Motion:
    """Pen pose against time, linear between key frames.

    Each key frame is (time in s, x, y, height, tilt in degrees, azimuth in
    degrees). Positions and height are in line pitches.
    """

    keys: list

    def pose(self, t):
        keys = np.asarray(self.keys, dtype=float)
        return [np.interp(t, keys[:, 0], keys[:, column]) for column in range(1, 6)]


def electrodes(config, x, y, height, tilt, azimuth):
    """Tip and ring positions; the ring sits one pen length up the barrel."""
    tilt_rad = np.radians(tilt)
    azimuth_rad = np.radians(azimuth)
    lateral = config.pen_length * np.sin(tilt_rad)
    ring_x = x + lateral * np.cos(azimuth_rad)
    ring_y = y + lateral * np.sin(azimuth_rad)
    ring_h = height + config.pen_length * np.cos(tilt_rad)
    return (x, y, height), (ring_x, ring_y, ring_h)


def coupling(position, height, line_position, pen_range):
    """Lorentzian line spread of half width ``height``.

    The far-field factor fades the pen out beyond a few times ``pen_range``
    and scales both electrodes without changing their line spread.
    """
    lorentzian = height / (height * height + (position - line_position) ** 2)
    return lorentzian / (1.0 + (height / pen_range) ** 2)


def carrier_turns(start, stop, schedule):
    """Carrier phase in turns for stream samples start to stop-1.

    ``schedule`` lists (first sample, frequency word) in order. The pen's
    carrier runs at exactly the bin frequency and stays continuous across a
    hop, so the phase is built from whole frequency words and kept exact in
    integers modulo 65,536.
    """
    n = np.arange(start, stop, dtype=np.int64)
    phase = np.zeros(n.shape, dtype=np.int64)
    accumulated = 0
    for k, (first, word) in enumerate(schedule):
        last = schedule[k + 1][0] if k + 1 < len(schedule) else None
        inside = n >= first
        if last is not None:
            inside &= n < last
        phase[inside] = accumulated + word * (n[inside] - first)
        if last is not None:
            accumulated = (accumulated + word * (last - first)) % 65536
    return (phase % 65536) / 65536.0


class Stream:
    """AFE samples of a pen moving over a panel, generated a block of sweeps at a time.

    ``carriers`` lists (first sample, tip frequency word, ring frequency word)
    and must start at sample 0. ``steps`` lists (first sample, lines, counts):
    from that sample on, each of the lines carries that much more background
    at the tip carrier, in phase with the carrier.
    """

    def __init__(self, panel, motion, carriers, steps=()):
        self.panel = panel
        self.motion = motion
        self.tip_schedule = [(first, tip) for first, tip, _ in carriers]
        self.ring_schedule = [(first, ring) for first, _, ring in carriers]
        self.steps = list(steps)

    def sweeps(self, first_sweep, count):
        config = self.panel.config
        start = first_sweep * SWEEP
        stop = start + count * SWEEP
        n = np.arange(start, stop)
        line = n % SWEEP
        t = n * SAMPLE_PERIOD

        x, y, height, tilt, azimuth = self.motion.pose(t)
        tip, ring = electrodes(config, x, y, height, tilt, azimuth)

        # distance from each electrode to the sampled line
        is_y = line >= AXIS_LINES
        line_position = np.where(is_y, line - AXIS_LINES, line).astype(float)
        tip_coupling = coupling(np.where(is_y, tip[1], tip[0]), tip[2], line_position, config.pen_range)
        ring_coupling = coupling(np.where(is_y, ring[1], ring[0]), ring[2], line_position, config.pen_range)

        tip_turns = carrier_turns(start, stop, self.tip_schedule) + self.panel.carrier_phase[0]
        ring_turns = carrier_turns(start, stop, self.ring_schedule) + self.panel.carrier_phase[1]

        # pen signal, line gain and background at each carrier
        pen = config.tip_drive * tip_coupling * np.cos(2 * np.pi * tip_turns)
        pen += config.ring_drive * ring_coupling * np.cos(2 * np.pi * ring_turns)
        signal = self.panel.gain[line] * pen
        background = self.panel.background
        signal += np.real(background[0, line] * np.exp(2j * np.pi * tip_turns))
        signal += np.real(background[1, line] * np.exp(2j * np.pi * ring_turns))
        for first, lines, counts in self.steps:
            stepped = (n >= first) & np.isin(line, lines)
            signal += np.where(stepped, counts * np.cos(2 * np.pi * tip_turns), 0.0)
        signal += config.noise_sigma * self.panel.noise.standard_normal(n.shape)

        samples = np.rint(signal).astype(np.int64)
        if np.abs(samples).max() > FULL_SCALE:
            raise ValueError(f"AFE sample clips in sweeps {first_sweep} to {first_sweep + count - 1}")
        return samples.reshape(count, SWEEP)

    def truth(self, first_sample, last_sample):
        """Pose at the middle of a window, from its first to its last stream sample."""
        t = 0.5 * (first_sample + last_sample) * SAMPLE_PERIOD
        x, y, height, tilt, azimuth = self.motion.pose(np.array(t))
        return {
            "x": float(x),
            "y": float(y),
            "height": float(height),
            "tilt": float(tilt),
            "azimuth": float(azimuth) % 360.0,
        }
