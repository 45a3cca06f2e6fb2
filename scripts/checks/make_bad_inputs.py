#!/usr/bin/env python3
"""Bad copies of real build files, for the self-tests of the sign-off checks."""

import argparse
import glob
import gzip
import os
import re
import shutil
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


# Netlists

def tie_scan_pin(args):
    text = read(args.netlist)
    flop = re.search(r"^\s*SDF\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M)
    if not flop:
        sys.exit("no scan flop in %s" % args.netlist)
    body, count = re.subn(r"\.%s\([^()]*\)" % args.pin, ".%s(1'b0)" % args.pin, flop.group(2))
    if count != 1:
        sys.exit("%s has %d %s pins" % (flop.group(1), count, args.pin))
    write(args.out, text[:flop.start(2)] + body + text[flop.end(2):])
    print("%s: %s of %s tied to 0" % (args.out, args.pin, flop.group(1)))


def fold_tie(args):
    """Fold one tie cell's value into its readers, as synthesis does without dont_touch."""
    text = read(args.netlist)
    cell = re.search(r"^\s*(TIEHI|TIELO)x1_ASAP7_75t_R\s+%s\s*\(\s*\.[HL]\((\S+?)\)\s*\);" % re.escape(args.cell),
                     text, re.M)
    if not cell:
        sys.exit("no tie cell %s in %s" % (args.cell, args.netlist))
    net = cell.group(2)
    value = "1'b1" if cell.group(1) == "TIEHI" else "1'b0"
    head = text[:cell.start(2)] + "folded_tie" + text[cell.end(2):]
    head = re.sub(r"^(\s*wire\s+)%s\s*;" % re.escape(net), r"\g<1>folded_tie;", head, count=1, flags=re.M)
    text, count = re.subn(r"\(%s\)" % re.escape(net), "(%s)" % value, head)
    write(args.out, text)
    print("%s: %s kept with its output open, %d readers of %s tied to %s" % (args.out, args.cell, count, net, value))


def slvt_twins(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"\bcell\s*\(\s*\"?(\w+)_ASAP7_75t_SL\b", read(path)))
    return names


def swap_slvt(args):
    twins = slvt_twins(args.lib)
    if not twins:
        sys.exit("no SLVT cells in %s" % " ".join(args.lib))
    text = read(args.netlist)
    seen = swapped = 0

    def swap(found):
        nonlocal seen, swapped
        base = found.group(2)
        if PHYSICAL.match(base) or base not in twins:
            return found.group(0)
        seen += 1
        if seen % args.every:
            return found.group(0)
        swapped += 1
        return "%s%s_ASAP7_75t_SL%s" % (found.group(1), base, found.group(4))

    # Only the module named by --module is changed, so that a block's cells stay as they are.
    module = re.search(r"^module\s+%s\b.*?^endmodule" % re.escape(args.module), text, re.S | re.M)
    if not module:
        sys.exit("no module %s in %s" % (args.module, args.netlist))
    body = re.sub(r"^(\s*)(\w+)_ASAP7_75t_(R|L)(\s)", swap, module.group(0), flags=re.M)
    write(args.out, text[:module.start()] + body + text[module.end():])
    print("%s: %d of %d cells of %s swapped to their SLVT twin" % (args.out, swapped, seen, args.module))


# RTL

def drop_reset(args):
    lines = read(args.source).splitlines(keepends=True)
    kept, dropped, block = [], 0, None
    for line in lines:
        indent = len(line) - len(line.lstrip())
        if block is None and re.match(r"\s*if \((rst|reset)\) begin\b", line):
            block = indent
        elif block is not None and indent == block and re.match(r"\s*end\b", line):
            block = None
        elif block is not None and re.match(r"\s*%s\s*<=" % re.escape(args.register), line):
            dropped += 1
            continue
        kept.append(line)
    if dropped != 1:
        sys.exit("%s: %d reset assignments of %s, expected 1" % (args.source, dropped, args.register))
    write(args.out, "".join(kept))
    print("%s: %s keeps no reset" % (args.out, args.register))


# Timing figures

def set_figure(args):
    where, value = args.set.split("=")
    view, name = where.split(":")
    os.makedirs(args.out, exist_ok=True)
    figures = [path for path in sorted(glob.glob(os.path.join(args.source, "*.txt")))
               if re.match(r"(SS|TT|FF)_(func|shift)\.txt$", os.path.basename(path))]
    if not figures:
        sys.exit("no figures in %s" % args.source)
    changed = 0
    for path in figures:
        target = os.path.join(args.out, os.path.basename(path))
        if os.path.basename(path) != view + ".txt":
            shutil.copyfile(path, target)
            continue
        text, changed = re.subn(r"^%s \S+$" % re.escape(name), "%s %s" % (name, value), read(path), flags=re.M)
        write(target, text)
    if changed != 1:
        sys.exit("%s has no figure %s in %s.txt" % (args.source, name, view))
    print("%s: %s %s %s" % (args.out, view, name, value))


# LEF abstract

def move_pin_shape(args):
    """Move the first shape of one pin east, as a pin placed again would move."""
    text = read(args.lef)
    pin = re.search(r"^\s*PIN\s+%s\s*$(.*?)^\s*END\s+%s\s*$" % ((re.escape(args.pin),) * 2), text, re.S | re.M)
    if not pin:
        sys.exit("no pin %s in %s" % (args.pin, args.lef))
    rect = re.search(r"RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)", pin.group(1))
    if not rect:
        sys.exit("pin %s of %s has no RECT" % (args.pin, args.lef))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = "RECT %.4f %.4f %.4f %.4f" % (x1 + args.east, y1, x2 + args.east, y2)
    start = pin.start(1) + rect.start()
    write(args.out, text[:start] + moved + text[start + len(rect.group(0)):])
    print("%s: the first shape of pin %s moved %g um east" % (args.out, args.pin, args.east))


# Placed DEF

def move_component(args):
    text = read(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = r"^(\s*-\s+%s\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s)" % re.escape(args.component)

    def move(found):
        return "%s%d%s" % (found.group(1), int(found.group(2)) + round(args.east * units), found.group(3))

    text, count = re.subn(pattern, move, text, flags=re.M)
    if count != 1:
        sys.exit("%s: %d placements of %s" % (args.def_file, count, args.component))
    write(args.out, text)
    print("%s: %s moved %g um east" % (args.out, args.component, args.east))


LOGIC = re.compile(r"^(AND|NAND|OR|NOR|XOR|XNOR|AO|OA|AOI|OAI|MAJ)\d")


def move_into_margin(args):
    """Move the first plain logic cell onto the lowest row above the blocks, over their middle."""
    text = read(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_top = int(re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*-?\d+\s+(-?\d+)\s*\)", text).group(1))
    size = re.search(r"^MACRO\s+%s\b.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)" % re.escape(args.block), read(args.lef),
                     re.S | re.M)
    if not size:
        sys.exit("no size of %s in %s" % (args.block, args.lef))
    width, height = (round(float(value) * units) for value in size.groups())
    blocks = [(int(x), int(y)) for x, y in re.findall(
        r"^\s*-\s+\S+\s+%s\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" % re.escape(args.block), text, re.M)]
    if not blocks:
        sys.exit("no %s in %s" % (args.block, args.def_file))
    floor = max(y for _, y in blocks) + height
    middle = (min(x for x, _ in blocks) + max(x for x, _ in blocks) + width) // 2

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)",
                             text, re.M):
        x, y, orient, count, step = found.groups()
        x, y, count, step = int(x), int(y), int(count), int(step)
        if floor <= y < die_top and x <= middle < x + count * step:
            rows.append((y, x, step, orient))
    if not rows:
        sys.exit("no row above the %s blocks at x %.3f" % (args.block, middle / units))
    y, x, step, orient = min(rows)
    x += (middle - x) // step * step

    pattern = re.compile(r"^(\s*-\s+(?!u_spares\.)(\S+)\s+(\S+)\s+\+\s+PLACED\s+)\(\s*-?\d+\s+-?\d+\s*\)\s+\S+", re.M)
    for found in pattern.finditer(text):
        if LOGIC.match(found.group(3)):
            break
    else:
        sys.exit("no placed logic cell in %s" % args.def_file)
    text = text[:found.start()] + "%s( %d %d ) %s" % (found.group(1), x, y, orient) + text[found.end():]
    write(args.out, text)
    print("%s: %s (%s) moved to %.3f %.3f" % (args.out, found.group(2), found.group(3), x / units, y / units))


# Spare clusters of a final DEF

SPARE = re.compile(r"^u_spares\.")


def def_section(text, name):
    found = re.search(r"^%s\s+(\d+)\s*;\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    if not found:
        sys.exit("no %s section" % name)
    return found


def set_section(text, name, body, count):
    found = def_section(text, name)
    return text[:found.start()] + "%s %d ;\n%sEND %s" % (name, count, body, name) + text[found.end():]


def connection(instance, pin):
    return re.compile(r"[ \t]*\(\s*%s\s+%s\s*\)" % (re.escape(instance), re.escape(pin)))


def remove_instances(text, wanted):
    """Take out the components whose names pass wanted, with their connections and the nets left empty."""
    components = def_section(text, "COMPONENTS")
    kept, removed = [], set()
    for line in components.group(2).splitlines(keepends=True):
        words = line.split()
        if words[:1] == ["-"] and wanted(words[1]):
            removed.add(words[1])
        else:
            kept.append(line)
    if not removed:
        sys.exit("no component to remove")
    text = set_section(text, "COMPONENTS", "".join(kept), int(components.group(1)) - len(removed))

    nets = def_section(text, "NETS")
    statements, dropped = [], 0
    for statement in re.findall(r"[^;]*;\n?", nets.group(2)):
        head = statement.split("+")[0]
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        left = [end for end in ends if end[0] not in removed]
        if ends and not left:
            dropped += 1
            continue
        for instance, pin in ends:
            if instance in removed:
                statement = connection(instance, pin).sub("", statement, count=1)
        statements.append(statement)
    text = set_section(text, "NETS", "".join(statements), int(nets.group(1)) - dropped)
    return text, removed


def logic_net(text):
    """First net that joins two or more logic cells and no port or spare."""
    for statement in re.findall(r"[^;]*;", def_section(text, "NETS").group(2)):
        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        if len(ends) >= 2 and not any(instance == "PIN" or SPARE.match(instance) for instance, _ in ends):
            return statement.split()[1]
    sys.exit("no logic net")


def move_connection(text, instance, pin, net):
    nets = def_section(text, "NETS")
    body = connection(instance, pin).sub("", nets.group(2), count=1)
    body, count = re.subn(r"^(\s*-\s+%s)(?=\s)" % re.escape(net),
                          lambda found: "%s ( %s %s )" % (found.group(1), instance, pin), body, count=1, flags=re.M)
    if count != 1:
        sys.exit("no net %s" % net)
    return set_section(text, "NETS", body, int(nets.group(1)))


def drop_cluster(args):
    prefix = "u_spares.g_cluster\\[%d\\].u_cluster." % args.cluster
    text, removed = remove_instances(read(args.def_file), lambda name: name.startswith(prefix))
    write(args.out, text)
    print("%s: cluster %d removed, %d cells" % (args.out, args.cluster, len(removed)))


def drop_spare(args):
    text, _ = remove_instances(read(args.def_file), lambda name: name == args.instance)
    write(args.out, text)
    print("%s: %s removed" % (args.out, args.instance))


def connect_spare(args):
    text = read(args.def_file)
    net = logic_net(text)
    write(args.out, move_connection(text, args.instance, args.pin, net))
    print("%s: %s %s moved to %s" % (args.out, args.instance, args.pin, net))


# Sign-off power table

def swap_flavour(args):
    """Link a sign-off folder into OUT, with the first RVT logic cell of its power table in another flavour."""
    power = os.path.join(args.signoff, "power")
    lines = read(os.path.join(power, "instances.tsv")).splitlines(keepends=True)
    for index, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        if len(fields) > 1 and fields[1].endswith("_ASAP7_75t_R") and not PHYSICAL.match(fields[1]):
            fields[1] = fields[1][:-1] + args.flavour
            lines[index] = "\t".join(fields)
            break
    else:
        sys.exit("no RVT logic cell in %s" % power)

    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(os.path.join(args.out, "power"))
    links = [(args.signoff, name, args.out) for name in os.listdir(args.signoff) if name != "power"]
    links += [(power, name, os.path.join(args.out, "power")) for name in os.listdir(power) if name != "instances.tsv"]
    for folder, name, target in links:
        os.symlink(os.path.abspath(os.path.join(folder, name)), os.path.join(target, name))
    write(os.path.join(args.out, "power", "instances.tsv"), "".join(lines))
    print("%s: %s is a %s" % (args.out, fields[0], fields[1]))


# List of the spares in use

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    step = commands.add_parser("tie-scan-pin", help="tie one pin of the first scan flop to 0")
    step.add_argument("--netlist", required=True)
    step.add_argument("--pin", choices=("SE", "SI"), required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=tie_scan_pin)

    step = commands.add_parser("fold-tie", help="fold one tie cell's value into its readers")
    step.add_argument("--netlist", required=True)
    step.add_argument("--cell", required=True, help="instance name, escaped as in the netlist")
    step.add_argument("--out", required=True)
    step.set_defaults(run=fold_tie)

    step = commands.add_parser("swap-slvt", help="swap every n-th cell of a module for its SLVT twin")
    step.add_argument("--netlist", required=True)
    step.add_argument("--module", required=True)
    step.add_argument("--lib", action="append", required=True, help="SLVT Liberty files")
    step.add_argument("--every", type=int, default=3)
    step.add_argument("--out", required=True)
    step.set_defaults(run=swap_slvt)

    step = commands.add_parser("drop-reset", help="take one register out of its reset branch")
    step.add_argument("--source", required=True)
    step.add_argument("--register", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=drop_reset)

    step = commands.add_parser("set-figure", help="copy a timing figures folder with one figure changed")
    step.add_argument("--source", required=True)
    step.add_argument("--set", required=True, help="CORNER_MODE:NAME=VALUE")
    step.add_argument("--out", required=True)
    step.set_defaults(run=set_figure)

    step = commands.add_parser("move-pin-shape", help="copy a LEF with one pin shape moved east")
    step.add_argument("--lef", required=True)
    step.add_argument("--pin", required=True)
    step.add_argument("--east", type=float, required=True, help="um")
    step.add_argument("--out", required=True)
    step.set_defaults(run=move_pin_shape)

    step = commands.add_parser("move-component", help="copy a DEF with one component moved east")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--component", required=True, help="name as written in the DEF")
    step.add_argument("--east", type=float, required=True, help="um")
    step.add_argument("--out", required=True)
    step.set_defaults(run=move_component)

    step = commands.add_parser("move-into-margin", help="copy a DEF with one logic cell moved above the blocks")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--lef", required=True, help="LEF of the block")
    step.add_argument("--block", required=True, help="master of the block")
    step.add_argument("--out", required=True)
    step.set_defaults(run=move_into_margin)

    step = commands.add_parser("drop-cluster", help="copy a DEF without one spare cluster")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--cluster", type=int, required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=drop_cluster)

    step = commands.add_parser("drop-spare", help="copy a DEF without one spare cell")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--instance", required=True, help="name as written in the DEF")
    step.add_argument("--out", required=True)
    step.set_defaults(run=drop_spare)

    step = commands.add_parser("connect-spare", help="copy a DEF with one spare pin moved onto a logic net")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--instance", required=True, help="name as written in the DEF")
    step.add_argument("--pin", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(run=connect_spare)

    step = commands.add_parser("swap-flavour", help="link a sign-off folder with one cell of its power table in another flavour")
    step.add_argument("--signoff", required=True, help="sign-off folder of one level")
    step.add_argument("--flavour", required=True, help="suffix that replaces _R, such as SRAM")
    step.add_argument("--out", required=True)
    step.set_defaults(run=swap_flavour)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
