# ============================================================================
# latency.py
# Read hit latency per bank on RTL or netlists
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "../.."))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import netlist  # noqa: E402
from netlist import NetlistError  # noqa: E402

LATENCY_LIMIT = 11
BANKS = 4
TEST = "+test=workload"


def final_netlist(level):
    return os.path.join(ROOT, f"build/flow/{level}/results/asap7/{level}/base/6_final.v")


def design_sources(args, work):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    if TEST not in design["bench"]["plusargs"]:
        raise NetlistError(f"design.json has no bench run {TEST}")

    if args.mode == "rtl":
        sources = [os.path.join(ROOT, path) for path in design["files"]]
        sources += [os.path.join(ROOT, "models", name) for name in sorted(os.listdir(os.path.join(ROOT, "models")))]
        return sources, bench

    # Netlists: every cell on its platform model, flops behind delay wrappers
    library, sequential = netlist.cell_library(ROOT)
    used = set()
    sources = [os.path.join(ROOT, "rtl/slc_pkg.sv")]
    for level, path in (("slc_top", args.top), ("slc_tag", args.tag), ("slc_bank", args.bank)):
        path = os.path.abspath(path or final_netlist(level))
        print(f"netlist {level}: {os.path.relpath(path, ROOT) if path.startswith(ROOT) else path}")
        copy = os.path.join(work, f"{level}.sim.v")
        used |= netlist.simulation_copy(path, copy, sequential)
        with open(copy) as handle:
            if not re.search(rf"^\s*module\s+{level}\b", handle.read(), re.M):
                raise NetlistError(f"{path} holds no module {level}")
        sources.append(copy)
    wrappers = os.path.join(work, "flop_wrappers.v")
    netlist.flop_wrappers(used, library, wrappers)
    sources.append(wrappers)
    sources += netlist.model_files(ROOT)
    return sources, bench


def build(sources, bench, work, timeout):
    observer = [os.path.join(HERE, "slc_latency_observer.sv"), os.path.join(HERE, "slc_latency_top.sv")]
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", os.environ.get("LATENCY_JOBS", "2"),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "slc_latency_top", "--Mdir", os.path.join(work, "obj"), "-o", "bench",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
    ] + sources + bench + observer
    log = os.path.join(work, "build.log")
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    if result.returncode != 0:
        raise NetlistError(f"verilator exit {result.returncode}, see {log}")
    return os.path.join(work, "obj", "bench")


def run(program, work, timeout):
    log = os.path.join(work, "workload.log")
    with open(log, "w") as handle:
        result = subprocess.run([program, TEST, "+verilator+seed+1"], cwd=ROOT, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=timeout)
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("rtl", "netlist"))
    parser.add_argument("--top")
    parser.add_argument("--tag")
    parser.add_argument("--bank")
    parser.add_argument("--work")
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("LATENCY_TIMEOUT", "5400")))
    args = parser.parse_args()

    work = args.work or os.environ.get("LATENCY_WORK") or os.path.join(ROOT, "build/latency", args.mode)
    os.makedirs(work, exist_ok=True)

    try:
        sources, bench = design_sources(args, work)
        program = build(sources, bench, work, args.timeout)
        code, text, log = run(program, work, args.timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {args.mode}: time-out after {args.timeout} s")
        print("LATENCY FAIL")
        return 1
    except (NetlistError, OSError) as error:
        print(f"FAIL {args.mode}: {error}")
        print("LATENCY FAIL")
        return 1
    except Exception as error:
        print(f"FAIL {args.mode}: {type(error).__name__}: {error}")
        print("LATENCY FAIL")
        return 1

    failures = []
    if code != 0:
        failures.append(f"bench exit {code}")
    if not re.search(r"^BENCH PASS$", text, re.M):
        bench_fail = re.search(r"^BENCH FAIL.*$", text, re.M)
        failures.append(bench_fail.group(0) if bench_fail else "no BENCH PASS")

    figures = {int(bank): int(value) for bank, value in re.findall(r"^FIGURE hit_latency_bank(\d)_cycles (\d+)$", text, re.M)}
    observed = {}
    for bank, reads, fastest, slowest in re.findall(r"^OBSERVED bank (\d) reads (\d+) fastest (\d+) slowest (\d+)$", text, re.M):
        observed[int(bank)] = (int(reads), int(fastest), int(slowest))

    print(f"Read hit latency, {args.mode}, mesh_clk cycles from req_in to the first dat_out beat")
    print(f"{'bank':>4}  {'reads':>5}  {'ports':>5}  {'bench':>5}  result")
    latencies = set()
    for bank in range(BANKS):
        reads, fastest, slowest = observed.get(bank, (0, -1, -1))
        figure = figures.get(bank)
        problems = []
        if reads == 0:
            problems.append("no uncontended read")
        elif fastest != slowest:
            problems.append(f"varies from {fastest} to {slowest}")
        if figure is None:
            problems.append("no bench figure")
        elif reads and figure != slowest:
            problems.append(f"bench gives {figure}")
        if reads and slowest > LATENCY_LIMIT:
            problems.append(f"over {LATENCY_LIMIT}")
        if reads:
            latencies.add(slowest)
        ports = str(slowest) if reads else "-"
        bench_text = str(figure) if figure is not None else "-"
        print(f"{bank:>4}  {reads:>5}  {ports:>5}  {bench_text:>5}  {'FAIL ' + ', '.join(problems) if problems else 'PASS'}")
        failures += [f"bank {bank}: {problem}" for problem in problems]
    if len(latencies) > 1:
        failures.append(f"banks differ: {', '.join(str(value) for value in sorted(latencies))} cycles")

    print(f"log {log}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("LATENCY FAIL" if failures else "LATENCY PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
