#!/usr/bin/env python3
"""Package pin map of the BSDL, numbered from the pad ring of flow/settings.tcl."""

import argparse
import difflib
import os
import re
import subprocess
import sys
import tempfile
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GENERATOR = "flow/bsdl_pin_map.py"

# Numbering rule: counterclockwise from the north end of the west side. Each
# side gives its direction and whether pad_sides lists it the other way round.
RING = [
    ("west", "north to south", True),
    ("south", "west to east", False),
    ("east", "south to north", False),
    ("north", "east to west", True),
]
EMPTY = "-"
COUNTS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine"]


def fail(message):
    print(f"bsdl_pin_map: {message}", file=sys.stderr)
    sys.exit(1)


def closing(text, at, where):
    """Index of the bracket that closes the one at text[at]."""
    pair = {"{": "}", "(": ")"}[text[at]]
    depth = 0
    for end in range(at, len(text)):
        if text[end] == text[at]:
            depth += 1
        elif text[end] == pair:
            depth -= 1
            if depth == 0:
                return end
    fail(f"{where}: '{text[at]}' at '{text[at:at + 30]}' is not closed")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(str(error))


# Settings

def tcl_words(text, where):
    """Words of a Tcl list of bare words and braced groups, without substitution."""
    words = []
    at = 0
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at == len(text):
            return words
        if text[at] == "{":
            end = closing(text, at, where)
            words.append(text[at + 1:end])
            at = end + 1
            if at < len(text) and not text[at].isspace():
                fail(f"{where}: text right after a closing brace: '{text[at:at + 20]}'")
        else:
            end = at
            while end < len(text) and not text[end].isspace():
                end += 1
            word = text[at:end]
            if re.search(r'[{}"\\$;#]', word):
                fail(f"{where}: cannot read the word '{word}'")
            words.append(word)
            at = end


def tcl_block(text, name, path):
    """Body of the braced value of 'set NAME {...}' at the start of a line."""
    heads = list(re.finditer(rf"^set {name} \{{", text, re.M))
    if len(heads) != 1:
        fail(f"{path}: expected one 'set {name} {{', found {len(heads)}")
    start = heads[0].end() - 1
    end = closing(text, start, f"{path}: {name}")
    if text[end + 1:].split("\n", 1)[0].strip():
        fail(f"{path}: text after the block of {name}")
    return text[start + 1:end]


def tcl_pairs(text, name, path):
    words = tcl_words(tcl_block(text, name, path), f"{path}: {name}")
    if len(words) % 2:
        fail(f"{path}: {name} is not a list of pairs")
    pairs = list(zip(words[0::2], words[1::2]))
    keys = [key for key, _ in pairs]
    if len(set(keys)) != len(keys):
        fail(f"{path}: {name} names a key twice")
    return dict(pairs)


def read_ring(path):
    text = read(path)
    sides = tcl_pairs(text, "pad_sides", path)
    if sorted(sides) != sorted(side for side, _, _ in RING):
        fail(f"{path}: pad_sides has the sides {' '.join(sides)}, not west, south, east and north")
    sites = {side: tcl_words(body, f"{path}: pad_sides {side}") for side, body in sides.items()}
    masters = tcl_pairs(text, "supply_pad_masters", path)
    return sites, masters


# BSDL

def read_ports(text, path):
    """(name, direction, bits) of each port, bits in declaration order."""
    clause = re.search(r"^\s*port\s*\(", text, re.M)
    if not clause:
        fail(f"{path}: no port clause")
    end = closing(text, clause.end() - 1, f"{path}: port clause")
    ports = []
    for entry in text[clause.end():end].split(";"):
        found = re.fullmatch(r"\s*(\w+)\s*:\s*(in|out|inout|buffer|linkage)\s+"
                             r"(bit|bit_vector\s*\(\s*(\d+)\s+(to|downto)\s+(\d+)\s*\))\s*", entry, re.I)
        if not found:
            fail(f"{path}: cannot read the port entry '{entry.strip()}'")
        name, direction = found[1], found[2].lower()
        if found[4] is None:
            bits = [None]
        else:
            left, right = int(found[4]), int(found[6])
            step = 1 if found[5].lower() == "to" else -1
            if (right - left) * step < 0:
                fail(f"{path}: the range of {name} is empty")
            bits = list(range(left, right + step, step))
        ports.append((name, direction, bits))
    return ports


def map_block(text, path):
    """Span of the pin map constant with the comment lines right above it, and its name."""
    generic = re.search(r'PHYSICAL_PIN_MAP\s*:\s*string\s*:=\s*"(\w+)"', text)
    if not generic:
        fail(f"{path}: no default for PHYSICAL_PIN_MAP")
    name = generic[1]
    constants = list(re.finditer(rf"^[ \t]*constant\s+{name}\s*:\s*PIN_MAP_STRING\s*:=[^;]*;[ \t]*\n",
                                 text, re.M | re.I))
    if len(constants) != 1:
        fail(f"{path}: expected one constant {name}, found {len(constants)}")
    start = constants[0].start()
    while start > 0:
        previous = text.rfind("\n", 0, start - 1) + 1
        if not text[previous:start].lstrip().startswith("--"):
            break
        start = previous
    return start, constants[0].end(), name


# Numbering

def number_pads(sites):
    """Pin numbers in ring order as (pin, side, entry), and the rule's ranges."""
    pins = []
    ranges = []
    for side, direction, reverse in RING:
        entries = sites[side][::-1] if reverse else sites[side]
        first = len(pins) + 1
        for entry in entries:
            if entry != EMPTY:
                pins.append((len(pins) + 1, side, entry))
        if len(pins) < first:
            fail(f"pad_sides: the {side} side has no pad")
        ranges.append((side, direction, first, len(pins), entries))
    return pins, ranges


def empty_note(side, direction, entries):
    count = entries.count(EMPTY)
    if count == 0:
        return None
    words = COUNTS[count] if count < len(COUNTS) else str(count)
    ends = direction.split(" to ")
    if entries[-count:] == [EMPTY] * count:
        where = f"at its {ends[1]} end"
    elif entries[:count] == [EMPTY] * count:
        where = f"at its {ends[0]} end"
    else:
        where = "between its pads"
    return f"the {side} side has {words} {where}"


def rule_comment(ranges):
    parts = [f"{side} {first} to {last} ({direction})" for side, direction, first, last, _ in ranges]
    text = ("Pads are numbered counterclockwise from the north end of the west side: "
            + ", ".join(parts[:-1]) + f" and {parts[-1]}.")
    notes = [note for note in (empty_note(side, direction, entries)
                               for side, direction, _, _, entries in ranges) if note]
    if notes:
        text += " Empty sites take no number, and " + " and ".join(notes) + "."
    lines = textwrap.wrap(f"Generated by {GENERATOR} from pad_sides in flow/settings.tcl. Edit the "
                          "ring there and rerun the script with --write.", 74)
    lines += textwrap.wrap(text, 74)
    return "".join(f"  -- {line}\n" for line in lines)


def pin_map(ports, pins, masters, path):
    """Pins of each port bit, supplies in pin order."""
    port_names = {name for name, _, _ in ports}
    supplies = {name for name, direction, _ in ports if direction == "linkage"}
    if set(masters) != supplies:
        fail(f"supply_pad_masters has {' '.join(sorted(masters))}, "
             f"{path} the linkage ports {' '.join(sorted(supplies))}")
    assigned = {}
    for pin, side, entry in pins:
        if entry in supplies:
            assigned.setdefault(entry, []).append(pin)
            continue
        found = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", entry)
        if not found or found[1] not in port_names or found[1] in supplies:
            fail(f"pad_sides: the {side} side names '{entry}', which is no port of {path}")
        key = (found[1], None if found[2] is None else int(found[2]))
        if key in assigned:
            fail(f"pad_sides: {entry} has two pads")
        assigned[key] = pin
    lines = []
    for name, direction, bits in ports:
        if direction == "linkage":
            numbers = assigned.get(name, [])
            if len(numbers) != len(bits):
                fail(f"pad_sides has {len(numbers)} {name} pads, {path} declares {len(bits)}")
        else:
            missing = [bit for bit in bits if (name, bit) not in assigned]
            if missing:
                where = name if missing == [None] else f"{name}{missing}"
                fail(f"pad_sides has no pad for {where}")
            numbers = [assigned.pop((name, bit)) for bit in bits]
        lines.append((direction == "linkage", 0 if direction == "linkage" else min(numbers),
                      name, numbers if len(bits) > 1 else numbers[0]))
    extra = [key for key in assigned if key not in supplies]
    if extra:
        fail(f"pad_sides names bits that {path} does not declare: {extra}")
    # Signal ports by their first pin, then the supplies as declared
    return [line[2:] for line in sorted(lines, key=lambda line: line[:2])]


def map_constant(name, lines):
    width = max(len(port) for port, _ in lines) + 1
    texts = []
    for port, numbers in lines:
        value = f"({', '.join(map(str, numbers))})" if isinstance(numbers, list) else str(numbers)
        texts.append(f'    "{port:<{width}}: {value}')
    body = ',"' + " &\n"
    return f"  constant {name} : PIN_MAP_STRING :=\n" + body.join(texts) + '";\n'


# Layout

PAD_DUMP = r"""
read_db $::env(PIN_MAP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
    continue
  }
  set ports {}
  set pin [$inst findITerm pad]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    foreach bterm [[$pin getNet] getBTerms] {
      lappend ports [$bterm getName]
    }
  }
  set box [$inst getBBox]
  puts "PAD [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2}]\
    [expr {([$box yMin] + [$box yMax]) / 2}] [join $ports ,]"
}
"""


def layout_order(odb, masters):
    """Pad names of the database in ring order, read with OpenROAD."""
    if not os.path.isfile(odb):
        fail(f"no {odb}")
    kinds = {master: kind for kind, master in masters.items()}
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(PAD_DUMP)
        script.flush()
        try:
            run = subprocess.run(["openroad", "-no_init", "-exit", script.name], capture_output=True,
                                 text=True, timeout=600, env=dict(os.environ, PIN_MAP_DB=odb))
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"OpenROAD did not run: {error}")
    if run.returncode != 0 or "[ERROR" in run.stdout:
        fail(f"OpenROAD stopped on {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")

    die = None
    sides = {side: [] for side, _, _ in RING}
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DIE"] and len(words) == 5:
            die = [int(word) for word in words[1:]]
        elif words[:1] == ["PAD"]:
            if len(words) not in (5, 6):
                fail(f"{odb}: cannot read the OpenROAD line '{line}'")
            instance, master, x, y = words[1], words[2], int(words[3]), int(words[4])
            ports = words[5].replace("\\", "").split(",") if len(words) == 6 else []
            if master in kinds and not ports:
                name = kinds[master]
            elif len(ports) == 1 and master not in kinds:
                name = ports[0]
            else:
                fail(f"{odb}: cannot tell the pad of {instance} ({master}, ports {ports})")
            if die is None:
                fail(f"{odb}: pads listed before the die area")
            gaps = {"west": x - die[0], "south": y - die[1], "east": die[2] - x, "north": die[3] - y}
            side = min(gaps, key=gaps.get)
            along = y if side in ("west", "east") else x
            sides[side].append((along, name, instance))
    if die is None:
        fail(f"OpenROAD listed no die area for {odb}")

    order = []
    for side, _, reverse in RING:
        order += [(side, name, instance) for _, name, instance in sorted(sides[side], reverse=reverse)]
    return order


def compare_layout(odb, pins, masters):
    order = layout_order(odb, masters)
    rows = []
    for index in range(max(len(order), len(pins))):
        ring = pins[index][1:] if index < len(pins) else ("", "none")
        built = order[index][:2] if index < len(order) else ("", "none")
        if ring != built:
            where = f" ({order[index][2]})" if index < len(order) else ""
            rows.append(f"pin {index + 1}: pad_sides {' '.join(ring)}, layout {' '.join(built)}{where}")
    print(f"bsdl_pin_map: {odb}: {len(order)} pads, {len(pins)} numbered in pad_sides, "
          f"{len(rows)} differ")
    for row in rows:
        print(f"  {row}")
    return not rows


def main():
    parser = argparse.ArgumentParser(description="Package pin map of the BSDL from the pad ring")
    mode = parser.add_mutually_exclusive_group()
    mode.add_argument("--write", action="store_true", help="rewrite the pin map in the BSDL")
    mode.add_argument("--check", action="store_true", help="fail when the BSDL differs from the ring")
    parser.add_argument("--odb", help="also compare the pad order of a placed database with the ring")
    parser.add_argument("--settings", default=os.path.relpath(os.path.join(ROOT, "flow/settings.tcl")))
    parser.add_argument("--bsdl", default=os.path.relpath(os.path.join(ROOT, "bsdl/stylus.bsd")))
    args = parser.parse_args()
    if not (args.write or args.check or args.odb):
        parser.error("give --write, --check or --odb")

    sites, masters = read_ring(args.settings)
    pins, ranges = number_pads(sites)
    text = read(args.bsdl)
    ports = read_ports(text, args.bsdl)
    start, end, name = map_block(text, args.bsdl)
    block = rule_comment(ranges) + map_constant(name, pin_map(ports, pins, masters, args.bsdl))
    wanted = text[:start] + block + text[end:]

    passed = True
    if args.write:
        if wanted != text:
            with open(args.bsdl, "w") as handle:
                handle.write(wanted)
        print(f"bsdl_pin_map: wrote the pin map of {args.bsdl} ({len(pins)} pins)")
    elif args.check:
        if wanted != text:
            sys.stdout.writelines(difflib.unified_diff(
                text.splitlines(True), wanted.splitlines(True), args.bsdl, "pin map from pad_sides"))
            print(f"bsdl_pin_map: FAIL, the pin map of {args.bsdl} does not follow pad_sides")
            passed = False
        else:
            print(f"bsdl_pin_map: the pin map of {args.bsdl} follows pad_sides ({len(pins)} pins)")

    if args.odb and not compare_layout(args.odb, pins, masters):
        print(f"bsdl_pin_map: FAIL, the pads of {args.odb} are not in the order of pad_sides")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
