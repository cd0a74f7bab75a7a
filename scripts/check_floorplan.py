#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed slice held to floorplan and scan targets
# ============================================================================
"""Check a placed DEF of the slice top against its floorplan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        in_obs = False
        for line in open(path):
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


def statements(text, section):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}, "wire_layers": defaultdict(set)}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = [v / design["units"] for v in die]

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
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

    for statement in statements(text, "PINS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement or re.search(r"\+ USE (POWER|GROUND)", statement)
        entry = {
            "net": unescape(re.search(r"\+ NET (\S+)", statement).group(1)),
            "layers": set(re.findall(r"\+ LAYER (\w+)", statement)),
            "special": bool(special),
            "placed": bool(place),
            "direction": "OUTPUT" if "+ DIRECTION OUTPUT" in statement else "INPUT",
        }
        if place:
            entry["x"] = int(place.group(2)) / design["units"]
            entry["y"] = int(place.group(3)) / design["units"]
        design["pins"][unescape(words[1])] = entry

    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        head = statement.split("+")[0]
        design["nets"][name] = [tuple(unescape(t) for t in pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            design["wire_layers"][layer].add(name)

    for statement in statements(text, "SPECIALNETS"):
        name = unescape(statement.split()[1])
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement):
            design["wire_layers"][layer].add(name)
    return design


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for match in re.finditer(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", text, re.M):
        settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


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


def inside(point, area):
    return area[0] <= point[0] < area[2] and area[1] <= point[1] < area[3]


# DEF writes mirrored orientations as FN, FS, FE and FW.
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}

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
    wanted = " ".join("%g" % float(v) for v in settings.get("DIE_AREA", "").split())
    report.check("outline", die == wanted, "die %s, flow DIE_AREA %s" % (die, wanted or "unset"))


def check_banks(report, design, macros, targets):
    floorplan = targets["floorplan"]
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


def check_srams(report, design, macros, targets, array):
    floorplan = targets["floorplan"]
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


def check_utilization(report, design, macros, targets, layout):
    floorplan = targets["floorplan"]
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
        master = macros.get(component["master"])
        if master is None:
            report.check("masters", False, "no LEF for %s (%s)" % (component["master"], name))
            return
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


def check_pins(report, design, targets):
    die = design["die"]
    sides = targets["pins"]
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
    report.check("pin sides", not wrong, "%d signal pins, %d wrong%s" % (count, len(wrong), (", first " + wrong[0]) if wrong else ""))


def check_layers(report, design, macros, targets, settings, bank_settings):
    layers = targets["layers"]
    report.check("top routing layer", settings.get("MAX_ROUTING_LAYER") == layers["top_max"],
                 "flow MAX_ROUTING_LAYER %s, wanted %s" % (settings.get("MAX_ROUTING_LAYER"), layers["top_max"]))
    if bank_settings is not None:
        report.check("bank routing layer", bank_settings.get("MAX_ROUTING_LAYER") == layers["bank_max"],
                     "bank flow MAX_ROUTING_LAYER %s, wanted %s" % (bank_settings.get("MAX_ROUTING_LAYER"), layers["bank_max"]))

    def level(layer):
        match = re.match(r"M(\d+)$", layer)
        return int(match.group(1)) if match else 0

    bank = macros.get(targets["floorplan"]["bank_master"], {"layers": set()})
    high = sorted(layer for layer in bank["layers"] if level(layer) > level(layers["bank_max"]))
    report.check("bank abstract layers", bool(bank["layers"]) and not high,
                 "pins and obstructions on %s" % (" ".join(sorted(bank["layers"])) or "nothing"))

    signal = set()
    for name, pin in design["pins"].items():
        if not pin["special"]:
            signal |= {layer for layer in pin["layers"] if level(layer) > level(layers["top_max"])}
    supplies = set(targets["layers"]["supply_nets"])
    for layer, nets in design["wire_layers"].items():
        if level(layer) > level(layers["top_max"]) and nets - supplies:
            signal.add(layer)
    report.check("signal layers", not signal, "signals above %s: %s" % (layers["top_max"], " ".join(sorted(signal)) or "none"))


def check_scan(report, design, macros, targets):
    scan = targets["scan"]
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

    bank_master = targets["floorplan"]["bank_master"]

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
    core_lengths = []
    for index, clock in sorted(scan["chains"].items(), key=lambda item: int(item[0])):
        port = "scan_in[%s]" % index
        start = design["pins"].get(port, {}).get("net")
        flops, end = follow(start) if start else ([], None)
        clocks = {clock_port(f) for f in flops}
        ok = end == ("PIN", "scan_out[%s]" % index) and flops and clocks == {clock}
        report.check("chain %s" % index, bool(ok), "%d flops on %s, ends at %s" % (
            len(flops), "/".join(sorted(str(c) for c in clocks)) or "no clock", "/".join(end) if end else "nothing"))
        chained |= set(flops)
        if clock == scan["balanced_clock"]:
            core_lengths.append(len(flops))
    if core_lengths:
        spread = max(core_lengths) - min(core_lengths)
        report.check("chain balance", spread <= scan["balance_flops"], "lengths %s" % " ".join(map(str, core_lengths)))

    scan_flops = {n for n, c in components.items() if any(c["master"].startswith(p) for p in scan["flop_prefixes"])}
    loose = sorted(scan_flops - chained)
    report.check("scan flops", not loose and scan_flops, "%d scan flops, %d on no chain%s" % (
        len(scan_flops), len(loose), (", first " + loose[0]) if loose else ""))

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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--bank-config")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    with open(args.targets, "rb") as handle:
        targets = tomllib.load(handle)
    settings = read_config(args.config)
    bank_settings = read_config(args.bank_config) if args.bank_config else None
    macros = read_lef(args.lef)
    design = read_def(args.def_file)

    report = Report()
    check_outline(report, design, settings)
    layout = check_banks(report, design, macros, targets)
    check_srams(report, design, macros, targets, layout["array"] if layout else None)
    if layout:
        check_utilization(report, design, macros, targets, layout)
    check_pins(report, design, targets)
    check_layers(report, design, macros, targets, settings, bank_settings)
    check_scan(report, design, macros, targets)

    print("check_floorplan: %s" % ("FAIL, %d checks" % report.failures if report.failures else "PASS"))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
