"""Toggle rate and duty of every net in an Icarus VCD of the chip's top scope."""

import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def fail(message):
    print(f"ACTIVITY: {message}", file=sys.stderr)
    sys.exit(1)


def main(vcd_path, window_ns, out_path):
    try:
        vcd = open(vcd_path)
    except OSError as error:
        fail(str(error))

    # Header: one name for each bit of each variable, by identifier code
    names = {}
    scale = None
    words = []
    for line in vcd:
        words += line.split()
        if "$enddefinitions" in words:
            break
        if words and words[-1] == "$end":
            if words[0] == "$timescale":
                found = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
                if not found:
                    fail(f"cannot read the timescale {' '.join(words)}")
                scale = int(found[1]) * UNITS[found[2]]
            elif words[0] == "$var":
                width, code, name = int(words[2]), words[3], words[4].lstrip("\\")
                if width == 1:
                    bits = [name]
                else:
                    found = re.fullmatch(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not found:
                        fail(f"cannot read the vector {' '.join(words)}")
                    high, low = int(found[1]), int(found[2])
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                names.setdefault(code, bits)
            words = []
    else:
        fail(f"{vcd_path} has no $enddefinitions")
    if scale is None or not names:
        fail(f"{vcd_path} has no timescale or no variables")

    # Changes: toggles between known values and the time spent high
    state = {code: ["x"] * len(bits) for code, bits in names.items()}
    since = {code: [0.0] * len(bits) for code, bits in names.items()}
    high = {code: [0.0] * len(bits) for code, bits in names.items()}
    toggles = {code: [0] * len(bits) for code, bits in names.items()}
    start = None
    now = 0.0

    def change(code, value):
        if code not in state:
            fail(f"{vcd_path} changes an undeclared variable {code}")
        value = value.rjust(len(state[code]), "0" if value[0] in "01" else value[0])
        for index, bit in enumerate(value[-len(state[code]):]):
            old = state[code][index]
            if bit == old:
                continue
            if old == "1":
                high[code][index] += now - since[code][index]
            if bit in "01" and old in "01":
                toggles[code][index] += 1
            state[code][index] = bit
            since[code][index] = now

    for line in vcd:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            now = int(line[1:]) * scale
            if start is None:
                start = now
        elif line[0] in "01xzXZ":
            change(line[1:], line[0].lower())
        elif line[0] in "bB":
            value, code = line[1:].split()
            change(code, value.lower())
        elif line[0] in "rR":
            fail(f"{vcd_path} holds a real variable: {line}")
        else:
            fail(f"cannot read the line '{line}' of {vcd_path}")
    if start is None:
        fail(f"{vcd_path} holds no time")

    end = start + window_ns
    if now > end + 1.0:
        fail(f"{vcd_path} runs to {now:.1f} ns, past its window of {window_ns} ns from {start:.1f} ns")
    with open(out_path, "w") as out:
        for code, bits in names.items():
            for index, name in enumerate(bits):
                spent = high[code][index] + (end - since[code][index] if state[code][index] == "1" else 0.0)
                rate = toggles[code][index] / window_ns * 1e9
                out.write(f"{name} {rate:.6g} {min(1.0, spent / window_ns):.6g}\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        fail("usage: vcd_activity.py VCD WINDOW_NS OUT")
    main(sys.argv[1], float(sys.argv[2]), sys.argv[3])
