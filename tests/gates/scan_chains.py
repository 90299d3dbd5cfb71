"""Trace the scan chains of a stitched netlist from scan_in to scan_out through SCD and Q."""

import argparse
import json
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
AND = re.compile(r"^sg13g2_and2_\d+$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|[\w$\[\]]+)\s*;", re.M)
SCAN_GATE = re.compile(r"^\\?scan_(in|out)_gate_\d+$")
CHAINS = 8


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.loads = {}
        self.driver = {}
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "inout"):
                continue
            pins = dict(PIN.findall(body))
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in ("Q", "X", "Y"):
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError("no cell instance found")
        # a port driven straight by a cell keeps that cell's net name, with an assign to the port
        self.ports = {net: port for port, net in ASSIGN.findall(text)}

    def follow(self, net, inverted=False, seen=None):
        """(scan flop, its inversion) that the net reaches through buffers and inverters, or the end port net."""
        seen = seen or set()
        if net in seen:
            raise ValueError(f"loop through net {net}")
        seen.add(net)
        found = []
        for name, pin in self.loads.get(net, []):
            cell, pins = self.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A":
                found += self.follow(pins["X"], inverted, seen)
            elif INVERTER.match(cell) and pin == "A":
                found += self.follow(pins["Y"], not inverted, seen)
            elif SCAN_GATE.match(name) and AND.match(cell) and pin == "A":
                found += self.follow(pins["X"], inverted, seen)
        match = re.fullmatch(r"scan_out\[(\d+)\]", self.ports.get(net, net))
        if match:
            found.append(("port", int(match[1]), inverted))
        return found


def trace(netlist):
    chains = []
    used = set()
    for index in range(CHAINS):
        flops = []
        inversions = []
        inverted = False
        net = f"scan_in[{index}]"
        while True:
            steps = netlist.follow(net, inverted)
            if len(steps) != 1:
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in steps) or "nothing"
                raise ValueError(f"chain {index}: after {len(flops)} flops, net {net} reaches {targets}")
            kind, name, inverted = steps[0]
            if kind == "port":
                if name != index:
                    raise ValueError(f"chain {index} ends at scan_out[{name}]")
                break
            if name in used:
                raise ValueError(f"chain {index}: flop {name} is already in a chain")
            used.add(name)
            flops.append(name)
            inversions.append(inverted)
            net = netlist.cells[name][1]["Q"]
        chains.append({"index": index, "length": len(flops), "flops": flops, "inverted_at_scd": inversions,
                       "inverted_at_out": inverted})
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    left = sorted(scan_flops - used)
    return chains, left


MACRO = re.compile(r"^RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_\w+$")


def bench_include(netlist, chains):
    """Verilog for the shift bench: the chain lengths and a task that loads every SRAM model with zeros."""
    lines = ["function integer chain_length(input integer index);", "  case (index)"]
    lines += [f"    {chain['index']}: chain_length = {chain['length']};" for chain in chains]
    lines += ["    default: chain_length = 0;", "  endcase", "endfunction", ""]
    lines += ["task load_memories;", "  integer word;", "  begin"]
    for name, (cell, _) in sorted(netlist.cells.items()):
        match = MACRO.match(cell)
        if not match:
            continue
        reference = "dut." + (name + " " if name.startswith("\\") else name)
        words = int(match[2])
        if match[1] == "1P":
            core = f"{reference}.i_SRAM_1P_behavioral_bm_bist"
            lines += [f"    for (word = 0; word < {words}; word = word + 1) {core}.memory[word] = 0;",
                      f"    {core}.dr_r = 0;"]
        else:
            core = f"{reference}.i_SRAM_2P_behavioral_bm_bist"
            lines += [f"    for (word = 0; word < {words}; word = word + 1) {core}.mem_arr[word] = 0;",
                      f"    {core}.dr_a_r = 0;", f"    {core}.dr_b_r = 0;"]
    lines += ["  end", "endtask", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="JSON file with the chains, in shift order")
    parser.add_argument("--include", help="Verilog include for the shift bench")
    args = parser.parse_args()
    try:
        netlist = Netlist(Path(args.netlist).read_text())
        chains, left = trace(netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1
    lengths = [chain["length"] for chain in chains]
    for chain in chains:
        flips = sum(chain["inverted_at_scd"])
        print(f"chain {chain['index']}: {chain['length']} flops, first {chain['flops'][0] if chain['flops'] else '-'}, "
              f"last {chain['flops'][-1] if chain['flops'] else '-'}, {flips} inverted inputs")
    print(f"{len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    Path(args.out).write_text(json.dumps(chains))
    problems = []
    if left:
        problems.append(f"{len(left)} scan flops in no chain, such as {left[0]}")
    if max(lengths) - min(lengths) > 1:
        problems.append(f"chains differ by {max(lengths) - min(lengths)} flops")
    if min(lengths) == 0:
        problems.append("an empty chain")
    ends = [chain["flops"][-1] for chain in chains if chain["flops"] and re.search(r"\.stage1(\[\d+\])?\$", chain["flops"][-1])]
    if ends:
        problems.append(f"a chain ends on the first stage of a synchronizer ({ends[0]})")
    if any(any(chain["inverted_at_scd"]) or chain["inverted_at_out"] for chain in chains):
        problems.append("a chain passes an inverter, which the shift bench does not model")
    if args.include:
        Path(args.include).write_text(bench_include(netlist, chains))
    if problems:
        print("SCAN TRACE FAIL: " + "; ".join(problems))
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
