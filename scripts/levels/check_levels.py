#!/usr/bin/env python3
# ============================================================================
# check_levels.py
# Utilization, SLVT share and summed IR drop of both levels
# ============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell figures
# ----------------------------------------------------------------------------

FIGURE_LINES = {
    "level": r"level (\S+)",
    "core":  r"core (\d+\.\d+) (\d+\.\d+) area (\d+\.\d+)",
    "cells": r"cells (logic|tap|fill|macro) (\S+) count (\d+) area (\d+\.\d+)",
    "end":   r"end",
}


def read_figures(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    level = core = None
    cells = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        kind = line.split()[0]
        match = re.fullmatch(FIGURE_LINES[kind], line) if kind in FIGURE_LINES and not ended else None
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        if kind == "level":
            level = match.group(1)
        elif kind == "core":
            core = float(match.group(3))
        elif kind == "cells":
            cell_kind, flavour, count, area = match.groups()
            cells[(cell_kind, flavour)] = (int(count), float(area))
        else:
            ended = True
    if not ended:
        raise ReportError(f"{path}: the session did not finish (no end line)")
    if level is None or core is None or not any(kind == "logic" for kind, _ in cells):
        raise ReportError(f"{path}: no level, core or logic cell section")
    return level, core, cells


def summarize(level, core, cells):
    logic = sum(count for (kind, _), (count, _) in cells.items() if kind == "logic")
    slvt = sum(count for (kind, flavour), (count, _) in cells.items() if kind == "logic" and flavour == "SL")
    standard_area = sum(area for (kind, _), (_, area) in cells.items() if kind in ("logic", "tap"))
    macro_area = sum(area for (kind, _), (_, area) in cells.items() if kind == "macro")
    return dict(level=level, logic=logic, slvt=slvt, standard_area=standard_area,
                macro_area=macro_area, core=core,
                utilization=100.0 * (standard_area + macro_area) / core)


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------

IR_FIELDS = {
    "net":    r"Net\s+: (\S+)",
    "supply": r"Supply voltage\s+: (\S+) V",
    "worst":  r"Worstcase IR drop: (\S+) V",
    "pct":    r"Percentage drop\s+: (\S+) %",
}


def read_ir(folder, rail):
    """Worst static drop of one rail in volts, from the sign-off IR log, checked
    against the lowest (VDD) or highest (VSS) node voltage in its table."""
    log = Path(folder) / f"{rail}.log"
    table = Path(folder) / f"{rail}.voltage.csv"
    for path in (log, table):
        if not path.is_file():
            raise ReportError(f"{path}: missing")
    text = log.read_text()
    block = re.search(r"#+ IR report #+\n(.*?)\n#+\n", text, re.S)
    if not block:
        raise ReportError(f"{log}: no IR report section")
    fields = {}
    for line in block.group(1).splitlines():
        for name, pattern in IR_FIELDS.items():
            match = re.fullmatch(pattern, line.strip())
            if match:
                fields[name] = match.group(1)
    missing = set(IR_FIELDS) - set(fields)
    if missing:
        raise ReportError(f"{log}: IR report lacks {', '.join(sorted(missing))}")
    if fields["net"] != rail:
        raise ReportError(f"{log}: IR report is for {fields['net']}, not {rail}")
    worst = float(fields["worst"])

    with table.open() as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames is None or "Voltage" not in rows.fieldnames:
            raise ReportError(f"{table}: no Voltage column")
        voltages = [float(row["Voltage"]) for row in rows]
    if not voltages:
        raise ReportError(f"{table}: no nodes")
    supply = float(fields["supply"])
    table_worst = supply - min(voltages) if supply > 0 else max(voltages) - supply
    if abs(table_worst - worst) > 1e-4:
        raise ReportError(f"{log}: worst drop {worst * 1e3:.3f} mV, but its table gives "
                          f"{table_worst * 1e3:.3f} mV")
    return table_worst, float(fields["pct"]), supply


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-figures", required=True)
    parser.add_argument("--lane-ir", required=True, help="sign-off ir folder of the partition")
    parser.add_argument("--top-figures")
    parser.add_argument("--top-ir", help="sign-off ir folder of the top")
    parser.add_argument("--utilization", type=float, default=53.0, help="partition target, %%")
    parser.add_argument("--utilization-below", type=float, default=3.0, help="points allowed under")
    parser.add_argument("--utilization-above", type=float, default=2.0, help="points allowed over")
    parser.add_argument("--slvt", type=float, default=25.0, help="largest SLVT share, %%")
    parser.add_argument("--ir", type=float, default=2.0, help="largest summed drop per rail, %%")
    args = parser.parse_args()

    misses = []
    try:
        levels = [summarize(*read_figures(args.lane_figures))]
        if args.top_figures:
            top_level, top_core, top_cells = read_figures(args.top_figures)
            levels.append(summarize(top_level, top_core, top_cells))
            copies = top_cells.get(("macro", levels[0]["level"]), (0, 0.0))[0]
    except ReportError as error:
        print(f"ERROR {error}")
        return 2

    print("Utilization is standard-cell area (taps, buffers and clock tree included, fillers")
    print("and decaps not) plus macro area, over the core area. Cells are counted without")
    print("fillers, decaps and taps.")
    print()
    print(f"{'level':<14} {'cells':>7} {'SLVT':>6} {'SLVT %':>7} {'cells um2':>10} "
          f"{'macros um2':>11} {'core um2':>10} {'util %':>7}")
    for level in levels:
        share = 100.0 * level["slvt"] / level["logic"]
        print(f"{level['level']:<14} {level['logic']:>7} {level['slvt']:>6} {share:>7.2f} "
              f"{level['standard_area']:>10.1f} {level['macro_area']:>11.1f} {level['core']:>10.1f} "
              f"{level['utilization']:>7.2f}")
        if share > args.slvt:
            misses.append(f"{level['level']}: SLVT share {share:.2f}% over {args.slvt:.0f}%")

    lane = levels[0]
    low = args.utilization - args.utilization_below
    high = args.utilization + args.utilization_above
    if not low <= lane["utilization"] <= high:
        misses.append(f"{lane['level']}: utilization {lane['utilization']:.2f}% outside "
                      f"{low:.0f} to {high:.0f}% (target {args.utilization:.0f}%)")

    if args.top_figures:
        if copies < 1:
            misses.append(f"{levels[1]['level']} holds no {lane['level']}")
        logic = copies * lane["logic"] + levels[1]["logic"]
        slvt = copies * lane["slvt"] + levels[1]["slvt"]
        share = 100.0 * slvt / logic
        print(f"{'both levels':<14} {logic:>7} {slvt:>6} {share:>7.2f}   ({copies} partitions)")
        if share > args.slvt:
            misses.append(f"both levels: SLVT share {share:.2f}% over {args.slvt:.0f}%")

    # The cell figures stand even when an IR report is missing
    try:
        rails = {}
        for rail in ("VDD", "VSS"):
            rails[rail] = [read_ir(args.lane_ir, rail)]
            if args.top_ir:
                rails[rail].append(read_ir(args.top_ir, rail))
    except ReportError as error:
        print()
        for miss in misses:
            print(f"MISS {miss}")
        print(f"ERROR {error}")
        return 2

    supply = rails["VDD"][0][2]
    if any(abs(drop[2] - supply) > 1e-6 for drop in rails["VDD"]):
        misses.append("VDD: the levels were analysed at different supplies")
    print()
    print(f"Static IR drop at {supply} V, worst node of each level:")
    print(f"{'rail':<5} {'partition mV':>13} {'%':>6} {'top mV':>8} {'%':>6} {'sum %':>7} {'limit %':>8}")
    for rail, drops in rails.items():
        lane_volts, lane_pct, _ = drops[0]
        if len(drops) > 1:
            top_volts, top_pct, _ = drops[1]
            total = 100.0 * (lane_volts + top_volts) / supply
            print(f"{rail:<5} {lane_volts * 1e3:>13.3f} {lane_pct:>6.2f} {top_volts * 1e3:>8.3f} "
                  f"{top_pct:>6.2f} {total:>7.2f} {args.ir:>8.2f}")
            if total > args.ir:
                misses.append(f"{rail}: summed drop {total:.2f}% over {args.ir:.2f}%")
        else:
            print(f"{rail:<5} {lane_volts * 1e3:>13.3f} {lane_pct:>6.2f} {'-':>8} {'-':>6} {'-':>7} "
                  f"{args.ir:>8.2f}")
    if not args.top_ir:
        print("The summed drop is not judged without the top's report.")

    if misses:
        print()
        for miss in misses:
            print(f"MISS {miss}")
        print(f"FAIL levels: {len(misses)} misses")
        return 1
    print("PASS levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
