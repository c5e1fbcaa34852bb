#!/usr/bin/env python3
"""Accept or refuse the timing ECO from its slacks per mode and corner."""

import argparse
import sys
from pathlib import Path

class InputError(Exception):
    pass


VIEWS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]


def read_views(folder, label):
    slacks = {}
    for mode, corner in VIEWS:
        path = Path(folder) / f"{label}_{mode}_{corner}.tsv"
        if not path.is_file():
            raise InputError(f"{path} missing")
        fields = path.read_text().strip().split("\t")
        if len(fields) != 4 or fields[:2] != [mode, corner]:
            raise InputError(f"{path}: cannot parse '{path.read_text().strip()}'")
        try:
            slacks[(mode, corner)] = (float(fields[2]), float(fields[3]))
        except ValueError:
            raise InputError(f"{path}: slack is not a number")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        before = read_views(args.folder, "before")
        after = read_views(args.folder, "after")
    except InputError as error:
        print(f"ERROR eco_verdict: {error}")
        return 2

    # A view may not fall below zero, nor lose slack it was already short of
    lines = ["mode\tcorner\tsetup_before\thold_before\tsetup_after\thold_after\tverdict"]
    broken = []
    for view in VIEWS:
        verdict = "ok"
        for check, old, new in zip(("setup", "hold"), before[view], after[view]):
            if new < min(old, 0.0):
                verdict = f"{check} broken"
                broken.append(f"{view[0]} {view[1]} {check} {old:.1f} -> {new:.1f} ps")
        lines.append("\t".join([*view, *(f"{value:.1f}" for value in before[view] + after[view]), verdict]))
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if broken:
        print("ECO refused: " + "; ".join(broken))
        return 1
    print("ECO accepted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
