#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
import time

MAX_LENGTH = 1500
COMPARED_BITS = 256                       # bits compared after the longest chain has filled
SCAN_CELL = re.compile(r"^sg13g2_sdf")
PASS_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bodhBODH][0-9a-fA-FxzXZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                   # name -> (direction, msb, lsb) or (direction, None, None)
        self.widths = {}                  # vector name -> (msb, lsb)
        self.instances = {}               # name -> (cell type, {pin: [bits, msb first]})
        self.aliases = {}

    def root(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def expand(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for name, (port_direction, _, _) in self.ports.items():
            if port_direction == direction:
                bits.extend(self.expand(name))
        return bits


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else format(int(d, 16), "04b") for d in digits)
    elif base == "d":
        text = format(int(digits), "b")
    else:
        text = "".join(format(int(d, 8), "03b") for d in digits)
    text = text.rjust(int(width), "0")[-int(width):]
    return [f"1'b{bit}" for bit in text]


class Parser:
    def __init__(self, text, source):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"{self.source}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        return int(self.take())

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if "'" in token:
            return constant_bits(self.take())
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.expand(name)

    def declaration(self, module, direction):
        msb = lsb = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
        while True:
            name = self.name()
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if direction:
                module.ports[name] = (direction, msb, lsb)
            if self.take() == ";":
                return

    def instance(self, module, cell_type):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.name()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell_type, pins)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.name())
            while self.take() != ";":
                pass
            while True:
                token = self.peek()
                if token == "endmodule":
                    self.take()
                    break
                if token in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, token)
                elif token in ("wire", "reg", "tri"):
                    self.take()
                    self.declaration(module, None)
                elif token == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise ValueError(f"{self.source}: assign of {len(right)} bits to {len(left)}")
                    for target, source in zip(left, right):
                        module.aliases[target] = source
                else:
                    self.instance(module, self.name())
            found[module.name] = module
        return found


def pin_span(text, instance, pin):
    start = re.search(rf"(?<=\s)\\?{re.escape(instance)}\s+\(", text)
    if not start:
        raise ValueError(f"no instance {instance}")
    end = text.index(";", start.end())
    connection = re.compile(rf"\.{pin}\s*\(").search(text, start.end(), end)
    if not connection:
        raise ValueError(f"instance {instance} has no pin {pin}")
    return connection.end(), text.index(")", connection.end())


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, module in Parser(text, path).modules().items():
            if name in modules:
                raise ValueError(f"module {name} is defined twice")
            modules[name] = module
    return modules


# CONNECTIVITY
class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        for module in modules.values():
            loads = {}
            for instance, (cell_type, pins) in module.instances.items():
                block = modules.get(cell_type)
                for pin, bits in pins.items():
                    if block:
                        port_bits = block.expand(pin)
                        if len(port_bits) != len(bits):
                            raise ValueError(f"{module.name}/{instance}: pin {pin} has {len(bits)} bits")
                        if block.ports[pin][0] != "input":
                            continue
                        pairs = zip(port_bits, bits)
                    elif pin in OUTPUT_PINS:
                        continue
                    else:
                        pairs = [(pin, bit) for bit in bits]
                    for port_bit, bit in pairs:
                        loads.setdefault(module.root(bit), []).append((instance, port_bit))
            self.loads[module.name] = loads
        self.traced = {}
        self.scan_outputs = {}

    def pin_net(self, module, instance, pin):
        cell_type, pins = module.instances[instance]
        block = self.modules.get(cell_type)
        if block:
            name = pin.split("[")[0]
            bits = pins.get(name, [])
            port_bits = block.expand(name)
            if pin not in port_bits or len(bits) != len(port_bits):
                return None
            return module.root(bits[port_bits.index(pin)])
        bits = pins.get(pin, [])
        return module.root(bits[0]) if len(bits) == 1 else None

    def scan_targets(self, module, net):
        # scan inputs and scan outputs behind buffers and inverters
        if module.name not in self.scan_outputs:
            self.scan_outputs[module.name] = {module.root(bit): bit for bit in module.port_bits("output")
                                              if bit.startswith("scan_out[")}
        outputs = self.scan_outputs[module.name]
        targets = []
        waiting = [(net, 0)]
        seen = set()
        while waiting:
            net, parity = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                targets.append(("port", outputs[net], parity))
            for instance, pin in self.loads[module.name].get(net, []):
                cell_type = module.instances[instance][0]
                if cell_type in self.modules:
                    if pin.startswith("scan_in["):
                        targets.append(("block", (instance, pin), parity))
                elif SCAN_CELL.match(cell_type) and pin == "SCD":
                    targets.append(("flop", instance, parity))
                elif PASS_CELL.match(cell_type) and pin == "A":
                    output = "Y" if "_inv_" in cell_type else "X"
                    following = self.pin_net(module, instance, output)
                    if following:
                        waiting.append((following, parity ^ (output == "Y")))
        return targets

    def trace(self, module_name, port):
        key = (module_name, port)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        flops = []
        parity = 0
        error = None
        end = None
        net = module.root(port)
        on_chain = set()
        while True:
            targets = self.scan_targets(module, net)
            if not targets:
                error = f"ends at net {net} after {len(flops)} flops"
                break
            if len(targets) > 1:
                names = ", ".join(str(target[1]) for target in targets[:4])
                error = f"forks at net {net} after {len(flops)} flops into {names}"
                break
            kind, target, step = targets[0]
            parity ^= step
            if kind == "port":
                end = target
                break
            if kind == "flop":
                if target in on_chain:
                    error = f"loops back to {target}"
                    break
                on_chain.add(target)
                flops.append(target)
                net = self.pin_net(module, target, "Q")
                if net is None:
                    error = f"flop {target} has no Q net"
                    break
                continue
            instance, pin = target
            inner = self.trace(module.instances[instance][0], pin)
            flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
            parity ^= inner["parity"]
            if inner["error"]:
                error = f"inside {instance} from {pin}: {inner['error']}"
                break
            if inner["end"] != pin.replace("scan_in", "scan_out"):
                error = f"enters {instance} at {pin} and leaves at {inner['end']}"
                break
            net = self.pin_net(module, instance, inner["end"])
        result = {"flops": flops, "parity": parity, "error": error, "end": end}
        self.traced[key] = result
        return result

    def flops(self, module_name, pattern=r"sg13g2_s?df", prefix=""):
        module = self.modules[module_name]
        names = []
        for instance, (cell_type, _) in module.instances.items():
            if cell_type in self.modules:
                names.extend(self.flops(cell_type, pattern, f"{prefix}{instance}/"))
            elif re.match(pattern, cell_type):
                names.append(prefix + instance)
        return names


# SYNCHRONIZERS FROM THE RTL
# A sync_cell whose reset pin is tied high carries a reset into its domain. Test mode bypasses
# it, so its flops stay plain and out of the chains.
def synchronizer_names(rtl, wrappers):
    rtl_files = sorted(pathlib.Path(rtl).glob("*.sv")) + sorted(pathlib.Path(wrappers).glob("*.sv"))
    sync_instances = set()
    reset_instances = set()
    for path in rtl_files:
        text = COMMENT.sub(" ", path.read_text())
        for name, body in re.findall(r"^\s*sync_cell\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            sync_instances.add(name)
            if re.search(r"\.rst_n\s*\(\s*1'b1\s*\)", body):
                reset_instances.add(name)
    sync_text = COMMENT.sub(" ", (pathlib.Path(wrappers) / "sync_cell.sv").read_text())
    stages = re.findall(r"\bsg13g2_\w+\s+(\w+)\s*\((.*?)\);", sync_text, re.S)
    first = [name for name, body in stages if re.search(r"\.D\s*\(\s*d\s*\)", body)]
    if len(stages) != 2 or len(first) != 1 or not sync_instances:
        raise ValueError("sync_cell: its two flops or its instances are not found in the RTL")
    return sync_instances, reset_instances, first[0], {name for name, _ in stages}


def sync_stage(flop, instances, stages):
    parts = re.sub(r"\[\d+\]", "", flop.split("/")[-1]).split(".")
    return len(parts) >= 2 and parts[-1] in stages and parts[-2] in instances


# SHIFT SIMULATION
def simulate(arguments, chains, cycles, out):
    # FUNCTIONAL selects the SRAM model without timing checks.
    compile_log = out / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(out / "scan_shift.vvp"), "-s", "scan_shift_tb"]
    if chains == 40:
        command.append("-DSCAN_TOP")
    command += [arguments.bench] + arguments.netlist + arguments.models
    started = time.time()
    with open(compile_log, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    compile_seconds = time.time() - started
    if result.returncode:
        tail = compile_log.read_text().splitlines()[-10:]
        raise RuntimeError("iverilog failed:\n" + "\n".join(tail))

    started = time.time()
    run_log = out / "shift.log"
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", str(out / "scan_shift.vvp"), f"+cycles={cycles}"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    run_seconds = time.time() - started
    if result.returncode:
        raise RuntimeError(f"vvp exited with {result.returncode}, see {run_log}")

    streams = {}
    done = False
    for line in run_log.read_text().splitlines():
        match = re.fullmatch(r"CHAIN (\d+) (IN|OUT) ([01xz]+)", line)
        if match:
            streams[(int(match[1]), match[2])] = match[3]
        elif re.fullmatch(rf"SCAN DONE {cycles} cycles", line):
            done = True
        elif not re.search(r"\$finish called at", line):
            raise RuntimeError(f"unexpected simulator line: {line[:120]}")
    if not done or len(streams) != 2 * chains:
        raise RuntimeError(f"simulation output incomplete in {run_log}")
    if any(len(stream) != cycles for stream in streams.values()):
        raise RuntimeError("a chain stream has the wrong length")
    return streams, compile_seconds, run_seconds


def shift_length(sent, received):
    for lag in range(1, len(received) - 64):
        if received[lag:] == sent[:len(received) - lag]:
            return lag
    return None


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a gate-level netlist.")
    parser.add_argument("--level", required=True, choices=["corr_partition", "corr_top"])
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then any block netlists")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM simulation models")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--wrappers", default="rtl/ihp")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulator step")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = 40 if arguments.level == "corr_top" else 8
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    for path in arguments.netlist + arguments.models + [arguments.bench]:
        if not pathlib.Path(path).is_file():
            print(f"FAIL input: {path} is missing")
            return 1

    # STATIC TRACE
    started = time.time()
    try:
        design = Design(read_netlists(arguments.netlist))
        sync_instances, reset_instances, first_stage, stages = synchronizer_names(arguments.rtl, arguments.wrappers)
    except (ValueError, OSError) as error:
        print(f"FAIL input: {error}")
        return 1
    if arguments.level not in design.modules:
        print(f"FAIL input: no module {arguments.level} in {arguments.netlist[0]}")
        return 1

    traces = [design.trace(arguments.level, f"scan_in[{chain}]") for chain in range(chains)]
    stitched = {}
    for chain, trace in enumerate(traces):
        if trace["error"]:
            fail(f"chain {chain}: {trace['error']}")
        elif trace["end"] != f"scan_out[{chain}]":
            fail(f"chain {chain}: leaves at {trace['end']}")
        if trace["parity"]:
            fail(f"chain {chain}: inverted between scan_in and scan_out")
        if len(trace["flops"]) > MAX_LENGTH:
            fail(f"chain {chain}: {len(trace['flops'])} flops, above {MAX_LENGTH}")
        for flop in trace["flops"]:
            if flop in stitched:
                fail(f"chain {chain}: {flop} is also on chain {stitched[flop]}")
            stitched.setdefault(flop, chain)
        if trace["flops"] and sync_stage(trace["flops"][-1], sync_instances, {first_stage}):
            fail(f"chain {chain}: ends on synchronizer first stage {trace['flops'][-1]}")
        for flop in trace["flops"]:
            if sync_stage(flop, reset_instances, stages):
                fail(f"chain {chain}: contains reset synchronizer flop {flop}")

    scan_flops = design.flops(arguments.level, SCAN_CELL.pattern)
    missing = [flop for flop in scan_flops if flop not in stitched]
    if missing:
        fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")

    all_flops = design.flops(arguments.level)
    plain = [flop for flop in all_flops if flop not in stitched and not sync_stage(flop, reset_instances, stages)]
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0]}")

    # Names must still match the RTL, or the two synchronizer checks above would pass on nothing.
    first_stages = [flop for flop in all_flops if sync_stage(flop, sync_instances, {first_stage})]
    reset_flops = [flop for flop in all_flops if sync_stage(flop, reset_instances, stages)]
    if arguments.level == "corr_top" and not (first_stages and reset_flops):
        fail("no synchronizer or reset synchronizer flops found by their RTL names")
    trace_seconds = time.time() - started

    # SHIFT
    lengths = [len(trace["flops"]) for trace in traces]
    cycles = min(max(lengths) + COMPARED_BITS, 4096)
    try:
        streams, compile_seconds, run_seconds = simulate(arguments, chains, cycles, out)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        fail(f"simulation: {error}")
        streams = None

    measured = {}
    if streams:
        for chain in range(chains):
            sent = streams[(chain, "IN")]
            received = streams[(chain, "OUT")]
            measured[chain] = shift_length(sent, received)
            if measured[chain] is None:
                carried = [other for other in range(chains) if other != chain
                           and shift_length(streams[(other, "IN")], received) is not None]
                detail = f", carries the pattern of chain {carried[0]}" if carried else ""
                fail(f"shift chain {chain}: scan_out[{chain}] never repeats scan_in[{chain}]{detail}")
            elif measured[chain] != lengths[chain]:
                fail(f"shift chain {chain}: pattern out after {measured[chain]} cycles, "
                     f"netlist chain has {lengths[chain]} flops")

    # REPORT
    report = [f"scan shift of {arguments.level}: {' '.join(arguments.netlist)}",
              f"{'chain':>5} {'flops':>6} {'shift':>6}  first flop / last flop"]
    for chain, trace in enumerate(traces):
        ends = f"{trace['flops'][0]} / {trace['flops'][-1]}" if trace["flops"] else "-"
        shifted = measured.get(chain)
        report.append(f"{chain:>5} {lengths[chain]:>6} {shifted if shifted is not None else '-':>6}  {ends}")
    report.append(f"flops {len(all_flops)}, scan flops {len(scan_flops)}, on chains {len(stitched)}, "
                  f"longest chain {max(lengths)}")
    report.append(f"synchronizer first stages {len(first_stages)}, reset synchronizer flops {len(reset_flops)}")
    timing = f"trace {trace_seconds:.0f} s"
    if streams:
        timing += f", compile {compile_seconds:.0f} s, shift {cycles} cycles {run_seconds:.0f} s"
    report.append(timing)
    (out / "report.txt").write_text("\n".join(report + [f"FAIL {failure}" for failure in failures]) + "\n")
    print("\n".join(report))
    if failures:
        print(f"SCAN SHIFT FAIL {arguments.level}: {len(failures)} failures")
        return 1
    print(f"SCAN SHIFT PASS {arguments.level}: {chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
