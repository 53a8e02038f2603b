"""Lists the mask layers whose drawn shapes differ between two GDS files of one design.

Each drawing layer (datatype 0) of either file is read through the whole hierarchy and the two
are compared by XOR; a layer that is in one file only counts as changed. With --allow, any
changed layer not named there fails the check. The layer names come from the platform's layer
properties file. Run with --self-test to see the check fail on a bad input.
"""
import argparse
import os
import re
import sys
import tempfile

import klayout.db as db


def layer_names(properties):
    """GDS layer number to name, from the drawing entries of a layer properties file."""
    names = {}
    with open(properties) as handle:
        for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*</name>", handle.read()):
            if match.group(2) == "0":
                names[int(match.group(1))] = match.group(3)
    if not names:
        raise SystemExit(f"{properties}: no drawing layer read")
    return names


def read(path, top):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"{path} has no cell {top}")
    return layout, cell


def drawn(layout, cell, number, store):
    index = layout.find_layer(number, 0)
    if index is None:
        return None
    return db.Region(cell.begin_shapes_rec(index), store)


def compare(before_path, after_path, top, names):
    before, before_top = read(before_path, top)
    after, after_top = read(after_path, top)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit(f"the two files have different database units ({before.dbu}, {after.dbu})")
    numbers = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype == 0:
                numbers.add(info.layer)
    store = db.DeepShapeStore()
    store.threads = 4
    rows = []
    for number in sorted(numbers):
        old = drawn(before, before_top, number, store)
        new = drawn(after, after_top, number, store)
        name = names.get(number, f"{number}/0")
        if old is None or new is None:
            rows.append((name, None, "in one file only"))
            continue
        difference = old ^ new
        area = difference.area() * before.dbu * before.dbu
        rows.append((name, area, f"{difference.count()} shapes differ, {area:.4f} um2" if area else "same"))
    return rows


def judge(rows, allow):
    """The changed layers, and whether each lies in allow (None: anything may change)."""
    changed = [name for name, area, _ in rows if area is None or area > 0]
    outside = [] if allow is None else [name for name in changed if name not in set(allow)]
    return changed, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before")
    parser.add_argument("--after")
    parser.add_argument("--top", required=True, help="the design's top cell")
    parser.add_argument("--layers", required=True, help="the platform's layer properties file (.lyp)")
    parser.add_argument("--allow", nargs="*", help="mask layers that may change; any other change fails")
    parser.add_argument("--self-test", metavar="GDS",
                        help="a GDS of the design: the check must pass on it against itself, and fail once a "
                             "shape on a layer outside --allow is added")
    args = parser.parse_args()
    names = layer_names(args.layers)

    if args.self_test:
        layout, cell = read(args.self_test, args.top)
        allowed = set(args.allow or [])
        by_name = {name: number for number, name in names.items()}
        outside = [name for name in ("M6", "M5", "M7") if name in by_name and name not in allowed]
        if not outside:
            raise SystemExit("self-test: no layer outside --allow to damage")
        with tempfile.TemporaryDirectory() as folder:
            same = compare(args.self_test, args.self_test, args.top, names)
            if any(area is None or area > 0 for _, area, _ in same):
                print("SELF-TEST FAIL: a file compared with itself shows changes")
                return 1
            index = layout.layer(by_name[outside[0]], 0)
            box = cell.bbox()
            cell.shapes(index).insert(db.Box(box.left, box.bottom, box.left + 400, box.bottom + 400))
            damaged = os.path.join(folder, "damaged.gds")
            layout.write(damaged)
            rows = compare(args.self_test, damaged, args.top, names)
            changed, beyond = judge(rows, sorted(allowed))
            if changed != [outside[0]] or beyond != [outside[0]]:
                print(f"SELF-TEST FAIL: a square added on {outside[0]} shows as changes on {changed}, "
                      f"outside the allowed layers on {beyond}")
                return 1
        print(f"self-test: a file against itself shows no change; a square added on {outside[0]} shows "
              f"as a change there alone, which --allow {' '.join(sorted(allowed)) or '(none)'} fails")
        return 0

    if not args.before or not args.after:
        raise SystemExit("--before and --after are needed")
    rows = compare(args.before, args.after, args.top, names)
    changed, outside = judge(rows, args.allow)
    for name, _, text in rows:
        print(f"{name:8s} {text}")
    print(f"changed masks: {', '.join(changed) if changed else 'none'}")
    if args.allow is not None:
        if outside:
            print(f"CHANGED MASKS FAIL: {', '.join(outside)} changed, outside {' '.join(args.allow)}")
            return 1
        print(f"CHANGED MASKS PASS: every change lies on {' '.join(args.allow)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
