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
FLOP = re.compile(r"^sg13g2_s?df\w+$")
FLOP_OUTPUTS = ("Q", "Q_N")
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


def check_spare_flops(netlist, chains, prefix, expected=None):
    """Spare flops by name: in no chain, every input on the cluster's tie net, outputs open."""
    problems = []
    chained = {name for chain in chains for name in chain["flops"]}
    cluster_rule = re.compile(re.escape(prefix) + r"(\d+)_")
    spares = sorted((name for name, (cell, _) in netlist.cells.items()
                     if FLOP.match(cell) and name.lstrip("\\").startswith(prefix)),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    for name in spares:
        cell, pins = netlist.cells[name]
        match = cluster_rule.match(name.lstrip("\\"))
        ties = [netlist.cells.get(f"{prefix}{match[1]}_tie_low{index}") for index in range(3)] if match else []
        lows = {net for tie in ties if tie for net in tie[1].values() if net}
        low = pins.get("D", "") if pins.get("D", "") in lows else next(iter(sorted(lows)), "")
        if not low:
            problems.append(f"spare flop {name} has no tie cell {prefix}<cluster>_tie_low<n> with a net")
            continue
        if name in chained:
            problems.append(f"spare flop {name} is in a chain")
        inputs = {pin: net for pin, net in pins.items() if pin not in FLOP_OUTPUTS}
        for pin in sorted(set(inputs) | {"D", "CLK", "RESET_B"}):
            if inputs.get(pin) != low:
                problems.append(f"spare flop {name}: {pin} is on {inputs.get(pin) or 'no net'}, not on {low}")
        for pin in FLOP_OUTPUTS:
            if pins.get(pin):
                problems.append(f"spare flop {name}: {pin} drives {pins[pin]}")
        cluster = f"{prefix}{match[1]}_"
        for load, pin in netlist.loads.get(low, []):
            if not load.lstrip("\\").startswith(cluster):
                problems.append(f"tie net {low} of spare flop {name} reaches {load}/{pin}")
    if not spares:
        problems.append(f"no spare flop named {prefix}*")
    if expected is not None and len(spares) != expected:
        problems.append(f"{len(spares)} spare flops, expected {expected}")
    return spares, problems


def edit_instance(text, name, edit):
    """Copy of the netlist text with one instance's cell, name and pins passed through edit, or without it."""
    match = re.search(r"^\s*([A-Za-z_]\w*)\s+%s\s*\((.*?)\);" % re.escape(name), text, re.M | re.S)
    if not match:
        raise ValueError(f"selftest: instance {name} not found")
    edited = edit(match[1], name, match[2])
    instance = f"{edited[0]} {edited[1]} ({edited[2]});" if edited else ""
    return text[:match.start(1)] + instance + text[match.end():]


def set_pin(body, pin, net):
    body = re.sub(r"\.%s\(\s*(\\\S+|[^()\s]*)\s*\)\s*,?" % pin, "", body).strip().rstrip(",")
    if net is None:
        return body
    # an escaped name ends at white space
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    return f"{body}, {connection}" if body else connection


def spare_faults(netlist, chains, spares, prefix, expected):
    """Faulty copies of the netlist text, each with the problem that it must raise."""
    spare = spares[0]
    renamed = spare.lstrip("\\") + "_chained"
    low = netlist.cells[spare][1]["D"]
    first = chains[0]["flops"][0]
    logic, clock = netlist.cells[first][1]["D"], netlist.cells[first][1]["CLK"]

    def rewired(pin, net):
        return lambda cell, name, body: (cell, name, set_pin(body, pin, net))

    faults = [
        ("a spare flop's D on a logic net", r"D is on", spare, rewired("D", logic)),
        ("a spare flop's CLK on the clock tree", r"CLK is on", spare, rewired("CLK", clock)),
        ("a spare flop's RESET_B open", r"RESET_B is on no net", spare, rewired("RESET_B", None)),
        ("a spare flop's Q on a net", r"Q drives", spare, rewired("Q", "selftest_open")),
        ("a spare flop's Q_N on a net", r"Q_N drives", spare, rewired("Q_N", "selftest_open")),
        ("a chain flop named as a spare", r"is in a chain", first, lambda cell, name, body: (cell, renamed, body)),
        ("a logic input on a spare's tie net", r"tie net .* reaches", first, rewired("D", low)),
    ]
    if expected is not None:
        faults.append(("a missing spare flop", r"spare flops, expected", spare, lambda cell, name, body: None))
    return faults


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
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, whose flops stay out of the chains")
    parser.add_argument("--spare-flops", type=int, help="number of spare flops expected")
    parser.add_argument("--selftest", action="store_true", help="then run the spare checks on faulty copies")
    args = parser.parse_args()
    if (args.spare_flops is not None or args.selftest) and not args.spare_prefix:
        parser.error("--spare-flops and --selftest need --spare-prefix")
    try:
        text = Path(args.netlist).read_text()
        netlist = Netlist(text)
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
    spares, spare_problems = [], []
    if args.spare_prefix:
        spares, spare_problems = check_spare_flops(netlist, chains, args.spare_prefix, args.spare_flops)
        left = [name for name in left if name not in spares]
        shown = ", ".join(spares[:4]) + (", ..." if len(spares) > 4 else "")
        print(f"{len(spares)} spare flops apart from the chains ({shown})")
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
    problems += spare_problems
    if args.include:
        Path(args.include).write_text(bench_include(netlist, chains))
    if problems:
        print("SCAN TRACE FAIL: " + "; ".join(problems))
    else:
        print("SCAN TRACE PASS")
    if not args.selftest:
        return 1 if problems else 0

    # every faulty copy must fail on its own rule
    bad = 1 if problems else 0
    try:
        faults = spare_faults(netlist, chains, spares, args.spare_prefix, args.spare_flops)
    except (IndexError, KeyError) as error:
        print(f"selftest: fail, no faulty copy can be made ({error!r})")
        return 1
    for label, rule, name, edit in faults:
        try:
            copy = Netlist(edit_instance(text, name, edit))
            copy_chains, _ = trace(copy)
            found = check_spare_flops(copy, copy_chains, args.spare_prefix, args.spare_flops)[1]
        except (ValueError, KeyError) as error:
            found = [f"trace: {error}"]
        caught = [problem for problem in found if re.search(rule, problem)]
        if caught:
            print(f"selftest: {label}: fails as it should ({caught[0]})")
        else:
            bad += 1
            print(f"selftest: {label}: " + (f"fails on another rule only ({found[0]})" if found
                                            else "PASSES, which it must not"))
    print(f"selftest: {'pass' if not bad else 'fail'}")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
