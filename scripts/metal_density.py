import argparse
import os
import sys
import tempfile

import klayout.db as kdb

# drawing layers and the kit's global density rules (min, max), in percent
LAYERS = [
    ("Metal1", 8, 35.0, 60.0),
    ("Metal2", 10, 35.0, 60.0),
    ("Metal3", 30, 35.0, 60.0),
    ("Metal4", 50, 35.0, 60.0),
    ("Metal5", 67, 35.0, 60.0),
    ("TopMetal1", 126, 25.0, 70.0),
    ("TopMetal2", 134, 25.0, 70.0),
]
DRAWING = 0
FILL = 22


def densities(path, top_name):
    if not os.path.isfile(path):
        raise ValueError(f"{path}: missing")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise ValueError(f"{path}: no top cell {top_name}")
    die = top.dbbox()
    if die.empty() or die.area() <= 0:
        raise ValueError(f"{path}: empty top cell")
    rows = []
    for name, number, low, high in LAYERS:
        shapes = {}
        for datatype in (DRAWING, FILL):
            index = layout.find_layer(number, datatype)
            region = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
            region.merge()
            shapes[datatype] = region.area() * layout.dbu * layout.dbu
        rows.append((name, 100.0 * shapes[DRAWING] / die.area(), 100.0 * shapes[FILL] / die.area(), low, high))
    return die, rows


def report(path, top_name, out):
    die, rows = densities(path, top_name)
    print(f"{path}: die {die.width():.2f} x {die.height():.2f} um", file=out)
    print("layer\tdrawn_pct\tfill_pct\tkit_min_pct\tkit_max_pct", file=out)
    for name, drawn, fill, low, high in rows:
        print(f"{name}\t{drawn:.2f}\t{fill:.2f}\t{low:.0f}\t{high:.0f}", file=out)
    return rows


def selftest():
    failures = []
    with tempfile.TemporaryDirectory() as folder:
        # 100 x 100 um die, Metal2 over a quarter of it, Metal3 fill over a tenth
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("top")
        top.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, 100, 100))
        top.shapes(layout.layer(10, 0)).insert(kdb.DBox(0, 0, 50, 50))
        top.shapes(layout.layer(10, 0)).insert(kdb.DBox(10, 10, 20, 20))
        top.shapes(layout.layer(30, 22)).insert(kdb.DBox(0, 0, 10, 100))
        good = os.path.join(folder, "good.gds")
        layout.write(good)
        _, rows = densities(good, "top")
        found = {name: (drawn, fill) for name, drawn, fill, _, _ in rows}
        if abs(found["Metal2"][0] - 25.0) > 1e-6 or abs(found["Metal3"][1] - 10.0) > 1e-6 or found["Metal1"] != (0.0, 0.0):
            failures.append(f"known layout read as {found}")
        for label, path, top_name in [("missing file", os.path.join(folder, "none.gds"), "top"),
                                      ("wrong top cell", good, "dfa")]:
            try:
                densities(path, top_name)
                failures.append(f"{label}: no failure")
            except ValueError:
                pass
    for failure in failures:
        print(f"FAIL selftest: {failure}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="metal density of a GDS over its top cell's extent")
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="dfa")
    parser.add_argument("--out")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        if not selftest():
            sys.exit(1)
        print("PASS selftest: a known layout, a missing file and a wrong top cell")
        if not args.gds:
            return
    if not args.gds:
        parser.error("a GDS is needed")
    try:
        if args.out:
            with open(args.out, "w") as out:
                report(args.gds, args.top, out)
        report(args.gds, args.top, sys.stdout)
    except ValueError as error:
        sys.exit(f"FAIL {error}")


if __name__ == "__main__":
    main()
