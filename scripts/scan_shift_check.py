#!/usr/bin/env python3
"""Scan shift simulation of every chain on the gate-level netlist, in Verilator."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH = os.path.join(ROOT, "tb", "scan", "scan_shift_tb.sv")
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "macros", "*.sv")))

CHAIN_CLOCKS = ["clk"] * 7 + ["hclk"]
REMOVED_CELLS = "TAPCELL* FILLER* DECAP*"
LIBERTY_FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
TIME_LIMIT = 1800


class CheckError(Exception):
    pass


class Report:
    def __init__(self, path):
        self.file = open(path, "w")
        self.failures = 0

    def line(self, text):
        print(text, flush=True)
        self.file.write(text + "\n")

    def fail(self, text):
        self.failures += 1
        self.line("FAIL " + text)


def run(command, log, cwd=None, timeout=TIME_LIMIT):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} ran over {timeout} s, see {log}")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} stopped with exit code {result.returncode}, see {log}")


# Chain list
def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for number, text in enumerate(chain_file, 1):
            text = text.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) (\w+) (\d+)", text)
            member = re.fullmatch(r"  (\S+)", text)
            if text.startswith("#"):
                continue
            if header:
                chains.append({"index": int(header[1]), "clock": header[2], "length": int(header[3]), "flops": []})
            elif member and chains:
                chains[-1]["flops"].append(member[1].replace("\\", ""))
            else:
                raise CheckError(f"{path}:{number}: unparsed line '{text}'")

    if [chain["index"] for chain in chains] != list(range(len(CHAIN_CLOCKS))):
        raise CheckError(f"{path} lists chains {[chain['index'] for chain in chains]}, not 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain, clock in zip(chains, CHAIN_CLOCKS):
        if chain["clock"] != clock:
            raise CheckError(f"{path}: chain {chain['index']} is on {chain['clock']}, the specification puts it on {clock}")
        if chain["length"] != len(chain["flops"]):
            raise CheckError(f"{path}: chain {chain['index']} has length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


# Netlist
def write_netlist(odb, work):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {odb}\n")
        tcl.write(f"write_verilog -remove_cells {{{REMOVED_CELLS}}} {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, "write_netlist.log"))
    if not os.path.exists(netlist):
        raise CheckError(f"openroad wrote no {netlist}")
    return netlist


def read_instances(netlist):
    instances = {}
    instance = re.compile(r"^ (\w+) (\\\S+ |[\w$]+) \(")
    with open(netlist) as verilog:
        modules = 0
        for text in verilog:
            if text.startswith("module "):
                modules += 1
                if not text.startswith("module salalah_pc "):
                    raise CheckError(f"{netlist} holds {text.split()[1]}, not only salalah_pc")
            found = instance.match(text)
            if found:
                name = found[2].rstrip()
                instances[name[1:] if name.startswith("\\") else name] = found[1]
    if modules != 1 or not instances:
        raise CheckError(f"{netlist} is not a flat salalah_pc netlist")
    return instances


# Cell models
# Yosys writes the cells' functions from the SS Liberty. It leaves out the
# clock gates, whose function is a state table, so they get a latch model here.
CLOCK_GATE_MODEL = """module {name} (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_models(masters, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    liberty_folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")

    suffixes = set()
    for master in masters:
        found = re.search(r"_ASAP7_75t_(\w+)$", master)
        if found:
            if found[1] not in THRESHOLDS:
                raise CheckError(f"no Liberty for {master}")
            suffixes.add(found[1])

    commands = []
    for suffix in sorted(suffixes):
        for family in LIBERTY_FAMILIES:
            pattern = os.path.join(liberty_folder, f"asap7sc7p5t_{family}_{THRESHOLDS[suffix]}_SS_nldm_*.lib*")
            files = glob.glob(pattern)
            if len(files) != 1:
                raise CheckError(f"{len(files)} files match {pattern}")
            commands.append(f"read_liberty -ignore_miss_func {files[0]}")
    cells = os.path.join(work, "cells.v")
    commands.append(f"write_verilog -noattr {cells}")
    log = os.path.join(work, "cells.log")
    run(["yosys", "-p", "; ".join(commands)], log)

    with open(log) as yosys_log:
        ignored = re.findall(r"Ignoring cell (\S+) with missing function", yosys_log.read())
    unexpected = [cell for cell in ignored if not cell.startswith("ICG")]
    if unexpected:
        raise CheckError(f"Liberty gives no function for {unexpected}")

    clock_gates = os.path.join(work, "clock_gates.v")
    with open(clock_gates, "w") as models:
        models.write("// Generated by scripts/scan_shift_check.py: clock gate models\n")
        for master in sorted(masters):
            if master.startswith("ICG"):
                models.write(CLOCK_GATE_MODEL.format(name=master))

    defined = set()
    for path in [cells, clock_gates] + MACRO_MODELS:
        with open(path) as model:
            defined.update(re.findall(r"^module (\w+)", model.read(), re.MULTILINE))
    missing = sorted(set(masters) - defined)
    if missing:
        raise CheckError(f"no model for {missing}")
    return [cells, clock_gates] + MACRO_MODELS


# Flop taps and clock gates
# Every clock gate's functional enable is forced low, so that only scan_en
# through the test enable can open it.
def write_taps(chains, instances, work, source):
    lines = [f"// Generated by scripts/scan_shift_check.py from {source}: flop outputs in chain order, clock gates closed"]
    for domain in ("core", "fabric"):
        members = [flop for chain in chains if domain_of(chain) == domain for flop in chain["flops"]]
        lines.append(f"wire [{len(members) - 1}:0] {domain}_flops;")
        for bit, flop in enumerate(members):
            lines.append(f"assign {domain}_flops[{bit}] = dut.\\{flop} .QN;")
    gates = sorted(name for name, master in instances.items() if master.startswith("ICG"))
    lines.append("initial begin")
    for gate in gates:
        lines.append(f"  force dut.\\{gate} .ENA = 1'b0;")
    lines.append("end")
    with open(os.path.join(work, "scan_flops.svh"), "w") as taps:
        taps.write("\n".join(lines) + "\n")


def domain_of(chain):
    return "core" if chain["clock"] == "clk" else "fabric"


# Trace
def hex_bits(text, width):
    if len(text) % 2:
        text = "0" + text
    bits = np.unpackbits(np.frombuffer(bytes.fromhex(text), dtype=np.uint8))
    return bits[::-1][:width]


def read_trace(path, chains, cycles):
    widths = {domain: sum(chain["length"] for chain in chains if domain_of(chain) == domain) for domain in ("core", "fabric")}
    lanes = {"clk": ("core", 7), "hclk": ("fabric", 1)}
    trace = {domain: {"in": np.zeros((cycles, lanes_count), np.uint8), "out": np.zeros((cycles, lanes_count), np.uint8),
                      "flops": np.zeros((cycles, widths[domain]), np.uint8), "seen": np.zeros(cycles, bool)}
             for domain, lanes_count in lanes.values()}
    with open(path) as trace_file:
        for number, text in enumerate(trace_file, 1):
            fields = text.split()
            if len(fields) != 5 or fields[0] not in lanes or not fields[1].isdigit() or int(fields[1]) >= cycles:
                raise CheckError(f"{path}:{number}: unparsed line")
            domain, lanes_count = lanes[fields[0]]
            cycle = int(fields[1])
            try:
                trace[domain]["in"][cycle] = hex_bits(fields[2], lanes_count)
                trace[domain]["out"][cycle] = hex_bits(fields[3], lanes_count)
                trace[domain]["flops"][cycle] = hex_bits(fields[4], widths[domain])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line")
            trace[domain]["seen"][cycle] = True
    for domain in trace:
        if not trace[domain]["seen"].all():
            raise CheckError(f"{path} ends before cycle {cycles} of {domain}")
    return trace


# Delay and polarity at which a signal follows scan_in, if any
def follows(signal, scan_in):
    for delay in range(1, len(scan_in) - 32):
        for inverted in (delay % 2, 1 - delay % 2):
            if np.array_equal(signal[delay:], scan_in[:len(scan_in) - delay] ^ inverted):
                return delay, inverted
    return None


def describe(found, expected_parity, parity_source):
    if found is None:
        return "follows scan_in at no delay of either polarity"
    delay, inverted = found
    polarity = "inverted" if inverted else "not inverted"
    if inverted != expected_parity:
        polarity += f", against the parity of {parity_source}"
    return f"follows scan_in after {delay} cycles, {polarity}"


def check_chain(report, chain, scan_in, scan_out, flops):
    length = chain["length"]
    parity = length % 2
    cycles = len(scan_in)
    name = f"chain {chain['index']} ({chain['clock']}, {length} flops)"

    expected = scan_in[:cycles - length] ^ parity
    misses = int(np.count_nonzero(scan_out[length:] != expected))
    if misses:
        report.fail(f"{name}: scan_out differs in {misses} of {cycles - length} cycles, it {describe(follows(scan_out, scan_in), parity, 'the listed length')}")

    misplaced = []
    for position in range(1, length + 1):
        state = flops[position:, position - 1]
        if not np.array_equal(state, scan_in[:cycles - position] ^ (position % 2)):
            misplaced.append(position)
    for position in misplaced[:5]:
        found = follows(flops[:, position - 1], scan_in)
        report.fail(f"{name}: flop {position} ({chain['flops'][position - 1]}) {describe(found, position % 2, 'its position')}")
    if len(misplaced) > 5:
        report.fail(f"{name}: {len(misplaced)} flops out of place in all")

    if not misses and not misplaced:
        polarity = "inverted" if parity else "not inverted"
        report.line(f"pass {name}: scan_out follows scan_in after {length} cycles, {polarity}, over {cycles - length} cycles, every flop in place")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--netlist", help="Verilog netlist to use instead of the database's")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the flow")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan"))
    parser.add_argument("--cycles", type=int, help="cycles of each clock, twice the longest chain and 64 by default")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if bool(arguments.odb) == bool(arguments.netlist):
        parser.error("give exactly one of --odb and --netlist")

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    report = Report(os.path.join(work, "scan_check.log"))
    started = time.monotonic()

    def step(label):
        report.line(f"{label} ({time.monotonic() - started:.0f} s)")

    try:
        chains = read_chains(arguments.chains)
        flop_count = sum(chain["length"] for chain in chains)
        report.line(f"chains: {arguments.chains}, {flop_count} flops, lengths {[chain['length'] for chain in chains]}")

        if arguments.odb:
            if not os.path.isfile(arguments.odb):
                raise CheckError(f"no database {arguments.odb}")
            netlist = write_netlist(os.path.abspath(arguments.odb), work)
            step(f"netlist written from {arguments.odb}")
        else:
            netlist = os.path.abspath(arguments.netlist)
        instances = read_instances(netlist)

        # Full scan
        listed = [flop for chain in chains for flop in chain["flops"]]
        if len(set(listed)) != len(listed):
            report.fail("a flop is listed twice")
        not_scan = sorted(flop for flop in set(listed) if not instances.get(flop, "").startswith("SDFH"))
        if not_scan:
            report.fail(f"{len(not_scan)} listed flops are no SDFH in the netlist, such as {not_scan[:3]}")
        outside = sorted(name for name, master in instances.items() if SEQUENTIAL.match(master) and name not in set(listed))
        if outside:
            report.fail(f"netlist registers in no chain: {len(outside)}, such as {outside[:3]}")
        if not_scan:
            raise CheckError("the chain list does not match the netlist")

        models = write_models(set(instances.values()), work)
        write_taps(chains, instances, work, arguments.chains)
        gates = sum(master.startswith("ICG") for master in instances.values())
        step(f"cell models written, {len(instances)} cells, {gates} clock gates held closed but for scan_en")

        cycles = arguments.cycles or 2 * max(chain["length"] for chain in chains) + 64
        if cycles <= max(chain["length"] for chain in chains) + 32:
            raise CheckError(f"{cycles} cycles leave too few to compare behind the longest chain")
        build = os.path.join(work, "obj")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "scan_shift_tb", f"-GCycles={cycles}", "-I" + work,
             "-Mdir", build, "-j", str(arguments.jobs), "--build-jobs", str(arguments.jobs),
             TESTBENCH, netlist] + models, os.path.join(work, "verilator.log"))
        step("Verilator build done")

        trace_path = os.path.join(work, "scan_trace.txt")
        if os.path.exists(trace_path):
            os.remove(trace_path)
        simulated = time.monotonic()
        run([os.path.join(build, "Vscan_shift_tb"), f"+verilator+seed+{arguments.seed}"],
            os.path.join(work, "simulation.log"), cwd=work)
        step(f"simulation of {cycles} cycles done in {time.monotonic() - simulated:.1f} s")

        trace = read_trace(trace_path, chains, cycles)
        offsets = {"core": 0, "fabric": 0}
        lanes = {"core": 0, "fabric": 0}
        for chain in chains:
            domain = trace[domain_of(chain)]
            lane = lanes[domain_of(chain)]
            offset = offsets[domain_of(chain)]
            check_chain(report, chain, domain["in"][:, lane], domain["out"][:, lane],
                        domain["flops"][:, offset:offset + chain["length"]])
            lanes[domain_of(chain)] += 1
            offsets[domain_of(chain)] += chain["length"]
        step("trace checked")
    except (CheckError, OSError) as error:
        report.fail(str(error))
        report.line("SCAN SHIFT FAIL")
        return 1

    if report.failures:
        report.line(f"SCAN SHIFT FAIL: {report.failures} failures")
        return 1
    report.line(f"SCAN SHIFT PASS: {len(chains)} chains, {flop_count} flops, {cycles} cycles of each clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
