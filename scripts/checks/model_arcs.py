#!/usr/bin/env python3
"""A level's Liberty timing model against the timing of its final netlist.

judge reads the model of each corner and the figures that
scripts/checks/model_arcs.tcl wrote for it, evaluates every setup, hold,
clock-to-output and clock tree arc of the model at the slews and loads of the
netlist's session, and fails where a value differs from the netlist's by more
than the tolerance, or where an arc and a timed path do not pair up.
worsen writes a copy of a model with one setup arc shifted, the first or a
named pin's, which judge must refuse.
"""

import argparse
import os
import re
import sys

# Arcs that are compared, by Liberty timing type: the kind of figure and the
# clock edge that they hang on
CHECKS = {"setup_rising": ("setup", "rise"), "hold_rising": ("hold", "rise")}
OUTPUTS = {"rising_edge": "rise", "falling_edge": "fall"}
TREES = {"max_clock_tree_path": "max", "min_clock_tree_path": "min"}
# Arcs of the clock pin that the layout's timing does not give
NOT_COMPARED = ("min_pulse_width", "minimum_period")

KINDS = ("setup", "hold", "output_max", "output_min", "insertion_max", "insertion_min")

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
CAP_UNITS = {"ff": 1.0, "pf": 1000.0}


class LibertyError(ValueError):
    pass


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError("%s: unparsed text at offset %d" % (path, position))
        position = match.end()
        word = match.group(0)
        if word[0].isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word
    if position != len(text):
        raise LibertyError("%s: unparsed text at offset %d" % (path, position))


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    with open(path) as handle:
        words = list(tokens(handle.read(), path))
    root = Group("file", [])
    stack = [root]
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(words):
            raise LibertyError("%s: the file ends inside a group" % path)
        word = words[index]
        index += 1
        if expected is not None and word != expected:
            raise LibertyError("%s: %r where %r belongs" % (path, word, expected))
        return word

    while index < len(words):
        word = take()
        if word == "}":
            if len(stack) == 1:
                raise LibertyError("%s: a closing brace with no group" % path)
            stack.pop()
            continue
        separator = take()
        if separator == ":":
            value = []
            while words[index] != ";":
                value.append(take())
            take(";")
            stack[-1].attributes[word] = unquote(" ".join(value))
        elif separator == "(":
            args = []
            while words[index] != ")":
                item = take()
                if item != ",":
                    args.append(unquote(item))
            take(")")
            if index < len(words) and words[index] == "{":
                take("{")
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                if index < len(words) and words[index] == ";":
                    take(";")
                stack[-1].complex[word] = args
        else:
            raise LibertyError("%s: %r after %r" % (path, separator, word))
    if len(stack) != 1:
        raise LibertyError("%s: %d groups left open" % (path, len(stack) - 1))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError("%s: %d libraries, one expected" % (path, len(libraries)))
    return libraries[0]


def numbers(args, path, what):
    try:
        return [float(value) for arg in args for value in arg.split(",") if value.strip()]
    except ValueError:
        raise LibertyError("%s: unparsed numbers in %s" % (path, what))


class Table:
    """A lookup table as the timer reads it: linear between the points and beyond the ends."""

    def __init__(self, group, templates, path, what):
        self.variables, self.axes = [], []
        name = group.name()
        if name != "scalar":
            if name not in templates:
                raise LibertyError("%s: %s names no known template %s" % (path, what, name))
            template = templates[name]
            for number in (1, 2, 3):
                variable = template.attributes.get("variable_%d" % number)
                if variable is None:
                    break
                index = group.complex.get("index_%d" % number, template.complex.get("index_%d" % number))
                if index is None:
                    raise LibertyError("%s: %s has no index_%d" % (path, what, number))
                self.variables.append(variable)
                self.axes.append(numbers(index, path, what))
        if "values" not in group.complex:
            raise LibertyError("%s: %s has no values" % (path, what))
        rows = [numbers([row], path, what) for row in group.complex["values"]]
        if len(self.axes) == 2:
            if len(rows) != len(self.axes[0]) or any(len(row) != len(self.axes[1]) for row in rows):
                raise LibertyError("%s: %s has values of the wrong shape" % (path, what))
            self.values = rows
        else:
            flat = [value for row in rows for value in row]
            expected = len(self.axes[0]) if self.axes else 1
            if len(self.axes) > 2 or len(flat) != expected:
                raise LibertyError("%s: %s has values of the wrong shape" % (path, what))
            self.values = flat

    def lookup(self, given):
        """Value at the point that given (variable to value) names."""
        try:
            point = [given[variable] for variable in self.variables]
        except KeyError as missing:
            raise LibertyError("no value for the table variable %s" % missing)
        if not self.axes:
            return self.values[0]
        if len(self.axes) == 1:
            return along(self.axes[0], self.values, point[0])
        column = [along(self.axes[1], row, point[1]) for row in self.values]
        return along(self.axes[0], column, point[0])


def along(axis, values, x):
    if len(axis) == 1:
        return values[0]
    low = 0
    while low < len(axis) - 2 and x > axis[low + 1]:
        low += 1
    share = (x - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + share * (values[low + 1] - values[low])


class Arc:
    def __init__(self, pin, kind, clock, edge, tables, early, capacitance):
        self.pin = pin
        self.kind = kind  # setup, hold, output, tree
        self.clock = clock
        self.edge = edge  # the clock edge the arc hangs on
        self.tables = tables  # {rise|fall: Table}
        self.early = early
        self.capacitance = capacitance  # {rise|fall: fF} of an output pin


def units(library, path):
    time = library.attributes.get("time_unit", "1ns").replace(" ", "")
    cap = library.complex.get("capacitive_load_unit")
    if time not in TIME_UNITS or not cap or len(cap) != 2 or cap[1].lower() not in CAP_UNITS:
        raise LibertyError("%s: unknown units %s and %s" % (path, time, cap))
    return TIME_UNITS[time], float(cap[0]) * CAP_UNITS[cap[1].lower()]


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def read_model(path):
    """The model's arcs, its input and output pins and the timing types not compared."""
    library = parse_liberty(path)
    time_scale, cap_scale = units(library, path)
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError("%s: %d cells, one expected" % (path, len(cells)))
    arcs, inputs, outputs, skipped = [], [], [], set()
    for pin in pins_of(cells[0]):
        name = pin.name()
        direction = pin.attributes.get("direction")
        (inputs if direction == "input" else outputs).append(name)
        capacitance = {}
        for edge in ("rise", "fall"):
            value = pin.attributes.get("%s_capacitance" % edge, pin.attributes.get("capacitance", "0"))
            capacitance[edge] = float(value) * cap_scale
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            clock = timing.attributes.get("related_pin", name)
            what = "pin %s %s arc" % (name, kind)
            tables = {}
            if kind in CHECKS:
                arc_kind, edge = CHECKS[kind]
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind in OUTPUTS:
                arc_kind, edge = "output", OUTPUTS[kind]
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in TREES:
                arc_kind, edge = "tree_" + TREES[kind], "rise"
                names = {"rise": "cell_rise", "fall": "cell_fall"}
            elif kind in NOT_COMPARED:
                skipped.add(kind)
                continue
            else:
                raise LibertyError("%s: %s, which this check does not compare" % (path, what))
            for table_edge, table_name in names.items():
                found = timing.children(table_name)
                if len(found) != 1:
                    raise LibertyError("%s: %s has %d %s tables" % (path, what, len(found), table_name))
                table = Table(found[0], templates, path, what)
                table.values = scaled(table.values, time_scale)
                table.axes = [[value * (cap_scale if variable.endswith("capacitance") else time_scale)
                               for value in axis] for variable, axis in zip(table.variables, table.axes)]
                tables[table_edge] = table
            # Early times stand in the groups with an sdf_cond.
            early = "sdf_cond" in timing.attributes
            arcs.append(Arc(name, arc_kind, clock, edge, tables, early, capacitance))
    return arcs, inputs, outputs, skipped


def scaled(values, scale):
    if values and isinstance(values[0], list):
        return [[value * scale for value in row] for row in values]
    return [value * scale for value in values]


# Netlist figures

def read_figures(path):
    found = {"clock": {}, "slew": {}, "load": {}, "check": {}, "capture": {}, "output": {}, "insertion": {},
             "registers": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                key, rest = words[0], words[1:]
                if key == "clock" and len(rest) == 4:
                    found["clock"][rest[0]] = tuple(float(word) for word in rest[1:])
                elif key == "slew" and len(rest) == 5:
                    found["slew"][rest[0]] = dict(zip(("max_rise", "max_fall", "min_rise", "min_fall"),
                                                      (float(word) for word in rest[1:])))
                elif key == "load" and len(rest) == 2:
                    found["load"][rest[0]] = float(rest[1])
                elif key in ("setup", "hold") and (len(rest) == 6 or rest[3:] == ["none"]):
                    found["check"][(key, rest[0], rest[1], rest[2])] = value_of(rest[3])
                    if len(rest) == 6:
                        found["capture"][(key, rest[0], rest[1], rest[2])] = (rest[4], float(rest[5]))
                elif key == "output" and len(rest) == 6:
                    found["output"][tuple(rest[:5])] = value_of(rest[5])
                elif key == "insertion" and len(rest) == 4:
                    found["insertion"][tuple(rest[:3])] = value_of(rest[3])
                elif key == "registers" and len(rest) == 2:
                    found["registers"][rest[0]] = int(rest[1])
                else:
                    raise ValueError
            except ValueError:
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if not found["clock"]:
        raise ValueError("%s: no clock" % path)
    return found


def value_of(word):
    return None if word == "none" else float(word)


# Comparison

def capture_note(kind, capture, difference):
    """Why a setup or hold differs, where the difference is the capturing register's clock latency."""
    if capture is None or capture[1] <= 0 or abs(abs(difference) - capture[1]) > 0.1:
        return ""
    pin, latency = capture
    counted = ("the model counts and the constraints leave out" if (difference < 0) == (kind == "setup")
               else "the constraints count and the model leaves out")
    return "; that is the %.2f ps clock latency of %s, which %s" % (latency, pin, counted)


def compare(corner, arcs, inputs, outputs, figures, rows, fault):
    """Every arc of one corner's model against the netlist; rows get (kind, pin, edge, model, netlist, note)."""
    clocks = figures["clock"]
    paired = set()
    for arc in arcs:
        if arc.clock not in clocks:
            fault("%s %s: the model's arc of %s names %s, which the netlist's constraints do not clock"
                  % (corner, arc.pin, arc.kind, arc.clock))
            continue
        clock_slew = figures["slew"].get(arc.clock)
        if clock_slew is None:
            fault("%s: no slew of the clock port %s in the figures" % (corner, arc.clock))
            continue
        for edge, table in arc.tables.items():
            if arc.kind in ("setup", "hold"):
                side = "max" if arc.kind == "setup" else "min"
                key = (arc.kind, arc.pin, arc.clock, edge)
                paired.add(key)
                netlist = figures["check"].get(key)
                data_slew = figures["slew"].get(arc.pin)
                if data_slew is None:
                    fault("%s %s: no such input port in the netlist" % (corner, arc.pin))
                    continue
                given = {"related_pin_transition": clock_slew["%s_%s" % (side, arc.edge)],
                         "constrained_pin_transition": data_slew["%s_%s" % (side, edge)]}
                kind = arc.kind
            elif arc.kind == "output":
                side = "min" if arc.early else "max"
                key = (arc.pin, arc.clock, arc.edge, edge, side)
                paired.add(key)
                netlist = figures["output"].get(key)
                load = figures["load"].get(arc.pin)
                if load is None:
                    fault("%s %s: no such output port in the netlist" % (corner, arc.pin))
                    continue
                # The level above adds the model pin's own capacitance to the load it puts on the port.
                given = {"input_net_transition": clock_slew["%s_%s" % (side, arc.edge)],
                         "total_output_net_capacitance": load + arc.capacitance[edge]}
                kind = "output_" + side
            else:
                side = arc.kind[len("tree_"):]
                key = (arc.clock, edge, side)
                netlist = figures["insertion"].get(key)
                given = {"input_net_transition": clock_slew["%s_%s" % (side, edge)]}
                kind = "insertion_" + side
            try:
                model = table.lookup(given)
            except LibertyError as error:
                fault("%s %s %s %s: %s" % (corner, kind, arc.pin, edge, error))
                continue
            if netlist is None:
                fault("%s %s %s %s against %s: the model has an arc, the netlist no timed path"
                      % (corner, kind, arc.pin, edge, arc.clock))
                continue
            note = ""
            if kind in ("setup", "hold"):
                note = capture_note(kind, figures["capture"].get(key), model - netlist)
            rows.append((kind, arc.pin, edge, model, netlist, note))

    # Timed paths of the netlist that the model leaves out
    for key, value in sorted(figures["check"].items()):
        if value is not None and key not in paired:
            fault("%s %s %s %s against %s: the netlist times a path, the model has no arc"
                  % (corner, key[0], key[1], key[3], key[2]))
    for key, value in sorted(figures["output"].items()):
        if value is not None and key not in paired:
            fault("%s output_%s %s %s from the %s edge of %s: the netlist times a path, the model has no arc"
                  % (corner, key[4], key[0], key[3], key[2], key[1]))
    ports = set(inputs) | set(outputs)
    missing = sorted(pin for pin in ports if pin not in figures["slew"] and pin not in figures["load"])
    if missing:
        fault("%s: model pins that the netlist lacks: %s" % (corner, " ".join(missing)))
    extra = sorted(pin for pin in set(figures["slew"]) | set(figures["load"]) if pin not in ports)
    if extra:
        fault("%s: netlist ports that the model lacks: %s" % (corner, " ".join(extra)))


def signed(value):
    """A difference to 0.01 ps with its sign, and no sign on zero."""
    text = "%+.2f" % value
    return "0.00" if float(text) == 0 else text


def judge(args):
    faults, figures = [], []
    fault = faults.append
    waived = {}
    for entry in args.waive:
        pin, kind, reason = entry.split(":", 2)
        waived[(pin, kind)] = reason
        figures.append(("waived_%s_%s" % (kind, pin), "yes"))
        print("waived %s %s: %s" % (kind, pin, reason))
    models = dict(pair.split("=", 1) for pair in args.model)
    timed = dict(pair.split("=", 1) for pair in args.figures)
    corners = args.corners.split()
    for corner in corners:
        label = corner.lower()
        if corner not in models or corner not in timed:
            fault("%s: no model or no figures given" % corner)
            continue
        try:
            arcs, inputs, outputs, skipped = read_model(models[corner])
            found = read_figures(timed[corner])
        except (OSError, ValueError) as error:
            fault(str(error))
            continue
        rows = []
        compare(corner, arcs, inputs, outputs, found, rows, fault)

        detail = os.path.join(args.detail, "%s_arcs.txt" % corner) if args.detail else None
        if detail:
            with open(detail, "w") as handle:
                handle.write("# kind pin edge model_ps netlist_ps difference_ps\n")
                for kind, pin, edge, model, netlist, _ in rows:
                    handle.write("%s %s %s %.2f %.2f %s\n" % (kind, pin, edge, model, netlist, signed(model - netlist)))

        for kind in KINDS:
            chosen = [row for row in rows if row[0] == kind]
            figures.append(("%s_%s_arcs" % (label, kind), str(len(chosen))))
            if not chosen:
                figures.append(("%s_%s_diff_ps" % (label, kind), "none"))
                continue
            judged = [row for row in chosen if (row[1], kind) not in waived] or chosen
            worst = max(judged, key=lambda row: abs(row[3] - row[4]))
            figures.append(("%s_%s_diff_ps" % (label, kind), signed(worst[3] - worst[4])))
            figures.append(("%s_%s_worst" % (label, kind), "%s/%s" % (worst[1], worst[2])))
            for _, pin, edge, model, netlist, note in chosen:
                if (pin, kind) in waived:
                    figures.append(("%s_%s_%s_%s_waived_diff_ps" % (label, kind, pin, edge), signed(model - netlist)))
                    continue
                if abs(model - netlist) > args.tolerance:
                    fault("%s %s %s %s: the model gives %.2f ps, the netlist %.2f ps, %s ps apart, over %g%s"
                          % (corner, kind, pin, edge, model, netlist, signed(model - netlist), args.tolerance, note))
        for kind in ("output_max", "output_min", "setup", "hold"):
            if not any(row[0] == kind for row in rows):
                fault("%s: the model has no %s arc" % (corner, kind))
        for clock, count in sorted(found["registers"].items()):
            figures.append(("%s_%s_registers" % (label, clock), str(count)))
        figures.append(("%s_not_compared" % label, ",".join(sorted(skipped)) or "none"))

    figures.append(("tolerance_ps", "%g" % args.tolerance))
    with open(args.report, "w") as report:
        for name, value in figures:
            report.write("%s %s\n" % (name, value))
    for name, value in figures:
        if name.endswith("_diff_ps") or name == "tolerance_ps":
            print("%s %s" % (name, value))
    for text in faults:
        print("FAIL %s: %s" % (args.name, text))
    if not faults:
        print("%s: every arc of the model within %g ps of the netlist at %s"
              % (args.name, args.tolerance, " and ".join(corners)))
    return not faults


# A worse copy

def worsen(args):
    """Copy the model with every value of its first setup arc, or args.pin's, raised by args.shift."""
    with open(args.model) as handle:
        text = handle.read()
    begin = 0
    if args.pin:
        marker = 'pin("%s")' % args.pin
        if text.count(marker) != 1:
            raise LibertyError("%s: %d pins %s, one expected" % (args.model, text.count(marker), args.pin))
        begin = text.index(marker)
    at = text.find("timing_type : setup_rising;", begin)
    if at < 0:
        raise LibertyError("%s: no setup arc" % args.model)
    groups = list(re.finditer(r"timing\s*\(\s*\)\s*\{", text[:at]))
    start = groups[-1].start() if groups else -1
    pin = re.findall(r'pin\s*\(\s*"([^"]+)"\s*\)', text[:max(start, 0)])
    if start < 0 or not pin:
        raise LibertyError("%s: the first setup arc stands in no timing group of a pin" % args.model)
    if args.pin and pin[-1] != args.pin:
        raise LibertyError("%s: pin %s has no setup arc" % (args.model, args.pin))
    depth, end = 0, text.index("{", start)
    for end in range(end, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[start:end + 1]

    def raise_values(match):
        shifted = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: format(float(number.group(0)) + args.shift, ".10g"), match.group(1))
        return "values(%s)" % shifted

    changed, count = re.subn(r"values\(((?:[^()])*)\)", raise_values, group)
    if count != 2:
        raise LibertyError("%s: the first setup arc has %d tables, two expected" % (args.model, count))
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[end + 1:])
    if args.pin_file:
        with open(args.pin_file, "w") as handle:
            handle.write(pin[-1] + "\n")
    print("model_arcs: %s is %s with the setup arc of %s %+g ps" % (args.out, args.model, pin[-1], args.shift))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("judge")
    check.add_argument("--name", required=True)
    check.add_argument("--corners", default="SS FF")
    check.add_argument("--model", action="append", default=[], help="CORNER=Liberty model")
    check.add_argument("--figures", action="append", default=[], help="CORNER=figures of model_arcs.tcl")
    check.add_argument("--tolerance", type=float, required=True, help="ps")
    check.add_argument("--detail", help="folder for each corner's arc by arc comparison")
    check.add_argument("--waive", action="append", default=[],
                       help="PORT:KIND:REASON, an arc that is reported with its difference but not judged")
    check.add_argument("--report", required=True)
    bad = commands.add_parser("worsen")
    bad.add_argument("--model", required=True)
    bad.add_argument("--shift", type=float, default=50.0, help="ps")
    bad.add_argument("--pin", help="the pin whose setup arc is shifted, by default the first with one")
    bad.add_argument("--out", required=True)
    bad.add_argument("--pin-file", help="gets the name of the pin whose arc was changed")
    args = parser.parse_args()

    try:
        if args.command == "judge":
            passed = judge(args)
        else:
            worsen(args)
            passed = True
    except (OSError, ValueError) as error:
        print("FAIL model_arcs: %s" % error)
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
