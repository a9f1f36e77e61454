"""Scan shift simulation"""

import argparse
import random
import re
import sys
import time
from pathlib import Path

from simulation import (CheckError, compile_and_run, map_netlist, module_ports, prepare_cells, progress, require_file,
                        shift_cone)

# Cycles shifted past the longest expected chain, so that a chain up to this
# much longer than expected is still measured
MARGIN = 256

# Bits that must match to accept a source and a length
MIN_OVERLAP = 64


def read_chains(path):
    require_file(path, "chain file")
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        index, clock, expected, traced, inversions = line.split("\t")
        chains[int(index)] = dict(clock=clock, expected=int(expected), traced=int(traced),
                                  inversions=int(inversions))
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def write_bench(path, module, ports, shift_clocks, chain_width, cycles, pattern_file):
    """Write a bench that shifts the pattern in and prints the scan outputs once a cycle."""
    connections = []
    for direction, name, width in ports:
        if direction != "input":
            connections.append(f"    .{name}({name})")
            continue
        if name in shift_clocks:
            value = "shift_clock"
        elif name in ("test_mode", "scan_en"):
            value = "1'b1"
        elif name == "scan_in":
            value = "scan_in"
        else:
            # Functional inputs and the deselected clocks are unknown, so that any
            # dependence of the shift path on them shows as X
            value = f"{width}'bx" if width > 1 else "1'bx"
        connections.append(f"    .{name}({value})")
    outputs = "\n".join(f"  wire [{width - 1}:0] {name};" for direction, name, width in ports
                        if direction == "output")
    connections = ",\n".join(connections)
    text = f"""// Scan shift bench
`timescale 1ns/1ps
module scan_shift_tb;
  reg shift_clock = 1'b0;
  reg [{chain_width - 1}:0] scan_in;
  reg [{chain_width - 1}:0] pattern [0:{cycles - 1}];
{outputs}
  integer cycle;

  {module} dut (
{connections}
  );

  // Apply each cycle's bits with the clock low and read the outputs before the rising edge
  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4.9;
      $display("OUT %b", scan_out);
      if (cycle % 500 == 499) begin
        $display("- shifted %0d of {cycles} cycles", cycle + 1);
        $fflush();
      end
      #0.1 shift_clock = 1'b1;
      #5 shift_clock = 1'b0;
    end
    $display("DONE");
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def find_source(output, inputs, cycles, own):
    """Find the input and delay whose bits the output carries, with the polarity."""
    for source in [own] + [index for index in inputs if index != own]:
        bits = inputs[source]
        inverted = bits.translate(str.maketrans("01", "10"))
        for delay in range(0, cycles - MIN_OVERLAP + 1):
            window = output[delay:]
            if window == bits[:cycles - delay]:
                return source, delay, False
            if window == inverted[:cycles - delay]:
                return source, delay, True
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--shift-clock", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.time()
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Read the chains and the netlists
    chains = read_chains(args.chains)
    progress(f"{len(chains)} chains of {args.module} in {args.chains}")
    for model in args.model:
        require_file(model, "macro model")
    netlists = [map_netlist(netlist, out_dir / Path(netlist).name) for netlist in args.netlist]
    ports = module_ports(netlists[0], args.module)

    # Cut each netlist down to the logic that reaches its scan outputs, the lane before the top
    outputs_of = {}
    for model in args.model:
        for module, header in re.findall(r"^module\s+(\w+)(.*?);", Path(model).read_text(), flags=re.M | re.S):
            outputs_of[module] = set(re.findall(r"output\s+(?:reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", header))
    needed_inputs_of = {}
    reduced = []
    for netlist in reversed(netlists):
        text = Path(netlist).read_text()
        module = re.search(r"^module\s+(\w+)", text, flags=re.M).group(1)
        text, reached, kept, total = shift_cone(text, module, outputs_of, needed_inputs_of)
        needed_inputs_of[module] = reached
        outputs_of[module] = {name for direction, name, width in module_ports(netlist, module) if direction == "output"}
        target = out_dir / f"{module}.shift.v"
        target.write_text(text)
        reduced.insert(0, target)
        progress(f"{module}: {kept} of {total} instances reach the scan outputs in shift, "
                 f"through inputs {' '.join(sorted(reached))}")
    widths = {name: width for direction, name, width in ports}
    for name in ("scan_in", "scan_out", "scan_en", "test_mode") + tuple(args.shift_clock):
        if name not in widths:
            raise CheckError(f"{args.module} has no port {name}")
    chain_width = widths["scan_in"]
    if widths["scan_out"] != chain_width or max(chains) >= chain_width:
        raise CheckError(f"scan ports of {args.module} do not match the chain file")

    # Draw a random pattern for every chain
    cycles = max(chain["expected"] for chain in chains.values()) + MARGIN
    generator = random.Random(args.seed)
    inputs = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in range(chain_width)}
    pattern_file = out_dir / "pattern.mem"
    with open(pattern_file, "w") as file:
        for cycle in range(cycles):
            file.write("".join(inputs[index][cycle] for index in reversed(range(chain_width))) + "\n")
    progress(f"shifting {cycles} cycles through {chain_width} chains")

    # Simulate
    bench = out_dir / "scan_shift_tb.sv"
    write_bench(bench, args.module, ports, set(args.shift_clock), chain_width, cycles, pattern_file)
    cells = prepare_cells(args.kit, out_dir)
    sources = [bench] + reduced + [Path(model) for model in args.model] + cells
    output = compile_and_run(sources, "scan_shift_tb", out_dir, "scan_shift", args.timeout)
    lines = [line[4:].strip() for line in output.splitlines() if line.startswith("OUT ")]
    if len(lines) != cycles or "DONE" not in output:
        raise CheckError(f"the simulation printed {len(lines)} of {cycles} cycles")
    outputs = {index: "".join(line[chain_width - 1 - index] for line in lines) for index in range(chain_width)}

    # Judge every chain
    failures = 0
    for index in sorted(chains):
        chain = chains[index]
        expected = chain["expected"]
        bits = outputs[index]
        inverting = chain["inversions"] % 2 == 1
        unknown = [cycle for cycle in range(expected, cycles) if bits[cycle] not in "01"]
        found = None if unknown else find_source(bits, inputs, cycles, index)
        label = f"chain {index} ({chain['clock']})"
        if unknown:
            problem = f"unknown (X or Z) at scan_out[{index}] from cycle {unknown[0]} ({len(unknown)} cycles)"
        elif found is None:
            problem = f"broken: scan_out[{index}] carries no scan input within {cycles} cycles"
        else:
            source, length, inverted = found
            if source != index:
                problem = f"crossed: scan_out[{index}] carries scan_in[{source}] after {length} flip-flops"
            elif length < expected:
                problem = f"short: {length} flip-flops, {expected} expected"
            elif length > expected:
                problem = f"long: {length} flip-flops, {expected} expected"
            elif inverted != inverting:
                problem = (f"inversion: the chain {'inverts' if inverted else 'does not invert'}, "
                           f"the netlist has {chain['inversions']} inversions")
            else:
                problem = ""
        if problem:
            print(f"FAIL {label}: {problem}")
            failures += 1
        else:
            print(f"PASS {label}: {length} flip-flops, {chain['inversions']} inversions, "
                  f"{'inverting' if inverted else 'not inverting'}")

    total = sum(chain["expected"] for chain in chains.values())
    print(f"{len(chains) - failures} passed, {failures} failed ({total} flip-flops, {time.time() - start:.0f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)
