#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

import run

# each copy of the rtl has one register stage added or removed on the capture or the read path;
# an assertion of each module named must fail on it, in the unit bench and in the top-level bench
READ_DATA_REGISTER = "  always_ff @(posedge clk) begin\n    read_data <= bank_data;\n  end\n"
READ_DATA_TWO_REGISTERS = ("  logic [127:0] bank_stage;\n\n  always_ff @(posedge clk) begin\n    bank_stage <= bank_data;\n"
                           "    read_data <= bank_stage;\n  end\n")
BEAM_ADDRESS_REGISTER = "      window_read <= read_next;\n      window_read_addr <= read_next ? step_next[11:3] : 9'd0;\n"

FAULTS = [
    dict(name="capture_stage_added", bench="capture", assertions=["dfa_capture"], edits=[
        ("dfa_capture", "  logic         snapshot_valid;\n",
         "  logic         snapshot_valid;\n  logic         input_valid;\n  logic [255:0] input_data;\n"),
        ("dfa_capture", "      snapshot_valid <= snap_valid;\n      snapshot_data <= snap_data;\n",
         "      input_valid <= snap_valid;\n      input_data <= snap_data;\n"
         "      snapshot_valid <= input_valid;\n      snapshot_data <= input_data;\n"),
    ]),
    dict(name="capture_stage_removed", bench="capture", assertions=["dfa_capture"], edits=[
        ("dfa_capture", "      snapshot_valid <= 1'b0;\n      snapshot_data <= '0;\n", ""),
        ("dfa_capture", "      snapshot_valid <= snap_valid;\n      snapshot_data <= snap_data;\n", ""),
        ("dfa_capture", "  // window fill\n",
         "  assign snapshot_valid = snap_valid;\n  assign snapshot_data = snap_data;\n\n  // window fill\n"),
    ]),
    dict(name="window_write_stage_added", bench="capture", assertions=["dfa_window"], edits=[
        ("dfa_window", "  assign bank_addr = write ? write_addr : read_addr;\n",
         "  logic         write_stage;\n  logic [8:0]   write_addr_stage;\n  logic [127:0] write_data_stage;\n\n"
         "  always_ff @(posedge clk) begin\n    write_stage <= write;\n    write_addr_stage <= write_addr;\n"
         "    write_data_stage <= write_data;\n  end\n\n"
         "  assign bank_addr = write_stage ? write_addr_stage : read_addr;\n"),
        ("dfa_window", "      .enable(write | read),\n      .write(write),\n",
         "      .enable(write_stage | read),\n      .write(write_stage),\n"),
        ("dfa_window", ".wdata(write_data[32*b+31:32*b])", ".wdata(write_data_stage[32*b+31:32*b])"),
    ]),
    dict(name="read_address_stage_added", bench="datapath", assertions=["dfa_beam"], edits=[
        ("dfa_beam", "  logic        read_next;\n",
         "  logic        read_next;\n  logic        address_valid;\n  logic [8:0]  address_stage;\n"),
        ("dfa_beam", BEAM_ADDRESS_REGISTER,
         "      address_valid <= read_next;\n      address_stage <= read_next ? step_next[11:3] : 9'd0;\n"
         "      window_read <= address_valid;\n      window_read_addr <= address_stage;\n"),
    ]),
    dict(name="read_address_stage_removed", bench="datapath", assertions=["dfa_beam"], edits=[
        ("dfa_beam", "      window_read <= 1'b0;\n      window_read_addr <= '0;\n", ""),
        ("dfa_beam", BEAM_ADDRESS_REGISTER, ""),
        ("dfa_beam", "  // step tags alongside the window latency\n",
         "  assign window_read = read_next;\n  assign window_read_addr = read_next ? step_next[11:3] : 9'd0;\n\n"
         "  // step tags alongside the window latency\n"),
    ]),
    dict(name="read_data_stage_added", bench="datapath", assertions=["dfa_window"], edits=[
        ("dfa_window", READ_DATA_REGISTER, READ_DATA_TWO_REGISTERS),
    ]),
    dict(name="read_data_stage_removed", bench="datapath", assertions=["dfa_window"], edits=[
        ("dfa_window", READ_DATA_REGISTER, "  assign read_data = bank_data;\n"),
    ]),
    # the beamformer's step tags get the added stage too, so every operand is the right channel a cycle late
    dict(name="read_stage_added_in_step", bench="datapath", assertions=["dfa_window", "dfa_beam"], edits=[
        ("dfa_window", READ_DATA_REGISTER, READ_DATA_TWO_REGISTERS),
        ("dfa_beam", "  logic [11:0] tag2_step;\n", "  logic [11:0] tag2_step;\n  logic        tag3_valid;\n  logic [11:0] tag3_step;\n"),
        ("dfa_beam", "      tag2_step <= tag1_step;\n",
         "      tag2_step <= tag1_step;\n      tag3_valid <= tag2_valid;\n      tag3_step <= tag2_step;\n"),
        ("dfa_beam", "window_read_data[16*tag2_step[2:0] +: 16]", "window_read_data[16*tag3_step[2:0] +: 16]"),
        ("dfa_beam", "      operand_valid <= tag2_valid;\n      operand_step <= tag2_step;\n",
         "      operand_valid <= tag3_valid;\n      operand_step <= tag3_step;\n"),
        ("dfa_beam", "16'd1 << tag1_step[3:0]", "16'd1 << tag2_step[3:0]"),
    ]),
]

# the covariance's window read sequence and store read path, and the eigensolver's load, each with
# its reset lost in turn; the core resets of the top-level bench's reset_core run must find every one
LOST_RESETS = [
    ("dfa_covariance", register) for register in (
        "window_read", "window_read_addr", "read_group", "read_request", "read_bank", "read_addr", "read_pending",
        "pending_bank", "output_bank", "output_pair", "bank_register[b]", "pair_register[p]")
] + [
    ("dfa_eigen", register) for register in (
        "phase", "load_count", "store_read", "store_read_entry", "store_pipe", "store_data", "diagonal_entry",
        "entry_count", "trace", "shift", "applied_shift", "round_constant", "load_sum", "load_q_held",
        "load_i_ready", "load_q_ready", "load_row", "load_column", "init_count", "init_active")
]

# assertion failures go on after $stop, so that the bench reaches its own verdict as well
ERROR_LIMIT = "+verilator+error+limit+100000000"

# top-level bench, built as the sign-off command builds it, on the kit's memory models and the
# project's cell models for the clock gate and clock mux
TOP_BENCH = os.path.join(run.ROOT, "tb", "dfa_tb.sv")
TOP_MODELS = [os.path.join(run.SRAM, name) for name in (
    "RM_IHPSG13_1P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_64x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
TOP_MODELS.append(os.path.join(run.ROOT, "tests", "models", "sg13g2_cells.sv"))
TOP_VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                 "--x-initial", "unique", "--x-assign", "unique"]

# the lost resets need whole reset_core runs; a stage fault stops its run at the first failed
# assertion, so its build saves time unoptimized
OPTIMIZED = ["-CFLAGS", "-O1"]
UNOPTIMIZED = ["-CFLAGS", "-O0", "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
TOP_TIMEOUT = 120

DESIGN = json.load(open(os.path.join(run.ROOT, "design.json")))
TOP_PLUSARGS = ["+verilator+seed+1", f"+period_ns={DESIGN['clocks'][0]['period_ns']}"]

# the reset of one register in a reset branch is made to depend on a plusarg of its own; the closing
# colon keeps one register's plusarg from matching another whose name it begins
RESET_BRANCH = re.compile(r"^( *)if \(!rst_n\) begin\n(.*?)^\1end\b", re.S | re.M)


def copy_with_fault(fault, folder, base):
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(base, rtl)
    for module, old, new in fault["edits"]:
        path = os.path.join(rtl, module + ".sv")
        text = open(path).read()
        if text.count(old) != 1:
            return None, f"the text to change is found {text.count(old)} times in {module}.sv: {old.strip()[:60]!r}"
        open(path, "w").write(text.replace(old, new))
    return rtl, None


def copy_with_lost_resets(folder, base):
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(base, rtl)
    problems = []
    for module, register in LOST_RESETS:
        path = os.path.join(rtl, module + ".sv")
        text = open(path).read()
        line = re.compile(r"^(\s*)(" + re.escape(register) + r" <= [^;]+;)$", re.M)
        places = [(branch.start(2) + hit.start(), branch.start(2) + hit.end(), hit)
                  for branch in RESET_BRANCH.finditer(text) for hit in line.finditer(branch[2])]
        if len(places) != 1:
            problems.append(f"the reset of {register} is found {len(places)} times in {module}.sv")
            continue
        start, end, hit = places[0]
        guarded = f'{hit[1]}if (!$test$plusargs("{plusarg(register)}")) {hit[2]}'
        open(path, "w").write(text[:start] + guarded + text[end:])
    return rtl, problems


def plusarg(register):
    return f"lost_reset:{register.split('[')[0]}:"


def build_top(rtl, folder, jobs, optimized):
    os.makedirs(folder, exist_ok=True)
    sources = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in DESIGN["files"]]
    command = TOP_VERILATOR + (OPTIMIZED if optimized else UNOPTIMIZED) + ["-j", str(jobs), "--top-module", DESIGN["bench"]["top"], "-Mdir", os.path.join(folder, "obj"),
                               "-o", "bench"] + TOP_MODELS + sources + [TOP_BENCH]
    with open(os.path.join(folder, "build.log"), "w") as log:
        done = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return os.path.join(folder, "obj", "bench") if done.returncode == 0 else None


def run_top(binary, plusargs):
    try:
        result = subprocess.run([binary, *plusargs, *TOP_PLUSARGS], capture_output=True, text=True, cwd=run.ROOT,
                                timeout=TOP_TIMEOUT)
    except subprocess.TimeoutExpired:
        return False, [f"time-out after {TOP_TIMEOUT} s"], {}
    lines = [line for line in (result.stdout + result.stderr).splitlines() if not line.startswith("- ")]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS" and not any("%Error" in line for line in lines)
    errors = [line for line in lines if "%Error" in line or line.startswith("ERROR") or line == "BENCH FAIL"]
    return passed, errors or lines[-1:], failed_assertions("\n".join(lines))


def failed_assertions(output):
    found = {}
    for line in output.splitlines():
        hit = re.search(r"(\w+)\.sv:(\d+):.*Assertion failed", line)
        if hit:
            key = f"{hit[1]}.sv:{hit[2]}"
            found[key] = found.get(key, 0) + 1
    return found


def capture_latencies(output):
    delays = set()
    for line in output.splitlines():
        hit = re.match(r"fill .*: half 0 written (-?\d+) to (-?\d+) and half 1 (-?\d+) to (-?\d+) cycles after snap_valid "
                       r"at the write port, (-?\d+) to (-?\d+) and (-?\d+) to (-?\d+) at the macros", line)
        if hit:
            delays.add(tuple(int(value) for value in hit.groups()))
    return delays


def read_latencies(folder):
    figures = set()
    counts = []
    for name in os.listdir(os.path.join(folder, "cases")):
        log = os.path.join(folder, "cases", name, "sim.log")
        for line in open(log) if os.path.exists(log) else []:
            figure = re.match(r"FIGURE read_latency (-?\d+)", line)
            count = re.match(r"READLATENCY (\d+) (\d+) (\d+)", line)
            if figure:
                figures.add(int(figure[1]))
            if count:
                counts.append(f"{count[3]} of {count[2]} differ at {count[1]}")
    return figures, counts


def try_fault(fault, root, base, jobs):
    folder = os.path.join(root, fault["name"])
    rtl, problem = copy_with_fault(fault, folder, base)
    if problem:
        return [problem]
    run.settings.update(build=folder, rtl=rtl)
    if fault["bench"] == "capture":
        _, output = run.run_capture([ERROR_LIMIT], show=False)
        delays = capture_latencies(output)
        seen = "; ".join(f"half 0 written {d[0]} to {d[1]} and half 1 {d[2]} to {d[3]} cycles after snap_valid at the "
                         f"write port, {d[4]} to {d[5]} and {d[6]} to {d[7]} at the macros" for d in sorted(delays))
        caught = "FAIL capture_tb" in output and bool(delays) and delays != {(1, 1, 2, 2, 1, 1, 2, 2)}
        built = "does not build" not in output
    else:
        failures, output = run.run_datapath(4, ["workload_a"], [ERROR_LIMIT], show=False)
        figures, counts = read_latencies(folder)
        seen = f"read latency {sorted(figures)} ({', '.join(counts)})"
        caught = bool(figures) and figures != {3}
        built = "LAGS 4 build" not in failures
    assertions = failed_assertions(output)
    first = next((line for line in output.splitlines() if line.startswith("FAIL cycle")), None)
    files = ", ".join(sorted(set(module + ".sv" for module, _, _ in fault["edits"])))
    print(f"FAULT {fault['name']} ({files}): {seen}, failed assertions {assertions or 'none'}")
    if first:
        print(f"   first bench error: {first}")
    if not built:
        return [f"{fault['name']}: the copy does not build"]
    misses = []
    if not caught:
        misses.append(f"{fault['name']}: the unit bench's latency check passes it")
    for module in fault["assertions"]:
        if not any(key.startswith(module + ".sv") for key in assertions):
            misses.append(f"{fault['name']}: no assertion of {module}.sv fails in the unit bench")

    # the sign-off's runs see the latencies through the assertions alone, so the first run must stop on one
    binary = build_top(rtl, os.path.join(folder, "top"), jobs, False)
    if binary is None:
        return misses + [f"{fault['name']}: the top-level bench does not build, see {folder}/top/build.log"]
    passed, errors, top_assertions = run_top(binary, ["+test=workload"])
    print(f"   top-level bench +test=workload: {'BENCH PASS' if passed else errors[0] if errors else 'no verdict'}")
    if not any(key.startswith(module + ".sv") for key in top_assertions for module in fault["assertions"]):
        misses.append(f"{fault['name']}: no assertion of {' or '.join(m + '.sv' for m in fault['assertions'])} "
                      f"stops the top-level bench")
    return misses


def try_lost_resets(root, base, jobs):
    folder = os.path.join(root, "lost_resets")
    rtl, problems = copy_with_lost_resets(folder, base)
    if problems:
        return problems
    binary = build_top(rtl, os.path.join(folder, "top"), jobs, True)
    if binary is None:
        return [f"lost resets: the top-level bench does not build, see {folder}/top/build.log"]

    # with no reset lost the copy is the rtl itself, and its runs must pass
    misses = []
    for test in ("reset_core", "workload"):
        passed, errors, _ = run_top(binary, [f"+test={test}"])
        print(f"LOST RESET none, +test={test}: {'BENCH PASS' if passed else errors[0] if errors else 'no verdict'}")
        if not passed:
            misses.append(f"lost resets: the copy with every reset kept fails +test={test}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda entry: run_top(binary, ["+test=reset_core", "+" + plusarg(entry[1])]), LOST_RESETS))
    for (module, register), (passed, errors, _) in zip(LOST_RESETS, results):
        print(f"LOST RESET {module}.{register}: {'BENCH PASS' if passed else errors[0] if errors else 'no verdict'}")
        if passed:
            misses.append(f"lost reset of {module}.{register}: the reset_core run passes it")
    return misses


def main():
    parser = argparse.ArgumentParser(description="latency and reset checks against faulty copies of the rtl")
    parser.add_argument("--build", default=os.path.join(run.ROOT, "build", "latency", "faults"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--rtl", default=os.path.join(run.ROOT, "rtl"), help="rtl that the copies are made of")
    parser.add_argument("--only", nargs="+", help="faults by name, or lost_resets")
    arguments = parser.parse_args()
    run.settings.update(jobs=arguments.jobs)
    root = os.path.abspath(arguments.build)
    base = os.path.abspath(arguments.rtl)
    print(f"faulty copies of {base}")

    misses = []
    faults = [fault for fault in FAULTS if not arguments.only or fault["name"] in arguments.only]
    for fault in faults:
        misses += try_fault(fault, root, base, arguments.jobs)
    resets = not arguments.only or "lost_resets" in arguments.only
    if resets:
        misses += try_lost_resets(root, base, arguments.jobs)
    for miss in misses:
        print("MISS", miss)
    copies = len(faults) + (len(LOST_RESETS) if resets else 0)
    passed = copies > 0 and not misses
    print(f"{'PASS' if passed else 'FAIL'} faults: {len(faults)} faulty copies and {len(LOST_RESETS) if resets else 0} "
          f"lost resets, {len(misses)} misses")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
