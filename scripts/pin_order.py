#!/usr/bin/env python3
"""Pin order of a routed level."""

import argparse
import ast
import csv
import os
import pathlib
import re
import sys
import textwrap

from check_floorplan import PIN_SIDES

EDGE_TOLERANCE = 1.0
SIDES = ["north", "east", "south", "west"]
# Resets and crossings carry the same exceptions, so resets are told apart by name
RESET = re.compile(r"rst_\w*_n$")
BUS_BIT = re.compile(r"(.*)\[(\d+)\]$")
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

# Sourced by the constraints for at_mean_arrival, which the reader below stands in for
KNOWN_SOURCES = {"/opt/signoff/sdc.tcl"}

# Commands that set nothing a pin is timed by
IGNORED = {"set_clock_uncertainty", "set_timing_derate", "set_driving_cell", "set_load", "set_input_transition",
           "set_propagated_clock", "set_clock_transition", "set_max_transition", "set_max_fanout",
           "set_max_capacitance", "set_clock_groups"}

DELAY_OPTIONS = ({"-clock", "-reference_pin"},
                 {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall", "-network_latency_included",
                  "-source_latency_included"})
PATH_VALUED = {"-from", "-to", "-through", "-rise_from", "-rise_to", "-fall_from", "-fall_to", "-rise_through",
               "-fall_through"}
PATH_FLAGS = {"-setup", "-hold", "-rise", "-fall", "-ignore_clock_latency", "-reset_path", "-start", "-end"}


class InputError(Exception):
    pass


class SdcError(Exception):
    def __init__(self, line, message):
        super().__init__(message)
        self.line = line


class Collection:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names


class Body(str):
    """A braced word, with the line it starts on."""

    line = 0


class Cursor:
    def __init__(self, text, line):
        self.text = text
        self.position = 0
        self.line = line

    def done(self):
        return self.position >= len(self.text)

    def peek(self, offset=0):
        at = self.position + offset
        return self.text[at] if at < len(self.text) else ""

    def take(self):
        char = self.text[self.position]
        self.position += 1
        if char == "\n":
            self.line += 1
        return char


def unescape(text):
    return re.sub(r"\\(.)", lambda m: {"n": "\n", "t": "\t"}.get(m.group(1), m.group(1)), text, flags=re.S)


def split_list(value, line):
    if isinstance(value, Collection):
        raise SdcError(line, "a collection is used as a list")
    items = []
    at = 0
    while True:
        while at < len(value) and value[at].isspace():
            at += 1
        if at >= len(value):
            return items
        if value[at] == "{":
            depth = 1
            end = at + 1
            while end < len(value) and depth:
                if value[end] == "\\":
                    end += 1
                elif value[end] == "{":
                    depth += 1
                elif value[end] == "}":
                    depth -= 1
                end += 1
            if depth:
                raise SdcError(line, f"unmatched brace in list {value!r}")
            items.append(value[at + 1:end - 1])
            at = end
        elif value[at] == '"':
            end = at + 1
            while end < len(value) and value[end] != '"':
                end += 2 if value[end] == "\\" else 1
            if end >= len(value):
                raise SdcError(line, f"unmatched quote in list {value!r}")
            items.append(unescape(value[at + 1:end]))
            at = end + 1
        else:
            end = at
            while end < len(value) and not value[end].isspace():
                end += 2 if value[end] == "\\" else 1
            items.append(unescape(value[at:end]))
            at = end


def format_list(items):
    words = []
    for item in items:
        if item == "":
            words.append("{}")
        elif re.search(r'[\s{}\[\]$";\\]', item):
            words.append("{" + item + "}")
        else:
            words.append(item)
    return " ".join(words)


def evaluate_expression(text, line):
    """Integer and comparison arithmetic of Tcl's expr, after substitution."""
    source = re.sub(r"!(?!=)", " not ", text.replace("&&", " and ").replace("||", " or "))
    try:
        tree = ast.parse(source.strip(), mode="eval")
    except SyntaxError:
        raise SdcError(line, f"cannot evaluate expression {text!r}") from None

    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return node.value
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd, ast.Not)):
            operand = value(node.operand)
            return {ast.USub: -operand, ast.UAdd: operand, ast.Not: int(not operand)}[type(node.op)]
        if isinstance(node, ast.BinOp):
            left, right = value(node.left), value(node.right)
            if isinstance(node.op, ast.Add):
                return left + right
            if isinstance(node.op, ast.Sub):
                return left - right
            if isinstance(node.op, ast.Mult):
                return left * right
            if isinstance(node.op, ast.Div):
                return left // right if isinstance(left, int) and isinstance(right, int) else left / right
            if isinstance(node.op, ast.Mod):
                return left % right
        if isinstance(node, ast.Compare) and len(node.ops) == 1:
            left, right = value(node.left), value(node.comparators[0])
            tests = {ast.Lt: left < right, ast.LtE: left <= right, ast.Gt: left > right, ast.GtE: left >= right,
                     ast.Eq: left == right, ast.NotEq: left != right}
            if type(node.ops[0]) in tests:
                return int(tests[type(node.ops[0])])
        if isinstance(node, ast.BoolOp):
            results = [value(item) for item in node.values]
            return int(all(results) if isinstance(node.op, ast.And) else any(results))
        raise SdcError(line, f"cannot evaluate expression {text!r}")

    return value(tree.body)


def glob_matches(pattern, name):
    # Only * and ? are wildcards in a port pattern, so that scan_out[3] matches that bit alone.
    # A pattern without an index also matches every bit of a bus, as a bus port does in timing.
    expression = "".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern)
    bus = BUS_BIT.match(name)
    return bool(re.fullmatch(expression, name) or (bus and "[" not in pattern and re.fullmatch(expression, bus.group(1))))


class Constraints:
    """The clocks, port delays and exceptions of an SDC, read with the Tcl forms that the project uses."""

    def __init__(self, path):
        self.variables = {}
        self.clocks = {}
        self.delays = []
        self.exceptions = []
        self.constants = []
        self.commands = {
            "set": self.command_set, "incr": self.command_incr, "foreach": self.command_foreach,
            "for": self.command_for, "expr": self.command_expr, "list": self.command_list,
            "source": self.command_source, "at_mean_arrival": self.command_at_mean_arrival,
            "get_ports": self.getter("ports"), "get_clocks": self.getter("clocks"), "get_pins": self.getter("pins"),
            "get_cells": self.getter("cells"), "get_nets": self.getter("nets"),
            "get_lib_cells": self.getter("lib_cells"), "all_inputs": self.getter("all_inputs"),
            "all_outputs": self.getter("all_outputs"), "all_clocks": self.getter("clocks"),
            "create_clock": self.command_create_clock, "set_input_delay": self.command_port_delay,
            "set_output_delay": self.command_port_delay, "set_max_delay": self.path_exception("max delay"),
            "set_min_delay": self.path_exception("min delay"), "set_false_path": self.path_exception("false path"),
            "set_multicycle_path": self.path_exception("multicycle"),
            "set_case_analysis": self.command_case_analysis,
        }
        self.run(Cursor(pathlib.Path(path).read_text(), 1))

    # Parse and run a script

    def run(self, cursor, closing=""):
        result = ""
        while True:
            while not cursor.done():
                if cursor.peek() in " \t\r\n;":
                    cursor.take()
                elif cursor.peek() == "\\" and cursor.peek(1) == "\n":
                    cursor.take()
                    cursor.take()
                else:
                    break
            if cursor.done():
                if closing:
                    raise SdcError(cursor.line, "missing close-bracket")
                return result
            if closing and cursor.peek() == closing:
                cursor.take()
                return result
            if cursor.peek() == "#":
                while not cursor.done() and cursor.peek() != "\n":
                    if cursor.take() == "\\" and not cursor.done():
                        cursor.take()
                continue
            line = cursor.line
            words = self.words(cursor, closing)
            if words:
                result = self.call(words, line)

    def words(self, cursor, closing):
        words = []
        while True:
            while cursor.peek() in (" ", "\t", "\r") and not cursor.done():
                cursor.take()
            if cursor.peek() == "\\" and cursor.peek(1) == "\n":
                cursor.take()
                cursor.take()
                continue
            if cursor.done() or cursor.peek() in ("\n", ";") or (closing and cursor.peek() == closing):
                return words
            line = cursor.line
            if cursor.text.startswith("{*}", cursor.position) and cursor.peek(3) not in ("", " ", "\t", "\n"):
                for _ in range(3):
                    cursor.take()
                words.extend(split_list(self.word(cursor, closing), line))
            else:
                words.append(self.word(cursor, closing))

    def word(self, cursor, closing):
        line = cursor.line
        if cursor.peek() == "{":
            value = self.braced(cursor)
            ending = "brace"
        elif cursor.peek() == '"':
            cursor.take()
            value = self.join(self.substitute(cursor, {'"'}), line)
            if cursor.done():
                raise SdcError(line, "missing close-quote")
            cursor.take()
            ending = "quote"
        else:
            return self.join(self.substitute(cursor, {" ", "\t", "\r", "\n", ";", closing} - {""}), line)
        if not cursor.done() and cursor.peek() not in (" ", "\t", "\r", "\n", ";", closing) \
                and not (cursor.peek() == "\\" and cursor.peek(1) == "\n"):
            raise SdcError(line, f"extra characters after close-{ending}")
        return value

    @staticmethod
    def braced(cursor):
        line = cursor.line
        cursor.take()
        depth = 1
        text = []
        while not cursor.done():
            char = cursor.take()
            if char == "\\" and not cursor.done():
                following = cursor.take()
                text.append(" " if following == "\n" else char + following)
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if not depth:
                    body = Body("".join(text))
                    body.line = line
                    return body
            text.append(char)
        raise SdcError(line, "missing close-brace")

    def substitute(self, cursor, endings):
        pieces = []
        text = []
        while not cursor.done() and cursor.peek() not in endings:
            char = cursor.peek()
            if char == "\\":
                cursor.take()
                if cursor.done():
                    text.append("\\")
                    break
                following = cursor.take()
                if following == "\n":
                    while cursor.peek() in (" ", "\t") and not cursor.done():
                        cursor.take()
                    text.append(" ")
                else:
                    text.append({"n": "\n", "t": "\t"}.get(following, following))
            elif char == "$":
                if text:
                    pieces.append("".join(text))
                    text = []
                pieces.append(self.variable(cursor))
            elif char == "[":
                if text:
                    pieces.append("".join(text))
                    text = []
                cursor.take()
                pieces.append(self.run(cursor, "]"))
            else:
                text.append(cursor.take())
        if text:
            pieces.append("".join(text))
        return pieces

    def variable(self, cursor):
        line = cursor.line
        cursor.take()
        if cursor.peek() == "{":
            cursor.take()
            name = []
            while not cursor.done() and cursor.peek() != "}":
                name.append(cursor.take())
            if cursor.done():
                raise SdcError(line, "missing close-brace after ${")
            cursor.take()
            name = "".join(name)
        else:
            name = []
            while cursor.peek() and (cursor.peek().isalnum() or cursor.peek() == "_" or
                                     (cursor.peek() == ":" and cursor.peek(1) == ":")):
                name.append(cursor.take())
            name = "".join(name)
            if not name:
                return "$"
            if cursor.peek() == "(":
                raise SdcError(line, f"array variable {name}() is not read by this script")
        if name not in self.variables:
            raise SdcError(line, f"no variable {name}")
        return self.variables[name]

    @staticmethod
    def join(pieces, line):
        if len(pieces) == 1:
            return pieces[0]
        if any(isinstance(piece, Collection) for piece in pieces):
            raise SdcError(line, "a collection is joined to other text")
        return "".join(pieces)

    def call(self, words, line):
        name = words[0]
        if isinstance(name, Collection):
            raise SdcError(line, "a collection stands where a command is expected")
        if name in IGNORED:
            return ""
        if name not in self.commands:
            raise SdcError(line, f"{name} is not a command that this script reads")
        return self.commands[name](words[1:], line)

    def text(self, value, line):
        if isinstance(value, Collection):
            raise SdcError(line, "a collection stands where text is expected")
        return value

    def body(self, value, line):
        return self.run(Cursor(self.text(value, line), getattr(value, "line", line)))

    # Tcl commands

    def command_set(self, arguments, line):
        if len(arguments) == 1:
            name = self.text(arguments[0], line)
            if name not in self.variables:
                raise SdcError(line, f"no variable {name}")
            return self.variables[name]
        if len(arguments) != 2:
            raise SdcError(line, "set takes a name and a value")
        self.variables[self.text(arguments[0], line)] = arguments[1]
        return arguments[1]

    def command_incr(self, arguments, line):
        name = self.text(arguments[0], line)
        step = int(self.text(arguments[1], line)) if len(arguments) > 1 else 1
        self.variables[name] = str(int(self.variables.get(name, "0")) + step)
        return self.variables[name]

    def command_foreach(self, arguments, line):
        if len(arguments) < 3 or len(arguments) % 2 == 0:
            raise SdcError(line, "foreach takes pairs of names and lists, then a body")
        pairs = [(split_list(arguments[at], line), split_list(arguments[at + 1], line))
                 for at in range(0, len(arguments) - 1, 2)]
        rounds = max(-(-len(values) // len(names)) for names, values in pairs)
        for round_index in range(rounds):
            for names, values in pairs:
                for offset, name in enumerate(names):
                    at = round_index * len(names) + offset
                    self.variables[name] = values[at] if at < len(values) else ""
            self.body(arguments[-1], line)
        return ""

    def command_for(self, arguments, line):
        if len(arguments) != 4:
            raise SdcError(line, "for takes a start, a test, a next step and a body")
        start, test, step, body = arguments
        self.body(start, line)
        for _ in range(100000):
            if self.command_expr([test], line) == "0":
                break
            self.body(body, line)
            self.body(step, line)
        else:
            raise SdcError(line, "for loop does not end")
        return ""

    def command_expr(self, arguments, line):
        text = " ".join(self.text(argument, line) for argument in arguments)
        cursor = Cursor(text, line)
        substituted = self.join(self.substitute(cursor, set()), line)
        result = evaluate_expression(self.text(substituted, line), line)
        return str(result)

    def command_list(self, arguments, line):
        return format_list([self.text(argument, line) for argument in arguments])

    def command_source(self, arguments, line):
        path = self.text(arguments[-1], line)
        if path not in KNOWN_SOURCES:
            raise SdcError(line, f"source of {path}, whose commands this script does not know")
        return ""

    def command_at_mean_arrival(self, arguments, line):
        if len(arguments) != 1:
            raise SdcError(line, "at_mean_arrival takes one clock")
        return format_list(["-clock", self.text(arguments[0], line)])

    def getter(self, kind):
        def command(arguments, line):
            names = []
            for argument in arguments:
                if isinstance(argument, Collection):
                    names.extend(argument.names)
                elif argument in ("-quiet", "-nocase") or (kind != "ports" and argument.startswith("-")):
                    continue
                elif argument.startswith("-"):
                    raise SdcError(line, f"get_ports option {argument} is not read by this script")
                else:
                    names.extend(split_list(argument, line))
            return Collection(kind, names)
        return command

    # SDC commands

    def options(self, arguments, valued, flags, line):
        found = {}
        positional = []
        arguments = list(arguments)
        while arguments:
            argument = arguments.pop(0)
            if isinstance(argument, str) and argument.startswith("-") and not re.match(r"-[\d.]", argument):
                if argument in valued:
                    if not arguments:
                        raise SdcError(line, f"{argument} has no value")
                    found[argument] = arguments.pop(0)
                elif argument in flags:
                    found[argument] = True
                else:
                    raise SdcError(line, f"option {argument} is not read by this script")
            else:
                positional.append(argument)
        return found, positional

    def ports(self, value, line, allow_clocks=False):
        if not isinstance(value, Collection):
            raise SdcError(line, f"{value!r} is not a get_ports collection")
        if value.kind == "ports" or (allow_clocks and value.kind in ("clocks", "pins", "cells")):
            return value.names if value.kind == "ports" else []
        raise SdcError(line, f"a {value.kind} collection stands where ports are expected")

    def command_create_clock(self, arguments, line):
        found, positional = self.options(arguments, {"-name", "-period", "-waveform", "-comment"}, {"-add"}, line)
        ports = self.ports(positional[0], line) if positional else []
        if len(positional) > 1:
            raise SdcError(line, "create_clock takes one source collection")
        name = found.get("-name") or (ports[0] if ports else None)
        if not name:
            raise SdcError(line, "create_clock has neither a name nor a port")
        self.clocks[self.text(name, line)] = (ports, line)
        return ""

    def command_port_delay(self, arguments, line):
        found, positional = self.options(arguments, *DELAY_OPTIONS, line)
        if len(positional) != 2:
            raise SdcError(line, "a port delay takes a value and one port collection")
        clock = found.get("-clock")
        if clock is None:
            raise SdcError(line, "a port delay without -clock")
        if isinstance(clock, Collection):
            if clock.kind != "clocks" or len(clock.names) != 1:
                raise SdcError(line, "-clock names more than one clock")
            clock = clock.names[0]
        if clock not in self.clocks:
            raise SdcError(line, f"clock {clock} is not created before it is used")
        self.delays.append((clock, self.ports(positional[1], line), line))
        return ""

    def path_exception(self, kind):
        def command(arguments, line):
            found, positional = self.options(arguments, PATH_VALUED, PATH_FLAGS, line)
            ends = []
            for option in ("-from", "-rise_from", "-fall_from", "-to", "-rise_to", "-fall_to"):
                if option in found:
                    ends.extend(self.ports(found[option], line, allow_clocks=True))
            self.exceptions.append({
                "kind": kind,
                "value": self.text(positional[0], line) if positional else None,
                "hold_only": bool(found.get("-hold") and not found.get("-setup")),
                "ends": ends,
                "line": line,
            })
            return ""
        return command

    def command_case_analysis(self, arguments, line):
        if len(arguments) != 2:
            raise SdcError(line, "set_case_analysis takes a value and one port collection")
        self.constants.append((self.text(arguments[0], line), self.ports(arguments[1], line), line))
        return ""


# Routed DEF

def parse_pin(tokens):
    pin = {"name": tokens[1].replace("\\", ""), "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        token = tokens[at]
        if token == "NET":
            at += 2
        elif token == "DIRECTION":
            pin["direction"] = tokens[at + 1]
            at += 2
        elif token == "USE":
            pin["use"] = tokens[at + 1]
            at += 2
        elif token == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
            at += 1
        elif token in ("LAYER", "POLYGON"):
            layer = tokens[at + 1]
            at += 2
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            points = []
            while at < len(tokens) and tokens[at] == "(":
                points.append((int(tokens[at + 1]), int(tokens[at + 2])))
                at += 4
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            port["shapes"].append((layer, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
        elif token in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            port["place"] = (int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
            at += 6
        else:
            at += 1
            while at < len(tokens) and tokens[at] != "+":
                at += 1
        while at < len(tokens) and tokens[at] == "+":
            at += 1
    return pin


def read_def(path):
    design = units = die = None
    declared = None
    pins = []
    statement = []
    closed = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                closed = True
                break
            statement.extend(words)
            if statement[-1] == ";":
                if statement[0] != "-":
                    raise InputError(f"{path}: unexpected statement in PINS: {' '.join(statement[:6])}")
                pins.append(parse_pin(statement[:-1]))
                statement = []
    if units is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if die is None:
        raise InputError(f"{path}: no DIEAREA")
    if len(die) != 4:
        raise InputError(f"{path}: DIEAREA is not a rectangle, so the nearest edge is not defined")
    if declared is None:
        raise InputError(f"{path}: no PINS section")
    if not closed:
        raise InputError(f"{path}: PINS section has no END PINS")
    if len(pins) != declared:
        raise InputError(f"{path}: PINS declares {declared} pins but holds {len(pins)}")
    die = [min(die[0], die[2]) / units, min(die[1], die[3]) / units,
           max(die[0], die[2]) / units, max(die[1], die[3]) / units]
    return design, units, die, pins


def place(pin, units, faults):
    """Layer and centre in um of a signal pin's shape, or None."""
    name = pin["name"]
    placed = [port for port in pin["ports"] if port["place"]]
    if not placed:
        faults.append(f"pin {name} has no placement")
        return None
    if len(pin["ports"]) != 1:
        faults.append(f"pin {name} has {len(pin['ports'])} ports, and the table holds one position a pin")
        return None
    port = placed[0]
    if not port["shapes"]:
        faults.append(f"pin {name} has no shape")
        return None
    layers = {shape[0] for shape in port["shapes"]}
    if len(layers) != 1:
        faults.append(f"pin {name} has shapes on {len(layers)} layers")
        return None
    layer, shape_x, shape_y = port["shapes"][0]
    x, y, orientation = port["place"]
    if orientation not in ORIENTATIONS:
        faults.append(f"pin {name} has orientation {orientation}")
        return None
    offset_x, offset_y = ORIENTATIONS[orientation](shape_x, shape_y)
    return layer, (x + offset_x) / units, (y + offset_y) / units


def nearest_side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=lambda name: abs(distances[name]))
    return side, distances[side]


# Timing of each pin

def pin_timing(name, constraints):
    clocks = [clock for clock, (patterns, line) in constraints.clocks.items()
              if any(glob_matches(pattern, name) for pattern in patterns)]
    if clocks:
        return ", ".join("clock" if clock == name else f"clock {clock}" for clock in clocks)

    found = []
    for clock, patterns, line in constraints.delays:
        if clock not in found and any(glob_matches(pattern, name) for pattern in patterns):
            found.append(clock)
    if found:
        return ", ".join(found)

    bounds = [exception for exception in constraints.exceptions
              if exception["kind"] == "max delay" and any(glob_matches(pattern, name) for pattern in exception["ends"])]
    if bounds:
        if RESET.match(name):
            return "asynchronous"
        return f"crossing within {min(float(bound['value']) for bound in bounds):g} ps"
    if any(exception["kind"] == "false path" and not exception["hold_only"]
           and any(glob_matches(pattern, name) for pattern in exception["ends"])
           for exception in constraints.exceptions):
        return "false path"
    for value, patterns, line in constraints.constants:
        if any(glob_matches(pattern, name) for pattern in patterns):
            return f"constant {value}"
    return None


# Tables

def bus_runs(rows):
    runs = []
    for row in rows:
        if runs:
            last = runs[-1]
            previous = last[-1]
            if (row["base"] is not None and row["base"] == previous["base"] and row["layer"] == previous["layer"]
                    and row["direction"] == previous["direction"] and row["clock"] == previous["clock"]):
                step = row["index"] - previous["index"]
                if step in (1, -1) and (len(last) == 1 or last[1]["index"] - last[0]["index"] == step):
                    last.append(row)
                    continue
        runs.append([row])
    return runs


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def heading(text, mark, over=False):
    rule = mark * len(text)
    return ([rule] if over else []) + [text, rule, ""]


def position(row):
    return f"{row['x']:.3f}, {row['y']:.3f}"


def write_document(path, level, die, sides, supplies, sdc_name):
    lines = heading(f"Pin order of {level}", "=", over=True)
    paragraphs = [
        f"This file is generated by scripts/pin_order.py from the routed DEF of ``{level}`` and the constraints "
        f"in {sdc_name}. You must not edit it by hand. Generate it again after every route that can move a pin.",
        f"The die is {die[2] - die[0]:.3f} × {die[3] - die[1]:.3f} µm. Positions are the centres of the pin shapes "
        "in µm from the lower left corner of the die. Each edge lists its pins west to east on the north and south "
        "edges, and south to north on the east and west edges. Consecutive bits of one bus on one layer share a "
        "row, which gives the positions of its first and last bit. `Every pin`_ lists each bit on its own.",
        "The clock column gives the clock that the constraints time a pin by. Clock pins are marked clock, and "
        "resets asynchronous. A crossing is a pin that is bounded only by a maximum delay into or out of a "
        "synchronizer, and a constant is held by case analysis in this mode.",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 100) + [""]
    for side in SIDES:
        rows = sides[side]
        lines += heading(f"{side.capitalize()} edge", "=")
        if not rows:
            lines += [f"The {side} edge holds no pins.", ""]
            continue
        lines += [f"The {side} edge holds {len(rows)} pins.", ""]
        table = []
        for run in bus_runs(rows):
            first, last = run[0], run[-1]
            name = first["name"] if len(run) == 1 else f"{first['base']}[{first['index']}:{last['index']}]"
            table.append([first["order"], f"``{name}``", len(run), first["direction"], first["layer"],
                          position(first), position(last) if len(run) > 1 else "", first["clock"]])
        lines += simple_table(["Order", "Pins", "Bits", "Direction", "Layer", "First (µm)", "Last (µm)", "Clock"],
                              table)
    lines += heading("Supply pins", "=")
    lines += ["The supply pins are straps across the die and belong to no edge.", ""]
    lines += simple_table(["Pin", "Use", "Layer", "Shapes"],
                          [[f"``{supply['name']}``", supply["use"], supply["layers"], supply["shapes"]]
                           for supply in supplies])
    lines += heading("Every pin", "=")
    for side in SIDES:
        if not sides[side]:
            continue
        lines += heading(f"{side.capitalize()} edge, by bit", "-")
        lines += simple_table(["Order", "Pin", "Direction", "Layer", "x (µm)", "y (µm)", "Clock"],
                              [[row["order"], f"``{row['name']}``", row["direction"], row["layer"],
                                f"{row['x']:.3f}", f"{row['y']:.3f}", row["clock"]] for row in sides[side]])
    pathlib.Path(path).write_text("\n".join(lines).rstrip() + "\n")


def write_csv(path, sides):
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["side", "order", "pin", "direction", "layer", "x_um", "y_um", "clock"])
        for side in SIDES:
            for row in sides[side]:
                writer.writerow([side, row["order"], row["name"], row["direction"], row["layer"],
                                 f"{row['x']:.3f}", f"{row['y']:.3f}", row["clock"]])


def main():
    parser = argparse.ArgumentParser(description="Write the pin order of a routed level as reStructuredText.")
    parser.add_argument("--def", dest="def_path", required=True, type=pathlib.Path, help="routed DEF of the level")
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--sdc", required=True, type=pathlib.Path, help="constraints that give each pin its clock")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="reStructuredText to write")
    parser.add_argument("--csv", type=pathlib.Path, help="every pin, one a line, beside the document")
    args = parser.parse_args()
    faults = []

    # Read the layout
    print(f"pin_order: reading {args.def_path}")
    try:
        design, units, die, pins = read_def(args.def_path)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"pin_order: FAIL: {error}")
        return 1
    if design != args.level:
        print(f"pin_order: FAIL: {args.def_path} holds {design}, not {args.level}")
        return 1
    print(f"pin_order: {design}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} pins")

    # Read the constraints
    print(f"pin_order: reading {args.sdc}")
    try:
        constraints = Constraints(args.sdc)
    except SdcError as error:
        print(f"pin_order: FAIL: {args.sdc}:{error.line}: {error}")
        return 1
    except OSError as error:
        print(f"pin_order: FAIL: {error}")
        return 1
    print(f"pin_order: {len(constraints.clocks)} clocks, {len(constraints.delays)} port delays, "
          f"{len(constraints.exceptions)} path exceptions, {len(constraints.constants)} case analyses")

    # Place each pin on its edge
    sides = {side: [] for side in SIDES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            shapes = [shape for port in pin["ports"] for shape in port["shapes"]]
            if not any(port["place"] for port in pin["ports"]):
                faults.append(f"pin {pin['name']} has no placement")
            supplies.append({"name": pin["name"], "use": pin["use"].lower(), "shapes": len(shapes),
                             "layers": ", ".join(sorted({shape[0] for shape in shapes}))})
            continue
        found = place(pin, units, faults)
        if found is None:
            continue
        layer, x, y = found
        side, distance = nearest_side(x, y, die)
        if abs(distance) > EDGE_TOLERANCE:
            faults.append(f"pin {pin['name']} at ({x:.3f}, {y:.3f}) is {abs(distance):.3f} um off the {side} edge")
        clock = pin_timing(pin["name"], constraints)
        if clock is None:
            faults.append(f"pin {pin['name']} has no clock, no exception and no case analysis in {args.sdc}")
        bus = BUS_BIT.match(pin["name"])
        sides[side].append({"name": pin["name"], "base": bus.group(1) if bus else None,
                            "index": int(bus.group(2)) if bus else None, "direction": pin["direction"],
                            "layer": layer, "x": x, "y": y, "clock": clock or ""})
    for side in SIDES:
        along = 1 if side in ("east", "west") else 0
        sides[side].sort(key=lambda row: ((row["x"], row["y"])[along], row["layer"], row["name"]))
        for order, row in enumerate(sides[side], 1):
            row["order"] = order

    # Check that every port pattern of the constraints finds a pin
    names = [row["name"] for rows in sides.values() for row in rows]
    patterns = [(patterns, line) for patterns, line in constraints.clocks.values()]
    patterns += [(patterns, line) for clock, patterns, line in constraints.delays]
    patterns += [(exception["ends"], exception["line"]) for exception in constraints.exceptions]
    patterns += [(patterns, line) for value, patterns, line in constraints.constants]
    for group, line in patterns:
        for pattern in group:
            if not any(glob_matches(pattern, name) for name in names):
                faults.append(f"{args.sdc}:{line}: port pattern {pattern} matches no pin")

    # Check the edges
    checked = 0
    for side in SIDES:
        for row in sides[side]:
            wanted = next((rule_side for pattern, rule_side in PIN_SIDES[args.level] if re.match(pattern, row["name"])),
                          None)
            if wanted is None:
                faults.append(f"pin {row['name']} has no side rule")
            elif wanted != side:
                faults.append(f"pin {row['name']} is on the {side} edge, not the {wanted}")
            else:
                checked += 1

    # Report
    signals = sum(len(rows) for rows in sides.values())
    for side in SIDES:
        rows = sides[side]
        layers = ", ".join(sorted({row["layer"] for row in rows}))
        print(f"pin_order: {side:5} {len(rows):4} pins in {len(bus_runs(rows)):3} rows" + (f" on {layers}" if rows else ""))
    timing = {}
    for rows in sides.values():
        for row in rows:
            timing[row["clock"] or "none"] = timing.get(row["clock"] or "none", 0) + 1
    print("pin_order: clocks " + ", ".join(f"{name} {count}" for name, count in sorted(timing.items())))
    print(f"pin_order: {checked} of {signals} signal pins on their own edge, {len(supplies)} supply pins")
    if faults:
        for fault in faults:
            print(f"pin_order: FAIL: {fault}")
        print(f"pin_order: FAIL, {len(faults)} faults, nothing written")
        return 1

    # Write the tables
    sdc_name = os.path.relpath(args.sdc)
    if sdc_name.startswith(".."):
        sdc_name = args.sdc.name
    write_document(args.out, args.level, die, sides, supplies, sdc_name)
    print(f"pin_order: wrote {args.out}")
    if args.csv:
        write_csv(args.csv, sides)
        print(f"pin_order: wrote {args.csv}")
    print("pin_order: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
