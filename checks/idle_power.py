#!/usr/bin/env python3
# Idle to full-load standard-cell power of the routed top, from gate-level activity of the bench
# Run from the repository root: checks/idle_power.py TOP_NETLIST TOP_SPEF PART_NETLIST PART_SPEF

import argparse
import concurrent.futures
import glob
import json
import os
import re
import subprocess
import sys
import time

IDLE_LIMIT = 0.15
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
RUNS = (("idle", "idle_from_ns", "idle_to_ns"), ("workload", "steady_from_ns", "steady_to_ns"))
KIT_CELLS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
             "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
THRESHOLDS = ("R", "L", "SL")
LIBRARY_THRESHOLDS = ("RVT", "LVT", "SLVT")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
BUILD_THREADS = 4
# A first Verilator build of the flat netlist took 1340 s of wall time for 262 s of CPU while make
# signoff ran five other steps beside it (r26); the limit leaves room for that.
BUILD_TIMEOUT_S = 2700
SIMULATION_TIMEOUT_S = 900
POWER_TIMEOUT_S = 600
VERILATOR_FLAGS = ("--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN")


class CheckError(Exception):
    pass


def run(command, timeout, log, cwd=None):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                    timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s (see {log})")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    with open(log) as handle:
        output = handle.read()
    if result.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited {result.returncode} (see {log})")
    return output


# Cell models

# The kit's state tables become plain always blocks, whose nonblocking updates keep zero-delay data
# from racing the buffered and gated clocks.
STATE_MODELS = """
module power_dff (output reg q, input clk, input d);
  always @(posedge clk) q <= d;
endmodule
module power_dff_r (output reg q, input clk, input d, input r);
  always @(posedge clk or posedge r) q <= r ? 1'b0 : d;
endmodule
module power_dff_s (output reg q, input clk, input d, input s);
  always @(posedge clk or posedge s) q <= s ? 1'b1 : d;
endmodule
module power_dff_sr_0 (output reg q, input clk, input d, input s, input r);
  always @(posedge clk or posedge s or posedge r) q <= r ? 1'b0 : s ? 1'b1 : d;
endmodule
module power_dff_sr_1 (output reg q, input clk, input d, input s, input r);
  always @(posedge clk or posedge s or posedge r) q <= s ? 1'b1 : r ? 1'b0 : d;
endmodule
module power_latch (output reg q, input clk, input d);
  always_latch if (clk) q = d;
endmodule
module power_latch_r (output reg q, input clk, input d, input r);
  always_latch if (r) q = 1'b0; else if (clk) q = d;
endmodule
module power_latch_s (output reg q, input clk, input d, input s);
  always_latch if (s) q = 1'b1; else if (clk) q = d;
endmodule
module power_latch_sr_0 (output reg q, input clk, input d, input s, input r);
  always_latch if (r) q = 1'b0; else if (s) q = 1'b1; else if (clk) q = d;
endmodule
module power_latch_sr_1 (output reg q, input clk, input d, input s, input r);
  always_latch if (s) q = 1'b1; else if (r) q = 1'b0; else if (clk) q = d;
endmodule
"""


def state_instance(match):
    primitive, arguments = match.group(1), [argument.strip() for argument in match.group(2).split(",")]
    if primitive.endswith("_err"):
        return ""
    output, inputs = arguments[0], arguments[2:]
    if primitive.startswith("altos_dff"):
        inputs = inputs[:-1]
    name = primitive.replace("altos_", "power_")
    return f"{name} {name}_i ({', '.join([output, *inputs])});"


def cell_models(path, skip):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    modules = []
    for name in KIT_CELLS:
        file = os.path.join(kit, name)
        if not os.path.isfile(file):
            raise CheckError(f"no kit cell models {file}")
        with open(file) as handle:
            source = handle.read()
        for module in re.findall(r"^module\b.*?^endmodule\b", source, re.S | re.M):
            module = re.sub(r"^\s*// Timing\n.*?(?=^endmodule)", "", module, flags=re.S | re.M)
            module = re.sub(r"^\s*reg notifier;\n\s*wire delayed_[^;]*;\n", "", module, flags=re.M)
            module = re.sub(r"\bdelayed_(\w+)", r"\1", module)
            module = re.sub(r"^(\s*// Function)$", r"/*verilator tracing_off*/\n\1", module, flags=re.M)
            module = re.sub(r"\b(altos_\w+)\s*\(([^;]*)\);", state_instance, module)
            for threshold in THRESHOLDS:
                cell = module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{threshold}")
                if re.match(r"module\s+(\w+)", cell).group(1) not in skip:
                    modules.append("/*verilator tracing_on*/\n" + cell)
    if not modules:
        raise CheckError(f"no cells read from {kit}")
    with open(path, "w") as handle:
        handle.write("/*verilator tracing_off*/\n" + STATE_MODELS + "\n".join(modules)
                     + "\n/*verilator tracing_on*/\n")


# Bench wrapper: the bench runs unchanged, and with a window given the wrapper dumps the design
# from the window's start and ends the run at its end.
WRAPPER = """module power_bench;
  timeunit 1ns;
  timeprecision 1fs;
  real from_ns;
  real to_ns;
  string vcd;

  degu_chn_tb bench ();

  initial begin
    if ($value$plusargs("power_vcd=%s", vcd)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)) begin
        $fatal(1, "power window not given");
      end
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW FROM %0.3f", $realtime);
      #(to_ns - from_ns);
      $display("POWER WINDOW TO %0.3f", $realtime);
      $finish;
    end
  end
endmodule
"""


# Tracing is off in the bench and the wrapper except on the lines of the instance that leads to
# the design, since Verilator drops the whole subtree of an instance declared where it is off.
def trace_config(path, files):
    lines = ["`verilator_config"]
    for file, pattern in files:
        with open(file) as handle:
            text = handle.read()
        total = text.count("\n") + 1
        if pattern is None:
            lines.append(f'tracing_off -file "{file}"')
            continue
        match = re.search(pattern, text, re.S | re.M)
        if match is None:
            raise CheckError(f"no instance of the design found in {file}")
        first = text.count("\n", 0, match.start()) + 1
        last = text.count("\n", 0, match.end()) + 1
        if first > 1:
            lines.append(f'tracing_off -file "{file}" -lines 1-{first - 1}')
        lines.append(f'tracing_off -file "{file}" -lines {last + 1}-{total}')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build(repository, work, netlists, design):
    with open(os.path.join(repository, design)) as handle:
        bench = json.load(handle)["bench"]
    wrapper = os.path.join(work, "power_bench.sv")
    with open(wrapper, "w") as handle:
        handle.write(WRAPPER)
    cells = os.path.join(work, "cells.v")
    clock_gate = os.path.join(repository, "tb", "cells", "ICGx1_ASAP7_75t_R.sv")
    cell_models(cells, {"ICGx1_ASAP7_75t_R"})
    macros = sorted(glob.glob(os.path.join(repository, "tb", "macros", "*.sv")))
    sources = [os.path.join(repository, name) for name in bench["files"]]
    for path in [clock_gate, *sources]:
        if not os.path.isfile(path):
            raise CheckError(f"no {path}")
    tops = [source for source in sources if os.path.basename(source) == "degu_chn_tb.sv"]
    if len(tops) != 1:
        raise CheckError(f"{design} does not list one degu_chn_tb.sv among its bench files")
    bench_top = tops[0]
    config = os.path.join(work, "power.vlt")
    trace_config(config, [(bench_top, r"^\s*degu_chn\s+dut\s*\(.*?\);"),
                          (wrapper, r"^\s*degu_chn_tb\s+bench\s*\(\);"),
                          *[(source, None) for source in sources if source != bench_top]])
    binary = os.path.join(work, "obj", "Vpower")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", *VERILATOR_FLAGS, "--trace", "--trace-underscore", "-j", str(BUILD_THREADS),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0", "--top-module", "power_bench",
               "--Mdir", os.path.join(work, "obj"), "-o", "Vpower",
               config, *sources, wrapper, *netlists, clock_gate, *macros, cells]
    run(command, BUILD_TIMEOUT_S, os.path.join(work, "build.log"))
    if not os.path.isfile(binary):
        raise CheckError(f"verilator wrote no {binary}")
    return binary


def simulate(binary, repository, work, name, window=None):
    label = f"{name}_window" if window else f"{name}_full"
    arguments = [binary, f"+test={name}"]
    if window:
        arguments += [f"+power_vcd={os.path.join(work, name + '.vcd')}",
                      f"+power_from_ns={window[0]}", f"+power_to_ns={window[1]}"]
    start = time.time()
    try:
        output = run(arguments, SIMULATION_TIMEOUT_S, os.path.join(work, f"{label}.log"), cwd=repository)
    except CheckError as error:
        return {"error": str(error)}
    figures = {key: float(value) for key, value in re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M)}
    errors = re.findall(r"^ERROR .*$", output, re.M)
    return {"output": output, "figures": figures, "errors": errors, "seconds": time.time() - start,
            "passed": re.search(r"^BENCH PASS$", output, re.M) is not None,
            "window_end": re.search(r"^POWER WINDOW TO ", output, re.M) is not None}


# Power in OpenSTA, at the typical corner: the flat design with each partition copy under its
# own parasitics, activity from the window's dump.
POWER_TCL = """foreach library {{{libraries}}} {{
  read_liberty $library
}}
read_verilog {part_netlist}
read_verilog {top_netlist}
link_design degu_chn
read_sdc {sdc}
read_spef {top_spef}
foreach partition {{{partitions}}} {{
  read_spef -path $partition {part_spef}
}}
read_vcd -scope power_bench/bench/dut {vcd}

# The reader needs the clocks, but with them defined every clock pin that the activity search does
# not reach would take its clock's full rate, stopped gated clocks included. Without them each
# pin keeps the rate that the dump gives it.
delete_clock [all_clocks]

report_activity_annotation -report_unannotated > {work}/{name}_unannotated.txt
report_power -digits 6 -format json > {work}/{name}_power.json
set macros [get_cells -hierarchical -filter "ref_name =~ fake*"]
report_power -instances $macros -digits 6 -format json > {work}/{name}_macros.json

# clock pins of the standard cells, with the activity each was given
set handle [open {work}/{name}_clock_pins.txt w]
foreach pin [get_pins -hierarchical -filter "lib_pin_name == CLK || lib_pin_name == GCLK"] {{
  set cell [get_cells -of_objects $pin]
  if {{![string match fake* [get_property $cell ref_name]]}} {{
    puts $handle "[get_full_name $pin] [get_property $cell ref_name] [get_property $pin activity]"
  }}
}}
close $handle
"""


def libraries(netlists):
    folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    found = []
    for group in LIBRARY_GROUPS:
        for threshold in LIBRARY_THRESHOLDS:
            matches = glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if len(matches) != 1:
                raise CheckError(f"{len(matches)} typical libraries for {group} {threshold} in {folder}")
            found += matches
    masters = set()
    for netlist in netlists:
        with open(netlist) as handle:
            masters |= set(re.findall(r"^\s*(fake\w+)\s", handle.read(), re.M))
    for master in sorted(masters):
        path = os.path.join(folder, f"{master}.lib")
        if not os.path.isfile(path):
            raise CheckError(f"no library for macro {master}")
        found.append(path)
    return found


def power(repository, work, name, arguments, library_files):
    script = os.path.join(work, f"{name}_power.tcl")
    with open(script, "w") as handle:
        handle.write(POWER_TCL.format(
            libraries=" ".join(library_files), part_netlist=os.path.abspath(arguments.part_netlist),
            top_netlist=os.path.abspath(arguments.top_netlist), sdc="constraints/degu_chn/func.sdc",
            top_spef=os.path.abspath(arguments.top_spef), part_spef=os.path.abspath(arguments.part_spef),
            partitions=" ".join(PARTITIONS), vcd=os.path.join(work, f"{name}.vcd"), work=work, name=name))
    for suffix in ("power.json", "macros.json", "unannotated.txt", "clock_pins.txt"):
        path = os.path.join(work, f"{name}_{suffix}")
        if os.path.exists(path):
            os.remove(path)
    run(["sta", "-no_splash", "-threads", "2", "-exit", script], POWER_TIMEOUT_S,
        os.path.join(work, f"{name}_power.log"), cwd=repository)

    with open(os.path.join(work, f"{name}_power.json")) as handle:
        groups = json.load(handle)
    with open(os.path.join(work, f"{name}_macros.json")) as handle:
        macros = json.load(handle)
    with open(os.path.join(work, f"{name}_unannotated.txt")) as handle:
        annotation = handle.read()
    counts = dict(re.findall(r"^(vcd|unannotated)\s+(\d+)$", annotation, re.M))
    unannotated = [line.strip() for line in annotation.split("Unannotated pins:")[-1].splitlines() if line.strip()]
    clock_pins = []
    with open(os.path.join(work, f"{name}_clock_pins.txt")) as handle:
        for line in handle:
            pin, master, density, duty, origin = line.split()
            clock_pins.append((pin, master, float(density), origin))
    return {"groups": groups, "macros": macros, "annotated": int(counts.get("vcd", 0)),
            "unannotated": unannotated, "clock_pins": clock_pins}


def in_parallel(function, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
        futures = [pool.submit(function, *job) for job in jobs]
        return [future.result() for future in futures]


def standard_cells(report):
    total = report["groups"]["Total"]
    macros = {key: sum(macro[key] for macro in report["macros"]) for key in ("internal", "switching", "leakage", "total")}
    return {key: total[key] - macros[key] for key in macros}, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_netlist")
    parser.add_argument("top_spef")
    parser.add_argument("part_netlist")
    parser.add_argument("part_spef")
    parser.add_argument("--work", default=os.path.join("build", "checks", "power"), help="output folder")
    parser.add_argument("--design", default="design.json", help="design description whose bench runs")
    arguments = parser.parse_args()
    for path in (arguments.top_netlist, arguments.top_spef, arguments.part_netlist, arguments.part_spef):
        if not os.path.isfile(path):
            raise CheckError(f"no {path}")
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    netlists = [os.path.abspath(arguments.top_netlist), os.path.abspath(arguments.part_netlist)]
    library_files = libraries(netlists)
    failures = []
    start = time.time()

    # gate-level bench, first whole runs for the windows, then the windows with a dump
    binary = build(repository, work, netlists, arguments.design)
    built = time.time()
    names = [name for name, _, _ in RUNS]
    full = dict(zip(names, in_parallel(simulate, [(binary, repository, work, name) for name in names])))
    windows = {}
    for name, first, last in RUNS:
        result = full[name]
        if "error" in result:
            raise CheckError(f"{name} run on the netlist: {result['error']}")
        if not result["passed"] or result["errors"]:
            detail = result["errors"][0] if result["errors"] else "no BENCH PASS"
            failures.append(f"the {name} run of the bench fails on the netlist ({detail})")
        if first not in result["figures"] or last not in result["figures"]:
            raise CheckError(f"the {name} run printed no {first} and {last}")
        windows[name] = (result["figures"][first], result["figures"][last])
        if windows[name][1] <= windows[name][0]:
            raise CheckError(f"empty {name} window {windows[name]}")
    dumped = dict(zip(names, in_parallel(simulate, [(binary, repository, work, name, windows[name]) for name in names])))
    for name, result in dumped.items():
        if "error" in result:
            raise CheckError(f"{name} window run: {result['error']}")
        if not result["window_end"] or result["errors"]:
            raise CheckError(f"the {name} window run stopped early or reported errors (see {work}/{name}_window.log)")
        for figure, value in result["figures"].items():
            if full[name]["figures"].get(figure) != value:
                raise CheckError(f"{figure} differs between the whole {name} run and its window run")
    simulated = time.time()

    # power of each window
    reports = dict(zip(names, in_parallel(power, [(repository, work, name, arguments, library_files) for name in names])))
    cells = {}
    for name in names:
        report = reports[name]
        cells[name], macros = standard_cells(report)
        unannotated_cells = [pin for pin in report["unannotated"] if "/" in pin]
        share = report["annotated"] / (report["annotated"] + len(report["unannotated"]))
        clock_pins = report["clock_pins"]
        missing = [pin for pin, _, _, origin in clock_pins if origin != "vcd"]
        gated = [(pin, density) for pin, master, density, origin in clock_pins if pin.endswith("/GCLK")]
        window = windows[name]
        print(f"  {name}: {window[0]:.0f} to {window[1]:.0f} ns, standard cells {cells[name]['total'] * 1e3:.3f} mW "
              f"(internal {cells[name]['internal'] * 1e3:.3f}, switching {cells[name]['switching'] * 1e3:.3f}, "
              f"leakage {cells[name]['leakage'] * 1e3:.3f}), macros {macros['total'] * 1e3:.3f} mW left out")
        print(f"  {name}: {report['annotated']} pins annotated from the dump ({share:.2%}), "
              f"{len(unannotated_cells)} cell pins without, {len(clock_pins) - len(missing)} of {len(clock_pins)} "
              f"clock pins annotated")
        running = {}
        for pin, density in gated:
            if density > 0:
                group = re.sub(r"\[\d+\]", "[*]", re.sub(r"^u_part\d/", "u_part*/", pin[:-len("/GCLK")]))
                running[group] = running.get(group, 0) + 1
        print(f"  {name}: {sum(running.values())} of {len(gated)} clock gates pass clock edges")
        if name == "idle":
            for group, count in sorted(running.items()):
                print(f"  {name}: running gate {group} x{count}")
        if missing:
            failures.append(f"{len(missing)} clock pins without activity from the {name} dump, such as {missing[0]}")
        if unannotated_cells:
            failures.append(f"{len(unannotated_cells)} cell pins without activity from the {name} dump, "
                            f"such as {unannotated_cells[0]}")
    finished = time.time()
    print(f"  times: build {built - start:.0f} s, simulation {simulated - built:.0f} s, power {finished - simulated:.0f} s")

    ratio = cells["idle"]["total"] / cells["workload"]["total"]
    if ratio > IDLE_LIMIT:
        failures.append(f"idle power ratio {ratio:.2%} exceeds {IDLE_LIMIT:.0%}")
    for failure in failures:
        print(f"FAIL idle_power: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} idle_power: idle {cells['idle']['total'] * 1e3:.3f} mW against full load "
          f"{cells['workload']['total'] * 1e3:.3f} mW, ratio {ratio:.2%} (limit {IDLE_LIMIT:.0%})")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, subprocess.TimeoutExpired, OSError, ValueError, KeyError, StopIteration) as error:
        print(f"FAIL idle_power: {type(error).__name__ if not isinstance(error, CheckError) else 'cannot run'}: {error}")
        sys.exit(2)
