#!/usr/bin/env python3
"""Find the registers whose combinational fan-in reaches a reset pin or the output of an asynchronously cleared or
set flop, and fail when a pointer or storage register of a crossing FIFO is among them.

Such a register can take a reset that falls just before its clock edge on some bits and not on others, so a FIFO
pointer could step while part of its slot keeps the older word."""

import argparse
import gzip
import os
import re
import sys

RESET_PORTS = ("rst_n", "ring_rst_n")
FIFOS = ("u_cmd_fifo", "u_rsp_fifo")
POINTERS = ("wr_bin", "wr_gray", "rd_bin", "rd_gray")
POINTER_BITS = 3
DEPTH = 4
WIDTH = 44

# the netlist keeps each register's source name and adds the kind of flop after a dollar sign
TARGET = re.compile(r"((?:%s)/(?:%s|storage)(?:\[\d+\])+)(?:\$.*)?" % ("|".join(FIFOS), "|".join(POINTERS)))


class ReadError(Exception):
    pass


def expected_targets():
    names = set()
    for fifo in FIFOS:
        for pointer in POINTERS:
            names.update(f"{fifo}/{pointer}[{bit}]" for bit in range(POINTER_BITS))
        for slot in range(DEPTH):
            names.update(f"{fifo}/storage[{slot}][{bit}]" for bit in range(WIDTH))
    return names


# liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t\r]*\n|\n|[{}():;,]|[^\s{}():;,"]+', re.S)
SEQUENTIAL_GROUPS = {"ff": "flop", "latch": "latch", "statetable": "state table", "memory": "memory"}


class Cell:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.directions = {}
        self.functions = set()
        self.bus_types = {}
        self.groups = set()
        self.clock_gate = False
        self.asynchronous = False

    def kind(self):
        if self.clock_gate:
            return "clock gate"
        for group in ("ff", "latch", "memory", "statetable"):
            if group in self.groups:
                return SEQUENTIAL_GROUPS[group]
        outputs = [pin for pin, direction in self.directions.items() if direction in ("output", "inout")]
        if outputs and all(pin in self.functions for pin in outputs):
            return "combinational"
        return None


# a simple attribute may end at the line's end instead of a semicolon, so line ends are tokens too
def liberty_tokens(text):
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if not token.startswith(("/*", "\\")):
            yield token


def next_token(tokens):
    for token in tokens:
        if token != "\n":
            return token
    return None


def read_liberty(path, cells, bus_widths):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    tokens = liberty_tokens(text)
    stack = []
    cell = None

    def fail(message):
        raise ReadError(f"{path}: {message} (inside {' > '.join(group for group, _ in stack) or 'no group'})")

    pending = None
    while True:
        word, pending = pending or next_token(tokens), None
        if word is None:
            break
        if word == "}":
            if not stack:
                fail("a } closes no group")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            continue
        if word in ("{", "(", ")", ":", ";", ","):
            fail(f"{word!r} where a name was expected")
        following = next_token(tokens)

        if following == "(":
            arguments = []
            for token in tokens:
                if token == ")":
                    break
                if token not in (",", "\n"):
                    arguments.append(token.strip('"'))
            # a complex attribute, too, may end without its semicolon
            following = next_token(tokens)
            if following == ";":
                continue
            if following != "{":
                pending = following
                continue
            parent = stack[-1][0] if stack else None
            stack.append((word, arguments))
            if word == "cell" and parent == "library" and arguments:
                cell = Cell(arguments[0], path)
                cells.setdefault(cell.name, cell)
            elif cell is not None and parent == "cell" and word in SEQUENTIAL_GROUPS:
                cell.groups.add(word)
            elif cell is not None and parent == "cell" and word == "bus":
                cell.bus_types.update((name, None) for name in arguments)
            continue

        if following != ":":
            fail(f"{word} is followed by {following!r}")
        value = []
        for token in tokens:
            if token == ";" or token == "\n" and value:
                break
            if token in ("{", "}"):
                fail(f"attribute {word} has no value")
            if token != "\n":
                value.append(token.strip('"'))
        value = " ".join(value)
        group, names = stack[-1] if stack else (None, [])

        if group == "type" and word == "bit_width":
            bus_widths.update((name, int(value)) for name in names)
        elif cell is None:
            continue
        elif group == "cell" and word == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif group in ("ff", "latch") and word in ("clear", "preset") and stack[-2][0] == "cell":
            cell.asynchronous = True
        elif group in ("pin", "bus", "bundle") and stack[-2][0] == "cell":
            for name in names:
                if word == "direction":
                    cell.directions[name] = value
                elif word in ("function", "three_state") and group != "bundle":
                    cell.functions.add(name)
                elif word == "bus_type":
                    cell.bus_types[name] = value
        elif group == "pin" and stack[-2][0] in ("bus", "bundle") and word == "direction":
            for name in stack[-2][1]:
                cell.directions.setdefault(name, value)

    if stack:
        fail("the file ends inside a group")


# netlist

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][\w$]*)"
    r"|(?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|\d+)"
    r"|(?P<symbol>[()\[\]{}.,;:=#])"
    r"|(?P<other>.)",
    re.S)
DECLARATIONS = ("input", "output", "inout", "wire")


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as stream:
            self.text = stream.read()
        self.tokens = self.scan()
        self.token = next(self.tokens)
        self.modules = []
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.assigns = []

    def scan(self):
        for match in VERILOG_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(f"cannot read {match.group()!r}", match.start())
            value = match.group()
            if kind == "escaped":
                kind, value = "name", value[1:]
            yield kind, value, match.start()
        yield "end", "", len(self.text)

    def line(self, position):
        return self.text.count("\n", 0, position) + 1

    def fail(self, message, position=None):
        if position is None:
            position = self.token[2]
        raise ReadError(f"{self.path}:{self.line(position)}: {message}")

    def advance(self):
        value = self.token[1]
        self.token = next(self.tokens)
        return value

    def expect(self, value):
        if self.token[1] != value or self.token[0] not in ("symbol", "name"):
            self.fail(f"{value!r} expected, {self.token[1] or 'end of file'!r} found")
        self.advance()

    def name(self):
        if self.token[0] != "name":
            self.fail(f"a name expected, {self.token[1] or 'end of file'!r} found")
        return self.advance()

    def number(self):
        if self.token[0] != "number" or "'" in self.token[1]:
            self.fail(f"a number expected, {self.token[1]!r} found")
        return int(self.advance())

    def read(self):
        while self.token[0] != "end":
            if self.token[1] != "module":
                self.fail(f"'module' expected, {self.token[1]!r} found")
            self.read_module()
        if len(self.modules) != 1:
            raise ReadError(f"{self.path} holds {len(self.modules)} modules, where one flat module was expected")

    def read_module(self):
        self.advance()
        self.modules.append(self.name())
        if self.token[1] == "(":
            self.advance()
            while self.token[1] != ")":
                self.name()
                if self.token[1] == ",":
                    self.advance()
            self.advance()
        self.expect(";")
        while True:
            keyword = self.token[1]
            if self.token[0] != "name":
                self.fail(f"a statement expected, {keyword!r} found")
            if keyword == "endmodule":
                self.advance()
                return
            if keyword in DECLARATIONS:
                self.read_declaration()
            elif keyword == "assign":
                self.read_assign()
            else:
                self.read_instance()

    def read_range(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def read_declaration(self):
        direction = self.advance()
        if direction != "wire" and self.token[1] == "wire":
            self.advance()
        bounds = self.read_range() if self.token[1] == "[" else None
        while True:
            name = self.name()
            if bounds:
                self.vectors[name] = bounds
            if direction != "wire":
                self.ports[name] = direction
            if self.token[1] != ",":
                break
            self.advance()
        self.expect(";")

    def bits(self, name, bounds):
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def read_expression(self):
        if self.token[1] == "{":
            self.advance()
            nets = []
            while True:
                nets.extend(self.read_expression())
                if self.token[1] != ",":
                    break
                self.advance()
            self.expect("}")
            return nets
        if self.token[0] == "number":
            text = self.advance().replace(" ", "")
            if "'" not in text:
                self.fail(f"unsized constant {text}")
            size = text.split("'")[0]
            return [None] * (int(size) if size else 32)
        name = self.name()
        if self.token[1] != "[":
            if name in self.vectors:
                return self.bits(name, self.vectors[name])
            return [name]
        self.advance()
        first = self.number()
        if self.token[1] == ":":
            self.advance()
            last = self.number()
            self.expect("]")
            return self.bits(name, (first, last))
        self.expect("]")
        return [f"{name}[{first}]"]

    def read_assign(self):
        self.advance()
        while True:
            targets = self.read_expression()
            self.expect("=")
            sources = self.read_expression()
            if len(targets) != len(sources):
                self.fail(f"assignment of {len(sources)} bits to {len(targets)}")
            self.assigns.extend(zip(targets, sources))
            if self.token[1] != ",":
                break
            self.advance()
        self.expect(";")

    def read_instance(self):
        cell = self.name()
        if self.token[1] == "#":
            self.fail(f"parameters given to {cell}")
        position = self.token[2]
        instance = self.name()
        self.expect("(")
        connections = []
        while self.token[1] != ")":
            if self.token[1] != ".":
                self.fail(f"{instance}: connections by position")
            self.advance()
            pin = self.name()
            self.expect("(")
            nets = [] if self.token[1] == ")" else self.read_expression()
            self.expect(")")
            connections.append((pin, nets))
            if self.token[1] == ",":
                self.advance()
        self.advance()
        self.expect(";")
        self.instances.append((instance, cell, connections, position))


# fan-in

ACTIVE = object()


class Design:
    def __init__(self, netlist, cells, bus_widths):
        self.names = []
        self.cells = []
        self.kinds = []
        self.inputs = []
        self.asynchronous = []
        self.drivers = {}
        self.unknown = set()

        for name, direction in netlist.ports.items():
            if direction == "inout":
                raise ReadError(f"port {name} is inout")
            if direction == "input":
                nets = self.bits(netlist, name)
                for net in nets:
                    self.drive(net, ("port", name))

        for name, cell_name, connections, position in netlist.instances:
            cell = cells.get(cell_name)
            kind = cell.kind() if cell else None
            if kind is None:
                self.unknown.add(cell_name)
                continue
            index = len(self.names)
            inputs = []
            for pin, nets in connections:
                if not nets:
                    continue
                direction = cell.directions.get(pin)
                if direction not in ("input", "output"):
                    raise ReadError(f"{netlist.path}:{netlist.line(position)}: pin {pin} of {cell_name} is "
                                    f"{direction or 'not'} an input or output in {cell.path}")
                width = bus_widths.get(cell.bus_types[pin]) if pin in cell.bus_types else 1
                if width is None or len(nets) != width:
                    raise ReadError(f"{netlist.path}:{netlist.line(position)}: {len(nets)} bits on pin {pin} of "
                                    f"{cell_name}, which has {width}")
                for net in nets:
                    if net is None:
                        continue
                    if direction == "input":
                        inputs.append((pin, net))
                    else:
                        self.drive(net, ("cell", index))
            self.names.append(name)
            self.cells.append(cell_name)
            self.kinds.append(kind)
            self.inputs.append(inputs)
            self.asynchronous.append(cell.asynchronous)

        for target, source in netlist.assigns:
            if target is None:
                raise ReadError(f"{netlist.path}: assignment to a constant")
            index = len(self.names)
            self.names.append(f"assign {target}")
            self.cells.append("assign")
            self.kinds.append("combinational")
            self.inputs.append([] if source is None else [("", source)])
            self.asynchronous.append(False)
            self.drive(target, ("cell", index))

        self.sequential = [index for index, kind in enumerate(self.kinds) if kind != "combinational"]
        self.cones = {}

    @staticmethod
    def bits(netlist, name):
        if name in netlist.vectors:
            return netlist.bits(name, netlist.vectors[name])
        return [name]

    def drive(self, net, driver):
        if net in self.drivers:
            raise ReadError(f"net {net} has more than one driver")
        self.drivers[net] = driver

    def source_of(self, driver):
        kind, value = driver
        if kind == "port":
            return frozenset([value]) if value in RESET_PORTS else frozenset()
        return frozenset([self.names[value]]) if self.asynchronous[value] else frozenset()

    def cone(self, start):
        stack = [start]
        while stack:
            net = stack[-1]
            state = self.cones.get(net)
            if state is not None and state is not ACTIVE:
                stack.pop()
                continue
            driver = self.drivers.get(net)
            if driver is None:
                raise ReadError(f"net {net} has no driver")
            if driver[0] == "port" or self.kinds[driver[1]] != "combinational":
                self.cones[net] = self.source_of(driver)
                stack.pop()
                continue
            inputs = [input_net for _, input_net in self.inputs[driver[1]]]
            if state is None:
                self.cones[net] = ACTIVE
                for input_net in inputs:
                    if self.cones.get(input_net) is ACTIVE:
                        raise ReadError(f"combinational loop through {net} and {input_net}")
                    if input_net not in self.cones:
                        stack.append(input_net)
                continue
            sources = frozenset()
            for input_net in inputs:
                sources |= self.cones[input_net]
            self.cones[net] = sources
            stack.pop()
        return self.cones[start]

    def register_sources(self, index):
        pins = {}
        for pin, net in self.inputs[index]:
            sources = self.cone(net)
            if sources:
                pins.setdefault(pin, set()).update(sources)
        return pins


# results

def short(name):
    return name.split("$")[0]


def first_source(sources):
    # a synchronizer's output names the fault better than the pin behind the scan multiplexer
    return min(sources, key=lambda source: (source in RESET_PORTS, source))


def ranges(indices):
    indices = sorted(set(indices), reverse=True)
    runs = []
    for index in indices:
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return ",".join(str(high) if high == low else f"{high}:{low}" for high, low in runs)


def group_names(named):
    groups = {}
    for name, source in named:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        stem, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault((stem, source), []).append(index)
    parts = []
    for (stem, source), indices in sorted(groups.items()):
        text = stem if None in indices else f"{stem}[{ranges(indices)}]"
        parts.append(f"{text} from {short(source)}" if source else text)
    return ", ".join(parts)


def write_report(path, design, found):
    rows = [("register", "cell", "pins", "asynchronous sources")]
    for index, pins in sorted(found.items(), key=lambda item: design.names[item[0]]):
        sources = sorted(set().union(*pins.values()), key=lambda source: (source in RESET_PORTS, source))
        rows.append((design.names[index], design.cells[index], ",".join(sorted(pins)), ", ".join(sources)))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    with open(path, "w") as stream:
        for row in rows:
            stream.write("  ".join(value.ljust(width) for value, width in zip(row, widths)) + "  " + row[3] + "\n")


def check(arguments):
    for path in [arguments.netlist] + arguments.liberty:
        if not os.path.isfile(path):
            return f"FAIL {path} is missing"

    cells = {}
    bus_widths = {}
    for path in arguments.liberty:
        read_liberty(path, cells, bus_widths)

    netlist = Netlist(arguments.netlist)
    netlist.read()
    design = Design(netlist, cells, bus_widths)
    if design.unknown:
        return (f"FAIL the Liberty files make neither a register nor a combinational cell of "
                f"{', '.join(sorted(design.unknown))}")

    found = {}
    for index in design.sequential:
        pins = design.register_sources(index)
        if pins:
            found[index] = pins
    write_report(arguments.report, design, found)

    targets = {}
    for index in design.sequential:
        match = TARGET.fullmatch(design.names[index])
        if match:
            targets.setdefault(match.group(1), []).append(index)
    faults = []
    missing = expected_targets() - set(targets)
    checked = sum(len(indices) for indices in targets.values())
    if missing:
        listed = group_names((name, None) for name in missing)
        faults.append(f"{len(missing)} of {len(expected_targets())} crossing FIFO pointer and storage registers "
                      f"are not in {os.path.basename(arguments.netlist)} ({listed})")
    hit = [(name, first_source(set().union(*found[index].values())))
           for name, indices in targets.items() for index in indices if index in found]
    if hit:
        verb = "has" if len(hit) == 1 else "have"
        faults.append(f"{len(hit)} of {checked} crossing FIFO pointer and storage registers {verb} an asynchronous "
                      f"source in their fan-in: {group_names(hit)}")
    if faults:
        return "FAIL " + "; ".join(faults)
    return (f"PASS {len(design.sequential):,} registers in {os.path.basename(arguments.netlist)}, {checked} crossing "
            f"FIFO pointer and storage registers without an asynchronous source in their fan-in, {len(found):,} other "
            f"registers with one (listed in {arguments.report})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", default=[], required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        result = check(arguments)
    except (ReadError, OSError, ValueError) as error:
        result = f"FAIL {error}"
    except Exception as error:
        result = f"FAIL {type(error).__name__}: {error}"
    print(f"reset-cone: {result}")
    return 0 if result.startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
