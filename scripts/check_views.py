#!/usr/bin/env python3
# ============================================================================
# check_views.py : corner order of a block's timing views
# ============================================================================
"""Check that a block's slow, typical and fast timing views are ordered.

A timing view written in a session that had several corners loaded takes
the slow corner's clock-to-output at every corner, and the fast view then
hides hold misses at the level above. For every output pin with an arc
from the clock's rising edge, the earliest clock-to-output (the first entry
of every cell_rise and cell_fall table) must be shorter in the fast view
than in the typical one, and shorter there than in the slow one. The three
views must list the same pins with such arcs. A view that cannot be read,
or has no such arc at all, fails the check.

Usage: check_views.py --slow S.lib --typical T.lib --fast F.lib [--clock clk]
Exit 0 when every pin is ordered, 1 otherwise.
"""

import argparse
import re
import sys

CORNERS = ("fast", "typical", "slow")


class ViewError(Exception):
    """A view that cannot be read."""


def clock_to_output(path, clock):
    """Earliest rising-edge clock-to-output of each output pin, in the
    view's time unit."""
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}") from error

    pins = {}
    pin = None
    direction = None
    arc = None
    depth = 0
    pin_depth = None
    arc_depth = None
    table = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match and pin is None:
            pin = match.group(1)
            direction = None
            pin_depth = depth
        elif pin is not None and re.match(r"timing\s*\(\s*\)\s*\{", stripped):
            arc = {"related": None, "type": None, "values": []}
            arc_depth = depth
        elif pin is not None and arc is None:
            match = re.match(r"direction\s*:\s*(\w+)\s*;", stripped)
            if match:
                direction = match.group(1)
        elif arc is not None:
            match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if match:
                arc["type"] = match.group(1)
            if re.match(r"cell_(rise|fall)\s*\(", stripped):
                table = True
            elif table and stripped.startswith("values"):
                match = re.match(r'values\s*\(\s*"\s*([-+0-9.eE]+)', stripped)
                if not match:
                    raise ViewError(f"{path}:{number}: table values not read: {stripped[:60]}")
                arc["values"].append(float(match.group(1)))
                table = None

        depth += line.count("{") - line.count("}")
        if arc is not None and depth <= arc_depth:
            if (direction == "output" and arc["related"] == clock
                    and arc["type"] == "rising_edge"):
                if not arc["values"]:
                    raise ViewError(f"{path}:{number}: pin {pin} has a clock arc without a delay table")
                earliest = min(arc["values"])
                pins[pin] = min(earliest, pins.get(pin, earliest))
            arc = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    if depth != 0:
        raise ViewError(f"{path}: braces do not balance")
    if not pins:
        raise ViewError(f"{path}: no output pin has an arc from the rising edge of {clock}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"{corner} timing view")
    parser.add_argument("--clock", default="clk", help="clock pin of the arcs")
    args = parser.parse_args()

    views = {}
    try:
        for corner in CORNERS:
            views[corner] = clock_to_output(getattr(args, corner), args.clock)
    except ViewError as error:
        print(f"check_views: cannot run on {error}")
        return 1

    failures = []
    names = set(views["slow"])
    for corner in CORNERS:
        for name in sorted(names ^ set(views[corner])):
            failures.append(f"pin {name} has a clock arc in some views but not in the {corner} view")
    common = sorted(set.intersection(*(set(views[corner]) for corner in CORNERS)))
    for name in common:
        fast, typical, slow = (views[corner][name] for corner in CORNERS)
        if not fast < typical < slow:
            failures.append(f"pin {name} clock-to-output fast {fast:g}, typical {typical:g}, slow {slow:g}")

    worst = min(common, key=lambda name: views["slow"][name] - views["fast"][name]) if common else None
    print(f"check_views: {len(common)} output pins with clock arcs in all three views")
    if worst is not None:
        print(f"check_views: narrowest spread at {worst}: fast {views['fast'][worst]:g}, "
              f"typical {views['typical'][worst]:g}, slow {views['slow'][worst]:g}")
    for failure in failures[:20]:
        print(f"check_views: FAIL {failure}")
    if failures:
        print(f"check_views: {len(failures)} pins out of corner order")
        return 1
    print("check_views: PASS every pin is ordered fast < typical < slow")
    return 0


if __name__ == "__main__":
    sys.exit(main())
