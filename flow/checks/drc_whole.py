#!/usr/bin/env python3
# ============================================================================
# drc_whole.py : the kit's rules over the whole die of one GDS
# ============================================================================
# Usage: drc_whole.py --label NAME --gds GDS --out FOLDER [--timeout MIN] [--no-stock]
#
# The sign-off's drc check reads a sample of 10 um windows of a large die.
# This check runs the flow's KLayout deck and the project's deck
# flow/checks/drc_short_edges.drc over the whole die, counts the markers of
# each rule, and gives up to five places of each (the top cell's first, west
# to east; a marker inside a cell is given once, in the cell's frame).
#
# Verdict, one line "DRC-WHOLE PASS|FAIL NAME: ...":
# - any marker of the project's deck fails;
# - a marker of the flow's deck fails, unless its rule is one that a stock
#   block of the flow breaks too (flow/checks/drc_stock_rules.txt, written by
#   flow/checks/drc_stock_rules.sh); those are counted and printed, not judged.
# A missing GDS or report, a deck that exits with an error or runs past the
# time-out, or a marker that cannot be read fails the check (exit 2).

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

CHECKS = os.path.dirname(os.path.abspath(__file__))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
FLOW_DECK = os.path.join(FLOW_HOME, "platforms/asap7/drc/asap7.lydrc")
OWN_DECK = os.path.join(CHECKS, "drc_short_edges.drc")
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
        raise CannotRun(f"no list of the stock block's rules ({path})")
    rules = set()
    with open(path) as file:
        for line in file:
            line = line.split("#", 1)[0].strip()
            if line:
                rules.add(line.split()[0])
    if not rules:
        raise CannotRun(f"{path} names no rule")
    return rules


def run_decks(gds, out, timeout):
    flow_report = os.path.join(out, "flow_deck.lyrdb")
    own_report = os.path.join(out, "short_edges.lyrdb")
    for path in (flow_report, own_report):
        if os.path.exists(path):
            os.remove(path)
    commands = {
        "flow deck": (["klayout", "-b", "-zz", "-rd", f"in_gds={gds}",
                       "-rd", f"report_file={flow_report}", "-r", FLOW_DECK],
                      os.path.join(out, "flow_deck.log")),
        "short-edge deck": (["klayout", "-b", "-rd", f"input={gds}",
                             "-rd", f"report={own_report}", "-r", OWN_DECK],
                            os.path.join(out, "short_edges.log")),
    }
    running = {}
    for name, (command, log) in commands.items():
        running[name] = subprocess.Popen(command, stdout=open(log, "w"),
                                         stderr=subprocess.STDOUT)
    for name, process in running.items():
        try:
            status = process.wait(timeout=timeout * 60)
        except subprocess.TimeoutExpired:
            for other in running.values():
                other.kill()
            raise CannotRun(f"the {name} ran past {timeout} minutes")
        if status != 0:
            raise CannotRun(f"the {name} exited with {status} ({commands[name][1]})")
    return read_report(flow_report), read_report(own_report)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=float, default=240.0, help="minutes")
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
        flow, own = run_decks(os.path.abspath(args.gds), args.out, args.timeout)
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
                 f"over the whole die ({sum(len(p) for p in own.values()):,} of them from the "
                 f"short-edge deck); {stock_count:,} more in {len(noted)} rules that a stock "
                 f"block breaks too, not judged")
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
