#!/usr/bin/env python3
"""One table of the power check's figures by unit and by level, with an
estimate of the SRAMs' power from their Liberty."""

import argparse
import csv
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import common  # noqa: E402

LOADS = ["idle", "quarter", "full"]
LOAD_TITLES = {"idle": "idle", "quarter": "25% load", "full": "full load"}
TOP_UNITS = ["u_audit", "u_qstate", "u_deq", "u_enq", "u_freeq", "u_nptr", "u_qtab", "u_axi", "u_regs", "u_mbist",
             "glue", "clock tree (buffers and gates)"]
SRAM_LIBERTY = common.KIT / "sg13g2_sram" / "lib"
TOLERANCE = 0.001


def figure_window(log):
    text = common.require(log).read_text(errors="replace")
    figures = dict(re.findall(r"^FIGURE (load_start_ns|load_end_ns) (\S+)", text, re.M))
    if len(figures) != 2:
        raise common.CheckFailed(f"can't run: no FIGURE load_start_ns and load_end_ns in {log}")
    return float(figures["load_start_ns"]), float(figures["load_end_ns"]), text


def corner_of(log):
    """The cell corner of an sta session, from the Liberty it read."""
    match = re.search(r"^liberty \S*sg13g2_stdcell_(\w+?)\.lib$", common.require(log).read_text(errors="replace"),
                      re.M)
    if not match:
        raise common.CheckFailed(f"can't run: {log} does not name the cell Liberty it read")
    return match.group(1)


def rc_corner(spef):
    """The flow writes the nominal extraction as STAGE.spef and the scaled
    copies as STAGE_slow.spef and STAGE_fast.spef."""
    match = re.search(r"_(slow|fast)\.spef$", str(spef))
    return match.group(1) if match else "nominal"


# SRAM Liberty

def liberty_groups(text, kind):
    """(argument, body) of each group of a kind, with balanced braces."""
    for match in re.finditer(rf"\b{kind}\s*\(([^)]*)\)\s*{{", text):
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if not brace:
                raise common.CheckFailed(f"can't run: unbalanced {kind} group in an SRAM Liberty")
            depth += 1 if brace.group(0) == "{" else -1
            index = brace.end()
        yield match.group(1).strip().strip('"'), text[match.end():index - 1]


def condition(text):
    """A Liberty 'when' as a Python function of a dict of pin states."""
    expression = text.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    code = compile(expression.strip(), "when", "eval")
    return names, lambda state: bool(eval(code, {}, state))


class SramModel:
    """Leakage in W and, per clock pin, the energy in J of a rising edge by
    the state of the port's enables."""

    def __init__(self, cell, corner):
        self.cell = cell
        self.path = common.require(SRAM_LIBERTY / f"{cell}_{corner}.lib")
        text = self.path.read_text()
        leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.eE+-]+)", text, re.M)
        leakage_unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
        voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
        if not (leakage and leakage_unit and capacitance and voltage):
            raise common.CheckFailed(f"can't run: {self.path} lacks its leakage or units")
        scale = {"nW": 1e-9, "uW": 1e-6, "mW": 1e-3, "pW": 1e-12, "pf": 1e-12, "ff": 1e-15}
        self.leakage = float(leakage.group(1)) * scale[leakage_unit.group(1)]
        self.energy_unit = scale[capacitance.group(1).lower()]
        self.clock_pins = {}
        for pin, body in liberty_groups(text, "pin"):
            if not re.fullmatch(r"[AB]_CLK", pin):
                continue
            entries = []
            for _, power in liberty_groups(body, "internal_power"):
                when = re.search(r'when\s*:\s*"([^"]*)"', power)
                rise = re.search(r'rise_power\s*\(\s*"?scalar"?\s*\)\s*{\s*values\s*\(\s*"?([\d.eE+-]+)', power)
                if not when or not rise:
                    raise common.CheckFailed(f"can't run: {self.path} has an internal_power group of {pin} "
                                             "without a when and a scalar rise_power")
                entries.append((condition(when.group(1)), float(rise.group(1)) * self.energy_unit))
            self.clock_pins[pin[0]] = entries
        if "A" not in self.clock_pins:
            raise common.CheckFailed(f"can't run: no internal power of A_CLK in {self.path}")

    def edge_energy(self, port, state):
        """state is the monitor's {MEN, WEN, REN} as three binary digits."""
        pins = {f"{port}_MEN": state[0] == "1", f"{port}_WEN": state[1] == "1", f"{port}_REN": state[2] == "1"}
        matches = []
        for (names, test), energy in self.clock_pins[port]:
            if not names <= set(pins):
                raise common.CheckFailed(f"can't run: {self.path}: a when of {port}_CLK reads {sorted(names)}")
            if test(pins):
                matches.append(energy)
        if len(matches) != 1:
            raise common.CheckFailed(f"can't run: {self.path}: {len(matches)} whens of {port}_CLK hold for "
                                     f"MEN, WEN, REN {state}")
        return matches[0]


def sram_power(texts, windows, corner):
    """Per SRAM kind: instances, reads and writes in each window, and power
    in W (leakage plus the clock-edge energy of each access state); and the
    same power per instance, under the netlist's hierarchical name."""
    models = {}
    kinds = {}
    instances = {load: {} for load in LOADS}
    for load in LOADS:
        text = texts[load]
        macros = re.findall(r"^MEMTEST (\S+) (\S+) bist \d+", text, re.M)
        if not macros:
            raise common.CheckFailed(f"can't run: the {load} run printed no SRAM counts; its bench was built "
                                     "before the monitor counted them, so gatesim-power must run again")
        edges = re.findall(r"^WINDOW (\S+) (\S+) ([AB]) ([01]{3}) (\d+)", text, re.M)
        seconds = (windows[load][1] - windows[load][0]) * 1e-9
        for name, cell in macros:
            model = models.setdefault(cell, SramModel(cell, corner))
            kind = kinds.setdefault(cell, {"instances": set(), "reads": [0] * 3, "writes": [0] * 3,
                                           "watts": [0.0] * 3, "leakage": model.leakage})
            kind["instances"].add(name)
            kind["watts"][LOADS.index(load)] += model.leakage
            instances[load][netlist_name(name)] = [cell, model.leakage]
        for name, cell, port, state, count in edges:
            kind = kinds[cell]
            index = LOADS.index(load)
            watts = int(count) * models[cell].edge_energy(port, state) / seconds
            kind["watts"][index] += watts
            if netlist_name(name) not in instances[load]:
                raise common.CheckFailed(f"can't run: the {load} run counts edges of {name}, which it does not list")
            instances[load][netlist_name(name)][1] += watts
            if state[0] == "1" and state[1] == "1":
                kind["writes"][index] += int(count)
            elif state[0] == "1" and state[2] == "1":
                kind["reads"][index] += int(count)
    counts = {cell: len(kind["instances"]) for cell, kind in kinds.items()}
    if any(len(kind["watts"]) != 3 for kind in kinds.values()) or not counts:
        raise common.CheckFailed("can't run: the runs name different SRAMs")
    return kinds, models, instances


def netlist_name(name):
    """The monitor names a bank's SRAM as u_bankN.u_memM/u_macro; the final
    netlists as u_bankN/u_memM/u_macro."""
    return name.replace(".", "/")


def level_of(name):
    first = name.split("/", 1)[0]
    return first if re.fullmatch(r"u_bank\d", first) and "/" in name else "top"


def instance_powers(path, srams):
    """Full-load power of every leaf instance: the standard cells' from the
    breakdown's sta session, each SRAM's from its counted accesses."""
    rows = []
    seen = set()
    with open(common.require(path)) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise common.CheckFailed(f"can't run: unread line in {path}: {line.strip()[:200]}")
            name, cell = fields[0], fields[1]
            if cell.startswith("RM_IHPSG13_"):
                if name not in srams or srams[name][0] != cell:
                    raise common.CheckFailed(f"can't run: {name} ({cell}) in {path} has no counted accesses")
                rows.append((name, cell, srams[name][1], "sram_accesses"))
                seen.add(name)
            else:
                rows.append((name, cell, float(fields[5]), "sta"))
    missing = sorted(set(srams) - seen)
    if missing:
        raise common.CheckFailed(f"can't run: {path} lacks the SRAMs {', '.join(missing)}")
    return rows


def build_rows(power, breakdown, kinds, corner, rc, windows, srams):
    rows = []

    def add(group, level, unit, watts, basis):
        rows.append({"group": group, "level": level, "unit": unit, "watts": list(watts), "basis": basis})

    simulated = "standard cells, simulated activity"
    units = breakdown["units"]
    banks = sorted(level for level in units if level != "top")
    if len(banks) != 4:
        raise common.CheckFailed(f"can't run: the breakdown has {len(banks)} banks")
    total = breakdown["standard_cells"]

    def level_sum(level):
        return [sum(values[index] for values in units[level].values()) for index in range(3)]

    add("level", "top", "top logic", level_sum("top"), simulated)
    for bank in banks:
        add("level", bank, "bank", level_sum(bank), simulated)
    add("level", "all", "standard cells", total, simulated)

    for unit in TOP_UNITS:
        if unit not in units["top"]:
            raise common.CheckFailed(f"can't run: the breakdown has no top unit {unit}")
        add("unit", "top", unit, units["top"][unit], simulated)
    for bank in banks:
        for unit, values in sorted(units[bank].items()):
            add("unit", bank, unit, values, simulated)

    merged = {}
    for entry in breakdown["sections"]:
        level = "top" if entry["level"] == "top" else "banks (sum of four)"
        key = (entry["domain"], level, entry["section"])
        merged[key] = [a + b for a, b in zip(merged.get(key, [0.0] * 3), entry["watts"])]
    for (domain, level, section), values in merged.items():
        add("clock network", level, f"{domain} {section}", values, simulated)

    estimate = "estimate: SRAM Liberty leakage plus clock-edge energy of each access"
    for cell, kind in sorted(kinds.items()):
        add("SRAM", f"{len(kind['instances'])} instances", cell, kind["watts"], estimate)
    add("SRAM", "all", "SRAMs", [sum(kind["watts"][index] for kind in kinds.values()) for index in range(3)],
        estimate)

    # Each level's SRAMs, and its whole power: the figures that the IR-drop
    # analyses must spread
    sram_levels = {}
    for index, load in enumerate(LOADS):
        for name, (cell, watts) in srams[load].items():
            sram_levels.setdefault(level_of(name), [0.0] * 3)[index] += watts
    for level in ["top"] + banks:
        add("SRAM by level", level, "SRAMs", sram_levels.get(level, [0.0] * 3), estimate)
    for level in ["top"] + banks:
        cells = level_sum(level)
        add("total", level, "standard cells and SRAMs",
            [cells[index] + sram_levels.get(level, [0.0] * 3)[index] for index in range(3)],
            "standard cells simulated, SRAMs estimated")
    add("total", "all", "standard cells and SRAMs",
        [total[index] + sum(values[index] for values in sram_levels.values()) for index in range(3)],
        "standard cells simulated, SRAMs estimated")

    # The levels and the power check must give the same total
    levels = [sum(row["watts"][index] for row in rows if row["group"] == "level" and row["level"] != "all")
              for index in range(3)]
    for index, load in enumerate(LOADS):
        checked = power[load]["standard_cells_w"]
        if abs(levels[index] - total[index]) > TOLERANCE * total[index] or \
                abs(total[index] - checked) > 0.01 * checked:
            raise common.CheckFailed(f"can't run: at {load} the levels add up to {levels[index] * 1e3:.3f} mW, "
                                     f"the breakdown to {total[index] * 1e3:.3f} mW and the power check to "
                                     f"{checked * 1e3:.3f} mW")
    for row in rows:
        row["corner"] = corner
        row["rc"] = rc
        row["windows"] = [windows[load] for load in LOADS]
    return rows


def write_text(rows, kinds, path, sources):
    full = next(row["watts"][2] for row in rows if row["unit"] == "standard cells")
    same = len({tuple(window) for window in rows[0]["windows"]}) == 1

    def window(row):
        if same:
            start, end = row["windows"][0]
            return f"{start:.0f} to {end:.0f}"
        return ", ".join(f"{LOAD_TITLES[load]} {start:.0f} to {end:.0f}"
                         for load, (start, end) in zip(LOADS, row["windows"]))

    lines = ["Power of greta_pb at idle, 25% and full load, by level and by unit (mW)", ""]
    titles = {"level": "By level", "unit": "By unit", "clock network": "Clock network by section",
              "SRAM": "SRAMs, estimated from their Liberty", "SRAM by level": "SRAMs by level",
              "total": "Full power by level: standard cells and SRAMs"}
    for group, title in titles.items():
        lines += [title, f"{'level':<22}{'unit':<58}{'idle':>9}{'25% load':>10}{'full':>10}{'% of full':>11}"
                  f"  {'corner':<15}{'RC':<9}window (ns)"]
        for row in rows:
            if row["group"] != group:
                continue
            idle, quarter, whole = (value * 1e3 for value in row["watts"])
            share = f"{row['watts'][2] / full:.1%}" if group not in ("SRAM", "SRAM by level", "total") else ""
            lines.append(f"{row['level']:<22}{row['unit']:<58}{idle:9.3f}{quarter:10.3f}{whole:10.3f}{share:>11}"
                         f"  {row['corner']:<15}{row['rc']:<9}{window(row)}")
        lines.append("")
    lines.append("SRAM accesses in the window (all instances of a kind)")
    lines.append(f"{'kind':<40}{'instances':>10}{'leakage uW':>12}" +
                 "".join(f"{LOAD_TITLES[load] + ' r/w':>22}" for load in LOADS))
    for cell, kind in sorted(kinds.items()):
        counts = "".join(f"{str(reads) + '/' + str(writes):>22}" for reads, writes in zip(kind["reads"], kind["writes"]))
        lines.append(f"{cell:<40}{len(kind['instances']):>10}{kind['leakage'] * 1e6:12.3f}{counts}")
    lines.append("")
    lines.append("Standard cells: report_power on the final netlists with their parasitics and the traced activity "
                 "of each workload. % of full is of the full-load standard-cell power. SRAMs: an estimate from "
                 "the Liberty's leakage and the internal energy of each clock edge at the state of its port's "
                 "enables, times the edges counted in the window. Data and address pin energy is left out. "
                 "OpenSTA's own figure for the SRAMs is not used: it weighs each clock edge by the product of the "
                 "enables' separate duty cycles, not by the states counted at the edges.")
    lines += [f"{name}: {value}" for name, value in sources.items()]
    path.write_text("\n".join(lines) + "\n")
    return "\n".join(lines)


def write_csv(rows, path):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "level", "unit", "load", "power_mw", "corner", "rc_corner", "window_start_ns",
                         "window_end_ns", "basis"])
        for row in rows:
            for index, load in enumerate(LOADS):
                start, end = row["windows"][index]
                writer.writerow([row["group"], row["level"], row["unit"], load, f"{row['watts'][index] * 1e3:.4f}",
                                 row["corner"], row["rc"], f"{start:.0f}", f"{end:.0f}", row["basis"]])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="the power check's folder")
    parser.add_argument("--breakdown", required=True, help="the breakdown's JSON")
    parser.add_argument("--text", required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--instances", help="full-load power of every leaf instance, for the IR-drop analyses; "
                        "by default instances_full.tsv beside --csv")
    args = parser.parse_args()

    def check():
        text_path = pathlib.Path(args.text)
        csv_path = pathlib.Path(args.csv)
        instances_path = pathlib.Path(args.instances or csv_path.with_name("instances_full.tsv"))
        for path in (text_path, csv_path, instances_path):
            path.unlink(missing_ok=True)
        folder = pathlib.Path(args.power)
        power = json.loads(common.require(folder / "power.json").read_text())
        views = power.get("views")
        if not views:
            raise common.CheckFailed(f"can't run: {folder / 'power.json'} names no views; the power check "
                                     "that wrote it is older than the table")
        breakdown = json.loads(common.require(args.breakdown).read_text())
        if [str(pathlib.Path(path)) for path in breakdown["netlists"]] != \
                [str(pathlib.Path(path)) for path in views["netlists"]]:
            raise common.CheckFailed("can't run: the breakdown and the power check read different netlists")
        for entry in breakdown["saif"]:
            load, _, saif = entry.partition("=")
            if pathlib.Path(saif).resolve() != (folder / f"{views['scope']}_{load}.saif").resolve():
                raise common.CheckFailed(f"can't run: the breakdown's {load} activity {saif} is not the power "
                                         "check's")

        windows = {}
        texts = {}
        corners = {corner_of(common.ROOT / breakdown["session"])}
        for load in LOADS:
            start, end, texts[load] = figure_window(folder / f"workload_{load}_trace.log")
            windows[load] = (start, end)
            corners.add(corner_of(folder / f"power_{load}.log"))
        if len(corners) != 1:
            raise common.CheckFailed(f"can't run: the sessions read different corners: {', '.join(sorted(corners))}")
        corner = corners.pop()
        spefs = [views["spef"]] + sorted(set(views["block_spef"].values()))
        rcs = {rc_corner(spef) for spef in spefs}
        if len(rcs) != 1:
            raise common.CheckFailed(f"can't run: the parasitics are of different RC corners: {', '.join(spefs)}")
        rc = rcs.pop()

        kinds, models, srams = sram_power(texts, windows, corner)
        rows = build_rows(power, breakdown, kinds, corner, rc, windows, srams)

        # Every leaf instance's full-load power. Its sums must be the table's.
        instances = instance_powers(pathlib.Path(common.ROOT / breakdown["session"]).parent / "instances_full.txt",
                                    srams["full"])
        for row in rows:
            if row["group"] != "total":
                continue
            summed = sum(watts for name, _, watts, _ in instances
                         if row["level"] == "all" or level_of(name) == row["level"])
            if abs(summed - row["watts"][2]) > TOLERANCE * row["watts"][2]:
                raise common.CheckFailed(f"can't run: the instances of {row['level']} add up to "
                                         f"{summed * 1e3:.3f} mW at full load, the table to "
                                         f"{row['watts'][2] * 1e3:.3f} mW")
        sources = {"Netlists": ", ".join(views["netlists"]), "Parasitics": ", ".join(spefs),
                   "Power check": str(folder / "power.json"), "Breakdown": args.breakdown,
                   "SRAM Liberty": ", ".join(str(model.path) for model in models.values())}
        text_path.parent.mkdir(parents=True, exist_ok=True)
        print(write_text(rows, kinds, text_path, sources))
        write_csv(rows, csv_path)
        with open(instances_path, "w") as listing:
            listing.write("# Full-load power of each leaf instance in W, typical corner: standard cells from "
                          "report_power, SRAMs from their counted accesses. Written by scripts/gatesim/power_table.py.\n")
            for name, cell, watts, basis in instances:
                listing.write(f"{name}\t{cell}\t{watts:.9g}\t{basis}\n")
        top = next(row for row in rows if row["unit"] == "top logic")["watts"]
        sram = next(row for row in rows if row["unit"] == "SRAMs")["watts"]
        whole = next(row for row in rows if row["group"] == "total" and row["level"] == "all")["watts"]
        return (f"power table: top logic {top[2] * 1e3:.2f} mW, SRAMs {sram[2] * 1e3:.2f} mW (estimate) and "
                f"{whole[2] * 1e3:.2f} mW in all at full load, {corner}, RC {rc}")

    common.run_check(None, check)


if __name__ == "__main__":
    main()
