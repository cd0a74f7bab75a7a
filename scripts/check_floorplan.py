#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed bank or slice held to floorplan targets
# ============================================================================
"""Check a placed DEF of the bank or the slice top against its floorplan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_obs = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "class": "", "pins": {}, "layers": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER" and (pin or in_obs):
                macro["layers"].add(words[1])
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] in macros:
                    macro = None
                    in_obs = False
            elif words[0] == "END" and in_obs:
                in_obs = False
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun("%s: %s" % (path, error.strerror))


def statements(text, section, path, required=True):
    """Statements of a DEF section, each checked against the count in its head"""
    match = re.search(r"^%s\s+(\d+)\s*;(.*?)^END %s\b" % (section, section), text, re.S | re.M)
    if not match:
        if required:
            raise CannotRun("%s: no %s section" % (path, section))
        return []
    found = [s.strip() for s in match.group(2).split(";") if s.strip()]
    for statement in found:
        if not statement.startswith("- ") or len(statement.split()) < 2:
            raise CannotRun("%s: %s: unparsed statement '%s'" % (path, section, " ".join(statement.split()[:6])))
    if len(found) != int(match.group(1)):
        raise CannotRun("%s: %s holds %d statements, its head gives %s" % (path, section, len(found), match.group(1)))
    return found


def unescape(name):
    return name.replace("\\", "")


def search(pattern, text, what, path):
    match = re.search(pattern, text)
    if not match:
        raise CannotRun("%s: no %s" % (path, what))
    return match


def read_def(path):
    text = read_text(path)
    design = {"components": {}, "pins": {}, "nets": {}, "wire_layers": defaultdict(set)}
    design["units"] = float(search(r"UNITS DISTANCE MICRONS (\d+)", text, "UNITS", path).group(1))
    area = search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, "DIEAREA", path)
    design["die"] = [int(v) / design["units"] for v in area.groups()]

    for statement in statements(text, "COMPONENTS", path):
        words = statement.split()
        if len(words) < 3:
            raise CannotRun("%s: COMPONENTS: unparsed statement '%s'" % (path, statement))
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
        entry = {"master": words[2], "placed": bool(place)}
        if place:
            entry["x"] = int(place.group(2)) / design["units"]
            entry["y"] = int(place.group(3)) / design["units"]
            entry["orient"] = place.group(4)
            entry["status"] = place.group(1)
        source = re.search(r"\+ SOURCE (\w+)", statement)
        entry["source"] = source.group(1) if source else "NETLIST"
        design["components"][unescape(words[1])] = entry

    for statement in statements(text, "PINS", path):
        words = statement.split()
        net = re.search(r"\+ NET (\S+)", statement)
        if not net:
            raise CannotRun("%s: PINS: no net on pin %s" % (path, words[1]))
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement)
        entry = {
            "net": unescape(net.group(1)),
            "layers": set(re.findall(r"\+ LAYER (\w+)", statement)),
            "special": bool(special),
            "placed": bool(place),
            "direction": "OUTPUT" if "+ DIRECTION OUTPUT" in statement else "INPUT",
        }
        if place:
            entry["x"] = int(place.group(2)) / design["units"]
            entry["y"] = int(place.group(3)) / design["units"]
        design["pins"][unescape(words[1])] = entry

    for statement in statements(text, "NETS", path):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        design["nets"][name] = [tuple(unescape(t) for t in pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            design["wire_layers"][layer].add(name)

    for statement in statements(text, "SPECIALNETS", path, required=False):
        name = unescape(statement.split()[1])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            design["wire_layers"][layer].add(name)
    return design


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

ASSIGNMENT = re.compile(r"^(export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*)$")


def read_config(path, strict=True):
    """Make variables of a flow configuration. Any other line fails when strict."""
    settings = {}
    for line in read_text(path).replace("\\\n", " ").splitlines():
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = ASSIGNMENT.match(text)
        if match:
            if match.group(3) != "?=" or match.group(2) not in settings:
                settings[match.group(2)] = " ".join(match.group(4).split())
        elif strict and not text.startswith("include "):
            raise CannotRun("%s: unparsed line '%s'" % (path, text))
    return settings


def setting(name, *tables):
    """A flow setting from the first configuration that gives it"""
    for table in tables:
        if name in table:
            return table[name]
    raise CannotRun("%s is set in no configuration" % name)


# Each table and key that a level's checks read
TARGETS = {
    "top": {
        "floorplan": ["bank_master", "banks", "channel_max_um", "sram_masters", "sram_count", "sram_orient",
                      "start_utilization_pct", "placed_utilization_max_pct"],
        "pins": [],
        "scan": ["chains", "balanced_clock", "balance_flops", "flop_prefixes", "chains_per_bank", "bank_chains"],
        "layers": ["top_max", "bank_max", "supply_nets"],
    },
    "bank": {
        "bank.floorplan": ["sram_masters", "sram_count", "sram_pairs", "sram_orient", "sram_rows_um",
                           "closed_um", "start_utilization_pct"],
        "bank.pins": [],
        "bank.scan": ["chains", "balanced_clock", "balance_flops", "flop_prefixes", "never_last"],
        "layers": ["top_max", "bank_max", "supply_nets"],
    },
}
SIDES = ("west", "east", "south", "north")


def level_targets(targets, level):
    """The tables of one level, with every key that its checks read"""
    tables = {}
    for name, keys in TARGETS[level].items():
        table = targets
        for part in name.split("."):
            table = table.get(part) if isinstance(table, dict) else None
        if not isinstance(table, dict) or not table:
            raise CannotRun("targets: no [%s] table" % name)
        missing = [key for key in keys if key not in table]
        if missing:
            raise CannotRun("targets: [%s] has no %s" % (name, ", ".join(missing)))
        tables[name.split(".")[-1]] = table
    unknown = [side for side in tables["pins"] if side not in SIDES]
    if unknown:
        raise CannotRun("targets: pins: no side %s" % ", ".join(unknown))
    return tables


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def intrudes(a, b):
    """True where a reaches more than a grid step into b both ways"""
    return min(a[2], b[2]) - max(a[0], b[0]) > 0.0005 and min(a[3], b[3]) - max(a[1], b[1]) > 0.0005


def inside(point, area):
    return area[0] <= point[0] < area[2] and area[1] <= point[1] < area[3]


def near(value, wanted):
    return abs(value - wanted) < 0.0005


# DEF writes mirrored orientations as FN, FS, FE and FW.
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


def is_block(component, macros):
    return macros[component["master"]]["class"].startswith("BLOCK")


def known_masters(report, design, macros):
    unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in macros})
    report.check("masters", not unknown, "%d masters in no LEF%s" % (len(unknown), (", first " + unknown[0]) if unknown else ""))
    return not unknown


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, ok, detail):
        print("%-5s %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def check_outline(report, design, settings):
    die = " ".join("%g" % v for v in design["die"])
    wanted = " ".join("%g" % float(v) for v in setting("DIE_AREA", settings).split())
    report.check("outline", die == wanted, "die %s, flow DIE_AREA %s" % (die, wanted))


def check_banks(report, design, macros, floorplan):
    banks = {}
    for name, orient in floorplan["banks"].items():
        component = design["components"].get(name)
        if not component or component["master"] != floorplan["bank_master"] or not component["placed"]:
            report.check("bank " + name, False, "missing, unplaced or not a %s" % floorplan["bank_master"])
            continue
        seen = ORIENT.get(component["orient"], component["orient"])
        banks[name] = box(component, macros)
        report.check("bank " + name, seen == orient, "%s at (%.3f, %.3f), wanted %s" % (seen, component["x"], component["y"], orient))
    if len(banks) != 4:
        return None

    boxes = list(banks.values())
    west = sorted(boxes, key=lambda b: b[0])[:2]
    east = sorted(boxes, key=lambda b: b[0])[2:]
    south = sorted(boxes, key=lambda b: b[1])[:2]
    north = sorted(boxes, key=lambda b: b[1])[2:]
    array = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    vertical = (max(b[2] for b in west), array[1], min(b[0] for b in east), array[3])
    horizontal = (array[0], max(b[3] for b in south), array[2], min(b[1] for b in north))
    limit = floorplan["channel_max_um"]
    for name, channel, width in (("vertical channel", vertical, vertical[2] - vertical[0]),
                                 ("horizontal channel", horizontal, horizontal[3] - horizontal[1])):
        report.check(name, 0 < width <= limit, "%.3f um, at most %g" % (width, limit))
    return {"banks": boxes, "array": array, "channels": [vertical, horizontal]}


def check_srams(report, design, macros, floorplan, array):
    found = 0
    for name, component in sorted(design["components"].items()):
        if component["master"] not in floorplan["sram_masters"]:
            continue
        found += 1
        if not component["placed"]:
            report.check("sram", False, name + " is not placed")
            continue
        seen = ORIENT.get(component["orient"], component["orient"])
        area = box(component, macros)
        west = array is not None and area[2] <= array[0]
        report.check("sram", seen == floorplan["sram_orient"] and west,
                     "%s %s, east edge at %.3f, bank array from %.3f" % (name, seen, area[2], array[0] if array else 0))
    report.check("sram count", found == floorplan["sram_count"], "%d, wanted %d" % (found, floorplan["sram_count"]))


def check_bank_srams(report, design, macros, floorplan):
    """Each SRAM on the west or east edge of its pair, facing the pair's channel, in a listed row"""
    die = design["die"]
    pitch = (die[2] - die[0]) / floorplan["sram_pairs"]
    orient = floorplan["sram_orient"]
    found = 0
    wrong = []
    for name, component in sorted(design["components"].items()):
        if component["master"] not in floorplan["sram_masters"]:
            continue
        found += 1
        if not component["placed"]:
            wrong.append("%s (unplaced)" % name)
            continue
        area = box(component, macros)
        seen = ORIENT.get(component["orient"], component["orient"])
        pair = int((area[0] - die[0] + 0.001) // pitch)
        if near(area[0] - die[0], pair * pitch):
            side = "west"
        elif near(area[2] - die[0], (pair + 1) * pitch):
            side = "east"
        else:
            wrong.append("%s (x %.3f on no edge of pair %d)" % (name, area[0], pair))
            continue
        if seen != orient[side]:
            wrong.append("%s (%s on the %s of pair %d, wanted %s)" % (name, seen, side, pair, orient[side]))
        elif not any(near(area[1], row) for row in floorplan["sram_rows_um"]):
            wrong.append("%s (y %.3f in no row)" % (name, area[1]))
    report.check("sram", not wrong, "%d SRAMs in %d pairs of %.3f um, %d wrong%s" % (
        found, floorplan["sram_pairs"], pitch, len(wrong), (", first " + wrong[0]) if wrong else ""))
    report.check("sram count", found == floorplan["sram_count"], "%d, wanted %d" % (found, floorplan["sram_count"]))


def check_halo(report, design, macros, settings, defaults):
    """No cell in the band around a macro where the floorplan cut the rows"""
    halo_x = float(setting("MACRO_ROWS_HALO_X", settings, defaults))
    halo_y = float(setting("MACRO_ROWS_HALO_Y", settings, defaults))
    blocks = []
    for component in design["components"].values():
        if component["placed"] and is_block(component, macros):
            area = box(component, macros)
            blocks.append((area[0] - halo_x, area[1] - halo_y, area[2] + halo_x, area[3] + halo_y))
    inside_halo = []
    for name, component in design["components"].items():
        if not component["placed"] or is_block(component, macros):
            continue
        cell = box(component, macros)
        if any(intrudes(cell, block) for block in blocks):
            inside_halo.append(name)
    report.check("halo", blocks and not inside_halo, "%d cells within %g x %g um of %d macros%s" % (
        len(inside_halo), halo_x, halo_y, len(blocks), (", first " + sorted(inside_halo)[0]) if inside_halo else ""))


def check_closed(report, design, macros, floorplan):
    closed = floorplan["closed_um"]
    found = sorted(name for name, component in design["components"].items()
                   if component["placed"] and not is_block(component, macros) and intrudes(box(component, macros), closed))
    report.check("closed area", not found, "%d cells in (%g, %g) to (%g, %g)%s" % (
        len(found), *closed, (", first " + found[0]) if found else ""))


def check_utilization(report, design, macros, floorplan, layout):
    die = design["die"]
    banks, channels = layout["banks"], layout["channels"]
    crossing = overlap(channels[0], channels[1])
    channel_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in channels) - crossing
    region_area = (die[2] - die[0]) * (die[3] - die[1]) - sum((b[2] - b[0]) * (b[3] - b[1]) for b in banks) - channel_area

    start = 0.0
    placed = 0.0
    in_channels = 0.0
    over_banks = []
    unplaced = 0
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if component["master"] == floorplan["bank_master"]:
            continue
        area = master["size"][0] * master["size"][1]
        if not component["placed"]:
            unplaced += 1
            continue
        cell = box(component, macros)
        if any(overlap(cell, bank) > 1e-6 for bank in banks):
            over_banks.append(name)
        centre = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
        if any(inside(centre, c) for c in channels):
            in_channels += area
            continue
        placed += area
        if component["source"] != "TIMING":
            start += area

    report.check("placed", unplaced == 0, "%d cells unplaced" % unplaced)
    report.check("keep-out", not over_banks, "%d cells over a bank%s" % (len(over_banks), (", first " + over_banks[0]) if over_banks else ""))
    low, high = floorplan["start_utilization_pct"]
    value = 100 * start / region_area
    report.check("start utilization", low <= value <= high,
                 "%.1f%% of the top's own region (%.0f um2), wanted %g to %g%%" % (value, region_area, low, high))
    value = 100 * placed / region_area
    ceiling = floorplan["placed_utilization_max_pct"]
    report.check("placed utilization", value <= ceiling, "%.1f%% with repair cells, at most %g%%" % (value, ceiling))
    print("      %-22s %.0f um2 of cells in %.0f um2 of channels" % ("channels", in_channels, channel_area))


def check_bank_utilization(report, design, macros, floorplan, settings):
    """Cells that synthesis and scan made, taps and SRAMs over the core"""
    core = [float(v) for v in setting("CORE_AREA", settings).split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    start = 0.0
    placed = 0.0
    unplaced = 0
    for component in design["components"].values():
        width, height = macros[component["master"]]["size"]
        if not component["placed"]:
            unplaced += 1
            continue
        placed += width * height
        if component["source"] != "TIMING":
            start += width * height
    report.check("placed", unplaced == 0, "%d cells unplaced" % unplaced)
    low, high = floorplan["start_utilization_pct"]
    value = 100 * start / core_area
    report.check("start utilization", low <= value <= high,
                 "%.1f%% of the core (%.0f um2), wanted %g to %g%%" % (value, core_area, low, high))
    print("      %-22s %.1f%% with repair cells" % ("placed utilization", 100 * placed / core_area))


def pin_side(pin, die):
    for side, on_side in (("west", pin["x"] <= die[0] + 0.5), ("east", pin["x"] >= die[2] - 0.5),
                          ("south", pin["y"] <= die[1] + 0.5), ("north", pin["y"] >= die[3] - 0.5)):
        if on_side:
            return side
    return None


def check_pins(report, design, sides):
    die = design["die"]
    wrong = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        wanted = next((side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        if wanted is None or not pin["placed"]:
            wrong.append("%s (%s)" % (name, "no side given" if wanted is None else "unplaced"))
            continue
        seen = {"west": pin["x"] <= die[0] + 0.5, "east": pin["x"] >= die[2] - 0.5,
                "south": pin["y"] <= die[1] + 0.5, "north": pin["y"] >= die[3] - 0.5}
        if not seen[wanted]:
            wrong.append("%s (not %s)" % (name, wanted))
    count = sum(1 for pin in design["pins"].values() if not pin["special"])
    report.check("pin sides", count and not wrong, "%d signal pins, %d wrong%s" % (count, len(wrong), (", first " + wrong[0]) if wrong else ""))


def check_pin_layers(report, design, settings, defaults):
    """Pins on the west and east edges on the horizontal pin layers, the others on the vertical"""
    horizontal = setting("IO_PLACER_H", settings, defaults).split()
    vertical = setting("IO_PLACER_V", settings, defaults).split()
    die = design["die"]
    wrong = []
    count = 0
    for name, pin in sorted(design["pins"].items()):
        if pin["special"] or not pin["placed"]:
            continue
        count += 1
        side = pin_side(pin, die)
        allowed = horizontal if side in ("west", "east") else vertical
        if side is None or not pin["layers"] or not pin["layers"] <= set(allowed):
            wrong.append("%s (%s on %s)" % (name, side or "off the edge", " ".join(sorted(pin["layers"])) or "no layer"))
    report.check("pin layers", count and not wrong, "%s across, %s up and down, %d wrong%s" % (
        "/".join(horizontal), "/".join(vertical), len(wrong), (", first " + wrong[0]) if wrong else ""))


def level_of(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


def check_layers(report, design, macros, layers, settings, bank_settings, level, bank_master):
    report.check("top routing layer", settings.get("MAX_ROUTING_LAYER") == layers["top_max"],
                 "flow MAX_ROUTING_LAYER %s, wanted %s" % (settings.get("MAX_ROUTING_LAYER"), layers["top_max"]))
    report.check("bank routing layer", bank_settings.get("MAX_ROUTING_LAYER") == layers["bank_max"],
                 "bank flow MAX_ROUTING_LAYER %s, wanted %s" % (bank_settings.get("MAX_ROUTING_LAYER"), layers["bank_max"]))

    if level == "top":
        bank = macros.get(bank_master, {"layers": set()})
        high = sorted(layer for layer in bank["layers"] if level_of(layer) > level_of(layers["bank_max"]))
        report.check("bank abstract layers", bool(bank["layers"]) and not high,
                     "pins and obstructions on %s" % (" ".join(sorted(bank["layers"])) or "nothing"))

    ceiling = layers["top_max"] if level == "top" else layers["bank_max"]
    signal = set()
    for name, pin in design["pins"].items():
        if not pin["special"]:
            signal |= {layer for layer in pin["layers"] if level_of(layer) > level_of(ceiling)}
    supplies = set(layers["supply_nets"])
    for layer, nets in design["wire_layers"].items():
        if level_of(layer) > level_of(ceiling) and nets - supplies:
            signal.add(layer)
    report.check("signal layers", not signal, "signals above %s: %s" % (ceiling, " ".join(sorted(signal)) or "none"))


def check_scan(report, design, macros, scan, bank_master):
    components = design["components"]
    loads = defaultdict(list)
    driver = {}
    for net, terms in design["nets"].items():
        for comp, pin in terms:
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    loads[net].append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
                continue
            master = macros.get(components.get(comp, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin) == "OUTPUT":
                driver[net] = (comp, pin)
            else:
                loads[net].append((comp, pin))
    net_of = {}
    for net, terms in design["nets"].items():
        for term in terms:
            net_of[term] = net

    def is_buffer(comp):
        return re.match(r"(BUF|INV|HB)", components[comp]["master"]) is not None

    def clock_port(comp):
        term = (comp, "CLK")
        for _ in range(64):
            net = net_of.get(term)
            if net is None or net not in driver:
                return None
            source = driver[net]
            if source[0] == "PIN":
                return source[1]
            master = components[source[0]]["master"]
            term = (source[0], "CLK" if master.startswith("ICG") else "A")
        return None

    def scan_loads(net, depth=32):
        """Scan inputs, bank pins and ports on net, through buffers and inverters"""
        found = []
        for comp, pin in loads.get(net, []):
            bank = comp != "PIN" and components[comp]["master"] == bank_master
            if pin == "SI" or (comp == "PIN" or bank) and pin.startswith(("scan_in", "scan_out")):
                found.append((comp, pin))
            elif depth and pin == "A" and is_buffer(comp) and net_of.get((comp, "Y")):
                found += scan_loads(net_of[(comp, "Y")], depth - 1)
        return found

    def follow(net):
        """Flops on the chain from net, and the port or bank pin that ends it"""
        flops = []
        while net is not None and len(flops) <= len(components):
            step = scan_loads(net)
            if len(step) != 1:
                return flops, None
            comp, pin = step[0]
            if pin != "SI":
                return flops, step[0]
            flops.append(comp)
            net = net_of.get((comp, "QN"))
        return flops, None

    chained = set()
    balanced_lengths = []
    last_flops = []
    for index, clock in sorted(scan["chains"].items(), key=lambda item: int(item[0])):
        port = "scan_in[%s]" % index
        start = design["pins"].get(port, {}).get("net")
        flops, end = follow(start) if start else ([], None)
        clocks = {clock_port(f) for f in flops}
        ok = end == ("PIN", "scan_out[%s]" % index) and flops and clocks == {clock}
        report.check("chain %s" % index, bool(ok), "%d flops on %s, ends at %s" % (
            len(flops), "/".join(sorted(str(c) for c in clocks)) or "no clock", "/".join(end) if end else "nothing"))
        chained |= set(flops)
        if flops:
            last_flops.append(flops[-1])
        if clock == scan["balanced_clock"]:
            balanced_lengths.append(len(flops))
    if balanced_lengths:
        spread = max(balanced_lengths) - min(balanced_lengths)
        report.check("chain balance", spread <= scan["balance_flops"], "lengths %s, at most %d apart" % (
            " ".join(map(str, balanced_lengths)), scan["balance_flops"]))

    if "never_last" in scan:
        wrong = [flop for flop in last_flops if any(fnmatch.fnmatchcase(flop, p) for p in scan["never_last"])]
        report.check("chain ends", last_flops and not wrong, "%d chains end on %s%s" % (
            len(wrong), " or ".join(scan["never_last"]), (", first " + wrong[0]) if wrong else ""))

    scan_flops = {n for n, c in components.items() if any(c["master"].startswith(p) for p in scan["flop_prefixes"])}
    loose = sorted(scan_flops - chained)
    report.check("scan flops", not loose and scan_flops, "%d scan flops, %d on no chain%s" % (
        len(scan_flops), len(loose), (", first " + loose[0]) if loose else ""))

    if "bank_chains" not in scan:
        return
    wrong = []
    for bank, first in scan["bank_chains"].items():
        for chain in range(scan["chains_per_bank"]):
            flops, end = follow(design["pins"].get("scan_in[%d]" % (first + chain), {}).get("net"))
            if end != (bank, "scan_in[%d]" % chain) or flops:
                wrong.append("scan_in[%d]" % (first + chain))
            out_net = net_of.get((bank, "scan_out[%d]" % chain))
            flops, end = follow(out_net) if out_net else ([], None)
            if end != ("PIN", "scan_out[%d]" % (first + chain)) or flops:
                wrong.append("scan_out[%d]" % (first + chain))
    report.check("bank chains", not wrong, "%d ports wrong%s" % (len(wrong), (", first " + wrong[0]) if wrong else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def run(args, report):
    try:
        with open(args.targets, "rb") as handle:
            targets = tomllib.load(handle)
    except OSError as error:
        raise CannotRun("%s: %s" % (args.targets, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise CannotRun("%s: %s" % (args.targets, error))
    tables = level_targets(targets, args.level)
    settings = read_config(args.config)
    bank_settings = read_config(args.bank_config)
    defaults = read_config(args.defaults, strict=False)
    own = settings if args.level == "top" else bank_settings
    macros = read_lef(args.lef)
    design = read_def(args.def_file)

    if not known_masters(report, design, macros):
        return
    check_outline(report, design, own)
    floorplan = tables["floorplan"]
    if args.level == "top":
        layout = check_banks(report, design, macros, floorplan)
        check_srams(report, design, macros, floorplan, layout["array"] if layout else None)
        if layout:
            check_utilization(report, design, macros, floorplan, layout)
    else:
        check_bank_srams(report, design, macros, floorplan)
        check_closed(report, design, macros, floorplan)
        check_bank_utilization(report, design, macros, floorplan, own)
    check_halo(report, design, macros, own, defaults)
    check_pins(report, design, tables["pins"])
    check_pin_layers(report, design, own, defaults)
    check_layers(report, design, macros, tables["layers"], settings, bank_settings, args.level,
                 floorplan.get("bank_master"))
    check_scan(report, design, macros, tables["scan"], floorplan.get("bank_master"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--level", choices=("top", "bank"), default="top")
    parser.add_argument("--targets", required=True)
    parser.add_argument("--config", required=True, help="flow settings of the slice top")
    parser.add_argument("--bank-config", required=True)
    parser.add_argument("--defaults", required=True, help="platform settings that the flow falls back on")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        run(args, report)
    except CannotRun as error:
        print("check_floorplan: cannot run: %s" % error)
        return 1

    print("check_floorplan: %s" % ("FAIL, %d checks" % report.failures if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
