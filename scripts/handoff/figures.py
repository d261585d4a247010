#!/usr/bin/env python3
"""Power and IR-drop figures of the final views as one reStructuredText table file."""

import argparse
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
    parser.add_argument("--bank-ir", required=True, help="summary.json of the bank's IR-drop check")
    parser.add_argument("--top-ir", required=True, help="summary.json of the top's IR-drop check")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        power = load_json(args.power)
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
            macros = figure(power, args.power, load, "groups_w", "Macro")
            total = figure(power, args.power, load, "groups_w", "Total")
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

        # Power that each analysis spread over the grid
        drawn_rows = []
        for scope, record in figure(bank, args.bank_ir, "scopes").items():
            drawn_rows.append([f"bank as {scope}", f"{1000 * record['power_w']:.2f} mW",
                               f"{100 * record['roots_annotated']:.1f}%"])
        for scope, record in figure(top, args.top_ir, "scopes").items():
            drawn_rows.append([f"top's own cells and SRAMs ({scope})", f"{1000 * record['power_w']:.2f} mW",
                               f"{100 * record['roots_annotated']:.1f}%"])
        for line in figure(top, args.top_ir, "block"):
            name, _, value = line.split()
            drawn_rows.append([f"{name} at the top", f"{1000 * float(value):.2f} mW", "from the bank's run"])
    except (Missing, OSError, KeyError, ValueError, IndexError) as error:
        sys.exit(f"handoff: figures can't be written: {error}")

    lines = ["Greta-PB power and IR drop", "==========================", "",
             "Standard-cell power of ``greta_pb`` on its final netlists, typical corner, from the gate-level "
             "workloads. Macros and the total are given beside it. The macros' power, and every IR figure that "
             "includes it, rests on the SRAMs' Liberty and is an estimate.", ""]
    lines += table(["Load", "Standard cells", "Of full load", "Limit", "Result", "Macros", "Total"], power_rows)
    lines += ["", f"Static IR drop at {scale:g} times full-load power, worst node of each rail against "
              f"{supply:.2f} V. The top's figure is measured from its supply taps, the bank's from its own "
              "supply pins, so the two add.", ""]
    lines += table(["Level", "Rail", "Drop", "Of supply", "Limit", "Result"], ir_rows)
    lines += ["", "Full-load power that the IR-drop analyses spread over the grid, before the scale, "
              "with the share of register outputs and inputs that the activity annotates.", ""]
    lines += table(["Power drawn", "Full load", "Annotated"], drawn_rows)
    lines += ["", "Inputs:", ""]
    lines += [f"- {path}: {record.get('odb', '')}, {record.get('spef', '')}, activity {record.get('activity', '')}"
              for path, record in ((args.bank_ir, bank), (args.top_ir, top))]
    lines += [f"- {args.power}", ""]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines))
    print(f"{out}: power at three loads, IR drop of {len(ir_rows)} rails")


if __name__ == "__main__":
    main()
