#!/usr/bin/env python3
import argparse
import collections
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
IHP_CELLS = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell"
IHP_SRAM = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SKY130_CELLS = PDK_ROOT / "sky130A/libs.ref/sky130_fd_sc_hd"
SKY130_SRAM = PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
LIBERTY = {
    "ihp": FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "sky130": SKY130_CELLS / "lib/sky130_fd_sc_hd__ss_100C_1v60.lib",
}
MACRO_LIBERTY = {
    "ihp": [PDK_ROOT / f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib"
            for size in ("256x48", "256x64")],
    "sky130": [PDK_ROOT / "sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"],
}
MACROS = {"RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "sky130_sram_1kbyte_1rw1r_32x256_8"}
PARTITIONS = 4
PERIOD_NS = "7.35"
TRACE_FIELDS = ("result_valid", "result_ready", "result_last", "result_data", "s_axi_rvalid", "s_axi_rready",
                "s_axi_rresp", "s_axi_rdata")

failures = []


def report(passed, message):
    print(("PASS " if passed else "FAIL ") + message, flush=True)
    if not passed:
        failures.append(message)


def finish(title):
    if failures:
        print(f"{title} FAIL ({len(failures)} failed)")
        sys.exit(1)
    print(f"{title} PASS")


# NETLISTS
def netlists(flow_build, final):
    top = flow_build / "corr_top"
    partition = flow_build / "corr_partition"
    chosen = {
        "ihp": [top / "synth.v", partition / "synth.v"],
        "sky130": [flow_build / "corr_top_sky130" / "synth.v"],
    }
    finals = [top / "final.v", partition / "final.v"]
    if final == "yes" or (final == "auto" and all(path.is_file() for path in finals)):
        chosen["ihp_final"] = finals
    elif final == "auto":
        print("note: the IHP final netlist is not built, so only the synthesized netlists are compared")
    for files in chosen.values():
        for path in files:
            if not path.is_file():
                raise RuntimeError(f"{path} is missing")
    return chosen


# FLOP COUNT
def cell_kinds(liberty):
    kinds = {}
    cell = None
    for line in liberty.read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            kinds[cell] = "logic"
        elif cell and re.match(r"\s*ff\s*\(", line):
            kinds[cell] = "flop"
        elif cell and re.match(r"\s*clock_gating_integrated_cell\b", line):
            kinds[cell] = "gate"
        elif cell and re.match(r"\s*latch\s*\(", line) and kinds[cell] == "logic":
            kinds[cell] = "latch"
    if not any(kind == "flop" for kind in kinds.values()):
        raise RuntimeError(f"{liberty}: no flip-flop cells found")
    return kinds


INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def module_cells(paths):
    modules = {}
    for path in paths:
        current = None
        for number, line in enumerate(path.read_text().splitlines(), 1):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                current = modules.setdefault(match.group(1), collections.Counter())
                continue
            if re.match(r"\s*endmodule\b", line):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                if current is None:
                    raise RuntimeError(f"{path}:{number}: instance outside a module")
                current[match.group(1)] += 1
    return modules


def count_flops(kit, paths):
    kinds = cell_kinds(LIBERTY[kit_of(kit)])
    modules = module_cells(paths)
    for name in ("corr_top", "corr_partition"):
        if name not in modules:
            raise RuntimeError(f"{kit}: no module {name} in {', '.join(map(str, paths))}")
    partitions = modules["corr_top"]["corr_partition"]
    if partitions != PARTITIONS:
        report(False, f"{kit}: corr_top holds {partitions} partitions, expected {PARTITIONS}")
    figures = {}
    for name in ("corr_top", "corr_partition"):
        totals = collections.Counter()
        for cell, count in modules[name].items():
            if cell in modules:
                continue
            kind = "macro" if cell in MACROS else kinds.get(cell)
            if kind is None:
                raise RuntimeError(f"{kit}: cell {cell} in {name} is neither a kit cell nor a known macro")
            totals[kind] += count
            totals["cells"] += count
        figures[name] = totals
    figures["total"] = collections.Counter()
    for kind in ("cells", "flop", "latch", "gate", "macro"):
        figures["total"][kind] = figures["corr_top"][kind] + partitions * figures["corr_partition"][kind]
    return figures


def compare_counts(chosen):
    counts = {kit: count_flops(kit, paths) for kit, paths in chosen.items()}
    print(f"{'netlist':<10} {'level':<15} {'cells':>8} {'flops':>7} {'latches':>8} {'gates':>6} {'macros':>7}")
    for kit, figures in counts.items():
        for level in ("corr_top", "corr_partition", "total"):
            totals = figures[level]
            print(f"{kit:<10} {level:<15} {totals['cells']:>8} {totals['flop']:>7} {totals['latch']:>8} "
                  f"{totals['gate']:>6} {totals['macro']:>7}")
    for kit in counts:
        if kit == "sky130":
            continue
        for level in ("corr_top", "corr_partition", "total"):
            ours = counts[kit][level]["flop"]
            theirs = counts["sky130"][level]["flop"]
            report(ours == theirs, f"flops of {level}: {kit} {ours}, sky130 {theirs}")


# KIT MODELS
def prepare_models(out):
    models = out / "models"
    models.mkdir(parents=True, exist_ok=True)

    # The IHP cell models take their inputs through the delayed nets of $setuphold, which a simulator
    # without timing checks leaves undriven. The copy connects the inputs directly.
    text = (IHP_CELLS / "verilog/sg13g2_stdcell.v").read_text()
    connected, replaced = re.subn(r"\bdelayed_", "", text)
    if replaced == 0:
        raise RuntimeError("the IHP cell models have no delayed nets to connect; the kit model changed")
    (models / "sg13g2_stdcell.v").write_text(connected)

    # The OpenRAM model prints every access unless VERBOSE is cleared.
    text = SKY130_SRAM.read_text()
    quiet, replaced = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
    if replaced != 1:
        raise RuntimeError(f"{SKY130_SRAM}: VERBOSE parameter not found")
    (models / SKY130_SRAM.name).write_text(quiet)

    return {
        "ihp": [models / "sg13g2_stdcell.v", IHP_CELLS / "verilog/sg13g2_udp.v",
                IHP_SRAM / "RM_IHPSG13_1P_256x48_c2_bm_bist.v", IHP_SRAM / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
                IHP_SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
        "sky130": [SKY130_CELLS / "verilog/primitives.v", SKY130_CELLS / "verilog/sky130_fd_sc_hd.v",
                   models / SKY130_SRAM.name],
    }


# FLAT NETLIST
# Logic cells and flops are simulated from their Liberty functions, flattened by Yosys. Clock gates and SRAMs
# stay kit Verilog models, because a gate and its flops must switch in one step.
def flatten(kit, netlist, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    library = kit_of(kit)
    gates = [cell for cell, kind in cell_kinds(LIBERTY[library]).items() if kind == "gate"]
    flat = folder / "flat.v"
    script = [f"read_liberty -lib {LIBERTY[library]}",
              f"read_liberty -overwrite -ignore_miss_func {LIBERTY[library]}",
              "blackbox " + " ".join(gates),
              "read_liberty -lib " + " ".join(map(str, MACRO_LIBERTY[library])),
              "read_verilog " + " ".join(map(str, netlist)),
              "hierarchy -check -top corr_top",
              "flatten",
              f"write_verilog -noattr {flat}"]
    environment = dict(os.environ, TMPDIR="/tmp")
    command = ["yosys", "-q", "-p", "; ".join(script)]
    stamp = folder / "flatten.cmd"
    if (flat.is_file() and stamp.is_file() and stamp.read_text() == " ".join(command)
            and flat.stat().st_mtime > max(path.stat().st_mtime for path in netlist)):
        return [flat], 0.0
    if stamp.exists():
        stamp.unlink()
    with open(folder / "flatten.log", "w") as stream:
        stream.write("# " + " ".join(shlex.quote(part) for part in command) + "\n")
        stream.flush()
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"{kit}: Yosys flattening timed out after {timeout} s")
    if result.returncode != 0 or not flat.is_file():
        raise RuntimeError(f"{kit}: Yosys flattening failed, see {folder / 'flatten.log'}")
    stamp.write_text(" ".join(command))
    return [flat], time.monotonic() - start


def kit_of(kit):
    return "ihp" if kit.startswith("ihp") else "sky130"


# BUILD AND RUN
def run_logged(command, log, timeout):
    with open(log, "w") as stream:
        stream.write("# " + " ".join(shlex.quote(str(part)) for part in command) + "\n")
        stream.flush()
        start = time.monotonic()
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None, time.monotonic() - start
    return result.returncode, time.monotonic() - start


def build(kit, netlist, models, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    sources = ["tb/corr_top_tb.sv", "tb/result_monitor.sv"] + [str(path) for path in netlist + models]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--threads", "1", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-SPECIFYIGN", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "corr_top_tb", "-Mdir", str(folder / "obj"), "-o", "bench"] + sources
    binary = folder / "obj" / "bench"
    stamp = folder / "build.cmd"
    newest = max(pathlib.Path(source).stat().st_mtime for source in sources)
    if (binary.is_file() and stamp.is_file() and stamp.read_text() == " ".join(command)
            and binary.stat().st_mtime > newest):
        print(f"{kit}: bench build is up to date")
        return binary, 0.0
    if stamp.exists():
        stamp.unlink()
    code, seconds = run_logged(command, folder / "build.log", timeout)
    if code is None:
        raise RuntimeError(f"{kit}: Verilator build timed out after {timeout} s, see {folder / 'build.log'}")
    if code != 0 or not binary.is_file():
        raise RuntimeError(f"{kit}: Verilator build failed, see {folder / 'build.log'}")
    stamp.write_text(" ".join(command))
    print(f"{kit}: bench built in {seconds:.0f} s")
    return binary, seconds


def simulate(kit, binary, test, folder, timeout):
    trace = folder / f"{test}.trace"
    log = folder / f"{test}.log"
    if trace.exists():
        trace.unlink()
    command = [str(binary), f"+test={test}", f"+trace={trace}", f"+period_ns={PERIOD_NS}",
               "+verilator+seed+1", "+verilator+rand+reset+2"]
    code, seconds = run_logged(command, log, timeout)
    lines = [line.strip() for line in log.read_text().splitlines()]
    passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") or line.startswith("%Error")
                                                or "Assertion failed" in line for line in lines)
    if code is None:
        report(False, f"{kit} {test}: timed out after {timeout} s")
    elif code != 0 or not passed:
        failed = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
        report(False, f"{kit} {test}: bench did not pass (exit {code}) {' / '.join(failed[:3])}")
    else:
        report(True, f"{kit} {test}: BENCH PASS in {seconds:.0f} s")
    return trace, seconds


# TRACE COMPARISON
def read_trace(path):
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    cycles = []
    end = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit() and end is None:
            end = int(fields[1])
        elif len(fields) == len(TRACE_FIELDS) + 1 and fields[0].isdigit() and end is None \
                and all(re.fullmatch(r"[0-9a-f]+", field) for field in fields[1:]):
            cycles.append(fields)
        else:
            raise RuntimeError(f"{path}:{number}: line not understood: {line[:80]}")
    if end is None:
        raise RuntimeError(f"{path}: no end line, so the run stopped early")
    return cycles, end


def compare_traces(first, second):
    ours, our_end = read_trace(first)
    theirs, their_end = read_trace(second)
    for index, (line, other) in enumerate(zip(ours, theirs)):
        if line != other:
            names = [name for name, a, b in zip(("cycle",) + TRACE_FIELDS, line, other) if a != b]
            report(False, f"trace {second.name}: first difference at line {index + 1}, cycle {line[0]}, in "
                          f"{', '.join(names)}: {' '.join(line)} against {' '.join(other)}")
            return None
    if len(ours) != len(theirs) or our_end != their_end:
        report(False, f"trace {second.name}: {len(ours)} cycles to end {our_end} against {len(theirs)} to end "
                      f"{their_end}")
        return None
    words = sum(1 for line in ours if line[1] == "1" and line[2] == "1")
    reads = sum(1 for line in ours if line[5] == "1" and line[6] == "1")
    if words + reads == 0:
        report(False, f"trace {second.name}: no result word and no read response, nothing to compare")
        return None
    report(True, f"trace {second.name}: {len(ours)} cycles equal, {words} result words, {reads} read responses")
    return len(ours), words, reads


def main():
    parser = argparse.ArgumentParser(description="IHP and sky130 netlists on one bench, cycle for cycle.")
    parser.add_argument("mode", choices=("run", "count", "compare"))
    parser.add_argument("items", nargs="*", help="tests for run, two traces for compare")
    parser.add_argument("--flow-build", default="build/flow")
    parser.add_argument("--out", default="build/port/netlist")
    parser.add_argument("--final", default="auto", choices=("auto", "yes", "no"),
                        help="also simulate the IHP final netlist")
    parser.add_argument("--sky130", help="sky130 netlist instead of the flow's")
    parser.add_argument("--kit", action="append", choices=("ihp", "sky130", "ihp_final"),
                        help="build and run only these netlists, for example in parallel jobs")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=1800)
    arguments = parser.parse_intermixed_args()
    flow_build = pathlib.Path(arguments.flow_build)
    out = pathlib.Path(arguments.out)

    try:
        if arguments.mode == "compare":
            if len(arguments.items) != 2:
                raise RuntimeError("compare needs two trace files")
            compare_traces(pathlib.Path(arguments.items[0]), pathlib.Path(arguments.items[1]))
            finish("PORT TRACE")
            return

        chosen = netlists(flow_build, arguments.final)
        if arguments.sky130:
            chosen["sky130"] = [pathlib.Path(arguments.sky130)]
        compare_counts(chosen)
        if arguments.mode == "count":
            finish("PORT FLOPS")
            return

        tests = arguments.items or ["stalls"]
        if arguments.kit:
            chosen = {kit: paths for kit, paths in chosen.items() if kit in arguments.kit}
        models = prepare_models(out)
        times = {}
        for kit, netlist in chosen.items():
            folder = out / kit
            flat, seconds = flatten(kit, netlist, folder, arguments.build_timeout)
            binary, times[(kit, "build")] = build(kit, flat, models[kit_of(kit)], folder, arguments.build_timeout)
            times[(kit, "build")] += seconds
            for test in tests:
                _, times[(kit, test)] = simulate(kit, binary, test, folder, arguments.run_timeout)
        results = {}
        for kit in chosen:
            if kit == "sky130" or "sky130" not in chosen:
                continue
            for test in tests:
                results[(kit, test)] = compare_traces(out / kit / f"{test}.trace", out / "sky130" / f"{test}.trace")

        print(f"\n{'test':<14} {'netlist':<10} {'cycles':>8} {'words':>6} {'reads':>6} {'run s':>7} {'sky130 s':>9}")
        for (kit, test), figures in results.items():
            cycles, words, reads = figures or ("-", "-", "-")
            print(f"{test:<14} {kit:<10} {cycles:>8} {words:>6} {reads:>6} {times[(kit, test)]:>7.0f} "
                  f"{times[('sky130', test)]:>9.0f}")
        print("builds: " + ", ".join(f"{kit} {times[(kit, 'build')]:.0f} s" for kit in chosen))
    except (OSError, ValueError, RuntimeError, subprocess.SubprocessError) as error:
        report(False, f"check could not run: {error}")
    finish("PORT NETLIST")


if __name__ == "__main__":
    main()
