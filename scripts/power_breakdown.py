#!/usr/bin/env python3
"""Split sign-off's power of both levels by unit, clock gate, SRAM and flow stage.

Reads, for the tile and the top, sign-off's per-instance power at TT on the
workload (power/instances.tsv), its cell groups (power/clocks.log), the
workload's activity (activity/activity.tcl), the exported netlist
(layout/final.v) and report.json, and from the layout build the DEFs of the
stages that add hold cells. Logic that synthesis left without a unit name is
given the unit of the nearest register, SRAM or port that it feeds. Every
table is printed as reStructuredText. Any missing file or line that does not
parse stops the script.

With --before, the script also reads an earlier release's sign-off folders and
prints the block, the groups and units of each level, and the leakage by
threshold voltage of both releases side by side, in place of the tables of the
one release.
"""

import argparse
import collections
import csv
import gzip
import json
import os
import re
import sys

LEVELS = ("bma_tile", "bma")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
MACROS = ("bma_tile", "fakeram_256x64")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SCAN_PINS = {"SE", "SI"}
CLOCK_PINS = {"CLK"}

# Units by instance-name prefix, first match wins
TILE_UNITS = [
    (r"u_kernel\.", "kernel store"),
    (r"u_window\.", "window store"),
    (r"g_lane\[", "SAD lanes"),
    (r"u_minimum\.", "minimum tree"),
    (r"u_control\.", "tile control"),
    (r"(stream_|dn_seed_|up_res_|reset\$)", "hop registers"),
    (r"scan_lockup_", "scan lockup latches"),
    (r"u_spares\.", "spare cells"),
]
TOP_UNITS = [
    (r"u_axis_in\.u_pyramid\.", "pyramid"),
    (r"u_axis_in\.", "input"),
    (r"u_banks\.u_\w+\.u_macro$", "SRAM macros"),
    (r"u_banks\.u_\w+\.", "SRAM wrappers"),
    (r"u_banks\.", "bank control"),
    (r"u_sequencer\.u_stream\.", "stream launcher"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_collector\.", "collector"),
    (r"u_level_check\.", "level check words"),
    (r"u_correlator\.", "correlator"),
    (r"u_cordic\.", "CORDIC"),
    (r"u_output\.", "output"),
    (r"u_regfile\.", "register file"),
    (r"u_apb_bridge\.", "APB bridge"),
    (r"(u_reset_sync\.|chain_rst_q)", "reset"),
    (r"g_tile\[", "tiles"),
    (r"u_spares\.", "spare cells"),
]

# Cells that the flow adds, by instance name
FLOW_CELLS = [
    (r"hold\d+$", "hold buffers"),
    (r"(rebuffer|load_slew|max_length|split|remap)\d+$", "repair buffers"),
    (r"(input|output)\d+$", "port buffers"),
]

# Groups of a level's own cells
GROUPS = ("clock tree", "clock gate", "register", "logic", "hold buffers", "repair buffers", "port buffers")

# Stages whose DEFs bound the hold cells of each level
HOLD_STAGES = {
    "bma_tile": [("placement", "5_place.def"), ("repair and route", "8_route.def"), ("ECO", "9_eco.def")],
    "bma": [("clock tree", "7_cts.def"), ("repair", "8_repair.def"), ("route", "9_route.def"), ("ECO", "10_eco.def")],
}


def need(path):
    if not os.path.isfile(path):
        sys.exit("power_breakdown: missing %s" % path)
    return path


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit("power_breakdown: %s: unexpected header %s" % (path, header))
        for number, fields in enumerate(reader, 2):
            try:
                name, cell, internal, switching, leakage, total = fields
                values = [float(v) for v in (internal, switching, leakage, total)]
            except ValueError:
                sys.exit("power_breakdown: %s:%d: does not parse" % (path, number))
            rows[name] = (cell, *values)
    return rows


def read_groups(path):
    groups = {}
    clocks = []
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.fullmatch(r"GROUP (sequential|clock) (\S+)", line)
            if match:
                groups[match.group(2)] = match.group(1)
            elif re.fullmatch(r"CLOCK \S+ \S+ \d+", line):
                clocks.append(line.split()[1:])
            elif line == "SCRIPT FINISHED" or line.startswith("[WARNING STA-1212]"):
                continue
            else:
                sys.exit("power_breakdown: %s:%d: does not parse: %s" % (path, number, line[:80]))
    return groups, clocks


def read_activity(path):
    activity = {}
    applying = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            match = re.fullmatch(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}', line)
            if match and not applying:
                name = match.group(1).replace("\\", "")
                activity[name] = (float(match.group(2)), float(match.group(3)))
            elif line.startswith("foreach {objects setter}"):
                applying = True
            elif applying and re.fullmatch(r"\s*(foreach \$?\w+ \$\w+ \{|set name .*|if \{\[info exists .*|\})", line):
                continue
            else:
                sys.exit("power_breakdown: %s:%d: does not parse: %s" % (path, number, line[:80]))
    if not applying:
        sys.exit("power_breakdown: %s: no block that applies the activity" % path)
    return activity


def read_lef(paths):
    """Output pins and area (um2) of every macro."""
    outputs = {}
    sizes = {}
    for path in paths:
        macro = None
        pin = None
        with open(need(path)) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pin = None
                    outputs.setdefault(macro, set())
                elif words[0] == "SIZE" and macro and pin is None:
                    if len(words) < 4 or words[2] != "BY":
                        sys.exit("power_breakdown: %s: SIZE of %s does not parse" % (path, macro))
                    sizes[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin.split("[")[0])
    return outputs, sizes


def is_output(outputs, cell, pin):
    return pin.split("[")[0] in outputs[cell]


def plain(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def read_netlist(path):
    """Cells with their pins and nets, and the module's output port bits."""
    text = open(need(path)).read()
    cells = {}
    outputs = set()
    aliases = {}
    statements = text.split(";")
    for statement in statements:
        body = statement.strip()
        if not body or body.startswith(("module", "wire", "input", "endmodule", "//")):
            continue
        if body.startswith("output"):
            match = re.fullmatch(r"output\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", body)
            if not match:
                sys.exit("power_breakdown: %s: port does not parse: %s" % (path, body[:80]))
            if match.group(1) is None:
                outputs.add(match.group(3))
            else:
                high, low = int(match.group(1)), int(match.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    outputs.add("%s[%d]" % (match.group(3), bit))
            continue
        if body.startswith("assign"):
            match = re.fullmatch(r"assign\s+(\\\S+ |\S+)\s*=\s*(\\\S+ |\S+)\s*", body + " ")
            if not match:
                sys.exit("power_breakdown: %s: assign does not parse: %s" % (path, body[:80]))
            aliases[plain(match.group(1))] = plain(match.group(2))
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", body, re.S)
        if not match:
            sys.exit("power_breakdown: %s: statement does not parse: %s" % (path, body[:80]))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                bits = [plain(b) for b in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif net:
                pins[pin] = plain(net)
        cells[plain(match.group(2))] = (match.group(1), pins)
    return cells, outputs, aliases


def read_def_components(path):
    names = set()
    inside = False
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    if not inside:
        sys.exit("power_breakdown: %s has no COMPONENTS" % path)
    return names


def unit_by_name(name, level):
    for pattern, unit in (TILE_UNITS if level == "bma_tile" else TOP_UNITS):
        if re.match(pattern, name):
            return unit
    return None


def flow_kind(name):
    for pattern, kind in FLOW_CELLS:
        if re.match(pattern, name):
            return kind
    return None


def mw(watts):
    return "%.3f" % (watts * 1e3)


def uw(watts):
    return "%.1f" % (watts * 1e6)


def table(headers, rows):
    widths = [max(len(str(h)), *(len(str(r[i])) for r in rows)) if rows else len(str(h)) for i, h in enumerate(headers)]
    rule = " ".join("=" * w for w in widths)
    lines = [rule, " ".join(str(h).ljust(w) for h, w in zip(headers, widths)).rstrip(), rule]
    lines += [" ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip() for r in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


class Level:
    def __init__(self, name, here, build, lefs):
        self.name = name
        self.report = json.load(open(need(os.path.join(here, "report.json"))))
        self.power = read_instances(os.path.join(here, "power", "instances.tsv"))
        self.groups, self.clocks = read_groups(os.path.join(here, "power", "clocks.log"))
        self.activity = read_activity(os.path.join(here, "activity", "activity.tcl"))
        self.cells, self.outputs, aliases = read_netlist(os.path.join(here, "layout", "final.v"))
        self.pin_outputs, self.sizes = read_lef(lefs)
        self.build = os.path.join(build, name)
        self.run_log = open(need(os.path.join(here, "activity", "run.log"))).read()

        missing = set(self.cells) - set(self.power)
        missing |= {i for i in set(self.power) - set(self.cells)
                    if not self.power[i][0].startswith(PHYSICAL) or self.power[i][4] != 0.0}
        if missing:
            sys.exit("power_breakdown: %s: netlist and power table differ in %d cells, such as %s"
                     % (name, len(missing), sorted(missing)[0]))
        unknown = {c for c, _ in self.cells.values() if c not in self.pin_outputs}
        if unknown:
            sys.exit("power_breakdown: %s: no LEF for %s" % (name, sorted(unknown)[0]))

        # Drivers and loads of every net
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for inst, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(self.pin_outputs, cell, pin):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.port_nets = {aliases.get(port, port) for port in self.outputs}

        self.kind = {}
        self.unit = {}
        self.classify()

    def is_sequential(self, inst):
        return self.groups.get(inst) == "sequential"

    def classify(self):
        for inst, (cell, *_rest) in self.power.items():
            if cell.startswith(PHYSICAL):
                kind = "physical"
            elif cell.startswith("ICG"):
                kind = "clock gate"
            elif self.groups.get(inst) == "clock":
                kind = "clock tree"
            elif self.groups.get(inst) == "sequential":
                kind = "macro" if cell in MACROS else "register"
            else:
                kind = flow_kind(inst) or "logic"
            self.kind[inst] = kind
            if kind in ("clock gate", "register", "macro", "logic"):
                self.unit[inst] = unit_by_name(inst, self.name)
            if kind in ("clock gate", "register", "macro") and self.unit[inst] is None:
                sys.exit("power_breakdown: %s: %s %s has no unit" % (self.name, kind, inst))

        # Unnamed logic takes the unit of the nearest sink that it feeds,
        # first through data pins, then through scan pins.
        for pins_allowed, fallback in ((lambda p: p not in SCAN_PINS | CLOCK_PINS, None),
                                       (lambda p: p not in CLOCK_PINS, "scan")):
            frontier = []
            for inst in sorted(self.cells):
                if self.kind[inst] in ("register", "macro", "clock gate") or (
                        self.kind[inst] == "logic" and self.unit[inst]):
                    frontier.append((inst, self.unit[inst]))
            for net in sorted(self.port_nets):
                if net in self.driver:
                    frontier.append((None, "ports", net))
            self.spread(frontier, pins_allowed, fallback)
        for inst, kind in self.kind.items():
            if kind == "logic" and self.unit[inst] is None:
                self.unit[inst] = "unconnected"

    def spread(self, frontier, pins_allowed, fallback):
        seen = set()
        queue = collections.deque()
        for item in frontier:
            if item[0] is None:
                queue.append((item[2], item[1]))
            else:
                inst, unit = item
                unit = "SRAM wrappers" if unit == "SRAM macros" else unit
                for pin, net in self.cells[inst][1].items():
                    if not is_output(self.pin_outputs, self.cells[inst][0], pin) and pins_allowed(pin):
                        queue.append((net, unit))
        while queue:
            net, unit = queue.popleft()
            source = self.driver.get(net)
            if source is None:
                continue
            inst = source[0]
            if self.kind[inst] not in ("logic", "hold buffers", "repair buffers", "port buffers"):
                continue
            if self.kind[inst] == "logic":
                if self.unit[inst] is not None:
                    continue
                self.unit[inst] = fallback or unit
            elif inst in seen:
                continue
            else:
                seen.add(inst)
            cell, pins = self.cells[inst]
            for pin, upstream in pins.items():
                if not is_output(self.pin_outputs, cell, pin):
                    queue.append((upstream, unit))

    def total(self, insts, column=4):
        return sum(self.power[i][column] for i in insts)

    def select(self, kind=None, unit=None):
        return [i for i in self.power if (kind is None or self.kind[i] == kind)
                and (unit is None or self.unit.get(i) == unit)]

    def gated_registers(self):
        """Registers behind each clock gate, through the clock buffers after it."""
        behind = {}
        for gate in self.select("clock gate"):
            found = set()
            nets = [self.cells[gate][1]["GCLK"]]
            while nets:
                net = nets.pop()
                for inst, pin in self.loads.get(net, []):
                    if self.kind[inst] == "clock tree":
                        cell, pins = self.cells[inst]
                        nets += [n for p, n in pins.items() if is_output(self.pin_outputs, cell, p)]
                    elif self.kind[inst] in ("register", "macro") and pin in CLOCK_PINS:
                        found.add(inst)
                    elif self.kind[inst] == "clock gate":
                        sys.exit("power_breakdown: %s: clock gate %s drives gate %s" % (self.name, gate, inst))
            behind[gate] = found
        return behind


def figure(level, key):
    value = level.report["figures"].get(key)
    if value is None:
        sys.exit("power_breakdown: %s report.json has no figure %s" % (level.name, key))
    return value


def print_level_summary(level, sram_view):
    print("%s, groups of sign-off's power (mW)\n" % level.name)
    rows = []
    for kind in GROUPS + ("macro", "physical"):
        insts = level.select(kind)
        if not insts:
            continue
        rows.append([kind, len(insts), mw(level.total(insts)), mw(level.total(insts, 3))])
    print(table(["kind", "cells", "total", "leakage"], rows))
    cells = collections.Counter()
    power = collections.Counter()
    for kind in ("clock tree", "register"):
        for inst in level.select(kind):
            key = (kind, re.sub(r"_ASAP7_75t_", " ", level.power[inst][0]))
            cells[key] += 1
            power[key] += level.power[inst][4]
    branches = collections.Counter()
    branch_cells = collections.Counter()
    for inst in level.select("clock tree"):
        key = re.sub(r"\d+", "#", inst)
        branches[key] += level.power[inst][4]
        branch_cells[key] += 1
    print("%s, clock tree cells by name (mW)\n" % level.name)
    print(table(["cells", "count", "total"], [[k, branch_cells[k], mw(v)] for k, v in branches.most_common()]))
    print("%s, clock tree and registers by cell (mW)\n" % level.name)
    print(table(["group", "cell", "count", "total"],
                [[k[0], k[1], cells[k], mw(power[k])] for k in sorted(cells, key=lambda k: (k[0], -power[k]))]))

    check_groups(level)
    print("Sums agree with report.json: clock %.3f, combinational %.3f, sequential %.3f mW.\n"
          % tuple(figure(level, k) for k in ("clock_power_mw", "combinational_power_mw", "sequential_power_mw")))


def check_groups(level):
    grouped = collections.Counter()
    for inst, (cell, _i, _s, _l, total) in level.power.items():
        grouped[level.groups.get(inst, "combinational")] += total
    checks = [("clock_power_mw", grouped["clock"]),
              ("combinational_power_mw", grouped["combinational"]),
              ("sequential_power_mw", grouped["sequential"] - level.total(level.select("macro")))]
    for key, value in checks:
        agree(level, key, value * 1e3)


def agree(level, key, value, tolerance=1e-6):
    reported = figure(level, key)
    if abs(reported - value) > tolerance:
        sys.exit("power_breakdown: %s: %s is %.6f in report.json, %.6f summed" % (level.name, key, reported, value))


# Threshold voltage

def threshold(level, inst):
    """Row of the threshold table for one instance: a threshold voltage, a macro or a physical cell."""
    cell = level.power[inst][0]
    if cell in MACROS:
        return cell
    match = re.fullmatch(r"\w+_ASAP7_75t_([A-Z]+)", cell)
    if not match or match.group(1) not in THRESHOLDS:
        sys.exit("power_breakdown: %s: %s is a %s, which has no threshold voltage of R, L or SL"
                 % (level.name, inst, cell))
    return "physical" if cell.startswith(PHYSICAL) else THRESHOLDS[match.group(1)]


def placement_run(level):
    not_run = level.report.get("not_run")
    if not_run is None:
        sys.exit("power_breakdown: %s report.json does not list the checks that were not run" % level.name)
    return "placement" not in not_run


def threshold_rows(level):
    """Cells, area (um2) and leakage (W) by threshold voltage, checked against report.json."""
    rows = collections.OrderedDict((key, [0, 0.0, 0.0]) for key in [*THRESHOLDS.values(), *MACROS, "physical"])
    for inst, (cell, _i, _s, leakage, _t) in level.power.items():
        row = rows[threshold(level, inst)]
        if inst in level.cells and level.cells[inst][0] != cell:
            sys.exit("power_breakdown: %s: %s is a %s in the power table and a %s in the netlist"
                     % (level.name, inst, cell, level.cells[inst][0]))
        if cell not in level.sizes:
            sys.exit("power_breakdown: %s: no LEF gives the size of %s" % (level.name, cell))
        row[0] += 1
        row[1] += level.sizes[cell]
        row[2] += leakage

    standard = [rows[key] for key in THRESHOLDS.values()]
    agree(level, "leakage_power_mw", sum(row[2] for row in rows.values()) * 1e3)
    if placement_run(level):
        agree(level, "placed_cells", sum(row[0] for row in standard), 0)
        agree(level, "cell_area_um2", sum(row[1] for row in standard), 1e-3)
        agree(level, "macro_area_um2", sum(rows[key][1] for key in MACROS), 1e-3)
    return rows


def level_thresholds(tile, top):
    """Threshold rows of the tile, the top and the block, which has each tile's own cells and the SRAMs."""
    own = threshold_rows(tile)
    rows = threshold_rows(top)
    block = collections.OrderedDict((key, list(values)) for key, values in rows.items() if key != "bma_tile")
    for key in [*THRESHOLDS.values(), "physical"]:
        block[key] = [rows["bma_tile"][0] * a + b for a, b in zip(own[key], rows[key])]
    return [("tile", own), ("top", rows), ("block", block)]


def print_thresholds(tile, top):
    labels = {"fakeram_256x64": "SRAMs", "bma_tile": "tiles, abstract view", "physical": "fillers and taps, apart"}
    rows = []
    for name, values in level_thresholds(tile, top):
        standard = [values[key] for key in THRESHOLDS.values()]
        cells = sum(row[0] for row in standard)
        lines = [[key, count, "%.1f%%" % (100.0 * count / cells), area, leakage]
                 for key, (count, area, leakage) in values.items() if key in THRESHOLDS.values()]
        lines.append(["standard cells", cells, "100.0%", sum(row[1] for row in standard), sum(row[2] for row in standard)])
        lines += [[labels[key], count, "", area, leakage]
                  for key, (count, area, leakage) in values.items() if key not in THRESHOLDS.values() and count]
        for index, (label, count, share, area, leakage) in enumerate(lines):
            rows.append([name if index == 0 else "", label, count, share, "%.2f" % area, "%.4f" % (leakage * 1e3)])
    print("Cells by threshold voltage; area (um2) from the LEF sizes, leakage (mW) at TT from sign-off\n")
    print(table(["level", "cells", "count", "share", "area", "leakage"], rows))
    print("The block is 16 tiles, each with the tile's own sign-off figures, and the top. Fillers and taps are\n"
          "left out of the shares and sums. Every cell's master agrees with the netlist, and the leakage of each\n"
          "level with its report.json.")
    for level in (tile, top):
        if placement_run(level):
            print("%s: cells, cell area and macro area agree with report.json." % level.name)
        else:
            print("%s: the run had no placement check, so its cells and area rest on the netlist's masters alone."
                  % level.name)
    print()


def print_units(level):
    print("%s by unit (mW)\n" % level.name)
    units = collections.defaultdict(lambda: collections.Counter())
    for inst, kind in level.kind.items():
        if kind in ("register", "logic", "clock gate", "macro"):
            key = level.unit[inst]
            column = {"register": "registers", "logic": "logic", "clock gate": "gates", "macro": "macros"}[kind]
            units[key][column] += level.power[inst][4]
            units[key][column + " n"] += 1
    rows = []
    for unit in sorted(units, key=lambda u: -sum(v for k, v in units[u].items() if not k.endswith(" n"))):
        values = units[unit]
        total = sum(v for k, v in values.items() if not k.endswith(" n"))
        rows.append([unit, int(values["registers n"]), mw(values["registers"]),
                     int(values["logic n"]), mw(values["logic"]), mw(values["gates"] + values["macros"]), mw(total)])
    for kind in ("clock tree", "hold buffers", "repair buffers", "port buffers"):
        insts = level.select(kind)
        rows.append(["(flow) " + kind, "", "", len(insts), mw(level.total(insts)), "", mw(level.total(insts))])
    print(table(["unit", "registers", "mW", "logic cells", "mW", "gates/macros", "total"], rows))


def print_gates(level):
    behind = level.gated_registers()
    rows = []
    for gate in sorted(behind, key=lambda g: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", g)]):
        enable = level.activity.get(gate + ".ENA")
        if enable is None:
            sys.exit("power_breakdown: %s: no activity for %s.ENA" % (level.name, gate))
        rows.append([gate.replace(".u_icg", ""), len(behind[gate]), "%.4f" % enable[1],
                     "%.0f" % (enable[0] * figure(level, "workload_ns") * 1e-9), uw(level.power[gate][4]),
                     uw(level.total(behind[gate]))])
    print("%s clock gates: registers behind each, ENA duty and toggles over the workload (power in uW)\n" % level.name)
    if level.name == "bma_tile":
        summary = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 1.0, 0.0])
        for row, gate in zip(rows, sorted(behind)):
            key = re.sub(r"\[\d+\]", "[*]", row[0])
            entry = summary[key]
            entry[0] += 1
            entry[1] += row[1]
            entry[2] += float(row[2])
            entry[3] += float(row[4])
            entry[4] += float(row[5])
            entry[5] = min(entry[5], float(row[2]))
            entry[6] = max(entry[6], float(row[2]))
        print(table(["gates", "count", "registers", "ENA duty (mean, min, max)", "gates uW", "registers uW"],
                    [[k, v[0], v[1], "%.4f %.4f %.4f" % (v[2] / v[0], v[5], v[6]), "%.1f" % v[3], "%.1f" % v[4]]
                     for k, v in summary.items()]))
    else:
        print(table(["gate", "registers", "ENA duty", "ENA toggles", "gate", "registers"], rows))
    gated = set().union(*behind.values()) if behind else set()
    registers = [i for i in level.select("register")]
    ungated = [i for i in registers if i not in gated]
    by_unit = collections.defaultdict(list)
    for inst in ungated:
        by_unit[level.unit[inst]].append(inst)
    gated_units = collections.Counter(level.unit[i] for i in registers if i in gated)
    print("%s registers on ungated clocks (%d of %d; %d behind gates)\n"
          % (level.name, len(ungated), len(registers), len(gated & set(registers))))
    rows = []
    for unit in sorted(by_unit, key=lambda u: -len(by_unit[u])):
        insts = by_unit[unit]
        quiet = [i for i in insts if level.activity.get(i + ".QN", level.activity.get(i + ".Q", (0, 0)))[0] == 0]
        rows.append([unit, len(insts), gated_units.get(unit, 0), mw(level.total(insts)), len(quiet)])
    print(table(["unit", "ungated", "gated", "ungated mW", "never toggle"], rows))
    return ungated


def print_leaf_share(level):
    """Power of the clock cells that drive register clock pins, per pin driven."""
    pins = 0
    power = 0.0
    for inst in level.select("clock tree"):
        cell, outputs = level.cells[inst]
        driven = [load for p, n in outputs.items() if is_output(level.pin_outputs, cell, p)
                  for load in level.loads.get(n, [])
                  if level.kind[load[0]] in ("register", "macro") and load[1] in CLOCK_PINS | {"clk"}]
        if driven:
            pins += len(driven)
            power += level.power[inst][4]
    print("%s: clock cells that drive register clock pins: %s mW over %d pins, %.3f uW a pin.\n"
          % (level.name, mw(power), pins, power / pins * 1e6))


def print_register_groups(level, ungated):
    groups = collections.defaultdict(list)
    for inst in ungated:
        base = re.sub(r"(\[\d+\])+(\$\w+)?$|\$\w+$", "", inst)
        base = re.sub(r"\d+\.", "#.", base)
        groups[(level.unit[inst], base)].append(inst)
    workload_s = figure(level, "workload_ns") * 1e-9
    rows = []
    for (unit, base), insts in sorted(groups.items(), key=lambda kv: -level.total(kv[1])):
        if len(insts) < 8:
            continue
        toggles = [level.activity.get(i + ".QN", level.activity.get(i + ".Q", (0, 0)))[0] * workload_s for i in insts]
        rows.append([unit, base, len(insts), mw(level.total(insts)), "%.0f" % (sum(toggles) / len(insts))])
    print("%s ungated register groups of 8 or more\n" % level.name)
    print(table(["unit", "registers", "count", "mW", "Q toggles each"], rows))


def print_idle_register(level, ungated):
    """Power of a register whose output never toggles: what its clock pin costs."""
    costs = collections.defaultdict(list)
    for inst in ungated:
        cell = level.power[inst][0]
        pins = level.activity.get(inst + ".QN") or level.activity.get(inst + ".Q")
        if pins is not None and pins[0] == 0:
            costs[cell].append(level.power[inst][4])
    rows = []
    for cell, values in sorted(costs.items()):
        values.sort()
        rows.append([cell, len(values), "%.3f" % (values[len(values) // 2] * 1e6)])
    print("%s ungated registers that never toggle, median power (uW)\n" % level.name)
    print(table(["cell", "registers", "median uW"], rows))


def clock_energy(path):
    """Energy (pJ) that a macro's Liberty charges for each clk edge, with no condition."""
    text = open(need(path)).read()
    match = re.search(r"pin\(clk\)\s*\{(.*?)\n    \}", text, re.S)
    if not match:
        sys.exit("power_breakdown: %s has no pin(clk)" % path)
    body = match.group(1)
    if "when" in body:
        sys.exit("power_breakdown: %s charges clk under a condition" % path)
    energies = set()
    for edge in ("rise_power", "fall_power"):
        found = re.search(edge + r"\([^)]*\)\s*\{[^}]*values \(\"([^\"]*)\"\)", body)
        if not found:
            sys.exit("power_breakdown: %s: no %s on clk" % (path, edge))
        energies |= {float(v) for v in found.group(1).split(",")}
    if len(energies) != 1:
        sys.exit("power_breakdown: %s: clk energy depends on slew or edge: %s" % (path, sorted(energies)))
    return energies.pop()


def clock_run(level):
    """Period (ns) and cycle count of clk in the workload run."""
    match = re.search(r"SIGNOFF clock clk ([\d.]+) (\d+)", level.run_log)
    if not match:
        sys.exit("power_breakdown: %s: the activity run gives no clk cycle count" % level.name)
    return float(match.group(1)), int(match.group(2))


def print_srams(level, pairs, energy):
    workload_ns = figure(level, "workload_ns")
    period_ns, cycles = clock_run(level)
    rows = []
    view_total = 0.0
    saved = 0.0
    for inst in sorted(level.select("macro")):
        if level.power[inst][0] != "fakeram_256x64":
            continue
        clock = level.activity[inst + ".clk"]
        enable = level.activity[inst + ".ce_in"]
        write = level.activity[inst + ".we_in"]
        clocked = clock[0] * workload_ns * 1e-9 / 2
        enabled = enable[1] * workload_ns / period_ns
        cell, internal, switching, leakage, total = level.power[inst]
        view_total += total
        per_edge = internal / clock[0]
        saved += energy * 1e-12 * 2 * (clocked - enabled) / (workload_ns * 1e-9)
        rows.append([inst.replace(".u_macro", "").replace("u_banks.", ""), "%.0f" % clocked, "%.0f" % enabled,
                     "%.0f" % (enable[0] * workload_ns * 1e-9), "%.0f" % (write[1] * workload_ns / period_ns),
                     "%.1f" % (enabled / (pairs / 2)), "%.4f" % (enabled / clocked), "%.3f" % (per_edge * 1e12),
                     mw(internal), mw(leakage), mw(total)])
    print("SRAMs over the workload (%d pairs, %.3f ns, %d clk cycles); power in mW\n" % (pairs, workload_ns, cycles))
    print("Liberty: %.3f pJ on each clk edge whatever ce_in is, %.4f mW at %d edges in %.3f ns.\n"
          % (energy, energy * 1e-12 * clock[0] * 1e3, round(clock[0] * workload_ns * 1e-9), workload_ns))
    print(table(["SRAM", "clocked", "ce_in high", "ce_in toggles", "we_in high", "access/pair", "share",
                 "pJ/edge", "internal", "leakage", "total"], rows))
    print("View total %.3f mW; clk energy charged in the cycles without ce_in %.3f mW. A bank serves every other pair.\n"
          % (view_total * 1e3, saved * 1e3))


def print_holds(level):
    stages = HOLD_STAGES[level.name]
    names = []
    for entry in stages:
        names.append(read_def_components(os.path.join(level.build, entry[1])))
    holds = [i for i in level.select("hold buffers") if level.power[i][0].startswith("HB")]
    rows = []
    counted = set()
    for index, entry in enumerate(stages):
        present = {i for i in holds if i in names[index]} - counted
        counted |= present
        label = entry[0] if index == 0 else "%s (after %s)" % (entry[0], stages[index - 1][0])
        rows.append([label, len(present), mw(level.total(present))])
    left = set(holds) - counted
    if left:
        sys.exit("power_breakdown: %s: %d HB cells are in no stage's DEF" % (level.name, len(left)))
    rows.append(["all HB cells", len(holds), mw(level.total(holds))])
    print("%s HB delay cells in the final layout by the stage that placed them (mW)\n" % level.name)
    print(table(["stage", "cells", "total"], rows))
    others = [i for i in level.select("hold buffers") if not level.power[i][0].startswith("HB")]
    elsewhere = [i for i in level.power if level.power[i][0].startswith("HB") and level.kind[i] != "hold buffers"]
    print("Other cells named hold*: %d, %s mW. HB cells under other names: %d, %s mW.\n"
          % (len(others), mw(level.total(others)), len(elsewhere), mw(level.total(elsewhere))))


def block_parts(tile, top):
    """The block's power (mW): the tiles at their own sign-off figure, the top's cells and the SRAMs."""
    tile_mw = figure(tile, "power_mw")

    # Refuse a pair whose top run charged the tiles with another figure, or
    # with their abstract view alone, as a top run made before the tile's does.
    notes = top.report.get("checks", {}).get("power", {}).get("notes", [])
    charged = [float(found.group(1)) for found in
               (re.search(r"each bma_tile counts with the ([\d.]+) mW of its own run", note) for note in notes) if found]
    if len(charged) != 1 or abs(charged[0] - tile_mw) > 5e-4:
        sys.exit("power_breakdown: the top's run does not count its tiles with this tile run's %.3f mW (its notes: %s)"
                 % (tile_mw, "; ".join(notes) or "none"))

    srams = [i for i in top.select("macro") if top.power[i][0] == "fakeram_256x64"]
    tiles = [i for i in top.select("macro") if top.power[i][0] == "bma_tile"]
    view = top.total(srams) * 1e3
    added = figure(top, "macro_power_mw") - len(tiles) * tile_mw - view
    return [("tiles (own sign-off figure)", len(tiles), tile_mw, len(tiles) * tile_mw),
            ("top's own cells", None, None, figure(top, "power_mw") - figure(top, "macro_power_mw")),
            ("SRAMs, Liberty view", len(srams), view / len(srams), view),
            ("SRAMs, added by power.macro_mw", len(srams), added / len(srams), added),
            ("block", None, None, figure(top, "power_mw"))]


def group_power(level):
    values = collections.OrderedDict((kind, level.total(level.select(kind)) * 1e3) for kind in GROUPS)
    values["total"] = sum(values.values())
    return values


def unit_power(level):
    """Each unit's registers, logic and clock gates, then the flow's cells (mW); macros are left out."""
    units = collections.Counter()
    for inst, kind in level.kind.items():
        if kind in ("register", "logic", "clock gate"):
            units[level.unit[inst]] += level.power[inst][4] * 1e3
    values = collections.OrderedDict(units.most_common())
    for kind in ("clock tree", "hold buffers", "repair buffers", "port buffers"):
        values["(flow) " + kind] = level.total(level.select(kind)) * 1e3
    values["total"] = sum(values.values())
    return values


def threshold_leakage(tile, top):
    """Cells and leakage (mW) by threshold voltage of the tile, the top's own cells and the block."""
    values = collections.OrderedDict()
    for name, rows in level_thresholds(tile, top):
        standard = [rows[key] for key in THRESHOLDS.values()]
        for key in THRESHOLDS.values():
            values[(name, key)] = (rows[key][0], rows[key][2] * 1e3)
        values[(name, "standard cells")] = (sum(row[0] for row in standard), sum(row[2] for row in standard) * 1e3)
        if name == "block":
            values[(name, "SRAMs")] = (rows["fakeram_256x64"][0], rows["fakeram_256x64"][2] * 1e3)
    return values


def compare(title, head, before, after, names):
    """One table of two releases' figures (mW) and the change; a row that one release lacks shows --."""
    tail = [k for k in before if k.startswith("(flow)") or k == "total"]
    keys = [k for k in before if k not in tail] + [k for k in after if k not in before] + tail
    rows = []
    for key in keys:
        old, new = before.get(key), after.get(key)
        change = "" if old is None or new is None else "%+.3f" % (new - old)
        rows.append([key, "--" if old is None else "%.3f" % old, "--" if new is None else "%.3f" % new, change])
    print(title + "\n")
    print(table([head, names[0], names[1], "change"], rows))


def print_comparison(earlier, later, names):
    block = [collections.OrderedDict((part, total) for part, _c, _e, total in block_parts(*release))
             for release in (earlier, later)]
    compare("Block at TT on the workload (mW)", "part", *block, names)
    print("Workload: %s %.3f ns at a %.3f ns clock, %s %.3f ns at a %.3f ns clock.\n"
          % tuple(value for release, name in zip((earlier, later), names)
                  for value in (name, figure(release[1], "workload_ns"), clock_run(release[1])[0])))

    for index, label in enumerate(("tile", "top's own cells")):
        for release in (earlier, later):
            check_groups(release[index])
        compare("%s by group (mW)" % label.capitalize(), "group",
                group_power(earlier[index]), group_power(later[index]), names)
    for index, label in enumerate(("tile", "top's own cells")):
        compare("%s by unit (mW)" % label.capitalize(), "unit",
                unit_power(earlier[index]), unit_power(later[index]), names)

    before = threshold_leakage(*earlier)
    after = threshold_leakage(*later)
    rows = []
    for key in before:
        (old_cells, old), (new_cells, new) = before[key], after[key]
        rows.append([key[0] if key[1] == "RVT" else "", key[1], old_cells, new_cells,
                     "%.4f" % old, "%.4f" % new, "%+.4f" % (new - old)])
    print("Leakage (mW) by threshold voltage at TT; the block is 16 tiles and the top\n")
    print(table(["level", "cells", "%s count" % names[0], "%s count" % names[1], names[0], names[1], "change"], rows))


def read_release(folders, build, platform):
    lefs = [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in THRESHOLDS]
    lefs += [os.path.join(platform, "lef", "fakeram_256x64.lef"), os.path.join(build, "bma_tile", "bma_tile.lef")]
    return Level("bma_tile", folders[0], build, lefs), Level("bma", folders[1], build, lefs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", nargs=2, required=True, metavar=("TILE", "TOP"),
                        help="sign-off folders of bma_tile and bma")
    parser.add_argument("--build", required=True, help="layout build holding bma and bma_tile")
    parser.add_argument("--before", nargs=2, metavar=("TILE", "TOP"),
                        help="sign-off folders of bma_tile and bma of an earlier release")
    parser.add_argument("--before-build", help="layout build of the earlier release")
    parser.add_argument("--names", nargs=2, default=["before", "after"], metavar=("BEFORE", "AFTER"),
                        help="column heads of the two releases")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    args = parser.parse_args()
    if bool(args.before) != bool(args.before_build):
        parser.error("--before and --before-build go together")

    tile, top = read_release(args.signoff, args.build, args.platform)
    if args.before:
        print_comparison(read_release(args.before, args.before_build, args.platform), (tile, top), args.names)
        return

    match = re.search(r"case workload: (\d+) beats, (\d+) words", top.run_log)
    if not match:
        sys.exit("power_breakdown: the activity run gives no beat and word counts")
    beats, words = int(match.group(1)), int(match.group(2))
    if beats % 512 or words != beats // 512 * 16:
        sys.exit("power_breakdown: %d beats and %d words are not whole pairs" % (beats, words))
    pairs = beats // 512

    rows = []
    for part, count, each, total in block_parts(tile, top):
        rows.append([part, "" if count is None else count, "" if each is None else "%.3f" % each, "%.3f" % total])
    print("Block at TT on the workload (mW)\n")
    print(table(["part", "count", "each", "total"], rows))
    print_thresholds(tile, top)

    for level in (tile, top):
        print_level_summary(level, None)
        print_units(level)
        ungated = print_gates(level)
        print_idle_register(level, ungated)
        print_leaf_share(level)
        print_register_groups(level, ungated)
        print_holds(level)
    print_srams(top, pairs, clock_energy(os.path.join(args.signoff[1], "power", "macro0.lib")))


if __name__ == "__main__":
    main()
