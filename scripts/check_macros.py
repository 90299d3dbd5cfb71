#!/usr/bin/env python3
import argparse
import re
import struct
import sys
from pathlib import Path

WITHDRAWN = ["RM_IHPSG13_1P_512x64_c2_bm_bist"]
MACRO = re.compile(r"RM_IHPSG13_\dP_\d+x\d+_c\d(?:_bm_bist)?$")


def netlist_macros(path):
    text = path.read_text()
    text = re.sub(r"//.*", "", text)
    return re.findall(r"^\s*(RM_IHPSG13_\w+)\s+(?:#\s*\(.*?\)\s*)?\\?\S+\s*\(", text, re.M | re.S)


def def_macros(path):
    text = path.read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise ValueError("no COMPONENTS section")
    return [master for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M)
            if master.startswith("RM_IHPSG13_")]


def gds_macros(path):
    data = path.read_bytes()
    structures = {}
    current = None
    referenced = set()
    position = 0
    reference = False
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            raise ValueError(f"bad record at byte {position}")
        body = data[position + 4:position + length]
        if kind == 0x0606:
            current = body.rstrip(b"\0").decode()
            structures[current] = []
        elif kind in (0x0A00, 0x0B00):
            reference = True
        elif kind == 0x1206 and reference:
            name = body.rstrip(b"\0").decode()
            structures[current].append(name)
            referenced.add(name)
            reference = False
        elif kind == 0x0400:
            break
        position += length
    tops = [name for name in structures if name not in referenced]
    if len(tops) != 1:
        raise ValueError(f"{len(tops)} top cells ({' '.join(sorted(tops)[:5])})")
    names = [name for name in structures if name.startswith("RM_IHPSG13_")]
    return [name for name in structures[tops[0]] if MACRO.match(name)], names


def view_macros(path):
    """A block's LEF abstract or Liberty view: the memory masters that it
    defines as MACRO or cell, and every other mention of a memory name."""
    text = path.read_text()
    if path.suffix == ".lef":
        defined = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    else:
        defined = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if not defined:
        raise ValueError("no MACRO or cell defined")
    return [name for name in defined if name.startswith("RM_IHPSG13_")], re.findall(r"RM_IHPSG13_\w+", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", type=Path, help="netlists (.v), DEF, GDS, LEF abstracts or Liberty views")
    parser.add_argument("--max", type=int, default=10, help="most macros allowed")
    args = parser.parse_args()

    failures = []
    for path in args.files:
        if not path.is_file():
            failures.append(f"{path}: missing")
            continue
        try:
            other = []
            if path.suffix == ".v":
                macros = netlist_macros(path)
            elif path.suffix == ".def":
                macros = def_macros(path)
            elif path.suffix in (".gds", ".gds2"):
                macros, other = gds_macros(path)
            elif path.suffix in (".lef", ".lib"):
                macros, other = view_macros(path)
            else:
                failures.append(f"{path}: not a netlist, DEF, GDS, LEF or Liberty")
                continue
        except (ValueError, UnicodeDecodeError, struct.error) as error:
            failures.append(f"{path}: cannot be read: {error}")
            continue

        found = []
        for name in WITHDRAWN:
            uses = macros.count(name) + sum(1 for cell in other if cell.startswith(name))
            if uses:
                found.append(f"{path}: {uses} use(s) of the withdrawn {name}")
        unknown = sorted({name for name in macros if not MACRO.match(name)})
        if unknown:
            found.append(f"{path}: unknown memory masters {' '.join(unknown)}")
        if len(macros) > args.max:
            found.append(f"{path}: {len(macros)} macros, at most {args.max} allowed")
        counts = ", ".join(f"{macros.count(name)} {name}" for name in sorted(set(macros)))
        print(f"{path}: {len(macros)} macros ({counts})")
        failures += found

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"macros: {len(args.files)} file(s) hold no withdrawn memory and at most {args.max} macros")


if __name__ == "__main__":
    main()
