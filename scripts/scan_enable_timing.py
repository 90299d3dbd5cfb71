#!/usr/bin/env python3
"""Paths from scan_en in a sign-off run's capture timing tables.

The sign-off's timing table of each corner (sta.tsv) has one slack row per
endpoint and side, with the startpoint of its worst path. Every SCE pin of
the final netlist (the scan flops and the clock gates' test enables, spare
cells left out) is fed only from scan_en, so each must be an endpoint whose
worst path starts at scan_en, for setup and for hold, at every corner given.
The script fails where one is missing, where a row starting at scan_en ends
elsewhere, or where a file or a slack row can't be read. It prints the worst
setup and hold slack of these paths at each corner; whether they meet is the
sign-off's slack check.

--selftest then runs the same on copies of the tables with one SCE endpoint's
rows removed and with scan_en replaced as their startpoint, and fails unless
both copies fail.
"""
import argparse
import os
import re
import sys
import tempfile

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SOURCE = "scan_en"


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def sce_pins(netlist, spare_prefix):
    try:
        with open(netlist) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"{netlist}: {error.strerror}")
    pins = set()
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, instance, body = match.groups()
        if ".SCE(" not in body:
            continue
        instance = plain(instance)
        if spare_prefix and instance.startswith(spare_prefix):
            continue
        pins.add(f"{instance}/SCE")
    if not pins:
        raise Failure(f"{netlist}: no SCE pin")
    return pins


def read_rows(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    rows = {"max": {}, "min": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in rows:
                raise Failure(f"{path}:{number}: slack row not read: {line.strip()}")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: slack not a number: {fields[4]}")
            rows[fields[1]][plain(fields[5])] = (slack, plain(fields[6]))
    if not rows["max"] or not rows["min"]:
        raise Failure(f"{path}: no setup or no hold slack rows")
    return rows


def judge(timing, corners, pins):
    figures = []
    for corner in corners:
        path = os.path.join(timing, CORNERS[corner], "sta.tsv")
        rows = read_rows(path)
        for side in ("max", "min"):
            from_source = {end: slack for end, (slack, start) in rows[side].items() if start == SOURCE}
            missing = sorted(pins - set(from_source))
            if missing:
                raise Failure(f"{corner} {side}: {len(missing)} of {len(pins)} SCE pins have no worst path from {SOURCE}, "
                              f"first {missing[0]}")
            others = sorted(set(from_source) - pins)
            if others:
                raise Failure(f"{corner} {side}: {len(others)} paths from {SOURCE} end on no SCE pin, first {others[0]}")
            worst = min(from_source, key=from_source.get)
            figures.append((corner, side, len(from_source), from_source[worst], worst))
    return figures


def selftest(timing, corners, pins):
    first = min(pins)
    faults = [
        ("one SCE endpoint's rows removed", lambda fields: None if plain(fields[5]) == first else fields),
        (f"{SOURCE} replaced as startpoint", lambda fields: fields[:6] + ["scan_in[0]"] if fields[6] == SOURCE else fields),
    ]
    ok = True
    for label, change in faults:
        with tempfile.TemporaryDirectory() as copy:
            for corner in corners:
                os.makedirs(os.path.join(copy, CORNERS[corner]))
                with open(os.path.join(timing, CORNERS[corner], "sta.tsv")) as source, \
                        open(os.path.join(copy, CORNERS[corner], "sta.tsv"), "w") as sink:
                    for line in source:
                        fields = line.rstrip("\n").split("\t")
                        if fields[0] == "slack" and len(fields) == 7:
                            fields = change(fields)
                            if fields is None:
                                continue
                        sink.write("\t".join(fields) + "\n")
            try:
                judge(copy, corners, pins)
                print(f"selftest: {label}: passes, but should fail")
                ok = False
            except Failure as error:
                print(f"selftest: {label}: fails as it should ({error})")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="the sign-off's timing/capture folder")
    parser.add_argument("--netlist", required=True, help="the final netlist")
    parser.add_argument("--spare-prefix", default="", help="instances left out, such as spare flops")
    parser.add_argument("--corners", default="slow,typ,fast")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    corners = args.corners.split(",")
    try:
        pins = sce_pins(args.netlist, args.spare_prefix)
        figures = judge(args.timing, corners, pins)
    except Failure as error:
        print(f"SCAN-ENABLE FAIL: {error}")
        return 1
    for corner, side, count, slack, end in figures:
        check = "setup" if side == "max" else "hold"
        print(f"{corner} {check}: {count} paths from {SOURCE}, worst slack {slack:.4f} ns at {end}")
    if args.selftest and not selftest(args.timing, corners, pins):
        print("SCAN-ENABLE FAIL: the self-test")
        return 1
    print(f"SCAN-ENABLE PASS: {len(pins)} SCE pins timed from {SOURCE} at {', '.join(corners)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
