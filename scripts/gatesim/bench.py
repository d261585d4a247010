"""The top bench on gate netlists in Verilator, with a monitor bound into it
that counts each data macro's enabled cycles and the bench's accesses."""

import hashlib
import pathlib
import re

import cells as cell_info
import common
import netlist

BENCH_FILES = ["tb/greta_pb_model.sv", "tb/greta_pb_tb.sv"]
BENCH_TOP = "greta_pb_tb"
DUT = "greta_pb_tb.dut"
QUEUES = 40
STATUS_ADDRESS = "12'h008"
IRQ_STATUS_ADDRESS = "12'h020"
BIST_RESULT_ADDRESS = "12'h034"


def data_macros(modules, top):
    """Hierarchical paths of the single-port SRAMs under top, which are the
    banks' data macros."""
    return [path for path, cell in all_macros(modules, top) if cell.startswith("RM_IHPSG13_1P_")]


def all_macros(modules, top, prefix=DUT):
    """(hierarchical path, cell) of every SRAM under top."""
    found = []

    def walk(module, path):
        for cell, name, _ in module.instances:
            if cell in modules:
                walk(modules[cell], f"{path}.{escape(name)}")
            elif cell.startswith("RM_IHPSG13_"):
                found.append((f"{path}.{escape(name)}", cell))

    walk(modules[top], prefix)
    return found


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def ports_of(cell):
    return ["A", "B"] if "_2P_" in cell else ["A"]


def short_name(path, prefix):
    return path[len(prefix) + 1:].replace("\\", "").replace(" ", "")


def memory_lines(macros, bench_top, prefix):
    """Monitor lines for every SRAM: the cycles with a BIST port enabled, and
    the clock edges at each functional port by the state of its enables
    inside the trace window, which the SRAM power estimate reads."""
    count = len(macros)
    lines = [f"  longint memory_tested [{count}];", f"  longint port_edges [{count}][2][8];",
             "  longint window_from_ps = 0;", "  longint window_to_ps = 0;",
             "  initial begin",
             '    void\'($value$plusargs("trace_from_ps=%d", window_from_ps));',
             '    void\'($value$plusargs("trace_to_ps=%d", window_to_ps));',
             f"    for (int i = 0; i < {count}; i++) begin", "      memory_tested[i] = 0;",
             "      for (int p = 0; p < 2; p++) for (int s = 0; s < 8; s++) port_edges[i][p][s] = 0;",
             "    end", "  end",
             "  function automatic bit in_window();",
             "    longint now_ps = longint'($realtime * 1000.0);",
             "    return now_ps >= window_from_ps && now_ps < window_to_ps;",
             "  endfunction"]
    lines.append(f"  always @(posedge {bench_top}.clk) begin")
    for index, (path, cell) in enumerate(macros):
        tested = " || ".join(f"({path}.{port}_BIST_EN === 1'b1 && {path}.{port}_BIST_MEN === 1'b1)"
                             for port in ports_of(cell))
        lines.append(f"    if ({tested}) memory_tested[{index}]++;")
    lines.append("  end")
    for index, (path, cell) in enumerate(macros):
        for number, port in enumerate(ports_of(cell)):
            lines.append(f"  always @(posedge {path}.{port}_CLK) if (in_window() && {path}.{port}_BIST_EN !== 1'b1) "
                         f"port_edges[{index}][{number}][{{{path}.{port}_MEN, {path}.{port}_WEN, {path}.{port}_REN}}]++;")
    lines.append("  final begin")
    for index, (path, cell) in enumerate(macros):
        name = short_name(path, prefix)
        lines.append(f'    $display("MEMTEST {name} {cell} bist %0d", memory_tested[{index}]);')
        for number, port in enumerate(ports_of(cell)):
            for state in range(8):
                lines.append(f"    if (port_edges[{index}][{number}][{state}] > 0) "
                             f'$display("WINDOW {name} {cell} {port} {state:03b} %0d", '
                             f"port_edges[{index}][{number}][{state}]);")
    lines.append("  end")
    return lines


def register_lines():
    """AXI reads of STATUS, IRQ_STATUS and BIST_RESULT with irq at their
    handshake. With +stop_after_test the run ends at the first read of
    BIST_RESULT after the first memory test has ended."""
    bench = BENCH_TOP
    lines = ["  logic [11:0] read_addresses [$];", "  bit test_ended = 1'b0;", "  bit stop_after_test = 1'b0;",
             "  longint axi_edges = 0;",
             '  initial stop_after_test = $test$plusargs("stop_after_test");',
             f"  always @(posedge {bench}.axi_clk) begin",
             "    logic [11:0] address;",
             "    axi_edges++;",
             f"    if ({bench}.s_axi_arvalid === 1'b1 && {bench}.s_axi_arready === 1'b1) "
             f"read_addresses.push_back({bench}.s_axi_araddr);",
             f"    if ({bench}.s_axi_rvalid === 1'b1 && {bench}.s_axi_rready === 1'b1 && read_addresses.size() > 0) begin",
             "      address = read_addresses.pop_front();",
             f"      if (address == {STATUS_ADDRESS} || address == {IRQ_STATUS_ADDRESS} || address == {BIST_RESULT_ADDRESS})",
             f'        $display("AXIREAD %0d 0x%03h 0x%08h irq %b", axi_edges, address, {bench}.s_axi_rdata, '
             f"{bench}.irq);",
             f"      if (address == {STATUS_ADDRESS} && {bench}.s_axi_rdata[17] === 1'b1 && "
             f"{bench}.s_axi_rdata[16] === 1'b0) test_ended = 1'b1;",
             f"      if (address == {BIST_RESULT_ADDRESS} && test_ended && stop_after_test) begin",
             '        $display("STOPPED after the first memory test");',
             "        $finish;",
             "      end",
             "    end",
             "  end"]
    return lines


def monitor(data, macros):
    lines = ["`timescale 1ns/1ps", "module gatesim_monitor;", f"  longint enabled [{len(data)}];",
             f"  longint reads [{len(data)}];", f"  longint writes [{len(data)}];",
             f"  longint tested [{len(data)}];", "  longint accepted = 0;", "  longint beats = 0;",
             "  initial begin", f"    for (int i = 0; i < {len(data)}; i++) begin",
             "      enabled[i] = 0;", "      reads[i] = 0;", "      writes[i] = 0;", "      tested[i] = 0;",
             "    end", "  end"]

    # Sampled at the core clock's rising edge, before any flop updates, so
    # each count is of the cycle that the edge ends
    lines.append(f"  always @(posedge {BENCH_TOP}.clk) begin")
    lines.append(f"    if ({BENCH_TOP}.in_valid === 1'b1 && {BENCH_TOP}.in_ready === 1'b1 && "
                 f"{BENCH_TOP}.in_queue < {QUEUES}) accepted++;")
    lines.append(f"    if ({BENCH_TOP}.out_valid === 1'b1) beats++;")
    for index, path in enumerate(data):
        lines.append(f"    if ({path}.A_MEN === 1'b1) enabled[{index}]++;")
        lines.append(f"    if ({path}.A_MEN === 1'b1 && {path}.A_REN === 1'b1) reads[{index}]++;")
        lines.append(f"    if ({path}.A_MEN === 1'b1 && {path}.A_WEN === 1'b1) writes[{index}]++;")
        lines.append(f"    if ({path}.A_BIST_EN === 1'b1 && {path}.A_BIST_MEN === 1'b1) tested[{index}]++;")
    lines.append("  end")
    lines.append("  final begin")
    lines.append('    $display("ACCESSES accepted %0d beats %0d", accepted, beats);')
    for index, path in enumerate(data):
        name = short_name(path, DUT)
        lines.append(f'    $display("MACRO {name} enabled %0d reads %0d writes %0d bist %0d", '
                     f"enabled[{index}], reads[{index}], writes[{index}], tested[{index}]);")
    lines.append("  end")
    lines += memory_lines(macros, BENCH_TOP, DUT)
    lines += register_lines()
    lines.append("endmodule")
    lines.append(f"bind {BENCH_TOP} gatesim_monitor gatesim_monitor_inst ();")
    return "\n".join(lines) + "\n"


def sequential_nets(modules, cells):
    """Per module, the nets driven by flops, latches and clock gates."""
    result = {}
    for module in modules.values():
        nets = set()
        for cell_name, _, connections in module.instances:
            cell = cells.get(cell_name)
            if cell is None or not (cell.is_flop or cell.is_latch or cell.is_clock_gate):
                continue
            for pin in cell.outputs:
                nets.update(connections.get(pin) or [])
        result[module.name] = nets
    return result


def traced_copies(netlists, modules, cells, out):
    """Copies of the netlists in which only ports and the outputs of flops,
    latches and clock gates are traced. The power analysis propagates the
    rest through the combinational cells."""
    traced = sequential_nets(modules, cells)
    copies = []
    for path in netlists:
        parts = re.split(r"(?m)^(?=module\s)", pathlib.Path(path).read_text())
        for index, part in enumerate(parts):
            name = re.match(r"module\s+(\S+)", part)
            if not name:
                continue
            # Escaped scalars keep their brackets, buses are declared whole
            nets = traced.get(name.group(1), set())
            nets = nets | {re.sub(r"\[\d+\]$", "", net) for net in nets}
            part = re.sub(r"(?m)^(\s*(?:wire|reg|sg13g2_|RM_|greta_))", r"/*verilator tracing_off*/\n\1",
                          part, count=1)

            def mark(match):
                return f"/*verilator tracing_on*/{match.group(0)}/*verilator tracing_off*/" \
                    if netlist.clean(match.group(2)) in nets else match.group(0)

            part = re.sub(r"(?m)^(\s*wire\s+(?:\[\d+:\d+\]\s*)?)(\\\S+\s|[A-Za-z_][\w$]*)\s*;", mark, part)

            # A block instantiated while tracing is off would be off inside too
            blocks = "|".join(re.escape(name) for name in modules)
            part = re.sub(rf"(?m)^(\s*(?:{blocks})\s+\S+\s*\()", r"/*verilator tracing_on*/\n\1", part)
            parts[index] = "/*verilator tracing_on*/\n" + part
        copy = pathlib.Path(out) / common.copy_name(path)
        copy.write_text("".join(parts))
        copies.append(copy)
    return copies


# A stuck bit for the memory test checks, added to a run-time copy of the
# kit's behavioural SRAM core. The bit is written again at every falling clock
# edge while the BIST port is selected, so each write of the march leaves it
# stuck and the next read finds it. It is held only then, so the traffic that
# the bench checks before and after the test is not disturbed.
FAULT_BLOCK = """
  // Planted stuck bit
  bit gatesim_fault_on = 1'b0;
  int gatesim_fault_word = 0;
  int gatesim_fault_bit = 0;
  bit gatesim_fault_value = 1'b0;
  initial begin
    string target;
    string here;
    int value;
    // The macro's path, without the core instance and the block's own scope
    here = $sformatf("%m");
    for (int i = 1; i + 7 < here.len(); i++)
      if (here.substr(i, i + 7) == ".i_SRAM_") begin
        here = here.substr(0, i - 1);
        break;
      end
    if ($value$plusargs("sram_fault=%s", target) && here.len() > target.len() + 4 &&
        here.substr(here.len() - target.len() - 4, here.len() - 1) == {"dut.", target}) begin
      if (!$value$plusargs("sram_fault_word=%d", gatesim_fault_word) ||
          !$value$plusargs("sram_fault_bit=%d", gatesim_fault_bit) ||
          !$value$plusargs("sram_fault_value=%d", value) ||
          gatesim_fault_word < 0 || gatesim_fault_word >= 2**P_ADDR_WIDTH ||
          gatesim_fault_bit < 0 || gatesim_fault_bit >= P_DATA_WIDTH || value < 0 || value > 1)
        $display("SRAM FAULT %s: word, bit or value missing or out of range", here);
      else begin
        gatesim_fault_on = 1'b1;
        gatesim_fault_value = value[0];
        $display("SRAM FAULT %s word %0d bit %0d stuck at %0d", here, gatesim_fault_word, gatesim_fault_bit,
                 value);
      end
    end
  end
  always @(@EDGES@)
    if (gatesim_fault_on && (@BIST@))
      @ARRAY@[gatesim_fault_word][gatesim_fault_bit] = gatesim_fault_value;
"""
CORES = {
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v": {"@ARRAY@": "memory", "@EDGES@": "negedge CLK_MUX",
                                                "@BIST@": "A_BIST_EN"},
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": {"@ARRAY@": "mem_arr",
                                                      "@EDGES@": "negedge A_CLK_MUX or negedge B_CLK_MUX",
                                                      "@BIST@": "A_BIST_EN || B_BIST_EN"},
}


def plantable_models(files, out):
    """The SRAM models with each core replaced by a copy that can hold a
    planted bit."""
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    result = []
    for path in files:
        path = pathlib.Path(path)
        if path.name not in CORES:
            result.append(path)
            continue
        text = path.read_text()
        names = CORES[path.name]
        array = names["@ARRAY@"]
        if len(re.findall(r"^endmodule", text, re.M)) != 1 or not re.search(rf"^reg\s.*\b{array}\s*\[", text, re.M):
            raise common.CheckFailed(f"can't run: {path} is not the SRAM core that the fault switch expects")
        block = FAULT_BLOCK
        for key, value in names.items():
            block = block.replace(key, value)
        copy = out / path.name
        copy.write_text(f"// Run-time copy of {path} with a planted-fault switch\n"
                        + re.sub(r"^endmodule", lambda _: block + "\nendmodule", text, flags=re.M))
        result.append(copy)
    return result


def build(netlists, out):
    """The bench's binary, built again only when an input changes."""
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [common.require(path) for path in netlists]
    modules = netlist.parse(netlists)
    if "greta_pb" not in modules:
        raise common.CheckFailed("can't run: no module greta_pb in the netlists")
    macros = data_macros(modules, "greta_pb")
    if not macros:
        raise common.CheckFailed("can't run: no data macro found under greta_pb")
    monitor_file = out / "gatesim_monitor.sv"
    monitor_file.write_text(monitor(macros, all_macros(modules, "greta_pb")))
    bench = [common.require(common.ROOT / path) for path in BENCH_FILES]
    sram = plantable_models(common.macro_models(netlists), out / "sram")
    config = out / "trace.vlt"
    # The bench's own signals are left out by scope: off in its file, tracing
    # would be off in the whole design below it
    config.write_text("`verilator_config\n" + "".join(f'tracing_off -file "{path}"\n' for path in sram)
                      + f'tracing_off -scope "{BENCH_TOP}" -levels 1\n'
                      + f'tracing_off -scope "{BENCH_TOP}.gatesim_monitor_inst"\n')
    (out / "netlists").mkdir(exist_ok=True)
    cells = cell_info.load([common.require(common.CELL_LIBERTY)])
    files = ([config, common.cell_models()] + sram + traced_copies(netlists, modules, cells, out / "netlists") + bench
             + [monitor_file, pathlib.Path(__file__).with_name("sim_main.cpp")])

    digest = hashlib.sha256()
    for path in files:
        digest.update(pathlib.Path(path).read_bytes())
    stamp = out / "build.sha256"
    binary = out / "obj" / f"V{BENCH_TOP}"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, macros
    common.run(["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif", "--trace-underscore",
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", BENCH_TOP, "--Mdir", out / "obj",
                "-j", common.JOBS, "-CFLAGS", "-O1 -march=x86-64", "+define+FUNCTIONAL"]
               + [str(path) for path in files], out / "build.log", 7200)
    stamp.write_text(digest.hexdigest())
    return binary, macros


BANK_BENCH_FILES = ["tb/greta_bank_tb.sv"]
BANK_BENCH_TOP = "greta_bank_tb"
BANK_DUT = "greta_bank_tb.dut"


def bank_monitor(macros):
    """Each end of a memory test with bist_fail, and the cycles of each SRAM
    with its BIST port enabled. With +stop_after_test the run ends at the
    first end."""
    bench = BANK_BENCH_TOP
    lines = ["`timescale 1ns/1ps", "module gatesim_bank_monitor;", "  bit done_before = 1'b0;",
             "  bit stop_after_test = 1'b0;", "  longint edges = 0;",
             '  initial stop_after_test = $test$plusargs("stop_after_test");',
             f"  always @(posedge {bench}.clk) begin",
             "    edges++;",
             f"    if ({bench}.bist_done === 1'b1 && !done_before) begin",
             f'      $display("MARCH %0d fail %b test_mode %b", edges, {bench}.bist_fail, {bench}.test_mode);',
             "      if (stop_after_test) begin",
             '        $display("STOPPED after the first memory test");',
             "        $finish;",
             "      end",
             "    end",
             f"    done_before = {bench}.bist_done === 1'b1;",
             "  end"]
    lines += memory_lines(macros, bench, BANK_DUT)
    lines.append("endmodule")
    lines.append(f"bind {bench} gatesim_bank_monitor gatesim_bank_monitor_inst ();")
    return "\n".join(lines) + "\n"


def build_bank(netlists, out):
    """The bank bench on the bank's netlist, built again only when an input
    changes."""
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    netlists = [common.require(path) for path in netlists]
    modules = netlist.parse(netlists)
    if "greta_bank" not in modules:
        raise common.CheckFailed("can't run: no module greta_bank in the netlists")
    macros = all_macros(modules, "greta_bank", BANK_DUT)
    if not macros:
        raise common.CheckFailed("can't run: no SRAM found under greta_bank")
    monitor_file = out / "gatesim_bank_monitor.sv"
    monitor_file.write_text(bank_monitor(macros))
    sram = plantable_models(common.macro_models(netlists), out / "sram")

    # The bank bench expects scan_out at 0 outside shift, as the RTL ties it
    # before stitching. On the netlist each pin carries its chain's last flop,
    # so a copy ties the ports to 0, and the chains are judged by the scan check.
    (out / "netlists").mkdir(exist_ok=True)
    copies = []
    for path in netlists:
        text = path.read_text()
        text, count = re.subn(r"(?m)^(\s*assign\s+scan_out\[\d+\]\s*=\s*)[^;]+;", r"\g<1>1'b0;", text)
        if "module greta_bank " in text and count != len(modules["greta_bank"].bits("scan_out")):
            raise common.CheckFailed(f"can't run: {path} drives {count} scan_out bits by assign, the bench "
                                     "needs every one")
        copy = out / "netlists" / common.copy_name(path)
        copy.write_text(text)
        copies.append(copy)
    files = ([common.cell_models()] + sram + copies + [common.require(common.ROOT / path) for path in BANK_BENCH_FILES]
             + [monitor_file])
    digest = hashlib.sha256()
    for path in files:
        digest.update(pathlib.Path(path).read_bytes())
    stamp = out / "build.sha256"
    binary = out / "obj" / f"V{BANK_BENCH_TOP}"
    if binary.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        return binary, macros
    common.run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                "--top-module", BANK_BENCH_TOP, "--Mdir", out / "obj", "-j", common.JOBS,
                "-CFLAGS", "-O1 -march=x86-64", "+define+FUNCTIONAL"] + [str(path) for path in files],
               out / "build.log", 7200)
    stamp.write_text(digest.hexdigest())
    return binary, macros


def run(binary, plusargs, log, timeout=7200):
    text = common.run([binary] + plusargs, log, timeout)
    if not re.search(r"^BENCH (PASS|FAIL)", text, re.M):
        raise common.CheckFailed(f"can't run: the bench did not finish, see {log}")
    failures = re.findall(r"^BENCH FAIL.*$", text, re.M)
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)", text, re.M)}
    return text, failures, figures


def macro_counts(text):
    accesses = re.search(r"^ACCESSES accepted (\d+) beats (\d+)", text, re.M)
    rows = re.findall(r"^MACRO (\S+) enabled (\d+) reads (\d+) writes (\d+) bist (\d+)", text, re.M)
    if not accesses or not rows:
        raise common.CheckFailed("can't run: the monitor printed no counts")
    return (int(accesses.group(1)), int(accesses.group(2)),
            [(name, int(enabled), int(reads), int(writes), int(tested))
             for name, enabled, reads, writes, tested in rows])
