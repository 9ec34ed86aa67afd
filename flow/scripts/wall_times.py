#!/usr/bin/env python3
# ============================================================================
# wall_times.py : wall time of each step of a make signoff run
# ============================================================================
# Usage: wall_times.py BUILD START_EPOCH [END_EPOCH]
#
# Reads the times at which the run left its stamps (build/flow/LEVEL/stamps,
# the revision B stamps and the hand-off's) and its sign-off folders
# (build/signoff/NAME/.signoff at the start of a run, report.json at its
# end), and prints an RST table of every step with its start, end and
# length in minutes from the run's start. A step starts when the step
# before it in its level ends; a level's first stage starts with the run,
# the top's synthesis when the later of the partitions' views is written,
# a revision B ECO when both its synthesis and its level's final layout are
# done. The script fails on a missing folder or stamp, so that a step that
# did not run is never read as one that took no time.

import os
import sys

STAGES = ["synth", "floorplan", "globalplace", "place", "cts", "grt", "route", "eco",
          "final", "views"]
LEVELS = ["gather_bank", "decode_pack", "svd_top"]


def stamp_time(folder, stage, required=True):
    found = [f for f in os.listdir(folder) if f.split(".")[0] == stage] if os.path.isdir(folder) else []
    if not found:
        if required:
            sys.exit(f"wall_times: no {stage} stamp in {folder}")
        return None
    return max(os.path.getmtime(os.path.join(folder, f)) for f in found)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: wall_times.py BUILD START_EPOCH [END_EPOCH]")
    build = sys.argv[1]
    start = float(sys.argv[2])
    end = float(sys.argv[3]) if len(sys.argv) == 4 else None
    rows = []

    def add(name, begin, finish):
        rows.append((finish, name, begin))

    ends = {}
    for level in LEVELS:
        folder = os.path.join(build, "flow", level, "stamps")
        previous = start
        if level == "svd_top":
            previous = max(ends[("gather_bank", "views")], ends[("decode_pack", "views")])
        for stage in STAGES:
            if level == "svd_top" and stage == "views":
                continue
            when = stamp_time(folder, stage)
            ends[(level, stage)] = when
            add(f"{level} {stage}", previous, when)
            previous = when

    for level in ["gather_bank", "svd_top"]:
        folder = os.path.join(build, "flow", level, "revb", "stamps")
        synth = stamp_time(folder, "synth")
        add(f"{level} revision B synthesis", start, synth)
        eco = stamp_time(folder, "eco")
        add(f"{level} revision B ECO", max(synth, ends[(level, "final")]), eco)
        ends[(level, "revb")] = eco
        if level == "gather_bank":
            views = stamp_time(folder, "views")
            add("gather_bank revision B views", eco, views)

    handoff = os.path.join(build, "flow", "handoff", "stamps")
    if not os.path.isdir(handoff):
        sys.exit(f"wall_times: no hand-off stamps in {handoff}")
    for name in sorted(os.listdir(handoff)):
        when = os.path.getmtime(os.path.join(handoff, name))
        add(f"hand-off {name.split('.')[0]}", None, when)

    signoff = os.path.join(build, "signoff")
    for name in sorted(os.listdir(signoff)):
        folder = os.path.join(signoff, name)
        if not os.path.isdir(folder):
            continue
        begin = os.path.join(folder, ".signoff")
        report = os.path.join(folder, "report.json")
        if not os.path.exists(begin):
            sys.exit(f"wall_times: {folder} has no .signoff marker")
        finish = os.path.getmtime(report) if os.path.exists(report) else None
        if finish is None:
            rows.append((float("inf"), f"signoff run {name} (no report.json: it did not end)",
                         os.path.getmtime(begin)))
        else:
            add(f"signoff run {name}", os.path.getmtime(begin), finish)

    def clock(t):
        if t is None:
            return ""
        if t == float("inf"):
            return "none"
        minutes = int(round((t - start) / 60))
        return f"{minutes // 60}:{minutes % 60:02d}"

    print("=" * 44 + "  " + "=" * 7 + "  " + "=" * 7 + "  " + "=" * 7)
    print(f"{'Step':44}  {'Start':7}  {'End':7}  {'Minutes':7}")
    print("=" * 44 + "  " + "=" * 7 + "  " + "=" * 7 + "  " + "=" * 7)
    for finish, name, begin in sorted(rows, key=lambda r: r[0]):
        length = ""
        if begin is not None and finish != float("inf"):
            length = f"{(finish - begin) / 60:.0f}"
        print(f"{name:44}  {clock(begin):7}  {clock(finish):7}  {length:7}")
    print("=" * 44 + "  " + "=" * 7 + "  " + "=" * 7 + "  " + "=" * 7)
    if end is not None:
        print(f"\nWhole run: {clock(end)} (h:mm).")


if __name__ == "__main__":
    main()
