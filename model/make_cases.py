"""Writes the test cases in tests/cases from the panel model and the chain model."""

import argparse
import pathlib

import chain
import panel

ROOT = pathlib.Path(__file__).resolve().parent.parent
WINDOW_TIME = panel.WINDOW * panel.SAMPLE_PERIOD
FAR = 60.0
CONTACT = 1.5
TIP_FREQ = chain.default_freq(0)
RING_FREQ = chain.default_freq(1)


def keys(*frames):
    """Key frames with times in windows."""
    return panel.Motion([(w * WINDOW_TIME, *pose) for w, *pose in frames])


def held_poses(*poses):
    """Holds the pen still at one pose per window and moves it between two samples at each window boundary."""
    frames = []
    for w, pose in enumerate(poses):
        frames.append((w, *pose))
        frames.append((w + 1 - 1e-6, *pose))
    return keys(*frames)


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


def case_no_pen():
    return {
        "text": "No pen in range.",
        "seed": 13,
        "windows": 2,
        "motion": keys((0.0, 16.0, 16.0, FAR, 0, 0)),
    }


def case_edge():
    motion = held_poses(
        (16.0, 16.0, FAR, 0, 0),
        (0.2, 30.8, CONTACT, 35, 315),
        (30.8, 0.3, CONTACT, 35, 135),
        (-0.4, 31.3, CONTACT, 40, 135),
        (15.6, 16.4, CONTACT, 20, 60),
    )
    settings = [
        (chain.THRESH_MIN, 0x180),
        (chain.THRESH_MUL, 0x50),
        (chain.CONTACT_LEVEL, 0x9000),
        (chain.LSF_SCALE, 0x009000B0),
        (chain.BASE_RATE, 0x3),
        (chain.GAIN_HOVER, 0x10003000),
        (chain.GAIN_CONTACT, 0x3000A000),
    ]
    return {
        "text": "A pen held still at the panel's edges, one window each: tip peaks at lines 0 and 63, "
                "at lines 31 and 32, beyond the corner of lines 0 and 63, and inside the panel.",
        "seed": 14,
        "windows": 5,
        "motion": motion,
        "settings": settings,
    }


def case_landing():
    motion = keys(
        (0.0, 20.3, 9.7, FAR, 25, 200),
        (2.45, 20.3, 9.7, 30.0, 25, 200),
        (2.5, 20.3, 9.7, CONTACT, 25, 200),
        (4.0, 21.5, 9.1, CONTACT, 25, 210),
    )
    return {
        "text": "No pen in window 1, then a pen lands in the middle of window 2 and moves on in window 3.",
        "seed": 15,
        "windows": 4,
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


HOP_SWEEP = 2 * panel.SWEEPS_PER_WINDOW + 128
HOP_TIP = 0x0E20
HOP_RING = 0x0E80


def case_hop():
    motion = keys(
        (0.0, 22.2, 20.1, FAR, 30, 45),
        (1.0, 22.2, 20.1, FAR, 30, 45),
        (1.02, 22.2, 20.1, CONTACT, 30, 45),
        (5.0, 20.2, 21.1, CONTACT, 30, 75),
    )
    first = 3 * panel.WINDOW
    return {
        "text": "A pen at contact changes its tip and ring carriers at the start of window 3. "
                f"The testbench writes FREQ[0] and FREQ[1] while stream sweep {HOP_SWEEP} is in progress "
                "(window 2), so the bins take the new words at the start of window 3.",
        "seed": 17,
        "windows": 5,
        "motion": motion,
        "carriers": [(0, TIP_FREQ, RING_FREQ), (first, HOP_TIP, HOP_RING)],
        "late": [(HOP_SWEEP, chain.FREQ_BASE, HOP_TIP), (HOP_SWEEP, chain.FREQ_BASE + 1, HOP_RING)],
        "last_line": f"hop_at_sweep={HOP_SWEEP} freq0=0x{HOP_TIP:04X} freq1=0x{HOP_RING:04X}",
    }


CASES = {
    "short": case_short,
    "workload": case_workload,
    "no_pen": case_no_pen,
    "edge": case_edge,
    "landing": case_landing,
    "approach": case_approach,
    "hop": case_hop,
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


def trim_writes(trims):
    return [(chain.TRIM, (line << 8) | (int(trim) & 0xFF)) for line, trim in enumerate(trims)]


def simulate(spec):
    """Stream, register writes and window results of one case."""
    board = panel.Panel(panel.PanelConfig(seed=spec["seed"]))
    carriers = spec.get("carriers", [(0, TIP_FREQ, RING_FREQ)])
    stream = panel.Stream(board, spec["motion"], carriers)
    samples = stream.sweeps(0, spec["windows"] * panel.SWEEPS_PER_WINDOW)

    writes = trim_writes(board.trims()) + spec.get("settings", [])
    model = chain.Chain()
    for _, tip, ring in carriers:
        words = [tip, ring] + [chain.default_freq(b) for b in range(2, model.num_bins)]
        if chain.carrier_conflicts(words):
            raise ValueError(f"carriers {tip:#06x} and {ring:#06x} leak into the bins")
    for address, data in writes:
        model.write(address, data)
    model.schedule(spec.get("late", []))
    results = model.run([samples])
    for result in results:
        result["truth"] = stream.truth(result["first_sample"], result["last_sample"])
    return samples, writes, results


def write_case(name, directory):
    spec = CASES[name]()
    samples, writes, results = simulate(spec)
    directory.mkdir(parents=True, exist_ok=True)
    header = f"// generated by model/make_cases.py, case {name}"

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

    text = [
        spec["text"],
        f"The stream holds {len(samples)} sweeps, which are {spec['windows']} windows. "
        "Window 0 learns the baselines.",
        "regs.hex writes the gain trim of every line"
        + "".join(f", {REGISTER_NAMES[address]} (0x{data:X})" for address, data in spec.get("settings", []))
        + ".",
        f"Generated by: python3 model/make_cases.py {name}",
    ]
    if "last_line" in spec:
        text.append(spec["last_line"])
    (directory / "case.txt").write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the test cases.")
    parser.add_argument("cases", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    for name in args.cases or CASES:
        if name not in CASES:
            parser.error(f"unknown case {name}; the cases are {', '.join(CASES)}")
        write_case(name, args.out / name)


if __name__ == "__main__":
    main()
