#!/usr/bin/env python3
# ============================================================================
# drc_whole.py : the kit's rules over the whole die of one GDS
# ============================================================================
# Usage: drc_whole.py --label NAME --gds GDS --out FOLDER [--timeout MIN]
#                     [--window UM] [--halo UM] [--jobs N] [--no-stock]
#
# The sign-off's drc check reads a sample of windows of a large die. This
# check covers the whole die:
# - the flow's KLayout deck runs on every window of a tiling of the die
#   (flow/checks/drc_windows.py: 20 um windows, each cut flat with a halo of
#   1 um, N at a time); a marker counts in the window that holds its centre,
#   so each counts once and those at the cut edges, in the halo, not at all;
#   the flow's deck on a whole die took over 20 minutes and 7 GB on one
#   rule of the bank, so it is not run whole;
# - the project's deck flow/checks/drc_short_edges.drc runs on the whole
#   die at once.
# It counts the markers of each rule and gives up to five places of each,
# west to east (a marker inside a cell, which only the project's deck can
# give, is placed in the cell's frame).
#
# Verdict, one line "DRC-WHOLE PASS|FAIL NAME: ...":
# - any marker of the project's deck fails;
# - a marker of the flow's deck fails, unless its rule is one that stock
#   layouts break too, checked the same way: the flow's design gcd, and
#   every cell of the kit's libraries on its own
#   (flow/checks/drc_stock_rules.txt, written by drc_stock_rules.sh); those
#   are counted and printed, not judged.
# A missing GDS, window or report, a deck that exits with an error or runs
# past the time-out, or a marker that cannot be read fails the check (exit 2).

import argparse
import concurrent.futures
import os
import shutil
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

CHECKS = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FLOW_DECK = os.path.join(FLOW_HOME, "platforms/asap7/drc/asap7.lydrc")
OWN_DECK = os.path.join(CHECKS, "drc_short_edges.drc")
WINDOWS = os.path.join(CHECKS, "drc_windows.py")
STOCK = os.path.join(CHECKS, "drc_stock_rules.txt")
PLACES = 5


class CannotRun(Exception):
    pass


def rule_name(name, description):
    """The rule's name as the deck gives it; a blank name takes the
    description's head (the flow's deck gives M1.S.2 a blank name)."""
    text = (name or "").strip().strip("'").strip()
    if not text:
        text = (description or "").strip().strip("'").strip()
    text = text.split(" :")[0].strip()
    if not text:
        raise CannotRun(f"a category with neither name nor description ({name!r})")
    return text.split()[0]


NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def place(value):
    """Centre of a marker's bounding box, in um, in its cell's frame."""
    body = value.split(":", 1)[1] if ":" in value else ""
    numbers = [float(n) for n in NUMBER.findall(body)]
    if len(numbers) < 2 or len(numbers) % 2:
        raise CannotRun(f"marker not read: {value!r}")
    xs, ys = numbers[0::2], numbers[1::2]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


def read_report(path):
    """{rule: [places]} of a KLayout report database. A place is (cell, x, y):
    the deck works on the hierarchy and gives a marker inside a cell once, in
    the cell's own frame, and cell is None for the top cell."""
    if not os.path.isfile(path):
        raise CannotRun(f"no report {path}")
    try:
        root = ET.parse(path).getroot()
    except ET.ParseError as error:
        raise CannotRun(f"{path} not read: {error}")
    def key_of(text):
        # Items name their category in quotes, the list of categories does not
        return (text or "").strip().strip("'").strip()

    names = {}
    for category in root.iter("category"):
        key = category.findtext("name")
        if key is None:
            continue
        names[key_of(key)] = rule_name(key, category.findtext("description"))
    top = (root.findtext("top-cell") or "").strip()
    found = {}
    for item in root.iter("item"):
        key = key_of(item.findtext("category"))
        if key not in names:
            raise CannotRun(f"{path}: an item of an unknown category {key!r}")
        values = [v.text or "" for v in item.iter("value")]
        if not values:
            raise CannotRun(f"{path}: an item of {names[key]} without a place")
        cell = (item.findtext("cell") or "").strip()
        found.setdefault(names[key], []).append(
            (None if cell in ("", top) else cell,) + place(values[0]))
    return found


def read_stock(path):
    if path is None:
        return set()
    if not os.path.isfile(path):
        raise CannotRun(f"no list of the stock layouts' rules ({path})")
    rules = set()
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                rules.add(line.split()[0])
    if not rules:
        raise CannotRun(f"{path} names no rule")
    return rules


def run(command, log, timeout, what):
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout * 60).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{what} ran past {timeout} minutes")
    if status != 0:
        raise CannotRun(f"{what} exited with {status} ({log})")


def flow_deck_window(job):
    """The flow's deck on one window; the markers whose centre lies in the
    window without its halo."""
    name, core, folder, timeout = job
    gds = os.path.join(folder, name)
    report = gds[:-4] + ".lyrdb"
    run(["klayout", "-b", "-zz", "-rd", f"in_gds={gds}", "-rd", f"report_file={report}",
         "-r", FLOW_DECK], gds[:-4] + ".log", timeout, f"the flow's deck on {name}")
    found = read_report(report)
    os.remove(gds)
    kept = {}
    for rule, places in found.items():
        for cell, x, y in places:
            if cell is not None:
                raise CannotRun(f"{report}: a marker of {rule} in cell {cell} of a flat window")
            if core[0] <= x < core[2] and core[1] <= y < core[3]:
                kept.setdefault(rule, []).append((None, x, y))
    return kept


def run_decks(gds, out, timeout, window, halo, jobs):
    own_report = os.path.join(out, "short_edges.lyrdb")
    folder = os.path.join(out, "windows")
    if os.path.exists(own_report):
        os.remove(own_report)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        own = pool.submit(run, ["klayout", "-b", "-rd", f"input={gds}", "-rd", f"report={own_report}",
                                "-r", OWN_DECK], os.path.join(out, "short_edges.log"), timeout,
                          "the short-edge deck")
        run(["klayout", "-b", "-r", WINDOWS, "-rd", f"gds={gds}", "-rd", f"out={folder}",
             "-rd", f"window={window}", "-rd", f"halo={halo}"],
            os.path.join(out, "windows.log"), timeout, "the cut into windows")
        listing = os.path.join(folder, "windows.txt")
        if not os.path.isfile(listing):
            raise CannotRun(f"no {listing}")
        windows = []
        with open(listing) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 5:
                    raise CannotRun(f"{listing}: line not read: {line!r}")
                windows.append((fields[0], tuple(float(v) for v in fields[1:]), folder, timeout))
        if not windows:
            raise CannotRun(f"{listing} lists no window")
        flow = {}
        for kept in pool.map(flow_deck_window, windows):
            for rule, places in kept.items():
                flow.setdefault(rule, []).extend(places)
        own.result()
    return flow, read_report(own_report), len(windows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=240.0, help="minutes, for each deck run")
    parser.add_argument("--window", type=float, default=20.0, help="um")
    parser.add_argument("--halo", type=float, default=1.0, help="um")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--no-stock", action="store_true",
                        help="judge every rule (drc_stock_rules.sh, which writes the list)")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    summary_path = os.path.join(args.out, "summary.txt")
    lines = []
    try:
        if not os.path.isfile(args.gds):
            raise CannotRun(f"no GDS {args.gds}")
        stock = read_stock(None if args.no_stock else STOCK)
        flow, own, windows = run_decks(os.path.abspath(args.gds), args.out, args.timeout,
                                       args.window, args.halo, args.jobs)
    except CannotRun as error:
        line = f"DRC-WHOLE FAIL {args.label}: cannot run: {error}"
        print(line)
        with open(summary_path, "w") as file:
            file.write(line + "\n")
        return 2

    judged = {f"own/{rule}": places for rule, places in own.items()}
    judged.update({rule: places for rule, places in flow.items() if rule not in stock})
    noted = {rule: places for rule, places in flow.items() if rule in stock}
    count = sum(len(places) for places in judged.values())
    stock_count = sum(len(places) for places in noted.values())
    verdict = "FAIL" if count else "PASS"
    lines.append(f"DRC-WHOLE {verdict} {args.label}: {count:,} markers in {len(judged)} rules "
                 f"over the whole die ({windows} windows; {sum(len(p) for p in own.values()):,} of them from the "
                 f"short-edge deck); {stock_count:,} more in {len(noted)} rules that stock "
                 f"layouts break too, not judged")
    for title, rules in (("judged", judged), ("stock, not judged", noted)):
        for rule in sorted(rules, key=lambda r: (-len(rules[r]), r)):
            places = sorted(rules[rule], key=lambda p: (p[0] or "", p[1], p[2]))
            shown = "; ".join(f"{cell + ' at ' if cell else ''}({x:.3f}, {y:.3f})"
                              for cell, x, y in places[:PLACES])
            lines.append(f"  {title}: {rule} {len(places):,} markers, at {shown} um")
    text = "\n".join(lines)
    print(text)
    with open(summary_path, "w") as file:
        file.write(text + "\n")
    return 1 if count else 0


if __name__ == "__main__":
    sys.exit(main())
