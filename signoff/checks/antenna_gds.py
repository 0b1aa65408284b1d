"""Cumulative antenna ratios on the GDS, with the metal and gates inside macros.

The router's check reads the SRAMs from their abstracts, and the kit's
antenna deck takes a net with any diode or driver on it as protected, even
where that diode joins the gate only on a higher metal. This check runs a
copy of the kit's deck, made at run time in the work folder, that counts a
layer's metal as protected only where a diode of more than 0.16 um2 is
joined to the gate by that layer or a lower one:

- the net-wide diode flag is 0 for every net, so every gate is held to the
  limit without a diode (Ant.b for metals, Ant.d for vias);
- each layer's share of the ratio is 0 where such a diode is joined through
  the layers up to that one.

The check fails on any marker, on a deck that no longer has the lines it
changes, on a KLayout error or time-out, on a report without the rule
categories, and on a value that it cannot read.

Usage: antenna_gds.py --gds GDS --top CELL --work FOLDER [--threads N] [--timeout S]
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's lines and what the copy has in their place, each found once
SUBSTITUTIONS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.M)
REQUIRED_CATEGORIES = ["Ant.a", "Ant.c", "Ant.g"] + [
    "Ant.b_" + layer for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
] + ["Ant.d_" + via for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
# The cumulative value that each rule compares
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print("ANTENNA FAIL: " + message)
    sys.exit(1)


def make_deck(work):
    deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail("no kit deck " + kit_deck)
    with open(kit_deck) as handle:
        text = handle.read()
    for old, new in SUBSTITUTIONS:
        if text.count(old) != 1:
            fail("the kit's antenna deck has %d copies of '%s', the copy wants one" % (text.count(old), old))
        text = text.replace(old, new)
    text, count = SCRIPT_DIR.subn("script_dir = '%s'" % deck_dir, text)
    if count != 1:
        fail("the kit's antenna deck has %d script_dir lines, the copy wants one" % count)
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def bbox(points):
    xs, ys = [], []
    for point in points.split(";"):
        x, y = point.split(",")
        xs.append(float(x))
        ys.append(float(y))
    return min(xs), min(ys), max(xs), max(ys)


def read_report(report, top):
    if not os.path.isfile(report):
        fail("KLayout wrote no report " + report)
    root = ElementTree.parse(report).getroot()
    if root.findtext("top-cell") != top:
        fail("the report's top cell is %s, not %s" % (root.findtext("top-cell"), top))
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name.strip("'"))
    missing = [name for name in REQUIRED_CATEGORIES if name not in categories]
    if missing:
        fail("the report lacks the rules " + ", ".join(missing))
    markers = []
    for item in root.find("items").findall("item"):
        rule = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = {}
        shape = None
        for value in item.find("values").findall("value"):
            text = value.text or ""
            match = VALUE.match(text)
            polygon = POLYGON.match(text)
            if match:
                values[match.group(1)] = float(match.group(2))
            elif polygon:
                shape = bbox(polygon.group(1))
            else:
                fail("unread value '%s' in a %s marker" % (text, rule))
        layer = rule.split("_", 1)[1] if "_" in rule else None
        ratio = values.get(CUMULATIVE.get(layer)) if layer else None
        markers.append((rule, cell, shape, ratio))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400)
    args = parser.parse_args()

    if not os.path.isfile(args.gds):
        fail("no GDS " + args.gds)
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = make_deck(args.work)
    report = os.path.join(args.work, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + args.gds, "-rd", "topcell=" + args.top,
               "-rd", "report=" + report, "-rd", "threads=%d" % args.threads]
    print("antenna: " + " ".join(command), flush=True)
    with open(os.path.join(args.work, "klayout.log"), "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail("KLayout did not end within %d s" % args.timeout)
    if result.returncode != 0:
        fail("KLayout ended with exit %d (see %s)" % (result.returncode, log.name))

    markers = read_report(report, args.top)
    # One line for each gate: the first rule it breaks and its largest ratio
    gates = {}
    for rule, cell, shape, ratio in markers:
        key = (cell, shape)
        first, worst = gates.get(key, (rule, ratio))
        if ratio is not None and (worst is None or ratio > worst):
            worst = ratio
        gates[key] = (first, worst)
    for (cell, shape), (rule, worst) in sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0)):
        where = "(%.3f %.3f %.3f %.3f)" % shape if shape else "(no shape)"
        figure = "%.1f" % worst if worst is not None else "no ratio"
        print("antenna: gate %s in cell %s: %s, largest cumulative ratio %s" % (where, cell, rule, figure))
    rules = sorted({rule for rule, _, _, _ in markers})
    if markers:
        fail("%d markers on %d gates of %s (rules %s), against the kit's limits (200 for metal, 20 for vias)"
             % (len(markers), len(gates), args.top, ", ".join(rules)))
    print("ANTENNA PASS: no marker on %s in the strict copy of the kit's antenna deck (%d rules read)"
          % (args.top, len(REQUIRED_CATEGORIES)))


if __name__ == "__main__":
    main()
