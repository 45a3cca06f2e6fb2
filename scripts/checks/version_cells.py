#!/usr/bin/env python3
"""Version tie cells of the top: ID[15:8] traced back to its ties, then read in simulation."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402
import spare_reserve  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TIE_NAME = "u_regfile.g_version[%d].u_cell.g_tie.u_tie"
READ_FLOP = "u_regfile.ack_rdata[%d]"


def fail(text):
    print("FAIL " + text)


def model_id():
    command = [sys.executable, os.path.join(ROOT, "model", "bma_model.py"), "--id"]
    return int(subprocess.run(command, check=True, capture_output=True, text=True).stdout.strip(), 16)


def bare(name):
    return name[1:] if name.startswith("\\") else name


# Trace

# Output pins of the kit's cells; a net with none of them on it is driven by a
# port, a macro or a constant.
OUTPUTS = {"Y", "CON", "SN", "Q", "QN", "GCLK", "H", "L"}
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")


def read_flop(top, bit):
    wanted = READ_FLOP % bit
    return [inst for inst in top.instances
            if bare(inst) == wanted or bare(inst).startswith((wanted + "$", wanted + "_"))]


def ties_behind(top, drivers, net):
    """Tie cells in the logic cone that ends at net, and the nets walked."""
    ties, todo, seen = set(), [net], set()
    while todo:
        current = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        inst = drivers.get(current)
        if inst is None:
            continue
        cell, pins = top.instances[inst]
        if cell.startswith(("TIEHI", "TIELO")):
            ties.add(inst)
        elif not cell.startswith(SEQUENTIAL) and "_ASAP7_75t_" in cell:
            todo += [top.net(b) for pin, bits in pins.items() if pin not in OUTPUTS for b in bits]
    return ties, seen


def trace(args):
    modules = netlist.read([args.netlist])
    top = modules[args.top]
    drivers = {}
    for inst, (cell, pins) in top.instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUTS:
                for bit in bits:
                    drivers[top.net(bit)] = inst
    try:
        used = spare_reserve.read_used(args.used) if args.used else {}
    except (spare_reserve.Fault, OSError, ValueError) as error:
        fail("version_trace: the used list cannot be read: %s" % error)
        sys.exit(1)

    version = (model_id() >> 8) & 0xFF
    lines, faults = [], []
    for bit in range(8):
        flops = read_flop(top, 8 + bit)
        if len(flops) != 1:
            faults.append("ID[%d] has %d read flops named %s" % (8 + bit, len(flops), READ_FLOP % (8 + bit)))
            continue
        data = top.instances[flops[0]][1].get("D")
        if not data:
            faults.append("%s has no D pin" % bare(flops[0]))
            continue

        # Back from the read flop's data to the ties of its cone
        ties, seen = ties_behind(top, drivers, top.net(data[0]))
        wanted = (version >> bit) & 1
        if not ties:
            faults.append("ID[%d] (%s) is driven by no tie cell" % (8 + bit, READ_FLOP % (8 + bit)))
            continue
        if len(ties) > 1:
            faults.append("ID[%d] is driven by %d tie cells: %s"
                          % (8 + bit, len(ties), " ".join(sorted(map(bare, ties)))))
            continue
        tie = ties.pop()
        name, cell = bare(tie), top.instances[tie][0]
        if name == TIE_NAME % bit:
            source = "its version cell"
        elif name.startswith("u_spares.") and name in used:
            source = "a spare of the used list"
        else:
            faults.append("ID[%d] is driven by %s, neither its version cell nor a spare tie of the used list"
                          % (8 + bit, name))
            continue
        value = 1 if cell.startswith("TIEHI") else 0
        if value != wanted:
            faults.append("ID[%d] is driven by %s (%s), but version bit %d is %d" % (8 + bit, name, cell, bit, wanted))
            continue
        lines.append("ID[%d] = %d from %s (%s), %s, through %d nets" % (8 + bit, value, name, cell, source, len(seen)))

    lines += ["FAIL version_trace: " + fault for fault in faults]
    lines.append("version_trace: %s, version 0x%02X" % ("FAIL" if faults else "pass", version))
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    if faults:
        sys.exit(1)


# Simulation inputs

TESTBENCH = """`timescale 1ns/1ps
module version_tb;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [31:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         s_axis_tready;
  wire  [8:0]  scan_out;
  int wait_cycles = 0;

  always #0.4705 clk = ~clk;
  always #2.5 pclk = ~pclk;

  bma dut (
    .clk(clk), .rst_n(rst_n), .pclk(pclk), .presetn(presetn),
    .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready), .s_axis_tdata(64'd0), .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0), .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(1'b1), .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast), .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(1'b0),
    .apb_paddr(12'h000), .apb_pwdata(32'd0), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  initial begin
    repeat (80) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (200) @(posedge clk);
    @(posedge pclk);
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 40);
    $display("VERSION_READ %h %b %b %0d", apb_prdata, apb_pready, apb_pslverr, wait_cycles);
    $finish;
  end
endmodule
"""


def swap_tie(text, bit):
    """The netlist with version tie BIT swapped for the other tie, as a metal change would."""
    name = re.escape("\\" + TIE_NAME % bit)
    pattern = re.compile(r"(TIEHIx1|TIELOx1)(_ASAP7_75t_R\s+%s\s*\(\s*\.)([HL])(\()" % name)
    found = pattern.search(text)
    if not found:
        raise SystemExit("FAIL version_swap: %s is not in the netlist" % (TIE_NAME % bit))
    cell, pin = ("TIELOx1", "L") if found.group(1) == "TIEHIx1" else ("TIEHIx1", "H")
    return text[:found.start()] + cell + found.group(2) + pin + found.group(4) + text[found.end():]


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    with open(args.netlist) as handle:
        text = handle.read()
    if args.swap is not None:
        text = swap_tie(text, args.swap)
    netlist_copy = os.path.join(args.out, "bma.v")
    with open(netlist_copy, "w") as handle:
        handle.write(text)

    faults = []
    modules = netlist.read([netlist_copy])
    library = scan_chains.cell_library(modules, args.kit, args.model + args.block_rtl, faults)
    for fault in faults:
        fail("version_sim: " + fault)
    if faults:
        sys.exit(1)
    with open(os.path.join(args.out, "cells.v"), "w") as handle:
        handle.write(library)
    with open(os.path.join(args.out, "version_tb.sv"), "w") as handle:
        handle.write(TESTBENCH)
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for path in [os.path.join(args.out, "cells.v")] + args.model + args.block_rtl + [netlist_copy,
                                                                                        os.path.join(args.out, "version_tb.sv")]:
            handle.write(os.path.abspath(path) + "\n")


def judge(args):
    expected = model_id()
    if args.swapped_bit is not None:
        expected ^= 1 << (8 + args.swapped_bit)
    read = None
    with open(args.log) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VERSION_READ"]:
                read = words[1:]
    if read is None:
        fail("%s: the simulation printed no ID read, see %s" % (args.name, args.log))
        sys.exit(1)
    data, ready, error, cycles = read
    if ready != "1" or error != "0" or data.lower() != "%08x" % expected:
        fail("%s: ID read %s (PREADY %s, PSLVERR %s after %s pclk cycles), expected %08X"
             % (args.name, data.upper(), ready, error, cycles, expected))
        sys.exit(1)
    print("%s: pass, ID read %08X" % (args.name, expected))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--netlist", required=True)
    trace_command.add_argument("--top", default="bma")
    trace_command.add_argument("--used", help="spares in use, the metal change's list (TSV)")
    trace_command.add_argument("--report")

    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--netlist", required=True)
    prepare_command.add_argument("--kit", required=True, help="folder of the kit's Verilog models")
    prepare_command.add_argument("--model", action="append", default=[], help="model of a macro")
    prepare_command.add_argument("--block-rtl", action="append", default=[], help="RTL of a black-box block")
    prepare_command.add_argument("--swap", type=int, help="version bit whose tie cell is swapped")
    prepare_command.add_argument("--out", required=True)

    judge_command = commands.add_parser("judge")
    judge_command.add_argument("--log", required=True)
    judge_command.add_argument("--name", default="version_sim")
    judge_command.add_argument("--swapped-bit", type=int, help="version bit that the netlist has swapped")

    args = parser.parse_args()
    {"trace": trace, "prepare": prepare, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
