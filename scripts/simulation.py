"""Icarus simulation helpers"""

import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

KIT_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]


class CheckError(Exception):
    pass


def progress(message):
    print(message, flush=True)


def require_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")


def require_tool(name):
    found = shutil.which(name)
    if found is None:
        raise CheckError(f"{name} is not installed")
    return found


def prepare_cells(kit_dir, out_dir):
    """Copy the kit's cell models into the build folder, with a clock-to-output delay.

    The kit's flip-flops and latches switch in zero time, and a clock that passes a
    gate, a buffer or a clock multiplexer arrives some delta cycles later, so a
    register behind it would take its neighbour's new value. 10 ps on every
    sequential output keeps the clock network ahead of the data.
    """
    cell_dir = Path(out_dir) / "cells"
    cell_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for name in KIT_FILES:
        source = Path(kit_dir) / name
        require_file(source, "kit cell model")
        text = source.read_text()
        if "_SEQ_" in name:
            text, count = re.subn(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", text)
            if count == 0:
                raise CheckError(f"found no flip-flop output in {source}")
        # Drop the gates that only form timing-check conditions, which Icarus
        # would evaluate on every edge. The specify blocks stay, since their
        # checks connect the delayed inputs that the function reads.
        text = re.sub(r"^\s*// Additional timing gates\s*$.*?(?=^\s*specify\s*$)", "", text, flags=re.M | re.S)

        target = cell_dir / name
        target.write_text(text)
        files.append(target)
    return files


def map_netlist(source, target):
    """Write the netlist with every threshold flavour mapped to the RVT cell models."""
    require_file(source, "netlist")
    text = Path(source).read_text()
    text = re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text)
    Path(target).write_text(text)
    return target


def port_list(body):
    """Return the ports of a module body as (direction, name, width) in declaration order."""
    ports = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, flags=re.M):
        ports.append((direction, name, int(msb) - int(lsb) + 1 if msb else 1))
    return ports


def module_body(text, module, where):
    match = re.search(r"^module\s+" + re.escape(module) + r"\b.*?^endmodule\s*$", text, flags=re.M | re.S)
    if not match:
        raise CheckError(f"module {module} is not in {where}")
    return match.group(0)


def module_ports(netlist, module):
    """Return the ports of a module in a netlist file."""
    ports = port_list(module_body(Path(netlist).read_text(), module, netlist))
    if not ports:
        raise CheckError(f"module {module} in {netlist} has no ports")
    return ports


def compile_and_run(sources, top, out_dir, name, timeout, plusargs=()):
    """Compile with Icarus and run; return the simulation's output.

    Lines that the bench starts with '- ' report progress and are shown at once.
    """
    iverilog = require_tool("iverilog")
    vvp = require_tool("vvp")
    out_dir = Path(out_dir)
    image = out_dir / f"{name}.vvp"
    log = out_dir / f"{name}.compile.log"
    progress(f"compiling {name} with Icarus ({len(sources)} files)")
    start = time.time()
    command = [iverilog, "-g2012", "-o", str(image), "-s", top] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stdout.write("".join((result.stdout + result.stderr).splitlines(True)[-20:]))
        raise CheckError(f"Icarus could not compile {name} (log {log})")
    progress(f"compiled in {time.time() - start:.0f} s, simulating")

    # Show the bench's own progress lines as they come, and keep the rest
    start = time.time()
    sim_log = out_dir / f"{name}.sim.log"
    process = subprocess.Popen([vvp, "-n", str(image)] + list(plusargs), stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    lines = []
    for line in process.stdout:
        lines.append(line)
        if line.startswith("- "):
            progress(line[2:].rstrip())
    process.wait()
    timer.cancel()
    output = "".join(lines)
    sim_log.write_text(output)
    if time.time() - start >= timeout:
        raise CheckError(f"simulation of {name} ran past {timeout} s")
    if process.returncode != 0:
        sys.stdout.write("".join(lines[-20:]))
        raise CheckError(f"simulation of {name} stopped with exit code {process.returncode} (log {sim_log})")
    progress(f"simulated in {time.time() - start:.0f} s")
    return output


# Output pins of the kit's cells
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# Inputs that matter in shift: a scan flip-flop's functional data and a clock
# gate's functional enable are don't-cares while scan_en is 1
SHIFT_INPUTS = {"SDFH": {"SI", "SE", "CLK"}, "ICG": {"CLK", "SE"}}


def split_references(expression):
    """Return the nets of a connection: one name, a bit, or a concatenation."""
    nets = []
    for item in expression.strip().strip("{}").split(","):
        item = item.strip()
        if item and "'" not in item:
            nets.append(item)
    return nets


def parse_connections(body):
    """Return (pin, [nets]) for each .PIN(expression) of an instance."""
    connections = []
    position = 0
    while True:
        start = body.find(".", position)
        if start < 0:
            return connections
        open_paren = body.index("(", start)
        pin = body[start + 1:open_paren].strip()
        depth = 1
        index = open_paren + 1
        while depth:
            char = body[index]
            if char == "\\":
                while not body[index].isspace():
                    index += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            index += 1
        connections.append((pin, split_references(body[open_paren + 1:index - 1])))
        position = index


def shift_cone(text, module, outputs_of, needed_inputs_of):
    """Keep only the instances that can reach the module's scan outputs in shift.

    Walks back from scan_out through every driver, and through a scan flip-flop
    or a clock gate only by the inputs that matter in shift. The cut data and
    enable inputs float, so a flip-flop that is not in shift shows as X.
    Returns the reduced module text and the input ports that were reached.
    """
    body = module_body(text, module, "the netlist")
    statements = list(re.finditer(r"^ (\w+) (\\\S+ |\w+) +\((.*?)\);\n", body, flags=re.M | re.S))
    drivers = {}
    inputs_of = []
    for number, statement in enumerate(statements):
        master = statement.group(1)
        outputs = outputs_of.get(master, CELL_OUTPUTS)
        family = next((name for name in SHIFT_INPUTS if master.startswith(name)), None)
        needed = SHIFT_INPUTS[family] if family else needed_inputs_of.get(master)
        ins = []
        for pin, nets in parse_connections(statement.group(3)):
            if pin in outputs:
                for net in nets:
                    drivers.setdefault(net, []).append(number)
            elif needed is None or pin in needed:
                ins.extend(nets)
        inputs_of.append(ins)
    for left, right in re.findall(r"^ assign (\S+(?: )?) = (\S+(?: )?);", body, flags=re.M):
        drivers.setdefault(left.strip(), []).append(("assign", right.strip()))

    ports = {name: (direction, width) for direction, name, width in port_list(body)}
    if "scan_out" not in ports:
        raise CheckError(f"module {module} has no scan_out port")
    pending = [f"scan_out[{bit}]" for bit in range(ports["scan_out"][1])]
    seen = set()
    kept = set()
    reached_inputs = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        base = net.split("[")[0]
        if base in ports and ports[base][0] == "input":
            reached_inputs.add(base)
        for driver in drivers.get(net, []):
            if isinstance(driver, tuple):
                pending.append(driver[1])
            elif driver not in kept:
                kept.add(driver)
                pending.extend(inputs_of[driver])

    # Drop every other instance statement
    pieces = []
    last = 0
    for number, statement in enumerate(statements):
        if number not in kept:
            pieces.append(body[last:statement.start()])
            last = statement.end()
    pieces.append(body[last:])
    return "".join(pieces), reached_inputs, len(kept), len(statements)
