#!/usr/bin/env python3
# ============================================================================
# check_targets.py
# Judge flat timing, clock and Gray pointer reports
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report reading
# ----------------------------------------------------------------------------

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"

RECORDS = {
    "session":    rf"session {NAME} (func|shift) (SS|FF)",
    "parasitics": rf"parasitics unannotated (\d+) unloaded (\d+) partial (\d+)",
    "check":      rf"(setup|hold) wns {NUMBER} tns {NUMBER} failing_endpoints (\d+)",
    "path":       rf"path (setup|hold) (\d+) {NUMBER} {NAME} {NAME} {NAME} {NAME}",
    "internal":   rf"internal (setup|hold) {NAME} (none|{NUMBER})",
    "group":      rf"group {NAME} {NAME} sinks (\d+) srams (\d+) min {NUMBER} max {NUMBER} "
                  rf"mean {NUMBER} min_pin {NAME} max_pin {NAME}",
    "boundary":   rf"boundary {NAME} {NAME} (core_clk|rx_clk) {NUMBER}",
    "bit":        rf"bit (write|read) {NAME} {NAME} launch {NUMBER} data {NUMBER} "
                  rf"arrival {NUMBER} capture {NUMBER}",
    "end":        r"end",
}


def read_report(path, allowed):
    """Records of a report, each as (kind, fields). Every line must parse."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    records = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        kind = line.split()[0]
        if kind in ("setup", "hold"):
            kind = "check"
        pattern = RECORDS.get(kind) if kind in allowed else None
        match = re.fullmatch(pattern, line) if pattern else None
        if not match:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        records.append((kind, match.groups()))
    kinds = [kind for kind, _ in records]
    if not kinds or kinds[0] != "session":
        raise ReportError(f"{path}: no session line first")
    if kinds[-1] != "end" or kinds.count("end") != 1:
        raise ReportError(f"{path}: the session did not finish (no end line)")
    return records


def of_kind(records, kind):
    return [fields for found, fields in records if found == kind]


def need(records, kind, path):
    found = of_kind(records, kind)
    if not found:
        raise ReportError(f"{path}: no {kind} section")
    return found


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def check_flat(args):
    misses = []
    rows = []
    internal = {}
    for path in args.reports:
        records = read_report(path, {"session", "parasitics", "check", "path", "internal", "end"})
        level, mode, corner = records[0][1]
        unannotated, unloaded, partial = map(int, need(records, "parasitics", path)[0])
        if unannotated or partial:
            misses.append(f"{level} {mode} {corner}: {unannotated} loaded drivers without "
                          f"parasitics, {partial} partly annotated")

        checks = {check: (float(wns), float(tns), int(failing))
                  for check, wns, tns, failing in need(records, "check", path)}
        for check, margin in (("setup", args.setup_margin), ("hold", args.hold_margin)):
            if check not in checks:
                raise ReportError(f"{path}: no {check} line")
            wns, tns, failing = checks[check]
            rows.append((level, mode, corner, check, wns, tns, failing))
            if wns < margin:
                misses.append(f"{level} {mode} {corner} {check}: worst slack {wns:.1f} ps "
                              f"below {margin:.1f}, TNS {tns:.1f} ps, {failing} endpoints failing")
                for found, rank, slack, start_clock, end_clock, start, end in of_kind(records, "path"):
                    if found == check and float(slack) < margin:
                        misses.append(f"    {slack:>9} ps  {start_clock} -> {end_clock}  {start} -> {end}")

        for check, partition, slack, _ in need(records, "internal", path):
            internal[(mode, corner, check, partition)] = slack

    print(f"{'level':<14} {'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11} {'failing':>8}")
    for level, mode, corner, check, wns, tns, failing in rows:
        print(f"{level:<14} {mode:<6} {corner:<6} {check:<6} {wns:>9.1f} {tns:>11.1f} {failing:>8}")
    print()
    print("Worst slack of register paths inside each partition (ps):")
    for (mode, corner, check, partition), slack in sorted(internal.items()):
        print(f"  {mode:<6} {corner:<4} {check:<6} {partition:<10} {slack:>8}")
    return misses


# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

def check_clocks(args):
    misses = []
    print("Arrival: late clock arrival at the clock pin of every register and SRAM, from the")
    print("clock's source edge. Skew: latest minus earliest arrival over one clock's sinks.")
    print("Pin: latest arrival at the cells that a partition's clock pin drives.")
    print()
    for path in args.reports:
        records = read_report(path, {"session", "group", "boundary", "end"})
        level, mode, corner = records[0][1]
        groups = {}
        for clock, group, sinks, srams, low, high, mean, low_pin, high_pin in need(records, "group", path):
            groups.setdefault(clock, {})[group] = dict(
                sinks=int(sinks), srams=int(srams), min=float(low), max=float(high),
                mean=float(mean), min_pin=low_pin, max_pin=high_pin)
        boundary = {(clock, lane): float(arrival) for clock, lane, _, arrival in of_kind(records, "boundary")}

        print(f"{level} {mode} {corner}")
        print(f"  {'clock':<10} {'group':<9} {'sinks':>6} {'srams':>6} {'min ps':>8} {'max ps':>8} "
              f"{'mean ps':>8} {'skew ps':>8} {'pin ps':>7}")
        for clock in sorted(groups):
            for group, figures in sorted(groups[clock].items()):
                pin = boundary.get((clock, group))
                print(f"  {clock:<10} {group:<9} {figures['sinks']:>6} {figures['srams']:>6} "
                      f"{figures['min']:>8.1f} {figures['max']:>8.1f} {figures['mean']:>8.1f} "
                      f"{figures['max'] - figures['min']:>8.1f} "
                      f"{'' if pin is None else f'{pin:.1f}':>7}")

        def over(figure, value, limit):
            if value > limit:
                misses.append(f"{level} {mode} {corner}: {figure} {value:.1f} ps over {limit:.1f}")

        if mode != "func":
            continue

        # Partition alone: its shares of the core_clk targets, and the rx_clk
        # targets. Insertion counts from the cells that the clock port drives,
        # as it does from a partition's pin at the top: the arrival there
        # holds the SDC's driving cell, which stands for the top's driver.
        if level == "tof_lane":
            for clock in ("core_clk", "rx_clk"):
                if clock not in groups or "tof_lane" not in groups[clock]:
                    raise ReportError(f"{path}: no {clock} sinks in tof_lane")
                if (clock, "tof_lane") not in boundary:
                    raise ReportError(f"{path}: no {clock} boundary arrival in tof_lane")
            core = groups["core_clk"]["tof_lane"]
            core_pin = boundary[("core_clk", "tof_lane")]
            over("core_clk insertion in the partition from its pin", core["max"] - core_pin,
                 args.lane_insertion)
            over("core_clk skew in the partition", core["max"] - core["min"], args.lane_skew)
            rx = groups["rx_clk"]["tof_lane"]
            rx_pin = boundary[("rx_clk", "tof_lane")]
            over("rx_clk insertion from the partition pin", rx["max"] - rx_pin, args.rx_insertion)
            over("rx_clk skew", rx["max"] - rx["min"], args.rx_skew)
            continue

        # Both levels flat
        core = groups.get("core_clk", {})
        lanes = sorted(group for group in core if group != "top")
        if "top" not in core or len(lanes) != 4:
            raise ReportError(f"{path}: core_clk sinks found in {sorted(core)}, not the top and 4 partitions")
        latest = max(figures["max"] for figures in core.values())
        earliest = min(figures["min"] for figures in core.values())
        over("core_clk insertion", latest, args.insertion)
        over("core_clk skew across both levels", latest - earliest, args.skew)
        top = core["top"]
        for lane in lanes:
            if ("core_clk", lane) not in boundary:
                raise ReportError(f"{path}: no core_clk boundary arrival for {lane}")
            pin = boundary[("core_clk", lane)]
            figures = core[lane]
            over(f"core_clk insertion to the {lane} pin", pin, args.top_insertion)
            over(f"core_clk insertion inside {lane}", figures["max"] - pin, args.lane_insertion)
            over(f"core_clk skew inside {lane}", figures["max"] - figures["min"], args.lane_skew)
            offset = max(abs(top["max"] - figures["mean"]), abs(top["min"] - figures["mean"]))
            over(f"core_clk top sinks against the mean of {lane}", offset, args.top_offset)

            index = lane.removeprefix("u_lane")
            rx_clock = f"rx_clk{index}"
            rx = groups.get(rx_clock, {}).get(lane)
            if rx is None or (rx_clock, lane) not in boundary:
                raise ReportError(f"{path}: no {rx_clock} sinks or boundary arrival in {lane}")
            rx_pin = boundary[(rx_clock, lane)]
            over(f"{rx_clock} insertion from the {lane} pin", rx["max"] - rx_pin, args.rx_insertion)
            over(f"{rx_clock} skew", rx["max"] - rx["min"], args.rx_skew)
        print()
    return misses


# ----------------------------------------------------------------------------
# Gray pointers
# ----------------------------------------------------------------------------

def check_gray(args):
    misses = []
    print("Data: launch flop clock pin to the first synchronizer flop's D, clock latency")
    print("excluded. Spread: latest minus earliest of launch clock arrival plus data over")
    print("the bits of one bus.")
    print()
    print(f"{'corner':<6} {'bus':<6} {'bits':>4} {'max data ps':>12} {'spread ps':>10} "
          f"{'capture skew ps':>16}")
    for path in args.reports:
        records = read_report(path, {"session", "bit", "end"})
        level, mode, corner = records[0][1]
        if level != "tof_lane" or mode != "func":
            raise ReportError(f"{path}: Gray pointers are measured on tof_lane in func, not {level} {mode}")
        buses = {}
        for bus, launch, capture, launch_arrival, data, arrival, capture_arrival in need(records, "bit", path):
            buses.setdefault(bus, []).append((launch, capture, float(data), float(arrival),
                                              float(capture_arrival)))
        for bus in ("write", "read"):
            bits = buses.get(bus, [])
            if len(bits) != args.bits:
                raise ReportError(f"{path}: {len(bits)} {bus} pointer bits found, not {args.bits}")
            worst = max(bits, key=lambda bit: bit[2])
            arrivals = [bit[3] for bit in bits]
            captures = [bit[4] for bit in bits]
            spread = max(arrivals) - min(arrivals)
            print(f"{corner:<6} {bus:<6} {len(bits):>4} {worst[2]:>12.1f} {spread:>10.1f} "
                  f"{max(captures) - min(captures):>16.1f}")
            if worst[2] > args.max_delay:
                misses.append(f"{corner} {bus} pointer: {worst[0]} -> {worst[1]} data "
                              f"{worst[2]:.1f} ps over {args.max_delay:.1f}")
            if spread >= args.spread:
                misses.append(f"{corner} {bus} pointer: arrival spread {spread:.1f} ps, "
                              f"not under {args.spread:.1f}")
    return misses


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    flat = commands.add_parser("flat", help="setup and hold of the flat sessions")
    flat.add_argument("reports", nargs="+")
    flat.add_argument("--setup-margin", type=float, default=0.0, help="least setup slack, ps")
    flat.add_argument("--hold-margin", type=float, default=0.0, help="least hold slack, ps")
    flat.set_defaults(check=check_flat)

    clocks = commands.add_parser("clocks", help="clock insertion and skew")
    clocks.add_argument("reports", nargs="+")
    clocks.add_argument("--insertion", type=float, default=600.0)
    clocks.add_argument("--skew", type=float, default=100.0)
    clocks.add_argument("--top-insertion", type=float, default=330.0)
    clocks.add_argument("--lane-insertion", type=float, default=270.0)
    clocks.add_argument("--lane-skew", type=float, default=50.0)
    clocks.add_argument("--top-offset", type=float, default=50.0)
    clocks.add_argument("--rx-insertion", type=float, default=350.0)
    clocks.add_argument("--rx-skew", type=float, default=80.0)
    clocks.set_defaults(check=check_clocks)

    gray = commands.add_parser("gray", help="Gray pointer delay and spread")
    gray.add_argument("reports", nargs="+")
    gray.add_argument("--bits", type=int, default=6)
    gray.add_argument("--max-delay", type=float, default=600.0)
    gray.add_argument("--spread", type=float, default=200.0)
    gray.set_defaults(check=check_gray)

    args = parser.parse_args()
    try:
        misses = args.check(args)
    except ReportError as error:
        print(f"ERROR {error}")
        return 2
    if misses:
        print()
        for miss in misses:
            print(f"MISS {miss}")
        print(f"FAIL {args.command}: {len(misses)} misses")
        return 1
    print(f"PASS {args.command}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
