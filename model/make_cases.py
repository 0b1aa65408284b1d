"""Writes the test cases of every chip from the panel model and the chain model."""

import argparse
import math
import pathlib

import numpy as np

import chain
import panel

ROOT = pathlib.Path(__file__).resolve().parent.parent
WINDOW_TIME = panel.WINDOW * panel.SAMPLE_PERIOD
FAR = 60.0
CONTACT = 1.5
TIP_FREQ = chain.default_freq(0)
RING_FREQ = chain.default_freq(1)

# Case folders by bin count: stylus has the model's default, stylus_b8 eight
CASE_FOLDERS = {
    chain.NUM_BINS: pathlib.Path("tests/cases"),
    8: pathlib.Path("tests/cases/b8"),
}

# kinds of testbench events in events.hex
EVENT_WRITE = 1
EVENT_SKIP = 2
EVENT_SPAN = 3
EVENT_CUT = 4


def keys(*frames):
    """Key frames with times in windows."""
    return panel.Motion([(w * WINDOW_TIME, *pose) for w, *pose in frames])


def case_short():
    motion = keys(
        (0.0, 12.4, 18.6, FAR, 30, 135),
        (1.0, 12.4, 18.6, FAR, 30, 135),
        (1.02, 12.4, 18.6, CONTACT, 30, 135),
        (2.0, 12.9, 18.3, CONTACT, 32, 140),
    )
    return {
        "text": "A pen lands at contact at the start of window 1 and moves slowly.",
        "seed": 11,
        "windows": 2,
        "motion": motion,
    }


def case_workload():
    motion = keys(
        (0.0, 8.0, 10.4, FAR, 15, 20),
        (1.0, 8.0, 10.4, FAR, 15, 20),
        (1.03, 8.1, 10.5, 3.0, 15, 20),
        (2.5, 9.1, 11.2, CONTACT, 30, 60),
        (6.0, 11.6, 13.0, CONTACT, 45, 110),
    )
    return {
        "text": "A pen comes down to hover in window 1, reaches contact in window 2 and "
                "then moves and tilts over windows 3 to 5. This is the sustained workload.",
        "seed": 12,
        "windows": 6,
        "motion": motion,
    }


def case_approach():
    motion = keys(
        (0.0, 14.6, 17.2, FAR, 20, 250),
        (1.0, 14.6, 17.2, 26.0, 20, 250),
        (6.0, 14.6, 17.2, 12.0, 20, 250),
    )
    return {
        "text": "A pen approaches from far away over windows 1 to 5 and passes the threshold on the way.",
        "seed": 16,
        "windows": 6,
        "motion": motion,
    }


def case_background():
    return {
        "text": f"No pen is near the panel. From window {BACKGROUND_WINDOW} on, X lines "
                f"{BACKGROUND_LINES[0]} to {BACKGROUND_LINES[-1]} carry {BACKGROUND_COUNTS:.0f} counts more "
                "of the tip carrier, a background step well above the threshold. The tip is found on X alone, "
                "so the lines count up and are learned again after 15 windows, and the later reports find no tip.",
        "seed": 21,
        "windows": BACKGROUND_WINDOWS,
        "motion": keys((0.0, 16.0, 16.0, FAR, 0, 0), (float(BACKGROUND_WINDOWS), 16.0, 16.0, FAR, 0, 0)),
        "steps": [(BACKGROUND_WINDOW * panel.WINDOW, BACKGROUND_LINES, BACKGROUND_COUNTS)],
    }


BACKGROUND_WINDOW = 2
BACKGROUND_LINES = [11, 12, 13]
BACKGROUND_COUNTS = 40.0
BACKGROUND_WINDOWS = 19


# Cases that get floor tones above six bins, and the tones in counts
FLOOR_CASES = ["approach"]
FLOOR_TONE = 1.8
FLOOR_TONE_WEAK = 0.9
FLOOR_THRESH_MIN = 0x100
FLOOR_THRESH_MUL = 0xA0


def add_floor_tones(spec, num_bins):
    """Makes the threshold depend on the floors of the bins that the stylus chip lacks.

    The noise bins of the stylus chip get tones and the last bin stays quiet,
    so the lowest floor is the last bin's. A minimum that stops one or two
    bins short gives a threshold two or three times as high, and the pen is
    found in a later window.
    """
    weak = num_bins - 2
    quiet = num_bins - 1
    spec = dict(spec)
    spec["tones"] = [(b, FLOOR_TONE, 0.1 * b) for b in range(2, weak)] + [(weak, FLOOR_TONE_WEAK, 0.65)]
    spec["settings"] = [(chain.THRESH_MIN, FLOOR_THRESH_MIN), (chain.THRESH_MUL, FLOOR_THRESH_MUL)]
    spec["text"] += (f" Tones of {FLOOR_TONE} counts at the frequencies of bins 2 to {weak - 1} and of "
                     f"{FLOOR_TONE_WEAK} counts at that of bin {weak} reach every line, and bin {quiet} "
                     f"stays quiet. The threshold then follows the floor of bin {quiet}. Without bin "
                     f"{quiet} it would be about twice as high, and without bins {weak} and {quiet} about "
                     f"three times, so the pen would be found later.")
    return spec


SESSION_SETTINGS = [
    (chain.THRESH_MIN, 0x180),
    (chain.THRESH_MUL, 0x50),
    (chain.CONTACT_LEVEL, 0x9000),
    (chain.LSF_SCALE, 0x009000B0),
    (chain.BASE_RATE, 0x3),
    (chain.GAIN_HOVER, 0x10003000),
    (chain.GAIN_CONTACT, 0x3000A000),
]
HOP_TIP = 0x0E20
HOP_RING = 0x0E80
HOP_SWEEP = 6 * panel.SWEEPS_PER_WINDOW + 200
LEVEL_SWEEP = 7 * panel.SWEEPS_PER_WINDOW + 255
SKIPPED_SWEEP = 8 * panel.SWEEPS_PER_WINDOW + 100

# The AFE sends line 0 of the last sweep of the tenth window and then the
# frame of the next sweep, which aborts that window while line 0 is on its
# way to the baseline unit. The sweep is one later for the skip.
CUT_SWEEP = 10 * panel.SWEEPS_PER_WINDOW
CUT_LINES = 1

# Sweeps whose lines 2 to 62 hold one constant word, which the testbench
# drives through the boundary register under EXTEST for part of the sweep
HELD_SPANS = [
    (6 * panel.SWEEPS_PER_WINDOW + 80, 2, 62, 0x000),
    (6 * panel.SWEEPS_PER_WINDOW + 144, 2, 62, 0xFFF),
]

# a pose held for a whole window, up to the last sample before the next one
HOLD = 1.0 - 1e-6


def case_session():
    motion = keys(
        (0.0, 20.3, 9.7, FAR, 25, 200),
        (2.45, 20.3, 9.7, 30.0, 25, 200),
        (2.5, 20.3, 9.7, CONTACT, 25, 200),
        (2.0 + HOLD, 21.1, 9.3, CONTACT, 25, 210),
        (3.0, 0.2, 30.8, CONTACT, 35, 315),
        (3.0 + HOLD, 0.2, 30.8, CONTACT, 35, 315),
        (4.0, 30.8, 0.3, CONTACT, 35, 135),
        (4.0 + HOLD, 30.8, 0.3, CONTACT, 35, 135),
        (5.0, -0.4, 31.3, CONTACT, 40, 135),
        (5.0 + HOLD, -0.4, 31.3, CONTACT, 40, 135),
        (6.0, 27.6, 9.4, CONTACT, 20, 60),
        (6.0 + HOLD, 27.6, 9.4, CONTACT, 20, 60),
        (7.0, 22.2, 20.1, CONTACT, 30, 45),
        (9.1, 20.6, 21.0, CONTACT, 30, 75),
    )
    return {
        "text": "One session on the workload's panel, with held settings other than their reset values. "
                "There is no pen in window 1, and the pen lands in the middle of window 2. It stands still "
                "at the panel's edges in windows 3 to 5 (tip peaks at lines 0 and 63, at lines 31 and 32, "
                "and beyond the corner of lines 0 and 63) and inside the panel in window 6. The tip and "
                "ring carriers change at the start of window 7, and a contact level above the tip's "
                "amplitude leaves window 8 in hover. The next window is aborted just after line 0 of its "
                "last sweep, and window 9 follows it. Tones at the frequencies of bins 3 and 5 reach every line.",
        "seed": 12,
        "windows": 10,
        "motion": motion,
        "settings": SESSION_SETTINGS,
        "carriers": [(0, TIP_FREQ, RING_FREQ), (7 * panel.WINDOW, HOP_TIP, HOP_RING)],
        "tones": [(3, 14.0, 0.3), (5, 9.0, 0.7)],
        "writes": [
            (HOP_SWEEP, chain.FREQ_BASE, HOP_TIP),
            (HOP_SWEEP, chain.FREQ_BASE + 1, HOP_RING),
            (LEVEL_SWEEP, chain.CONTACT_LEVEL, 0xFFFFFF),
        ],
        "skips": [SKIPPED_SWEEP],
        "spans": HELD_SPANS,
        "cuts": [(CUT_SWEEP, CUT_LINES)],
    }


CASES = {
    "short": case_short,
    "workload": case_workload,
    "approach": case_approach,
    "session": case_session,
    "background": case_background,
}


REGISTER_NAMES = {
    chain.THRESH_MIN: "THRESH_MIN",
    chain.THRESH_MUL: "THRESH_MUL",
    chain.CONTACT_LEVEL: "CONTACT_LEVEL",
    chain.LSF_SCALE: "LSF_SCALE",
    chain.BASE_RATE: "BASE_RATE",
    chain.GAIN_HOVER: "GAIN_HOVER",
    chain.GAIN_CONTACT: "GAIN_CONTACT",
}


def register_name(address):
    if chain.FREQ_BASE <= address < chain.FREQ_BASE + 16:
        return f"FREQ[{address - chain.FREQ_BASE}]"
    return REGISTER_NAMES[address]


def trim_writes(trims):
    return [(chain.TRIM, (line << 8) | (int(trim) & 0xFF)) for line, trim in enumerate(trims)]


def add_tones(samples, tones):
    """Adds tones at bin frequency words to every line, as display noise would reach the panel."""
    n = np.arange(samples.size, dtype=np.int64).reshape(samples.shape)
    for b, amplitude, phase in tones:
        turns = ((chain.default_freq(b) * n) % 65536) / 65536.0 + phase
        samples = samples + np.rint(amplitude * np.cos(2 * math.pi * turns)).astype(np.int64)
    if np.abs(samples).max() > panel.FULL_SCALE:
        raise ValueError("a tone makes the AFE samples clip")
    return samples


def hold_spans(samples, spans):
    for sweep, first, last, word in spans:
        samples[sweep, first:last + 1] = word - 0x1000 if word & 0x800 else word
    return samples


def simulate(spec, num_bins):
    """Stream, register writes and window results of one case."""
    board = panel.Panel(panel.PanelConfig(seed=spec["seed"]))
    carriers = spec.get("carriers", [(0, TIP_FREQ, RING_FREQ)])
    stream = panel.Stream(board, spec["motion"], carriers, spec.get("steps", []))
    skips = spec.get("skips", [])
    cuts = spec.get("cuts", [])

    # Every skip moves the end of the last window one sweep later, and every
    # cut, which must fall in the last sweep of a window, a whole window
    windows = spec["windows"] + len(cuts)
    samples = stream.sweeps(0, windows * panel.SWEEPS_PER_WINDOW + len(skips))
    samples = add_tones(samples, spec.get("tones", []))
    samples = hold_spans(samples, spec.get("spans", []))

    writes = trim_writes(board.trims()) + spec.get("settings", [])
    model = chain.Chain(num_bins)
    tone_words = [chain.default_freq(b) for b, _, _ in spec.get("tones", [])]
    for _, tip, ring in carriers:
        words = [tip, ring] + [chain.default_freq(b) for b in range(2, model.num_bins)]
        if chain.carrier_conflicts(words):
            raise ValueError(f"carriers {tip:#06x} and {ring:#06x} leak into the bins")
        if any(word in (tip, ring) for word in tone_words):
            raise ValueError("a tone sits on the tip or ring carrier")
    for address, data in writes:
        model.write(address, data)
    model.schedule(spec.get("writes", []))
    results = model.run([samples], skips, dict(cuts))
    if len(results) != spec["windows"] or model.rows:
        raise ValueError(f"{len(results)} windows complete and {len(model.rows)} sweeps left over, "
                         f"{spec['windows']} windows expected")
    for result in results:
        result["truth"] = stream.truth(result["first_sample"], result["last_sample"])
    return samples, writes, results


def events(spec):
    """What the testbench does while the stream plays, in stream order."""
    items = [(sweep, EVENT_WRITE, (0x80 | address) << 32 | data) for sweep, address, data in spec.get("writes", [])]
    items += [(sweep, EVENT_SKIP, 0) for sweep in spec.get("skips", [])]
    items += [(sweep, EVENT_SPAN, first << 32 | last << 24 | word) for sweep, first, last, word in spec.get("spans", [])]
    items += [(sweep, EVENT_CUT, lines) for sweep, lines in spec.get("cuts", [])]
    return sorted(items)


def describe_events(spec):
    text = []
    for sweep, address, data in spec.get("writes", []):
        text.append(f"The testbench writes {register_name(address)} (0x{data:X}) during stream sweep {sweep}.")
    for sweep in spec.get("skips", []):
        text.append(f"The testbench makes afe_rx skip stream sweep {sweep}.")
    for sweep, first, last, word in spec.get("spans", []):
        text.append(f"Lines {first} to {last} of stream sweep {sweep} hold 0x{word:03X}, "
                    "which the testbench also drives through the boundary register for part of that sweep.")
    for sweep, lines in spec.get("cuts", []):
        text.append(f"The testbench cuts stream sweep {sweep} after line {lines - 1} and goes on with the next "
                    "sweep, which aborts that window.")
    return text


def case_spec(name, num_bins):
    spec = CASES[name]()
    if name in FLOOR_CASES and num_bins > chain.NUM_BINS:
        spec = add_floor_tones(spec, num_bins)
    return spec


def write_case(name, directory, num_bins):
    spec = case_spec(name, num_bins)
    samples, writes, results = simulate(spec, num_bins)
    directory.mkdir(parents=True, exist_ok=True)

    # The default bin count's files name the bare command, as the committed tests/cases do
    command = "model/make_cases.py"
    if num_bins != chain.NUM_BINS:
        command += f" --bins {num_bins}"
    header = f"// generated by {command}, case {name}"

    lines = [header + ": AFE words {3'b000, frame, data}"]
    for sweep in samples:
        for line, sample in enumerate(sweep):
            lines.append(f"{(int(line == 0) << 12) | (int(sample) & 0xFFF):04X}")
    lines.append("FFFF")
    (directory / "afe.hex").write_text("\n".join(lines) + "\n")

    lines = [header + ": SPI writes {command, data} before the stream"]
    lines += [f"{0x80 | address:02X}{data:08X}" for address, data in writes]
    lines.append("FFFFFFFFFF")
    (directory / "regs.hex").write_text("\n".join(lines) + "\n")

    lines = [header + ": report words, 8 per window"]
    for result in results:
        lines += [f"{word:08X}" for word in result["report"]]
    lines.append("FFFFFFFF")
    (directory / "reports.hex").write_text("\n".join(lines) + "\n")

    lines = [header + ": noise floors, one per bin and window"]
    for result in results:
        lines += [f"{int(floor):08X}" for floor in result["noise_floor"]]
    lines.append("FFFFFFFF")
    (directory / "noise.hex").write_text("\n".join(lines) + "\n")

    lines = [header + ": testbench events {kind, stream sweep, 4'h0, payload}"]
    lines += [f"{kind:X}{sweep:04X}0{payload:010X}" for sweep, kind, payload in events(spec)]
    lines.append("F" * 16)
    (directory / "events.hex").write_text("\n".join(lines) + "\n")

    aborted = len(spec.get("cuts", []))
    text = [
        spec["text"],
        f"The stream holds {len(samples)} sweeps, which are {spec['windows']} windows"
        + (f" and {aborted} aborted" if aborted else "") + ". Window 0 learns the baselines.",
        "regs.hex writes the gain trim of every line"
        + "".join(f", {REGISTER_NAMES[address]} (0x{data:X})" for address, data in spec.get("settings", []))
        + ".",
    ]
    text += describe_events(spec)
    if num_bins != chain.NUM_BINS:
        text.append(f"The chain model runs with {num_bins} demodulation bins, so noise.hex holds {num_bins} floors per window.")
    text.append(f"Generated by: python3 {command} {name}")
    (directory / "case.txt").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--bins", type=int, choices=range(6, 11), metavar="{6..10}",
                        help="demodulation bins (default: every bin count in CASE_FOLDERS)")
    parser.add_argument("--out", type=pathlib.Path, help="case folder (default: the bin count's own)")
    args = parser.parse_args()
    for name in args.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}; the cases are {', '.join(CASES)}")

    if args.bins is None:
        if args.out:
            parser.error("--out needs --bins")
        folders = {bins: ROOT / folder for bins, folder in CASE_FOLDERS.items()}
    elif args.out:
        folders = {args.bins: args.out}
    elif args.bins in CASE_FOLDERS:
        folders = {args.bins: ROOT / CASE_FOLDERS[args.bins]}
    else:
        parser.error(f"{args.bins} bins have no case folder of their own, so give --out")

    for bins, folder in folders.items():
        for name in args.cases or CASES:
            write_case(name, folder / name, bins)


if __name__ == "__main__":
    main()
