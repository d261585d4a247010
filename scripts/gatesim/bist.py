#!/usr/bin/env python3
"""Memory test of a level's bench on its final netlist, clean and with stuck
bits planted in the SRAM models."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import bench  # noqa: E402
import common  # noqa: E402

STATUS = 0x008
IRQ_STATUS = 0x020
BIST_RESULT = 0x034
STATUS_BIST_BUSY = 1 << 16
STATUS_BIST_DONE = 1 << 17
STATUS_BIST_FAIL = 1 << 18
IRQ_BIST = 1 << 7


class Plant:
    """INSTANCE:WORD:BIT:VALUE:EXPECTED, the instance as the monitor names it
    below the bench's dut (u_bank2.u_mem1/u_macro), EXPECTED the BIST_RESULT
    of the top or the bist_fail of the bank."""

    def __init__(self, text, origin):
        fields = text.strip().split(":")
        if len(fields) != 5:
            raise common.CheckFailed(f"can't run: {origin}: '{text}' is not INSTANCE:WORD:BIT:VALUE:EXPECTED")
        try:
            self.word, self.bit, self.value = (int(field, 0) for field in fields[1:4])
            self.expected = int(fields[4], 0)
        except ValueError:
            raise common.CheckFailed(f"can't run: {origin}: '{text}' has a field that is not a number")
        self.instance = fields[0]
        if self.value not in (0, 1):
            raise common.CheckFailed(f"can't run: {origin}: stuck-at value {self.value}")

    def plusargs(self):
        return [f"+sram_fault={self.instance}", f"+sram_fault_word={self.word}", f"+sram_fault_bit={self.bit}",
                f"+sram_fault_value={self.value}", "+stop_after_test"]

    def __str__(self):
        return f"{self.instance} word {self.word} bit {self.bit} stuck at {self.value}"


def read_plants(args):
    plants = [Plant(text, "--plant") for text in args.plant or []]
    for path in args.plant_file or []:
        for number, line in enumerate(common.require(path).read_text().splitlines(), 1):
            line = line.split("#", 1)[0].strip()
            if line:
                plants.append(Plant(line, f"{path} line {number}"))
    return plants


def words_of(cell):
    match = re.search(r"_(\d+)x\d+_", cell)
    if not match:
        raise common.CheckFailed(f"can't run: no size in the SRAM name {cell}")
    return int(match.group(1))


def tested_macros(text, log):
    """Every SRAM must have had its BIST port enabled for at least two
    cycles a word, which any march needs."""
    rows = re.findall(r"^MEMTEST (\S+) (\S+) bist (\d+)", text, re.M)
    if not rows:
        raise common.CheckFailed(f"can't run: the monitor printed no memory test counts in {log}")
    short = [f"{name} {int(cycles)} cycles" for name, cell, cycles in rows if int(cycles) < 2 * words_of(cell)]
    return len(rows), short


def planted(text, plant, log):
    """The lines that the SRAM model printed for the plant."""
    lines = re.findall(r"^SRAM FAULT (\S+) (.*)$", text, re.M)
    if plant is None:
        if lines:
            raise common.CheckFailed(f"can't run: a fault is planted in the clean run: {lines[0][0]}")
        return
    hits = [(path, rest) for path, rest in lines if path.endswith(f"dut.{plant.instance}")]
    if len(hits) != 1 or len(lines) != 1:
        raise common.CheckFailed(f"can't run: {plant} was planted in {len(hits)} SRAMs "
                                 f"({len(lines)} reported it), see {log}")
    if not hits[0][1].startswith("word"):
        raise common.CheckFailed(f"can't run: {plant}: {hits[0][1]}")


def top_result(text, log):
    """STATUS at the end of the first memory test, then IRQ_STATUS, and
    BIST_RESULT with irq, as the bench read them through AXI."""
    reads = [(int(edge), int(address, 16), int(data, 16), irq)
             for edge, address, data, irq in re.findall(r"^AXIREAD (\d+) (0x\w+) (0x\w+) irq (\S+)", text, re.M)]
    end = next((index for index, (_, address, data, _) in enumerate(reads)
                if address == STATUS and data & STATUS_BIST_DONE and not data & STATUS_BIST_BUSY), None)
    if end is None:
        raise common.CheckFailed(f"can't run: no read of STATUS shows the end of a memory test, see {log}")
    status = reads[end][2]
    irq_status = next((data for _, address, data, _ in reads[end:] if address == IRQ_STATUS), None)
    result = next(((data, irq) for _, address, data, irq in reads[end:] if address == BIST_RESULT), None)
    if irq_status is None or result is None:
        raise common.CheckFailed(f"can't run: IRQ_STATUS or BIST_RESULT not read after the memory test, see {log}")
    return {"status": status, "irq_status": irq_status, "result": result[0], "irq": result[1],
            "edge": reads[end][0]}


def bank_result(text, log):
    marches = re.findall(r"^MARCH (\d+) fail (\S+) test_mode (\S+)", text, re.M)
    if not marches:
        raise common.CheckFailed(f"can't run: the bank's memory test never ended, see {log}")
    edge, fail, test_mode = marches[0]
    if test_mode != "0":
        raise common.CheckFailed(f"can't run: the first memory test ran in test_mode, see {log}")
    if fail not in ("0", "1"):
        raise common.CheckFailed(f"can't run: bist_fail is {fail} at the end of the memory test, see {log}")
    return {"result": int(fail), "edge": int(edge)}


def judge(level, text, log, plant):
    """(row of the report, problem or None)."""
    planted(text, plant, log)
    count, short = tested_macros(text, log)
    if level == "greta_pb":
        found = top_result(text, log)
        failed = bool(found["status"] & STATUS_BIST_FAIL)
        flagged = bool(found["irq_status"] & IRQ_BIST)
        reported = f"BIST_RESULT 0x{found['result']:02x}, BIST_FAIL {int(failed)}, irq {found['irq']}"
        expected = 0 if plant is None else plant.expected
        problems = []
        if found["result"] != expected:
            problems.append(f"BIST_RESULT 0x{found['result']:02x}, expected 0x{expected:02x}")
        if failed != (expected != 0):
            problems.append(f"STATUS.BIST_FAIL {int(failed)}")
        if found["irq"] != "1" or not flagged:
            problems.append(f"irq {found['irq']} and IRQ_STATUS.BIST {int(flagged)} after the test")
        wanted = f"BIST_RESULT 0x{expected:02x}, BIST_FAIL {int(expected != 0)}, irq 1"
    else:
        found = bank_result(text, log)
        expected = 0 if plant is None else plant.expected
        reported = f"bist_fail {found['result']}"
        wanted = f"bist_fail {expected}"
        problems = [] if found["result"] == expected else [f"bist_fail {found['result']}, expected {expected}"]
    if short:
        problems.append(f"BIST port enabled too briefly: {', '.join(short[:3])}")
    if plant is None:
        failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
        if not re.search(r"^BENCH PASS", text, re.M) or failures:
            problems.append(f"the bench failed: {(failures or ['no BENCH PASS'])[0][:120]}")
    row = {"run": "clean" if plant is None else str(plant), "expected": wanted, "reported": reported,
           "macros": count, "end_edge": found["edge"], "problem": "; ".join(problems) or None}
    return row


def check(args):
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "report.txt").unlink(missing_ok=True)
    plants = read_plants(args)
    if not args.netlist:
        raise common.CheckFailed("can't run: no netlist given")
    build = pathlib.Path(args.build or out / "bench")
    if args.level == "greta_pb":
        binary, _ = bench.build(args.netlist, build)
    else:
        binary, _ = bench.build_bank(args.netlist, build)

    rows = []
    runs = [] if args.plants_only else [None]
    for index, plant in enumerate(runs + plants):
        log = out / ("clean.log" if plant is None else f"planted_{index}.log")
        plusargs = ["+test=bist"] + ([] if plant is None else plant.plusargs())
        text = common.run([binary] + plusargs, log, args.timeout)
        rows.append(judge(args.level, text, log, plant))
        print(f"{rows[-1]['run']}: {rows[-1]['reported']}" + (f" ({rows[-1]['problem']})" if rows[-1]["problem"]
                                                              else ""))

    lines = [f"Memory test of {args.level} on {', '.join(str(path) for path in args.netlist)}",
             f"{'run':<52}{'expected':<44}{'reported':<44}verdict"]
    for row in rows:
        lines.append(f"{row['run']:<52}{row['expected']:<44}{row['reported']:<44}"
                     f"{'pass' if row['problem'] is None else 'FAIL: ' + row['problem']}")
    lines.append(f"{rows[0]['macros']} SRAMs, each with its BIST port enabled for at least two cycles a word")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    (out / "result.json").write_text(json.dumps(rows, indent=1) + "\n")
    print("\n".join(lines))
    problems = [f"{row['run']}: {row['problem']}" for row in rows if row["problem"]]
    if problems:
        raise common.CheckFailed("memory test: " + "; ".join(problems[:3]))
    planted_rows = len(rows) - (0 if args.plants_only else 1)
    return (f"memory test of {args.level}: clean run passes on {rows[0]['macros']} SRAMs"
            f"{'' if not planted_rows else f', and each of {planted_rows} planted stuck bits is reported as expected'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["greta_pb", "greta_bank"])
    parser.add_argument("--netlist", action="append")
    parser.add_argument("--build", help="folder of the bench's binary, shared with the other bench checks")
    parser.add_argument("--out", required=True)
    parser.add_argument("--plant", action="append", help="INSTANCE:WORD:BIT:VALUE:EXPECTED")
    parser.add_argument("--plant-file", action="append", help="a file of plants, one a line")
    parser.add_argument("--plants-only", action="store_true", help="leave out the clean run")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--key", help="row in signoff/pending")
    args = parser.parse_args()
    common.run_check(args.key, lambda: check(args))


if __name__ == "__main__":
    main()
