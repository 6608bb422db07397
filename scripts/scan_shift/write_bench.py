#!/usr/bin/env python3
# ============================================================================
# write_bench.py
# Scan shift testbench for one traced netlist
# ============================================================================

import argparse
import json
import re

from netlist import read_netlist

PERIOD_NS  = 10.0
DRIVE_NS   = 2.5
SAMPLE_NS  = 8.5
MARGIN     = 100
CAPTURES   = 8


def prbs(seed, count):
    """PRBS23 (x^23 + x^18 + 1) from a non-zero seed."""
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def reference(path):
    """Hierarchical reference to an instance path below dut."""
    parts = []
    for name in path:
        parts.append(name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} ")
    return "dut." + ".".join(parts)


def bit_index(port):
    return int(re.fullmatch(r"\w+\[(\d+)\]", port).group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True, help="netlist whose top is the device under test")
    parser.add_argument("--clock", required=True, help="port that carries the test clock")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.chains) as stream:
        traced = json.load(stream)
    top = read_netlist(args.netlist)[traced["top"]]
    chains = traced["chains"]
    held = dict(item.split("=", 1) for item in args.hold)
    for port in list(held) + [args.clock]:
        if port not in top.ports:
            raise SystemExit(f"write_bench: {traced['top']} has no port {port}")

    longest = max(len(chain["flops"]) for chain in chains)
    cycles = longest + MARGIN
    lines = []
    emit = lines.append

    emit("// ============================================================================")
    emit("// scan_shift_tb.v")
    emit(f"// Scan shift testbench of {traced['top']}, written by write_bench.py")
    emit("// ============================================================================")
    emit("")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")

    # Ports
    connections = []
    for port, direction in top.ports.items():
        width = top.widths.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            value = held.get(port, "0")
            emit(f"    reg  {declared}{port} = {value};")
        else:
            emit(f"    wire {declared}{port};")
        connections.append(f".{port}({port})")
    emit("")
    emit(f"    {traced['top']} dut (")
    emit(",\n".join(f"        {item}" for item in connections))
    emit("    );")
    emit("")

    # Patterns and captures
    emit(f"    localparam integer CYCLES = {cycles};")
    for number, chain in enumerate(chains):
        bits = prbs(0x5A5A5 + 7919 * number, cycles)
        text = "".join(str(bit) for bit in reversed(bits))
        emit(f"    reg [CYCLES-1:0] pattern_{number} = {cycles}'b{text};")
        emit(f"    reg [CYCLES-1:0] seen_{number};")
        emit(f"    reg [{len(chain['flops']) - 1}:0] state_{number};")
    emit("    integer cycle;")
    emit("")

    emit(f"    always #{PERIOD_NS / 2} {args.clock} = ~{args.clock};")
    emit("")
    emit("    initial begin")
    emit(f"        $display(\"SHIFT START {len(chains)} chains {cycles} cycles\");")
    emit("        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin")
    emit(f"            @(posedge {args.clock});")
    emit(f"            #{DRIVE_NS};")
    for number, chain in enumerate(chains):
        emit(f"            scan_in[{bit_index(chain['scan_in'])}] = pattern_{number}[cycle];")
    emit(f"            #{SAMPLE_NS - DRIVE_NS};")
    for number, chain in enumerate(chains):
        emit(f"            seen_{number}[cycle] = scan_out[{bit_index(chain['scan_out'])}];")
    emit(f"            if (cycle >= CYCLES - {CAPTURES})")
    emit("                capture;")
    emit("        end")
    emit("")
    for number, chain in enumerate(chains):
        emit(f"        $display(\"IN {number} %b\", pattern_{number});")
        emit(f"        $display(\"OUT {number} %b\", seen_{number});")
    emit("        $display(\"SHIFT DONE\");")
    emit("        $finish;")
    emit("    end")
    emit("")

    # Flop contents in chain order, taken at the samples of the last cycles.
    # Two flops that trade places hold the same bits at one sample with
    # odds of one half, and at all of them with odds of 2^-CAPTURES.
    emit("    task capture;")
    emit("        begin")
    for number, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            emit(f"            state_{number}[{position}] = {reference(flop['path'])}.QN;")
    for number, chain in enumerate(chains):
        emit(f"            $display(\"STATE {number} %0d %b\", cycle, state_{number});")
    emit("        end")
    emit("    endtask")
    emit("")
    emit("endmodule")

    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"write_bench: {len(chains)} chains, longest {longest}, {cycles} cycles -> {args.out}")


if __name__ == "__main__":
    main()
