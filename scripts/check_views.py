#!/usr/bin/env python3
"""Hold the hand-off views of dfa to the final layout and netlist.

Checks, each of which fails the run:
  - LEF abstract against the final DEF: die size, the set of pins, each pin's
    direction and use, and each signal pin's layer, rectangle and position
    (the DEF pin's placed shape, orientation N) and the die edge it sits on;
    obstructions on every routing layer from Metal1 to TopMetal1 and no shape
    on TopMetal2.
  - netlist view against the LEF: the same signal port bits and directions.
  - each Liberty view against the netlist view: one cell named dfa, the same
    port bits and directions, clock pins marked as clocks, the corner's
    temperature and voltage, and every output pin with a clock-to-output arc.

  - with --ports and --signoff, each Liberty view's arc values against the
    port timing of the session that wrote it (the views script's table of
    each port bit's slack), and that table against the sign-off's port timing
    at the same corner, within the tolerances below.
  - with --odb, each LEF pin's antenna lines against values measured on the
    final database in openroad -python: the gate area (ANTENNAGATEAREA) and
    diffusion area (ANTENNADIFFAREA) of the masters' pins on its net, and
    the net's wire area by routing layer (ANTENNAPARTIALMETALAREA) and via
    cut area by cut layer (ANTENNAPARTIALCUTAREA). A pin must carry exactly
    the statements whose measured value is above zero, each within
    ANTENNA_TOLERANCE. A LEF with antenna lines and no --odb fails.

Tolerances, in ns. A setup or hold arc of an input equals the session's slack
with the external delay at 0 (setup: period - setup uncertainty - slack; hold:
- slack - hold uncertainty) within MODEL_TOLERANCE. A clock-to-output arc, read
at the SDC's load on the port, equals the session's latest arrival within
OUTPUT_TOLERANCE: the table's index is the whole net's capacitance, and the
port net's own wire inside the block is not added here. The session's slack
at each port with the SDC's delays lies at most SIGNOFF_ABOVE above and at
most SIGNOFF_BELOW below the sign-off's: the sign-off drives every input,
clock ports too, with the SDC's driving cell, which the views leave to the
chip, and applies the SDC's 5% derate, which the arcs leave out. The sign-off lists each endpoint's worst path, so an input is compared
where it starts one of those; every output with an arc is compared. rst_n and
presetn, bounded by a maximum delay and not by a clock edge, get no numeric
comparison. Antenna areas, in um2, agree within ANTENNA_TOLERANCE, below the
area of one 5 nm grid step of the narrowest wire (0.0008 um2 on Metal1) and
far below any cell pin's gate or diffusion area: both sides add up exact
grid rectangles and the kit's LEF areas, so the tolerance only takes up
float sums and the LEF's printed digits. A file that is missing or a line
that it can't read fails the run.

--selftest runs the checks on the given views, then on copies with one fault
each (a moved pin, a changed layer, a dropped Liberty pin, a renamed netlist
port, a wrong corner voltage, TopMetal2 in the LEF, no clock-to-output arc,
a setup arc 50 ps off, the fast corner's port timing given as the slow one,
the fast corner's sign-off timing given as the slow one, and with --odb a
gate area 0.001 um2 larger, a wire area 0.001 um2 smaller, a Via2 area one
cut smaller, a pin's antenna lines removed, one layer's wire area removed,
a Metal3 area given on Metal5, an output's diffusion area removed, a gate
area on an output that reaches no gate, antenna lines on VDD, and two pins'
lines swapped), and fails unless the good views pass and every faulty copy
fails.
"""
import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile

CORNERS = {
    "slow": (125.0, 1.08),
    "typ": (25.0, 1.20),
    "fast": (-40.0, 1.32),
}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CLOCKS = {"clk", "pclk"}
MODEL_TOLERANCE = 0.005
OUTPUT_TOLERANCE = 0.10
SIGNOFF_ABOVE = 0.60
SIGNOFF_BELOW = 0.10
BOUNDED = {"rst_n", "presetn"}
ANTENNA_TOLERANCE = 0.0005
ANTENNA_LINES = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAGATEAREA")
WIRE_OPCODE = 0x1F
WIRE_OPERAND = 11
WIRE_RECT = 14
DATABASE_TIMEOUT = 1800


class ViewError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"cannot read {path}: {error}")


def parse_lef(text):
    """Returns (size, pins, obstruction layers, all layers named)."""
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise ViewError("LEF: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+(\S+)\s*$", text, re.M | re.S):
        name, body, end = match.group(1), match.group(2), match.group(3)
        if end != name:
            raise ViewError(f"LEF: pin {name} ends as {end}")
        direction = re.search(r"DIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"USE\s+(\w+)\s*;", body)
        shapes = []
        antenna = {}
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ANTENNA_LINES:
                if words[-1] != ";" or len(words) not in (3, 5) or (len(words) == 5 and words[2] != "LAYER"):
                    raise ViewError(f"LEF: pin {name}: cannot read '{line.strip()}'")
                key = (words[0], words[3] if len(words) == 5 else None)
                if key in antenna:
                    raise ViewError(f"LEF: pin {name}: {' '.join(w for w in key if w)} twice")
                try:
                    antenna[key] = float(words[1])
                except ValueError:
                    raise ViewError(f"LEF: pin {name}: cannot read '{line.strip()}'")
            elif words == ["ANTENNAMODEL", "OXIDE1", ";"]:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 6:
                    raise ViewError(f"LEF: pin {name}: cannot read '{line.strip()}'")
                shapes.append((layer, tuple(round(float(w), 3) for w in words[1:5])))
            elif words[0] not in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                raise ViewError(f"LEF: pin {name}: cannot read '{line.strip()}'")
        if not direction or not use or not shapes:
            raise ViewError(f"LEF: pin {name} lacks direction, use or shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1), "shapes": shapes, "antenna": antenna}
    obs = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    if not obs:
        raise ViewError("LEF: no OBS")
    obs_layers = set(re.findall(r"LAYER\s+(\S+)\s*;", obs.group(1)))
    return (float(size.group(1)), float(size.group(2))), pins, obs_layers, set(re.findall(r"LAYER\s+(\S+)", text))


def parse_def(text):
    """Returns (die, pins) with shapes in microns, placed."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        raise ViewError("DEF: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(v) / scale for v in die.groups())
    if (x0, y0) != (0, 0):
        raise ViewError("DEF: die does not start at the origin")
    pins = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)(.*)", entry, re.S)
        if not head:
            raise ViewError(f"DEF: cannot read pin '{entry[:80]}'")
        name, rest = head.group(1), head.group(3)
        direction = re.search(r"\+ DIRECTION (\w+)", rest)
        use = re.search(r"\+ USE (\w+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest)
        if not direction or not place or not layers:
            raise ViewError(f"DEF: pin {name} lacks direction, placement or shape")
        if place.group(3) != "N":
            raise ViewError(f"DEF: pin {name} has orientation {place.group(3)}, which this check does not read")
        px, py = int(place.group(1)), int(place.group(2))
        shapes = [(layer, tuple(round((int(v) + (px if i % 2 == 0 else py)) / scale, 3)
                                for i, v in enumerate(box)))
                  for layer, *box in layers]
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL",
                      "shapes": shapes}
    if len(pins) != int(section.group(1)):
        raise ViewError(f"DEF: {len(pins)} pins read, the section says {section.group(1)}")
    return (x1, y1), pins


def edge_of(box, die):
    x0, y0, x1, y1 = box
    sides = [side for side, on in (("west", x0 <= 0), ("east", x1 >= die[0]),
                                    ("south", y0 <= 0), ("north", y1 >= die[1])) if on]
    return sides


def parse_netlist(text):
    """Returns {bit: direction} of the top module dfa."""
    module = re.search(r"^module dfa \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ViewError("netlist: no module dfa")
    names = [n.strip() for n in module.group(1).split(",")]
    bits = {}
    for kind, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", module.group(2), re.M):
        if width:
            high, low = (int(v) for v in re.findall(r"\d+", width))
            for i in range(min(high, low), max(high, low) + 1):
                bits[f"{name}[{i}]"] = kind
        else:
            bits[name] = kind
    declared = {b.split("[")[0] for b in bits}
    if declared != set(names):
        raise ViewError(f"netlist: ports {sorted(set(names) ^ declared)[:5]} declared or listed only once")
    return bits


def parse_liberty(text):
    """Returns (cell names, nominal temperature and voltage, {pin: info})."""
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    temp = re.search(r"nom_temperature\s*:\s*(-?[\d.]+)\s*;", text)
    volt = re.search(r"nom_voltage\s*:\s*(-?[\d.]+)\s*;", text)
    if not temp or not volt:
        raise ViewError("Liberty: no nom_temperature or nom_voltage")
    pins = {}
    starts = [m for m in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)\s*;", body)
        if not direction:
            raise ViewError(f"Liberty: pin {match.group(1)} has no direction")
        pins[match.group(1)] = {
            "direction": direction.group(1),
            "clock": re.search(r"clock\s*:\s*true\s*;", body) is not None,
            "types": re.findall(r"timing_type\s*:\s*(\w+)\s*;", body),
        }
    return cells, (float(temp.group(1)), float(volt.group(1))), pins


def braced(text, start):
    """The text inside the braces that open at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ViewError("Liberty: unbalanced braces")


def numbers(text):
    try:
        return [float(v) for v in text.split(",")]
    except ValueError:
        raise ViewError(f"Liberty: cannot read the numbers {text[:60]}")


def liberty_arcs(text):
    """Returns {pin: [(related pin, timing type, {table: (index, values)})]}."""
    arcs = {}
    for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M):
        body = braced(text, match.end() - 1)
        found = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            group = braced(body, timing.end() - 1)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", group)
            if not kind:
                raise ViewError(f"Liberty: pin {match.group(1)} has a timing group without a type")
            tables = {}
            for table in re.finditer(r"(\w+)\s*\(\s*\w+\s*\)\s*\{", group):
                inner = braced(group, table.end() - 1)
                index = re.search(r'index_1\s*\(\s*"([^"]+)"\s*\)', inner)
                values = re.search(r'values\s*\(\s*"([^"]+)"\s*\)', inner)
                if not values:
                    raise ViewError(f"Liberty: pin {match.group(1)} table {table.group(1)} has no values")
                tables[table.group(1)] = (numbers(index.group(1)) if index else None, numbers(values.group(1)))
            found.append((related.group(1) if related else None, kind.group(1), tables))
        arcs[match.group(1)] = found
    return arcs


def at(table, point):
    """A one-dimensional table read at point, linear between its indices."""
    index, values = table
    if index is None:
        return values[0]
    if len(index) != len(values) or len(index) < 2:
        raise ViewError("Liberty: a table whose index and values differ in length")
    k = 1
    while k < len(index) - 1 and index[k] < point:
        k += 1
    return values[k - 1] + (values[k] - values[k - 1]) * (point - index[k - 1]) / (index[k] - index[k - 1])


def parse_sdc(text):
    """Periods, setup and hold uncertainties and output loads of a written SDC."""
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock -name (\w+) -period ([\d.]+)", text, re.M)}
    uncertainty = {}
    for role, value, name in re.findall(r"^set_clock_uncertainty -(setup|hold) ([\d.]+) (\w+)$", text, re.M):
        uncertainty[(role, name)] = float(value)
    loads = {}
    for value, port in re.findall(r"^set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]", text, re.M):
        loads[port] = float(value)
    if set(periods) != CLOCKS:
        raise ViewError(f"SDC: clocks {sorted(periods)}, wanted {sorted(CLOCKS)}")
    for name in CLOCKS:
        for role in ("setup", "hold"):
            if (role, name) not in uncertainty:
                raise ViewError(f"SDC: no {role} uncertainty on {name}")
    if not loads:
        raise ViewError("SDC: no output loads")
    return periods, uncertainty, loads


def parse_ports(text):
    """The views script's port table: {bit: (direction, clock, slack max, slack min,
    slack max and min with the external delays at 0)}."""
    rows = {}
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise ViewError(f"port table line {number}: {len(fields)} fields, wanted 7")
        try:
            values = [None if v == "-" else float(v) for v in fields[3:]]
        except ValueError:
            raise ViewError(f"port table line {number}: cannot read {fields[3:]}")
        rows[fields[0]] = (fields[1], fields[2], *values)
    if not rows:
        raise ViewError("port table: no rows")
    return rows


def parse_signoff(text):
    """The sign-off's sta.tsv: worst slack a port, {(bit, max|min): slack}, for outputs
    as endpoints and for inputs as the start of an endpoint's worst path."""
    slacks = {}
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ViewError(f"sign-off timing: a slack row of {len(fields)} fields")
        try:
            value = float(fields[4])
        except ValueError:
            raise ViewError(f"sign-off timing: cannot read the slack {fields[4]}")
        port = fields[5] if fields[3] == "1" else fields[6]
        if fields[3] != "1" and "/" in port:
            continue
        key = (port, fields[1])
        slacks[key] = min(slacks.get(key, value), value)
    if not slacks:
        raise ViewError("sign-off timing: no slack rows")
    return slacks


def check_timing(corner, lib_text, ports_text, signoff_text, sdc, constant=()):
    """The Liberty view's arcs against its session's port table, and that table
    against the sign-off's port timing at the same corner."""
    failures = []
    periods, uncertainty, loads = sdc
    arcs = liberty_arcs(lib_text)
    table = parse_ports(ports_text)
    signoff = parse_signoff(signoff_text)
    compared = {"arc": 0, "signoff": 0, "setup/hold": 0.0, "output": 0.0, "below": 0.0, "above": 0.0}
    for name, row in sorted(table.items()):
        direction, clock, slack_max, slack_min, zero_max, zero_min = row
        if direction not in ("input", "output"):
            continue
        if name not in arcs:
            failures.append(f"{corner}: port {name} of the port table has no Liberty pin")
            continue
        held = any(fnmatch.fnmatchcase(name, pattern) for pattern in constant)
        if held or name in BOUNDED:
            continue
        period = periods[clock]
        for related, kind, tables in arcs[name]:
            if related is None:
                continue
            if related != clock:
                failures.append(f"{corner}: {name} {kind} relates to {related}, the port table to {clock}")
                continue
            if kind in ("setup_rising", "hold_rising"):
                value = max(at(t, 0.0) for key, t in tables.items() if key.endswith("_constraint"))
                if kind == "setup_rising":
                    expected = None if zero_max is None else period - uncertainty[("setup", clock)] - zero_max
                else:
                    expected = None if zero_min is None else -zero_min - uncertainty[("hold", clock)]
                tolerance = MODEL_TOLERANCE
            elif kind == "rising_edge":
                load = loads.get(name)
                if load is None:
                    failures.append(f"{corner}: output {name} has no load in the SDC")
                    continue
                value = max(at(tables[key], load) for key in ("cell_rise", "cell_fall") if key in tables)
                expected = None if zero_max is None else period - uncertainty[("setup", clock)] - zero_max
                tolerance = OUTPUT_TOLERANCE
            else:
                failures.append(f"{corner}: {name} has a {kind} arc, which the check does not know")
                continue
            if expected is None:
                failures.append(f"{corner}: {name} has a {kind} arc and the session no slack for it")
                continue
            side = "output" if kind == "rising_edge" else "setup/hold"
            compared[side] = max(compared[side], abs(value - expected))
            if abs(value - expected) > tolerance:
                failures.append(f"{corner}: {name} {kind} {value:.4f} ns in the Liberty, {expected:.4f} ns from "
                                f"the session's slack (tolerance {tolerance})")
            compared["arc"] += 1
        for role, own in (("max", slack_max), ("min", slack_min)):
            theirs = signoff.get((name, role))
            if theirs is None:
                if direction == "output" and own is not None:
                    failures.append(f"{corner}: output {name} has no {role} slack in the sign-off's timing")
                continue
            if own is None:
                failures.append(f"{corner}: {name} has a {role} slack in the sign-off and none in the session")
                continue
            compared["below"] = min(compared["below"], own - theirs)
            compared["above"] = max(compared["above"], own - theirs)
            if not -SIGNOFF_BELOW <= own - theirs <= SIGNOFF_ABOVE:
                failures.append(f"{corner}: {name} {role} slack {own:.4f} ns in the session, {theirs:.4f} ns "
                                f"in the sign-off (allowed {-SIGNOFF_BELOW} to +{SIGNOFF_ABOVE})")
            compared["signoff"] += 1
    if not compared["arc"] or not compared["signoff"]:
        failures.append(f"{corner}: {compared['arc']} arcs and {compared['signoff']} sign-off slacks compared")
    return failures, compared


def net_antenna(odb, net, scale):
    """A net's antenna values from the database: gate and diffusion area of the masters' pins
    on it, wire area by routing layer and cut area by cut layer of its wiring."""
    values = {}

    def add(kind, layer, area):
        values[(kind, layer)] = values.get((kind, layer), 0.0) + area

    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasOxide2AntennaModel():
            raise ViewError(f"database: {mterm.getMaster().getName()} {mterm.getName()} has a second oxide model")
        if mterm.hasDefaultAntennaModel():
            add("ANTENNAGATEAREA", None, max((a for a, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0))
        add("ANTENNADIFFAREA", None, max((a for a, _ in mterm.getDiffArea()), default=0.0))
    if net.getSWires():
        raise ViewError(f"database: net {net.getName()} has special wiring, which the check does not read")
    wire = net.getWire()
    if wire is None:
        return {key: area for key, area in values.items() if area > 0}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "CUT":
                        add("ANTENNAPARTIALCUTAREA", layer.getName(), box.getDX() * box.getDY() / scale ** 2)
            else:
                add("ANTENNAPARTIALMETALAREA", shape.getTechLayer().getName(), shape.getDX() * shape.getDY() / scale ** 2)

    # the path iterator leaves RECT patches out, so their layers come from the decoder and their
    # sizes from the wire's own entries, an opcode and three operands a patch, in the same order
    layers = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            layers.append(decoder.getLayer().getName())
    sizes = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE == WIRE_RECT:
            if any(wire.getOpcode(index + k) & WIRE_OPCODE != WIRE_OPERAND for k in (1, 2, 3)):
                raise ViewError(f"database: net {net.getName()}: a patch without its three operands")
            x0, y0, x1, y1 = (wire.getData(index + k) for k in range(4))
            sizes.append(abs(x1 - x0) * abs(y1 - y0))
    if len(sizes) != len(layers):
        raise ViewError(f"database: net {net.getName()}: {len(layers)} patches decoded, {len(sizes)} in its entries")
    for layer, size in zip(layers, sizes):
        add("ANTENNAPARTIALMETALAREA", layer, size / scale ** 2)
    return {key: area for key, area in values.items() if area > 0}


def measure_antenna(odb_path, out_path):
    """Runs in openroad -python: every block pin's antenna values from the final database,
    written as pin, statement, layer and value in um2, closed by a line with the pin count."""
    import odb
    db = odb.dbDatabase.create()
    if odb.read_db(db, odb_path) is None or db.getChip() is None:
        raise ViewError(f"database: cannot read {odb_path}")
    block = db.getChip().getBlock()
    scale = block.getDefUnits()
    lines = []
    count = 0
    for bterm in block.getBTerms():
        net = bterm.getNet()
        values = {}
        if net is not None and net.getSigType() not in ("POWER", "GROUND"):
            values = net_antenna(odb, net, scale)
        lines.append(f"{bterm.getName()}\tpin\t-\t0\n")
        for (kind, layer), area in sorted(values.items(), key=str):
            lines.append(f"{bterm.getName()}\t{kind}\t{layer or '-'}\t{area!r}\n")
        count += 1
    with open(out_path, "w") as handle:
        handle.writelines(lines)
        handle.write(f"end\t{count}\n")


def antenna_from_database(odb_path):
    """{pin: {(statement, layer): area}} measured by openroad -python on the final database."""
    if not os.path.isfile(odb_path):
        raise ViewError(f"cannot read {odb_path}")
    with tempfile.TemporaryDirectory() as folder:
        out_path = os.path.join(folder, "antenna.tsv")
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--measure-antenna", odb_path, "--antenna-out", out_path]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=DATABASE_TIMEOUT)
        except FileNotFoundError:
            raise ViewError("openroad not found, so the antenna values cannot be measured")
        except subprocess.TimeoutExpired:
            raise ViewError(f"the antenna measurement on {odb_path} took over {DATABASE_TIMEOUT} s")
        if result.returncode != 0 or not os.path.exists(out_path):
            tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
            raise ViewError(f"the antenna measurement on {odb_path} failed: {' / '.join(tail)}")
        text = read(out_path)
    measured = {}
    lines = text.splitlines()
    if not lines or not re.fullmatch(r"end\t\d+", lines[-1]):
        raise ViewError("the antenna measurement ended without its closing line")
    for line in lines[:-1]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ViewError(f"antenna measurement: cannot read '{line}'")
        pin, kind, layer, area = fields
        if kind == "pin":
            measured.setdefault(pin, {})
            continue
        measured[pin][(kind, None if layer == "-" else layer)] = float(area)
    if len(measured) != int(lines[-1].split()[1]):
        raise ViewError(f"antenna measurement: {len(measured)} pins read, it reports {lines[-1].split()[1]}")
    return measured


def check_antenna(lef_pins, measured):
    """Every LEF pin's antenna lines against the database's values: the same statements and
    layers, each value within ANTENNA_TOLERANCE."""
    failures = []
    compared = {"pins": 0, "values": 0, "largest": 0.0, "where": "none"}
    for name in sorted(lef_pins):
        own = lef_pins[name]["antenna"]
        theirs = measured.get(name)
        if theirs is None:
            failures.append(f"pin {name} is not in the database")
            continue
        compared["pins"] += 1 if own else 0
        for key in sorted(set(own) | set(theirs), key=str):
            label = key[0] + (f" LAYER {key[1]}" if key[1] else "")
            if key not in own:
                failures.append(f"pin {name}: no {label} in the LEF, {theirs[key]:.6f} um2 in the database")
            elif key not in theirs:
                failures.append(f"pin {name}: {label} {own[key]} in the LEF, none in the database")
            else:
                difference = abs(own[key] - theirs[key])
                if difference >= compared["largest"]:
                    compared["largest"], compared["where"] = difference, f"{name} {label}"
                if difference > ANTENNA_TOLERANCE:
                    failures.append(f"pin {name}: {label} {own[key]} in the LEF, {theirs[key]:.6f} um2 in the "
                                    f"database (tolerance {ANTENNA_TOLERANCE})")
                compared["values"] += 1
    if not compared["values"]:
        failures.append("antenna: no value compared")
    return failures, compared


COMPARED = {}


def check(lef_text, def_text, netlist_text, libs, timing=None, antenna=None, constant=()):
    """Returns a list of failures; an empty list is a pass. Ports that match
    a pattern of constant are held constant in the views' mode and need no arc.
    timing, if given, holds the SDC and each corner's port table and sign-off
    timing; antenna, if given, each pin's antenna values from the database."""
    failures = []
    size, lef_pins, obs_layers, lef_layers = parse_lef(lef_text)
    die, def_pins = parse_def(def_text)
    if size != die:
        failures.append(f"LEF size {size} differs from the DEF die {die}")
    for name in sorted(set(lef_pins) ^ set(def_pins)):
        failures.append(f"pin {name} only in the {'LEF' if name in lef_pins else 'DEF'}")
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, dfn = lef_pins[name], def_pins[name]
        if lef["direction"] != dfn["direction"] or lef["use"] != dfn["use"]:
            failures.append(f"pin {name}: LEF {lef['direction']} {lef['use']}, DEF {dfn['direction']} {dfn['use']}")
        if lef["use"] != "SIGNAL":
            continue
        if sorted(lef["shapes"]) != sorted(dfn["shapes"]):
            failures.append(f"pin {name}: LEF shapes {lef['shapes']} differ from DEF {dfn['shapes']}")
        for layer, box in dfn["shapes"]:
            if not edge_of(box, die):
                failures.append(f"pin {name}: {layer} {box} is on no die edge")
    for layer in ROUTING_LAYERS:
        if layer not in obs_layers:
            failures.append(f"LEF: no obstruction on {layer}")
    if "TopMetal2" in lef_layers:
        failures.append("LEF: a shape on TopMetal2")
    bits = parse_netlist(netlist_text)
    lef_signal = {n: p["direction"].lower() for n, p in lef_pins.items() if p["use"] == "SIGNAL"}
    for name in sorted(set(bits) ^ set(lef_signal)):
        failures.append(f"port {name} only in the {'netlist' if name in bits else 'LEF'}")
    for name in sorted(set(bits) & set(lef_signal)):
        if bits[name] != lef_signal[name]:
            failures.append(f"port {name}: netlist {bits[name]}, LEF {lef_signal[name]}")
    supplies = {n for n, p in lef_pins.items() if p["use"] in ("POWER", "GROUND")}
    for corner, lib_text in libs.items():
        cells, nominal, lib_pins = parse_liberty(lib_text)
        for name in sorted(supplies - set(lib_pins)):
            failures.append(f"{corner} Liberty: supply pin {name} of the LEF missing")
        lib_pins = {n: p for n, p in lib_pins.items() if n not in supplies}
        if cells != ["dfa"]:
            failures.append(f"{corner} Liberty: cells {cells}, not one cell dfa")
        if nominal != CORNERS[corner]:
            failures.append(f"{corner} Liberty: temperature and voltage {nominal}, the corner is {CORNERS[corner]}")
        for name in sorted(set(bits) ^ set(lib_pins)):
            failures.append(f"{corner} Liberty: port {name} only in the {'netlist' if name in bits else 'Liberty'}")
        for name in sorted(set(bits) & set(lib_pins)):
            pin = lib_pins[name]
            if pin["direction"] != bits[name]:
                failures.append(f"{corner} Liberty: {name} {pin['direction']}, netlist {bits[name]}")
            if (name in CLOCKS) != pin["clock"]:
                failures.append(f"{corner} Liberty: {name} clock attribute {pin['clock']}")
            arc = any(t in ("rising_edge", "falling_edge") for t in pin["types"])
            held = any(fnmatch.fnmatchcase(name, pattern) for pattern in constant)
            if bits[name] == "output" and not arc and not held:
                failures.append(f"{corner} Liberty: output {name} has no clock-to-output arc")
            if held and arc:
                failures.append(f"{corner} Liberty: output {name}, listed as constant, has an arc")
    if timing is not None:
        sdc = parse_sdc(timing["sdc"])
        for corner in sorted(libs):
            found, compared = check_timing(corner, libs[corner], timing["ports"][corner],
                                           timing["signoff"][corner], sdc, constant)
            failures += found
            COMPARED[corner] = compared
    if antenna is not None:
        found, compared = check_antenna(lef_pins, antenna)
        failures += found
        COMPARED["antenna"] = compared
    elif any(pin["antenna"] for pin in lef_pins.values()):
        failures.append("LEF: antenna lines, and no database to hold them to")
    return failures


def antenna_faults(lef_text):
    """LEF copies with one antenna fault each, as (label, text)."""
    pins = list(re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", lef_text, re.M | re.S))

    def first(test, what):
        for match in pins:
            if test(match.group(2)):
                return match
        raise ViewError(f"selftest: no LEF pin with {what}")

    def edit(match, body):
        return lef_text[:match.start(2)] + body + lef_text[match.end(2):]

    def lines(body):
        return "".join(line + "\n" for line in body.splitlines() if "ANTENNA" in line)

    def shifted(match, kind, change):
        found = re.search(r"(%s )([\d.]+)" % kind, match.group(2))
        body = match.group(2)
        return edit(match, body[:found.start(2)] + f"{float(found.group(2)) + change:.6f}" + body[found.end(2):])

    copies = []
    gate = first(lambda body: "ANTENNAGATEAREA" in body, "a gate area")
    copies.append((f"the gate area of {gate.group(1)} 0.001 um2 larger", shifted(gate, "ANTENNAGATEAREA", 0.001)))
    metal = first(lambda body: "ANTENNAPARTIALMETALAREA" in body, "a wire area")
    copies.append((f"a wire area of {metal.group(1)} 0.001 um2 smaller",
                   shifted(metal, "ANTENNAPARTIALMETALAREA", -0.001)))
    cut = first(lambda body: "LAYER Via2 ;" in body, "a Via2 area")
    copies.append((f"the Via2 area of {cut.group(1)} one cut smaller",
                   shifted(cut, r"ANTENNAPARTIALCUTAREA(?= [\d.]+ LAYER Via2)", -0.0361)))
    whole = first(lambda body: "ANTENNA" in body, "antenna lines")
    copies.append((f"the antenna lines of {whole.group(1)} removed",
                   edit(whole, "".join(line + "\n" for line in whole.group(2).splitlines() if "ANTENNA" not in line))))
    layered = first(lambda body: body.count("ANTENNAPARTIALMETALAREA") >= 2, "wire on two layers")
    copies.append((f"the Metal area of one layer of {layered.group(1)} removed",
                   edit(layered, re.sub(r"^ *ANTENNAPARTIALMETALAREA [^\n]*\n", "", layered.group(2), count=1, flags=re.M))))
    moved = first(lambda body: "LAYER Metal3 ;\n" in body and "ANTENNAPARTIALMETALAREA" in body
                  and not re.search(r"AREA \S+ LAYER Metal5", body), "Metal3 wire and no Metal5 wire")
    copies.append((f"the Metal3 area of {moved.group(1)} given on Metal5",
                   edit(moved, re.sub(r"(ANTENNAPARTIALMETALAREA \S+ LAYER )Metal3 ;", r"\1Metal5 ;", moved.group(2), count=1))))
    output = first(lambda body: "DIRECTION OUTPUT" in body and "ANTENNADIFFAREA" in body, "an output's diffusion area")
    copies.append((f"the diffusion area of {output.group(1)} removed",
                   edit(output, re.sub(r"^ *ANTENNADIFFAREA [^\n]*\n", "", output.group(2), flags=re.M))))
    gateless = first(lambda body: "ANTENNA" in body and "ANTENNAGATEAREA" not in body, "no gate area")
    copies.append((f"a gate area on {gateless.group(1)}, whose net reaches no gate",
                   edit(gateless, gateless.group(2).replace("    PORT\n", "    ANTENNAMODEL OXIDE1 ;\n"
                                                            "      ANTENNAGATEAREA 0.1807 ;\n    PORT\n", 1))))
    supply = first(lambda body: "USE POWER ;" in body, "a power pin")
    copies.append((f"antenna lines on {supply.group(1)}",
                   edit(supply, supply.group(2).replace("USE POWER ;\n", "USE POWER ;\n" + lines(gate.group(2)), 1))))
    other = first(lambda body: "ANTENNA" in body and lines(body) != lines(gate.group(2)), "other antenna lines")
    first_pin, second_pin = sorted((gate, other), key=lambda match: match.start())
    swapped = (lef_text[:first_pin.start(2)]
               + first_pin.group(2).replace(lines(first_pin.group(2)), lines(second_pin.group(2)))
               + lef_text[first_pin.end(2):second_pin.start(2)]
               + second_pin.group(2).replace(lines(second_pin.group(2)), lines(first_pin.group(2)))
               + lef_text[second_pin.end(2):])
    copies.append((f"the antenna lines of {first_pin.group(1)} and {second_pin.group(1)} swapped", swapped))
    return copies


def faults(lef_text, def_text, netlist_text, libs, timing=None, antenna=None):
    """Copies of the views with one fault each."""
    pin = re.search(r"^  PIN (\S+)\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n(?: +ANTENNA[^\n]*\n)*"
                    r"    PORT\n      LAYER (\S+) ;\n        RECT  (\S+) ", lef_text, re.M)
    if not pin:
        raise ViewError("selftest: no input signal pin in the LEF to move")
    name, layer, x0 = pin.groups()
    moved = lef_text[:pin.start(3)] + str(round(float(x0) + 0.48, 3)) + lef_text[pin.end(3):]
    other = "Metal2" if layer != "Metal2" else "Metal3"
    relayered = lef_text[:pin.start(2)] + other + lef_text[pin.end(2):]
    top2 = lef_text.replace("  OBS\n", "  OBS\n    LAYER TopMetal2 ;\n     RECT  0 0 1 1 ;\n", 1)
    slow = libs["slow"]
    dropped = re.sub(r'pin\("%s"\)' % re.escape(name), 'pin("%s_gone")' % name, slow, count=1)
    revolted = re.sub(r"nom_voltage\s*:\s*[\d.]+", "nom_voltage : 1.20", slow, count=1)
    arcless = re.sub(r"timing_type : rising_edge;", "timing_type : combinational;", slow)
    port = re.search(r"^ input (\w+);", netlist_text, re.M).group(1)
    renamed = re.sub(r"\b%s\b" % port, port + "_renamed", netlist_text)
    copies = [
        ("a LEF pin moved by one track", (moved, def_text, netlist_text, libs, timing, antenna)),
        ("a LEF pin on another layer", (relayered, def_text, netlist_text, libs, timing, antenna)),
        ("TopMetal2 in the LEF", (top2, def_text, netlist_text, libs, timing, antenna)),
        ("a pin renamed in the slow Liberty", (lef_text, def_text, netlist_text, dict(libs, slow=dropped), timing, antenna)),
        ("the slow Liberty at the typical voltage", (lef_text, def_text, netlist_text, dict(libs, slow=revolted), timing, antenna)),
        ("a netlist port renamed", (lef_text, def_text, renamed, libs, timing, antenna)),
        ("the slow Liberty without clock-to-output arcs",
         (lef_text, def_text, netlist_text, dict(libs, slow=arcless), timing, antenna)),
    ]
    if antenna is not None:
        copies += [(label, (text, def_text, netlist_text, libs, timing, antenna))
                   for label, text in antenna_faults(lef_text)]
    if timing is None:
        return copies
    setup = re.search(r'pin\("%s"\).*?timing_type : setup_rising;.*?values\("([-\d.]+)"\)' % re.escape(name), slow, re.S)
    if not setup:
        raise ViewError(f"selftest: no setup arc on {name} in the slow Liberty to move")
    shifted = slow[:setup.start(1)] + f"{float(setup.group(1)) + 0.05:.5f}" + slow[setup.end(1):]
    wrong_ports = dict(timing, ports=dict(timing["ports"], slow=timing["ports"]["fast"]))
    wrong_signoff = dict(timing, signoff=dict(timing["signoff"], slow=timing["signoff"]["fast"]))
    return copies + [
        (f"the setup arc of {name} 50 ps off in the slow Liberty",
         (lef_text, def_text, netlist_text, dict(libs, slow=shifted), timing, antenna)),
        ("the fast port table given as the slow one", (lef_text, def_text, netlist_text, libs, wrong_ports, antenna)),
        ("the fast sign-off timing given as the slow one", (lef_text, def_text, netlist_text, libs, wrong_signoff, antenna)),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--odb", help="the final database, to hold the LEF's antenna lines to")
    parser.add_argument("--measure-antenna", metavar="ODB", help=argparse.SUPPRESS)
    parser.add_argument("--antenna-out", help=argparse.SUPPRESS)
    parser.add_argument("--constant", action="append", default=[], metavar="PATTERN",
                        help="ports held constant in the views' mode, which have no arc")
    parser.add_argument("--sdc", help="the views' SDC as written, for periods, uncertainties and loads")
    parser.add_argument("--ports", action="append", default=[], metavar="CORNER=FILE",
                        help="the views script's port table of a corner")
    parser.add_argument("--signoff", action="append", default=[], metavar="CORNER=FILE",
                        help="the sign-off's sta.tsv of the views' mode at a corner")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    try:
        if args.measure_antenna:
            measure_antenna(args.measure_antenna, args.antenna_out)
            return 0
        missing = [option for option, given in (("--lef", args.lef), ("--def", args.def_file),
                                                ("--netlist", args.netlist), ("--lib", args.lib)) if not given]
        if missing:
            raise ViewError(f"{', '.join(missing)} not given")
        libs = {}
        for item in args.lib:
            corner, _, path = item.partition("=")
            if corner not in CORNERS:
                raise ViewError(f"unknown corner {corner}")
            libs[corner] = read(path)
        if set(libs) != set(CORNERS):
            raise ViewError(f"Liberty views for {sorted(libs)}, wanted {sorted(CORNERS)}")
        timing = None
        if args.sdc or args.ports or args.signoff:
            timing = {"sdc": read(args.sdc) if args.sdc else "", "ports": {}, "signoff": {}}
            for key, items in (("ports", args.ports), ("signoff", args.signoff)):
                for item in items:
                    corner, _, path = item.partition("=")
                    if corner not in CORNERS:
                        raise ViewError(f"unknown corner {corner}")
                    timing[key][corner] = read(path)
                if set(timing[key]) != set(CORNERS):
                    raise ViewError(f"--{key} for {sorted(timing[key])}, wanted {sorted(CORNERS)}")
            if not args.sdc:
                raise ViewError("--ports and --signoff need --sdc")
        antenna = antenna_from_database(args.odb) if args.odb else None
        views = (read(args.lef), read(args.def_file), read(args.netlist), libs, timing, antenna)
        failures = check(*views, constant=args.constant)
        if "antenna" in COMPARED:
            compared = COMPARED.pop("antenna")
            print(f"views: antenna: {compared['pins']} LEF pins with antenna lines, {compared['values']} values held "
                  f"to the database, largest difference {compared['largest']:.6f} um2 ({compared['where']})")
        for corner, compared in sorted(COMPARED.items()):
            print(f"views: {corner}: {compared['arc']} Liberty arcs compared, largest difference "
                  f"{compared['setup/hold']:.4f} ns on setup and hold, {compared['output']:.4f} ns on outputs; "
                  f"{compared['signoff']} port slacks of the sign-off compared, the session's "
                  f"{compared['below']:+.4f} to {compared['above']:+.4f} ns from them")
        for failure in failures[:40]:
            print(f"views: FAIL {failure}")
        if len(failures) > 40:
            print(f"views: and {len(failures) - 40} more")
        if not args.selftest:
            print(f"views: {'pass' if not failures else 'fail'}, {len(failures)} failures")
            return 1 if failures else 0
        bad = 1 if failures else 0
        for label, copy in faults(*views):
            found = check(*copy, constant=args.constant)
            print(f"selftest: {label}: {'fails as it should' if found else 'PASSES, which it must not'}"
                  + (f" ({found[0]})" if found else ""))
            bad += 0 if found else 1
        print(f"selftest: {'pass' if not bad else 'fail'}")
        return 1 if bad else 0
    except ViewError as error:
        print(f"views: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
