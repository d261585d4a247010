#!/usr/bin/env python3
"""Trace, term by term, the power that release 1.0's IR-drop analyses spread
against the power table's full load: standard cells of the top and of each
bank (internal, switching and leakage apart), and each SRAM.

Three sessions run on the same final views and full-load window:
- flat: the power table's (both final netlists, merged SPEF, the top's activity);
- bank: release 1.0's IR session of the bank, once for each of u_bank0 to u_bank3;
- top: release 1.0's IR session of the top, whose banks have no Liberty.
The SRAMs' counted power comes from the power table's instance listing. The
activity that release 1.0's IR check normalised is read from its folders, so
the trace needs a build on which that check ran."""

import argparse
import collections
import os
import pathlib
import subprocess
import sys

BANKS = [f"u_bank{k}" for k in range(4)]
SRAM_KINDS = ["RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist",
              "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_1024x16_c2_bm_bist"]


class Failed(Exception):
    pass


def need(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failed(f"{path} is missing or empty")
    return path


def run_sessions(args, out):
    build = pathlib.Path(args.build)
    power = pathlib.Path(args.power_dir)
    ir = pathlib.Path(args.ir_dir)
    sessions = {
        "flat": (["sta", "-no_init", "-exit"],
                 {"NETLISTS": f"{build}/greta_pb/6_final.v {build}/greta_bank/6_final.v",
                  "MACROS": " ".join(SRAM_KINDS), "SDC": "constraints/greta_pb.sdc",
                  "SPEF": str(need(power / "merged_full.spef")),
                  "ACTIVITY": str(need(power / "greta_pb_full.saif")), "SCOPES": "greta_pb"}),
        "bank": (["openroad", "-no_init", "-exit", "-threads", "2"],
                 {"LEVEL": "greta_bank", "ODB": str(need(build / "greta_bank/6_final.odb")),
                  "SPEF": str(need(build / "greta_bank/6_final.spef")),
                  "ACTIVITY": str(need(ir / "greta_bank/activity.saif")),
                  "SCOPES": " ".join(f"greta_pb/{bank}" for bank in BANKS)}),
        "top": (["openroad", "-no_init", "-exit", "-threads", "2"],
                {"LEVEL": "greta_pb", "ODB": str(need(build / "greta_pb/6_final.odb")),
                 "SPEF": str(need(build / "greta_pb/6_final.spef")),
                 "ACTIVITY": str(need(ir / "greta_pb/activity.saif")), "SCOPES": "greta_pb"}),
    }
    running = {}
    for name, (command, env) in sessions.items():
        folder = out / name
        folder.mkdir(parents=True, exist_ok=True)
        log = open(folder / "session.log", "w")
        running[name] = (subprocess.Popen(command + ["scripts/layout/ir_power_trace.tcl"],
                                          env=dict(os.environ, OUT=str(folder), TMPDIR="/tmp", **env),
                                          stdout=log, stderr=subprocess.STDOUT), log, folder)
    for name, (process, log, folder) in running.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            raise Failed(f"the {name} session timed out after {args.timeout} s")
        log.close()
        text = (folder / "session.log").read_text(errors="replace")
        if status or not text.rstrip().endswith("end"):
            raise Failed(f"the {name} session stopped (exit {status}); see {folder / 'session.log'}")


def read_session(path):
    """cells: name -> (cell, [internal, switching, leakage, total]); ports and
    pins: name -> (density, duty, origin)."""
    cells, ports, pins = {}, {}, {}
    for line in open(need(path)):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "cell" and len(fields) == 7:
            cells[fields[1]] = (fields[2], [float(value) for value in fields[3:7]])
        elif fields[0] in ("port", "pin") and len(fields) == 5:
            (ports if fields[0] == "port" else pins)[fields[1]] = (float(fields[2]), float(fields[3]), fields[4])
        else:
            raise Failed(f"unread line in {path}: {line.strip()[:200]}")
    if not cells:
        raise Failed(f"{path} lists no cell")
    return cells, ports, pins


def is_sram(cell):
    return cell.startswith("RM_IHPSG13_")


def level_of(name):
    first = name.split("/", 1)[0]
    return first if first in BANKS and "/" in name else "top"


def sums(cells, keep):
    total = [0.0] * 4
    for name, (cell, values) in cells.items():
        if keep(name, cell):
            total = [a + b for a, b in zip(total, values)]
    return total


def mw(value):
    return f"{1e3 * value:.3f}"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--power-dir", default="build/checks/gatesim/power")
    parser.add_argument("--ir-dir", default="build/checks/layout/ir",
                        help="folders of release 1.0's IR check, with the activity it normalised")
    parser.add_argument("--instance-power", default="build/checks/gatesim/power/instances_full.tsv")
    parser.add_argument("--out", default="build/checks/layout/ir_trace")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--skip-sessions", action="store_true", help="read the sessions' tables already in --out")
    args = parser.parse_args()
    out = pathlib.Path(args.out)

    try:
        if not args.skip_sessions:
            run_sessions(args, out)
        flat, flat_ports, flat_pins = read_session(out / "flat/greta_pb.tsv")
        banks = {bank: read_session(out / f"bank/greta_pb.{bank}.tsv") for bank in BANKS}
        top, top_ports, top_pins = read_session(out / "top/greta_pb.tsv")
        counted = {}
        for line in open(need(args.instance_power)):
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) == 4 and fields[3] == "sram_accesses":
                counted[fields[0]] = float(fields[2])
        if len(counted) != 14:
            raise Failed(f"{args.instance_power} lists {len(counted)} SRAMs with counted power, not 14")
    except (Failed, OSError, ValueError) as error:
        sys.exit(f"FAIL trace can't run: {error}")

    lines = ["Power spread by release 1.0's IR-drop analyses against the power table, full load", ""]

    # Standard cells by level, each term apart
    rows = []
    for level in ["top"] + BANKS:
        ours = sums(flat, lambda name, cell: level_of(name) == level and not is_sram(cell))
        if level == "top":
            theirs = sums(top, lambda name, cell: not is_sram(cell) and not cell.startswith("greta_bank"))
        else:
            theirs = sums(banks[level][0], lambda name, cell: not is_sram(cell))
        for term, index in (("internal", 0), ("switching", 1), ("leakage", 2), ("total", 3)):
            rows.append([level, term, mw(ours[index]), mw(theirs[index]), f"{1e3 * (theirs[index] - ours[index]):+.3f}"])
    lines += ["Standard cells (mW): the table's flat session against the IR session of the same level", ""]
    lines += table(["Level", "Term", "Flat session", "IR session", "IR - flat"], rows)

    # Each SRAM: counted, OpenSTA in the flat session, OpenSTA in the IR session
    rows = []
    duty_rows = []
    for name in sorted(flat):
        cell = flat[name][0]
        if not is_sram(cell):
            continue
        level = level_of(name)
        local = name if level == "top" else name.split("/", 1)[1]
        session = top if level == "top" else banks[level][0]
        session_pins = top_pins if level == "top" else banks[level][2]
        rows.append([name, cell.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""), mw(counted[name]),
                     mw(flat[name][1][3]), mw(session[local][1][3])])
        if level in ("top", "u_bank0"):
            for port in ("A", "B"):
                duties = []
                for pin in ("MEN", "WEN", "REN"):
                    key = f"{port}_{pin}"
                    if f"{name}/{key}" not in flat_pins:
                        break
                    duties.append(f"{flat_pins[f'{name}/{key}'][1]:.3f}/{session_pins[f'{local}/{key}'][1]:.3f}")
                if len(duties) == 3:
                    clock = flat_pins[f"{name}/{port}_CLK"][0]
                    duty_rows.append([name, port, f"{clock / 2e6:.1f}"] + duties)
    sram_sum = [sum(float(row[index]) for row in rows) for index in (2, 3, 4)]
    rows.append(["all fourteen", "", f"{sram_sum[0]:.3f}", f"{sram_sum[1]:.3f}", f"{sram_sum[2]:.3f}"])
    lines += ["SRAMs (mW): counted accesses (the table's method), OpenSTA in the flat session, OpenSTA in the IR "
              "session", ""]
    lines += table(["Instance", "Kind", "Counted", "Flat session", "IR session"], rows)
    lines += ["Duty cycle of each port's enables (flat session / IR session) and rising clock edges per "
              "microsecond, in the flat session", ""]
    lines += table(["Instance", "Port", "Edges/us", "MEN", "WEN", "REN"], duty_rows)

    # Input ports of the bank in its IR session
    rows = []
    for bank in BANKS:
        origins = collections.Counter(origin for port, (density, duty, origin) in banks[bank][1].items())
        rows.append([bank, str(sum(origins.values())), ", ".join(f"{count} {origin}" for origin, count in
                                                                   sorted(origins.items()))])
    lines += ["Activity origin of the bank's input ports in its IR session ('input' is sta's default for an "
              "unannotated input: 0.1 transitions a cycle, duty 0.5)", ""]
    lines += table(["Scope", "Ports", "Origins"], rows)

    # What each IR analysis spread against the table's figure
    rows = []
    spread_total = 0.0
    table_total = 0.0
    for level in ["top"] + BANKS:
        if level == "top":
            spread = sums(top, lambda name, cell: not cell.startswith("greta_bank"))[3]
        else:
            spread = sums(banks[level][0], lambda name, cell: True)[3]
        wanted = sums(flat, lambda name, cell: level_of(name) == level and not is_sram(cell))[3] + \
            sum(power for name, power in counted.items() if level_of(name) == level)
        spread_total += spread
        table_total += wanted
        rows.append([level, mw(spread), mw(wanted), f"{1e3 * (spread - wanted):+.3f}"])
    rows.append(["all", mw(spread_total), mw(table_total), f"{1e3 * (spread_total - table_total):+.3f}"])
    lines += ["Full-load power (mW) that release 1.0's IR analyses spread, against the table (standard cells of the "
              "flat session and counted SRAMs)", ""]
    lines += table(["Scope", "IR session", "Table", "Difference"], rows)

    # Largest single differences of standard cells
    for level, session, strip in (("u_bank0", banks["u_bank0"][0], "u_bank0/"), ("top", top, "")):
        diffs = []
        for name, (cell, values) in flat.items():
            if level_of(name) != level or is_sram(cell):
                continue
            local = name[len(strip):]
            if local in session:
                diffs.append((session[local][1][3] - values[3], name, cell))
        by_cell = collections.defaultdict(lambda: [0.0, 0])
        for diff, name, cell in diffs:
            by_cell[cell][0] += diff
            by_cell[cell][1] += 1
        rows = [[cell, str(count), f"{1e3 * diff:+.4f}"]
                for cell, (diff, count) in sorted(by_cell.items(), key=lambda item: -abs(item[1][0]))[:6]]
        lines += [f"Standard cells of {level} by cell kind, largest differences (IR - flat, mW)", ""]
        lines += table(["Cell", "Instances", "Difference"], rows)
        rows = [[name, cell, f"{1e3 * diff:+.4f}"] for diff, name, cell in
                sorted(diffs, key=lambda item: -abs(item[0]))[:8]]
        lines += [f"Standard cells of {level}, largest single differences (IR - flat, mW)", ""]
        lines += table(["Instance", "Cell", "Difference"], rows)

    report = "\n".join(lines)
    (out / "trace.txt").write_text(report + "\n")
    print(report)
    print(f"trace written to {out / 'trace.txt'}")


if __name__ == "__main__":
    main()
