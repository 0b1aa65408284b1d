#!/usr/bin/env python3
"""Scan chain table of the test pin map, from the stitch reports of the final netlist."""

import os
import re
import sys

# Chain tails and their scan-out pads, as stylus wires the scan-out muxes
SCAN_OUT_PADS = {
    "u_scan_tail_0": "afe_ctl_clk",
    "u_scan_tail_1": "afe_ctl_data",
    "u_scan_tail_2": "afe_ctl_strobe",
    "u_scan_tail_3": "spi_miso",
    "u_scan_tail_4": "host_irq",
    "u_scan_tail_5": "gpio[0]",
}

LATCH_PREFIX = "scan_lockup_"

CHAIN_LINE = re.compile(
    r"chain (\d+): (\S+) to (\S+), flops (\d+), lockup latches (\d+), wire between flops \d+ um")
TOTAL_LINE = re.compile(
    r"(\d+) flops on (\d+) chains, (\d+) lockup latches, spread ([\d.]+)% \(limit [\d.]+%\)")
OFF_LINE = re.compile(r"(\d+) flops off the chains \(.*\), scan pins tied low")
SPARE_LINE = re.compile(r"(\d+) spare flops off the chains, every pin tied low")


def fail(message):
    print(f"test_pin_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(str(error))


def read_summary(path):
    chains = []
    total = None
    off_chain = None
    spare = None
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        if found := CHAIN_LINE.fullmatch(line):
            index, scan_in, tail, flops, latches = found.groups()
            if tail not in SCAN_OUT_PADS:
                fail(f"{path}:{number}: chain {index} ends on {tail}, which has no scan-out pad")
            chains.append({"index": int(index), "scan_in": scan_in, "scan_out": SCAN_OUT_PADS[tail],
                           "flops": int(flops), "latches": int(latches)})
        elif found := TOTAL_LINE.fullmatch(line):
            total = {"flops": int(found[1]), "chains": int(found[2]), "latches": int(found[3]),
                     "spread": found[4]}
        elif found := OFF_LINE.fullmatch(line):
            off_chain = int(found[1])
        elif found := SPARE_LINE.fullmatch(line):
            spare = int(found[1])
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if not chains or total is None or off_chain is None or spare is None:
        fail(f"{path} lacks its chain lines, its total or its counts of flops and spare flops off the chains")
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        fail(f"{path} does not list chains 0 to {len(chains) - 1} in order")
    return chains, total, off_chain, spare


def cell_name(name, where):
    # OpenDB escapes the brackets of bus bits; any other escape is unexpected
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if "\\" in plain or not plain:
        fail(f"{where}: cannot read the cell name '{name}'")
    return plain


def read_order(path):
    order = []
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip():
            continue
        if found := re.fullmatch(r"chain (\d+) (\S+)", line):
            order.append({"index": int(found[1]), "scan_in": found[2], "cells": []})
        elif (found := re.fullmatch(r"  (\S+)", line)) and order:
            order[-1]["cells"].append(cell_name(found[1], f"{path}:{number}"))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    return order


# Each chain starts on afe_clk flops and changes to core_clk once, behind its
# lockup latch, because the stitch orders the chains that way. The reports
# name no clock, so a chain that changes clock more or less often stops us.
def positions(chain, cells):
    rows = []
    clock = "afe_clk"
    position = 0
    for cell in cells:
        if cell.startswith(LATCH_PREFIX):
            if clock != "afe_clk" or position == 0:
                fail(f"chain {chain['index']}: lockup latch {cell} is not between afe_clk and core_clk flops")
            rows.append((None, "lockup", cell))
            clock = "core_clk"
        else:
            position += 1
            rows.append((position, clock, cell))
    if clock != "core_clk":
        fail(f"chain {chain['index']} has no lockup latch, so its clocks cannot be told apart")
    if rows[-1][1] != "core_clk":
        fail(f"chain {chain['index']} has no core_clk flop behind its lockup latch")
    return rows


def main():
    if len(sys.argv) != 3:
        fail("usage: test_pin_map.py <reports/scan_chains.txt> <out file>")
    summary_path, out_path = sys.argv[1], sys.argv[2]
    order_path = os.path.join(os.path.dirname(summary_path), "scan_order.txt")

    chains, total, off_chain, spare = read_summary(summary_path)
    order = read_order(order_path)

    # Both reports must describe the same chains
    if len(order) != len(chains) or total["chains"] != len(chains):
        fail(f"{summary_path} has {len(chains)} chains, {order_path} {len(order)}")
    seen = set()
    tables = []
    for chain, listed in zip(chains, order):
        if listed["index"] != chain["index"] or listed["scan_in"] != chain["scan_in"]:
            fail(f"chain {chain['index']} starts on {chain['scan_in']}, "
                 f"but {order_path} has chain {listed['index']} on {listed['scan_in']}")
        rows = positions(chain, listed["cells"])
        flops = sum(1 for row in rows if row[0] is not None)
        latches = len(rows) - flops
        if (flops, latches) != (chain["flops"], chain["latches"]):
            fail(f"chain {chain['index']}: {order_path} lists {flops} flops and {latches} latches, "
                 f"{summary_path} {chain['flops']} and {chain['latches']}")
        for row in rows:
            if row[2] in seen:
                fail(f"{row[2]} is on two chains")
            seen.add(row[2])
        tables.append(rows)
    if sum(chain["flops"] for chain in chains) != total["flops"] \
            or sum(chain["latches"] for chain in chains) != total["latches"]:
        fail(f"the chains of {summary_path} do not add up to its total")

    lines = [
        "Test pin map of the stylus chip: scan chains of the final netlist",
        f"Written by flow/test_pin_map.py from {summary_path} and {order_path}.",
        "Positions count from the scan input. Unload is the number of shift clocks after",
        "capture until the flop's bit is at the scan-out pad.",
        "",
        f"{'chain':<7}{'scan in':<13}{'scan out':<16}{'flops':>6}{'afe_clk':>9}{'core_clk':>10}"
        f"{'lockup after':>14}",
    ]
    chip = os.environ.get("CHIP", "stylus")
    if chip != "stylus":
        lines.insert(1, f"Chip {chip}, built from the stylus RTL with its own bin count")
    for chain, rows in zip(chains, tables):
        afe = sum(1 for row in rows if row[1] == "afe_clk")
        lines.append(f"{chain['index']:<7}{chain['scan_in']:<13}{chain['scan_out']:<16}{chain['flops']:>6}"
                     f"{afe:>9}{chain['flops'] - afe:>10}{afe:>14}")
    lines.append(f"{total['flops']} flops on {len(chains)} chains, {total['latches']} lockup latches, "
                 f"spread {total['spread']}%, {off_chain} flops off the chains, {spare} spare flops")

    for chain, rows in zip(chains, tables):
        lines += ["", f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']}",
                  f"{'position':<10}{'unload':<8}{'clock':<10}cell"]
        for position, clock, cell in rows:
            if position is None:
                lines.append(f"{'-':<10}{'-':<8}{clock:<10}{cell}")
            else:
                lines.append(f"{position:<10}{chain['flops'] - position:<8}{clock:<10}{cell}")

    try:
        with open(out_path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
