#!/usr/bin/env python3
# ============================================================================
# check_shift.py
# Scan shift results against the traced chains
# ============================================================================

import argparse
import json
import sys

# ----------------------------------------------------------------------------
# Shift timing
# ----------------------------------------------------------------------------

# Times count half periods from the rising edge after which bit 0 is
# driven. A flop captures at the first edge of its own kind after the one
# that loaded the flop before it, so a falling-edge flop ahead of
# rising-edge ones takes half a period. Samples are taken just before each
# rising edge.

def capture_times(flops):
    times = []
    last = None
    for flop in flops:
        if last is None:
            time = 1 if flop["edge"] else 2
        else:
            time = last + (2 if flop["edge"] == previous_edge else 1)
        times.append(time)
        last, previous_edge = time, flop["edge"]
    return times


def held_item(time, cycle):
    """Pattern bit held at the sample of a cycle by a stage loaded at time."""
    return (2 * cycle + 1 - time) // 2


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------

def read_log(path):
    """Pattern and output per chain, and the flop contents at each capture."""
    values = {"IN": {}, "OUT": {}, "STATE": {}}
    done = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 3 and words[0] in ("IN", "OUT"):
                values[words[0]][int(words[1])] = words[2][::-1]
            elif len(words) == 4 and words[0] == "STATE":
                values["STATE"].setdefault(int(words[1]), []).append((int(words[2]), words[3][::-1]))
            elif line.startswith("SHIFT DONE"):
                done = True
    return values, done


def measured_shift(pattern, seen, longest):
    """Latency and parity under which the output repeats the pattern."""
    found = []
    for latency in range(0, min(len(seen) - 16, longest + 1)):
        for parity in (0, 1):
            if all(seen[cycle] in "01" and int(seen[cycle]) == int(pattern[cycle - latency]) ^ parity
                   for cycle in range(latency, len(seen))):
                found.append((latency, parity))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--result", required=True, help="JSON of the verdict per chain")
    parser.add_argument("--expect-fail", help="scan_in port of a chain broken on purpose")
    args = parser.parse_args()

    with open(args.chains) as stream:
        chains = json.load(stream)["chains"]
    values, done = read_log(args.log)

    failures = 0
    results = []
    print(f"{'chain':<12} {'scan_out':<13} {'flops':>6} {'fall':>5} {'latency':>8} {'measured':>9}"
          f" {'parity':>7} {'measured':>9} {'stages':>7}  verdict")
    for number, chain in enumerate(chains):
        flops = chain["flops"]
        times = capture_times(flops)
        latency = -held_item(times[-1], 0) if flops else 0
        parity = chain["out_parity"]

        pattern = values["IN"].get(number)
        seen = values["OUT"].get(number)
        captures = values["STATE"].get(number)
        if pattern is None or seen is None or not captures \
                or any(len(state) != len(flops) for _, state in captures):
            results.append({"chain": chain["scan_in"], "pass": False, "reason": "no simulation result"})
            print(f"{chain['scan_in']:<12} no simulation result")
            failures += 1
            continue

        found = measured_shift(pattern, seen, max(len(flops) + 2, latency + 2))
        shift_ok = found == [(latency, parity)]
        measured = f"{found[0][0]}" if len(found) == 1 else ("none" if not found else "several")
        measured_parity = f"{found[0][1]}" if len(found) == 1 else "-"

        # Every flop holds the bit that its place in the chain predicts
        wrong = 0
        for position, (flop, time) in enumerate(zip(flops, times)):
            for cycle, state in captures:
                expected = int(pattern[held_item(time, cycle)]) ^ flop["si_parity"] ^ 1
                if state[position] not in "01" or int(state[position]) != expected:
                    wrong += 1
                    break

        passed = shift_ok and wrong == 0 and len(flops) > 0
        failures += not passed
        falling = sum(flop["edge"] for flop in flops)
        results.append({"chain": chain["scan_in"], "scan_out": chain["scan_out"], "flops": len(flops),
                        "latency": latency, "parity": parity, "measured": found,
                        "wrong_stages": wrong, "pass": passed})
        print(f"{chain['scan_in']:<12} {chain['scan_out']:<13} {len(flops):>6} {falling:>5} {latency:>8}"
              f" {measured:>9} {parity:>7} {measured_parity:>9} {wrong:>7}  {'PASS' if passed else 'FAIL'}")

    if not done:
        print("check_shift: the simulation did not finish")
        failures += 1
    if not results:
        print("check_shift: no chain was checked")
        failures += 1

    with open(args.result, "w") as stream:
        json.dump({"done": done, "chains": results}, stream, indent=1)

    checked = sum(1 for item in results if item["pass"])
    print(f"check_shift: {checked} passed, {len(results) - checked} failed")

    # A broken netlist passes only when the simulation ran to its end and
    # failed on the broken chain alone
    if args.expect_fail:
        failed = [item["chain"] for item in results if not item["pass"]]
        if done and failed == [args.expect_fail]:
            print(f"check_shift: failed on {args.expect_fail} alone, as expected")
            sys.exit(0)
        print(f"check_shift: expected a failure on {args.expect_fail} alone, failed: {', '.join(failed) or 'none'}")
        sys.exit(1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
