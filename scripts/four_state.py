"""Four-state reset simulation"""

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from simulation import (KIT_FILES, CheckError, compile_and_run, module_ports, prepare_cells, progress, require_file,
                        require_tool)

# Core cycles simulated after the last reset release
RUN_CYCLES = 512

# Control outputs of each level: none may be X or Z once the resets are released.
# The top reads neither return valid of its lanes, so those are judged in the
# lane alone.
CONTROLS = {
    "ric_lane": ["ant_out_valid", "ret_feed_valid", "ret_valid"],
    "ric_top": ["hreadyout", "hresp", "irq"] + [f"ant_out{k}_valid" for k in range(8)],
}

# Reset lengths from the interface chapter (Resets): rst_core_n 32 clk_core
# cycles, rst_rif_n 4 clk_rif cycles, hresetn 8 hclk cycles
RESETS = {
    "ric_lane": [("rst_core_n", "clk_core", 32), ("rst_rif_n", "clk_rif", 4)],
    "ric_top": [("rst_core_n", "clk_core", 32), ("rst_rif_n", "clk_rif", 4), ("hresetn", "hclk", 8)],
}


def bench_text(level, ports):
    """Write the bench: clocks, resets at their minimum length, idle controls and moving samples."""
    names = {name: (direction, width) for direction, name, width in ports}
    connections = []
    declarations = []
    for direction, name, width in ports:
        if direction == "output":
            declarations.append(f"  wire [{width - 1}:0] {name};")
            connections.append(f"    .{name}({name})")
        elif re.fullmatch(r"clk_rif\d", name) or name == "clk_rif":
            connections.append(f"    .{name}(clk_rif)")
        elif name in ("clk_core", "hclk", "rst_core_n", "hresetn"):
            connections.append(f"    .{name}({name})")
        elif name == "rst_rif_n":
            connections.append(f"    .{name}({{{width}{{rst_rif_n}}}})")
        elif name == "hready":
            # One slave on the bus, so the bus's ready is the slave's own
            connections.append(f"    .{name}(hreadyout)")
        elif name == "hsize":
            connections.append(f"    .{name}(3'd2)")
        elif name in ("hsel", "htrans", "haddr", "frame_strobe", "bc_slot", "bc_obs"):
            declarations.append(f"  reg [{width - 1}:0] {name} = 0;")
            connections.append(f"    .{name}({name})")
        elif re.fullmatch(r"ant_in\d?_iq", name):
            connections.append(f"    .{name}(sample)")
        elif re.fullmatch(r"ant_in\d?_valid", name):
            connections.append(f"    .{name}(1'b1)")
        else:
            # Test controls, scan inputs, write data and the remaining lane bus fields idle at 0
            connections.append(f"    .{name}({width}'d0)")

    controls = CONTROLS[level]
    data = [name for direction, name, width in ports if direction == "output" and name not in controls]
    for name in controls:
        if names.get(name, ("", 0))[0] != "output":
            raise CheckError(f"{level} has no output {name}")

    releases = []
    for reset, clock, length in RESETS[level]:
        if reset not in names:
            raise CheckError(f"{level} has no reset input {reset}")
        releases.append(f"""  initial begin
    repeat ({length}) @(posedge {clock});
    #0.1 {reset} = 1'b1;
    $display("- released {reset} after {length} {clock} cycles at %0t ps", $time);
  end
""")

    checks = "\n".join(f"""      if ($isunknown(dut.{name})) begin
        if (unknown[{index}] == 0) first[{index}] = cycle;
        unknown[{index}] = unknown[{index}] + 1;
      end
      if (dut.{name} === 1'b1) high[{index}] = high[{index}] + 1;""" for index, name in enumerate(controls))
    reports = "\n".join(f"""    $display("CONTROL {name} %0d %0d %0d", unknown[{index}], first[{index}], high[{index}]);"""
                        for index, name in enumerate(controls))
    data_reports = "\n".join(f"""    $display("DATA {name} %0d", count_unknown({name}));""" for name in data)
    ahb = ""
    if "hsel" in names:
        ahb = """
  // Read offset 0 once the bridge is out of reset, to see the slave answer
  initial begin
    wait (checking);
    repeat (16) @(posedge hclk);
    #0.1 hsel = 1'b1;
    htrans = 2'd2;
    haddr = 16'h0000;
    @(posedge hclk);
    #0.1 hsel = 1'b0;
    htrans = 2'd0;
  end
"""
    strobe = ""
    if "frame_strobe" in names:
        strobe = """
  // Start the sequencer with one frame strobe
  initial begin
    wait (checking);
    repeat (40) @(posedge clk_core);
    #0.1 frame_strobe = 1'b1;
    @(posedge clk_core);
    #0.1 frame_strobe = 1'b0;
  end
"""
    slots = ""
    if "bc_slot" in names:
        slots = """
  // Mark every slot, and every eighth as an observation slot, as the top does
  always @(posedge clk_core) begin
    #0.1 bc_slot = rst_core_n && (core_edges % 8 == 0);
    bc_obs = rst_core_n && (core_edges % 64 == 0);
  end
"""
    count = len(controls)
    released = " && ".join(f"{reset} === 1'b1" for reset, clock, length in RESETS[level])
    return f"""// Four-state reset bench
`timescale 1ns/1ps
module four_state_tb;
  reg clk_core = 1'b0;
  reg clk_rif = 1'b0;
  reg hclk = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_rif_n = 1'b0;
  reg hresetn = 1'b0;
  reg [31:0] sample = 32'h0001_0001;
  reg checking = 1'b0;
  integer core_edges = 0;
  integer cycle = 0;
  integer unknown [0:{count - 1}];
  integer first [0:{count - 1}];
  integer high [0:{count - 1}];
  integer index;
{chr(10).join(declarations)}

  {level} dut (
{("," + chr(10)).join(connections)}
  );

  // Run clk_core at 1.017 ns and clk_rif at one eighth with coinciding rising edges
  initial begin
    forever begin
      #0.5085 clk_core = 1'b1;
      if (core_edges % 4 == 0) clk_rif = ~clk_rif;
      core_edges = core_edges + 1;
      #0.5085 clk_core = 1'b0;
    end
  end

  // Run hclk at 2.5 ns, apart from the core clock
  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  // Move the samples once a clk_rif cycle
  always @(posedge clk_rif) begin
    #0.1 sample = sample + 32'h0003_0005;
  end

{"".join(releases)}
  initial begin
    for (index = 0; index < {count}; index = index + 1) begin
      unknown[index] = 0;
      first[index] = -1;
      high[index] = 0;
    end
    wait ({released});
    checking = 1'b1;
    $display("- all resets released at %0t ps, checking {count} control outputs for {RUN_CYCLES} core cycles", $time);
  end
{ahb}{strobe}{slots}
  function integer count_unknown(input [255:0] value);
    integer bit_index;
    begin
      count_unknown = 0;
      for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1)
        if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) count_unknown = count_unknown + 1;
    end
  endfunction

  // Sample every control output in the middle of each core cycle
  always @(negedge clk_core) begin
    if (checking) begin
{checks}
      cycle = cycle + 1;
      if (cycle % 128 == 0) begin
        $display("- cycle %0d of {RUN_CYCLES}", cycle);
        $fflush();
      end
      if (cycle == {RUN_CYCLES}) begin
{reports}
{data_reports}
        $display("DONE");
        $finish;
      end
    end
  end
endmodule
"""


def elaborate(level, rtl, models, kit, out_dir):
    """Elaborate the RTL with Yosys into plain Verilog that Icarus reads.

    Only proc and the memory mapping run, so every register is a plain
    flip-flop behind ?: selections. An unknown select then gives X only in
    the bits where the choices differ, as the hardware would, where a mapped
    multiplexer of OR and AND cells gives X for equal choices too and an RTL
    if takes its else branch.
    """
    yosys = require_tool("yosys")
    for path in rtl:
        require_file(path, "RTL file")
    stubs = out_dir / "cell_stubs.v"
    stubs.write_text(cell_stubs(rtl, kit))
    target = out_dir / f"{level}.rtl.v"
    script = "; ".join([
        "read_verilog -lib " + " ".join(str(path) for path in [stubs] + models),
        f"read_slang --top {level} " + " ".join(str(path) for path in rtl),
        f"hierarchy -top {level}",
        "proc",
        "memory",
        "pmuxtree",
        "simplemap t:$bwmux",
        "opt_clean",
        f"write_verilog -noattr {target}",
    ])
    progress(f"elaborating {level} from {len(rtl)} RTL files with Yosys")
    log = out_dir / "elaborate.log"
    result = subprocess.run([yosys, "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write("".join((result.stdout + result.stderr).splitlines(True)[-20:]))
        raise CheckError(f"Yosys could not elaborate {level} (log {log})")
    return target


def cell_stubs(rtl, kit):
    """Declare the kit cells that the RTL instantiates, with their ports only."""
    wanted = set()
    for path in rtl:
        wanted.update(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", Path(path).read_text()))
    stubs = []
    for name in KIT_FILES:
        text = (Path(kit) / name).read_text()
        for module, ports, body in re.findall(r"^module (\w+) \((.*?)\);(.*?)^endmodule", text, flags=re.M | re.S):
            if module in wanted:
                declarations = re.findall(r"^\s*(?:input|output)\b[^;]*;", body, flags=re.M)
                stubs.append(f"(* blackbox *)\nmodule {module} ({ports});\n"
                             + "\n".join(line.strip() for line in declarations) + "\nendmodule\n")
                wanted.discard(module)
    if wanted:
        raise CheckError(f"the kit has no model of {' '.join(sorted(wanted))}")
    return "\n".join(stubs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(CONTROLS))
    parser.add_argument("--rtl", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    start = time.time()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for model in args.model:
        require_file(model, "macro model")
    models = [Path(model) for model in args.model]
    netlist = elaborate(args.level, args.rtl, models, args.kit, out_dir)
    ports = module_ports(netlist, args.level)
    progress(f"{args.level}: {len(ports)} ports, control outputs {' '.join(CONTROLS[args.level])}")

    bench = out_dir / "four_state_tb.sv"
    bench.write_text(bench_text(args.level, ports))
    cells = prepare_cells(args.kit, out_dir)
    sources = [bench, netlist] + models + cells
    output = compile_and_run(sources, "four_state_tb", out_dir, "four_state", args.timeout)
    if "DONE" not in output:
        raise CheckError("the simulation ended before its last cycle")

    failures = 0
    controls = 0
    for name, count, first, high in re.findall(r"^CONTROL (\S+) (\d+) (-?\d+) (\d+)$", output, flags=re.M):
        controls += 1
        if int(count):
            print(f"FAIL {name}: unknown in {count} of {RUN_CYCLES} cycles, first in cycle {first} after release")
            failures += 1
        else:
            print(f"PASS {name} (high in {high} of {RUN_CYCLES} cycles)")
    if controls != len(CONTROLS[args.level]):
        raise CheckError(f"the simulation reported {controls} of {len(CONTROLS[args.level])} control outputs")
    unknown_data = [(name, int(count)) for name, count in re.findall(r"^DATA (\S+) (\d+)$", output, flags=re.M)
                    if int(count)]
    if unknown_data:
        listed = ", ".join(f"{name} ({count} bits)" for name, count in unknown_data)
        print(f"data outputs unknown in the last cycle, not judged: {listed}")
    print(f"{controls - failures} passed, {failures} failed ({time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL four-state: {error}")
        sys.exit(1)
