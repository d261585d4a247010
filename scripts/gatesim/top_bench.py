#!/usr/bin/env python3
"""Checks that run the top testbench on gate netlists."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import bench  # noqa: E402
import cells as cell_info  # noqa: E402
import common  # noqa: E402
import netlist  # noqa: E402
import saif  # noqa: E402

LATENCY_LIMIT = 9
IDLE_LIMIT = 0.15
QUARTER_LIMIT = 0.45
LOADS = {"idle": ["+test=idle"], "quarter": ["+test=workload", "+load=25"], "full": ["+test=workload"]}
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock"]


def bench_failures(failures, log):
    if failures:
        raise common.CheckFailed(f"the bench failed on the netlist: {failures[0][:120]} (see {log})")


def latency(args, binary):
    log = pathlib.Path(args.out) / "latency.log"
    if args.transcript:
        text = common.require(args.transcript).read_text()
        failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
        figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)", text, re.M)}
        log = args.transcript
    else:
        text, failures, figures = bench.run(binary, ["+test=latency"], log)
    if "deq_latency_cycles" not in figures:
        raise common.CheckFailed(f"can't run: no FIGURE deq_latency_cycles in {log}")
    cycles = int(figures["deq_latency_cycles"])
    (pathlib.Path(args.out) / "report.txt").write_text(f"deq_latency_cycles {cycles} (limit {LATENCY_LIMIT})\n")
    if cycles > LATENCY_LIMIT:
        raise common.CheckFailed(f"dequeue latency {cycles} cycles, limit {LATENCY_LIMIT}")
    bench_failures(failures, log)
    return f"dequeue latency {cycles} cycles, limit {LATENCY_LIMIT}"


def full_load(args, binary):
    """The full-load workload without trace. It gives the enable counts and
    the window that the power runs trace."""
    out = pathlib.Path(args.out)
    log = out / "workload_full.log"
    text, failures, figures = bench.run(binary, LOADS["full"], log)
    bench_failures(failures, log)
    for name in ("load_start_ns", "load_end_ns"):
        if name not in figures:
            raise common.CheckFailed(f"can't run: no FIGURE {name} in {log}")
    return text, figures


def enables(args, binary):
    text, figures = full_load(args, binary)
    accepted, beats, rows = bench.macro_counts(text)
    expected = accepted + beats
    report = [f"bench accesses: {accepted} cells written and {beats} read, {expected} per data macro",
              "macro                       enabled   reads  writes  bist"]
    problems = []
    for name, enabled, reads, writes, tested in rows:
        report.append(f"{name:<26} {enabled:>8} {reads:>7} {writes:>7} {tested:>5}")
        if enabled != expected:
            problems.append(f"{name} enabled in {enabled} cycles for {expected} accesses")
        elif reads != beats or writes != accepted:
            problems.append(f"{name} made {reads} reads and {writes} writes for {beats} and {accepted}")
        if tested:
            problems.append(f"{name} in BIST for {tested} cycles")
    report.append(f"{len(rows)} data macros, full-load workload, {accepted + beats} accesses")
    (pathlib.Path(args.out) / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    if problems:
        raise common.CheckFailed("macro enables: " + "; ".join(problems[:4]))
    if expected == 0:
        raise common.CheckFailed("can't run: the workload made no access")
    return f"macro enables: {len(rows)} data macros each enabled in exactly the {expected} access cycles"


def standard_cell_power(args, name, activity, scope):
    """report_power on the netlists with their parasitics; Sequential,
    Combinational and Clock in watts."""
    out = pathlib.Path(args.out)
    netlists = args.power_netlist or args.netlist
    macros = sorted({macro for path in netlists
                     for macro in re.findall(r"\b(RM_IHPSG13_\w+)\s", pathlib.Path(path).read_text())})
    # OpenROAD flattens the hierarchy, so the top is read in sta with one
    # SPEF that has the banks' stitched in at their pins
    spef = str(common.require(args.spef))
    blocks = [entry.split("=", 1) for entry in args.block_spef or []]
    if blocks:
        merged = out / f"merged_{name}.spef"
        command = [sys.executable, str(common.ROOT / "scripts/layout/merge_spef.py"), "--top", spef,
                   "--block", str(common.require(blocks[0][1])), "--instances",
                   *[path for path, _ in blocks], "--out", str(merged)]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode:
            raise common.CheckFailed(f"can't run: SPEF not merged: {(result.stderr or result.stdout).strip()}")
        spef = str(merged)
    env = {"TOP": args.top, "MACROS": " ".join(macros), "NETLISTS": " ".join(str(path) for path in netlists),
           "SDC": str(common.require(args.sdc)), "SPEF": spef, "SAIF": str(activity), "SCOPE": scope}
    log = out / f"power_{name}.log"
    text = common.run(["sta", "-no_init", "-exit", common.ROOT / "scripts/gatesim/power.tcl"], log, 3600,
                      env=env)
    for error in re.findall(r"^\[ERROR.*$", text, re.M):
        raise common.CheckFailed(f"can't run: {error[:120]} (see {log})")
    # A bad input's edited pins no longer match the parasitics, which is
    # expected there and nowhere else
    unmatched = re.findall(r"^\[WARNING STA-16\d\d\] .*\.spef line.*$", text, re.M)
    if unmatched and args.edit:
        print(f"note: {len(unmatched)} SPEF lines of the edited pins match nothing")
    elif unmatched:
        raise common.CheckFailed(f"can't run: {len(unmatched)} SPEF lines match nothing in the netlist, the first: "
                                 f"{unmatched[0][:120]}")
    annotated = re.search(r"Annotated (\d+) pin activities", text)
    if not annotated:
        raise common.CheckFailed(f"can't run: read_saif reported no annotation in {log}")
    totals = {}
    for group in STANDARD_CELL_GROUPS + ["Macro", "Total"]:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not match:
            raise common.CheckFailed(f"can't run: no {group} row in the power report of {log}")
        totals[group] = float(match.group(4))
    return sum(totals[group] for group in STANDARD_CELL_GROUPS), totals, int(annotated.group(1))


def power(args, binary):
    out = pathlib.Path(args.out)
    text, figures = full_load(args, binary)
    modules = netlist.parse(args.netlist)
    cells = cell_info.load([common.require(common.CELL_LIBERTY)])
    start_ps = int(round(figures["load_start_ns"] * 1000))
    end_ps = int(round(figures["load_end_ns"] * 1000))
    results = {}
    for name, plusargs in LOADS.items():
        raw = out / f"{name}.raw.saif"
        log = out / f"workload_{name}_trace.log"
        text, failures, traced = bench.run(binary, plusargs + [f"+trace_file={raw}", f"+trace_from_ps={start_ps}",
                                                               f"+trace_to_ps={end_ps}"], log)
        bench_failures(failures, log)
        if traced.get("load_start_ns") != figures["load_start_ns"] or \
                traced.get("load_end_ns") != figures["load_end_ns"]:
            raise common.CheckFailed(f"can't run: the {name} run's load window differs from the full load's")
        common.require(raw)
        text = raw.read_text()
        design = f"TOP/{bench.BENCH_TOP}/dut"
        activity = out / f"{args.top}_{name}.saif"
        converted, counts = saif.pins(text, f"{design}/{args.instance}" if args.instance else design, modules,
                                      args.top, cells, start_ps, end_ps)
        activity.write_text(converted)
        raw.unlink()
        if counts["sequential_traced"] < counts["sequential"]:
            raise common.CheckFailed(f"can't run: the simulation traced {counts['sequential_traced']} of the "
                                     f"{counts['sequential']} outputs of flops, latches and clock gates")
        if name == "full":
            shared = pathlib.Path(args.activity_dir or out)
            shared.mkdir(parents=True, exist_ok=True)
            (shared / activity.name).write_text(converted)
            if not args.instance:
                # The bank's own activity at full load, for its IR-drop analysis
                converted, _ = saif.pins(text, f"{design}/u_bank0", modules, "greta_bank", cells, start_ps,
                                         end_ps)
                (shared / "greta_bank_full.saif").write_text(converted)
        standard, totals, annotated = standard_cell_power(args, name, activity, args.top)
        written = counts["pins"] + counts["ports"]
        if annotated < written:
            raise common.CheckFailed(f"can't run: read_saif matched {annotated} of the {written} pins in "
                                     f"{activity.name}")
        results[name] = {"standard_cells_w": standard, "groups_w": totals, "annotated_pins": annotated}
        print(f"{name}: standard cells {standard * 1000:.3f} mW, {counts['pins']} cell outputs and "
              f"{counts['ports']} ports from the simulation")

    full = results["full"]["standard_cells_w"]
    if full <= 0:
        raise common.CheckFailed("can't run: full-load power is zero")
    idle = results["idle"]["standard_cells_w"] / full
    quarter = results["quarter"]["standard_cells_w"] / full
    results["views"] = {"spef": str(args.spef),
                        "block_spef": dict(entry.split("=", 1) for entry in args.block_spef or []),
                        "netlists": [str(path) for path in args.netlist], "scope": args.top,
                        "instance": args.instance, "window_ns": [start_ps / 1000, end_ps / 1000]}
    (out / "power.json").write_text(json.dumps(results, indent=1) + "\n")
    report = ["load      standard cells   of full load   limit"]
    for name, limit in (("idle", IDLE_LIMIT), ("quarter", QUARTER_LIMIT), ("full", None)):
        value = results[name]["standard_cells_w"]
        report.append(f"{name:<8} {value * 1000:>12.3f} mW {value / full:>12.1%}   "
                      f"{'' if limit is None else f'{limit:.0%}'}")
    report.append(f"{args.top}{' at ' + args.instance if args.instance else ''}, typical corner, "
                  f"window {start_ps / 1e6:.2f} to {end_ps / 1e6:.2f} us of the workload runs")
    (out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    problems = []
    if idle > IDLE_LIMIT:
        problems.append(f"idle at {idle:.1%} of full load, limit {IDLE_LIMIT:.0%}")
    if quarter > QUARTER_LIMIT:
        problems.append(f"25% load at {quarter:.1%} of full load, limit {QUARTER_LIMIT:.0%}")
    if problems:
        raise common.CheckFailed("standard-cell power: " + "; ".join(problems) +
                                 f" (full load {full * 1000:.2f} mW)")
    return (f"standard-cell power: idle {idle:.1%} and 25% load {quarter:.1%} of full load "
            f"({full * 1000:.2f} mW)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["latency", "enables", "power"])
    parser.add_argument("--top", default="greta_pb", help="the design whose power is reported")
    parser.add_argument("--netlist", action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", help="folder of the bench's binary, shared by the checks")
    parser.add_argument("--edit", help="a case that changes pin connections in a copy of the netlists")
    parser.add_argument("--spef", help="the top's parasitics, for power")
    parser.add_argument("--block-spef", action="append", help="INSTANCE=SPEF of a hardened block, for power")
    parser.add_argument("--sdc", help="the top's functional constraints, for power")
    parser.add_argument("--activity-dir", help="where the full-load activity files are left for other checks")
    parser.add_argument("--instance", default="", help="power of this instance of the bench's dut alone")
    parser.add_argument("--power-netlist", action="append", help="netlists for power, if not all")
    parser.add_argument("--transcript", help="judge this latency run's transcript instead of simulating")
    parser.add_argument("--key", help="row in signoff/pending")
    args = parser.parse_args()

    def check():
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        if args.transcript:
            return latency(args, None)
        if not args.netlist:
            raise common.CheckFailed("can't run: no netlist given")
        netlists = [common.require(path) for path in args.netlist]
        build = pathlib.Path(args.build or out / "bench")
        if args.edit:
            netlists = common.apply_edits(netlists, args.edit, out / "edited")
            build = out / "bench"
        if args.check == "power" and not (args.spef and args.sdc):
            raise common.CheckFailed("can't run: power needs --spef and --sdc")
        args.netlist = netlists
        if args.power_netlist:
            wanted = [common.copy_name(path) for path in args.power_netlist]
            given = {str(pathlib.Path(path)) for path in args.power_netlist}
            args.power_netlist = [path for path in netlists
                                  if str(path) in given or any(path.name.endswith(name) for name in wanted)]
            if not args.power_netlist:
                raise common.CheckFailed("can't run: --power-netlist names none of the netlists")
        binary, _ = bench.build(netlists, build)
        return {"latency": latency, "enables": enables, "power": power}[args.check](args, binary)

    common.run_check(args.key, check)


if __name__ == "__main__":
    main()
