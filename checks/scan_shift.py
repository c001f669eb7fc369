#!/usr/bin/env python3
# Scan shift simulation of a placed or routed level, with its chains traced in the database
# Run from the repository root: checks/scan_shift.py DATABASE TOP [--block DATABASE ...]

import argparse
import json
import os
import random
import re
import subprocess
import sys

PERIOD_NS = 10
PATTERN_CYCLES = 128
TRACE_TIMEOUT_S = 300
SIMULATION_TIMEOUT_S = 900
KIT_CELLS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
THRESHOLDS = ("R", "L", "SL")
FIRST_STAGE_NAME = re.compile(r"\.stage1(\\?\[\d+\\?\])?\$")


class CheckError(Exception):
    pass


# chain tracing, inside openroad

def trace(database, top, blocks, netlist):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if top != "-" and block.getName() != top:
        raise CheckError(f"{database} holds {block.getName()}, not {top}")
    design.evalTclString(f"write_verilog {netlist}")
    block_chains = {}
    for path in blocks:
        with open(path) as handle:
            table = json.load(handle)
        block_chains[table["top"]] = {chain["in"]: chain for chain in table["chains"]}

    def is_buffer(master):
        return re.match(r"(BUF|HB)", master.getName()) is not None

    def is_inverter(master):
        return master.getName().startswith("INV")

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                return iterm.getNet()
        return None

    def driver(net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    # clock port behind a clock pin, through gates, buffers and inverters (cached by net, since a
    # clock net has thousands of pins)
    clock_ports = {}

    def clock_port(iterm):
        net = iterm.getNet() if iterm is not None else None
        if net is None:
            return "?"
        if net.getId() not in clock_ports:
            port = "?"
            source = driver(net)
            if net.getBTerms():
                port = net.getBTerms()[0].getName()
            elif source is not None:
                inst = source.getInst()
                master = inst.getMaster()
                if master.getName().startswith("ICG"):
                    port = clock_port(inst.findITerm("CLK"))
                elif is_buffer(master) or is_inverter(master):
                    port = clock_port(next(i for i in inst.getITerms() if i.isInputSignal()))
            clock_ports[net.getId()] = port
        return clock_ports[net.getId()]

    def source_register(iterm):
        net = iterm.getNet()
        while net is not None:
            source = driver(net)
            if source is None:
                return None
            inst = source.getInst()
            master = inst.getMaster()
            if master.isSequential():
                return inst
            if not (is_buffer(master) or is_inverter(master)):
                return None
            net = next(i for i in inst.getITerms() if i.isInputSignal()).getNet()
        return None

    def first_stage(inst):
        if FIRST_STAGE_NAME.search(inst.getName()):
            return True
        source = source_register(inst.findITerm("D"))
        if source is None or source.findITerm("CLK") is None:
            return False
        return clock_port(source.findITerm("CLK")) != clock_port(inst.findITerm("CLK"))

    # next stops on the scan path after a net, through buffers and inverters
    def successors(net, parity):
        found = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm.getName(), parity))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if master.getType() == "BLOCK" and pin.startswith("scan_in"):
                    found.append(("block", iterm, parity))
                elif pin == "SI":
                    found.append(("flop", inst, parity))
                elif is_buffer(master):
                    pending.append((output_net(inst), parity))
                elif is_inverter(master):
                    pending.append((output_net(inst), parity ^ 1))
        return found

    spare_prefix = os.environ["SPARE_PREFIX"]
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None
                  and inst.getMaster().getType() != "BLOCK" and not inst.getName().startswith(spare_prefix)}
    chains = []
    stitched = set()
    scan_inputs = [bterm for bterm in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", bterm.getName())]
    for bterm in sorted(scan_inputs, key=lambda term: int(re.search(r"\d+", term.getName()).group())):
        chain = {"in": bterm.getName(), "out": None, "length": 0, "parity": 0, "domains": [],
                 "last": None, "last_first_stage": False, "problems": []}
        net, parity = bterm.getNet(), 0
        while True:
            found = successors(net, parity)
            if len(found) != 1:
                count = "no scan load" if not found else f"{len(found)} scan loads"
                chain["problems"].append(f"{count} after {chain['last'] or chain['in']}")
                break
            kind, item, parity = found[0]
            if kind == "port":
                chain["out"], chain["parity"] = item, parity
                break
            if kind == "block":
                inner = block_chains.get(item.getInst().getMaster().getName(), {}).get(item.getMTerm().getName())
                if inner is None or inner["out"] is None:
                    chain["problems"].append(f"no trace of {item.getInst().getName()}/{item.getMTerm().getName()}")
                    break
                inst = item.getInst()
                chain["length"] += inner["length"]
                chain["domains"] += [clock_port(inst.findITerm(port)) for port in inner["domains"]]
                chain["problems"] += [f"{inst.getName()}: {problem}" for problem in inner["problems"]]
                chain["last"] = f"{inst.getName()}/{inner['last']}"
                chain["last_first_stage"] = inner["last_first_stage"]
                net, parity = inst.findITerm(inner["out"]).getNet(), parity ^ inner["parity"]
                continue
            if item.getName() in stitched:
                chain["problems"].append(f"loops back to {item.getName()}")
                break
            if item.getName().startswith(spare_prefix):
                chain["problems"].append(f"takes in spare cell {item.getName()}")
            stitched.add(item.getName())
            chain["length"] += 1
            chain["domains"].append(clock_port(item.findITerm("CLK")))
            chain["last"] = item.getName()
            chain["last_first_stage"] = first_stage(item)
            net, parity = item.findITerm("QN").getNet(), parity ^ 1
        chain["domains"] = sorted(set(chain["domains"]))
        chains.append(chain)

    ports = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        ports.append({"name": bterm.getName(), "direction": bterm.getIoType()})
    return {"top": block.getName(), "chains": chains, "ports": ports, "unstitched": sorted(scan_flops - stitched)}


def trace_main(arguments):
    try:
        table = trace(arguments.database, arguments.top, arguments.block_table, arguments.netlist)
        with open(arguments.table, "w") as handle:
            json.dump(table, handle, indent=1)
        code = 0
    except Exception as error:
        print(f"FAIL scan_shift: trace of {arguments.database}: {type(error).__name__}: {error}")
        code = 2
    sys.stdout.flush()
    os._exit(code)


# simulation, outside openroad

def run(command, timeout, log):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        reasons = [line[len("FAIL scan_shift: "):] for line in result.stdout.splitlines()
                   if line.startswith("FAIL scan_shift: ")]
        raise CheckError(reasons[0] if reasons else f"{command[0]} exited {result.returncode} (see {log})")
    return result.stdout


def trace_level(database, top, tables, work, label):
    if not os.path.isfile(database):
        raise CheckError(f"no database {database}")
    netlist = os.path.join(work, f"{label}.v")
    table = os.path.join(work, f"{label}.json")
    command = ["openroad", "-python", "-no_splash", __file__, "--trace", database, top,
               "--netlist", netlist, "--table", table]
    for path in tables:
        command += ["--block-table", path]
    run(command, TRACE_TIMEOUT_S, os.path.join(work, f"{label}_trace.log"))
    if not os.path.isfile(table):
        raise CheckError(f"the trace of {database} wrote no table")
    with open(table) as handle:
        return netlist, table, json.load(handle)


# Cell models: the kit's RVT Verilog, renamed for the LVT and SLVT cells, without its timing part
# (specify blocks and timing-check conditions), which only slows the simulation. Flop and latch
# outputs get 10 ps, so that data never races a clock that passes a gate or buffer in the same step.
def cell_models(path):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    primitives = {}
    modules = []
    for name in KIT_CELLS:
        file = os.path.join(kit, name)
        if not os.path.isfile(file):
            raise CheckError(f"no kit cell models {file}")
        with open(file) as handle:
            source = handle.read()
        for primitive, primitive_name in re.findall(r"^(primitive\s+(\w+)\b.*?^endprimitive\b)", source, re.S | re.M):
            primitives.setdefault(primitive_name, primitive)
        for module in re.findall(r"^module\b.*?^endmodule\b", source, re.S | re.M):
            module = re.sub(r"^\s*// Timing\n.*?(?=^endmodule)", "", module, flags=re.S | re.M)
            module = re.sub(r"\bdelayed_(\w+)", r"\1", module)
            if "altos_dff" in module or ("altos_latch" in module and "GCLK" not in module):
                module = re.sub(r"\bbuf \((QN?), ", r"buf #(0.01) (\1, ", module)
            for threshold in THRESHOLDS:
                modules.append(module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}"))
    if not primitives or not modules:
        raise CheckError(f"no cells read from {kit}")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + "\n".join([*primitives.values(), *modules]) + "\n")


def bus_width(ports, name):
    bits = [int(match.group(1)) for port in ports for match in [re.fullmatch(rf"{name}\[(\d+)\]", port["name"])] if match]
    return max(bits) + 1 if bits else 0


def write_bench(table, clocks, cycles, path):
    ports = table["ports"]
    width = bus_width(ports, "scan_in")
    connections = []
    for bus in sorted({re.sub(r"\[\d+\]$", "", port["name"]) for port in ports}):
        direction = next(port["direction"] for port in ports if re.sub(r"\[\d+\]$", "", port["name"]) == bus)
        if bus == "scan_in":
            value = "scan_in"
        elif bus == "scan_out":
            value = "scan_out"
        elif direction == "OUTPUT":
            value = ""
        elif bus in clocks:
            value = "shift_clk"
        elif bus in ("scan_en", "test_mode") or re.search(r"(rst_n|resetn)$", bus):
            value = "1'b1"
        else:
            value = "'0"
        connections.append(f"    .{bus}({value})")
    instance = ",\n".join(connections)
    with open(path, "w") as handle:
        handle.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg shift_clk = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] patterns [0:{cycles}];
  integer cycle;

  {table["top"]} dut (
{instance}
  );

  always #({PERIOD_NS / 2}) shift_clk = !shift_clk;

  initial begin
    $readmemb("patterns.mem", patterns);
    scan_in = patterns[0];
    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin
      @(negedge shift_clk);
      $display("S %0d %b", cycle, scan_out);
      scan_in = patterns[cycle];
    end
    $display("DONE %0d", {cycles});
    $finish(0);
  end
endmodule
""")
    return width


def judge(chain, samples, patterns, width):
    index_in = int(re.search(r"\d+", chain["in"]).group())
    index_out = int(re.search(r"\d+", chain["out"]).group())
    output = [sample[width - 1 - index_out] for sample in samples]
    sent = [pattern[width - 1 - index_in] for pattern in patterns]
    known = [cycle for cycle, bit in enumerate(output, 1) if bit in "01"]
    if not known:
        return None, None, "in simulation the output was never known"
    length = known[0]
    inversion = int(output[length - 1]) ^ int(sent[0])
    for cycle in range(length, len(output) + 1):
        expected = str(int(sent[cycle - length]) ^ inversion)
        if output[cycle - 1] != expected:
            return length, inversion, f"in simulation bit {cycle - length} of the pattern came out as {output[cycle - 1]}"
    return length, inversion, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("top")
    parser.add_argument("--block", action="append", default=[], help="database of a hardened block")
    parser.add_argument("--work", help="output folder (default build/checks/scan_TOP)")
    parser.add_argument("--trace", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--netlist", help=argparse.SUPPRESS)
    parser.add_argument("--table", help=argparse.SUPPRESS)
    parser.add_argument("--block-table", action="append", default=[], help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if arguments.trace:
        trace_main(arguments)

    if not os.environ.get("SPARE_PREFIX"):
        raise CheckError("SPARE_PREFIX, the name prefix of the spare cells, is not set")
    work = arguments.work or os.path.join("build", "checks", f"scan_{arguments.top}")
    os.makedirs(work, exist_ok=True)
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    # trace, hardened blocks first
    netlists, tables, unstitched = [], [], []
    for index, database in enumerate(arguments.block):
        netlist, table_path, block_table = trace_level(database, "-", [], work, f"block{index}")
        netlists.append(netlist)
        tables.append(table_path)
        unstitched += [f"{block_table['top']}/{name}" for name in block_table["unstitched"]]
    netlist, _, table = trace_level(arguments.database, arguments.top, tables, work, arguments.top)
    netlists.append(netlist)
    unstitched += table["unstitched"]
    chains = table["chains"]
    if not chains:
        raise CheckError(f"{arguments.top} has no scan_in port")

    # Patterns: one random sequence per chain. A bit flips on about one cycle in eight, which
    # halves the simulation time against white noise and still tells every chain apart.
    longest = max(chain["length"] for chain in chains)
    cycles = longest + PATTERN_CYCLES
    clocks = {domain for chain in chains for domain in chain["domains"]}
    clocks |= {port["name"] for port in table["ports"] if port["name"].endswith("clk")}
    width = write_bench(table, clocks, cycles, os.path.join(work, "scan_shift_tb.v"))
    generator = random.Random(1)
    bits = [generator.choice("01") for _ in range(width)]
    patterns = []
    for _ in range(cycles + 1):
        bits = [str(1 - int(bit)) if generator.random() < 1 / 8 else bit for bit in bits]
        patterns.append("".join(bits))
    with open(os.path.join(work, "patterns.mem"), "w") as handle:
        handle.write("\n".join(patterns) + "\n")

    # simulation
    cell_models(os.path.join(work, "cells.v"))
    macros = sorted(os.path.join(repository, "tb", "macros", name)
                    for name in os.listdir(os.path.join(repository, "tb", "macros")))
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", os.path.join(work, "scan_shift.vvp"),
         os.path.join(work, "scan_shift_tb.v"), *netlists, os.path.join(work, "cells.v"), *macros],
        SIMULATION_TIMEOUT_S, os.path.join(work, "compile.log"))
    output = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=work, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=SIMULATION_TIMEOUT_S)
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(output.stdout)
    samples = []
    done = False
    for line in output.stdout.splitlines():
        sample = re.fullmatch(rf"S (\d+) ([01xz]{{{width}}})", line)
        if sample and int(sample.group(1)) == len(samples) + 1:
            samples.append(sample.group(2))
        elif line == f"DONE {cycles}":
            done = True
        elif not re.fullmatch(r"\S+:\d+: \$finish\(0\) called at \d+ \(\S+\)", line):
            raise CheckError(f"unparsed simulation line: {line[:120]}")
    if output.returncode != 0 or not done or len(samples) != cycles:
        raise CheckError(f"simulation stopped after {len(samples)} of {cycles} cycles (see {work}/simulation.log)")

    # verdicts
    failures = 0
    for chain in chains:
        problems = list(chain["problems"])
        length = inversion = None
        if chain["out"] is None:
            problems.append("no path to a scan output")
        else:
            if chain["out"] != chain["in"].replace("scan_in", "scan_out"):
                problems.append(f"comes out at {chain['out']}")
            length, inversion, problem = judge(chain, samples, patterns, width)
            if problem:
                problems.append(problem)
            if length is not None and length != chain["length"]:
                problems.append(f"in simulation shifted through {length} flops, traced {chain['length']}")
            if inversion is not None and inversion != chain["parity"]:
                problems.append(f"in simulation the output was {'inverted' if inversion else 'true'}, "
                                f"traced {'inverted' if chain['parity'] else 'true'}")
        if "?" in chain["domains"]:
            problems.append("a flop whose clock port was not found")
        elif len(chain["domains"]) > 1:
            problems.append(f"mixes {' and '.join(chain['domains'])}")
        elif not chain["domains"]:
            problems.append("no flops")
        if chain["last_first_stage"]:
            problems.append(f"ends on synchronizer first stage {chain['last']}")
        verdict = "FAIL" if problems else "PASS"
        failures += bool(problems)
        ending = f"output {'inverted' if chain['parity'] else 'true'}" if chain["out"] else "broken"
        print(f"{verdict} scan_shift {arguments.top} {chain['in']} -> {chain['out'] or 'nowhere'}: "
              f"{chain['length']} flops on {'/'.join(chain['domains']) or 'no clock'}, {ending}"
              + (f" ({'; '.join(problems)})" if problems else ""))
    if unstitched:
        failures += 1
        print(f"FAIL scan_shift {arguments.top}: {len(unstitched)} scan flops in no chain, such as {unstitched[0]}")
    total = sum(chain["length"] for chain in chains)
    print(f"{'FAIL' if failures else 'PASS'} scan_shift {arguments.top}: {len(chains)} chains, {total} flops, "
          f"{cycles} shift cycles at {PERIOD_NS} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError, ValueError) as error:
        print(f"FAIL scan_shift: {error}")
        sys.exit(2)
