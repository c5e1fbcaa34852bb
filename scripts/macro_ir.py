#!/usr/bin/env python3
"""Drop across the supply stacks from the M9 straps to each macro's M4 pins."""

import argparse
import collections
import csv
import sys
from pathlib import Path

from layer_rc import InputError, read_layer_rc

# Cuts between the macros' M4 pins and the M9 straps
STACK = {("M4", "M5"): "V4", ("M5", "M6"): "V5", ("M6", "M7"): "V6", ("M7", "M8"): "V7", ("M8", "M9"): "V8"}
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def read_boxes(path):
    boxes = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["instance", "master", "x_min", "y_min", "x_max", "y_max"]:
            raise InputError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            try:
                boxes[row["instance"]] = tuple(float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max"))
            except (TypeError, ValueError):
                raise InputError(f"{path}: cannot read {row}")
    if not boxes:
        raise InputError(f"{path}: no macros")
    return boxes


def stack_drops(path, boxes, vias):
    """Each macro's stacks: {macro: {(x, y): volts}} and the current into its pins."""
    drops = collections.defaultdict(lambda: collections.defaultdict(float))
    currents = collections.defaultdict(float)
    with open(path) as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise InputError(f"{path}: unexpected header")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise InputError(f"{path}:{number}: cannot parse {row}")
            cut = STACK.get((row[0], row[3])) or STACK.get((row[3], row[0]))
            if cut is None:
                continue
            try:
                x, y, amperes = float(row[1]), float(row[2]), abs(float(row[6]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse {row}")
            for macro, (x_min, y_min, x_max, y_max) in boxes.items():
                if x_min <= x <= x_max and y_min <= y <= y_max:
                    drops[macro][(x, y)] += amperes * vias[cut]
                    if cut == "V4":
                        currents[macro] += amperes
    return drops, currents


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="sign-off's ir folder with NET.current.csv")
    parser.add_argument("--boxes", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    failed = []
    lines = ["net\tmacro\tstacks\tcurrent_ma\tworst_stack_mv\tworst_pct"]
    try:
        _, vias, _ = read_layer_rc(args.layer_rc)
        boxes = read_boxes(args.boxes)
        for net in ("VDD", "VSS"):
            path = Path(args.ir) / f"{net}.current.csv"
            if not path.is_file():
                raise InputError(f"{path} missing")
            drops, currents = stack_drops(path, boxes, vias)
            for macro in sorted(boxes):
                if not drops[macro]:
                    failed.append(f"{net} {macro}: no stack reaches its pins")
                    continue
                worst = max(drops[macro].values())
                percent = 100 * worst / args.volts
                lines.append(f"{net}\t{macro}\t{len(drops[macro])}\t{currents[macro] * 1e3:.2f}\t{worst * 1e3:.2f}\t{percent:.2f}")
                if percent > args.limit_pct:
                    failed.append(f"{net} {macro}: {percent:.2f}% over {args.limit_pct}%")
    except (InputError, OSError) as error:
        print(f"FAIL macro_ir: {error}")
        return 1
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for line in failed:
        print(f"FAIL macro_ir: {line}")
    print("macro_ir: " + ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
