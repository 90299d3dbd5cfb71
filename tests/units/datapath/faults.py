#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

import run

# each copy of the rtl has one register stage added or removed on the capture or the read path;
# the assertion named is the one that fails on it, none where no assertion sees the fault
READ_DATA_REGISTER = "  always_ff @(posedge clk) begin\n    read_data <= bank_data;\n  end\n"
READ_DATA_TWO_REGISTERS = ("  logic [127:0] bank_stage;\n\n  always_ff @(posedge clk) begin\n    bank_stage <= bank_data;\n"
                           "    read_data <= bank_stage;\n  end\n")
BEAM_ADDRESS_REGISTER = "      window_read <= read_next;\n      window_read_addr <= read_next ? step_next[11:3] : 9'd0;\n"

FAULTS = [
    dict(name="capture_stage_added", bench="capture", assertion="dfa_capture", edits=[
        ("dfa_capture", "  logic         snapshot_valid;\n",
         "  logic         snapshot_valid;\n  logic         input_valid;\n  logic [255:0] input_data;\n"),
        ("dfa_capture", "      snapshot_valid <= snap_valid;\n      snapshot_data <= snap_data;\n",
         "      input_valid <= snap_valid;\n      input_data <= snap_data;\n"
         "      snapshot_valid <= input_valid;\n      snapshot_data <= input_data;\n"),
    ]),
    dict(name="capture_stage_removed", bench="capture", assertion="dfa_capture", edits=[
        ("dfa_capture", "      snapshot_valid <= 1'b0;\n      snapshot_data <= '0;\n", ""),
        ("dfa_capture", "      snapshot_valid <= snap_valid;\n      snapshot_data <= snap_data;\n", ""),
        ("dfa_capture", "  // window fill\n",
         "  assign snapshot_valid = snap_valid;\n  assign snapshot_data = snap_data;\n\n  // window fill\n"),
    ]),
    dict(name="window_write_stage_added", bench="capture", assertion=None, edits=[
        ("dfa_window", "  assign bank_addr = write ? write_addr : read_addr;\n",
         "  logic         write_stage;\n  logic [8:0]   write_addr_stage;\n  logic [127:0] write_data_stage;\n\n"
         "  always_ff @(posedge clk) begin\n    write_stage <= write;\n    write_addr_stage <= write_addr;\n"
         "    write_data_stage <= write_data;\n  end\n\n"
         "  assign bank_addr = write_stage ? write_addr_stage : read_addr;\n"),
        ("dfa_window", "      .enable(write | read),\n      .write(write),\n",
         "      .enable(write_stage | read),\n      .write(write_stage),\n"),
        ("dfa_window", ".wdata(write_data[32*b+31:32*b])", ".wdata(write_data_stage[32*b+31:32*b])"),
    ]),
    dict(name="read_address_stage_added", bench="datapath", assertion="dfa_beam", edits=[
        ("dfa_beam", "  logic        read_next;\n",
         "  logic        read_next;\n  logic        address_valid;\n  logic [8:0]  address_stage;\n"),
        ("dfa_beam", BEAM_ADDRESS_REGISTER,
         "      address_valid <= read_next;\n      address_stage <= read_next ? step_next[11:3] : 9'd0;\n"
         "      window_read <= address_valid;\n      window_read_addr <= address_stage;\n"),
    ]),
    dict(name="read_address_stage_removed", bench="datapath", assertion="dfa_beam", edits=[
        ("dfa_beam", "      window_read <= 1'b0;\n      window_read_addr <= '0;\n", ""),
        ("dfa_beam", BEAM_ADDRESS_REGISTER, ""),
        ("dfa_beam", "  // step tags alongside the window latency\n",
         "  assign window_read = read_next;\n  assign window_read_addr = read_next ? step_next[11:3] : 9'd0;\n\n"
         "  // step tags alongside the window latency\n"),
    ]),
    dict(name="read_data_stage_added", bench="datapath", assertion=None, edits=[
        ("dfa_window", READ_DATA_REGISTER, READ_DATA_TWO_REGISTERS),
    ]),
    dict(name="read_data_stage_removed", bench="datapath", assertion=None, edits=[
        ("dfa_window", READ_DATA_REGISTER, "  assign read_data = bank_data;\n"),
    ]),
    # the beamformer's step tags get the added stage too, so every operand is the right channel a cycle late
    dict(name="read_stage_added_in_step", bench="datapath", assertion=None, edits=[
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

# assertion failures go on after $stop, so that the bench reaches its own verdict as well
ERROR_LIMIT = "+verilator+error+limit+100000000"


def copy_with_fault(fault, folder):
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(run.ROOT, "rtl"), rtl)
    for module, old, new in fault["edits"]:
        path = os.path.join(rtl, module + ".sv")
        text = open(path).read()
        if text.count(old) != 1:
            return None, f"the text to change is found {text.count(old)} times in {module}.sv: {old.strip()[:60]!r}"
        open(path, "w").write(text.replace(old, new))
    return rtl, None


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


def try_fault(fault, root):
    folder = os.path.join(root, fault["name"])
    rtl, problem = copy_with_fault(fault, folder)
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
    expected = fault["assertion"]
    if expected and not any(key.startswith(expected + ".sv") for key in assertions):
        misses.append(f"{fault['name']}: no assertion of {expected}.sv fails")
    if not expected:
        print(f"   no assertion is required to fail, and {', '.join(assertions) or 'none'} failed")
    return misses


def main():
    parser = argparse.ArgumentParser(description="latency checks against copies of the rtl with one stage added or removed")
    parser.add_argument("--build", default=os.path.join(run.ROOT, "build", "latency", "faults"))
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="+", help="faults by name")
    arguments = parser.parse_args()
    run.settings.update(jobs=arguments.jobs)

    misses = []
    faults = [fault for fault in FAULTS if not arguments.only or fault["name"] in arguments.only]
    for fault in faults:
        misses += try_fault(fault, os.path.abspath(arguments.build))
    for miss in misses:
        print("MISS", miss)
    passed = faults and not misses
    print(f"{'PASS' if passed else 'FAIL'} faults: {len(faults)} faulty copies, {len(misses)} misses")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
