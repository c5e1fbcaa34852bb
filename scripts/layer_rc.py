#!/usr/bin/env python3
"""Layer RC before detailed routing against OpenRCX on the routed block: check, or fit new values."""

import argparse
import csv
import hashlib
import re
import statistics
import sys
from pathlib import Path

import numpy

METALS = [f"M{index}" for index in range(1, 10)]
CUTS = [f"V{index}" for index in range(1, 9)]
JUDGED = ["M2", "M3", "M4", "M5", "M6", "M7"]
FITTED = JUDGED

# The specification's figures
LONGER_THAN_UM = 20.0
RATIO_LOW = 0.9
RATIO_HIGH = 1.1

SPEF_UNITS = {"OHM": 1.0, "KOHM": 1e3, "FF": 1.0, "PF": 1e3, "NF": 1e6}


class InputError(Exception):
    pass


def read_layer_rc(path):
    """Values of layer_rc.tcl, in ohm/um and fF/um, vias in ohm a cut."""
    layers = {}
    vias = {}
    wire = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[1] if words[0] == "set_wire_rc" and len(words) > 1 else None
        options = dict(zip(words[1 + bool(kind)::2], words[2 + bool(kind)::2]))
        try:
            resistance = float(options["-resistance"]) * 1e3
            capacitance = float(options["-capacitance"]) if "-capacitance" in options else None
        except (KeyError, ValueError):
            raise InputError(f"{path}:{number}: cannot read '{line}'")
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (resistance, capacitance)
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = resistance
        elif kind in ("-signal", "-clock") and capacitance is not None:
            wire[kind[1:]] = (resistance, capacitance)
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    missing = [name for name in METALS if name not in layers] + [name for name in CUTS if name not in vias]
    missing += [name for name in JUDGED if name in layers and layers[name][1] is None]
    if missing:
        raise InputError(f"{path}: no value for {' '.join(missing)}")
    return layers, vias, wire


def read_wires(path):
    nets = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["net", "type"] + METALS + CUTS:
            raise InputError(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            try:
                nets[row["net"]] = {
                    "type": row["type"],
                    "length": {metal: float(row[metal]) for metal in METALS},
                    "vias": {cut: int(row[cut]) for cut in CUTS},
                }
            except (TypeError, ValueError):
                raise InputError(f"{path}: cannot read the row of {row['net']}")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total wire resistance (ohm) and capacitance (fF) of every net, coupling included."""
    names = {}
    totals = {}
    scale = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword in ("*R_UNIT", "*C_UNIT"):
                unit = words[2].upper()
                if unit not in SPEF_UNITS:
                    raise InputError(f"{path}: unknown unit in '{line.strip()}'")
                scale[keyword] = float(words[1]) * SPEF_UNITS[unit]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if net is not None:
                    raise InputError(f"{path}: *D_NET {words[1]} inside another net")
                name = names.get(words[1], words[1])
                net = [0.0, float(words[2]) * scale["*C_UNIT"]]
                totals[plain(name)] = net
                section = None
            elif keyword == "*RES":
                section = "res"
            elif keyword in ("*CONN", "*CAP"):
                section = None
            elif keyword == "*END":
                section = None
                net = None
            elif section == "names" and re.fullmatch(r"\*\d+", keyword) and len(words) == 2:
                names[keyword] = words[1]
            elif section == "names":
                section = None
            elif section == "res":
                net[0] += float(words[3]) * scale["*R_UNIT"]
    if not totals or net is not None:
        raise InputError(f"{path}: no *D_NET, or the last one has no *END")
    return totals


def estimate(net, layers, vias):
    resistance = sum(net["length"][metal] * layers[metal][0] for metal in METALS)
    resistance += sum(net["vias"][cut] * vias[cut] for cut in CUTS)
    capacitance = sum(net["length"][metal] * (layers[metal][1] or 0.0) for metal in METALS)
    return resistance, capacitance


def main_layer(net):
    # The layer with the most routed length, the lower one on a tie
    return max(METALS, key=lambda metal: (net["length"][metal], -METALS.index(metal)))


def collect(nets, extracted):
    """Routed nets over the length limit, each with its extracted totals."""
    samples = []
    errors = []
    for name, net in nets.items():
        total = sum(net["length"].values())
        if total <= LONGER_THAN_UM:
            continue
        if plain(name) not in extracted:
            errors.append(f"{name} is not in the SPEF")
            continue
        resistance, capacitance = extracted[plain(name)]
        if resistance <= 0 or capacitance <= 0:
            errors.append(f"{name} has no extracted resistance or capacitance")
            continue
        for metal in ("M8", "M9"):
            if net["length"][metal] > 0 and net["type"] == "SIGNAL":
                errors.append(f"{name} has {net['length'][metal]:.1f} um on {metal}")
        layer = main_layer(net)
        share = net["length"][layer] / total
        samples.append({"name": name, "type": net["type"], "net": net, "length": total, "layer": layer,
                        "share": share, "resistance": resistance, "capacitance": capacitance})
    return samples, errors


def ratios(samples, layers, vias):
    for sample in samples:
        resistance, capacitance = estimate(sample["net"], layers, vias)
        sample["ratio_r"] = resistance / sample["resistance"]
        sample["ratio_c"] = capacitance / sample["capacitance"]


def layer_table(samples, kind):
    rows = []
    for layer in METALS:
        group = [sample for sample in samples if sample["type"] == kind and sample["layer"] == layer]
        if layer not in JUDGED and not group:
            continue
        row = {"layer": layer, "nets": len(group), "share": None, "ratio_r": None, "ratio_c": None}
        if group:
            row["share"] = statistics.median(sample["share"] for sample in group)
            row["ratio_r"] = statistics.median(sample["ratio_r"] for sample in group)
            row["ratio_c"] = statistics.median(sample["ratio_c"] for sample in group)
        rows.append(row)
    return rows


def show(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def print_table(rows, title):
    print(title)
    print(f"{'layer':<6} {'nets':>6} {'share':>6} {'R est/ext':>10} {'C est/ext':>10}")
    for row in rows:
        print(f"{row['layer']:<6} {row['nets']:>6} {show(row['share'], 2):>6} {show(row['ratio_r']):>10} {show(row['ratio_c']):>10}")


def verdicts(rows):
    lines = []
    for row in rows:
        if row["layer"] not in JUDGED:
            continue
        for key, label in (("ratio_r", "R"), ("ratio_c", "C")):
            value = row[key]
            if value is None:
                lines.append((False, f"{row['layer']} {label}: no net over {LONGER_THAN_UM:g} um to judge"))
                continue
            inside = RATIO_LOW <= value <= RATIO_HIGH
            lines.append((inside, f"{row['layer']} {label}: median estimate/extracted {value:.3f} over {row['nets']} nets"))
    return lines


def write_report(path, rows, clock_rows, source):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow([f"# layer RC against OpenRCX, {source}, nets over {LONGER_THAN_UM:g} um by the layer with most of their wire"])
        writer.writerow(["kind", "layer", "nets", "median_share", "median_ratio_r", "median_ratio_c"])
        for kind, table in (("signal", rows), ("clock", clock_rows)):
            for row in table:
                writer.writerow([kind, row["layer"], row["nets"], show(row["share"], 3), show(row["ratio_r"], 4), show(row["ratio_c"], 4)])


def write_nets(path, samples):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "type", "length_um", "layer", "share", "extracted_ohm", "extracted_ff", "ratio_r", "ratio_c"])
        for sample in samples:
            writer.writerow([sample["name"], sample["type"], f"{sample['length']:.3f}", sample["layer"], f"{sample['share']:.3f}",
                             f"{sample['resistance']:.3f}", f"{sample['capacitance']:.4f}", f"{sample['ratio_r']:.4f}", f"{sample['ratio_c']:.4f}"])


# Fitting
# Each net's equation is divided by its extracted value, so the fit minimizes
# the relative error and a short net weighs as much as a long one, as the
# median of ratios that is judged does. M1 and the vias stay at their values.
def fit_layers(samples, layers, vias):
    fitted = {}
    for index, key in ((0, "resistance"), (1, "capacitance")):
        matrix = []
        target = []
        for sample in samples:
            net = sample["net"]
            fixed = net["length"]["M1"] * (layers["M1"][index] or 0.0)
            if index == 0:
                fixed += sum(net["vias"][cut] * vias[cut] for cut in CUTS)
            matrix.append([net["length"][metal] / sample[key] for metal in FITTED])
            target.append(1.0 - fixed / sample[key])
        solution = numpy.linalg.lstsq(numpy.array(matrix), numpy.array(target), rcond=None)[0]
        for metal, value in zip(FITTED, solution):
            if value <= 0:
                raise InputError(f"the fit gives {metal} a {key} of {value:.4g}, too few nets on it")
            fitted.setdefault(metal, [None, None])[index] = float(value)
    return {metal: tuple(values) for metal, values in fitted.items()}


def fit_single(samples):
    """One resistance and capacitance a micron, as set_wire_rc takes them, vias included."""
    values = []
    for key in ("resistance", "capacitance"):
        weights = [sample["length"] / sample[key] for sample in samples]
        values.append(sum(weights) / sum(weight * weight for weight in weights))
    return tuple(values)


def read_csv_rows(path):
    lines = Path(path).read_text().splitlines()
    header = [line for line in lines if line.startswith("#")]
    rows = list(csv.DictReader([line for line in lines if not line.startswith("#")]))
    if not rows or list(rows[0].keys()) != ["layer", "resistance", "capacitance", "source"]:
        raise InputError(f"{path}: unexpected columns")
    return header, rows


def file_hash(path):
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:10]


def calibrate(arguments, samples, layers, vias):
    signal = [sample for sample in samples if sample["type"] == "SIGNAL"]
    clock = [sample for sample in samples if sample["type"] == "CLOCK"]
    fitted = fit_layers(signal, layers, vias)
    run = f"OpenRCX fit on {Path(arguments.db).name} (sha1 {file_hash(arguments.db)})"

    header, rows = read_csv_rows(arguments.csv)
    old = {row["layer"]: (row["resistance"], row["capacitance"]) for row in rows}
    new_values = {metal: (fitted[metal][0] / 1e3, fitted[metal][1]) for metal in FITTED}
    new_values["signal"] = (fit_single(signal)[0] / 1e3, fit_single(signal)[1])
    if clock:
        new_values["clock"] = (fit_single(clock)[0] / 1e3, fit_single(clock)[1])

    print(f"{'row':<7} {'R old':>12} {'R new':>12} {'C old':>12} {'C new':>12}  (kohm/um, fF/um)")
    for row in rows:
        name = row["layer"]
        if name not in new_values:
            continue
        resistance, capacitance = new_values[name]
        print(f"{name:<7} {row['resistance']:>12} {resistance:>12.5e} {row['capacitance']:>12} {capacitance:>12.5e}")
        row["resistance"] = f"{resistance:.5e}"
        row["capacitance"] = f"{capacitance:.5e}"
        count, kind = (len(clock), "clock") if name == "clock" else (len(signal), "signal")
        row["source"] = f"{run} over {count} {kind} nets"
    if not clock:
        print("clock: no clock net over the length limit, row kept")

    with open(arguments.out, "w", newline="") as handle:
        handle.write("\n".join(header) + "\n")
        writer = csv.DictWriter(handle, fieldnames=["layer", "resistance", "capacitance", "source"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"wrote {arguments.out}")

    # The same nets under the new values
    for metal in FITTED:
        layers[metal] = fitted[metal]
    ratios(samples, layers, vias)
    table = layer_table(samples, "SIGNAL")
    print_table(table, "signal nets with the fitted values")
    return table, old


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "calibrate"])
    parser.add_argument("--work", type=Path, required=True, help="folder with wires.tsv and rcx.spef from layer_rc.tcl")
    parser.add_argument("--layer-rc", type=Path, required=True, help="layer_rc.tcl of the technology set-up")
    parser.add_argument("--spef", type=Path, help="default: WORK/rcx.spef")
    parser.add_argument("--db", type=Path, help="the routed database, named in the report")
    parser.add_argument("--csv", type=Path, help="calibrate: the current layer_rc.csv")
    parser.add_argument("--out", type=Path, help="calibrate: the new layer_rc.csv")
    arguments = parser.parse_args()
    if arguments.mode == "calibrate" and not (arguments.csv and arguments.out and arguments.db):
        parser.error("calibrate needs --csv, --out and --db")

    try:
        layers, vias, wire = read_layer_rc(arguments.layer_rc)
        nets = read_wires(arguments.work / "wires.tsv")
        extracted = read_spef(arguments.spef or arguments.work / "rcx.spef")
        samples, errors = collect(nets, extracted)
    except (InputError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL layer_rc: {error}")
        return 1
    for error in errors[:20]:
        print(f"FAIL net: {error}")
    if errors:
        print(f"FAIL layer_rc: {len(errors)} nets could not be compared")
        return 1

    ratios(samples, layers, vias)
    source = f"{arguments.db.name if arguments.db else arguments.work} with {arguments.layer_rc}"
    rows = layer_table(samples, "SIGNAL")
    clock_rows = layer_table(samples, "CLOCK")
    print_table(rows, f"signal nets over {LONGER_THAN_UM:g} um, by the layer with most of their wire ({source})")
    print_table(clock_rows, "clock nets, not judged")
    for kind in ("signal", "clock"):
        group = [sample for sample in samples if sample["type"] == kind.upper()]
        if kind in wire and group:
            resistance, capacitance = wire[kind]
            ratio_r = statistics.median(resistance * sample["length"] / sample["resistance"] for sample in group)
            ratio_c = statistics.median(capacitance * sample["length"] / sample["capacitance"] for sample in group)
            print(f"set_wire_rc -{kind} over {len(group)} nets, not judged: median R {ratio_r:.3f}, C {ratio_c:.3f}")
    write_report(arguments.work / "report.csv", rows, clock_rows, source)
    write_nets(arguments.work / "nets.csv", samples)

    if arguments.mode == "calibrate":
        try:
            calibrate(arguments, samples, layers, vias)
        except (InputError, OSError, KeyError, ValueError) as error:
            print(f"FAIL calibrate: {error}")
            return 1
        return 0

    failed = 0
    for inside, text in verdicts(rows):
        print(f"{'PASS' if inside else 'FAIL'} {text}")
        failed += not inside
    print(f"report: {arguments.work / 'report.csv'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
