# ============================================================================
# scan_shift.py
# Scan chain trace and shift simulation of one level
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))
sys.path.insert(0, os.path.join(ROOT, "tests/netlist"))

import netlist  # noqa: E402
from netlist import BUFFER, INVERTER, SCAN_FLOP, NetlistError, cell_name  # noqa: E402

LEVELS = ("slc_bank", "slc_tag", "slc_top")
PARTITIONS = ("slc_tag", "slc_bank")
MAX_CHAIN = 1000
EXTRA_CYCLES = 64
SHIFT_PERIOD = 10.0
CLOCK_PORTS = ("mesh_clk", "reg_clk")
HIGH_PORTS = ("scan_en", "test_mode", "mesh_rst_n", "reg_rst_n", "mesh_srst_n")


class ChainError(Exception):
    pass


def final_netlist(level):
    return os.path.join(ROOT, f"build/flow/{level}/results/asap7/{level}/base/6_final.v")


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def clock_root(design, module_name, net):
    """Port of module_name that clocks net, through buffers, inverters and gates."""
    graph = design.graph(module_name)
    module = design.modules[module_name]
    for _ in range(256):
        driver = graph.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        master = cell_name(module.instances[driver[1]][0])
        if BUFFER.match(master) or INVERTER.match(master):
            net = graph.pin_net.get((driver[1], "A"))
        elif master.startswith("ICG"):
            net = graph.pin_net.get((driver[1], "CLK"))
        else:
            return None
    return None


def next_stops(design, module_name, net):
    """Chain elements reached from net through buffers and inverters."""
    graph = design.graph(module_name)
    module = design.modules[module_name]
    stops = []
    queue = [(net, 0, 0)]
    seen = {net}
    while queue:
        net, inverters, buffers = queue.pop()
        for kind, where, pin in graph.loads.get(net, []):
            if kind == "port":
                if where.startswith("scan_out["):
                    stops.append(("port", where, None, inverters, buffers))
                continue
            master = module.instances[where][0]
            cell = cell_name(master)
            if pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = graph.pin_net.get((where, "Y"))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inverters + bool(INVERTER.match(cell)), buffers + bool(BUFFER.match(cell))))
            elif pin == "SI" and SCAN_FLOP.match(cell):
                stops.append(("flop", where, None, inverters, buffers))
            elif master in design.modules and pin.startswith("scan_in["):
                stops.append(("partition", where, pin, inverters, buffers))
    return stops


def describe(module, stop):
    kind, where, pin = stop[:3]
    if kind == "port":
        return where
    name = module.instances[where][1]
    return f"{name}/{pin}" if pin else f"{name}/SI"


def trace(design, module_name, start_bit, prefix, chain):
    """Follow a chain from a scan_in bit of module_name to its scan_out bit."""
    graph = design.graph(module_name)
    module = design.modules[module_name]
    net = graph.find(start_bit)
    last = start_bit
    while True:
        stops = next_stops(design, module_name, net)
        if not stops:
            raise ChainError(f"open after {prefix}{last}")
        if len(stops) > 1:
            names = ", ".join(prefix + describe(module, stop) for stop in stops[:4])
            raise ChainError(f"forks after {prefix}{last} to {names}")
        kind, where, pin, inverters, buffers = stops[0]
        chain["inverters"] += inverters
        chain["buffers"] += buffers

        if kind == "port":
            return where

        if kind == "flop":
            name = module.instances[where][1]
            if (module_name, prefix, where) in chain["seen"]:
                raise ChainError(f"loops back to {prefix}{name}")
            chain["seen"].add((module_name, prefix, where))
            clock = clock_root(design, module_name, graph.pin_net.get((where, "CLK")))
            chain["flops"].append((prefix + name, clock, module_name, prefix))
            if len(chain["flops"]) > MAX_CHAIN:
                raise ChainError(f"longer than {MAX_CHAIN} flops")
            net = graph.pin_net.get((where, "QN"))
            if net is None:
                raise ChainError(f"{prefix}{name} has no QN net")
            last = f"{name}/QN"
            continue

        # Through a partition, then back out at its scan_out pin
        master, name, _ = module.instances[where]
        inner_prefix = f"{prefix}{name}/"
        first = len(chain["flops"])
        exit_bit = trace(design, master, pin, inner_prefix, chain)
        for index in range(first, len(chain["flops"])):
            flop, clock, owner, flop_prefix = chain["flops"][index]
            if owner == master and flop_prefix == inner_prefix and clock is not None:
                outer = graph.pin_net.get((where, clock))
                clock = clock_root(design, module_name, outer) if outer is not None else None
                chain["flops"][index] = (flop, clock, module_name, prefix)
        net = graph.pin_net.get((where, exit_bit))
        if net is None:
            raise ChainError(f"{inner_prefix}{exit_bit} is not connected")
        last = f"{name}/{exit_bit}"


def count_flops(design, module_name):
    """Scan flops, plain flops and asynchronous reset flops, partitions included."""
    module = design.modules[module_name]
    scan = plain = asynchronous = 0
    for master, _, _ in module.instances:
        cell = cell_name(master)
        if master in design.modules:
            inner = count_flops(design, master)
            scan, plain, asynchronous = scan + inner[0], plain + inner[1], asynchronous + inner[2]
        elif SCAN_FLOP.match(cell):
            scan += 1
        elif cell.startswith("DFFASR"):
            asynchronous += 1
        elif cell.startswith("DFF"):
            plain += 1
    return scan, plain, asynchronous


def trace_level(design, level):
    module = design.modules[level]
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{level} has no scan_in or scan_out port")
    chains = []
    for bit in reversed(module.port_bits("scan_in")):
        index = int(re.search(r"\[(\d+)\]", bit).group(1))
        chain = {"bit": index, "flops": [], "inverters": 0, "buffers": 0, "seen": set(), "error": None}
        try:
            end = trace(design, level, bit, "", chain)
            if end != f"scan_out[{index}]":
                raise ChainError(f"ends at {end}")
            if not chain["flops"]:
                raise ChainError("holds no flop")
            clocks = {flop[1] for flop in chain["flops"]}
            if None in clocks:
                unknown = next(flop[0] for flop in chain["flops"] if flop[1] is None)
                raise ChainError(f"clock of {unknown} not traced to a port")
            if len(clocks) > 1:
                raise ChainError(f"mixes clocks {', '.join(sorted(clocks))}")
            chain["clock"] = clocks.pop()
        except ChainError as error:
            chain["error"] = str(error)
            chain.setdefault("clock", "-")
        chains.append(chain)
    return chains


# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------

def testbench(module, chains, path):
    width = len(module.port_bits("scan_in"))
    longest = max([len(chain["flops"]) for chain in chains if not chain["error"]] or [0])
    depth = longest + 1
    cycles = longest + EXTRA_CYCLES

    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module slc_scan_tb;",
        "",
        f"  localparam int WIDTH  = {width};",
        f"  localparam int DEPTH  = {depth};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  reg               shift_clk = 1'b1;",
        "  reg  [WIDTH-1:0]  stimulus  = '0;",
        "  reg  [WIDTH-1:0]  history [0:DEPTH-1];",
        "  integer           delay [0:WIDTH-1];",
        "  reg               parity [0:WIDTH-1];",
        "  integer           compared [0:WIDTH-1];",
        "  integer           mismatched [0:WIDTH-1];",
        "  integer           unknown [0:WIDTH-1];",
        "  integer           first_bad [0:WIDTH-1];",
        "  integer           cycle = 0;",
        "  integer           seed = 32'h5CA4_0001;",
        "  reg               expected;",
        "",
        f"  always #({SHIFT_PERIOD / 2}) shift_clk = ~shift_clk;",
        "",
    ]

    # Ports of the level
    connections = []
    for port in module.ports:
        bounds = module.ranges.get(port)
        declared = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        direction = module.direction[port]
        if direction == "output":
            lines.append(f"  wire {declared}{port};")
        elif port in CLOCK_PORTS:
            lines.append(f"  wire {declared}{port} = shift_clk;")
        elif port == "scan_in":
            lines.append(f"  wire {declared}{port} = stimulus;")
        elif port in HIGH_PORTS:
            lines.append(f"  wire {declared}{port} = '1;")
        else:
            lines.append(f"  wire {declared}{port} = '0;")
        connections.append(f".{port}({port})")
    lines += ["", f"  {module.name} dut ({', '.join(connections)});", ""]

    lines.append("  initial begin")
    for chain in chains:
        flops = -1 if chain["error"] else len(chain["flops"])
        parity = (len(chain["flops"]) + chain["inverters"]) % 2
        lines.append(f"    delay[{chain['bit']}] = {flops}; parity[{chain['bit']}] = 1'b{parity};")
    lines += [
        "    for (int index = 0; index < WIDTH; index++) begin",
        "      compared[index]   = 0;",
        "      mismatched[index] = 0;",
        "      unknown[index]    = 0;",
        "      first_bad[index]  = -1;",
        "    end",
        "  end",
        "",
        "  // Compare, then drive the next bit, on every falling edge",
        "  always @(negedge shift_clk) begin",
        "    for (int index = 0; index < WIDTH; index++) begin",
        "      if (delay[index] >= 0 && cycle >= delay[index]) begin",
        "        expected = history[(cycle - delay[index]) % DEPTH][index] ^ parity[index];",
        "        compared[index]++;",
        "        if (scan_out[index] !== 1'b0 && scan_out[index] !== 1'b1) begin",
        "          unknown[index]++;",
        "          if (first_bad[index] < 0) first_bad[index] = cycle;",
        "        end else if (scan_out[index] !== expected) begin",
        "          mismatched[index]++;",
        "          if (first_bad[index] < 0) first_bad[index] = cycle;",
        "        end",
        "      end",
        "    end",
        "",
        "    if (cycle == CYCLES) begin",
        "      for (int index = 0; index < WIDTH; index++)",
        '        $display("CHAIN %0d compared %0d mismatched %0d unknown %0d first %0d",',
        "                 index, compared[index], mismatched[index], unknown[index], first_bad[index]);",
        '      $display("SHIFT END %0d", cycle);',
        "      $finish;",
        "    end",
        "",
        "    for (int part = 0; part < WIDTH; part += 32)",
        "      stimulus = (stimulus << 32) | WIDTH'($unsigned($random(seed)));",
        "    history[cycle % DEPTH] = stimulus;",
        "    cycle++;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cycles


def simulate(level, sources, chains, work, timeout):
    library, sequential = netlist.cell_library(ROOT)
    bench = os.path.join(work, "slc_scan_tb.sv")
    wrappers = os.path.join(work, "flop_wrappers.v")
    copies = []
    used = set()
    for name, path, _ in sources:
        copy = os.path.join(work, f"{name}.sim.v")
        used |= netlist.simulation_copy(path, copy, sequential)
        copies.append(copy)
    netlist.flop_wrappers(used, library, wrappers)
    cycles = testbench(sources[0][2], chains, bench)

    image = os.path.join(work, "slc_scan_tb.vvp")
    command = ["iverilog", "-g2012", "-gno-specify", "-o", image, "-s", "slc_scan_tb", bench] \
        + copies + [wrappers] + netlist.model_files(ROOT)
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise NetlistError(f"iverilog exit {result.returncode}, see {compile_log}")

    run_log = os.path.join(work, "shift.log")
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise NetlistError(f"vvp exit {result.returncode}, see {run_log}")
    results = {}
    ended = False
    with open(run_log) as log:
        for line in log:
            match = re.match(r"CHAIN (\d+) compared (\d+) mismatched (\d+) unknown (\d+) first (-?\d+)$", line.strip())
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif re.match(rf"SHIFT END {cycles}$", line.strip()):
                ended = True
    if not ended:
        raise NetlistError(f"shift simulation did not reach cycle {cycles}, see {run_log}")
    return results, cycles


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--tag-netlist")
    parser.add_argument("--bank-netlist")
    parser.add_argument("--work")
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("SCAN_TIMEOUT", "1800")))
    args = parser.parse_args()

    level = args.level
    work = args.work or os.environ.get("SCAN_WORK") or os.path.join(ROOT, "build/scan", level)
    os.makedirs(work, exist_ok=True)

    sources = [(level, os.path.abspath(args.netlist or final_netlist(level)))]
    if level == "slc_top":
        sources.append(("slc_tag", os.path.abspath(args.tag_netlist or final_netlist("slc_tag"))))
        sources.append(("slc_bank", os.path.abspath(args.bank_netlist or final_netlist("slc_bank"))))

    failed = False
    try:
        modules = {}
        for name, path in sources:
            print(f"netlist {name}: {os.path.relpath(path, ROOT) if path.startswith(ROOT) else path}")
            read = netlist.read_netlist(path)
            if name not in read:
                raise NetlistError(f"{path} holds no module {name}")
            modules.update(read)
        if level == "slc_top":
            for partition in PARTITIONS:
                if not any(master == partition for master, _, _ in modules[level].instances):
                    raise NetlistError(f"slc_top holds no instance of {partition}")
        library, _ = netlist.cell_library(ROOT)
        design = netlist.Design(modules, library)
        chains = trace_level(design, level)
        sources = [(name, path, modules[name]) for name, path in sources]

        results, cycles = simulate(level, sources, chains, work, args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {level}: simulation time-out after {args.timeout} s")
        print("SCAN FAIL")
        return 1
    except (NetlistError, OSError) as error:
        print(f"FAIL {level}: {error}")
        print("SCAN FAIL")
        return 1
    except Exception as error:
        print(f"FAIL {level}: {type(error).__name__}: {error}")
        print("SCAN FAIL")
        return 1

    print(f"{'level':<9} {'chain':>5}  {'clock':<9} {'flops':>5}  {'inversions':>10}  {'buffers':>7}  result")
    on_chains = 0
    for chain in chains:
        flops = len(chain["flops"])
        inversions = flops + chain["inverters"]
        if chain["error"]:
            verdict = f"FAIL {chain['error']}"
        elif chain["bit"] not in results:
            verdict = "FAIL no result from the simulation"
        else:
            compared, mismatched, unknown, first = results[chain["bit"]]
            if mismatched or unknown:
                verdict = f"FAIL {mismatched} mismatched, {unknown} unknown of {compared}, first in cycle {first}"
            elif compared < EXTRA_CYCLES:
                verdict = f"FAIL only {compared} cycles compared"
            else:
                verdict = f"PASS {compared} cycles"
                on_chains += flops
        failed |= verdict.startswith("FAIL")
        print(f"{level:<9} {chain['bit']:>5}  {chain['clock']:<9} {flops:>5}  {inversions:>10}  {chain['buffers']:>7}  {verdict}")

    scan, plain, asynchronous = count_flops(design, level)
    coverage = f"{level}: {scan} scan flops, {on_chains} shifted, {plain} plain, {asynchronous} with asynchronous reset"
    if on_chains != scan or plain:
        print(f"FAIL {coverage}")
        failed = True
    else:
        print(coverage)
    print(f"{cycles} shift cycles at {SHIFT_PERIOD} ns, work folder {work}")
    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
