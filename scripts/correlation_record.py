#!/usr/bin/env python3
"""Correlation and margin record of a release run, written as runs/correlation_<run>.rst."""

import argparse
import csv
import math
import re
import statistics
import sys
import textwrap
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layer_rc
import stage_margins

LAYERS = layer_rc.JUDGED
STAGES = stage_margins.STAGES
COLUMNS = stage_margins.COLUMNS
COLUMN_TITLES = {"setup_slow": "setup at SS", "hold_slow": "hold at SS", "hold_fast": "hold at FF"}
REPORT_COLUMNS = ["kind", "layer", "nets", "median_share", "median_ratio_r", "median_ratio_c"]
FIT_SOURCE = re.compile(r"OpenRCX fit on ((?:\S+ \(sha1 [0-9a-f]+\) of [\w.+-]+(?:, )?)+) over (\d+) signal nets")
FIT_DATABASE = re.compile(r"(\S+) \(sha1 ([0-9a-f]+)\) of ([\w.+-]+)")


class RecordError(Exception):
    pass


def need_file(path):
    if not path.is_file():
        raise RecordError(f"{path}: missing")
    return path


# Layer RC report and net list
def read_report(path):
    with open(need_file(path), newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or not rows[0] or not rows[0][0].startswith("# layer RC against OpenRCX, "):
        raise RecordError(f"{path}: first line is not the layer_rc.py title")
    database = rows[0][0].split(", ")[1].split(" ")[0]
    if len(rows) < 2 or rows[1] != REPORT_COLUMNS:
        raise RecordError(f"{path}: columns {rows[1] if len(rows) > 1 else 'missing'}, expected {REPORT_COLUMNS}")

    signal = {}
    for number, row in enumerate(rows[2:], 3):
        if len(row) != len(REPORT_COLUMNS) or row[0] not in ("signal", "clock"):
            raise RecordError(f"{path}:{number}: cannot parse {row}")
        if row[0] != "signal":
            continue
        if row[1] in signal:
            raise RecordError(f"{path}:{number}: layer {row[1]} listed twice")
        try:
            nets = int(row[2])
            ratios = [None if field == "-" else float(field) for field in row[4:6]]
        except ValueError:
            raise RecordError(f"{path}:{number}: cannot parse {row}")
        if (nets == 0) != (ratios == [None, None]) or (nets and None in ratios):
            raise RecordError(f"{path}:{number}: net count and ratios disagree in {row}")
        signal[row[1]] = {"nets": nets, "ratio_r": ratios[0], "ratio_c": ratios[1]}

    missing = [layer for layer in LAYERS if layer not in signal]
    if missing:
        raise RecordError(f"{path}: no signal row for {' '.join(missing)}")
    return database, signal


def check_nets(path, signal):
    """Net counts and medians of nets.csv against the report, so both come from one extraction."""
    groups = {layer: [] for layer in LAYERS}
    total = 0
    with open(need_file(path), newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"net", "type", "layer", "ratio_r", "ratio_c"}
        if not wanted <= set(reader.fieldnames or []):
            raise RecordError(f"{path}: columns {reader.fieldnames}, expected {sorted(wanted)} among them")
        for number, row in enumerate(reader, 2):
            if row["type"] != "SIGNAL":
                continue
            total += 1
            if row["layer"] not in groups:
                continue
            try:
                groups[row["layer"]].append((float(row["ratio_r"]), float(row["ratio_c"])))
            except (TypeError, ValueError):
                raise RecordError(f"{path}:{number}: cannot parse the ratios of {row['net']}")
    for layer, samples in groups.items():
        if len(samples) != signal[layer]["nets"]:
            raise RecordError(f"{path}: {len(samples)} signal nets on {layer}, the report counts {signal[layer]['nets']}")
        if not samples:
            continue
        for index, key in ((0, "ratio_r"), (1, "ratio_c")):
            median = statistics.median(sample[index] for sample in samples)
            if abs(median - signal[layer][key]) > 1e-3:
                raise RecordError(f"{path}: median {key} on {layer} is {median:.4f}, the report says {signal[layer][key]}")
    return total


def count_routed(path):
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["net", "type"]:
            raise RecordError(f"{path}: first line is not the wire table header")
        routed = 0
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or fields[1] not in ("SIGNAL", "CLOCK"):
                raise RecordError(f"{path}:{number}: cannot parse '{line.strip()}'")
            routed += fields[1] == "SIGNAL"
    return routed


# Values before detailed routing
def read_values(tcl_path, csv_path, runs_path):
    """The build's layer RC, with its source from the fit table it must match."""
    try:
        layers, _, _ = layer_rc.read_layer_rc(need_file(tcl_path))
        _, rows = layer_rc.read_csv_rows(need_file(csv_path))
    except layer_rc.InputError as error:
        raise RecordError(str(error))
    sources = {row["layer"]: row for row in rows}

    values = {}
    fits = set()
    for layer in LAYERS:
        if layer not in sources:
            raise RecordError(f"{csv_path}: no row for {layer}")
        row = sources[layer]
        try:
            table = (float(row["resistance"]) * 1e3, float(row["capacitance"]))
        except ValueError:
            raise RecordError(f"{csv_path}: cannot parse the row of {layer}")
        built = layers[layer]
        if not all(math.isclose(a, b, rel_tol=1e-5) for a, b in zip(table, built)):
            raise RecordError(f"{tcl_path} holds {built[0]:.4g} ohm/um and {built[1]:.4g} fF/um on {layer}, "
                              f"{csv_path} {table[0]:.4g} and {table[1]:.4g}, so the build was not made from this table")
        match = FIT_SOURCE.fullmatch(row["source"])
        if match:
            fits.add(match.groups())
            runs = [run for _, _, run in FIT_DATABASE.findall(match.group(1))]
            source = ", ".join(runs)
        elif row["source"].startswith("OpenRCX fit on "):
            raise RecordError(f"{csv_path}: the fitted row of {layer} names no run for its database "
                              f"('{row['source']}'); the fit writes each run, so fit again with "
                              f"make layer_rc_fit RUN=<run>")
        else:
            source = row["source"]
        values[layer] = {"resistance": built[0], "capacitance": built[1], "source": source}

    # Every run that a fit names must be a detailed-route row of the runs table.
    if len(fits) > 1:
        raise RecordError(f"{csv_path}: M2 to M7 come from {len(fits)} different fits")
    fit = None
    if fits:
        named, nets = fits.pop()
        databases = FIT_DATABASE.findall(named)
        with open(need_file(runs_path), newline="") as handle:
            stages = {row["run"]: row["stage"] for row in csv.DictReader(handle)}
        for _, _, run in databases:
            if stages.get(run) != "detailed route":
                raise RecordError(f"{runs_path}: {run}, named by the fit in {csv_path}, is not a detailed-route run")
        fit = {"databases": databases, "nets": int(nets)}
    return values, fit


# Repair margins in the stage scripts
def script_margin(path, name):
    text = need_file(path).read_text()
    found = re.findall(rf"^set {name} (\d+(?:\.\d+)?)$", text, re.M)
    if len(found) != 1:
        raise RecordError(f"{path}: 'set {name} <ps>' found {len(found)} times, expected once")
    return float(found[0])


def repair_margins(scripts, place_setup):
    """Margins each stage repairs to, read from its script."""
    place = need_file(scripts / "place.tcl").read_text()
    uses = len(re.findall(r"-setup_margin \$::env\(PLACE_SETUP_MARGIN\)", place))
    if uses == 0 or re.search(r"-setup_margin(?! \$::env\(PLACE_SETUP_MARGIN\))", place):
        raise RecordError(f"{scripts / 'place.tcl'}: setup repair does not take PLACE_SETUP_MARGIN throughout")
    if re.search(r"repair_timing\s[^\n]*-hold", place):
        raise RecordError(f"{scripts / 'place.tcl'}: repairs hold, and its hold margin is not read")
    return {
        "place": {"setup": place_setup, "hold": None},
        "cts": {"setup": script_margin(scripts / "cts.tcl", "setup_margin"),
                "hold": script_margin(scripts / "cts.tcl", "hold_margin")},
        "grt": {"setup": script_margin(scripts / "global_route.tcl", "setup_margin"),
                "hold": script_margin(scripts / "global_route.tcl", "hold_margin")},
    }


# Slack losses
def read_stage(path, stage):
    try:
        slacks, _ = stage_margins.read_slacks(need_file(path), stage)
    except stage_margins.InputError as error:
        raise RecordError(str(error))
    title = path.read_text().split("\n", 1)[0]
    match = re.fullmatch(rf"# stage {stage}, (\S+), slack in ps", title)
    if not match:
        raise RecordError(f"{path}: cannot parse the title line '{title}'")
    return slacks, Path(match.group(1)).name


def losses(stage, signoff, column):
    """Slack lost from the stage to sign-off on every endpoint timed at both."""
    return {endpoint: values[column] - signoff[endpoint][column] for endpoint, values in stage.items()
            if values[column] is not None and signoff.get(endpoint, {}).get(column) is not None}


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def worst_spread(grt, signoff, column, count):
    ranked = sorted((values[column], endpoint) for endpoint, values in grt.items() if values[column] is not None)[:count]
    if len(ranked) < count:
        raise RecordError(f"global route times only {len(ranked)} endpoints for {column}")
    missing = [endpoint for _, endpoint in ranked if signoff.get(endpoint, {}).get(column) is None]
    if missing:
        raise RecordError(f"{len(missing)} of the {count} worst {column} endpoints at global route are not timed "
                          f"at sign-off ({missing[0]} first)")
    lost = [slack - signoff[endpoint][column] for slack, endpoint in ranked]
    return {"slack": (ranked[0][0], ranked[-1][0]), "min": min(lost), "median": statistics.median(lost),
            "p95": percentile(lost, 0.95), "max": max(lost), "largest": max(abs(value) for value in lost)}


# Output
def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def ps(value):
    return "no repair" if value is None else f"{value:.0f} ps"


def signed(value):
    return f"{value:+.1f}"


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 92) + [""]


def write_record(args, layer_data, margin_data):
    database, signal, counted, routed, values, fit = layer_data
    written, repaired, stage_rows, databases, spreads = margin_data
    run = args.run
    heading = f"Correlation and margins, run {run}"
    lines = [heading, "=" * len(heading), ""]

    lines += paragraph(f"""
        This record holds the layer RC correlation and the stage margins of run {run}. The per-layer
        RC that the flow uses before detailed routing is compared with OpenRCX on the routed block
        ({database}), over the {counted:,} signal nets longer than {layer_rc.LONGER_THAN_UM:g} um among
        {routed:,} routed signal nets. The slack of every timing endpoint at placement, clock tree and
        global route is compared with its slack at sign-off. The figures are read from
        ``build/flow/layer_rc/report.csv``, ``nets.csv`` and ``wires.tsv`` (``make layer_rc``), from
        ``build/flow/margins/*.tsv`` (``make stage_margins``) and from the build's own
        ``build/tech/layer_rc.tcl``.""")

    lines += ["Layer RC", "--------", ""]
    lines += paragraph("""
        A ratio is the flow's estimate over the OpenRCX value. Each net is counted on the layer
        that carries most of its wire, and the median is taken over the nets of that layer. R and
        C are the values that the run used before detailed routing.""")
    rows = []
    for layer in LAYERS:
        row = signal[layer]
        ratio = [("-" if row[key] is None else f"{row[key]:.3f}") for key in ("ratio_r", "ratio_c")]
        rows.append([layer, *ratio, f"{row['nets']:,}", f"{values[layer]['resistance']:.2f}",
                     f"{values[layer]['capacitance']:.4f}", values[layer]["source"]])
    lines += list_table(["Layer", "Median R ratio", "Median C ratio", "Nets", "R (ohm/um)", "C (fF/um)", "Fitted on"],
                        rows, [8, 12, 12, 8, 12, 12, 24])
    if fit:
        blocks = [f"{database} (sha1 {digest}) of {run}" for database, digest, run in fit["databases"]]
        runs = [run for _, _, run in fit["databases"]]
        lines += paragraph(f"""
            The values fitted on {", ".join(runs)} are those of ``flow/tech/layer_rc.csv``, an
            OpenRCX fit on {", ".join(blocks)}, over {fit['nets']:,} signal nets.""")

    lines += ["Stage margins", "-------------", ""]
    lines += paragraph("""
        The written margins are those of the specification (section Stage margins), against which
        ``make stage_margins`` judges. Each stage script repairs to a margin of its own, shown beside
        them. A loss is the stage's slack minus the sign-off slack of the same endpoint, so a
        negative loss is a gain. The worst loss is taken over every endpoint timed at both.""")
    rows = []
    for stage, title in STAGES.items():
        row = stage_rows[stage]
        rows.append([title, ps(written[stage]["setup"]), ps(written[stage]["hold"]),
                     ps(repaired[stage]["setup"]), ps(repaired[stage]["hold"]),
                     *[signed(row[column]) for column in COLUMNS], f"{row['endpoints']:,}"])
    lines += list_table(["Stage", "Written setup margin", "Written hold margin", "Setup repair margin",
                         "Hold repair margin", "Worst setup loss at SS (ps)", "Worst hold loss at SS (ps)",
                         "Worst hold loss at FF (ps)", "Common endpoints"],
                        rows, [13, 11, 11, 11, 11, 11, 11, 11, 10])

    lines += paragraph(f"""
        The {args.worst} endpoints with the least slack at global route, taken for each check
        separately, lose this much by sign-off (in ps):""")
    rows = []
    for column in COLUMNS:
        spread = spreads[column]
        rows.append([COLUMN_TITLES[column], f"{spread['slack'][0]:.1f} to {spread['slack'][1]:.1f}",
                     *[signed(spread[key]) for key in ("min", "median", "p95", "max")], f"{spread['largest']:.1f}"])
    lines += list_table(["Check", "Slack at global route", "Min", "Median", "95th percentile", "Max",
                         "Largest difference"], rows, [14, 18, 11, 11, 14, 11, 16])

    lines += paragraph(f"""
        The slacks were taken from {", ".join(databases[stage] for stage in STAGES)} and
        {databases["signoff"]}, the last with the sign-off parasitics ``{args.signoff_spef[0].name}``
        at SS and ``{args.signoff_spef[1].name}`` at FF.""")
    lines += paragraph(f"""
        Generated by ``scripts/correlation_record.py`` (``make correlation_record RUN={run}``)
        from the build of run {run}.""")
    args.out.write_text("\n".join(lines[:-1]) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True)
    parser.add_argument("--build", type=Path, required=True, help="the build's flow folder")
    parser.add_argument("--tech", type=Path, required=True, help="the build's technology set-up")
    parser.add_argument("--layer-rc-csv", type=Path, default=Path("flow/tech/layer_rc.csv"))
    parser.add_argument("--runs", type=Path, default=Path("runs/runs.csv"))
    parser.add_argument("--plan", type=Path, default=Path("doc/plan.rst"))
    parser.add_argument("--scripts", type=Path, default=Path("flow/scripts"))
    parser.add_argument("--place-setup-margin", type=float, required=True)
    parser.add_argument("--signoff-spef", type=Path, nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--worst", type=int, default=stage_margins.WORST_COUNT)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        if not args.run:
            raise RecordError("no run named")

        work = args.build / "layer_rc"
        database, signal = read_report(work / "report.csv")
        counted = check_nets(work / "nets.csv", signal)
        routed = count_routed(work / "wires.tsv")
        values, fit = read_values(args.tech / "layer_rc.tcl", args.layer_rc_csv, args.runs)

        try:
            written = stage_margins.read_margins(need_file(args.plan))
        except stage_margins.InputError as error:
            raise RecordError(str(error))
        repaired = repair_margins(args.scripts, args.place_setup_margin)
        for spef in args.signoff_spef:
            need_file(spef)

        tables = {}
        databases = {}
        for stage in [*STAGES, "signoff"]:
            tables[stage], databases[stage] = read_stage(args.build / "margins" / f"{stage}.tsv", stage)
        signoff = tables["signoff"]
        stage_rows = {}
        for stage in STAGES:
            row = {}
            for column in COLUMNS:
                lost = losses(tables[stage], signoff, column)
                if not lost:
                    raise RecordError(f"{stage} and sign-off have no endpoint in common for {column}")
                row[column] = max(lost.values())
                if column == "setup_slow":
                    row["endpoints"] = len(lost)
            stage_rows[stage] = row
        spreads = {column: worst_spread(tables["grt"], signoff, column, args.worst) for column in COLUMNS}
    except (RecordError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL correlation_record: {error}")
        return 1

    write_record(args, (database, signal, counted, routed, values, fit),
                 (written, repaired, stage_rows, databases, spreads))
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
