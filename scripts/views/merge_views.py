#!/usr/bin/env python3
# ============================================================================
# merge_views.py
# Mode-conditional Liberty view from measured block arcs
# ============================================================================

"""Merge the model writer's Liberty of each mode with the measured arcs.

Every timing group of a mode gets a when condition on the mode pin, so the
top's case analysis selects the arcs of its mode. Setup and hold values
become tables over the input transition, and clocked output arcs tables of
the measured delay and slew over the load. Each clocked output arc is
written twice, with the latest and with the earliest measured arrival: a
timing analyser takes the later of two parallel arcs for setup and the
earlier for hold.
"""

import argparse
import copy
import re
import sys


class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name=None):
        return [item for item in self.items
                if isinstance(item, Group) and (name is None or item.name == name)]

    def attribute(self, name):
        for item in self.items:
            if isinstance(item, Attribute) and item.name == name:
                return item.value
        return None


class Attribute:
    def __init__(self, name, value, complex_form):
        self.name = name
        self.value = value
        self.complex_form = complex_form


# ----------------------------------------------------------------------------
# Liberty reader and writer
# ----------------------------------------------------------------------------

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            rest = text[position:].strip()
            if rest:
                raise ValueError(f"unreadable Liberty near: {rest[:60]!r}")
            return
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        yield string or symbol or word


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take():
        nonlocal index
        token = stream[index]
        index += 1
        return token

    def body(group):
        while True:
            token = take()
            if token == "}":
                return group
            name = token
            token = take()
            if token == ":":
                words = []
                while stream[index] != ";":
                    words.append(take())
                take()
                group.items.append(Attribute(name, " ".join(words), False))
            elif token == "(":
                args = []
                while stream[index] != ")":
                    args.append(take())
                take()
                if stream[index] == "{":
                    take()
                    group.items.append(body(Group(name, "".join(args))))
                else:
                    if stream[index] == ";":
                        take()
                    group.items.append(Attribute(name, "".join(args), True))
            else:
                raise ValueError(f"unexpected {token!r} after {name!r}")

    name = take()
    if take() != "(":
        raise ValueError("no library group")
    args = []
    while stream[index] != ")":
        args.append(take())
    take()
    if take() != "{":
        raise ValueError("no library body")
    return body(Group(name, "".join(args)))


def write(group, out, depth=0):
    pad = "  " * depth
    out.write(f"{pad}{group.name} ({group.args}) {{\n")
    for item in group.items:
        if isinstance(item, Group):
            write(item, out, depth + 1)
        elif item.complex_form:
            out.write(f"{pad}  {item.name} ({item.value});\n")
        else:
            out.write(f"{pad}  {item.name} : {item.value};\n")
    out.write(f"{pad}}}\n")


def quoted(values):
    return '"' + ", ".join(f"{value:.5f}" for value in values) + '"'


def table(name, template, index, values):
    group = Group(name, template)
    group.items.append(Attribute("index_1", quoted(index), True))
    group.items.append(Attribute("values", quoted(values), True))
    return group


# ----------------------------------------------------------------------------
# Measured arcs
# ----------------------------------------------------------------------------

def read_arcs(path):
    checks = {}
    outputs = {}
    earliest = {}
    slews = loads = None
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            if kind == "slews":
                slews = [float(word) for word in words[1:]]
            elif kind == "loads":
                loads = [float(word) for word in words[1:]]
            elif kind == "check" and len(words) == 8:
                pin, clock, edge, check, data_edge, slew, value = words[1:]
                checks.setdefault((pin, clock, edge, check), {}).setdefault(data_edge, {})[float(slew)] = float(value)
            elif kind in ("output", "output_min") and len(words) == 8:
                pin, clock, edge, output_edge, load, delay, slew = words[1:]
                found = outputs if kind == "output" else earliest
                found.setdefault((pin, clock, edge), {}).setdefault(output_edge, {})[float(load)] = (float(delay), float(slew))
            elif kind == "end" and len(words) == 1:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path}: the session did not finish (no end line)")
    if slews is None or loads is None:
        raise ValueError(f"{path}: no slew or load row")
    if set(outputs) != set(earliest):
        raise ValueError(f"{path}: clocked outputs measured late and early differ")
    return slews, loads, checks, (outputs, earliest)


# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

CHECK_TYPES = {
    "setup_rising": ("rise", "setup"), "setup_falling": ("fall", "setup"),
    "hold_rising": ("rise", "hold"), "hold_falling": ("fall", "hold"),
}
EDGE_TYPES = {"rising_edge": "rise", "falling_edge": "fall"}


def scalar(group):
    values = group.attribute("values")
    numbers = [float(word) for word in values.strip('"').replace('"', "").split(",")]
    if len(numbers) != 1:
        raise ValueError(f"{group.name}: expected one value, found {len(numbers)}")
    return numbers[0]


def pins_of(cell):
    found = {}
    for group in cell.groups():
        if group.name == "pin":
            found[group.args.strip('"')] = group
        elif group.name == "bus":
            for pin in group.groups("pin"):
                found[pin.args.strip('"')] = pin
    return found


class Merger:
    def __init__(self, mode_pin):
        self.mode_pin = mode_pin
        self.measured = 0
        self.kept = []

    def check_group(self, timing, pin, clock, kind, edge, arcs):
        slews, _, checks, _ = arcs
        measured = checks.get((pin, clock, edge, kind), {})
        items = []
        for item in timing.items:
            if isinstance(item, Group) and item.name in ("rise_constraint", "fall_constraint"):
                data_edge = item.name.split("_")[0]
                row = measured.get(data_edge)
                if row is None or len(row) != len(slews):
                    self.kept.append(f"{pin} {kind} {edge} {clock} {data_edge}")
                    items.append(item)
                    continue
                # The model writer's value stands for an ideal transition
                # without derates, so it can only be lower
                stock = scalar(item)
                values = [max(row[slew], stock) for slew in slews]
                items.append(table(item.name, "view_transition", slews, values))
                self.measured += 1
            else:
                items.append(item)
        timing.items = items

    def edge_tables(self, timing, pin, clock, edge, measured, loads, index):
        items = []
        for item in timing.items:
            if isinstance(item, Group) and item.name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                output_edge = "rise" if "rise" in item.name else "fall"
                row = measured.get(output_edge)
                if row is None or len(row) != len(loads):
                    self.kept.append(f"{pin} {edge}_edge {clock} {output_edge}")
                    items.append(item)
                    continue
                column = 0 if item.name.startswith("cell") else 1
                values = [row[load][column] for load in loads]
                items.append(table(item.name, "view_load", index, values))
                self.measured += 1
            else:
                items.append(item)
        return items

    # The group takes the latest arrivals. Where early arrivals were
    # measured, a copy with those is returned, to stand beside it.
    def edge_group(self, timing, pin, clock, edge, arcs, pin_load):
        _, loads, _, (outputs, earliest) = arcs
        index = [pin_load + load for load in loads]
        early = copy.deepcopy(timing) if (pin, clock, edge) in earliest else None
        timing.items = self.edge_tables(timing, pin, clock, edge, outputs.get((pin, clock, edge), {}),
                                        loads, index)
        if early is not None:
            early.items = self.edge_tables(early, pin, clock, edge, earliest[(pin, clock, edge)],
                                           loads, index)
        return early

    def mode_timing(self, pin_group, name, arcs, condition):
        load = float(pin_group.attribute("capacitance") or 0)
        groups = []
        for timing in pin_group.groups("timing"):
            clock = (timing.attribute("related_pin") or "").strip('"')
            kind = (timing.attribute("timing_type") or "").strip('"')
            if kind in CHECK_TYPES:
                edge, check = CHECK_TYPES[kind]
                self.check_group(timing, name, clock, check, edge, arcs)
            elif kind in EDGE_TYPES:
                early = self.edge_group(timing, name, clock, EDGE_TYPES[kind], arcs, load)
                if early is not None:
                    early.items.insert(0, Attribute("when", f'"{condition}"', False))
                    groups.append(early)
            timing.items.insert(0, Attribute("when", f'"{condition}"', False))
            groups.append(timing)
        return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode-pin", required=True)
    parser.add_argument("--func", nargs=2, metavar=("MODEL", "ARCS"), required=True)
    parser.add_argument("--shift", nargs=2, metavar=("MODEL", "ARCS"), required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    libraries = {}
    for mode, (model, arcs) in (("func", options.func), ("shift", options.shift)):
        with open(model) as handle:
            library = parse(handle.read())
        libraries[mode] = (library, read_arcs(arcs))

    merged, func_arcs = libraries["func"]
    shift, shift_arcs = libraries["shift"]
    if func_arcs[0] != shift_arcs[0] or func_arcs[1] != shift_arcs[1]:
        raise ValueError("the modes were measured on different slew or load rows")

    # Templates for the measured tables
    for name, variable, index in (("view_transition", "constrained_pin_transition", func_arcs[0]),
                                  ("view_load", "total_output_net_capacitance", func_arcs[1])):
        template = Group("lu_table_template", name)
        template.items.append(Attribute("variable_1", variable, False))
        template.items.append(Attribute("index_1", quoted(index), True))
        position = max(i for i, item in enumerate(merged.items)
                       if isinstance(item, Group) and item.name == "lu_table_template")
        merged.items.insert(position + 1, template)

    cells = merged.groups("cell")
    shift_cells = shift.groups("cell")
    if len(cells) != 1 or len(shift_cells) != 1:
        raise ValueError("each model must hold exactly one cell")
    func_pins = pins_of(cells[0])
    shift_pins = pins_of(shift_cells[0])
    if options.mode_pin not in func_pins:
        raise ValueError(f"the cell has no pin {options.mode_pin}")
    if set(func_pins) != set(shift_pins):
        raise ValueError("the modes' models have different pins")

    merger = Merger(options.mode_pin)
    for name, pin_group in func_pins.items():
        func_timing = merger.mode_timing(pin_group, name, func_arcs, f"!{options.mode_pin}")
        shift_timing = merger.mode_timing(shift_pins[name], name, shift_arcs, options.mode_pin)
        others = [item for item in pin_group.items
                  if not (isinstance(item, Group) and item.name == "timing")]
        pin_group.items = others + func_timing + shift_timing

    with open(options.out, "w") as out:
        write(merged, out)
    print(f"merge_views: {merger.measured} tables measured, {len(merger.kept)} kept from the model writer")
    for entry in merger.kept:
        print(f"merge_views: kept {entry}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        print(f"merge_views: {error}", file=sys.stderr)
        sys.exit(1)
