#!/usr/bin/env python3
"""Antenna ratios at the SRAMs' inputs, from a routed DEF and its LEFs.

The kit's antenna rule sums, layer by layer, the metal that is joined to a
gate up to that layer, over the gate area, and a driver or a diode protects
the gate only from the first layer on which it is joined. The router's own
check reads an SRAM input's pin from the macro's abstract, and the metal
inside the macro does not enter its sums as it does on the GDS. This script
follows each SRAM input through the routed wires as the rule does: for each
layer from Metal1 up, the shapes of the net that the pin reaches through
that layer and the ones below, whether a diode or a driver is among them,
and the ratio of their metal on that layer, with the macro's own metal from
its abstract (ANTENNAPARTIALMETALAREA), over the gate area that they reach.
A layer on which a diode or driver is reached adds nothing, nor do those
above it.

The figure is an estimate from the DEF: the GDS check
(signoff/checks/antenna_gds.py) stays the measure. The routing stages use
the list of inputs over --flag to give those inputs a buffer beside the pin.

Exit status: 0 when every input was read and none is over --flag, 1 when
some are (listed in --flagged), 2 when the DEF or a LEF could not be read.
"""

import argparse
import re
import sys

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = {"Via1": 0, "Via2": 1, "Via3": 2, "Via4": 3, "TopVia1": 4, "TopVia2": 5}


class ReadError(Exception):
    pass


def lef_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"#[^\n]*", "", text)
    return text


def read_tech(path):
    """Default widths of the routing layers and the vias' shapes."""
    text = lef_tokens(path)
    widths = {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        if name in METALS:
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if not width:
                raise ReadError(f"{path}: no WIDTH for {name}")
            widths[name] = float(width.group(1))
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END \1", text, re.S | re.M | re.I):
        name, body = match.group(1), match.group(2)
        vias[name] = shapes_of(body, path, name)
    missing = [m for m in METALS if m not in widths]
    if missing:
        raise ReadError(f"{path}: no routing layer {missing}")
    return widths, vias


def shapes_of(body, path, what):
    """LAYER/RECT pairs of a LEF body as (layer, x0, y0, x1, y1)."""
    shapes = []
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                raise ReadError(f"{path}: {what}: RECT before LAYER")
            values = [float(v) for v in words[1:] if v not in ("MASK",)]
            if len(values) != 4:
                raise ReadError(f"{path}: {what}: cannot read {statement.strip()}")
            x0, y0, x1, y1 = values
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "POLYGON":
            values = [float(v) for v in words[1:]]
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def read_macros(paths):
    """Each master's size, class and pins: direction, shapes, antenna data."""
    macros = {}
    for path in paths:
        text = lef_tokens(path)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            cls = re.search(r"CLASS\s+([A-Z]+(?:\s+[A-Z]+)?)\s*;", body)
            if not size or not cls:
                raise ReadError(f"{path}: {name}: no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
                pname, pbody = pin.group(1), pin.group(2)
                direction = re.search(r"DIRECTION\s+(\w+)", pbody)
                use = re.search(r"USE\s+(\w+)", pbody)
                gate = sum(float(v) for v in re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pbody))
                partial = {}
                for value, layer in re.findall(r"ANTENNAPARTIALMETALAREA\s+([\d.]+)(?:\s+LAYER\s+(\S+))?", pbody):
                    partial[layer or "?"] = partial.get(layer or "?", 0.0) + float(value)
                ports = "".join(re.findall(r"PORT(.*?)END", pbody, re.S))
                pins[pname] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "gate": gate,
                    "partial": partial,
                    "shapes": shapes_of(ports, path, f"{name}/{pname}"),
                }
            macros[name] = {
                "size": (float(size.group(1)), float(size.group(2))),
                "class": cls.group(1).split()[0],
                "sub": cls.group(1),
                "pins": pins,
            }
    return macros


def transform(shape, origin, orient, size):
    layer, x0, y0, x1, y1 = shape
    ox, oy = origin
    width, height = size
    if orient == "N":
        box = (x0, y0, x1, y1)
    elif orient == "S":
        box = (width - x1, height - y1, width - x0, height - y0)
    elif orient == "FN":
        box = (width - x1, y0, width - x0, y1)
    elif orient == "FS":
        box = (x0, height - y1, x1, height - y0)
    else:
        raise ReadError(f"orientation {orient} is not handled")
    return (layer, ox + box[0], oy + box[1], ox + box[2], oy + box[3])


def def_statements(path, section):
    """The statements ('- ... ;') of one DEF section, as token lists."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith(section + " "):
                    inside = True
                continue
            if line.startswith("END " + section):
                if tokens:
                    raise ReadError(f"{path}: {section}: statement without ';'")
                return
            for word in line.split():
                if word == ";":
                    if tokens:
                        yield tokens
                    tokens = []
                else:
                    tokens.append(word)
    raise ReadError(f"{path}: no {section} section")


def union_area(rects):
    """Area covered by axis-parallel rectangles."""
    if not rects:
        return 0.0
    xs = sorted({r[0] for r in rects} | {r[2] for r in rects})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def route_shapes(tokens, start, scale, widths, vias, net):
    """Shapes of a net's ROUTED wiring from token index start, in microns."""
    shapes = []
    index = start
    layer = None
    point = None
    while index < len(tokens):
        word = tokens[index]
        if word in ("+",) and index + 1 < len(tokens) and tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            break
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            if layer not in METALS:
                raise ReadError(f"net {net}: wire on {layer}")
            point = None
            index += 2
            continue
        if word in ("TAPER",):
            index += 1
            continue
        if word == "TAPERRULE" or word == "STYLE" or word == "MASK":
            index += 2
            continue
        if word == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise ReadError(f"net {net}: cannot read point {values}")
            x = point[0] if values[0] == "*" else float(values[0]) / scale
            y = point[1] if values[1] == "*" else float(values[1]) / scale
            if point is not None:
                half = widths[layer] / 2
                x0, x1 = sorted((point[0], x))
                y0, y1 = sorted((point[1], y))
                shapes.append((layer, x0 - half, y0 - half, x1 + half, y1 + half))
            point = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                raise ReadError(f"net {net}: cannot read RECT")
            dx0, dy0, dx1, dy1 = (float(v) / scale for v in tokens[index + 2:index + 6])
            shapes.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
            index += 7
            continue
        if word in vias:
            if point is None:
                raise ReadError(f"net {net}: via {word} without a point")
            other = None
            for vlayer, x0, y0, x1, y1 in vias[word]:
                shapes.append((vlayer, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                if vlayer in METALS and vlayer != layer:
                    other = vlayer
            if other is None:
                raise ReadError(f"net {net}: via {word} does not leave {layer}")
            layer = other
            index += 1
            continue
        if word == "VIRTUAL":
            index += 1
            continue
        raise ReadError(f"net {net}: cannot read '{word}'")
    return shapes


class Joins:
    def __init__(self, shapes):
        self.shapes = shapes
        self.parent = list(range(len(shapes)))

    def find(self, i):
        while self.parent[i] != i:
            self.parent[i] = self.parent[self.parent[i]]
            i = self.parent[i]
        return i

    def join(self, i, j):
        ri, rj = self.find(i), self.find(j)
        if ri != rj:
            self.parent[ri] = rj


def touches(a, b, open_box=False):
    if open_box:
        return a[1] < b[3] and b[1] < a[3] and a[2] < b[4] and b[2] < a[4]
    return a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def components(shapes, level):
    """Groups of shapes joined through Metal1 up to METALS[level]."""
    allowed = set(METALS[:level + 1])
    cuts = {c for c, below in CUTS.items() if below + 1 <= level}
    index = [i for i, s in enumerate(shapes) if s[0] in allowed or s[0] in cuts]
    joins = Joins(shapes)
    by_layer = {}
    for i in index:
        by_layer.setdefault(shapes[i][0], []).append(i)
    for layer, members in by_layer.items():
        if layer in allowed:
            members.sort(key=lambda i: shapes[i][1])
            for a_pos, a in enumerate(members):
                for b in members[a_pos + 1:]:
                    if shapes[b][1] > shapes[a][3]:
                        break
                    if touches(shapes[a], shapes[b]):
                        joins.join(a, b)
    for cut in cuts:
        below, above = METALS[CUTS[cut]], METALS[CUTS[cut] + 1]
        for c in by_layer.get(cut, []):
            for metal in (below, above):
                for m in by_layer.get(metal, []):
                    if touches(shapes[c], shapes[m], open_box=True):
                        joins.join(c, m)
    return joins


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--flag", type=float, required=True, help="ratio over which an input is listed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--flagged", required=True, help="file for the listed inputs: instance pin ratio")
    args = parser.parse_args()

    try:
        widths, vias = read_tech(args.tech_lef)
        macros = read_macros(args.lef)
        for name, shapes in vias.items():
            for shape in shapes:
                if shape[0] not in METALS and shape[0] not in CUTS:
                    raise ReadError(f"via {name}: layer {shape[0]}")
        scale = None
        with open(args.def_file) as handle:
            for line in handle:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                    break
        if scale is None:
            raise ReadError("the DEF has no UNITS")
        cells = {}
        for tokens in def_statements(args.def_file, "COMPONENTS"):
            if tokens[0] != "-":
                raise ReadError(f"component: {' '.join(tokens[:4])}")
            name, master = tokens[1], tokens[2]
            if master not in macros:
                raise ReadError(f"component {name}: no LEF for {master}")
            for status in ("PLACED", "FIXED", "COVER"):
                if status in tokens:
                    at = tokens.index(status)
                    origin = (float(tokens[at + 2]) / scale, float(tokens[at + 3]) / scale)
                    cells[name] = (master, origin, tokens[at + 5])
                    break
            else:
                raise ReadError(f"component {name} is not placed")

        inputs = []
        worst = None
        for tokens in def_statements(args.def_file, "NETS"):
            net = tokens[1]
            pins = []
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                pins.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            macro_inputs = []
            for inst, pin in pins:
                if inst == "PIN" or inst not in cells:
                    continue
                master = macros[cells[inst][0]]
                if master["class"] == "BLOCK" and master["pins"][pin]["direction"] == "INPUT":
                    macro_inputs.append((inst, pin))
            if not macro_inputs:
                continue
            if "ROUTED" not in tokens:
                raise ReadError(f"net {net} is not routed")
            wires = route_shapes(tokens, tokens.index("ROUTED"), scale, widths, vias, net)
            # Pin shapes: role is 'guard' for a driver or diode, 'gate' with
            # its area for an input, the macro inputs marked by their index
            shapes = list(wires)
            roles = {}
            for inst, pin in pins:
                if inst == "PIN":
                    continue
                master_name, origin, orient = cells[inst]
                master = macros[master_name]
                data = master["pins"][pin]
                if data["use"] in ("POWER", "GROUND"):
                    continue
                if master["sub"] == "CORE ANTENNACELL" or data["direction"] in ("OUTPUT", "INOUT"):
                    role = ("guard", None)
                else:
                    role = ("gate", (inst, pin))
                for shape in data["shapes"]:
                    if shape[0] not in METALS:
                        continue
                    roles[len(shapes)] = role
                    shapes.append(transform(shape, origin, orient, master["size"]))
            levels = [components(shapes, level) for level in range(len(METALS))]
            for inst, pin in macro_inputs:
                data = macros[cells[inst][0]]["pins"][pin]
                own = [i for i, role in roles.items() if role == ("gate", (inst, pin))]
                if not own:
                    raise ReadError(f"{inst}/{pin}: no pin shape on a routing layer")
                total = 0.0
                joined_at = None
                shares = []
                for level, joins in enumerate(levels):
                    root = joins.find(own[0])
                    group = [i for i in range(len(shapes)) if joins.find(i) == root]
                    guard = any(roles.get(i, ("", None))[0] == "guard" for i in group)
                    if guard:
                        joined_at = METALS[level]
                        break
                    gate = data["gate"]
                    seen = {(inst, pin)}
                    for i in group:
                        role = roles.get(i)
                        if role and role[0] == "gate" and role[1] not in seen:
                            seen.add(role[1])
                            other_inst, other_pin = role[1]
                            gate += macros[cells[other_inst][0]]["pins"][other_pin]["gate"]
                    if gate <= 0:
                        raise ReadError(f"{inst}/{pin}: no gate area")
                    layer = METALS[level]
                    metal = union_area([shapes[i][1:] for i in group if shapes[i][0] == layer and i not in roles])
                    metal += data["partial"].get(layer, 0.0)
                    shares.append(metal / gate)
                    total += metal / gate
                inputs.append((total, inst, pin, net, joined_at, shares))
                if worst is None or total > worst[0]:
                    worst = inputs[-1]
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"antenna_joins: cannot read: {error}", file=sys.stderr)
        return 2

    if not inputs:
        print("antenna_joins: no routed SRAM input found", file=sys.stderr)
        return 2
    inputs.sort(reverse=True)
    flagged = [entry for entry in inputs if entry[0] > args.flag]
    unjoined = [entry for entry in inputs if entry[4] is None]
    with open(args.report, "w") as handle:
        handle.write(f"# SRAM inputs read: {len(inputs)}; limit {args.limit:g}; listed over {args.flag:g}: {len(flagged)}\n")
        handle.write(f"# inputs that reach no driver or diode on any layer: {len(unjoined)}\n")
        handle.write("# ratio  joined_on  instance/pin  net  shares Metal1..\n")
        for total, inst, pin, net, joined_at, shares in inputs[:40]:
            handle.write(f"{total:7.1f}  {joined_at or 'none':9s}  {inst}/{pin}  {net}  {' '.join(f'{s:.1f}' for s in shares)}\n")
    with open(args.flagged, "w") as handle:
        for total, inst, pin, net, joined_at, shares in flagged:
            handle.write(f"{inst} {pin} {total:.1f}\n")
    print(f"antenna_joins: {len(inputs)} SRAM inputs, worst {worst[0]:.1f} at {worst[1]}/{worst[2]} "
          f"(joined on {worst[4] or 'no layer'}), {len(flagged)} over {args.flag:g}")
    return 1 if flagged else 0


if __name__ == "__main__":
    sys.exit(main())
