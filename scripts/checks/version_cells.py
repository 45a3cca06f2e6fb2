#!/usr/bin/env python3
"""Version tie cells of a synthesized top: traced to the ID read data, then read in simulation."""

import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TIE_NAME = "u_regfile.g_version[%d].u_cell.g_tie.u_tie"
READ_FLOP = "u_regfile.ack_rdata[%d]"
TIE_PIN = {"TIEHIx1_ASAP7_75t_R": ("H", 1), "TIELOx1_ASAP7_75t_R": ("L", 0)}


def fail(text):
    print("FAIL " + text)


def model_id():
    command = [sys.executable, os.path.join(ROOT, "model", "bma_model.py"), "--id"]
    return int(subprocess.run(command, check=True, capture_output=True, text=True).stdout.strip(), 16)


def bare(name):
    return name[1:] if name.startswith("\\") else name


# Trace

def trace(args):
    modules = netlist.read([args.netlist])
    top = modules[args.top]
    by_name = {bare(inst): inst for inst in top.instances}
    loads = {}
    for inst, (cell, pins) in top.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(top.net(bit), []).append((inst, pin))

    version = (model_id() >> 8) & 0xFF
    faults = []
    for bit in range(8):
        name = TIE_NAME % bit
        if name not in by_name:
            faults.append("%s is not in the netlist" % name)
            continue
        cell, pins = top.instances[by_name[name]]
        if cell not in TIE_PIN:
            faults.append("%s is a %s, not a tie cell" % (name, cell))
            continue
        pin, value = TIE_PIN[cell]
        if value != (version >> bit) & 1:
            faults.append("%s is a %s, but version bit %d is %d" % (name, cell, bit, (version >> bit) & 1))
        net = top.net(pins.get(pin, [None])[0]) if pins.get(pin) else None
        if net is None:
            faults.append("%s has its %s pin open" % (name, pin))
            continue

        # Forward through logic to the first flops
        reached, todo, seen = set(), [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, _ in loads.get(current, []):
                load_cell, load_pins = top.instances[inst]
                if load_cell.startswith(("DFF", "SDF", "DLL", "DHL")):
                    reached.add(bare(inst))
                    continue
                for out in ("Y", "CON", "SN"):
                    if out in load_pins:
                        todo += [top.net(b) for b in load_pins[out]]
        wanted = READ_FLOP % (8 + bit)
        if any(flop == wanted or flop.startswith(wanted + "$") or flop.startswith(wanted + "_") for flop in reached):
            print("%s (%s) reaches %s through %d nets" % (name, cell, wanted, len(seen)))
        else:
            faults.append("%s reaches no %s flop (%d flops reached)" % (name, wanted, len(reached)))

    for fault in faults:
        fail("version_trace: " + fault)
    if faults:
        sys.exit(1)
    print("version_trace: pass, 8 tie cells reach ID[15:8]")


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
