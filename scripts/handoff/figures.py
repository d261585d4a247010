#!/usr/bin/env python3
"""Power and IR-drop figures of the final views as one reStructuredText table file."""

import argparse
import csv
import json
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "gatesim"))
from top_bench import IDLE_LIMIT, QUARTER_LIMIT  # noqa: E402


class Missing(Exception):
    pass


def load_json(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{path} is missing or empty")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{path} can't be read: {error}")


def figure(record, path, *keys):
    value = record
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise Missing(f"{path} has no {'/'.join(keys)}")
        value = value[key]
    return value


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power.json of the gate-level power check")
    parser.add_argument("--table", required=True, help="table.csv of the power table")
    parser.add_argument("--bank-ir", required=True, help="summary.json of the bank's IR-drop check")
    parser.add_argument("--top-ir", required=True, help="summary.json of the top's IR-drop check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        power = load_json(args.power)
        totals = {}
        with open(args.table, newline="") as handle:
            for row in csv.DictReader(handle):
                if (row["group"], row["level"]) in (("SRAM", "all"), ("total", "all")):
                    totals[(row["group"], row["load"])] = float(row["power_mw"]) * 1e-3
        if len(totals) != 6:
            raise Missing(f"{args.table} lacks the SRAMs' or the whole power at some load")
        bank = load_json(args.bank_ir)
        top = load_json(args.top_ir)
        shares = {}
        for level in ("greta_bank", "greta_pb"):
            with open(f"signoff/{level}.limits.toml", "rb") as limits:
                shares[level] = tomllib.load(limits)["limits"]["ir_drop_pct"]

        # Standard-cell power against full load
        full = figure(power, args.power, "full", "standard_cells_w")
        power_rows = []
        for load, name, limit in (("idle", "idle", IDLE_LIMIT), ("quarter", "25% load", QUARTER_LIMIT),
                                  ("full", "full load", None)):
            cells = figure(power, args.power, load, "standard_cells_w")
            macros = totals[("SRAM", load)]
            total = totals[("total", load)]
            share = cells / full
            result = "" if limit is None else ("met" if share <= limit else "missed")
            power_rows.append([name, f"{1000 * cells:.2f} mW", f"{100 * share:.1f}%",
                               "" if limit is None else f"{100 * limit:.0f}%", result,
                               f"{1000 * macros:.2f} mW", f"{1000 * total:.2f} mW"])

        # Worst drop per rail at each level, and the two added
        scale = figure(top, args.top_ir, "scale")
        if figure(bank, args.bank_ir, "scale") != scale:
            raise Missing(f"{args.bank_ir} and {args.top_ir} were run at different multiples of full load")
        supply = float(figure(top, args.top_ir, "supply_v")[0])
        whole = (shares["greta_bank"] + shares["greta_pb"]) * scale
        ir_rows = []
        for level, summary, path in (("greta_bank", bank, args.bank_ir), ("greta_pb", top, args.top_ir)):
            limit = shares[level] * scale
            for rail in ("VDD", "VSS"):
                drop = figure(summary, path, "rails", rail, "worst_mv")
                percent = figure(summary, path, "rails", rail, "worst_pct")
                ir_rows.append([level, rail, f"{drop:.2f} mV", f"{percent:.3f}%", f"{limit:.2f}%",
                                "met" if percent <= limit else "missed"])
        for rail in ("VDD", "VSS"):
            percent = figure(top, args.top_ir, "rails", rail, "with_bank_pct")
            ir_rows.append(["greta_pb with the bank's own", rail, "", f"{percent:.3f}%", f"{whole:.2f}%",
                            "met" if percent <= whole else "missed"])

        # Power that each analysis spread over the grid, against the table's
        drawn_rows = []
        for title, summary, path in ((f"greta_bank as {figure(bank, args.bank_ir, 'scope')}, the copy that draws "
                                      "most", bank, args.bank_ir),
                                     ("greta_pb with its four banks", top, args.top_ir)):
            table_w = figure(summary, path, "table_w")
            for rail in ("VDD", "VSS"):
                spread = figure(summary, path, "spread_w", rail)
                drawn_rows.append([title, rail, f"{1000 * table_w:.2f} mW", f"{1000 * spread:.2f} mW",
                                   f"{100 * (spread / (scale * table_w) - 1):+.2f}%"])
        taps = sum(count for key, count in figure(top, args.top_ir, "taps").items() if key.startswith("VDD "))
        current = scale * figure(top, args.top_ir, "table_w") / supply
    except (Missing, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"handoff: figures can't be written: {error}")

    lines = ["Greta-PB power and IR drop", "==========================", "",
             "Standard-cell power of ``greta_pb`` on its final netlists, typical corner, from the gate-level "
             "workloads. The SRAMs (the Liberty's energy of each clock edge at the state of the port's enables, "
             "times the edges counted in the window, plus leakage) and the total are given beside it. The "
             "SRAMs' power, and every IR figure that includes it, rests on their Liberty and is an estimate.", ""]
    lines += table(["Load", "Standard cells", "Of full load", "Limit", "Result", "SRAMs", "Total"], power_rows)
    lines += ["", f"Static IR drop at {scale:g} times full-load power, worst node of each rail against "
              f"{supply:.2f} V. The top's figure is measured from its supply taps, the bank's from its own "
              "supply pins, so the two add.", ""]
    lines += table(["Level", "Rail", "Drop", "Of supply", "Limit", "Result"], ir_rows)
    lines += ["", f"Power that the IR-drop analyses spread over each rail, against {scale:g} times the power table's "
              "full load of the same scope. PDNSim prints the power spread to three digits. The check fails "
              "beyond 1%.", ""]
    lines += table(["Analysis", "Rail", "Table, full load", "Spread", "Against the table"], drawn_rows)
    lines += ["", f"Supply current at {scale:g} times full load: {1000 * current:.1f} mA per rail, "
              f"{1000 * current / taps:.1f} mA per tap on average over the top's {taps} taps of each rail.", ""]
    lines += ["Inputs:", ""]
    lines += [f"- {path}: {record.get('odb', '')}, {record.get('instance_power', '')}, {record.get('table', '')}"
              for path, record in ((args.bank_ir, bank), (args.top_ir, top))]
    lines += [f"- {args.power}", ""]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"{out}: power at three loads, IR drop of {len(ir_rows)} rails")


if __name__ == "__main__":
    main()
