#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : generates the manifest of the hand-off views
# ============================================================================
"""Write the manifest of the hand-off folder, one line per view."""

import argparse
import csv
import hashlib
import os
import subprocess
import sys

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Both levels hold SRAMs with typical-only Liberty views, and the timing
# views and reports rest on them. The top was routed and extracted on the
# bank abstract rather than the bank layout, and the report of the tree
# estimates its wires from placement.
SRAM = "typical-only SRAM model"
ABSTRACT = "bank abstract"
PLACED = "placed wire estimate"

# File, levels it comes from, what rests on an estimate, description
VIEWS = [
    ("strand_bank.lef",              ("bank",),        (),               "bank abstract"),
    ("strand_bank.gds",              ("bank",),        (),               "bank layout"),
    ("strand_bank_slow.lib",         ("bank",),        (SRAM,),          "bank timing, SS"),
    ("strand_bank_typical.lib",      ("bank",),        (SRAM,),          "bank timing, TT"),
    ("strand_bank_fast.lib",         ("bank",),        (SRAM,),          "bank timing, FF"),
    ("strand_bank.v",                ("bank",),        (),               "bank netlist"),
    ("strand_bank.spef",             ("bank",),        (),               "bank parasitics"),
    ("strand_bank.func.sdc",         ("bank",),        (),               "partition budgets, func, all four banks"),
    ("strand_bank.shift.sdc",        ("bank",),        (),               "partition budgets, shift, all four banks"),
    ("strand_slice.gds",             ("top", "bank"),  (ABSTRACT,),      "slice layout, four banks merged"),
    ("strand_slice_flat.v",          ("top", "bank"),  (),               "flat netlist, top and bank"),
    ("strand_slice.spef",            ("top",),         (ABSTRACT,),      "top parasitics"),
    ("strand_slice.func.sdc",        ("top",),         (),               "top constraints, func"),
    ("strand_slice.shift.sdc",       ("top",),         (),               "top constraints, shift"),
    ("clock_htree.tcl",              ("top",),         (),               "H-tree script as it ran"),
    ("strand_slice_taps_cts.rpt",    ("top",),         (SRAM, PLACED),   "bank tap arrivals after the tree, SS"),
    ("strand_slice_taps_routed.rpt", ("top",),         (SRAM, ABSTRACT), "bank tap arrivals, routed, SS"),
]

MANIFEST = "manifest.txt"

# Stages whose database is a final layout. A trial is never handed off.
LAYOUT_STAGES = ("route", "eco", "final")


class ManifestError(Exception):
    pass


# ----------------------------------------------------------------------------
# Runs and commit
# ----------------------------------------------------------------------------


def last_layout_runs(path):
    """The last final-layout run of each level, with its recorded commit"""
    runs = {}
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            if row["stage"] in LAYOUT_STAGES and not row["note"].startswith("trial"):
                runs[row["level"]] = (row["run"], row["commit"])
    return runs


def recorded_commit(path, run):
    with open(path, newline="") as handle:
        commits = [row["commit"] for row in csv.DictReader(handle) if row["run"] == run]
    if not commits:
        raise ManifestError("run %s is not in %s" % (run, path))
    return commits[-1]


def git(*words):
    result = subprocess.run(("git",) + words, capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError("git %s: %s" % (" ".join(words), result.stderr.strip()))
    return result.stdout.strip()


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_folder(folder):
    present = set(os.listdir(folder)) - {MANIFEST}
    expected = {view[0] for view in VIEWS}
    missing = sorted(expected - present)
    unknown = sorted(present - expected)
    empty = sorted(name for name in expected & present if os.path.getsize(os.path.join(folder, name)) == 0)
    faults = []
    if missing:
        faults.append("missing: " + ", ".join(missing))
    if empty:
        faults.append("empty: " + ", ".join(empty))
    if unknown:
        faults.append("not a known view: " + ", ".join(unknown))
    if faults:
        raise ManifestError("%s: %s" % (folder, "; ".join(faults)))


# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------


def write_manifest(folder, runs, head, dirty):
    commit = head[:12] + ("+dirty" if dirty else "")
    rows = [("file", "bytes", "sha256", "run", "commit", "basis", "view")]
    for name, levels, basis, description in VIEWS:
        path = os.path.join(folder, name)
        run = "+".join(runs[level][0] for level in levels)
        estimate = "estimate: " + ", ".join(basis) if basis else "-"
        rows.append((name, str(os.path.getsize(path)), sha256(path), run, commit, estimate, description))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]

    lines = [
        "strand_slice hand-off views",
        "%-9s %s, working tree %s" % ("commit", head, "dirty" if dirty else "clean"),
    ]
    for level in ("bank", "top"):
        run, recorded = runs[level]
        lines.append("%-9s %s, recorded at commit %s" % (level + " run", run, recorded))
    lines.append("")
    for row in rows:
        cells = [row[0].ljust(widths[0]), row[1].rjust(widths[1])]
        cells += [cell.ljust(width) for cell, width in zip(row[2:], widths[2:])]
        lines.append("  ".join(cells).rstrip())

    text = "\n".join(lines) + "\n"
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        handle.write(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", default="build/handoff", help="hand-off folder")
    parser.add_argument("--runs", default="runs/runs.csv", help="table of runs")
    parser.add_argument("--bank-run", help="bank run, instead of the last in the table")
    parser.add_argument("--top-run", help="top run, instead of the last in the table")
    args = parser.parse_args()

    try:
        check_folder(args.dir)
        runs = last_layout_runs(args.runs)
        for level, chosen in (("bank", args.bank_run), ("top", args.top_run)):
            if chosen:
                runs[level] = (chosen, recorded_commit(args.runs, chosen))
            if level not in runs:
                raise ManifestError("no final layout of the %s in %s" % (level, args.runs))
        head = git("rev-parse", "HEAD")
        dirty = git("status", "--porcelain", "--untracked-files=no") != ""
        print(write_manifest(args.dir, runs, head, dirty), end="")
    except (ManifestError, OSError) as error:
        print("handoff_manifest: %s" % error, file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
