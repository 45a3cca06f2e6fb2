#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist, in simulation."""

import argparse
import glob
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

FLAVOUR = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Spare flops of the ECO reserve are tied off and belong to no chain.
SPARE_PREFIX = "u_spares."


def fail(text):
    print("FAIL " + text)


# Chain trace

class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.exits = {}

    def index(self, name):
        if name in self.loads:
            return
        module = self.modules[name]
        loads = {}
        for inst, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    loads.setdefault(module.net(bit), []).append((inst, pin, position))
        self.loads[name] = loads
        self.exits[name] = {module.net(bit): bit for bit in module.ports.get("scan_out", ("", []))[1]}

    def follow(self, name, net):
        """Scan loads that the net reaches through buffers and inverters."""
        module = self.modules[name]
        self.index(name)
        found, todo, seen = [], [(net, 0)], set()
        while todo:
            net, flip = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.exits[name]:
                found.append(("exit", self.exits[name][net], flip))
            for inst, pin, position in self.loads[name].get(net, []):
                cell = module.instances[inst][0]
                base = FLAVOUR.match(cell).group(1) if FLAVOUR.match(cell) else cell
                outputs = module.instances[inst][1]
                if cell in self.modules:
                    if pin == "scan_in":
                        found.append(("enter", (inst, self.modules[cell].ports[pin][1][position]), flip))
                elif BUFFER.match(base) and pin == "A":
                    todo.append((module.net(outputs["Y"][0]), flip))
                elif INVERTER.match(base) and pin == "A":
                    todo.append((module.net(outputs["Y"][0]), flip ^ 1))
                elif base.startswith("SDF") and pin == "SI":
                    found.append(("flop", inst, flip))
                elif base.startswith(("DLL", "DHL")) and pin == "D":
                    found.append(("latch", inst, flip))
        return found

    def chain(self, top, number):
        name, context = top, []
        net = self.modules[top].net("scan_in[%d]" % number)
        flops, latches, parity, blocks, members, last = 0, 0, 0, [], set(), None
        while True:
            found = self.follow(name, net)
            where = "/".join(inst for _, inst in context) or top
            if len(found) != 1:
                return None, "chain %d: %d scan loads after %d flops, in %s" % (number, len(found), flops, where)
            kind, what, flip = found[0]
            parity ^= flip
            module = self.modules[name]
            if kind in ("flop", "latch"):
                last = kind
            if kind == "flop":
                member = tuple(inst for _, inst in context) + (what,)
                if member in members:
                    return None, "chain %d: %s met twice" % (number, "/".join(member))
                members.add(member)
                flops += 1
                parity ^= 1
                net = module.net(module.instances[what][1]["QN"][0])
            elif kind == "latch":
                latches += 1
                net = module.net(module.instances[what][1]["Q"][0])
            elif kind == "enter":
                inst, port_bit = what
                context.append((name, inst))
                blocks.append("/".join(i for _, i in context))
                name = module.instances[inst][0]
                net = self.modules[name].net(port_bit)
            elif not context:
                if what != "scan_out[%d]" % number:
                    return None, "chain %d: ends on %s" % (number, what)
                return {"flops": flops, "latches": latches, "inverting": parity, "blocks": blocks,
                        "ends_on_latch": last == "latch"}, members
            else:
                port, bits = "scan_out", module.ports["scan_out"][1]
                position = bits.index(what)
                name, inst = context.pop()
                net = self.modules[name].net(self.modules[name].instances[inst][1][port][position])


def scan_flop_count(modules, name):
    count = 0
    for cell, _ in modules[name].instances.values():
        if cell in modules:
            count += scan_flop_count(modules, cell)
        elif cell.startswith("SDF"):
            count += 1
    return count


def plain_flops(modules, name):
    """Plain DFF cells in the ECO reserve (u_spares.) and elsewhere, in every place."""
    spare, other = 0, []
    for inst, (cell, _) in modules[name].instances.items():
        if cell in modules:
            inner_spare, inner_other = plain_flops(modules, cell)
            spare += inner_spare
            other += inner_other
        elif cell.startswith("DFF"):
            if inst.lstrip("\\").startswith(SPARE_PREFIX):
                spare += 1
            else:
                other.append(inst.lstrip("\\"))
    return spare, other


# Simulation inputs

def leaf_cells(modules):
    cells = set()
    for module in modules.values():
        for cell, pins in module.instances.values():
            if cell not in modules:
                cells.add((cell, bool(pins)))
    return cells


def kit_models(folder):
    """The kit's models by cell name without its flavour, and the primitives they use."""
    blocks, primitives = {}, {}
    for path in sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for found in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            blocks[found.group(1)] = found.group(0)
        for found in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives[found.group(1)] = found.group(0)
    return blocks, primitives


def cell_library(modules, kit_folder, model_files, faults):
    kit, primitives = kit_models(kit_folder)
    supplied = set()
    for path in model_files:
        with open(path) as handle:
            supplied.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    text = ["`timescale 1ns/1ps", ""] + list(primitives.values())
    for cell, connected in sorted(leaf_cells(modules)):
        if cell in supplied:
            continue
        found = FLAVOUR.match(cell)
        base = found.group(1) if found else cell
        if PHYSICAL.match(base) and not connected:
            text.append("module %s;\nendmodule\n" % cell)
        elif found and base in kit:
            text.append(kit[base].replace("%s_ASAP7_75t_R" % base, cell, 1) + "\n")
        else:
            faults.append("no simulation model for %s" % cell)
    return "\n".join(text)


def testbench(module, clocks, ties, cycles):
    width = len(module.ports["scan_in"][1])
    connections = []
    for port, (direction, bits) in sorted(module.ports.items()):
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        else:
            value = "%d'b%s" % (len(bits), str(ties.get(port, 0)) * len(bits))
        connections.append("    .%s(%s)" % (port, value))
    return """`timescale 1ns/1ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [%(top)d:0] scan_in = '0;
  wire [%(top)d:0] scan_out;

  %(module)s dut (
%(connections)s
  );

  // One bit a cycle into every chain: set while the clock is low, read just
  // before the rising edge, 100 MHz as in shift mode
  initial begin
    for (int cycle = 0; cycle < %(cycles)d; cycle++) begin
      for (int chain = 0; chain <= %(top)d; chain++) scan_in[chain] = $urandom %% 2;
      #2.5;
      $display("SCAN %%0d %%b %%b", cycle, scan_in, scan_out);
      #2.5 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule
""" % {"top": width - 1, "module": module.name, "connections": ",\n".join(connections), "cycles": cycles}


def prepare(args):
    for stale in ("chains.json", "files.f"):
        if os.path.exists(os.path.join(args.out, stale)):
            os.remove(os.path.join(args.out, stale))
    faults = []
    modules = netlist.read(args.netlist)
    top = modules[args.top]
    chains = len(top.ports["scan_in"][1])
    tracer = Tracer(modules)
    found, members = [], set()
    for number in range(chains):
        chain, result = tracer.chain(args.top, number)
        if chain is None:
            faults.append(result)
            continue
        members |= result
        found.append(dict(chain, number=number))
        print("chain %d: %d flops, %d latches, %s, through %d blocks"
              % (number, chain["flops"], chain["latches"], "inverting" if chain["inverting"] else "not inverting",
                 len(chain["blocks"])))

    total = scan_flop_count(modules, args.top)
    print("scan flops: %d, in chains: %d" % (total, len(members)))
    if len(members) != total:
        faults.append("%d of %d scan flops are in no chain" % (total - len(members), total))
    spare, other = plain_flops(modules, args.top)
    print("spare flops left out of the chains: %d" % spare)
    if other:
        faults.append("%d plain flops outside %s, %s first" % (len(other), SPARE_PREFIX, other[0]))
    if chains != args.chains:
        faults.append("%d chains, %d expected" % (chains, args.chains))
    if args.end_latch:
        faults += ["chain %d does not end on a lockup latch" % chain["number"] for chain in found if not chain["ends_on_latch"]]
    if args.block:
        instances = sum(cell == args.block for cell, _ in top.instances.values())
        first, last = (int(value) for value in args.block_chains.split("-"))
        crossing = range(first, last + 1)
        for chain in found:
            wanted = instances if chain["number"] in crossing else 0
            if len(chain["blocks"]) != wanted:
                faults.append("chain %d passes %d blocks, not %d" % (chain["number"], len(chain["blocks"]), wanted))

    os.makedirs(args.out, exist_ok=True)
    library = cell_library(modules, args.kit, args.model, faults)
    for fault in faults:
        fail(fault)
    if faults:
        sys.exit(1)

    cycles = max(chain["flops"] for chain in found) + args.margin
    ties = dict((item.split("=")[0], int(item.split("=")[1])) for item in args.tie)
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(library)
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(top, args.clock, ties, cycles))
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [os.path.join(args.out, "cells.v")] + args.model + args.netlist:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.abspath(os.path.join(args.out, "scan_shift_tb.sv")) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"chains": found, "scan_flops": total, "cycles": cycles}, handle, indent=1)


# Verdict

def judge(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        expected = json.load(handle)
    inputs, outputs, done = [], [], False
    with open(args.log) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["SCAN", "DONE"]:
                done = True
            elif words[:1] == ["SCAN"]:
                if len(words) != 4 or int(words[1]) != len(inputs):
                    fail("%s: unparsed line: %s" % (args.name, line.strip()))
                    sys.exit(1)
                inputs.append(words[2][::-1])
                outputs.append(words[3][::-1])
    if not done or len(inputs) != expected["cycles"]:
        fail("%s: the simulation gave %d of %d cycles" % (args.name, len(inputs), expected["cycles"]))
        sys.exit(1)

    figures = [("scan_chains", len(expected["chains"])), ("scan_flops", expected["scan_flops"]),
               ("scan_cycles", expected["cycles"])]
    faults = []
    for chain in expected["chains"]:
        number, length, inverting = chain["number"], chain["flops"], chain["inverting"]
        sent = "".join(bits[number] for bits in inputs)
        sent = {0: sent, 1: sent.translate(str.maketrans("01", "10"))}
        seen = "".join(bits[number] for bits in outputs)

        def matches(shift, flip):
            return seen[shift:] == sent[flip][:len(seen) - shift]

        # The traced shift is tried first; the search only names what came out instead.
        candidates = [(length, inverting)] + [(shift, flip) for shift in range(len(seen) - 16) for flip in (0, 1)]
        measured = next((candidate for candidate in candidates if matches(*candidate)), None)
        figures += [("chain%d_flops" % number, length), ("chain%d_latches" % number, chain["latches"]),
                    ("chain%d_inverting" % number, inverting)]
        if len(chain["blocks"]):
            figures.append(("chain%d_blocks" % number, len(chain["blocks"])))
        if measured is None:
            figures.append(("chain%d_shift" % number, "none"))
            unknown = sum(value not in "01" for value in seen[length:])
            faults.append("chain %d: no shift of the pattern comes out (%d unknown bits after %d cycles)"
                          % (number, unknown, length))
            continue
        figures += [("chain%d_shift" % number, measured[0]), ("chain%d_shift_inverting" % number, measured[1])]
        if measured != (length, inverting):
            faults.append("chain %d: comes out after %d cycles%s, expected %d%s"
                          % (number, measured[0], " inverted" if measured[1] else "", length,
                             " inverted" if inverting else ""))

    with open(args.report, "w") as handle:
        for name, value in figures:
            handle.write("%s %s\n" % (name, value))
    for name, value in figures:
        print(name, value)
    for fault in faults:
        fail("%s: %s" % (args.name, fault))
    if faults:
        sys.exit(1)
    print("%s: %d chains shift as traced" % (args.name, len(expected["chains"])))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="trace the chains and write the testbench")
    step.add_argument("--netlist", action="append", required=True)
    step.add_argument("--top", required=True)
    step.add_argument("--chains", type=int, required=True)
    step.add_argument("--block", help="hardened block that chains pass through")
    step.add_argument("--block-chains", default="0-7", help="chains that pass every block instance")
    step.add_argument("--end-latch", action="store_true", help="every chain ends on a lockup latch")
    step.add_argument("--kit", required=True, help="the kit's Verilog models")
    step.add_argument("--model", action="append", default=[], help="models of macros")
    step.add_argument("--clock", action="append", default=[])
    step.add_argument("--tie", action="append", default=[], help="PORT=VALUE")
    step.add_argument("--margin", type=int, default=64, help="cycles beyond the longest chain")
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge", help="compare the simulation with the trace")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--report", required=True)
    step.add_argument("--name", required=True)
    args = parser.parse_args()
    try:
        prepare(args) if args.command == "prepare" else judge(args)
    except (OSError, ValueError, KeyError, IndexError) as error:
        fail("scan %s: %s: %s" % (args.command, type(error).__name__, error))
        sys.exit(1)


if __name__ == "__main__":
    main()
