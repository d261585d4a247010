#!/usr/bin/env python3
"""Static IR drop of one level at 1.25 times full-load power: worst drop per rail and a map of each.

Every instance draws the full-load power that the power table lists for it,
and the check fails unless the power that PDNSim spreads is the table's, times
the scale, within a tolerance."""

import argparse
import csv
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib


def read_instances(path):
    """name -> (cell, full-load W) from the power table's instance listing."""
    instances = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                instances[fields[0]] = (fields[1], float(fields[2]))
            except (IndexError, ValueError):
                raise ValueError(f"unread line in {path}: {line.strip()[:200]}")
            if len(fields) != 4:
                raise ValueError(f"unread line in {path}: {line.strip()[:200]}")
    if not instances:
        raise ValueError(f"{path} lists no instance")
    return instances


def table_totals(path):
    """Full-load power in W of each level, and of all, from the power table."""
    totals = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            if row["group"] == "total" and row["load"] == "full":
                totals[row["level"]] = float(row["power_mw"]) * 1e-3
    if "all" not in totals:
        raise ValueError(f"{path} has no full-load total")
    return totals


def bank_of(name):
    match = re.match(r"(u_bank\d)/", name)
    return match[1] if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["greta_bank", "greta_pb"])
    parser.add_argument("--odb")
    parser.add_argument("--spef", help="extracted parasitics; without it they are estimated from placement")
    parser.add_argument("--instance-power", default="build/checks/gatesim/power/instances_full.tsv",
                        help="full-load power of every leaf instance, from the power table")
    parser.add_argument("--table", default="build/checks/gatesim/power/table.csv",
                        help="the power table, whose full-load total of the level must be spread")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="largest share by which the power spread may differ from the table's")
    parser.add_argument("--bank-summary", default="build/checks/layout/ir/greta_bank/summary.json",
                        help="the bank's own IR-drop result, added to the top's")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    level = args.level
    odb = args.odb or f"build/{level}/6_final.odb"
    out = pathlib.Path(args.out or f"build/checks/layout/ir/{level}")
    out.mkdir(parents=True, exist_ok=True)
    for stale in list(out.glob("*.png")) + list(out.glob("*.txt")) + list(out.glob("*.csv")):
        stale.unlink()
    key = f"ir_map_{level}"
    failures = []

    def finish(summary):
        (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
        if failures:
            for failure in failures:
                print(f"FAIL {failure}")
            reason = "; ".join(failures)
            reason = reason if len(reason) < 600 else reason[:600] + " ..."
            subprocess.run([sys.executable, "scripts/pending.py", "set", key, reason, "--file", args.pending])
            sys.exit(1)
        subprocess.run([sys.executable, "scripts/pending.py", "clear", key, "--file", args.pending], check=True)
        print(f"PASS IR drop of {level}")

    # Each level's share of the limit is given at measured full load
    with open(f"signoff/{level}.limits.toml", "rb") as limits:
        share = tomllib.load(limits)["limits"]["ir_drop_pct"]
    bar = share * args.scale
    summary = {"level": level, "odb": odb, "instance_power": args.instance_power, "table": args.table,
               "scale": args.scale, "limit_pct": round(bar, 4)}

    for path in (odb, args.instance_power, args.table) + ((args.bank_summary,) if level == "greta_pb" else ()):
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
    if failures:
        finish(summary)
    try:
        instances = read_instances(args.instance_power)
        totals = table_totals(args.table)
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"power can't be read: {error}")
        finish(summary)

    # The bank is analysed as the copy that draws most; the top draws its own
    # cells and SRAMs, and each bank's whole power at that bank's pins
    banks = {}
    for name, (cell, watts) in instances.items():
        bank = bank_of(name)
        if bank:
            banks[bank] = banks.get(bank, 0.0) + watts
    if sorted(banks) != [f"u_bank{k}" for k in range(4)]:
        failures.append(f"{args.instance_power} lists the banks {', '.join(sorted(banks)) or 'none'}, "
                        "not u_bank0 to u_bank3")
        finish(summary)
    listing = out / "instance_power.txt"
    with open(listing, "w") as handle:
        if level == "greta_bank":
            scope = max(banks, key=banks.get)
            for name, (cell, watts) in instances.items():
                if bank_of(name) == scope:
                    handle.write(f"{name[len(scope) + 1:]}\t{watts:.9g}\n")
        else:
            scope = "all"
            for name, (cell, watts) in instances.items():
                if bank_of(name) is None:
                    handle.write(f"{name}\t{watts:.9g}\n")
            for bank, watts in sorted(banks.items()):
                handle.write(f"{bank}\t{watts:.9g}\n")
    if scope not in totals:
        failures.append(f"{args.table} has no full-load total of {scope}")
        finish(summary)
    summary["scope"] = scope
    summary["table_w"] = totals[scope]
    summary["banks_w"] = banks

    env = dict(os.environ, LEVEL=level, ODB=odb, INSTANCE_POWER=str(listing), SCALE=str(args.scale), OUT=str(out),
               THREADS=str(args.threads), TMPDIR="/tmp", QT_QPA_PLATFORM="offscreen")
    log_path = out / "openroad.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(args.threads),
                                     "scripts/layout/ir_map.tcl"], env=env, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        failures.append(f"openroad timed out after {args.timeout} s")
        finish(summary)
    except OSError as error:
        failures.append(f"openroad can't run: {error}")
        finish(summary)
    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"^(\[ERROR|Error)", line)]
    figures_path = out / "figures.txt"
    lines = figures_path.read_text().splitlines() if figures_path.exists() else []
    if status or errors or lines[-1:] != ["end"]:
        failures.append(f"openroad stopped (exit {status}): {(errors or ['see ' + str(log_path)])[0][:300]}")
        finish(summary)

    # Figures of the session
    taps = {}
    tap_layers = set()
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "listed" and len(words) == 4:
            summary["listed"] = {"instances": int(words[1]), "power_w": float(words[3])}
        elif words[0] == "taps" and len(words) == 4:
            taps[(words[1], words[2])] = int(words[3])
        elif words[0] == "tap_layer" and len(words) == 4:
            tap_layers.add(words[3])
        elif words[0] in ("supply_v", "analysed_net") and len(words) >= 2:
            summary.setdefault(words[0], []).append(" ".join(words[1:]))
        else:
            failures.append(f"unread line in {figures_path}: {line}")
    if "supply_v" not in summary or "listed" not in summary:
        failures.append(f"{figures_path} lacks the supply or the listed power")
        finish(summary)
    supply = float(summary["supply_v"][0])

    # Supply taps of the top
    if level == "greta_pb":
        for net in ("VDD", "VSS"):
            for edge in ("north", "south"):
                if taps.get((net, edge)) != 3:
                    failures.append(f"{net} has {taps.get((net, edge), 0)} taps on the {edge} edge, not 3")
        if tap_layers != {"TopMetal2"}:
            failures.append(f"taps on {', '.join(sorted(tap_layers)) or 'no layer'}, not TopMetal2 alone")
        summary["taps"] = {f"{net} {edge}": count for (net, edge), count in taps.items()}

    # The power that PDNSim spread on each rail, against the table's
    spread = dict(re.findall(r"^Net\s*:\s*(\S+)\s*\n(?:.*\n)*?^Total power\s*:\s*(\S+) W", text, re.M))
    expected = args.scale * summary["table_w"]
    for net in ("VDD", "VSS"):
        if net not in spread:
            failures.append(f"no total power for {net} in {log_path}")
            continue
        watts = float(spread[net])
        summary.setdefault("spread_w", {})[net] = watts
        print(f"{level} {net}: spreads {1e3 * watts:.2f} mW, {args.scale:g} times the table's {scope} "
              f"{1e3 * summary['table_w']:.2f} mW is {1e3 * expected:.2f} mW")
        if abs(watts - expected) > args.tolerance * expected:
            failures.append(f"{net} spreads {1e3 * watts:.2f} mW, not {args.scale:g} times the power table's "
                            f"{1e3 * summary['table_w']:.2f} mW of {scope} within {100 * args.tolerance:g}%")

    # Worst drop of each rail, from PDNSim's report
    reports = re.findall(r"^Net\s*:\s*(\S+).*?^Worstcase IR drop:\s*(\S+) V", text, re.M | re.S)
    drops = {net: float(value) for net, value in reports}
    for net in ("VDD", "VSS"):
        if net not in drops:
            failures.append(f"no IR report for {net} in {log_path}")
            continue
        if not (out / f"{net}_Metal1.png").is_file():
            failures.append(f"no map of {net}")
        percent = 100 * drops[net] / supply
        summary.setdefault("rails", {})[net] = {"worst_mv": round(1000 * drops[net], 3),
                                                "worst_pct": round(percent, 4)}
        print(f"{level} {net}: worst drop {1000 * drops[net]:.2f} mV, {percent:.3f}% of {supply:.2f} V "
              f"at {args.scale:g} times full load (limit {bar:.2f}%)")
        if percent > bar:
            failures.append(f"{net} drops {percent:.3f}% at {args.scale:g} times full load, over {bar:.2f}%")

    # Both levels' drops add, against the whole limit
    if level == "greta_pb":
        bank_summary = pathlib.Path(args.bank_summary)
        with open("signoff/greta_bank.limits.toml", "rb") as limits:
            whole = (share + tomllib.load(limits)["limits"]["ir_drop_pct"]) * args.scale
        bank_rails = json.loads(bank_summary.read_text()).get("rails", {}) if bank_summary.exists() else {}
        for net, rail in summary.get("rails", {}).items():
            if net not in bank_rails:
                failures.append(f"no bank figure for {net} in {bank_summary}")
                continue
            total = rail["worst_pct"] + bank_rails[net]["worst_pct"]
            rail["with_bank_pct"] = round(total, 4)
            print(f"{net} with the bank's own drop: {total:.3f}% (limit {whole:.2f}%)")
            if total > whole:
                failures.append(f"{net} drops {total:.3f}% with the bank's own, over {whole:.2f}%")

    finish(summary)


if __name__ == "__main__":
    main()
