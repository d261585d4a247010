#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, traced from its scan_in pins."""

import argparse
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).parent))
import cells as cell_info  # noqa: E402
import common  # noqa: E402
import netlist  # noqa: E402
from cell_models import parse_liberty  # noqa: E402

PATTERN_MARGIN = 300


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        for module in modules.values():
            loads = {}
            for index, (cell_name, name, connections) in enumerate(module.instances):
                cell = cells.get(cell_name)
                child = modules.get(cell_name)
                for pin, bits in connections.items():
                    if child:
                        child_bits = child.bits(pin)
                        if len(child_bits) != len(bits):
                            raise common.CheckFailed(f"{module.name}/{name}: pin {pin} has {len(bits)} bits, "
                                                     f"{cell_name} has {len(child_bits)}")
                        directions = {port: direction for port, direction, _, _ in child.ports}
                        for child_bit, bit in zip(child_bits, bits):
                            if directions.get(pin) == "input":
                                loads.setdefault(bit, []).append((index, child_bit))
                    elif cell and len(bits) == 1:
                        if pin in cell.inputs:
                            loads.setdefault(bits[0], []).append((index, pin))
            for left, right in module.assigns:
                loads.setdefault(right, []).append((None, left))
            self.loads[module.name] = loads

    def sinks(self, module, net, inverted):
        """Chain continuations reached from a net through buffers and
        inverters: (kind, instance index or port, inverted, buffers passed)."""
        found = []
        stack = [(net, inverted, 0)]
        seen = set()
        outputs = set(module.port_bits("output"))
        while stack:
            net, inverted, buffers = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and net.startswith("scan_out"):
                found.append(("port", net, inverted, buffers))
            for index, pin in self.loads[module.name].get(net, []):
                if index is None:
                    stack.append((pin, inverted, buffers))
                    continue
                cell_name, name, connections = module.instances[index]
                child = self.modules.get(cell_name)
                if child:
                    if pin.startswith("scan_in"):
                        found.append(("block", (index, pin), inverted, buffers))
                    continue
                cell = self.cells.get(cell_name)
                if cell is None:
                    continue
                if cell.scan_data == pin:
                    found.append(("flop", index, inverted, buffers))
                elif cell.is_latch and cell.latch_data == pin:
                    found.append(("latch", index, inverted, buffers))
                for output, inverts in cell.passes.get(pin, []):
                    bits = connections.get(output) or []
                    if bits:
                        stack.append((bits[0], inverted ^ inverts, buffers + 1))
        return found

    def trace(self, module, start, path, inverted=False):
        """Walk one chain from an input port bit of module to a scan_out
        port bit. Returns (elements, end port, inverted)."""
        elements = []
        net = start
        visited = set()
        while True:
            candidates = []
            for output_net, output_inverted in ([(net, False)] if isinstance(net, str) else net):
                for sink in self.sinks(module, output_net, inverted ^ output_inverted):
                    candidates.append(sink)
            where = f"{path or module.name}"
            if not candidates:
                last = elements[-1][1] if elements else start
                raise common.CheckFailed(f"chain from {start} in {where} ends after {len(elements)} cells, "
                                         f"at {last}, without reaching a scan_out port")
            if len(candidates) > 1:
                names = [describe(module, candidate) for candidate in candidates[:4]]
                raise common.CheckFailed(f"chain from {start} in {where} forks after {len(elements)} cells "
                                         f"into {', '.join(names)}")
            kind, target, inverted, _ = candidates[0]
            if kind == "port":
                return elements, target, inverted
            if kind == "block":
                index, pin = target
                cell_name, name, connections = module.instances[index]
                child = self.modules[cell_name]
                inner, end, inverted = self.trace(child, pin, f"{path}{name}/", inverted)
                elements.extend(inner)
                out_bits = dict(zip(child.bits(re.sub(r"\[\d+\]$", "", end)),
                                    connections.get(re.sub(r"\[\d+\]$", "", end)) or []))
                if end not in out_bits:
                    raise common.CheckFailed(f"{path}{name}: {end} is not connected")
                net = out_bits[end]
                continue
            cell_name, name, connections = module.instances[target]
            if (module.name, target) in visited:
                raise common.CheckFailed(f"chain from {start} in {where} loops at {path}{name}")
            visited.add((module.name, target))
            elements.append((kind, f"{path}{name}", cell_name))
            cell = self.cells[cell_name]
            net = [(connections[pin][0], inverts) for pin, inverts in cell_info.state_outputs(cell)
                   if connections.get(pin)]


def describe(module, candidate):
    kind, target, _, _ = candidate
    if kind == "port":
        return target
    if kind == "block":
        return f"{module.instances[target[0]][1]}/{target[1]}"
    return module.instances[target][1]


def scan_cells(path):
    """Scan cells by their scan cell definition, whatever their name or
    drive strength: a test_cell group, or pins marked as scan data or scan
    enable. Returns each one's scan data pin."""
    root = parse_liberty(pathlib.Path(path).read_text())
    found = {}
    for library in root.find("library"):
        for group in library.find("cell"):
            tests = group.find("test_cell")
            pins = group.find("pin") + [pin for test in tests for pin in test.find("pin")]
            signals = {pin.attributes["signal_type"]: pin.args[0] for pin in pins if "signal_type" in pin.attributes}
            if not tests and "test_scan_in" not in signals and "test_scan_enable" not in signals:
                continue
            if "test_scan_in" not in signals:
                raise common.CheckFailed(f"can't run: scan cell {group.args[0]} in {path} has no scan data pin")
            found[group.args[0]] = signals["test_scan_in"]
    if not found:
        raise common.CheckFailed(f"can't run: no scan cell in {path}")
    return found


def scan_flops(modules, scan, name, path=""):
    """Every instance of a scan cell under module name, by hierarchical name."""
    found = []
    for cell_name, instance, _ in modules[name].instances:
        if cell_name in modules:
            found += scan_flops(modules, scan, cell_name, f"{path}{instance}/")
        elif cell_name in scan:
            found.append(f"{path}{instance}")
    return found


def case_analysis(sdc_path):
    values = {}
    for line in pathlib.Path(sdc_path).read_text().splitlines():
        match = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            for port in match.group(2).split():
                values[port] = int(match.group(1))
    if not values:
        raise common.CheckFailed(f"can't run: {sdc_path} sets no case analysis")
    return values


def shift_clocks(sdc_path):
    clocks = {}
    for line in pathlib.Path(sdc_path).read_text().splitlines():
        match = re.match(r"\s*create_clock\s+.*-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]", line)
        if match:
            clocks[match.group(2)] = float(match.group(1))
    if not clocks:
        raise common.CheckFailed(f"can't run: {sdc_path} creates no clock on a port")
    if len(set(clocks.values())) != 1:
        raise common.CheckFailed(f"can't run: shift clocks of different periods {clocks}")
    return clocks


def bench(top, module, held, clocks, cycles):
    period = next(iter(clocks.values()))
    scan_in = [bit for bit in module.port_bits("input") if bit.startswith("scan_in")]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, direction, msb, lsb in module.ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}\\{name} ;")
    lines.append(f"  {top} dut (" + ", ".join(f".\\{name} (\\{name} )" for name, *_ in module.ports) + ");")
    lines.append(f"  logic [63:0] state [{len(scan_in)}];")
    lines.append("  initial begin")
    for name, direction, msb, lsb in module.ports:
        if direction != "input":
            continue
        value = held.get(name, 0)
        lines.append(f"    \\{name}  = '{value};")
    for index in range(len(scan_in)):
        lines.append(f"    state[{index}] = 64'h{(0x9E3779B97F4A7C15 * (index + 1)) & (2**64 - 1):016x};")
    lines.append(f"    repeat ({cycles}) begin")
    lines.append(f"      #{period / 2};")
    for name in clocks:
        lines.append(f"      \\{name}  = 1'b1;")
    lines.append(f"      #{period / 2};")
    for name in clocks:
        lines.append(f"      \\{name}  = 1'b0;")
    outputs = [bit for bit in module.port_bits("output") if bit.startswith("scan_out")]
    format_string = " ".join("%b" for _ in outputs)
    signals = ", ".join(f"\\{bit.split('[')[0]} [{bit.split('[')[1]}" if "[" in bit else f"\\{bit} "
                        for bit in outputs)
    lines.append(f'      $display("OUT {format_string}", {signals});')
    for index, bit in enumerate(scan_in):
        name, number = bit.split("[")
        lines.append(f"      \\{name} [{number} = state[{index}][63];")
        lines.append(f"      state[{index}] = {{state[{index}][62:0], state[{index}][63] ^ state[{index}][62] ^ "
                     f"state[{index}][60] ^ state[{index}][59]}};")
    in_signals = ", ".join(f"\\{bit.split('[')[0]} [{bit.split('[')[1]}" for bit in scan_in)
    lines.append(f'      $display("IN {" ".join("%b" for _ in scan_in)}", {in_signals});')
    lines.append("    end")
    lines.append('    $display("SHIFT DONE");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", scan_in, outputs


def measured_length(inputs, outputs, limit):
    """The delay at which a chain's output repeats its input."""
    for delay in range(0, limit):
        if all(outputs[t] == inputs[t - delay] for t in range(delay + 1, len(outputs))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--sdc", required=True, help="the shift mode's constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit", help="a case that changes pin connections in a copy of the netlists")
    parser.add_argument("--key", help="row in signoff/pending")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    def check():
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        netlists = [common.require(path) for path in args.netlist]
        if args.edit:
            netlists = common.apply_edits(netlists, args.edit, out / "edited")
        modules = netlist.parse(netlists)
        if args.top not in modules:
            raise common.CheckFailed(f"can't run: no module {args.top} in {', '.join(map(str, netlists))}")
        cells = cell_info.load([common.require(common.CELL_LIBERTY)])

        # The tracer takes a flop's scan data pin from its scan cell
        # definition, so that tracing and counting follow one rule
        scan = scan_cells(common.CELL_LIBERTY)
        for cell in cells.values():
            cell.scan_data = scan.get(cell.name)
        top = modules[args.top]
        tracer = Tracer(modules, cells)

        # Chains by tracing
        chains = []
        scan_in = sorted((bit for bit in top.port_bits("input") if bit.startswith("scan_in")),
                         key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
        if not scan_in:
            raise common.CheckFailed(f"can't run: {args.top} has no scan_in port")
        ends = set()
        for bit in scan_in:
            elements, end, inverted = tracer.trace(top, bit, "")
            flops = [element for element in elements if element[0] == "flop"]
            latches = [element for element in elements if element[0] == "latch"]
            if end in ends:
                raise common.CheckFailed(f"two chains end at {end}")
            ends.add(end)
            chains.append({"scan_in": bit, "scan_out": end, "flops": len(flops), "lockup_latches": len(latches),
                           "inverted": inverted, "first": flops[0][1] if flops else None,
                           "last": flops[-1][1] if flops else None, "members": [flop[1] for flop in flops]})
            print(f"{bit} -> {end}: {len(flops)} flops, {len(latches)} lockup latches"
                  f"{', inverted' if inverted else ''}")

        # Scan flops of the netlist against the flops on the chains
        found = scan_flops(modules, scan, args.top)
        total = len(found)
        stitched = sum(chain["flops"] for chain in chains)
        on_chain = {member for chain in chains for member in chain.pop("members")}
        (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
        unchained = sorted(set(found) - on_chain)
        print(f"{total} scan flops in the netlist, {stitched} on chains")
        problems = []
        if unchained:
            (out / "unchained.txt").write_text("\n".join(unchained) + "\n")
            names = ", ".join(unchained[:5]) + (", ..." if len(unchained) > 5 else "")
            problems.append(f"{len(unchained)} of {total} scan flops are on no chain ({names}; all in "
                            f"{out / 'unchained.txt'})")
        if not total:
            problems.append("no scan flop in the netlist")
        for chain in chains:
            if chain["inverted"]:
                problems.append(f"{chain['scan_in']} inverts its data")
            if chain["flops"] == 0:
                problems.append(f"{chain['scan_in']} has no flop")

        # Shift simulation
        held = case_analysis(args.sdc)
        clocks = shift_clocks(args.sdc)
        level = args.top
        for port, active in common.resets(level).items():
            held.setdefault(port, 1 - active)
        longest = max(chain["flops"] for chain in chains)
        cycles = longest + PATTERN_MARGIN
        text, inputs, outputs = bench(args.top, top, held, clocks, cycles)
        bench_file = out / "scan_shift_tb.sv"
        bench_file.write_text(text)
        files = [common.cell_models()] + common.macro_models(netlists) + netlists + [bench_file]
        binary = common.verilator("scan_shift_tb", files, out / "obj", out / "build.log", defines=["FUNCTIONAL"],
                                  timeout=args.timeout)
        log = common.run([binary], out / "shift.log", args.timeout)
        if "SHIFT DONE" not in log:
            raise common.CheckFailed(f"can't run: the shift simulation did not finish, see {out / 'shift.log'}")
        seen_in = []
        seen_out = []
        for line in log.splitlines():
            if line.startswith("OUT "):
                seen_out.append(line.split()[1:])
            elif line.startswith("IN "):
                seen_in.append(line.split()[1:])
        if len(seen_out) != cycles or len(seen_in) != cycles:
            raise common.CheckFailed(f"can't run: {len(seen_out)} of {cycles} shift cycles in {out / 'shift.log'}")

        # A bit driven after one falling edge leaves a chain of n flops after
        # the n-th falling edge that follows
        rows = []
        shifted = 0
        for chain in chains:
            in_index = inputs.index(chain["scan_in"])
            out_index = outputs.index(chain["scan_out"])
            sent = [row[in_index] for row in seen_in]
            received = [row[out_index] for row in seen_out]
            length = measured_length(sent, received, cycles - PATTERN_MARGIN // 2)
            chain["measured"] = length
            status = "ok"
            if length is None:
                status = "pattern lost"
                problems.append(f"{chain['scan_in']} does not return the pattern")
            elif length != chain["flops"]:
                status = "length differs"
                problems.append(f"{chain['scan_in']} shifts in {length} cycles, traced {chain['flops']} flops")
            else:
                shifted += length
            rows.append(f"{chain['scan_in']:<12} {chain['scan_out']:<13} {chain['flops']:>6} "
                        f"{chain['lockup_latches']:>7} {str(chain['measured']):>9}  {status}")
        if shifted != total:
            problems.append(f"{shifted} of {total} scan flops shifted through the chains")
        report = ["chain        end           flops lockups  measured",
                  *rows,
                  f"{len(chains)} chains, {total} scan flops in the netlist, {stitched} on chains, "
                  f"{shifted} shifted, {cycles} shift cycles at {next(iter(clocks.values()))} ns, held: "
                  + ", ".join(f"{port}={value}" for port, value in sorted(held.items()))]
        (out / "report.txt").write_text("\n".join(report) + "\n")
        print("\n".join(report))
        (out / "chains.json").write_text(json.dumps(chains, indent=1) + "\n")
        if problems:
            raise common.CheckFailed("scan shift: " + "; ".join(problems[:6]))
        lengths = [chain["flops"] for chain in chains]
        return (f"scan shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops pass the pattern, "
                f"{shifted} of {total} scan flops shifted")

    common.run_check(args.key, check)


if __name__ == "__main__":
    main()
