import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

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
# spares keep out of the corridor as built and of the rows' halo around each memory
SPARE_CORRIDOR = 162.0
MACRO_HALO = (4.8, 3.78)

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


def unload(block):
    odb.dbDatabase.destroy(block.getDataBase())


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


def check_chains(block, passthrough_flops, chains, spare_prefix=None):
    insts = list(block.getInsts())
    cells = [inst for inst in insts if not (spare_prefix and inst.getName().startswith(spare_prefix))]
    scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")]
    plain = [inst for inst in cells if re.match(r"sg13g2_df", inst.getMaster().getName())]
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
            check(not (spare_prefix and inst.getName().startswith(spare_prefix)),
                  f"chain {index} runs through spare {inst.getName()}")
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
    spares = len(insts) - len(cells)
    print(f"scan: {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(excluded)} pass-through flops left out" + (f", {spares} spare cells apart" if spare_prefix else ""))


def spare_clusters(block, prefix):
    clusters = {}
    macros = []
    name_rule = re.compile(re.escape(prefix) + r"(\d+)_([a-z]\w*)$")
    for inst in block.getInsts():
        name = inst.getName()
        if inst.getMaster().isBlock():
            macros.append(inst)
        if not name.startswith(prefix):
            continue
        match = name_rule.match(name)
        if check(match, f"spare {name} is not named {prefix}<cluster>_<cell>"):
            clusters.setdefault(int(match[1]), {})[match[2]] = inst
    return clusters, macros


def spare_places(block, prefix):
    return {inst.getName(): (inst.getLocation(), inst.getOrient(), box(block, inst.getBBox())[:2])
            for inst in block.getInsts() if inst.getName().startswith(prefix)}


def check_spares(block, reference, prefix, counts, grid=None):
    clusters, macros = spare_clusters(block, prefix)
    found = Counter(inst.getMaster().getName() for cells in clusters.values() for inst in cells.values())
    for master in sorted(set(counts) | set(found)):
        check(found[master] == counts.get(master, 0),
              f"{found[master]} spares of {master}, expected {counts.get(master, 0)}")
    by_master = ", ".join(f"{master} {found[master]}" for master in sorted(found))
    print(f"spares: {len(clusters)} clusters, by master {by_master or 'none'}")

    core = box(block, block.getCoreArea())
    middle = (core[1] + core[3]) / 2
    corridor = [core[0], middle - SPARE_CORRIDOR / 2, core[2], middle + SPARE_CORRIDOR / 2]
    keepouts = []
    for inst in macros:
        outline = box(block, inst.getBBox())
        keepouts.append((inst.getName(), [outline[0] - MACRO_HALO[0], outline[1] - MACRO_HALO[1],
                                          outline[2] + MACRO_HALO[0], outline[3] + MACRO_HALO[1]]))
    centres = []
    per_cluster = min((count for count in counts.values() if count), default=1)
    each = Counter({master: count // per_cluster for master, count in counts.items() if count})
    for index, cells in sorted(clusters.items()):
        masters = Counter(inst.getMaster().getName() for inst in cells.values())
        check(masters == each, f"spare cluster {index} holds "
              + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))

        # each tie-low cell drives its own net, which reaches only the cluster's inputs
        own = {(inst.getName(), iterm.getMTerm().getName()) for kind, inst in cells.items()
               if not kind.startswith("tie") for iterm in inst.getITerms() if iterm.isInputSignal()}
        lows = set()
        for kind, tie in sorted(cells.items()):
            if not kind.startswith("tie_low"):
                continue
            outputs = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()]
            low = outputs[0].getNet() if len(outputs) == 1 else None
            expected = f"{prefix}{index}_low{kind[len('tie_low'):]}"
            if not check(low is not None, f"{tie.getName()} drives no tie net"):
                continue
            check(low.getName() == expected, f"{tie.getName()} drives {low.getName()}, expected {expected}")
            check(not list(low.getBTerms()), f"tie net {low.getName()} reaches a port")
            lows.add(low.getName())
            for iterm in low.getITerms():
                pin = (iterm.getInst().getName(), iterm.getMTerm().getName())
                check(pin in own or iterm.getInst() == tie, f"tie net {low.getName()} reaches {pin[0]}/{pin[1]}")
        for kind, inst in sorted(cells.items()):
            name = inst.getName()
            check(kind.startswith("tie") or inst.isDoNotTouch(), f"spare {name} has no dont_touch")
            for iterm in inst.getITerms():
                pin = iterm.getMTerm().getName()
                net = iterm.getNet()
                if iterm.isInputSignal():
                    check(net is not None and net.getName() in lows,
                          f"spare {name}/{pin} is on {net.getName() if net else 'no net'}, not on a tie net of its cluster")
                elif iterm.isOutputSignal() and not kind.startswith("tie_low"):
                    check(net is None, f"spare {name}/{pin} drives {net.getName() if net else ''}")

            # where the placement stage put it, clear of the memories and the corridor
            where = box(block, inst.getBBox())
            check(inst.isPlaced(), f"spare {name} is {inst.getPlacementStatus()}")
            if check(name in reference, f"spare {name} is not in the placed database"):
                location, orient, corner = reference[name]
                check(location == inst.getLocation() and orient == inst.getOrient(),
                      f"spare {name} moved from {corner} {orient} to {where[:2]} {inst.getOrient()} after placement")
            for macro, keepout in keepouts:
                check(not overlaps(where, keepout), f"spare {name} at {where[:2]} lies over memory {macro} or its halo")
            check(not overlaps(where, corridor), f"spare {name} at {where[:2]} lies in the pass-through corridor")
            check(core[0] <= where[0] and core[1] <= where[1] and where[2] <= core[2] and where[3] <= core[3],
                  f"spare {name} at {where[:2]} lies outside the core")
        outlines = [box(block, inst.getBBox()) for inst in cells.values()]
        centres.append((sum(b[0] + b[2] for b in outlines) / (2 * len(outlines)),
                        sum(b[1] + b[3] for b in outlines) / (2 * len(outlines))))
    for name in sorted(reference):
        check(block.findInst(name) is not None, f"spare {name} of the placed database is gone")

    if grid:
        columns, rows = grid
        tiles = Counter((min(int((x - core[0]) / (core[2] - core[0]) * columns), columns - 1),
                         min(int((y - core[1]) / (core[3] - core[1]) * rows), rows - 1)) for x, y in centres)
        for row in reversed(range(rows)):
            print(f"spares: clusters by area, row {row} from the south, west to east: "
                  + " ".join(str(tiles[(column, row)]) for column in range(columns)))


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


def logic_net(block, prefix):
    for inst in block.getInsts():
        if inst.getName().startswith(prefix) or inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                return inst, iterm.getNet()
    raise RuntimeError("no logic net found")


def rewire(iterm, net):
    inst = iterm.getInst()
    held = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    iterm.disconnect()
    if net is not None:
        iterm.connect(net)
    inst.setDoNotTouch(held)


def move(inst, x, y):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus(status)


def spare_faults(prefix, reference):
    """Faulty copies of the final database, each with the failure that it must raise."""
    name_rule = re.compile(re.escape(prefix) + r"(\d+)_([a-z]\w*)$")
    names = []
    for name in reference:
        match = name_rule.match(name)
        if match:
            names.append((int(match[1]), match[2], name))
    names.sort()
    if not names:
        raise ValueError("no spare in the placed database to make faulty copies from")
    cluster = names[0][0]
    tie_name = f"{prefix}{cluster}_tie_low0"
    gate_name = min(name for index, kind, name in names if index == cluster and not kind.startswith("tie"))

    def gate(block):
        inst = block.findInst(gate_name)
        if inst is None:
            raise ValueError(f"{gate_name} not found")
        return inst

    def tie_net(block):
        tie = block.findInst(tie_name)
        outputs = [it for it in tie.getITerms() if it.isOutputSignal()] if tie else []
        if not outputs or outputs[0].getNet() is None:
            raise ValueError(f"{tie_name} drives no net")
        return outputs[0].getNet()

    def input_on_logic(block):
        inst = gate(block)
        rewire([it for it in inst.getITerms() if it.isInputSignal()][0], logic_net(block, prefix)[1])

    def output_on_net(block):
        inst = gate(block)
        rewire([it for it in inst.getITerms() if it.isOutputSignal()][0], odb.dbNet.create(block, "selftest_open"))

    def tie_feeds_logic(block):
        driver = logic_net(block, prefix)[0]
        load = [it for it in driver.getITerms() if it.isInputSignal()][0]
        rewire(load, tie_net(block))

    def moved(block):
        inst = gate(block)
        x, y = inst.getLocation()
        move(inst, x + block.getRows()[0].getSite().getWidth(), y)

    def missing(block):
        inst = gate(block)
        inst.setDoNotTouch(False)
        odb.dbInst.destroy(inst)

    def extra(block):
        inst = odb.dbInst.create(block, gate(block).getMaster(), f"{prefix}{names[-1][0] + 1}_extra")
        inst.setLocation(*gate(block).getLocation())
        inst.setPlacementStatus("PLACED")

    def touchable(block):
        gate(block).setDoNotTouch(False)

    def over_memory(block):
        macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
        x, y = macro.getLocation()
        move(gate(block), x + 20 * block.getDbUnitsPerMicron(), y + 20 * block.getDbUnitsPerMicron())

    def in_corridor(block):
        core = block.getCoreArea()
        inst = gate(block)
        move(inst, inst.getLocation()[0], (core.yMin() + core.yMax()) // 2)

    return [
        ("a spare input on a logic net", r"is on .*, not on", input_on_logic),
        ("a spare output on a net", r"drives selftest_open", output_on_net),
        ("a tie net that feeds a logic cell", r"tie net .* reaches", tie_feeds_logic),
        ("a spare moved by one site", r"moved from", moved),
        ("a missing spare", r"spares of .*, expected", missing),
        ("an extra spare", r"spares of .*, expected", extra),
        ("a spare without dont_touch", r"has no dont_touch", touchable),
        ("a spare over a memory", r"over memory", over_memory),
        ("a spare in the pass-through corridor", r"pass-through corridor", in_corridor),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", default="build/dfa/2_floorplan.odb")
    parser.add_argument("--placed", default="build/dfa/5_place.odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--routed", help="routed DEF, whose signal wires must stay on Metal1 to TopMetal1")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells, which are counted and held apart")
    parser.add_argument("--spare-count", action="append", default=[], metavar="MASTER=COUNT",
                        help="spares expected of a master, one of each in every cluster")
    parser.add_argument("--spares-placed", metavar="ODB", help="database of the stage that placed the spares")
    parser.add_argument("--spare-grid", metavar="COLUMNSxROWS", help="also count the clusters by area")
    parser.add_argument("--selftest", action="store_true", help="then run the spare checks on faulty copies")
    args = parser.parse_args()
    counts = {}
    for item in args.spare_count:
        master, _, count = item.partition("=")
        if not count.isdigit():
            parser.error(f"--spare-count {item}: expected MASTER=COUNT")
        counts[master] = int(count)
    spare_options = [args.spare_prefix, counts, args.spares_placed]
    if any(spare_options) and not all(spare_options):
        parser.error("--spare-prefix, --spare-count and --spares-placed go together")
    if args.selftest and not args.spare_prefix:
        parser.error("--selftest needs the spare options")
    grid = None
    if args.spare_grid:
        match = re.fullmatch(r"(\d+)x(\d+)", args.spare_grid)
        if not match or not args.spare_prefix:
            parser.error("--spare-grid takes COLUMNSxROWS, with the spare options")
        grid = (int(match[1]), int(match[2]))

    config = settings(args.config)
    check(config.get("GPL_TIMING_DRIVEN") == "0", "timing-driven placement is on, which scan flops on IHP do not allow")
    check(config.get("SCAN_CHAINS") == "8", f"SCAN_CHAINS is {config.get('SCAN_CHAINS')}, target 8")
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(config.get(key) in order, f"{key} is {config.get(key)}, outside Metal1 to TopMetal1")

    floorplan = load(args.floorplan)
    check_floorplan(floorplan)
    unload(floorplan)
    placed = load(args.placed)
    check_floorplan(placed)
    flops = check_placed(placed)
    check_chains(placed, flops, int(config.get("SCAN_CHAINS", "8")), args.spare_prefix)
    if args.spare_prefix:
        reference_block = load(args.spares_placed)
        reference = spare_places(reference_block, args.spare_prefix)
        unload(reference_block)
        check_spares(placed, reference, args.spare_prefix, counts, grid)
    if args.routed:
        check_routed(args.routed)

    for failure in failures:
        print(f"FAIL {failure}")
    if not failures:
        print("floorplan: outline, memories, corridor, pins, layers and scan chains meet their targets"
              + (", and the spares are counted, unconnected and in place" if args.spare_prefix else ""))
    if not args.selftest:
        sys.exit(1 if failures else 0)

    # every faulty copy must fail its own rule
    bad = 1 if failures else 0
    unload(placed)
    try:
        faults = spare_faults(args.spare_prefix, reference)
    except ValueError as error:
        print(f"selftest: fail, {error}")
        sys.exit(1)
    for label, rule, fault in faults:
        block = load(args.placed)
        try:
            fault(block)
        except (ValueError, RuntimeError, KeyError) as error:
            bad += 1
            print(f"selftest: {label}: the copy cannot be made ({error})")
            unload(block)
            continue
        failures.clear()
        with open(os.devnull, "w") as quiet:
            stdout, sys.stdout = sys.stdout, quiet
            try:
                check_spares(block, reference, args.spare_prefix, counts)
            finally:
                sys.stdout = stdout
        caught = [failure for failure in failures if re.search(rule, failure)]
        if caught:
            print(f"selftest: {label}: fails as it should ({caught[0]})")
        else:
            bad += 1
            print(f"selftest: {label}: " + (f"fails on another rule only ({failures[0]})" if failures
                                            else "PASSES, which it must not"))
        unload(block)
    print(f"selftest: {'pass' if not bad else 'fail'}")
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
