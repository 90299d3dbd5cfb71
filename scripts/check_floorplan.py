import argparse
import fnmatch
import os
import re
import sys

import odb

SIDES = {
    "north": ["snap_valid", "snap_data*"],
    "west": ["bcast_in*"],
    "east": ["bcast_out*", "res_valid", "res_last", "res_data*", "res_ready"],
    "south": ["clk", "rst_n", "pclk", "presetn", "psel", "penable", "pwrite", "paddr*", "pwdata*", "pstrb*",
              "pprot*", "prdata*", "pready", "pslverr", "irq", "test_mode", "scan_en", "scan_in*", "scan_out*"],
}
PIN_EDGE = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "south",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "north",
}
# outline fixed at RTL freeze, um
DIE = (0.0, 0.0, 2762.88, 1387.26)
CORE = (9.60, 7.56, 2753.28, 1379.70)
CHANNEL = 60.0
CORRIDOR = 150.0
PASS_REACH = 500.0
TOP_LAYER = "TopMetal1"

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL {path}: missing")
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None or db.getChip() is None:
        sys.exit(f"FAIL {path}: cannot be read")
    return db.getChip().getBlock()


def settings(path):
    found = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    return found


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def side_of(pin, outline):
    gaps = {"west": pin[0] - outline[0], "south": pin[1] - outline[1],
            "east": outline[2] - pin[2], "north": outline[3] - pin[3]}
    return min(gaps, key=gaps.get)


def pin_edge(block, inst, outline):
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        rect = box(block, iterm.getBBox())
        xs.append((rect[0] + rect[2]) / 2)
        ys.append((rect[1] + rect[3]) / 2)
    centre = (sum(xs) / len(xs), sum(ys) / len(ys))
    return side_of([centre[0], centre[1], centre[0], centre[1]], outline)


def through_buffers(net):
    loads, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        ports += [bterm.getName() for bterm in current.getBTerms()]
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            scan_gate = re.match(r"scan_(in|out)_gate_\d+$", inst.getName()) and iterm.getMTerm().getName() == "A"
            if scan_gate or re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", inst.getMaster().getName()):
                output = inst.findITerm("X").getNet()
                if output is not None:
                    nets.append(output)
            else:
                loads.append(iterm)
    return loads, ports


def passthrough(block):
    first, second = [], []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None:
            continue
        if bterm.getName().startswith("bcast_in["):
            first += [it.getInst() for it in through_buffers(net)[0] if it.getMTerm().getName() == "D"]
        elif bterm.getName().startswith("bcast_out["):
            driver = [it for it in net.getITerms() if it.isOutputSignal()]
            while driver and re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", driver[0].getInst().getMaster().getName()):
                source = driver[0].getInst().findITerm("A").getNet()
                driver = [it for it in source.getITerms() if it.isOutputSignal()] if source else []
            second += [it.getInst() for it in driver]
    return first, second


def check_floorplan(block):
    die = box(block, block.getDieArea())
    core = box(block, block.getCoreArea())
    for name, found, fixed in (("die", die, DIE), ("core", core, CORE)):
        check(all(abs(a - b) < 0.005 for a, b in zip(found, fixed)),
              f"{name} {found} um differs from the fixed outline {list(fixed)} um")
    width, height = core[2] - core[0], core[3] - core[1]
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area += microns(block, master.getWidth()) * microns(block, master.getHeight())
    print(f"floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {width:.2f} x {height:.2f} um, "
          f"utilization {100.0 * area / (width * height):.1f}%")


def check_placed(block):
    core = box(block, block.getCoreArea())
    die = box(block, block.getDieArea())
    width, height = core[2] - core[0], core[3] - core[1]
    check(width > height and abs(width / height - 2.0) < 0.02,
          f"outline {width:.2f} x {height:.2f} um is not 2:1 with the long side east to west")

    # memories
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box(block, inst.getBBox()) for inst in macros}
    edges = {}
    for inst in macros:
        name = inst.getName()
        outline = boxes[name]
        edge = pin_edge(block, inst, outline)
        edges[name] = edge
        master = inst.getMaster().getName()
        if master in PIN_EDGE:
            check(edge == PIN_EDGE[master], f"{name} ({inst.getOrient()}) has its pins {edge}, expected {PIN_EDGE[master]}")
        flush = [abs(outline[0] - core[0]), abs(outline[1] - core[1]), abs(core[2] - outline[2]), abs(core[3] - outline[3])]
        check(min(flush) < 0.01, f"{name} is not flush with a core edge")

        channel = {"south": [outline[0], outline[1] - CHANNEL, outline[2], outline[1]],
                   "north": [outline[0], outline[3], outline[2], outline[3] + CHANNEL],
                   "west": [outline[0] - CHANNEL, outline[1], outline[0], outline[3]],
                   "east": [outline[2], outline[1], outline[2] + CHANNEL, outline[3]]}[edge]
        inside = channel[0] >= core[0] - 0.01 and channel[1] >= core[1] - 0.01 \
            and channel[2] <= core[2] + 0.01 and channel[3] <= core[3] + 0.01
        check(inside, f"{name} faces the core edge with its pins")
        for other, other_box in boxes.items():
            if other != name:
                check(not overlaps(channel, other_box), f"{name}: {other} lies within {CHANNEL:.0f} um of its pin edge")
    for name in boxes:
        for other in boxes:
            if name < other:
                check(not overlaps(boxes[name], boxes[other]), f"{name} overlaps {other}")

    # covariance pairs face each other
    covariance = sorted((b[1], n) for n, b in boxes.items()
                        if block.findInst(n).getMaster().getName() == "RM_IHPSG13_1P_64x64_c2_bm_bist")
    for lower, upper in zip(covariance[0::2], covariance[1::2]):
        check(edges[lower[1]] == "north" and edges[upper[1]] == "south",
              f"covariance banks {lower[1]} and {upper[1]} do not face each other")
        gap = boxes[upper[1]][1] - boxes[lower[1]][3]
        check(gap >= CHANNEL, f"channel between {lower[1]} and {upper[1]} is {gap:.1f} um")

    # pass-through corridor at mid height
    middle = (core[1] + core[3]) / 2
    corridor = [core[0], middle - CORRIDOR / 2, core[2], middle + CORRIDOR / 2]
    for name, outline in boxes.items():
        check(not overlaps(corridor, outline), f"{name} enters the pass-through corridor")

    first, second = passthrough(block)
    check(len(first) == 192 and len(second) == 192,
          f"pass-through stages hold {len(first)} and {len(second)} flops, expected 192 each")
    for inst in first:
        x = box(block, inst.getBBox())[2]
        check(x - core[0] <= PASS_REACH, f"{inst.getName()} lies {x - core[0]:.0f} um from the west edge")
    for inst in second:
        x = box(block, inst.getBBox())[0]
        check(core[2] - x <= PASS_REACH, f"{inst.getName()} lies {core[2] - x:.0f} um from the east edge")

    # pins by interface
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = [side for side, patterns in SIDES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        pins = list(bterm.getBPins())
        if not check(expected and pins, f"pin {name} has no side or no shape"):
            continue
        for bpin in pins:
            for shape in bpin.getBoxes():
                side = side_of(box(block, shape), die)
                check(side == expected[0], f"pin {name} on the {side} edge, expected {expected[0]}")

    # layers: nothing above TopMetal1
    tech = block.getTech()
    top = tech.findLayer(TOP_LAYER).getRoutingLevel()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                layer = shape.getTechLayer()
                check(layer.getRoutingLevel() <= top, f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if wire.isVia():
                    continue
                check(layer.getRoutingLevel() <= top, f"supply {net.getName()} has a shape on {layer.getName()}")

    return first + second


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None and not list(net.getBTerms()):
        drivers = [it.getInst() for it in net.getITerms() if it.isOutputSignal()]
        if not drivers or drivers[0].getMaster().getName().startswith("sg13g2_mux"):
            return None
        source = drivers[0].findITerm("CLK") or drivers[0].findITerm("A")
        net = source.getNet() if source else None
    return list(net.getBTerms())[0].getName() if net is not None else None


def check_chains(block, passthrough_flops, chains):
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst for inst in block.getInsts() if re.match(r"sg13g2_df", inst.getMaster().getName())]
    excluded = {inst.getName() for inst in passthrough_flops}
    check({inst.getName() for inst in plain} == excluded,
          f"{len(plain)} flops without scan, expected exactly the {len(excluded)} pass-through flops")

    test_mode_nets = set()
    port = block.findBTerm("test_mode")
    pending = [port.getNet()] if port is not None and port.getNet() is not None else []
    while pending:
        net = pending.pop()
        test_mode_nets.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isOutputSignal() and re.match(r"sg13g2_buf_\d+$", iterm.getInst().getMaster().getName()):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    pending.append(output)
    lengths = []
    seen = set()
    for index in range(chains):
        port = block.findBTerm(f"scan_in[{index}]")
        if not check(port is not None and port.getNet() is not None, f"scan_in[{index}] drives nothing"):
            continue
        net = port.getNet()
        length = 0
        while True:
            loads = [it for it in through_buffers(net)[0] if it.getMTerm().getName() == "SCD"]
            if not loads:
                break
            if not check(len(loads) == 1, f"chain {index} forks at net {net.getName()}"):
                break
            inst = loads[0].getInst()
            if not check(inst.getName() not in seen, f"chain {index} loops at {inst.getName()}"):
                break
            seen.add(inst.getName())
            check(inst.getName() not in excluded, f"chain {index} runs through pass-through flop {inst.getName()}")
            length += 1
            net = inst.findITerm("Q").getNet()
            if net is None:
                break
        loads, ends = through_buffers(net) if net is not None else ([], [])
        check(f"scan_out[{index}]" in ends, f"chain {index} does not end on scan_out[{index}]")
        for end in ("in", "out"):
            gate = block.findInst(f"scan_{end}_gate_{index}")
            held = gate.findITerm("B").getNet() if gate is not None else None
            check(held is not None and held.getName() in test_mode_nets,
                  f"scan_{end}[{index}] is not gated by test_mode")
        lengths.append(length)
        if not check(length > 0, f"chain {index} holds no flop"):
            continue
        check(not (len(loads) == 1 and loads[0].getMTerm().getName() == "D"),
              f"chain {index} ends on {inst.getName()}, which feeds one flop alone like a synchronizer's first stage")
        check(clock_port(inst) == "clk", f"chain {index} ends on {inst.getName()}, which is not on the core clock")
    check(len(lengths) == chains, f"{len(lengths)} chains traced, expected {chains}")
    if lengths:
        check(max(lengths) - min(lengths) <= 1, f"chains from {min(lengths)} to {max(lengths)} flops")
    check(len(seen) == len(scan_flops), f"{len(scan_flops) - len(seen)} scan flops are in no chain")
    print(f"scan: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(excluded)} pass-through flops left out")


def check_routed(path):
    if not os.path.isfile(path):
        check(False, f"{path}: missing")
        return
    with open(path) as source:
        text = source.read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not check(nets is not None, f"{path}: no NETS section"):
        return
    allowed = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    layers = {}
    for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets.group(1)):
        layers[layer] = layers.get(layer, 0) + 1
    check(layers, f"{path}: no routed signal wires")
    for layer, count in sorted(layers.items()):
        check(layer in allowed, f"{count} signal wire segments on {layer}")
    print("routing: signal segments by layer " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/dfa/2_floorplan.odb")
    parser.add_argument("--placed", default="build/dfa/5_place.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--routed", help="routed DEF, whose signal wires must stay on Metal1 to TopMetal1")
    args = parser.parse_args()

    config = settings(args.config)
    check(config.get("GPL_TIMING_DRIVEN") == "0", "timing-driven placement is on, which scan flops on IHP do not allow")
    check(config.get("SCAN_CHAINS") == "8", f"SCAN_CHAINS is {config.get('SCAN_CHAINS')}, target 8")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(config.get(key) in order, f"{key} is {config.get(key)}, outside Metal1 to TopMetal1")

    check_floorplan(load(args.floorplan))
    placed = load(args.placed)
    check_floorplan(placed)
    flops = check_placed(placed)
    check_chains(placed, flops, int(config.get("SCAN_CHAINS", "8")))
    if args.routed:
        check_routed(args.routed)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("floorplan: outline, memories, corridor, pins, layers and scan chains meet their targets")


if __name__ == "__main__":
    main()
