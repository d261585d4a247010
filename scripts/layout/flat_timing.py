#!/usr/bin/env python3
"""Flat setup and hold of greta_pb with its four banks, every mode at the slow and fast corners."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

FIGURES = ["setup_ns", "hold_ns", "boundary_setup_ns", "boundary_hold_ns", "unannotated", "partially_annotated"]
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]


def show(value):
    return "none" if value is None else f"{value:.3f}"


def session(args, mode, corner, spef):
    """One sta session; its figures, or the reason it gave none."""
    out = pathlib.Path(args.out) / f"{mode}_{corner}"
    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob("*.txt"):
        stale.unlink()
    env = dict(os.environ, MODE=mode, CORNER=corner, OUT=str(out), FLAT_SPEF=str(spef),
               TOP_NETLIST=args.top_netlist, BANK_NETLIST=args.bank_netlist, TMPDIR="/tmp")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               "scripts/layout/flat_timing.tcl"]
    try:
        with open(out / "sta.log", "w") as log:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {args.timeout} s"
    except OSError as error:
        return None, f"sta can't run: {error}"
    text = (out / "sta.log").read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode or errors:
        return None, f"sta stopped (exit {result.returncode}): {(errors or ['see ' + str(out / 'sta.log')])[0][:300]}"
    spef_warnings = [line for line in text.splitlines() if line.startswith("Warning") and ".spef" in line]
    figures = {}
    path = out / "figures.txt"
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines or lines[-1] != "end":
        return None, f"no complete figures in {path}"
    for line in lines[:-1]:
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?|none)", line)
        if not match or match[1] not in FIGURES:
            return None, f"unread line in {path}: {line}"
        figures[match[1]] = None if match[2] == "none" else float(match[2])
    if set(figures) != set(FIGURES):
        return None, f"{path} lacks {', '.join(sorted(set(FIGURES) - set(figures)))}"
    figures["spef_warnings"] = len(spef_warnings)
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/greta_pb/6_final.v")
    parser.add_argument("--top-spef", default="build/greta_pb/6_final.spef")
    parser.add_argument("--bank-netlist", default="build/greta_bank/6_final.v")
    parser.add_argument("--bank-spef", default="build/greta_bank/6_final.spef")
    parser.add_argument("--out", default="build/checks/layout/flat_timing")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failures = []
    worst = {}

    def finish():
        (out / "failures.txt").write_text("".join(failure + "\n" for failure in failures))
        key = "flat_timing"
        if failures:
            figures = [f"worst {name} {value:.3f} ns ({where})" for name, (value, where) in sorted(worst.items())]
            reason = ", ".join(figures + [f"{len(failures)} misses, first: {failures[0][:300]}"])
            subprocess.run([sys.executable, "scripts/pending.py", "set", key, reason, "--file", args.pending])
            print(f"FAIL flat timing, {len(failures)} misses")
            sys.exit(1)
        subprocess.run([sys.executable, "scripts/pending.py", "clear", key, "--file", args.pending], check=True)
        print("PASS flat timing")

    # Inputs
    for name in ("top_netlist", "top_spef", "bank_netlist", "bank_spef"):
        path = getattr(args, name)
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        finish()

    # One SPEF per corner, with the bank's stitched into the top's at every
    # bank pin. Each level's slow and fast extraction sits beside its nominal
    # one. Until the flow writes them, every corner reads the nominal SPEF;
    # once either level has one, all four must be there.
    def corner_path(path, corner):
        return re.sub(r"\.spef$", "", path) + f"_{corner}.spef"

    corner_files = {corner: (corner_path(args.top_spef, corner), corner_path(args.bank_spef, corner))
                    for corner in args.corners}
    present = [path for pair in corner_files.values() for path in pair if os.path.isfile(path)]
    if present:
        for path in sorted({path for pair in corner_files.values() for path in pair} - set(present)):
            failures.append(f"{path} is missing, while {present[0]} exists")
        if failures:
            for failure in failures:
                print(f"FAIL {failure}")
            finish()
    else:
        print("no slow or fast extraction of either level, so both corners read the nominal SPEF")
        corner_files = {corner: (args.top_spef, args.bank_spef) for corner in args.corners}

    spefs = {}
    for corner, (top_spef, bank_spef) in corner_files.items():
        spef = out / ("flat.spef" if top_spef == args.top_spef else f"flat_{corner}.spef")
        spefs[corner] = spef
        if top_spef == args.top_spef and corner != args.corners[0]:
            continue
        merge = subprocess.run([sys.executable, "scripts/layout/merge_spef.py", "--top", top_spef,
                                "--block", bank_spef, "--instances", *BANKS, "--out", str(spef)],
                               capture_output=True, text=True)
        if merge.returncode:
            failures.append(f"SPEF not merged: {(merge.stderr or merge.stdout).strip()}")
            print(f"FAIL {failures[-1]}")
            finish()
        print(merge.stdout.strip())

    runs = [(mode, corner) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = dict(zip(runs, pool.map(lambda run: session(args, *run, spefs[run[1]]), runs)))

    rows = []
    for (mode, corner), (figures, error) in results.items():
        where = f"{mode} {corner}"
        if error:
            failures.append(f"{where}: {error}")
            rows.append(f"{mode:6} {corner:5} {'did not run':>10}")
            continue
        for name, text in (("setup_ns", "setup"), ("hold_ns", "hold"),
                           ("boundary_setup_ns", "setup through bank pins"),
                           ("boundary_hold_ns", "hold through bank pins")):
            if figures[name] is not None and name in ("setup_ns", "hold_ns"):
                if text not in worst or figures[name] < worst[text][0]:
                    worst[text] = (figures[name], where)
            if figures[name] is None:
                failures.append(f"{where}: no {text} path")
            elif figures[name] < 0:
                failures.append(f"{where}: {text} slack {figures[name]:.3f} ns")
        if figures["unannotated"]:
            failures.append(f"{where}: {figures['unannotated']:.0f} loaded drivers without parasitics")
        if figures["partially_annotated"] < 0:
            failures.append(f"{where}: the annotation report has no count of partly annotated drivers")
        elif figures["partially_annotated"]:
            failures.append(f"{where}: {figures['partially_annotated']:.0f} drivers with loads outside their parasitics")
        if figures["spef_warnings"]:
            failures.append(f"{where}: {figures['spef_warnings']} SPEF lines that match nothing")
        rows.append(f"{mode:6} {corner:5} " + " ".join(
            f"{show(figures[name]):>10}" for name in FIGURES[:4]))

    header = f"{'mode':6} {'corner':5} {'setup':>10} {'hold':>10} {'bank setup':>10} {'bank hold':>10}"
    table = "\n".join([header] + rows)
    (out / "summary.txt").write_text(table + "\n")
    print(table)
    for failure in failures:
        print(f"FAIL {failure}")
    finish()


if __name__ == "__main__":
    main()
