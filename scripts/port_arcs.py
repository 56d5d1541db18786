#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
EDGE_TYPES = {"rising_edge"}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
SUPPLY_PINS = {"VDD", "VSS"}


class Fail(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', re.S)


def liberty_tokens(text, name):
    position = 0
    tokens = []
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Fail(f"{name}: cannot read the Liberty text at offset {position}")
        token = match.group()
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        tokens.append(token[1:-1] if token.startswith('"') else token)
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(path.read_text(), path)
    index = 0

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index] != token:
            found = tokens[index] if index < len(tokens) else "the end"
            raise Fail(f"{path}: expected '{token}', found '{found}' (token {index})")
        index += 1

    def statement(parent):
        nonlocal index
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            index += 1
            words = []
            while tokens[index] != ";":
                words.append(tokens[index])
                index += 1
            index += 1
            parent.attributes[name] = " ".join(words)
            return
        expect("(")
        args = []
        while tokens[index] != ")":
            if tokens[index] != ",":
                args.append(tokens[index])
            index += 1
        index += 1
        if index < len(tokens) and tokens[index] == "{":
            index += 1
            group = Group(name, args)
            while tokens[index] != "}":
                statement(group)
            index += 1
            parent.groups.append(group)
        else:
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            parent.attributes[name] = args

    top = Group("file", [])
    try:
        while index < len(tokens):
            statement(top)
    except IndexError:
        raise Fail(f"{path}: the file ends inside a group or statement")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise Fail(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


def table_value(group, load, path, templates):
    if "values" not in group.attributes:
        raise Fail(f"{path}: {group.kind} has no values")
    values = numbers(" ".join(group.attributes["values"]))
    if len(values) == 1 and "index_1" not in group.attributes:
        return values[0]
    if load is None:
        raise Fail(f"{path}: {group.kind} is a table where a single value was expected")
    if templates.get(group.args[0]) != "total_output_net_capacitance" or "index_2" in group.attributes:
        raise Fail(f"{path}: {group.kind} is not a table over the output load alone")
    if "index_1" not in group.attributes:
        raise Fail(f"{path}: {group.kind} has no index_1 of its own")
    index = numbers(" ".join(group.attributes["index_1"]))
    if len(index) != len(values) or len(index) < 2:
        raise Fail(f"{path}: {group.kind} is not a one-dimensional load table")
    # Loads beyond the table are extrapolated from its last segment, as STA does.
    segment = 0
    while segment < len(index) - 2 and load > index[segment + 1]:
        segment += 1
    low, high = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)


class Arc:
    def __init__(self, kind, clock_pin, rise, fall):
        self.kind = kind
        self.clock_pin = clock_pin
        self.rise = rise
        self.fall = fall


class Model:
    def __init__(self, path, library, loads):
        cells = library.children("cell")
        if len(cells) != 1:
            raise Fail(f"{path}: expected one cell, found {len(cells)}")
        if library.attributes.get("time_unit") != "1ns":
            raise Fail(f"{path}: time unit is {library.attributes.get('time_unit')}, expected 1ns")
        if library.attributes.get("capacitive_load_unit") != ["1", "pF"]:
            raise Fail(f"{path}: capacitance unit is not 1 pF")
        self.path = path
        self.templates = {template.args[0]: template.attributes.get("variable_1")
                          for template in library.children("lu_table_template")}
        self.directions = {}
        self.capacitances = {}
        self.arcs = {}
        self.insertion = {}
        self.other_arcs = []
        pins = cells[0].children("pin")
        for bus in cells[0].children("bus"):
            pins += bus.children("pin")
        for pin in pins:
            self.read_pin(pin, loads)

    def read_pin(self, pin, loads):
        name = pin.args[0]
        self.directions[name] = pin.attributes.get("direction")
        self.capacitances[name] = float(pin.attributes.get("capacitance", "0"))
        arcs = self.arcs.setdefault(name, [])
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in CLOCK_TREE_TYPES:
                # Registers take the rising edge, so only the rise through a positive unate tree counts.
                rise = self.optional(timing, "cell_rise", None)
                side = kind[:3]
                if rise is not None and timing.attributes.get("timing_sense") == "positive_unate":
                    value = rise
                    known = self.insertion.get((name, side), value)
                    self.insertion[name, side] = max(known, value) if side == "max" else min(known, value)
                continue
            if kind in CHECK_TYPES:
                rise, fall = (self.optional(timing, f"{edge}_constraint", None) for edge in ("rise", "fall"))
                arcs.append(Arc(CHECK_TYPES[kind], related, rise, fall))
            elif kind in EDGE_TYPES:
                if name not in loads:
                    raise Fail(f"{self.path}: output {name} has a clock-to-output arc but the SDC sets no load on it")
                rise, fall = (self.optional(timing, f"cell_{edge}", loads[name]) for edge in ("rise", "fall"))
                arcs.append(Arc("output", related, rise, fall))
            else:
                self.other_arcs.append(f"{name} ({kind} from {related})")

    def optional(self, timing, kind, load):
        groups = timing.children(kind)
        if len(groups) > 1:
            raise Fail(f"{self.path}: more than one {kind} in a timing group")
        return table_value(groups[0], load, self.path, self.templates) if groups else None


# SDC
# The SDC is Tcl, so a small interpreter runs it. It knows the commands that the functional constraints use
# and stops at any other, to avoid a budget that is silently left out.
class Handle:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names


class Budget:
    def __init__(self, interface, clock, reference):
        self.interface = interface
        self.clock = clock
        self.reference = reference
        self.delays = {}


class Constraints:
    def __init__(self, path, ports):
        self.path = path
        self.ports = ports
        self.variables = {}
        self.clocks = {}
        self.uncertainty = {}
        self.loads = {}
        self.derates = {}
        self.tied = {}
        self.max_delay_ports = {}
        self.inputs = {}
        self.outputs = {}
        self.section = None
        self.line = 0

    def fail(self, message):
        raise Fail(f"{self.path}:{self.line}: {message}")

    # PARSING
    def commands(self, script, first_line):
        position = 0
        line = first_line
        while position < len(script):
            character = script[position]
            if character in " \t;":
                position += 1
                continue
            if character == "\n":
                position += 1
                line += 1
                continue
            if character == "#":
                end = script.find("\n", position)
                end = len(script) if end < 0 else end
                yield line, "comment", script[position + 1:end].strip()
                position = end
                continue
            words = []
            start_line = line
            while position < len(script) and script[position] not in "\n;":
                if script[position] in " \t":
                    position += 1
                    continue
                if script.startswith("\\\n", position):
                    position += 2
                    line += 1
                    continue
                word, position = self.word(script, position)
                line += word[1].count("\n")
                words.append(word)
            yield start_line, "command", words

    def word(self, script, position):
        expand = False
        if script.startswith("{*}", position) and position + 3 < len(script) and script[position + 3] not in " \t\n;":
            expand = True
            position += 3
        if script[position] == "{":
            end = self.matching(script, position, "{", "}")
            return ("braced", script[position + 1:end], expand), end + 1
        if script[position] == '"':
            end = position + 1
            while script[end] != '"':
                if script[end] == "[":
                    end = self.matching(script, end, "[", "]")
                end += 2 if script[end] == "\\" else 1
            return ("bare", script[position + 1:end], expand), end + 1
        end = position
        while end < len(script) and script[end] not in " \t\n;":
            if script[end] == "[":
                end = self.matching(script, end, "[", "]")
            elif script[end] == "{" and end > position and script[end - 1] == "$":
                end = self.matching(script, end, "{", "}")
            end += 1
        return ("bare", script[position:end], expand), end

    def matching(self, script, position, opening, closing):
        depth = 0
        index = position
        while index < len(script):
            if script[index] == opening:
                depth += 1
            elif script[index] == closing:
                depth -= 1
                if depth == 0:
                    return index
            index += 2 if script[index] == "\\" else 1
        self.fail(f"unbalanced {opening}")

    def substitute(self, text):
        result = []
        position = 0
        while position < len(text):
            character = text[position]
            if character == "[":
                end = self.matching(text, position, "[", "]")
                result.append(self.evaluate(text[position + 1:end], self.line))
                position = end + 1
            elif character == "$":
                match = re.compile(r"\$(?:\{([^}]*)\}|((?:::)?\w+(?:::\w+)*))").match(text, position)
                if not match:
                    self.fail(f"cannot read the variable in '{text}'")
                name = match.group(1) or match.group(2)
                if name not in self.variables:
                    self.fail(f"variable {name} is not set")
                result.append(self.variables[name])
                position = match.end()
            elif character == "\\":
                result.append(text[position + 1:position + 2])
                position += 2
            else:
                result.append(character)
                position += 1
        if len(result) == 1 and isinstance(result[0], (Handle, list)):
            return result[0]
        return "".join(self.text(part) for part in result)

    def text(self, value):
        if isinstance(value, (Handle, list)):
            self.fail("a collection or list is used inside a longer word")
        return value

    def values(self, words):
        values = []
        for kind, text, expand in words:
            value = text if kind == "braced" else self.substitute(text)
            if expand:
                values.extend(value if isinstance(value, list) else self.split(value))
            else:
                values.append(value)
        return values

    def split(self, value):
        if isinstance(value, Handle):
            return [value]
        if isinstance(value, list):
            return value
        items = []
        for line, kind, words in self.commands(value, self.line):
            if kind == "comment":
                self.fail(f"a '#' inside the list '{value}'")
            items.extend(text for _, text, _ in words)
        return items

    def run(self, script, first_line=1):
        result = ""
        for line, kind, words in self.commands(script, first_line):
            self.line = line
            if kind == "comment":
                self.comment(words)
                continue
            result = self.dispatch(words)
        return result

    def evaluate(self, script, line):
        saved = self.line
        result = self.run(script, line)
        self.line = saved
        return result

    def comment(self, text):
        # Headings are in capitals: a clock and an interface, or a group of settings.
        if text and text == text.upper() and re.search(r"[A-Z]", text):
            self.section = text

    def dispatch(self, words):
        name = words[0][1] if words[0][0] == "braced" else self.substitute(words[0][1])
        command = getattr(self, "do_" + name, None)
        if command is None:
            self.fail(f"unknown command '{name}'")
        if name in ("foreach", "for", "if"):
            return command(words[1:])
        return command(self.values(words[1:]))

    # OPTIONS
    def options(self, args, flags, valued):
        found = {}
        rest = []
        index = 0
        while index < len(args):
            arg = args[index]
            if isinstance(arg, str) and arg in flags:
                found[arg] = True
            elif isinstance(arg, str) and arg in valued:
                if index + 1 >= len(args):
                    self.fail(f"{arg} has no value")
                found[arg] = args[index + 1]
                index += 1
            elif isinstance(arg, str) and arg.startswith("-") and not re.fullmatch(r"-?[\d.]+", arg):
                self.fail(f"unknown option {arg}")
            else:
                rest.append(arg)
            index += 1
        return found, rest

    def number(self, value):
        try:
            return float(value)
        except (TypeError, ValueError):
            self.fail(f"'{value}' is not a number")

    def handle(self, value, kinds):
        if not isinstance(value, Handle) or value.kind not in kinds:
            self.fail(f"expected {' or '.join(kinds)}, found '{value}'")
        return value

    # TCL COMMANDS
    def do_set(self, args):
        if len(args) == 1:
            if args[0] not in self.variables:
                self.fail(f"variable {args[0]} is not set")
            return self.variables[args[0]]
        if len(args) != 2:
            self.fail("set takes a name and a value")
        self.variables[args[0]] = args[1]
        return args[1]

    def do_incr(self, args):
        step = int(args[1]) if len(args) > 1 else 1
        self.variables[args[0]] = str(int(self.variables[args[0]]) + step)
        return self.variables[args[0]]

    def do_foreach(self, words):
        if len(words) != 3:
            self.fail("foreach takes one list of names, one list and a body")
        names, items = (self.split(value) for value in self.values(words[:2]))
        body = words[2]
        if len(items) % len(names):
            self.fail("foreach list does not divide into its names")
        for start in range(0, len(items), len(names)):
            for name, item in zip(names, items[start:start + len(names)]):
                self.variables[name] = item
            self.evaluate(body[1], self.line)
        return ""

    def do_for(self, words):
        if len(words) != 4 or any(word[0] != "braced" for word in words):
            self.fail("for takes four braced words")
        start, condition, step, body = (word[1] for word in words)
        self.evaluate(start, self.line)
        count = 0
        while self.condition(condition):
            self.evaluate(body, self.line)
            self.evaluate(step, self.line)
            count += 1
            if count > 10000:
                self.fail("for loop does not end")
        return ""

    def condition(self, text):
        value = self.substitute(text)
        match = re.fullmatch(r"\s*(-?[\d.]+)\s*(<=|>=|<|>|==|!=)\s*(-?[\d.]+)\s*", value)
        if not match:
            self.fail(f"cannot evaluate the condition '{text}'")
        left, operator, right = float(match.group(1)), match.group(2), float(match.group(3))
        return {"<=": left <= right, ">=": left >= right, "<": left < right, ">": left > right,
                "==": left == right, "!=": left != right}[operator]

    def do_if(self, words):
        # Only a block that propagates the clocks is accepted, since the model is always built on the tree.
        if len(words) != 2 or words[1][0] != "braced":
            self.fail("only 'if {condition} {body}' without else is accepted")
        for line, kind, body_words in self.commands(words[1][1], self.line):
            if kind == "command" and body_words[0][1] not in ("set_propagated_clock",):
                self.fail(f"an if block holds '{body_words[0][1]}', which could change a budget")
        return ""

    def do_source(self, args):
        if len(args) != 1 or Path(args[0]).name != "sdc.tcl":
            self.fail(f"source of '{' '.join(map(str, args))}' is not the sign-off's sdc.tcl")
        return ""

    # COLLECTIONS
    def match_ports(self, patterns):
        names = []
        for pattern in patterns:
            # Brackets name bus bits in SDC, so only '*' and '?' are wildcards.
            expression = re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))
            found = [port for port in self.ports if expression.fullmatch(port)]
            if not found:
                self.fail(f"get_ports {pattern} matches no port of the model")
            names.extend(port for port in found if port not in names)
        return names

    def do_get_ports(self, args):
        flags, rest = self.options(args, set(), set())
        patterns = [item for arg in rest for item in self.split(arg)]
        return Handle("ports", self.match_ports(patterns))

    def do_get_clocks(self, args):
        names = [item for arg in args for item in self.split(arg)]
        for name in names:
            if name not in self.clocks:
                self.fail(f"get_clocks {name}: no such clock")
        return Handle("clocks", names)

    def do_all_clocks(self, args):
        return Handle("clocks", list(self.clocks))

    def do_all_inputs(self, args):
        return Handle("ports", [port for port, direction in self.ports.items() if direction == "input"])

    def do_all_outputs(self, args):
        return Handle("ports", [port for port, direction in self.ports.items() if direction == "output"])

    def do_at_mean_arrival(self, args):
        if len(args) != 1 or args[0] not in self.clocks:
            self.fail(f"at_mean_arrival {' '.join(map(str, args))}: no such clock")
        return ["-clock", args[0], "-reference_pin", Handle("mean_arrival", [args[0]])]

    # CLOCKS
    def do_create_clock(self, args):
        found, rest = self.options(args, {"-add"}, {"-name", "-period", "-waveform"})
        if "-waveform" in found or "-add" in found:
            self.fail("create_clock with -waveform or -add is not handled")
        ports = self.handle(rest[0], ["ports"]).names if rest else []
        name = found.get("-name") or (ports[0] if len(ports) == 1 else None)
        if name is None or len(ports) != 1:
            self.fail("create_clock needs one source port")
        self.clocks[name] = {"period": self.number(found.get("-period")), "port": ports[0]}
        return ""

    def do_set_clock_uncertainty(self, args):
        found, rest = self.options(args, {"-setup", "-hold"}, set())
        if len(rest) != 2:
            self.fail("set_clock_uncertainty takes a value and clocks")
        value = self.number(rest[0])
        sides = [side for side in ("setup", "hold") if f"-{side}" in found] or ["setup", "hold"]
        for clock in self.handle(rest[1], ["clocks"]).names:
            for side in sides:
                self.uncertainty[clock, side] = value
        return ""

    def do_set_propagated_clock(self, args):
        return ""

    # MODE AND ENVIRONMENT
    def do_set_case_analysis(self, args):
        if len(args) != 2:
            self.fail("set_case_analysis takes a value and ports")
        for port in self.handle(args[1], ["ports"]).names:
            self.tied[port] = args[0]
        return ""

    def do_set_driving_cell(self, args):
        return ""

    def do_set_load(self, args):
        found, rest = self.options(args, {"-pin_load", "-wire_load"}, set())
        if len(rest) != 2:
            self.fail("set_load takes a value and ports")
        for port in self.handle(rest[1], ["ports"]).names:
            self.loads[port] = self.number(rest[0])
        return ""

    def do_set_timing_derate(self, args):
        found, rest = self.options(args, {"-early", "-late", "-cell_delay", "-net_delay"}, set())
        if len(rest) != 1:
            self.fail("set_timing_derate on objects is not handled")
        for side in ("-early", "-late"):
            for kind in ("-cell_delay", "-net_delay"):
                if side in found and kind in found:
                    self.derates[side[1:], kind[1:]] = self.number(rest[0])
        return ""

    # EXCEPTIONS
    def exception_ports(self, found, command):
        for key in ("-from", "-to", "-through"):
            if key in found and not isinstance(found[key], Handle):
                self.fail(f"{command} {key} is not a collection")
        return [found[key] for key in ("-from", "-to") if key in found and found[key].kind == "ports"]

    def do_set_max_delay(self, args):
        found, rest = self.options(args, {"-ignore_clock_latency"}, {"-from", "-to"})
        if len(rest) != 1:
            self.fail("set_max_delay takes one value")
        for handle in self.exception_ports(found, "set_max_delay"):
            for port in handle.names:
                self.max_delay_ports[port] = (self.number(rest[0]), self.section)
        return ""

    def do_set_false_path(self, args):
        found, rest = self.options(args, {"-setup", "-hold"}, {"-from", "-to", "-through"})
        ports = self.exception_ports(found, "set_false_path")
        if ports and "-hold" not in found:
            self.fail("a false path on a port for setup would hide its budget")
        return ""

    # PORT BUDGETS
    def port_delay(self, args, table, command):
        found, rest = self.options(args, {"-max", "-min", "-add_delay"}, {"-clock", "-reference_pin"})
        if len(rest) != 2:
            self.fail(f"{command} takes a value and ports")
        clock = found.get("-clock")
        if clock not in self.clocks:
            self.fail(f"{command} has no clock of this SDC")
        reference = "ideal"
        if "-reference_pin" in found:
            handle = self.handle(found["-reference_pin"], ["mean_arrival"])
            if handle.names != [clock]:
                self.fail(f"{command} takes the mean arrival of {handle.names[0]} for clock {clock}")
            reference = "mean"
        sides = [side for side in ("max", "min") if f"-{side}" in found] or ["max", "min"]
        interface = re.sub(r"^[A-Z_]+_CLK:\s*", "", self.section or "")
        direction = "input" if table is self.inputs else "output"
        for port in self.handle(rest[1], ["ports"]).names:
            if self.ports[port] != direction:
                self.fail(f"{command} on {port}, which is not an {direction}")
            if port in (clock["port"] for clock in self.clocks.values()):
                self.fail(f"{command} on the clock port {port}")
            budget = table.get(port)
            if budget is None or (budget.clock, budget.reference) != (clock, reference):
                if budget is not None and "-add_delay" not in found:
                    self.fail(f"{command} on {port} replaces its budget against another clock")
                budget = table[port] = Budget(interface, clock, reference)
            for side in sides:
                budget.delays[side] = self.number(rest[0])
        return ""

    def do_set_input_delay(self, args):
        return self.port_delay(args, self.inputs, "set_input_delay")

    def do_set_output_delay(self, args):
        return self.port_delay(args, self.outputs, "set_output_delay")


# COMPARISON
# Times are taken from the clock's edge at the block's clock port. An external register launches or captures
# at the reference arrival A after that edge, and the model's arcs include the block's own clock insertion.
# write_timing_model leaves out the clock uncertainty and the derates, so the uncertainty U is taken from the
# SDC here and the derates are not applied on either side.
#
#   input setup   S <= T - U(setup) - A - D(max)
#   input hold    H <= A + D(min) - U(hold)
#   output max    C <= T + A - D(max) - U(setup)
#   output min    C >= A + U(hold) - D(min)
def limit(side, delay, period, arrival, uncertainty):
    if side == "setup":
        return period - uncertainty - arrival - delay
    if side == "hold":
        return arrival + delay - uncertainty
    if side == "max":
        return period + arrival - delay - uncertainty
    return arrival + uncertainty - delay


def arrivals_from(entries, clocks):
    arrivals = {}
    for entry in entries:
        match = re.fullmatch(r"(?:(\w+):)?(\w+)=(-?[\d.]+)", entry)
        if not match:
            raise Fail(f"--arrival {entry}: expected CLOCK=NS or CORNER:CLOCK=NS")
        corner, clock, value = match.groups()
        if corner and corner not in CORNERS:
            raise Fail(f"--arrival {entry}: corner {corner} is not one of {', '.join(CORNERS)}")
        for name in [corner] if corner else CORNERS:
            if corner or (name, clock) not in arrivals:
                arrivals[name, clock] = float(value)
    for clock in clocks:
        for corner in CORNERS:
            if (corner, clock) not in arrivals:
                raise Fail(f"no mean arrival of {clock} at {corner}: give --arrival {clock}=NS or {corner}:{clock}=NS")
    return arrivals


def compare(models, constraints, arrivals):
    rows = []
    problems = []
    # An input that drives nothing has no arc. Its budget is listed but asks nothing of the model.
    unloaded = {port for port in constraints.inputs
                if all(not model.arcs.get(port) and model.capacitances[port] == 0.0 for model in models.values())}
    clock_ports = {clock["port"]: name for name, clock in constraints.clocks.items()}
    for corner, model in models.items():
        for table, sides in ((constraints.inputs, ("setup", "hold")), (constraints.outputs, ("max", "min"))):
            for port, budget in table.items():
                if port in unloaded:
                    continue
                clock = constraints.clocks[budget.clock]
                arrival = arrivals[corner, budget.clock] if budget.reference == "mean" else 0.0
                for side in sides:
                    bound = "max" if side in ("setup", "max") else "min"
                    if bound not in budget.delays:
                        problems.append(f"{corner}: {port} has no {bound} delay in the SDC")
                        continue
                    kind = "output" if side in ("max", "min") else side
                    arcs = [arc for arc in model.arcs.get(port, []) if arc.kind == kind]
                    if not arcs:
                        problems.append(f"{corner}: {port} has a {side} budget but no {kind} arc in the model")
                        continue
                    if any(arc.clock_pin != clock["port"] for arc in arcs):
                        problems.append(f"{corner}: {port} has an arc from another clock than {budget.clock}")
                        continue
                    edges = [value for arc in arcs for value in (arc.rise, arc.fall) if value is not None]
                    value = min(edges) if side == "min" else max(edges)
                    uncertainty = constraints.uncertainty.get((budget.clock, "hold" if side in ("hold", "min") else "setup"), 0.0)
                    allowed = limit(side, budget.delays[bound], clock["period"], arrival, uncertainty)
                    margin = value - allowed if side == "min" else allowed - value
                    rows.append((corner, budget.interface, budget.clock, port, side, value, allowed, margin))

        # Ports that the model times but the SDC does not budget.
        budgeted = set(constraints.inputs) | set(constraints.outputs)
        for port, arcs in model.arcs.items():
            if not arcs or port in budgeted:
                continue
            if port in constraints.max_delay_ports:
                continue
            problems.append(f"{corner}: {port} has {', '.join(sorted({arc.kind for arc in arcs}))} arcs but no budget in the SDC")
        for arc in model.other_arcs:
            problems.append(f"{corner}: arc {arc} is of a kind that no budget covers")
        for port in model.directions:
            if port not in budgeted and port not in constraints.max_delay_ports and port not in clock_ports \
                    and port not in constraints.tied and port not in SUPPLY_PINS and not model.arcs.get(port):
                problems.append(f"{corner}: {port} has neither an arc nor a budget")
    return rows, problems, unloaded


def worst(rows):
    found = {}
    for row in rows:
        corner, interface, clock, port, side, value, allowed, margin = row
        key = (corner, interface, clock, side)
        if key not in found or margin < found[key][-1]:
            found[key] = row
    return found


# REPORT
def bound(side, allowed):
    return f"{'>=' if side == 'min' else '<='} {allowed:6.3f}"


def bus_names(ports, model):
    names = []
    for port in sorted(ports, key=list(model.directions).index):
        bus = re.sub(r"\[\d+\]$", "", port)
        if bus != port:
            bits = [name for name in model.directions if re.sub(r"\[\d+\]$", "", name) == bus]
            found = [name for name in bits if name in ports]
            name = f"{bus}[*]" if len(found) == len(bits) else port
        else:
            name = port
        if name not in names:
            names.append(name)
    return names


SIDE_NAMES = {"setup": "input setup", "hold": "input hold", "max": "output max", "min": "output min"}


def report(models, constraints, arrivals, rows, problems, unloaded, every_port, out):
    first = next(iter(models.values()))
    print(f"model       {', '.join(str(model.path) for model in models.values())}", file=out)
    print(f"budgets     {constraints.path}", file=out)
    for name, clock in constraints.clocks.items():
        print(f"{name:11s} period {clock['period']:.2f} ns, uncertainty setup {constraints.uncertainty.get((name, 'setup'), 0):.2f} "
              f"hold {constraints.uncertainty.get((name, 'hold'), 0):.2f} ns", file=out)
        for corner, model in models.items():
            low = model.insertion.get((clock["port"], "min"))
            high = model.insertion.get((clock["port"], "max"))
            arrival = arrivals[corner, name]
            tree = f"model's clock tree {low:.3f} to {high:.3f} ns" if low is not None and high is not None else "no clock tree arcs"
            # The figure is the user's, so a value outside the tree is shown rather than refused.
            outside = "  OUTSIDE THE TREE" if low is not None and high is not None and not low <= arrival <= high else ""
            print(f"{'':11s} {corner:4s} mean arrival {arrival:.3f} ns, {tree}{outside}", file=out)
    loads = sorted(set(constraints.loads.values()))
    print(f"loads       {', '.join(f'{load:.3f}' for load in loads)} pF on outputs; derates of the SDC "
          f"not in the model: {', '.join(f'{side} {kind} {value}' for (side, kind), value in sorted(constraints.derates.items())) or 'none'}",
          file=out)
    print(file=out)
    header = f"{'corner':6s} {'interface':40s} {'clock':8s} {'check':12s} {'worst port':16s} {'arc':>7s} {'allows':>9s} {'slack':>7s}"
    print(header, file=out)
    print("-" * len(header), file=out)
    order = {}
    for _, interface, clock, *_ in rows:
        order.setdefault((interface, clock), len(order))
    for key, row in sorted(worst(rows).items(), key=lambda item: (CORNERS.index(item[0][0]), order[item[0][1:3]],
                                                                    list(SIDE_NAMES).index(item[0][3]))):
        corner, interface, clock, port, side, value, allowed, margin = row
        flag = "" if margin >= 0 else "  BREAKS"
        print(f"{corner:6s} {interface[:40]:40s} {clock:8s} {SIDE_NAMES[side]:12s} {port:16s} {value:7.3f} {bound(side, allowed)} {margin:7.3f}{flag}",
              file=out)
    print(file=out)
    for port, (value, section) in sorted(constraints.max_delay_ports.items()):
        kinds = sorted({arc.kind for arc in first.arcs.get(port, [])})
        print(f"{port} is bounded by set_max_delay {value:.2f} ns ({section}), not by a port budget; "
              f"its {', '.join(kinds) or 'no'} arcs are not judged", file=out)
    tied = ", ".join(sorted(port for port in constraints.tied if not first.arcs.get(port)))
    if tied:
        print(f"tied by case analysis, no arcs: {tied}", file=out)
    if unloaded:
        print(f"unloaded inputs, budget but no arc: {', '.join(bus_names(unloaded, first))}", file=out)
    print("output min is judged on the model's only clock-to-output arc, which it builds from the latest path", file=out)
    breaks = [row for row in rows if row[-1] < 0]
    print(f"{len(rows)} port checks over {len(models)} corners, {len(breaks)} break their budget, "
          f"{len(problems)} ports or arcs without a counterpart", file=out)
    for corner, interface, clock, port, side, value, allowed, margin in (rows if every_port else breaks):
        print(f"{'BREAKS' if margin < 0 else 'meets':8s} {corner} {port} {SIDE_NAMES[side]} arc {value:.3f} allows {bound(side, allowed).strip()} slack {margin:.3f}", file=out)
    for problem in problems:
        print(f"MISMATCH {problem}", file=out)


def main():
    parser = argparse.ArgumentParser(description="Compare the port arcs of the block's timing models with the SDC's port budgets.")
    parser.add_argument("views", type=Path, help="folder with mstx_slow.lib, mstx_typ.lib and mstx_fast.lib")
    parser.add_argument("--sdc", type=Path, help="functional constraints (default: VIEWS/mstx.func.sdc)")
    parser.add_argument("--arrival", action="append", default=[], metavar="[CORNER:]CLOCK=NS",
                        help="mean register clock arrival of a clock, at every corner or at one")
    parser.add_argument("--ports", action="store_true", help="list every port check, not only those that break")
    args = parser.parse_args()

    try:
        sdc = args.sdc or args.views / "mstx.func.sdc"
        for path in [sdc] + [args.views / f"mstx_{corner}.lib" for corner in CORNERS]:
            if not path.is_file():
                raise Fail(f"{path} is missing")

        # Port directions come from the slow model, and every corner must agree with them.
        libraries = {corner: parse_liberty(args.views / f"mstx_{corner}.lib") for corner in CORNERS}
        ports = {}
        for cell in libraries["slow"].children("cell"):
            for pin in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
                ports[pin.args[0]] = pin.attributes.get("direction")
        constraints = Constraints(sdc, ports)
        try:
            constraints.run(sdc.read_text())
        except IndexError:
            raise Fail(f"{sdc}: the file ends inside a word")
        if not constraints.inputs and not constraints.outputs:
            raise Fail(f"{sdc}: no port budgets found")

        models = {corner: Model(args.views / f"mstx_{corner}.lib", libraries[corner], constraints.loads)
                  for corner in CORNERS}
        for corner, model in models.items():
            if model.directions != ports:
                raise Fail(f"{model.path}: ports differ from those of the slow model")
        arrivals = arrivals_from(args.arrival, constraints.clocks)
    except Fail as error:
        print(f"port_arcs: {error}", file=sys.stderr)
        return 2

    rows, problems, unloaded = compare(models, constraints, arrivals)
    report(models, constraints, arrivals, rows, problems, unloaded, args.ports, sys.stdout)
    return 1 if problems or any(row[-1] < 0 for row in rows) else 0


if __name__ == "__main__":
    sys.exit(main())
