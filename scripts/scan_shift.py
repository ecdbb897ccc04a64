#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a stitched netlist and check what comes back."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def plain(name):
    return name.replace("\\", "").strip()


def read_chains(path):
    chains = {}
    left_out = []
    declared = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("chains", "length"):
            declared[words[0]] = int(words[1])
        elif words[0] == "chain" and words[2] != "lockups":
            chains.setdefault(int(words[1]), []).append(plain(words[2]))
        elif words[0] == "left_out":
            left_out.append(plain(words[1]))
    return declared, chains, left_out


def write_netlist(def_path, netlist, work):
    platform = Path(os.environ["PLATFORM_DIR"])
    script = work / "write_netlist.tcl"
    lefs = [platform / "lef/asap7_tech_1x_201209.lef"]
    lefs += sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [platform / f"lef/{macro}.lef" for macro in os.environ["REPORT_MACROS"].split()]
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {def_path}", f"write_verilog {netlist}"]
    script.write_text("\n".join(lines) + "\n")
    with open(work / "write_netlist.log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=log, stderr=subprocess.STDOUT,
                       check=True)


def read_models(files):
    """Output pins of every module in the given Verilog files."""
    outputs = {}
    for path in files:
        text = re.sub(r"//[^\n]*|\[[^\]]*\]", " ", Path(path).read_text())
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            declaring = False
            for token in re.findall(r"[A-Za-z_]\w*|;", body):
                if token == "output":
                    declaring = True
                elif token in ("input", "inout", ";"):
                    declaring = False
                elif declaring and token not in ("reg", "wire", "logic"):
                    names.add(token)
            outputs[name] = names
    return outputs


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module ")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output"):
            ports[words[1].split()[-1]] = words[0]
        elif words[0] == "assign":
            left, right = statement[len("assign"):].split("=")
            aliases[plain(left)] = plain(right)
        elif words[0] != "wire":
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
            instances[plain(match.group(2))] = (match.group(1), pins)
    return ports, instances, aliases


def trace_chain(chain, instances, drivers, aliases, scan_mode_nets):
    """Scan flops from scan_in to scan_out, and the number of inversions on the way."""
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    flops = []
    inversions = 0
    passed = set()
    while net != f"scan_in[{chain}]":
        if net not in drivers:
            raise ValueError(f"chain {chain}: net {net} has no driver")
        name = drivers[net]
        if name in passed:
            raise ValueError(f"chain {chain} runs in a loop through {name}")
        passed.add(name)
        master, pins = instances[name]
        if master.startswith("SDF"):
            flops.append(name)
            inversions += 1
            net = pins["SI"]
        elif master.startswith(("DLL", "DHL")):
            net = pins["D"]
        elif master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif master.startswith("AND2"):
            net = pins["A"] if pins["B"] in scan_mode_nets else pins["B"]
        else:
            raise ValueError(f"chain {chain} passes through {name} ({master})")
    return flops[::-1], inversions


def write_testbench(path, ports, lengths):
    chains = len(lengths)
    longest = max(lengths)
    connections = []
    for port, direction in sorted(ports.items()):
        if port in ("scan_clk", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif port in ("scan_en", "scan_mode"):
            connections.append(f"    .{port} (1'b1)")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
    connection_list = ",\n".join(connections)
    length_list = ", ".join(str(length) for length in lengths)
    Path(path).write_text(f"""// Written by scripts/scan_shift.py from the chain order
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int LONGEST = {longest};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam int CYCLES = 2 * LONGEST + 16;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] pattern [CHAINS];
  logic [LONGEST-1:0] sent [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int failed;

  asity_nto dut (
{connection_list}
  );

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = 32'h1d87_2b41 ^ (32'h0100_0193 * (chain + 1));
      sent[chain] = '0;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    // Shift at 100 MHz, new data at each falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
      end
      #5 scan_clk = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain] = {{sent[chain][LONGEST-2:0], scan_in[chain]}};
        pattern[chain] = {{pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]}};
      end
      #5 scan_clk = 1'b0;

      // After the edge that shifted bit n in, bit n - LENGTH + 1 must stand at scan_out
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== sent[chain][LENGTH[chain]-1]) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", chain, cycle - LENGTH[chain] + 1,
                       scan_out[chain], sent[chain][LENGTH[chain]-1]);
            end
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, LENGTH[chain], checked[chain],
               errors[chain]);
      if (errors[chain] != 0 || checked[chain] == 0) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "%0d chains failed", failed);
    end
    $display("every chain returned its pattern");
    $finish;
  end

endmodule
""")


def write_cells(path, instances, work):
    """Cell models from the kit's typical Liberty, and the few cells that Liberty gives no function."""
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for family in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE"):
            found = sorted(Path(os.environ["PLATFORM_DIR"]).glob(f"lib/NLDM/asap7sc7p5t_{family}_{flavour}_TT_nldm_2*"))
            libraries.append(str(found[0]))
    with open(work / "cells.log", "w") as log:
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
                        f"write_verilog -noattr {path}"], stdout=log, stderr=subprocess.STDOUT, check=True)
    text = Path(path).read_text()
    known = set(re.findall(r"^module\s+(\w+)", text, re.M))
    # A clock gate's latch is a state table in Liberty, which the reader leaves out
    for master in sorted({master for master, _ in instances.values() if master.startswith("ICG")} - known):
        text += (f"\nmodule {master}(CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n"
                 "  reg enable;\n  always @* if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\n"
                 "endmodule\n")
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="layout to take the netlist from")
    parser.add_argument("--netlist", help="stitched netlist, written from --def when that is given")
    parser.add_argument("--chains", required=True, help="chain order as the flow writes it")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    netlist = Path(arguments.netlist or work / "netlist.v")
    if arguments.def_path:
        write_netlist(arguments.def_path, netlist, work)
    ports, instances, aliases = read_netlist(netlist)

    # Taps, fillers and decaps connect no signal and stay out of the simulation
    instances = {name: cell for name, cell in instances.items() if cell[1]}
    simulated = work / "simulated.v"
    simulated.write_text(re.sub(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*\n", "", netlist.read_text(), flags=re.M))
    declared, order, left_out = read_chains(arguments.chains)

    cells = work / "cells.v"
    write_cells(cells, instances, work)
    outputs = read_models([cells] + arguments.models)
    missing = sorted({master for master, _ in instances.values()} - set(outputs))
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = name

    # scan_mode and the buffers and inverters behind it
    # A port buffer that the ECO stage adds stands last in the netlist, behind the buffers it drives,
    # so the search runs until no net is added. Repair can also take scan_mode from behind an inverter
    # pair, such as the clock muxes' select inverters, so each net keeps its polarity.
    polarity = {"scan_mode": 0}
    grown = True
    while grown:
        grown = False
        for name, (master, pins) in instances.items():
            if master.startswith(("BUF", "INV")) and pins.get("A") in polarity and pins["Y"] not in polarity:
                polarity[pins["Y"]] = polarity[pins["A"]] ^ master.startswith("INV")
                grown = True
    scan_mode_nets = {net for net, inverted in polarity.items() if not inverted}

    # Chains in the netlist against the chain order
    faults = []
    lines = []
    lengths = []
    traced = set()
    if declared.get("chains") != len(order):
        faults.append(f"the chain order declares {declared.get('chains')} chains and lists {len(order)}")
    for chain in sorted(order):
        try:
            flops, inversions = trace_chain(chain, instances, drivers, aliases, scan_mode_nets)
        except ValueError as error:
            faults.append(str(error))
            continue
        traced.update(flops)
        lengths.append(len(flops))
        expected = order[chain]
        if flops != expected:
            position = next((index for index, (found, listed) in enumerate(zip(flops, expected)) if found != listed),
                            min(len(flops), len(expected)))
            found = flops[position] if position < len(flops) else "the end of the chain"
            listed = expected[position] if position < len(expected) else "the end of the chain"
            faults.append(f"chain {chain}, position {position}: the netlist has {found}, the chain order {listed}")
        if len(flops) != declared.get("length"):
            faults.append(f"chain {chain} has {len(flops)} flops, not {declared.get('length')}")
        if inversions % 2:
            faults.append(f"chain {chain} inverts its data ({inversions} inversions)")
        lines.append(f"chain {chain:2d}: {len(flops)} flops, {inversions} inversions")

    # Registers outside the chains
    registers = sorted(name for name, (master, _) in instances.items()
                       if master.startswith(("DFF", "SDF", "DHL", "DLL")) and name not in traced
                       and not name.startswith("scan_lockup"))
    lines.append(f"{len(registers)} registers outside the chains:")
    lines += [f"  {name}" for name in registers]
    stray = [name for name in registers if instances[name][0].startswith("SDF")]
    if stray:
        faults.append(f"{len(stray)} scan flops are in no chain, {stray[0]} among them")
    listed = sorted(set(left_out) & traced)
    if listed:
        faults.append(f"{len(listed)} flops listed as left out are in a chain, {listed[0]} among them")

    # Simulation
    if not faults:
        testbench = work / "scan_shift_tb.sv"
        write_testbench(testbench, ports, lengths)
        build = work / "obj"
        command = ["verilator", "--binary", "--timing", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "scan_shift_tb", "--Mdir", str(build), "-j", "4", "-o", "scan_shift",
                   "-CFLAGS", "-O1", str(testbench), str(simulated), str(cells)] + arguments.models
        with open(work / "verilate.log", "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if built.returncode != 0:
            faults.append(f"the testbench did not build, see {work / 'verilate.log'}")
        else:
            run = subprocess.run([str(build / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                 capture_output=True, text=True)
            lines += run.stdout.splitlines()
            if run.returncode != 0 or "every chain returned its pattern" not in run.stdout:
                faults.append("the shift simulation failed")

    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("Scan shift " + ("failed" if faults else "passed"))
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
