#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chain trace of a netlist and its partitions
# ============================================================================

import argparse
import json
import re
import sys

from netlist import Connectivity, cell_directions, read_netlist

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

BUFFER   = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN     = re.compile(r"^SDF([HL])x")


def base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def one_input(cell):
    """Parity of a buffer (0) or an inverter (1), else None."""
    name = base(cell)
    if BUFFER.match(name):
        return 0
    if INVERTER.match(name):
        return 1
    return None


class TraceError(Exception):
    pass


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

class Level:
    def __init__(self, module, outputs, submodules, subtraces):
        self.module = module
        self.connect = Connectivity(module, outputs, submodules)
        self.submodules = submodules
        self.subtraces = subtraces

    def output_net(self, instance, pin):
        cell = self.module.instances[instance].cell
        return self.connect.pin_net(instance, "QN" if SCAN.match(base(cell)) else "Y")

    def sinks(self, net, parity=0, depth=0):
        """Chain sinks reached from a net through buffers and inverters."""
        if depth > 64:
            raise TraceError(f"buffer loop at {net}")
        found = []
        for instance, pin in self.connect.loads.get(net, []):
            if instance == "port":
                if pin.startswith("scan_out"):
                    found.append(("port", pin, None, parity))
                continue
            cell = self.module.instances[instance].cell
            if cell in self.submodules:
                if pin.startswith("scan_in"):
                    found.append(("sub", instance, pin, parity))
                continue
            if SCAN.match(base(cell)) and pin == "SI":
                found.append(("flop", instance, pin, parity))
                continue
            inversion = one_input(cell)
            if inversion is not None:
                found += self.sinks(self.output_net(instance, "Y"), parity ^ inversion, depth + 1)
        return found

    def clock_root(self, instance, pin):
        """Root of a clock pin through buffers and inverters, with its inversion."""
        net = self.connect.pin_net(instance, pin)
        parity = 0
        for _ in range(256):
            driver = self.connect.driver.get(net)
            if driver is None:
                return f"undriven:{net}", parity
            source, source_pin = driver
            if source == "port":
                return f"port:{source_pin}", parity
            cell = self.module.instances[source].cell
            inversion = one_input(cell)
            if inversion is None:
                return f"cell:{source}", parity
            parity ^= inversion
            net = self.connect.pin_net(source, "A")
        raise TraceError(f"clock loop at {instance}")

    def flop(self, instance, si_parity):
        cell = self.module.instances[instance].cell
        edge = 0 if SCAN.match(base(cell)).group(1) == "H" else 1
        root, inversion = self.clock_root(instance, "CLK")
        return {"path": [instance], "cell": cell, "edge": edge ^ inversion,
                "root": root, "si_parity": si_parity}

    def chain(self, port_in):
        net = self.connect.port_net(port_in)
        flops = []
        parity = 0
        for _ in range(1_000_000):
            found = self.sinks(net)
            if len(found) != 1:
                where = flops[-1]["path"] if flops else [port_in]
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
                raise TraceError(f"chain from {port_in}: after {'/'.join(where)} the link reaches {names}")
            kind, name, pin, inversion = found[0]
            parity ^= inversion
            if kind == "port":
                return {"scan_in": port_in, "scan_out": name, "flops": flops, "out_parity": parity}
            if kind == "flop":
                flops.append(self.flop(name, parity))
                parity ^= 1
                net = self.output_net(name, "QN")
                continue

            # A partition's chain, placed into this one
            sub_cell = self.module.instances[name].cell
            sub_chain = self.subtraces[sub_cell][pin]
            for item in sub_chain["flops"]:
                copy = dict(item)
                copy["path"] = [name] + item["path"]
                copy["si_parity"] = item["si_parity"] ^ parity
                if item["root"].startswith("port:"):
                    root, inversion = self.clock_root(name, item["root"][5:])
                    copy["root"] = f"{root} via {name}"
                    copy["edge"] = item["edge"] ^ inversion
                flops.append(copy)
            parity ^= sub_chain["out_parity"]
            net = self.connect.pin_net(name, sub_chain["scan_out"])
            if net is None:
                raise TraceError(f"{name}.{sub_chain['scan_out']} is not connected")
        raise TraceError(f"chain from {port_in} does not end")

    def chains(self):
        ports = []
        width = self.module.widths.get("scan_in")
        if width is None:
            raise TraceError(f"{self.module.name} has no scan_in port")
        high, low = width
        for bit in range(min(high, low), max(high, low) + 1):
            ports.append(f"scan_in[{bit}]")
        return {port: self.chain(port) for port in ports}

    def scan_flops(self):
        return [name for name, instance in self.module.instances.items() if SCAN.match(base(instance.cell))]


# ----------------------------------------------------------------------------
# Stitch record
# ----------------------------------------------------------------------------

def read_record(path):
    """Chains as the stitch step wrote them: scan_in port to flop names."""
    chains = {}
    current = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("chain "):
                _, port_in, port_out, count = line.split()
                current = {"scan_out": port_out, "count": int(count), "flops": []}
                chains[port_in] = current
            elif line.strip():
                current["flops"].append(line.strip().replace("\\", ""))
    return chains


def compare_record(chains, record, level):
    faults = []
    for port_in, chain in chains.items():
        own = [flop["path"][0] for flop in chain["flops"] if len(flop["path"]) == 1]
        if port_in not in record:
            if own:
                faults.append(f"{level} {port_in}: {len(own)} flops of this level, none recorded")
            continue
        wanted = record[port_in]
        if wanted["scan_out"] != chain["scan_out"]:
            faults.append(f"{level} {port_in}: ends at {chain['scan_out']}, recorded {wanted['scan_out']}")
        if len(wanted["flops"]) != wanted["count"]:
            faults.append(f"{level} {port_in}: record lists {len(wanted['flops'])} of {wanted['count']} flops")
        names = [name.replace("\\", "") for name in own]
        if names != wanted["flops"]:
            first = next((index for index, (a, b) in enumerate(zip(names, wanted["flops"])) if a != b),
                         min(len(names), len(wanted["flops"])))
            faults.append(f"{level} {port_in}: order differs from the record at position {first}"
                          f" ({len(names)} traced, {len(wanted['flops'])} recorded)")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a partition that the top instantiates")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--record", action="append", default=[],
                        help="MODULE=FILE, the stitch record of one level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = cell_directions(args.models)

    submodules = {}
    for path in args.partition:
        submodules.update(read_netlist(path))
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"trace_chains: no module {args.top} in {args.netlist}")
    # A black-box stub of a partition in the top's netlist must not hide its netlist
    for name in submodules:
        modules.pop(name, None)

    records = {}
    for item in args.record:
        module, path = item.split("=", 1)
        records[module] = read_record(path)

    faults = []
    subtraces = {}
    try:
        for name, module in submodules.items():
            if not any(instance.cell == name for instance in modules[args.top].instances.values()):
                continue
            level = Level(module, outputs, {}, {})
            subtraces[name] = level.chains()
            chained = sum(len(chain["flops"]) for chain in subtraces[name].values())
            if chained != len(level.scan_flops()):
                faults.append(f"{name}: {len(level.scan_flops())} scan flops, {chained} on chains")
            if name in records:
                faults += compare_record(subtraces[name], records[name], name)

        level = Level(modules[args.top], outputs, submodules, subtraces)
        chains = level.chains()
        own = sum(1 for chain in chains.values() for flop in chain["flops"] if len(flop["path"]) == 1)
        if own != len(level.scan_flops()):
            faults.append(f"{args.top}: {len(level.scan_flops())} scan flops, {own} on chains")
        if args.top in records:
            faults += compare_record(chains, records[args.top], args.top)
    except (TraceError, KeyError) as error:
        print(f"trace_chains: FAIL {error}")
        sys.exit(1)

    for module in records:
        if module != args.top and module not in subtraces:
            faults.append(f"record for {module}, which the netlist does not instantiate")

    # Chains and their figures
    print(f"{'chain':<14} {'flops':>6} {'fall':>5} {'parity':>7}  clock roots")
    for port_in, chain in chains.items():
        roots = sorted({flop["root"] for flop in chain["flops"]})
        falling = sum(flop["edge"] for flop in chain["flops"])
        print(f"{port_in:<14} {len(chain['flops']):>6} {falling:>5} {chain['out_parity']:>7}  {'; '.join(roots)}")

    with open(args.out, "w") as stream:
        json.dump({"top": args.top, "netlist": args.netlist, "chains": list(chains.values())}, stream)

    for fault in faults:
        print(f"trace_chains: FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"trace_chains: {len(chains)} chains, {sum(len(c['flops']) for c in chains.values())} flops,"
          f" records {', '.join(sorted(records)) or 'none'} agree")


if __name__ == "__main__":
    main()
