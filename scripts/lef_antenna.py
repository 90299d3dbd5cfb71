#!/usr/bin/env python3
"""Add antenna values to the signal pins of the block's abstract LEF.

Each signal pin gets the gate and diffusion area that its net reaches inside the
block and the net's wire and via cut area by layer, from the routed DEF and the
kit's LEFs, so that the chip's router can judge the nets that cross the edge.
"""
import argparse
import os
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class AntennaError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise AntennaError(f"cannot read {path}: {error}")


def statements(body):
    """The statements of a LEF block body as word lists, comments dropped."""
    text = re.sub(r"#[^\n]*", "", body)
    return [part.split() for part in text.split(";") if part.split()]


def blocks(text, keyword):
    """(name, body) of every LEF block that opens with keyword on a line of its own."""
    pattern = r"^[ \t]*%s[ \t]+(\S+)[^;\n]*\n(.*?)^[ \t]*END[ \t]+\1[ \t]*$" % keyword
    return [(m.group(1), m.group(2)) for m in re.finditer(pattern, text, re.M | re.S | re.I)]


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise AntennaError(f"{where}: cannot read the number '{word}'")


class Technology:
    """Routing layers and their widths, cut layers, and each via's cut area and metal layers."""

    def __init__(self, text):
        self.order = []
        self.width = {}
        self.cuts = set()
        for name, body in blocks(text, "LAYER"):
            kind = width = extension = None
            for words in statements(body):
                key = words[0].upper()
                if key == "TYPE":
                    kind = words[1].upper()
                elif key == "WIDTH" and len(words) == 2:
                    width = number(words[1], f"layer {name}")
                elif key == "WIREEXTENSION":
                    extension = number(words[1], f"layer {name}")
            self.order.append(name)
            if kind == "ROUTING":
                if width is None:
                    raise AntennaError(f"technology LEF: routing layer {name} has no WIDTH")
                # wire ends are taken as extended by half the width, as DEF does by default; a
                # larger WIREEXTENSION would lengthen the router's wires beyond these areas
                if extension is not None and abs(extension - width / 2) > 1e-9:
                    raise AntennaError(f"technology LEF: {name} WIREEXTENSION {extension} is not half its width")
                self.width[name] = width
            elif kind == "CUT":
                self.cuts.add(name)
        if not self.width or not self.cuts:
            raise AntennaError("technology LEF: no routing or cut layers")
        self.vias = {}
        for name, body in blocks(text, "VIA"):
            cut = defaultdict(float)
            metals = set()
            layer = None
            for words in statements(body):
                key = words[0].upper()
                if key == "LAYER":
                    layer = words[1]
                    if layer in self.width:
                        metals.add(layer)
                elif key == "RECT":
                    if layer is None or len(words) != 5:
                        raise AntennaError(f"technology LEF: via {name}: cannot read '{' '.join(words)}'")
                    x0, y0, x1, y1 = (number(w, f"via {name}") for w in words[1:])
                    if layer in self.cuts:
                        cut[layer] += abs(x1 - x0) * abs(y1 - y0)
                elif key == "POLYGON":
                    raise AntennaError(f"technology LEF: via {name} has a polygon, which is not read")
            self.add_via(name, cut, metals)

    def add_via(self, name, cut, metals):
        if not cut or len(metals) != 2:
            raise AntennaError(f"via {name}: {len(cut)} cut layers and {len(metals)} metal layers")
        self.vias[name] = (dict(cut), tuple(sorted(metals, key=self.order.index)))

    def add_def_via(self, text, scale):
        """A via of the DEF's VIAS section, from its rule's parameters or its rectangles."""
        words = text.replace(";", " ").split()
        name = words[1]
        if "VIARULE" in words:
            if "PATTERN" in words:
                raise AntennaError(f"DEF: via {name} has a cut pattern, which is not read")
            size = words.index("CUTSIZE")
            below, cut_layer, above = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            rows, cols = 1, 1
            if "ROWCOL" in words:
                rows, cols = (int(v) for v in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3])
            area = int(words[size + 1]) * int(words[size + 2]) * rows * cols / scale ** 2
            self.add_via(name, {cut_layer: area}, {below, above})
            return
        cut = defaultdict(float)
        metals = set()
        for layer, *box in re.findall(r"\+ RECT (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            x0, y0, x1, y1 = (int(v) for v in box)
            if layer in self.cuts:
                cut[layer] += abs(x1 - x0) * abs(y1 - y0) / scale ** 2
            elif layer in self.width:
                metals.add(layer)
        if "POLYGON" in words:
            raise AntennaError(f"DEF: via {name} has a polygon, which is not read")
        self.add_via(name, cut, metals)


def read_masters(text, masters):
    """Adds {master: {pin: (gate area, diffusion area, metal inside)}} of the OXIDE1 model. A pin
    with values on several layers gives the area that each layer sees, so the largest is taken,
    not the sum."""
    for name, body in blocks(text, "MACRO"):
        pins = {}
        for pin, pin_body in blocks(body, "PIN"):
            model = "OXIDE1"
            gate = []
            diff = []
            inside = False
            for words in statements(pin_body):
                key = words[0].upper()
                if key == "ANTENNAMODEL":
                    model = words[1].upper()
                elif key == "ANTENNAGATEAREA":
                    if model != "OXIDE1":
                        raise AntennaError(f"LEF: {name} {pin} has a gate area for {model}, which is not read")
                    gate.append(number(words[1], f"{name} {pin}"))
                elif key == "ANTENNADIFFAREA":
                    diff.append(number(words[1], f"{name} {pin}"))
                elif key.startswith("ANTENNAPARTIAL"):
                    inside = True
            pins[pin] = (max(gate, default=0.0), max(diff, default=0.0), inside)
        masters[name] = pins


def def_entries(path):
    """Yields ('UNITS', scale) and (section, entry text) for every entry of the DEF's VIAS,
    COMPONENTS and NETS sections."""
    section = None
    pending = []
    try:
        handle = open(path)
    except OSError as error:
        raise AntennaError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    yield "UNITS", int(words[3])
                elif words and words[0] in ("VIAS", "COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if stripped == "END " + section:
                if pending:
                    raise AntennaError(f"DEF: {section} ends inside an entry")
                section = None
                continue
            pending.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(pending)
                pending = []
    if section is not None:
        raise AntennaError(f"DEF: the {section} section does not end")


def parse_net(text, technology, scale):
    """Name, connections and routing of a DEF net: wire area by routing layer and cut area by
    cut layer, in um2. A segment covers its length plus an extension at each end, half the
    width unless the point gives its own, a RECT patch counts as drawn, and overlaps are not
    merged."""
    metal = defaultdict(float)
    cut = defaultdict(float)
    tokens = re.findall(r"[()]|[^\s()]+", text)
    name = tokens[1]
    position = 2

    def fail(message):
        raise AntennaError(f"DEF: net {name}: {message}")

    def group():
        nonlocal position
        if tokens[position] != "(":
            fail(f"'{tokens[position]}' where a point should be")
        end = tokens.index(")", position)
        values = tokens[position + 1:end]
        position = end + 1
        return values

    connections = []
    while tokens[position] == "(":
        values = group()
        if len(values) not in (2, 4) or (len(values) == 4 and values[2:] != ["+", "SYNTHESIZED"]):
            fail(f"cannot read the connection ({' '.join(values)})")
        connections.append((values[0], values[1]))
    while tokens[position] != ";":
        if tokens[position] != "+":
            fail(f"cannot read '{tokens[position]}'")
        option = tokens[position + 1]
        position += 2
        if option in ("USE", "SOURCE", "WEIGHT"):
            position += 1
            continue
        if option not in ("ROUTED", "FIXED", "COVER"):
            fail(f"'+ {option}', which is not read")
        while True:
            layer = tokens[position]
            if layer not in technology.width:
                fail(f"wiring on {layer}, which is no routing layer")
            position += 1
            if tokens[position] == "TAPER":
                position += 1
            last = None
            while tokens[position] not in ("NEW", "+", ";"):
                word = tokens[position]
                width = round(technology.width[layer] * scale)
                if word == "(":
                    values = group()
                    if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                        fail(f"cannot read the point ({' '.join(values)})")
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else width / 2
                    if last is not None:
                        if x != last[0] and y != last[1]:
                            fail("a diagonal segment")
                        length = abs(x - last[0]) + abs(y - last[1])
                        metal[layer] += width * (length + last[2] + extension) / scale ** 2
                    last = (x, y, extension)
                elif word == "RECT":
                    position += 1
                    values = group()
                    if last is None or len(values) != 4:
                        fail(f"cannot read RECT ({' '.join(values)})")
                    x0, y0, x1, y1 = (int(v) for v in values)
                    metal[layer] += abs(x1 - x0) * abs(y1 - y0) / scale ** 2
                elif word in technology.vias:
                    if last is None:
                        fail(f"via {word} without a point")
                    areas, (below, above) = technology.vias[word]
                    if layer not in (below, above):
                        fail(f"via {word} at ({last[0]}, {last[1]}) does not touch {layer}")
                    for cut_layer, area in areas.items():
                        cut[cut_layer] += area
                    layer = above if layer == below else below
                    last = (last[0], last[1], round(technology.width[layer] * scale) / 2)
                    position += 1
                    if tokens[position] in ORIENTATIONS:
                        position += 1
                else:
                    fail(f"cannot read '{word}' in the wiring")
            if tokens[position] != "NEW":
                break
            position += 1
    return name, connections, dict(metal), dict(cut)


def measure(def_path, technology, masters):
    """{pin: values} for every block pin that the DEF's nets connect: its net's gate and
    diffusion area, 'metal' {layer: area}, 'cut' {layer: area} and the count of block pins on
    the net."""
    scale = None
    components = {}
    results = {}
    for section, text in def_entries(def_path):
        if section == "UNITS":
            scale = text
        elif section == "VIAS":
            technology.add_def_via(text, scale)
        elif section == "COMPONENTS":
            words = text.split()
            components[words[1]] = words[2]
        elif section == "NETS" and "( PIN " in text:
            name, connections, metal, cut = parse_net(text, technology, scale)
            pins = [pin for owner, pin in connections if owner == "PIN"]
            gate = diff = 0.0
            for owner, pin in connections:
                if owner == "PIN":
                    continue
                master = components.get(owner)
                if master is None:
                    raise AntennaError(f"DEF: net {name} reaches {owner}, which COMPONENTS does not hold")
                if pin not in masters.get(master, {}):
                    raise AntennaError(f"net {name}: no LEF pin {pin} of {master}")
                # the metal that a master's LEF gives inside it is not added to the block pin's
                # areas, and the view check could not read it from the database either
                if masters[master][pin][2]:
                    raise AntennaError(f"net {name} reaches {master} {pin}, "
                                       "whose LEF gives metal inside the master")
                gate += masters[master][pin][0]
                diff += masters[master][pin][1]
            for pin in pins:
                results[pin] = {"gate": gate, "diff": diff, "metal": metal, "cut": cut, "shared": len(pins)}
    if scale is None:
        raise AntennaError("DEF: no UNITS")
    return results


def value(area):
    return f"{area:.6f}".rstrip("0").rstrip(".")


def antenna_lines(values, technology):
    """The pin's antenna statements in LEF 5.8, layers bottom up, zero values left out."""
    lines = []
    for layer in technology.order:
        if values["metal"].get(layer, 0.0) > 0:
            lines.append(f"    ANTENNAPARTIALMETALAREA {value(values['metal'][layer])} LAYER {layer} ;")
    for layer in technology.order:
        if values["cut"].get(layer, 0.0) > 0:
            lines.append(f"    ANTENNAPARTIALCUTAREA {value(values['cut'][layer])} LAYER {layer} ;")
    if values["diff"] > 0:
        lines.append(f"    ANTENNADIFFAREA {value(values['diff'])} ;")
    if values["gate"] > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"      ANTENNAGATEAREA {value(values['gate'])} ;")
    return lines


def annotate(abstract, results, technology):
    """The abstract with each signal pin's antenna lines after its USE line. Antenna lines that
    the input already holds are dropped first, so the step can run again on its own output."""
    if not re.match(r"\s*VERSION 5\.8 ;", abstract):
        raise AntennaError("abstract: not a LEF 5.8 file")
    output = []
    pin = None
    annotated = []
    signal_pins = set()
    for line in abstract.splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
            pin = None
        elif pin is not None and words and words[0].startswith("ANTENNA"):
            continue
        output.append(line)
        if pin is not None and words == ["USE", "SIGNAL", ";"]:
            signal_pins.add(pin)
            if pin not in results:
                raise AntennaError(f"abstract pin {pin} has no routed net in the DEF")
            lines = antenna_lines(results[pin], technology)
            output += lines
            if lines:
                annotated.append(pin)
    extra = sorted(set(results) - signal_pins)
    if extra:
        raise AntennaError(f"DEF signal pins {extra[:5]} are not signal pins of the abstract")
    return "\n".join(output) + "\n", signal_pins, annotated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--abstract", required=True, help="the LEF abstract as written by write_abstract_lef")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF of the block")
    parser.add_argument("--tech", required=True, help="the technology LEF")
    parser.add_argument("--lef", action="append", required=True, help="a cell or macro LEF")
    parser.add_argument("--out", required=True, help="the LEF to write, which may be the abstract itself")
    args = parser.parse_args()
    try:
        technology = Technology(read(args.tech))
        masters = {}
        for path in args.lef:
            read_masters(read(path), masters)
        results = measure(args.def_file, technology, masters)
        text, signal_pins, annotated = annotate(read(args.abstract), results, technology)
        temporary = args.out + ".tmp"
        with open(temporary, "w") as handle:
            handle.write(text)
        os.replace(temporary, args.out)
    except (AntennaError, OSError) as error:
        print(f"lef_antenna: FAIL {error}")
        return 1
    shared = sorted(pin for pin in signal_pins if results[pin]["shared"] > 1)
    print(f"lef_antenna: {args.out}: {len(annotated)} of {len(signal_pins)} signal pins with antenna lines"
          + (f", {len(shared)} pins on a net with another pin" if shared else ""))
    for key in ("gate", "diff"):
        top = max(signal_pins, key=lambda pin: results[pin][key])
        print(f"lef_antenna: largest {key} area {value(results[top][key])} um2 on {top}")
    top = max(signal_pins, key=lambda pin: sum(results[pin]["metal"].values()))
    print(f"lef_antenna: largest wire area {value(sum(results[top]['metal'].values()))} um2 on {top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
