#!/usr/bin/env python3
"""Antenna ratios of a GDS under the strict run-time copy of the kit's antenna deck."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The copy's lines that the strict recipe must have changed
STRICT_LINES = [
    "put('has_diode', 0)",
    '{ "d" => diode, var =>',
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
    "script_dir = '",
]

# Each cumulative rule's property, as the deck names it
RATIO_PROPERTY = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(args, reason):
    subprocess.run([sys.executable, "scripts/pending.py", "set", args.key, reason, "--file", args.pending])
    print(f"FAIL {reason}")
    sys.exit(1)


def location(values):
    """Centre of the gate polygon of one item, in um."""
    for value in values:
        match = re.match(r"polygon: \((.*)\)", value)
        if match:
            points = [tuple(float(number) for number in point.split(","))
                      for point in match[1].split(";")]
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--key", required=True)
    parser.add_argument("--allowed", type=float, default=1.1,
                        help="highest ratio that may stand, as a multiple of the rule's limit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)

    # Inputs
    if not os.path.isfile(args.gds):
        fail(args, f"{args.gds} is missing")
    deck = pathlib.Path(args.deck).read_text() if os.path.isfile(args.deck) else ""
    unchanged = [line for line in STRICT_LINES if line not in deck]
    if unchanged:
        fail(args, f"the strict deck {args.deck} lacks {unchanged[0]!r}, so the recipe did not apply")

    # KLayout writes a relative report beside the GDS, so every path is absolute
    command = ["klayout", "-b", "-r", str(pathlib.Path(args.deck).resolve()),
               "-rd", f"input={pathlib.Path(args.gds).resolve()}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(out / "klayout.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(args, f"the strict antenna deck did not finish in {args.timeout} s")
    except OSError as error:
        fail(args, f"klayout can't run: {error}")
    text = (out / "klayout.log").read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b|Error|error:", line)]
    if result.returncode or errors:
        fail(args, f"the strict antenna deck stopped (exit {result.returncode}): "
             f"{(errors or ['see ' + str(out / 'klayout.log')])[0][:300]}")

    # Report
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(args, f"no readable report {report}: {error}")
    limits = {}
    for category in root.iterfind("categories/category"):
        name = category.findtext("name")
        match = re.search(r"[=:] *(\d+(?:\.\d+)?)\.?$", category.findtext("description") or "")
        limits[name] = float(match[1]) if match else None
    if not any(name.startswith("Ant.b_") for name in limits):
        fail(args, f"{report} has no cumulative metal rules")

    violations = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iterfind("values/value")]
        rule = re.fullmatch(r"Ant\.[bd]_(\w+)", category)
        ratio = None
        if rule:
            if rule[1] not in RATIO_PROPERTY or limits.get(category) is None:
                fail(args, f"unread rule {category} in {report}")
            prefix = f"[#{RATIO_PROPERTY[rule[1]]}] float: "
            found = [value[len(prefix):] for value in values if value.startswith(prefix)]
            if not found:
                fail(args, f"an item of {category} in {report} has no ratio")
            ratio = float(found[0])
        elif category not in limits:
            fail(args, f"unread category {category} in {report}")
        violations.append((category, cell, location(values), ratio, limits.get(category)))

    # Every gate is listed once, at the lowest layer where it breaks its rule
    gates = {}
    for category, cell, where, ratio, limit in violations:
        key = (cell, where, category.split("_")[0])
        if key not in gates or (ratio or 0) > (gates[key][3] or 0):
            first = gates[key][0] if key in gates else category
            gates[key] = (first, cell, where, ratio, limit)
    lines = [f"{'rule':18} {'cell':14} {'x um':>10} {'y um':>10} {'ratio':>9} {'limit':>7}"]
    misses = []
    for category, cell, where, ratio, limit in sorted(gates.values(), key=lambda row: -(row[3] or 1e9)):
        x, y = where or (float("nan"), float("nan"))
        lines.append(f"{category:18} {cell:14} {x:10.3f} {y:10.3f} "
                     f"{'none' if ratio is None else f'{ratio:.1f}':>9} {limit or 0:7.0f}")
        if ratio is None or limit is None or ratio > args.allowed * limit:
            misses.append(f"{category} in {cell} at ({x:.3f}, {y:.3f}) "
                          + ("without a ratio" if ratio is None else
                             f"ratio {ratio:.1f}, over the allowed {args.allowed * limit:.0f}"))
    (out / "violations.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{len(violations)} items on {len(gates)} gates")

    if misses:
        worst = max((row[3] for row in gates.values() if row[3] is not None), default=None)
        fail(args, f"{len(misses)} antenna ratios over the allowed, worst "
             f"{'none' if worst is None else f'{worst:.1f}'}, first: {misses[0]}")
    subprocess.run([sys.executable, "scripts/pending.py", "clear", args.key, "--file", args.pending], check=True)
    worst = max((row[3] for row in gates.values() if row[3] is not None), default=0.0)
    print(f"PASS strict antennas of {args.topcell}: {len(gates)} gates over their rule, worst ratio {worst:.1f}")


if __name__ == "__main__":
    main()
