#!/usr/bin/env python3
# ============================================================================
# ir_spread.py : inputs and verdict of the drop analysis with each bank's
#                current spread along its supply straps
# ============================================================================
"""Static drop of the slice with each bank's current spread along its straps.

The sign-off command's drop check feeds a hardened block's whole current
into the middle of each of its supply pins. The bank's supply pins are its
M5 straps, 194.4 um long, and the bank draws its current along them, so the
check reads the drop of a strap carrying the bank's full current over up to
10.8 um to the nearest M6 crossing of the top's grid. This analysis takes
the same grid, powers and bumps, but gives the solver each strap as pieces
of PIECE um, over which it spreads the bank's current evenly.

Subcommands:

  inputs  writes into --out the bank's abstract with its VDD and VSS
          rectangles cut into pieces, the instance powers as a Tcl array
          and each rail's bump feed points
  check   reads NET.voltage.csv of each rail from --dir and reports the
          worst drop of the top's own cells, the SRAMs and the bank nodes
          against the limit

Exit 0 when every class of every rail is within the limit, 1 when one is
over or the analysis cannot be judged (a missing or unparsed file, a rail
or class without a node, a run that did not finish).
"""

import argparse
import csv
import json
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
CLASSES = ("top cells", "SRAMs", "bank nodes")


class CannotRun(Exception):
    """An input that is missing or cannot be read."""


def load_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"{path}: {error}") from error


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def spread_lef(source, target, piece):
    """Copy the abstract with each long VDD and VSS rectangle cut into pieces
    of about `piece` um along its length. Returns the number of rectangles
    before and after."""
    try:
        with open(source, encoding="utf-8") as handle:
            lines = handle.readlines()
    except OSError as error:
        raise CannotRun(f"{source}: {error.strerror}") from error

    out = []
    pin = None
    before = after = 0
    for line in lines:
        match = re.match(r"  PIN (\S+)", line)
        if match:
            pin = match.group(1)
        elif re.match(r"  END \S+", line):
            pin = None
        rect = re.match(r"(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if pin in RAILS and rect:
            indent = rect.group(1)
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            before += 1
            vertical = (y1 - y0) >= (x1 - x0)
            length = (y1 - y0) if vertical else (x1 - x0)
            count = max(1, round(length / piece))
            for index in range(count):
                if vertical:
                    a = y0 + (y1 - y0) * index / count
                    b = y0 + (y1 - y0) * (index + 1) / count
                    box = (x0, a, x1, b)
                else:
                    a = x0 + (x1 - x0) * index / count
                    b = x0 + (x1 - x0) * (index + 1) / count
                    box = (a, y0, b, y1)
                out.append("%sRECT  %.3f %.3f %.3f %.3f ;\n" % (indent, *box))
                after += 1
            continue
        out.append(line)
    if before == 0:
        raise CannotRun(f"{source}: no VDD or VSS rectangle")
    with open(target, "w", encoding="utf-8") as handle:
        handle.writelines(out)
    return before, after


def find_value(data, key):
    """First value of `key` anywhere in a nested JSON document."""
    if isinstance(data, dict):
        for name, value in data.items():
            if name == key:
                return value
            found = find_value(value, key)
            if found is not None:
                return found
    elif isinstance(data, list):
        for value in data:
            found = find_value(value, key)
            if found is not None:
                return found
    return None


def write_inputs(args):
    os.makedirs(args.out, exist_ok=True)
    config = load_toml(args.config)
    floorplan = load_toml(args.floorplan)
    power = config.get("power", {})
    sources = power.get("sources", {})
    macro_mw = power.get("macro_mw", {})
    bank_master = floorplan["floorplan"]["bank_master"]

    before, after = spread_lef(args.lef, os.path.join(args.out, f"{bank_master}.lef"), args.piece)

    try:
        with open(args.bank_report, encoding="utf-8") as handle:
            bank_mw = find_value(json.load(handle), "power_mw")
    except (OSError, json.JSONDecodeError) as error:
        raise CannotRun(f"{args.bank_report}: {error}") from error
    if isinstance(bank_mw, dict):
        bank_mw = bank_mw.get("value")
    if not isinstance(bank_mw, (int, float)) or bank_mw <= 0:
        raise CannotRun(f"{args.bank_report}: no power_mw figure")

    watts = {}
    cells = {}
    try:
        with open(args.powers, encoding="utf-8") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        raise CannotRun(f"{args.powers}: {error.strerror}") from error
    if not rows or rows[0][:2] != ["instance", "cell"] or "total_w" not in rows[0]:
        raise CannotRun(f"{args.powers}: no header with instance, cell and total_w")
    total = rows[0].index("total_w")
    for number, row in enumerate(rows[1:], 2):
        try:
            name, cell, value = row[0], row[1], float(row[total])
        except (IndexError, ValueError) as error:
            raise CannotRun(f"{args.powers}, line {number}: cannot read {row}") from error
        if cell == bank_master:
            value = bank_mw * 1e-3
        elif cell in macro_mw:
            value += macro_mw[cell] * 1e-3
        watts[name] = value
        cells[name] = cell
    banks = [name for name, cell in cells.items() if cell == bank_master]
    if len(banks) != len(floorplan["floorplan"]["banks"]):
        raise CannotRun(f"{args.powers}: {len(banks)} bank instances, the floorplan has "
                        f"{len(floorplan['floorplan']['banks'])}")

    with open(os.path.join(args.out, "powers.tcl"), "w", encoding="utf-8") as handle:
        handle.write("# Generated by scripts/ir_spread.py inputs, do not edit\n")
        handle.write("array set ::ir_watts {\n")
        for name, value in watts.items():
            if value > 0:
                handle.write("  {%s} %.6e\n" % (name, value))
        handle.write("}\n")
    with open(os.path.join(args.out, "cells.tsv"), "w", encoding="utf-8") as handle:
        handle.write("instance\tcell\n")
        for name, cell in cells.items():
            handle.write(f"{name}\t{cell}\n")
    for rail in RAILS:
        points = sources.get(rail)
        if not points:
            raise CannotRun(f"{args.config}: no [power] sources.{rail}")
        volts = args.volts if rail == "VDD" else 0.0
        with open(os.path.join(args.out, f"{rail}.vsrc"), "w", encoding="utf-8") as handle:
            for _layer, x, y in points:
                handle.write(f"{x}, {y}, {args.bump_um}, {volts}\n")
    print(f"ir_spread: {before} supply rectangles of {bank_master} cut into {after} pieces; "
          f"{len(watts)} instances, {sum(watts.values()) * 1e3:.2f} mW with {len(banks)} banks "
          f"at {bank_mw:.2f} mW; {len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points")


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def read_drops(path, rail, volts):
    """Drop in percent of the supply at each instance pin of one rail."""
    try:
        with open(path, encoding="utf-8") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        raise CannotRun(f"{path}: {error.strerror}") from error
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    if not rows or [field.strip() for field in rows[0]] != header:
        raise CannotRun(f"{path}: the header is not {','.join(header)}")
    drops = []
    for number, row in enumerate(rows[1:], 2):
        try:
            name, x, y, voltage = row[0], float(row[3]), float(row[4]), float(row[5])
        except (IndexError, ValueError) as error:
            raise CannotRun(f"{path}, line {number}: cannot read {row}") from error
        drop = (volts - voltage) if rail == "VDD" else voltage
        drops.append((100.0 * drop / volts, name.replace("\\", ""), x, y))
    if not drops:
        raise CannotRun(f"{path}: no node")
    return drops


def check(args):
    limits = load_toml(args.limits)
    floorplan = load_toml(args.floorplan)
    try:
        limit = float(limits["limits"]["ir_drop_pct"])
    except (KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"{args.limits}: no [limits] ir_drop_pct") from error
    banks = set(floorplan["floorplan"]["banks"])
    srams = set(floorplan["floorplan"]["sram_masters"])

    cells = {}
    path = os.path.join(args.dir, "cells.tsv")
    try:
        with open(path, encoding="utf-8") as handle:
            for row in list(csv.reader(handle, delimiter="\t"))[1:]:
                cells[row[0]] = row[1]
    except (OSError, IndexError) as error:
        raise CannotRun(f"{path}: cannot read") from error

    failed = []
    for rail in RAILS:
        log = os.path.join(args.dir, f"{rail}.log")
        try:
            with open(log, encoding="utf-8", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise CannotRun(f"{log}: {error.strerror}") from error
        if "ir_spread: finished" not in text:
            raise CannotRun(f"{log}: the analysis of {rail} did not finish")
        drops = read_drops(os.path.join(args.dir, f"{rail}.voltage.csv"), rail, args.volts)
        worst = {}
        for drop, name, x, y in drops:
            if name in banks:
                kind = "bank nodes"
            elif cells.get(name) in srams:
                kind = "SRAMs"
            else:
                kind = "top cells"
            if kind not in worst or drop > worst[kind][0]:
                worst[kind] = (drop, name, x, y)
        for kind in CLASSES:
            if kind not in worst:
                raise CannotRun(f"{rail}: no node of the {kind}")
            drop, name, x, y = worst[kind]
            verdict = "pass" if drop <= limit else "FAIL"
            print(f"{verdict} {rail} {kind:10s} {drop:6.2f}% at {name} ({x:.1f}, {y:.1f}), limit {limit}%")
            if verdict == "FAIL":
                failed.append(f"{rail} {kind}")
    if failed:
        print(f"ir_spread: FAIL, over the limit: {', '.join(failed)}")
        return 1
    print("ir_spread: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs")
    inputs.add_argument("--lef", required=True, help="the bank's abstract")
    inputs.add_argument("--powers", required=True, help="instance powers, a TSV file")
    inputs.add_argument("--bank-report", required=True, help="the bank's sign-off report")
    inputs.add_argument("--config", required=True, help="the top's sign-off configuration")
    inputs.add_argument("--floorplan", required=True)
    inputs.add_argument("--piece", type=float, default=2.7, help="piece length in um")
    inputs.add_argument("--bump-um", type=float, default=1.8, help="side of a feed point in um")
    inputs.add_argument("--volts", type=float, required=True)
    inputs.add_argument("--out", required=True)

    verdict = commands.add_parser("check")
    verdict.add_argument("--dir", required=True)
    verdict.add_argument("--limits", required=True)
    verdict.add_argument("--floorplan", required=True)
    verdict.add_argument("--volts", type=float, required=True)

    args = parser.parse_args()
    try:
        if args.command == "inputs":
            write_inputs(args)
            return 0
        return check(args)
    except CannotRun as error:
        print(f"ir_spread: cannot run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
