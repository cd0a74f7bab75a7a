#!/usr/bin/env python3
# ============================================================================
# check_targets.py : utilization, hold buffer and SLVT targets of a layout
# ============================================================================
"""Hold a DEF of the bank or the slice to its layout targets."""

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

# Both outlines are drawn for 52% and come out near 51.9% once rounded to
# rows and sites. A start within 2 points of the target passes.
UTILIZATION_TARGET_PCT    = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
HOLD_AREA_MAX_PCT         = 10.0
SLVT_MAX_PCT              = 35.0

CHECKS = ("utilization", "hold", "slvt")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


def read_lef(paths):
    """Masters and sites, each with its class and size in um"""
    macros = {}
    sites = {}
    for path in paths:
        block = None
        entry = None
        nested = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                keyword = words[0]

                # Property definitions also begin lines with MACRO
                if block == "PROPERTYDEFINITIONS":
                    if words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                        block = None
                    continue
                if block is None:
                    if keyword == "PROPERTYDEFINITIONS":
                        block = keyword
                    elif keyword in ("MACRO", "SITE") and len(words) == 2:
                        block = keyword
                        entry = {"class": "", "size": None, "line": "%s:%d" % (path, number)}
                        (macros if keyword == "MACRO" else sites)[words[1]] = entry
                        name = words[1]
                    continue

                if nested is not None:
                    if keyword == "END" and (nested == "OBS" or words[1:] == [nested]):
                        nested = None
                    continue
                if keyword == "PIN" and len(words) == 2:
                    nested = words[1]
                elif keyword == "OBS":
                    nested = "OBS"
                elif keyword == "CLASS":
                    entry["class"] = " ".join(words[1:]).rstrip(" ;")
                elif keyword == "SIZE":
                    match = re.match(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                    if not match:
                        raise ParseError("%s:%d: unreadable SIZE" % (path, number))
                    entry["size"] = (float(match.group(1)), float(match.group(2)))
                elif keyword == "END" and words[1:] == [name]:
                    block = None
        if block is not None:
            raise ParseError("%s: %s %s has no END" % (path, block, name))
    return macros, sites


def kind(master):
    """Standard cell, tap, filler or block, from the LEF class"""
    lef_class = master["class"].split()
    if not lef_class:
        return None
    if lef_class[0] == "BLOCK":
        return "block"
    if lef_class[0] == "ENDCAP" or lef_class[1:2] == ["WELLTAP"]:
        return "tap"
    if lef_class[1:2] == ["SPACER"]:
        return "filler"
    if lef_class[0] == "CORE":
        return "cell"
    return None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
COMPONENT_OPTIONS = ("EEQMASTER", "SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO",
                     "ROUTEHALO", "WEIGHT", "REGION", "PROPERTY", "MASKSHIFT", "GENERATE", "FOREIGN")


def read_def(path):
    """Units, die, rows and components, up to the end of COMPONENTS"""
    design = {"units": None, "die": None, "rows": [], "components": []}
    expected = None
    statement = ""
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    break
                statement += " " + text
                if not text.endswith(";"):
                    continue
                design["components"].append(read_component(statement, path, number))
                statement = ""
                continue

            words = text.split()
            if words[0] == "UNITS":
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)\s*;", text)
                if not match:
                    raise ParseError("%s:%d: unreadable UNITS" % (path, number))
                design["units"] = float(match.group(1))
            elif words[0] == "DIEAREA":
                points = re.findall(POINT, text)
                if len(points) != 2:
                    raise ParseError("%s:%d: DIEAREA is not a rectangle" % (path, number))
                design["die"] = [int(v) for point in points for v in point]
            elif words[0] == "ROW":
                match = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text)
                if not match:
                    raise ParseError("%s:%d: unreadable ROW" % (path, number))
                design["rows"].append(match.groups())
            elif words[0] == "COMPONENTS":
                if len(words) != 3 or not words[1].isdigit():
                    raise ParseError("%s:%d: unreadable COMPONENTS header" % (path, number))
                expected = int(words[1])
                section = "COMPONENTS"
        else:
            if section == "COMPONENTS":
                raise ParseError("%s: no END COMPONENTS" % path)

    if design["units"] is None or design["die"] is None:
        raise ParseError("%s: no UNITS or DIEAREA" % path)
    if expected is None:
        raise ParseError("%s: no COMPONENTS section" % path)
    if len(design["components"]) != expected:
        raise ParseError("%s: COMPONENTS %d declared, %d read" % (path, expected, len(design["components"])))
    if expected == 0:
        raise ParseError("%s: no components" % path)
    return design


def read_component(statement, path, number):
    parts = [part.strip() for part in statement.strip().rstrip(";").split("+")]
    head = parts[0].split()
    if len(head) != 3 or head[0] != "-":
        raise ParseError("%s:%d: unreadable component '%s'" % (path, number, statement.strip()[:80]))
    component = {"name": head[1].replace("\\", ""), "master": head[2], "source": "NETLIST", "place": None}
    for part in parts[1:]:
        words = part.split()
        if not words or words[0] not in COMPONENT_OPTIONS:
            raise ParseError("%s:%d: unknown option '+ %s' on %s" % (path, number, part, component["name"]))
        if words[0] == "SOURCE":
            component["source"] = words[1]
        elif words[0] in ("PLACED", "FIXED", "COVER"):
            match = re.match(r"\w+\s*" + POINT + r"\s*(\w+)$", part)
            if not match or match.group(3) not in ORIENTS:
                raise ParseError("%s:%d: unreadable placement of %s" % (path, number, component["name"]))
            component["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    return component


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------


def outline(component, master, units):
    """Placed box in um, with the size turned for E and W orients"""
    width, height = master["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(a, b):
    return area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


def core_region(design, sites):
    """The rows' bounding box, which the flow sets to CORE_AREA"""
    units = design["units"]
    if not design["rows"]:
        raise ParseError("no ROW statements, so no core area")
    boxes = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites or sites[site]["size"] is None:
            raise ParseError("row site %s is in no LEF" % site)
        width, height = sites[site]["size"]
        x0, y0 = int(x) / units, int(y) / units
        x1 = x0 + (int(count_x) - 1) * int(step_x or 0) / units + width
        y1 = y0 + (int(count_y) - 1) * int(step_y or 0) / units + height
        boxes.append((x0, y0, x1, y1))
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return {"area": area(core), "name": "core"}


def top_region(design, macros, bank_master):
    """The die less the bank outlines and the two channels between them"""
    units = design["units"]
    banks = []
    for component in design["components"]:
        if component["master"] != bank_master:
            continue
        if component["place"] is None:
            raise ParseError("bank %s is not placed" % component["name"])
        banks.append(outline(component, macros[bank_master], units))
    if len(banks) != 4:
        raise ParseError("%d instances of %s, the top's region needs 4" % (len(banks), bank_master))

    # Sorted edges run west bank, west bank, east bank, east bank
    xs = sorted(v for box in banks for v in (box[0], box[2]))
    ys = sorted(v for box in banks for v in (box[1], box[3]))
    vertical = (xs[3], ys[0], xs[4], ys[-1])
    horizontal = (xs[0], ys[3], xs[-1], ys[4])
    if area(vertical) <= 0 or area(horizontal) <= 0:
        raise ParseError("the banks of %s do not form a 2 by 2 array with channels" % bank_master)

    die = [v / units for v in design["die"]]
    channels = area(vertical) + area(horizontal) - overlap(vertical, horizontal)
    region = area(die) - sum(area(b) for b in banks) - channels
    return {"area": region, "channels": [vertical, horizontal], "name": "top's own region"}


# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------


def classify(design, macros):
    """Every component with its master's kind and area"""
    unknown = sorted({c["master"] for c in design["components"] if c["master"] not in macros})
    if unknown:
        raise ParseError("%d masters in no LEF, first %s" % (len(unknown), unknown[0]))
    for component in design["components"]:
        master = macros[component["master"]]
        component["kind"] = kind(master)
        if component["kind"] is None or master["size"] is None:
            raise ParseError("master %s has no usable CLASS or SIZE (%s)" % (component["master"], master["line"]))
        component["area"] = master["size"][0] * master["size"][1]


def start_utilization(design, macros, region, bank_master):
    """Cells, taps and macros of the start over the region, in percent

    Cells the layout tool added for timing (SOURCE TIMING) are left out, as
    are fillers, decaps and the bank instances. At the top, a placed cell
    whose centre lies in a channel is not in the region.
    """
    used = 0.0
    counted = 0
    for component in design["components"]:
        if component["master"] == bank_master or component["kind"] == "filler":
            continue
        if component["source"] == "TIMING":
            continue
        if component["place"] is not None and region.get("channels"):
            box = outline(component, macros[component["master"]], design["units"])
            centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if any(c[0] < centre[0] < c[2] and c[1] < centre[1] < c[3] for c in region["channels"]):
                continue
        used += component["area"]
        counted += 1
    if region["area"] <= 0:
        return None, "the %s has no area" % region["name"]
    return 100 * used / region["area"], "%.1f um2 in %d instances over %.1f um2 of the %s" % (
        used, counted, region["area"], region["name"])


def hold_area(design):
    """Hold buffer area over standard-cell area, in percent

    The hold repair names its buffers hold<N> and the touch-up before routing
    hold_pin_<N>, so a hold buffer is any instance whose name starts with
    hold, HB delay cell or plain buffer alike. HB cells under other names
    are port buffers and setup repair, and are not counted.
    """
    cells = [c for c in design["components"] if c["kind"] == "cell"]
    if not cells:
        return None, "no standard cells"
    total = sum(c["area"] for c in cells)
    hold = [c for c in cells if c["name"].startswith("hold")]
    held = sum(c["area"] for c in hold)
    return 100 * held / total, "%d hold buffers, %.1f of %.1f um2 of standard cells" % (len(hold), held, total)


def slvt_share(design):
    """SLVT cells over standard cells, in percent of the count

    Standard cells are LEF class CORE, which takes in flops, clock and hold
    buffers and tie cells and leaves out taps, end caps, fillers, decaps and
    macros.
    """
    cells = [c for c in design["components"] if c["kind"] == "cell"]
    if not cells:
        return None, "no standard cells"
    slvt = sum(1 for c in cells if c["master"].endswith("_SL"))
    return 100.0 * slvt / len(cells), "%d of %d standard cells end in _SL" % (slvt, len(cells))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="repeat for every LEF the DEF needs")
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma list of %s" % ", ".join(CHECKS))
    parser.add_argument("--region", choices=("core", "top"), default="core",
                        help="core for the bank, top for the slice's own region")
    parser.add_argument("--bank-master", default="strand_bank")
    args = parser.parse_args()

    checks = [c for c in args.checks.split(",") if c]
    wrong = [c for c in checks if c not in CHECKS]
    if wrong or not checks:
        parser.error("unknown check %s" % (wrong[0] if wrong else "list"))

    try:
        macros, sites = read_lef(args.lef)
        design = read_def(args.def_file)
        classify(design, macros)
        if "utilization" in checks:
            region = core_region(design, sites) if args.region == "core" else \
                top_region(design, macros, args.bank_master)
    except (OSError, ParseError, IndexError, ValueError) as error:
        print("check_targets: cannot run on %s: %s" % (args.def_file, error), file=sys.stderr)
        return 1

    rows = []
    if "utilization" in checks:
        value, detail = start_utilization(design, macros, region, args.bank_master)
        low = UTILIZATION_TARGET_PCT - UTILIZATION_TOLERANCE_PCT
        high = UTILIZATION_TARGET_PCT + UTILIZATION_TOLERANCE_PCT
        detail += ", target %.1f +/- %.1f" % (UTILIZATION_TARGET_PCT, UTILIZATION_TOLERANCE_PCT)
        rows.append(("start_utilization_pct", value, "%.1f to %.1f" % (low, high),
                     value is not None and low <= value <= high, detail))
    if "hold" in checks:
        value, detail = hold_area(design)
        rows.append(("hold_area_pct", value, "at most %.1f" % HOLD_AREA_MAX_PCT,
                     value is not None and value <= HOLD_AREA_MAX_PCT, detail))
    if "slvt" in checks:
        value, detail = slvt_share(design)
        rows.append(("slvt_pct", value, "at most %.1f" % SLVT_MAX_PCT,
                     value is not None and value <= SLVT_MAX_PCT, detail))

    print("%-22s %8s  %-14s %-6s %s" % ("figure", "value", "limit", "result", "basis"))
    for name, value, limit, ok, detail in rows:
        shown = "%.2f" % value if value is not None else "-"
        print("%-22s %8s  %-14s %-6s %s" % (name, shown, limit, "PASS" if ok else "FAIL", detail))
    failed = sum(1 for row in rows if not row[3])
    print("check_targets: %d of %d figures within limits" % (len(rows) - failed, len(rows)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
