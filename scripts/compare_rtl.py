#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")] + [
    os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib")
    for macro in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]

# the synthesis front end of the flow, which leaves assertions out
SYNTHESIS_READ = "read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top dfa"

# make xsim-rtl reads the assertions and removes them after proc
ASSERTION_READ = "read_slang --top dfa"

# the self-test's functional change, in a copy of the changed rtl
FUNCTIONAL_CHANGE = ("dfa_window.sv", "    read_data <= bank_data;\n", "    read_data <= ~bank_data;\n")


def elaborate(rtl, files, out, name, read, after):
    libraries = "; ".join(f"read_liberty -lib {path}" for path in LIBERTY)
    sources = " ".join(os.path.join(rtl, os.path.relpath(path, "rtl")) for path in files)
    netlist = os.path.join(out, name + ".v")
    script = f"{libraries}; {read} {sources}; proc; {after}opt_clean; write_verilog -noattr {netlist}"
    done = subprocess.run(["yosys", "-q", "-l", os.path.join(out, name + ".log"), "-p", script],
                          stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    if done.returncode != 0 or not os.path.exists(netlist) or "module dfa(" not in open(netlist).read():
        print(f"COMPARE-RTL FAIL: {rtl} does not elaborate, see {out}/{name}.log")
        return None
    return open(netlist).read()


def first_difference(left, right):
    for number, (a, b) in enumerate(zip(left.splitlines(), right.splitlines()), 1):
        if a != b:
            return f"line {number}: {a.strip()!r} against {b.strip()!r}"
    return f"lengths {len(left.splitlines())} and {len(right.splitlines())} lines"


def main():
    parser = argparse.ArgumentParser(description="the rtl and a changed copy give the same design to synthesis")
    parser.add_argument("--reference", default=os.path.join(ROOT, "rtl"))
    parser.add_argument("--changed", required=True)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--selftest", action="store_true", help="a functional change in a copy must be found")
    arguments = parser.parse_args()
    files = json.load(open(arguments.design))["files"]
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    reference = elaborate(arguments.reference, files, out, "reference", SYNTHESIS_READ, "")
    changed = elaborate(arguments.changed, files, out, "changed", SYNTHESIS_READ, "")
    if reference is None or changed is None:
        return 1
    if reference != changed:
        print(f"COMPARE-RTL FAIL: the synthesis front end reads another design, {first_difference(reference, changed)}")
        return 1
    print(f"same design for synthesis: {len(reference.splitlines())} lines of elaborated netlist")

    # the assertions must also pass the reader that keeps them
    if elaborate(arguments.changed, files, out, "changed_assertions", ASSERTION_READ, "chformal -remove; ") is None:
        return 1
    print("assertions read and removed")

    if arguments.selftest:
        copy = os.path.join(out, "functional_change")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(arguments.changed, copy)
        name, old, new = FUNCTIONAL_CHANGE
        text = open(os.path.join(copy, name)).read()
        if text.count(old) != 1:
            print(f"COMPARE-RTL FAIL: self-test, the text to change is found {text.count(old)} times in {name}")
            return 1
        open(os.path.join(copy, name), "w").write(text.replace(old, new))
        faulty = elaborate(copy, files, out, "functional_change", SYNTHESIS_READ, "")
        if faulty is None:
            return 1
        if faulty == reference:
            print(f"COMPARE-RTL FAIL: self-test, a copy with {new.strip()!r} in {name} gives the same design")
            return 1
        print(f"self-test: a copy with {new.strip()!r} in {name} differs at {first_difference(reference, faulty)}")

    print("COMPARE-RTL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
