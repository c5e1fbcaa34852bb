#!/usr/bin/env python3
"""Stage slacks held to their written margins against the sign-off slacks."""

import argparse
import re
import sys
from pathlib import Path

STAGES = {"place": "Placement", "cts": "Clock tree", "grt": "Global route"}
COLUMNS = ["setup_slow", "hold_slow", "hold_fast"]
WORST_COUNT = 200
WINDOW_PS = 60.0


class InputError(Exception):
    pass


def read_margins(plan):
    """Setup and hold margin of each stage, from the plan's stage margin table."""
    text = Path(plan).read_text()
    section = re.search(r"^Stage margins\n-+\n(.*?)(?=^\S[^\n]*\n[-=]+\n)", text, re.M | re.S)
    if not section:
        raise InputError(f"{plan}: no section 'Stage margins'")
    margins = {}
    for stage, title in STAGES.items():
        row = re.search(rf"^\s*\* - {title}\n\s+- (\d+) ps\n\s+- (\d+) ps\n", section.group(1), re.M)
        if not row:
            raise InputError(f"{plan}: no margin row for {title}")
        margins[stage] = {"setup": float(row.group(1)), "hold": float(row.group(2))}
    return margins


def read_slacks(path, stage):
    """Endpoint slacks of one stage: {endpoint: {column: ps or None}}."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# stage {stage},"):
        raise InputError(f"{path}: first line does not name stage {stage}")
    if len(lines) < 3 or lines[1].split("\t") != ["endpoint", *COLUMNS]:
        raise InputError(f"{path}: no header line")
    summary = re.fullmatch(r"# timed (\d+) constant (\d+) dead_ends (\d+) unconstrained (\d+)", lines[-1])
    if not summary:
        raise InputError(f"{path}: no closing count line, the file is cut short")
    slacks = {}
    unconstrained = []
    for number, line in enumerate(lines[2:-1], 3):
        if line.startswith("# unconstrained "):
            unconstrained.append(line.split(" ", 2)[2])
            continue
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] in slacks:
            raise InputError(f"{path}:{number}: cannot parse '{line}'")
        values = {}
        for column, field in zip(COLUMNS, fields[1:]):
            if field == "-":
                values[column] = None
            elif re.fullmatch(r"-?\d+\.\d+", field):
                values[column] = float(field)
            else:
                raise InputError(f"{path}:{number}: cannot parse '{line}'")
        if all(value is None for value in values.values()):
            raise InputError(f"{path}:{number}: endpoint with no slack")
        slacks[fields[0]] = values
    if len(slacks) != int(summary.group(1)) or len(unconstrained) != int(summary.group(4)):
        raise InputError(f"{path}: {len(slacks)} endpoints and {len(unconstrained)} unconstrained listed, "
                         f"the count line says {summary.group(1)} and {summary.group(4)}")
    return slacks, unconstrained


def compare(stage_slacks, signoff, column, margin):
    """Endpoints that pass the stage with the margin, and what they do at sign-off."""
    result = {"endpoints": 0, "passing": 0, "failing": [], "missing": [], "over": 0, "degradation": None}
    for endpoint, values in stage_slacks.items():
        slack = values[column]
        if slack is None:
            continue
        result["endpoints"] += 1
        if slack < margin:
            continue
        result["passing"] += 1
        final = signoff.get(endpoint, {}).get(column)
        if final is None:
            result["missing"].append(endpoint)
            continue
        if final < 0:
            result["failing"].append((endpoint, slack, final))
        degradation = slack - final
        if degradation > margin:
            result["over"] += 1
        if result["degradation"] is None or degradation > result["degradation"][0]:
            result["degradation"] = (degradation, endpoint)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for stage in [*STAGES, "signoff"]:
        parser.add_argument(f"--{stage}", required=True, help=f"endpoint slacks at {stage}")
    parser.add_argument("--plan", default="doc/plan.rst")
    args = parser.parse_args()

    failures = 0

    def verdict(passed, text):
        nonlocal failures
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    try:
        margins = read_margins(args.plan)
        tables = {stage: read_slacks(getattr(args, stage), stage) for stage in [*STAGES, "signoff"]}
    except (InputError, OSError) as error:
        verdict(False, f"inputs: {error}")
        return 1

    signoff = tables["signoff"][0]
    for stage, (_, unconstrained) in tables.items():
        verdict(not unconstrained, f"{stage}: {len(unconstrained)} unconstrained register, macro or port pins"
                + (f" ({unconstrained[0]} first)" if unconstrained else ""))

    # Margins
    for stage, title in STAGES.items():
        slacks = tables[stage][0]
        setup, hold = margins[stage]["setup"], margins[stage]["hold"]
        print(f"\n{title} (setup {setup:.0f} ps, hold {hold:.0f} ps)")
        print(f"{'check':<11} {'endpoints':>9} {'passing':>8} {'failing':>8} {'missing':>8} {'over margin':>12} "
              f"{'worst degradation':>18}  endpoint")
        results = {}
        for column in COLUMNS:
            margin = setup if column.startswith("setup") else hold
            result = compare(slacks, signoff, column, margin)
            results[column] = result
            degradation, endpoint = result["degradation"] or (0.0, "")
            print(f"{column:<11} {result['endpoints']:>9} {result['passing']:>8} {len(result['failing']):>8} "
                  f"{len(result['missing']):>8} {result['over']:>12} {degradation:>15.1f} ps  "
                  f"{endpoint if degradation > 0 else ''}")
        for column, result in results.items():
            for endpoint, slack, final in result["failing"][:5]:
                print(f"  {column} {endpoint}: {slack:.1f} ps at {stage}, {final:.1f} ps at sign-off")
            verdict(not result["failing"] and not result["missing"] and result["passing"] > 0,
                    f"{stage} {column}: {len(result['failing'])} of {result['passing']} endpoints passing "
                    f"with the margin fail at sign-off, {len(result['missing'])} not timed there")

    # Worst endpoints at global route
    # "Worst" is read as worst setup slack at the slow corner, the endpoints
    # that decide the clock. Hold is covered by the margin check above.
    grt = tables["grt"][0]
    ranked = sorted((values["setup_slow"], endpoint) for endpoint, values in grt.items()
                    if values["setup_slow"] is not None)[:WORST_COUNT]
    outside = []
    largest = (0.0, "")
    for slack, endpoint in ranked:
        final = signoff.get(endpoint, {}).get("setup_slow")
        if final is None or abs(slack - final) > WINDOW_PS:
            outside.append((endpoint, slack, final))
        if final is not None and abs(slack - final) > largest[0]:
            largest = (abs(slack - final), endpoint)
    print(f"\n{WORST_COUNT} worst setup endpoints at global route: slack {ranked[0][0]:.1f} to {ranked[-1][0]:.1f} ps, "
          f"largest difference to sign-off {largest[0]:.1f} ps {largest[1]}")
    for endpoint, slack, final in outside[:5]:
        print(f"  {endpoint}: {slack:.1f} ps at global route, "
              + (f"{final:.1f} ps at sign-off" if final is not None else "not timed at sign-off"))
    verdict(len(ranked) == WORST_COUNT and not outside,
            f"grt worst {len(ranked)}: {len(outside)} outside {WINDOW_PS:.0f} ps of their sign-off slack")

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
