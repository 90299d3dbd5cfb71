#!/usr/bin/env python3
"""Port timing of dfa by interface from a sign-off run's func timing tables:
worst setup and hold slack at the ports, and the clock arrival at the
registers that the ports reach, at each corner. Prints a reStructuredText
table for the integration notes."""
import argparse
import fnmatch
import os
import sys

CORNERS = [("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")]
INTERFACES = [
    ("snapshot", "input", ["snap_valid", "snap_data[[]*"]),
    ("broadcast in", "input", ["bcast_in[[]*"]),
    ("broadcast out", "output", ["bcast_out[[]*"]),
    ("result out", "output", ["res_valid", "res_last", "res_data[[]*"]),
    ("result ready", "input", ["res_ready"]),
    ("APB in", "input", ["psel", "penable", "pwrite", "paddr[[]*", "pwdata[[]*", "pstrb[[]*", "pprot[[]*"]),
    ("APB out", "output", ["prdata[[]*", "pready", "pslverr", "irq"]),
]


def interface_of(port):
    for name, direction, patterns in INTERFACES:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return None


def read_table(path):
    if not os.path.isfile(path):
        sys.exit(f"port_timing: FAIL missing {path}")
    slacks, latency = [], {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) >= 7:
                slacks.append((fields[1], fields[3] == "1", float(fields[4]), fields[5], fields[6]))
            elif fields[0] == "sink" and len(fields) == 4:
                latency[fields[2]] = float(fields[3])
    if not slacks or not latency:
        sys.exit(f"port_timing: FAIL no slack or sink rows in {path}")
    return slacks, latency


def clock_pin(pin):
    return pin.rsplit("/", 1)[0] + "/CLK"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="the sign-off's timing/func folder")
    args = parser.parse_args()

    figures = {}
    for corner, folder in CORNERS:
        slacks, latency = read_table(os.path.join(args.timing, folder, "sta.tsv"))
        for role, is_port, slack, end, start in slacks:
            port, register = (end, start) if is_port else (start, end)
            name = interface_of(port)
            if name is None:
                continue
            entry = figures.setdefault((name, corner), {"max": [], "min": [], "clock": []})
            entry[role].append(slack)
            if clock_pin(register) in latency:
                entry["clock"].append(latency[clock_pin(register)])
    missing = [(name, corner) for name, _, _ in INTERFACES for corner, _ in CORNERS
               if not all(figures.get((name, corner), {}).get(key) for key in ("max", "min", "clock"))]
    if missing:
        sys.exit(f"port_timing: FAIL no figures for {missing}")

    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Interface\n     - Setup slack, slow\n     - Hold slack, fast"
          + "".join(f"\n     - Register clock, {corner}" for corner, _ in CORNERS))
    for name, _, _ in INTERFACES:
        setup = min(figures[(name, "slow")]["max"])
        hold = min(figures[(name, "fast")]["min"])
        clocks = [figures[(name, corner)]["clock"] for corner, _ in CORNERS]
        print(f"   * - {name}\n     - {setup:.3f} ns\n     - {hold:.3f} ns"
              + "".join(f"\n     - {min(c):.3f} to {max(c):.3f} ns" for c in clocks))


if __name__ == "__main__":
    main()
