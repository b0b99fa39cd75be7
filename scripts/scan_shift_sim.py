#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py  Scan shift testbench for the final netlist
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from pathlib import Path

SHIFT_PERIOD_NS   = 50.0
CORE_PERIOD_NS    = 13.333
REG_PERIOD_NS     = 50.0
REG_PHASE_NS      = 17.0
INPUT_DELAY_NS    = 10.0
STROBE_NS         = 45.0
EXIT_RESET_CYCLES = 4
ACCESS_CYCLES     = 12
READY_CYCLES      = 64

COUNTER_ADDRESSES = (0x400, 0x420)

CELL_MODELS = (
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
    "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
    "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v",
)

SCAN_CELL    = re.compile(r"^sky130_fd_sc_hd__se?df")
PLAIN_FLOP   = re.compile(r"^sky130_fd_sc_hd__e?df")
SPARE_PREFIX = "spare_"

REQUIRED_PORTS = (
    "clk_core", "clk_reg", "rst_core_n", "rst_reg_n", "scan_en", "test_mode",
    "scan_in", "scan_out", "reg_req", "reg_we", "reg_addr", "reg_wdata",
    "reg_ack", "reg_rdata", "req_valid",
    "ing0_ready", "ing1_ready", "ing2_ready", "ing3_ready",
    "lnk0_valid", "lnk1_valid", "lnk2_valid", "lnk3_valid",
)


class SetupError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def plain_name(name):
    return name.lstrip("\\").replace("\\", "").strip()


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, flags=re.S)
    if not match:
        raise SetupError(f"{path}: no module {top}")
    body = match.group(1)

    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[plain_name(name)] = (direction, width)

    cells = {}
    for master, name in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(", body, flags=re.M):
        cells[plain_name(name)] = master
    return ports, cells


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 6:
                raise SetupError(f"{path}:{number}: unreadable chain line")
            index = int(words[1])
            if index in chains:
                raise SetupError(f"{path}:{number}: chain {index} given twice")
            current = {"clock": words[2], "scan_in": words[3], "scan_out": words[4],
                       "length": int(words[5]), "cells": []}
            chains[index] = current
        elif current is not None and len(words) == 4 and words[0].isdigit():
            position, name, master, edge = words
            if int(position) != len(current["cells"]) or edge not in ("rise", "fall"):
                raise SetupError(f"{path}:{number}: unreadable cell line")
            current["cells"].append((plain_name(name), master, edge))
        else:
            raise SetupError(f"{path}:{number}: unreadable line")
    for index, chain in chains.items():
        if chain["length"] != len(chain["cells"]) or chain["length"] == 0:
            raise SetupError(f"{path}: chain {index} lists {len(chain['cells'])} cells "
                             f"for a length of {chain['length']}")
    return chains


def check_chains(chains, ports, cells):
    scan_width = ports["scan_in"][1]
    if ports["scan_out"][1] != scan_width:
        raise SetupError("scan_in and scan_out differ in width")
    missing = sorted(set(range(scan_width)) - set(chains))
    if missing:
        raise SetupError(f"no chain for scan_in bits {missing}")
    extra = sorted(set(chains) - set(range(scan_width)))
    if extra:
        raise SetupError(f"chains {extra} have no scan port")

    on_chain = set()
    for index, chain in chains.items():
        if chain["clock"] not in ports or ports[chain["clock"]][0] != "input":
            raise SetupError(f"chain {index}: clock {chain['clock']} is no input port")
        if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
            raise SetupError(f"chain {index}: ports {chain['scan_in']}, {chain['scan_out']}")
        for name, _, _ in chain["cells"]:
            if name not in cells:
                raise SetupError(f"chain {index}: {name} is not in the netlist")
            if name in on_chain:
                raise SetupError(f"chain {index}: {name} is on two chains")
            on_chain.add(name)

    scan_cells = {name for name, master in cells.items() if SCAN_CELL.match(master)}
    off_chain = sorted(scan_cells - on_chain)
    if off_chain:
        raise SetupError(f"{len(off_chain)} scan cells are on no chain, such as {off_chain[0]}")
    # Spare flops stand outside the chains by design, with every input tied
    plain = sorted(name for name, master in cells.items()
                   if PLAIN_FLOP.match(master) and not name.startswith(SPARE_PREFIX))
    if plain:
        raise SetupError(f"{len(plain)} flip-flops have no scan input, such as {plain[0]}")


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------

def pattern(length):
    """0011 over the whole chain, four zeros, a single one, four zeros."""
    repeats = math.ceil((length + 4) / 4)
    return [0, 0, 1, 1] * repeats + [0] * 4 + [1] + [0] * 4


def delay(chain):
    """Shift cycles from scan_in to scan_out.

    A chain led by falling-edge cells takes scan_in at the falling edge of the
    cycle in which it is driven, one cycle earlier than a rising-edge cell.
    """
    leading_fall = chain["cells"][0][2] == "fall"
    return chain["length"] - 1 if leading_fall else chain["length"]


# ----------------------------------------------------------------------------
# Testbench text
# ----------------------------------------------------------------------------

def bits_literal(bits):
    return f"{len(bits)}'b" + "".join(str(bit) for bit in reversed(bits))


def testbench(ports, chains, top):
    clocks = sorted({chain["clock"] for chain in chains.values()})
    indexes = sorted(chains)
    lines = []
    add = lines.append

    add("// " + "-" * 76)
    add("// scan_shift_tb.sv  Generated by scripts/scan_shift_sim.py")
    add("// " + "-" * 76)
    add("")
    add("`timescale 1ns / 1ps")
    add("")
    add("module scan_shift_tb;")
    add("")

    add("  // Ports")
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire "
        value = " = '0" if direction == "input" and name not in ("clk_core", "clk_reg") else ""
        add(f"  {kind} {vector}{name}{value};")
    add("")

    add("  // Design")
    connections = ",\n".join(f"    .{name} ({name})" for name in sorted(ports))
    add(f"  {top} dut (\n{connections}\n  );")
    add("")

    add("  // Clocks")
    add(f"  realtime core_half = {SHIFT_PERIOD_NS / 2:.4f};")
    add(f"  realtime reg_half  = {SHIFT_PERIOD_NS / 2:.4f};")
    add("  initial begin")
    add("    clk_core = 1'b0;")
    add("    forever #(core_half) clk_core = ~clk_core;")
    add("  end")
    add("  initial begin")
    add("    clk_reg = 1'b0;")
    add(f"    #({REG_PHASE_NS:.4f});")
    add("    forever #(reg_half) clk_reg = ~clk_reg;")
    add("  end")
    add("")

    add("  // Chains")
    add("  int errors = 0;")
    for index in indexes:
        chain = chains[index]
        bits = pattern(chain["length"])
        add(f"  localparam int LENGTH_{index} = {chain['length']};")
        add(f"  localparam int DELAY_{index}  = {delay(chain)};")
        add(f"  localparam int BITS_{index}   = {len(bits)};")
        add(f"  localparam logic [BITS_{index} - 1:0] PATTERN_{index} = {bits_literal(bits)};")
    add("")

    add("  task automatic check_bit(input int chain, input int cycle, input int length,")
    add("                           input logic expected, input logic actual);")
    add("    if (actual !== expected) begin")
    add("      errors++;")
    add("      if (errors <= 20)")
    add("        $display(\"ERROR scan_out[%0d] of a %0d-cell chain: bit %0d is %b, expected %b\",")
    add("                 chain, length, cycle, actual, expected);")
    add("    end")
    add("  endtask")
    add("")

    for clock in clocks:
        members = [index for index in indexes if chains[index]["clock"] == clock]
        cycles = max(delay(chains[index]) + len(pattern(chains[index]["length"])) for index in members)
        add(f"  // Shift on {clock}")
        add(f"  task automatic shift_{clock}();")
        add(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
        add(f"      @(posedge {clock});")
        add(f"      #({INPUT_DELAY_NS:.4f});")
        for index in members:
            add(f"      scan_in[{index}] = cycle < BITS_{index} ? PATTERN_{index}[cycle] : 1'b0;")
        add(f"      #({STROBE_NS - INPUT_DELAY_NS:.4f});")
        for index in members:
            add(f"      if (cycle >= DELAY_{index} && cycle < DELAY_{index} + BITS_{index})")
            add(f"        check_bit({index}, cycle - DELAY_{index}, LENGTH_{index},")
            add(f"                  PATTERN_{index}[cycle - DELAY_{index}], scan_out[{index}]);")
        add("    end")
        add("  endtask")
        add("")

    add("  // Register read")
    add("  task automatic read_register(input logic [11:0] address, input logic [31:0] expected);")
    add("    int waited;")
    add("    @(posedge clk_reg);")
    add("    #1;")
    add("    reg_req  = 1'b1;")
    add("    reg_we   = 1'b0;")
    add("    reg_addr = address;")
    add("    waited   = 0;")
    add("    do begin")
    add("      @(posedge clk_reg);")
    add("      waited++;")
    add(f"    end while (reg_ack !== 1'b1 && waited < {ACCESS_CYCLES});")
    add("    if (reg_ack !== 1'b1) begin")
    add("      errors++;")
    add("      $display(\"ERROR read of 0x%03h: no reg_ack in %0d clk_reg cycles\", address, waited);")
    add("    end else if (reg_rdata !== expected) begin")
    add("      errors++;")
    add("      $display(\"ERROR read of 0x%03h returned 0x%08h, expected 0x%08h\", address, reg_rdata, expected);")
    add("    end else")
    add("      $display(\"read of 0x%03h returned 0x%08h after %0d clk_reg cycles\", address, reg_rdata, waited);")
    add("    #1;")
    add("    reg_req = 1'b0;")
    add("    @(posedge clk_reg);")
    add("    @(posedge clk_reg);")
    add("  endtask")
    add("")

    add("  // Outputs that a reset clears")
    add("  task automatic check_idle(input string when);")
    add("    if ({lnk3_valid, lnk2_valid, lnk1_valid, lnk0_valid, req_valid} !== 5'b0) begin")
    add("      errors++;")
    add("      $display(\"ERROR %s: link or request valid is %b%b%b%b %b\", when,")
    add("               lnk3_valid, lnk2_valid, lnk1_valid, lnk0_valid, req_valid);")
    add("    end")
    add("  endtask")
    add("")

    add("  // Sequence")
    add("  initial begin")
    add("    int waited;")
    add("    test_mode  = 1'b1;")
    add("    scan_en    = 1'b1;")
    add("    rst_core_n = 1'b1;")
    add("    rst_reg_n  = 1'b1;")
    add("")
    add("    fork")
    for clock in clocks:
        add(f"      shift_{clock}();")
    add("    join")
    add(f"    $display(\"shifted {len(indexes)} chains, %0d mismatches\", errors);")
    add("")
    add("    // Test-mode exit: both pin resets low before test_mode falls")
    add("    @(negedge clk_core);")
    add("    scan_en    = 1'b0;")
    add("    rst_core_n = 1'b0;")
    add("    rst_reg_n  = 1'b0;")
    add("    @(negedge clk_core);")
    add("    @(negedge clk_reg);")
    add("    test_mode = 1'b0;")
    add(f"    core_half = {CORE_PERIOD_NS / 2:.4f};")
    add(f"    reg_half  = {REG_PERIOD_NS / 2:.4f};")
    add("    fork")
    add(f"      repeat ({EXIT_RESET_CYCLES}) @(posedge clk_core);")
    add(f"      repeat ({EXIT_RESET_CYCLES}) @(posedge clk_reg);")
    add("    join")
    add("    check_idle(\"in reset\");")
    add("    if ({ing3_ready, ing2_ready, ing1_ready, ing0_ready} !== 4'b0) begin")
    add("      errors++;")
    add("      $display(\"ERROR in reset: ing_ready is %b%b%b%b\", ing3_ready, ing2_ready, ing1_ready, ing0_ready);")
    add("    end")
    add("    @(negedge clk_core);")
    add("    rst_core_n = 1'b1;")
    add("    @(negedge clk_reg);")
    add("    rst_reg_n = 1'b1;")
    add("")
    add("    // Functional transfer")
    add("    waited = 0;")
    add(f"    while ({{ing3_ready, ing2_ready, ing1_ready, ing0_ready}} !== 4'b1111 && waited < {READY_CYCLES}) begin")
    add("      @(posedge clk_core);")
    add("      waited++;")
    add("    end")
    add("    if ({ing3_ready, ing2_ready, ing1_ready, ing0_ready} !== 4'b1111) begin")
    add("      errors++;")
    add("      $display(\"ERROR ing_ready is %b%b%b%b %0d cycles after the core reset\", ing3_ready,")
    add("               ing2_ready, ing1_ready, ing0_ready, waited);")
    add("    end else")
    add("      $display(\"ing_ready rose %0d cycles after the core reset\", waited);")
    add("    check_idle(\"after reset\");")
    for address in COUNTER_ADDRESSES:
        add(f"    read_register(12'h{address:03x}, 32'h0);")
    add("    check_idle(\"after the reads\");")
    add("")
    add("    if (errors > 0)")
    add("      $fatal(1, \"scan shift simulation failed: %0d errors\", errors);")
    add("    $display(\"scan shift simulation passed\");")
    add("    $finish;")
    add("  end")
    add("")
    add("endmodule")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench and its file list.")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain file of the layout flow")
    parser.add_argument("--out", required=True, help="folder for the testbench")
    parser.add_argument("--top", default="clos_im")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    try:
        if not pdk_root:
            raise SetupError("PDK_ROOT is not set")
        models = [Path(pdk_root) / model for model in CELL_MODELS]
        for model in models:
            if not model.is_file():
                raise SetupError(f"missing model {model}")
        ports, cells = read_netlist(args.netlist, args.top)
        absent = [port for port in REQUIRED_PORTS if port not in ports]
        if absent:
            raise SetupError(f"{args.netlist}: no port {', '.join(absent)}")
        chains = read_chains(args.chains)
        check_chains(chains, ports, cells)
    except (SetupError, OSError, ValueError) as error:
        print(f"scan_shift_sim: {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    bench = out / "scan_shift_tb.sv"
    bench.write_text(testbench(ports, chains, args.top))

    # Flip-flops get a unit delay. With zero-delay clock buffers, a simulator
    # may otherwise let data race past a flip-flop whose clock comes a step later.
    file_list = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]
    file_list += [str(model) for model in models]
    file_list += [str(Path(args.netlist).resolve()), str(bench.resolve())]
    (out / "scan_shift.f").write_text("\n".join(file_list) + "\n")

    total = sum(chain["length"] for chain in chains.values())
    for index in sorted(chains):
        chain = chains[index]
        print(f"scan_shift_sim: chain {index}  {chain['clock']:<8}  {chain['length']:6d} cells")
    print(f"scan_shift_sim: {total} cells on {len(chains)} chains, testbench in {bench}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
