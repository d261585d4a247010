#!/usr/bin/env python3
"""TopMetal2 space beside wide lines (TM2.bR) on a GDS, by scripts/layout/topmetal2_space.drc."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RULE = "TM2.bR"


def fail(reason):
    print(f"FAIL {reason}")
    sys.exit(1)


def centre(values):
    """Centre of an edge pair's four points, in um."""
    for value in values:
        match = re.match(r"edge-pair: (.*)", value)
        if match:
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match[1])]
            if len(numbers) == 8:
                return (sum(numbers[0::2]) / 4, sum(numbers[1::2]) / 4)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", default="scripts/layout/topmetal2_space.drc")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = out / "topmetal2_space.lyrdb"
    report.unlink(missing_ok=True)
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    if not os.path.isfile(args.deck):
        fail(f"{args.deck} is missing")

    # Deck
    command = ["klayout", "-b", "-r", str(pathlib.Path(args.deck).resolve()),
               "-rd", f"input={pathlib.Path(args.gds).resolve()}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    try:
        with open(out / "klayout.log", "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the TopMetal2 space deck did not finish in {args.timeout} s")
    except OSError as error:
        fail(f"klayout can't run: {error}")
    text = (out / "klayout.log").read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.search(r"\bERROR\b|Error|error:", line)]
    if result.returncode or errors:
        fail(f"the TopMetal2 space deck stopped (exit {result.returncode}): "
             f"{(errors or ['see ' + str(out / 'klayout.log')])[0][:300]}")
    counts = dict(re.findall(r"^(topmetal2|wide) polygons (\d+)$", text, re.M))
    if "topmetal2" not in counts or "wide" not in counts:
        fail(f"the deck printed no polygon counts (see {out / 'klayout.log'})")
    if int(counts["topmetal2"]) == 0:
        fail(f"{args.gds} has no TopMetal2 in {args.topcell}, so the rule judged nothing")

    # Report
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"no readable report {report}: {error}")
    categories = [category.findtext("name") for category in root.iterfind("categories/category")]
    if RULE not in categories:
        fail(f"{report} has no category {RULE}")
    items = []
    for item in root.iterfind("items/item"):
        category = (item.findtext("category") or "").strip("'")
        if category != RULE:
            fail(f"unread category {category} in {report}")
        where = centre([value.text or "" for value in item.iterfind("values/value")])
        if where is None:
            fail(f"an item of {RULE} in {report} has no edge pair")
        items.append((item.findtext("cell") or "?", where))

    lines = [f"{'rule':8} {'cell':22} {'x um':>10} {'y um':>10}"]
    lines += [f"{RULE:8} {cell:22} {x:10.2f} {y:10.2f}" for cell, (x, y) in sorted(items)]
    (out / "violations.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if items:
        cell, (x, y) = sorted(items)[0]
        fail(f"{len(items)} TopMetal2 spaces under 5.0 um beside a line wider than 5.0 um over more than "
             f"50.0 um ({RULE}) in {args.topcell}, first at ({x:.2f}, {y:.2f}) in {cell}")
    print(f"PASS {RULE} in {args.topcell}: {counts['topmetal2']} TopMetal2 polygons, "
          f"{counts['wide']} wider than 5.0 um, no space under 5.0 um beside them")


if __name__ == "__main__":
    main()
