#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Copy of a netlist with one scan link broken
# ============================================================================

import argparse
import json
import re


def pin_span(text, cell, name, pin):
    """Start and end of a pin's connection text in one instance."""
    escaped = re.escape(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name}")
    match = re.search(rf"^\s*{re.escape(cell)}\s+{escaped}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"break_chain: instance {name} not found")
    end = text.index(";", match.end())
    connection = re.compile(rf"\.{pin}\(")
    found = connection.search(text, match.end(), end)
    if not found:
        raise SystemExit(f"break_chain: {name} has no pin {pin}")
    close = text.index(")", found.end())
    # An escaped net name ends with a space and may hold ')' itself
    if text[found.end()] == "\\":
        close = text.index(" ", found.end())
        close = text.index(")", close)
    return found.end(), close


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", required=True, help="scan_in port of the chain, e.g. scan_in[2]")
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--mode", choices=("skip", "swap"), required=True,
                        help="skip: the flop at position takes the SI net of the one before it;"
                             " swap: the flops at position and position + 1 trade places")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as stream:
        chains = {chain["scan_in"]: chain for chain in json.load(stream)["chains"]}
    flops = chains[args.chain]["flops"]
    if not 1 <= args.position < len(flops) - 2:
        raise SystemExit(f"break_chain: position {args.position} is outside {args.chain}")
    if any(len(flop["path"]) != 1 for flop in flops[args.position - 1:args.position + 3]):
        raise SystemExit("break_chain: the flops must belong to the netlist's own module")

    with open(args.netlist) as stream:
        text = stream.read()

    def span(index, pin):
        flop = flops[index]
        return pin_span(text, flop["cell"], flop["path"][0], pin)

    def connection(index, pin):
        start, end = span(index, pin)
        return text[start:end]

    position = args.position
    if args.mode == "skip":
        edits = {(position, "SI"): connection(position - 1, "SI")}
    else:
        edits = {(position + 1, "SI"): connection(position, "SI"),
                 (position, "SI"): connection(position + 1, "QN"),
                 (position + 2, "SI"): connection(position, "QN")}

    # Edit from the end of the file backwards so that earlier offsets hold
    spans = sorted(((span(index, pin), value) for (index, pin), value in edits.items()), reverse=True)
    for (start, end), value in spans:
        text = text[:start] + value + text[end:]

    with open(args.out, "w") as stream:
        stream.write(text)
    names = ", ".join(flops[index]["path"][0] for index in sorted({index for index, _ in edits}))
    print(f"break_chain: {args.mode} at {args.chain} position {position} ({names}) -> {args.out}")


if __name__ == "__main__":
    main()
