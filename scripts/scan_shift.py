#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import re
import sys
from collections import defaultdict

# NETLIST READER
# Reads the structural Verilog that OpenROAD and Yosys write: port and wire
# declarations, assigns and instances with named connections.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\(\*.*?\*\))|(\S)", re.S)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}  # pin -> list of nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []  # (name, direction, msb, lsb) with msb None for a scalar
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bit(self, name, index):
        return self.find(f"{name}[{index}]")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, attribute, symbol = match.groups()
        if attribute:
            continue
        if escaped is not None:
            tokens.append(("id", escaped if PLAIN.match(escaped) else "\\" + escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", int(number)))
        else:
            tokens.append(("sym", symbol))
    return tokens


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def constant_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if "x" in digits.lower() or "z" in digits.lower():
        return [f"const_{digits.lower()}"] * int(width)
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return [f"const_{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = strip_comments(handle.read())
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        tokens = tokenize(text)
        position = 0

        def peek():
            return tokens[position] if position < len(tokens) else ("eof", None)

        def take(kind=None, value=None):
            nonlocal position
            token = peek()
            if token[0] == "eof" or (kind and token[0] != kind) or (value is not None and token[1] != value):
                raise NetlistError(f"{path}: expected {value or kind}, found {token[1]!r} (token {position})")
            position += 1
            return token[1]

        def expression(module):
            token = peek()
            if token == ("sym", "{"):
                take()
                nets = []
                while True:
                    nets += expression(module)
                    if peek() == ("sym", ","):
                        take()
                        continue
                    take("sym", "}")
                    return nets
            if token[0] == "const":
                take()
                return constant_bits(token[1])
            if token[0] == "num":
                take()
                return [f"const_{(token[1] >> index) & 1}" for index in range(31, -1, -1)]
            name = take("id")
            if peek() == ("sym", "["):
                take()
                msb = take("num")
                if peek() == ("sym", ":"):
                    take()
                    lsb = take("num")
                    take("sym", "]")
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                take("sym", "]")
                return [f"{name}[{msb}]"]
            return module.bits(name)

        while peek()[0] != "eof":
            take("id", "module")
            module = Module(take("id"))
            if peek() == ("sym", "("):
                while take() != ")":
                    pass
            take("sym", ";")
            while peek() != ("id", "endmodule"):
                keyword = take("id")
                if keyword in ("input", "output", "inout", "wire"):
                    span = None
                    if peek() == ("sym", "["):
                        take()
                        msb = take("num")
                        take("sym", ":")
                        lsb = take("num")
                        take("sym", "]")
                        span = (msb, lsb)
                    while True:
                        name = take("id")
                        module.ranges[name] = span
                        if keyword != "wire":
                            module.ports.append((name, keyword, *(span or (None, None))))
                        if take("sym") == ";":
                            break
                elif keyword == "assign":
                    left = expression(module)
                    take("sym", "=")
                    right = expression(module)
                    take("sym", ";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns += zip(left, right)
                else:
                    if peek() == ("sym", "#"):
                        raise NetlistError(f"{path}: parameter override on a {keyword} instance in {module.name}")
                    instance = Instance(keyword, take("id"))
                    take("sym", "(")
                    while peek() != ("sym", ")"):
                        take("sym", ".")
                        pin = take("id")
                        take("sym", "(")
                        instance.pins[pin] = [] if peek() == ("sym", ")") else expression(module)
                        take("sym", ")")
                        if peek() == ("sym", ","):
                            take()
                    take("sym", ")")
                    take("sym", ";")
                    module.instances.append(instance)
            take("id", "endmodule")
            if module.name in modules:
                raise NetlistError(f"{path}: module {module.name} is defined twice")
            modules[module.name] = module

    for module in modules.values():
        for left, right in module.assigns:
            module.parent[module.find(left)] = module.find(right)
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                instance.pins[pin] = [module.find(net) for net in nets]
    return modules


# Verilator rejects an instance that has the name of a net in its module, and
# the stitched lockup latches have one. The copies for simulation rename the
# instances, which changes no connection.
def write_copies(paths, modules, out):
    renamed = 0
    copies = []
    clashes = set()
    for module in modules.values():
        for instance in module.instances:
            if instance.name in module.ranges:
                clashes.add(instance.name)
    pattern = re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)([A-Za-z_][A-Za-z0-9_$]*)(\s*\()", re.M)

    def rename(match):
        nonlocal renamed
        if match.group(2) not in clashes:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_instance{match.group(3)}"

    for number, path in enumerate(paths):
        with open(path) as handle:
            text = handle.read()
        copy = f"{out}/netlist_{number}.v"
        with open(copy, "w") as handle:
            handle.write(pattern.sub(rename, text))
        copies.append(copy)
    return renamed


# CELL CLASSES
def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def is_latch(master):
    return master.startswith(("DLL", "DHL"))


def is_buffer(master):
    return re.match(r"(BUF|HB\d|CKBUF)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


# CHAIN TRACE
class Loads:
    def __init__(self, module):
        self.module = module
        self.by_net = defaultdict(list)
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                for position, net in enumerate(nets):
                    self.by_net[net].append((instance, pin, position, len(nets)))
        self.outputs = {}
        for name, direction, msb, lsb in module.ports:
            if direction == "output":
                for bit in module.bits(name):
                    self.outputs.setdefault(module.find(bit), []).append(bit)


class Broken(Exception):
    pass


def chain_sinks(loads, net, modules):
    # Every scan element reachable from a net through buffers and inverters.
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverters = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for bit in loads.outputs.get(current, []):
            if bit.startswith("scan_out["):
                sinks.append(("port", bit, inverters))
        for instance, pin, position, width in loads.by_net.get(current, []):
            master = instance.master
            if is_scan_flop(master) and pin == "SI":
                sinks.append(("flop", instance, inverters))
            elif is_latch(master) and pin == "D":
                sinks.append(("latch", instance, inverters))
            elif master in modules and pin == "scan_in":
                sinks.append(("block", (instance, width - 1 - position), inverters))
            elif (is_buffer(master) or is_inverter(master)) and pin == "A":
                output = instance.pins.get("Y", [])
                if output:
                    stack.append((output[0], inverters + (1 if is_inverter(master) else 0)))
    return sinks


def output_net(instance, pin):
    nets = instance.pins.get(pin, [])
    if not nets or nets[0].startswith("const_"):
        raise Broken(f"{instance.name} has no net on {pin}")
    return nets[0]


def trace_chain(modules, loads_of, module_name, index, prefix=""):
    module = modules[module_name]
    loads = loads_of(module_name)
    net = module.port_bit("scan_in", index)
    chain = {"flops": [], "latches": [], "inverters": 0, "blocks": []}
    visited = set()
    while True:
        sinks = chain_sinks(loads, net, modules)
        if not sinks:
            raise Broken(f"after {len(chain['flops'])} flops, net {prefix}{net} reaches no scan element")
        if len(sinks) > 1:
            names = ", ".join(sink[1].name if hasattr(sink[1], "name") else str(sink[1]) for sink in sinks[:4])
            raise Broken(f"net {prefix}{net} fans out to {len(sinks)} scan elements ({names})")
        kind, element, inverters = sinks[0]
        chain["inverters"] += inverters
        if kind == "port":
            if element != f"scan_out[{index}]":
                raise Broken(f"chain leaves at {prefix}{element}")
            return chain
        key = id(element[0] if kind == "block" else element)
        if key in visited:
            raise Broken(f"chain loops at {prefix}{net}")
        visited.add(key)
        if kind == "flop":
            chain["flops"].append(prefix + element.name)
            net = output_net(element, "QN")
        elif kind == "latch":
            chain["latches"].append(prefix + element.name)
            net = output_net(element, "Q")
        else:
            instance, bit = element
            inner = trace_chain(modules, loads_of, instance.master, bit, f"{prefix}{instance.name}/")
            chain["flops"] += inner["flops"]
            chain["latches"] += inner["latches"]
            chain["inverters"] += inner["inverters"]
            chain["blocks"].append((instance.name, bit, len(inner["flops"])))
            pins = instance.pins.get("scan_out", [])
            if not pins:
                raise Broken(f"{prefix}{instance.name} has no scan_out connection")
            net = pins[len(pins) - 1 - bit]


# SCAN ENABLE TRACE
# In shift every scan flop must take SI, and every clock gate must pass its
# clock, whatever the functional logic holds. So each scan flop's SE, each
# clock gate's SE and each block's scan_en must come from the block's scan_en
# port through buffers and an even number of inverters. The shift-mode
# constraints rest on this and on the chain trace, and they leave the
# functional D inputs and the gates' enables untimed. Gates named by
# --gate-exempt are skipped.
DRIVER_PINS = ("Y", "Q", "QN", "GCLK", "H", "L")


def is_output(module, pin):
    return any(name == pin and direction == "output" for name, direction, msb, lsb in module.ports)


def enable_source(inputs, loads, net, modules):
    inverters = 0
    for _ in range(256):
        if net in inputs:
            return inputs[net], inverters
        drivers = [(instance, pin) for instance, pin, position, width in loads.by_net.get(net, [])
                   if (pin in DRIVER_PINS and instance.master not in modules)
                   or (instance.master in modules and is_output(modules[instance.master], pin))]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers on {net}", inverters
        instance, pin = drivers[0]
        if (is_buffer(instance.master) or is_inverter(instance.master)) and pin == "Y":
            inverters += 1 if is_inverter(instance.master) else 0
            net = output_net(instance, "A")
            continue
        return f"{instance.master} {instance.name}/{pin}", inverters
    return "a loop", inverters


def check_enables(modules, loads_of, module_name, exempt, prefix=""):
    module = modules[module_name]
    loads = loads_of(module_name)
    inputs = {}
    for name, direction, msb, lsb in module.ports:
        if direction == "input":
            for bit in module.bits(name):
                inputs[module.find(bit)] = name
    problems = []
    counts = {"scan flops": 0, "clock gates": 0, "exempt gates": 0, "blocks": 0}
    for instance in module.instances:
        master = instance.master
        if is_scan_flop(master):
            kind = "scan flops"
        elif master.startswith("ICG"):
            kind = "clock gates"
            if any(fnmatch.fnmatchcase(prefix + instance.name.lstrip("\\"), pattern) for pattern in exempt):
                counts["exempt gates"] += 1
                continue
        elif master in modules:
            kind = "blocks"
        else:
            continue
        pin = "scan_en" if master in modules else "SE"
        nets = instance.pins.get(pin, [])
        if not nets or nets[0].startswith("const_"):
            problems.append(f"{prefix}{instance.name}/{pin} is not connected")
            continue
        source, inverters = enable_source(inputs, loads, module.find(nets[0]), modules)
        counts[kind] += 1
        if source != "scan_en" or inverters % 2:
            problems.append(f"{prefix}{instance.name}/{pin} comes from {source} through {inverters} inverters")
        if master in modules:
            inner, inner_counts = check_enables(modules, loads_of, master, exempt, f"{prefix}{instance.name}/")
            problems += inner
            for key in counts:
                counts[key] += inner_counts[key]
    return problems, counts


def all_flops(modules, module_name, prefix=""):
    found = []
    for instance in modules[module_name].instances:
        if instance.master in modules:
            found += all_flops(modules, instance.master, f"{prefix}{instance.name}/")
        elif is_flop(instance.master):
            found.append((prefix + instance.name, instance.master))
    return found


# BENCH
# Inputs of the block under test in shift. The PLL clocks run because the
# mode keeps them for the clock mux synchronizers; clk_sel low keeps the
# pll_lo branch off, as the mode's case analysis does.
HELD = {"scan_mode": 1, "scan_en": 1, "clk_sel": 0, "core_rst_n": 1, "cfg_rst_n": 1, "fab_rst_n": 1, "rst_n": 1}
CLOCKS = {"pll_hi_clk": 0.44445, "pll_lo_clk": 0.66665}


def write_bench(path, modules, top, scan_clock, lengths, inversions):
    module = modules[top]
    chains = len(lengths)
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", ""]
    for name, direction, msb, lsb in module.ports:
        span = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "input" and name != "scan_in":
            lines.append(f"  logic{span} {name} = {HELD.get(name, 0)};")
        else:
            lines.append(f"  wire{span} {name};")
    lines.append("")
    lines.append(f"  always #5.0 {scan_clock} = ~{scan_clock};")
    for name, half_period in CLOCKS.items():
        if name in module.ranges:
            lines.append(f"  always #{half_period} {name} = ~{name};")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name, *_ in module.ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    length_list = ", ".join(f"32'd{length}" for length in reversed(lengths))
    inversion_bits = "".join(str(bit) for bit in reversed(inversions))
    lines.append("  scan_shift_check #(")
    lines.append(f"    .CHAINS({chains}),")
    lines.append(f"    .LENGTHS({{{length_list}}}),")
    lines.append(f"    .INVERSIONS({chains}'b{inversion_bits})")
    lines.append(f"  ) check (.clk({scan_clock}), .scan_in(scan_in), .scan_out(scan_out));")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Clock gates have no function in Liberty, so Yosys writes no model for them.
ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def write_extra_cells(path, modules, known):
    connected = defaultdict(bool)
    for module in modules.values():
        for instance in module.instances:
            connected[instance.master] |= any(instance.pins.values())
    lines = []
    for master in sorted(connected):
        if master in modules or master in known:
            continue
        if master.startswith("ICG"):
            lines.append(ICG_MODEL.format(name=master))
        elif not connected[master]:
            lines.append(f"module {master} ();\nendmodule\n")
        else:
            raise NetlistError(f"no simulation model for cell {master}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# The kit's behavioural models exist for RVT names only, and each file
# repeats the UDPs. The run-time copy keeps one of each UDP and gives every
# module an LVT, SLVT and RVT name.
def write_kit_cells(directory, path):
    primitives = {}
    modules = []
    files = sorted(glob.glob(f"{directory}/asap7sc7p5t_*_RVT_TT_*.v"))
    if not files:
        raise NetlistError(f"no cell models in {directory}")
    for file in files:
        with open(file) as handle:
            text = handle.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\s+\w+.*?^endmodule", text, re.S | re.M)
    lines = ["`timescale 1ns/10ps", *primitives.values()]
    for vt in ("L", "SL", "R"):
        for module in modules:
            lines.append("`celldefine\n" + module.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") + "\n`endcelldefine")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-clock", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--kit-verilog", help="folder of the kit's Verilog cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-exempt", action="append", default=[], help="clock gates whose SE is not traced")
    parser.add_argument("netlists", nargs="+")
    options = parser.parse_args()

    try:
        modules = read_netlists(options.netlists)
        if options.top not in modules:
            raise NetlistError(f"no module {options.top} in {' '.join(options.netlists)}")
        if options.kit_verilog:
            write_kit_cells(options.kit_verilog, f"{options.out}/kit_cells.v")
            options.models.append(f"{options.out}/kit_cells.v")
        known = set()
        for path in options.models:
            with open(path) as handle:
                known.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
        write_extra_cells(f"{options.out}/extra_cells.v", modules, known)
        renamed = write_copies(options.netlists, modules, options.out)
    except (NetlistError, OSError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        return 2

    cache = {}

    def loads_of(name):
        if name not in cache:
            cache[name] = Loads(modules[name])
        return cache[name]

    lengths = []
    inversions = []
    stitched = set()
    odd_inverters = False
    report = []
    if renamed:
        report.append(f"TRACE renamed {renamed} instances that share a name with a net, in the simulation copy only")
    for index in range(options.chains):
        try:
            chain = trace_chain(modules, loads_of, options.top, index)
        except Broken as error:
            report.append(f"TRACE chain {index} broken: {error}")
            lengths.append(0)
            inversions.append(0)
            continue
        flops = len(chain["flops"])
        stitched.update(chain["flops"])
        lengths.append(flops)
        # The expected inversion is one per flop, because SDFH has only QN. An
        # odd number of inverters on the chain is reported and fails the chain.
        inversions.append(flops % 2)
        blocks = " ".join(f"{name}.{bit}:{count}" for name, bit, count in chain["blocks"])
        report.append(f"TRACE chain {index} flops {flops} latches {len(chain['latches'])} "
                      f"inverters {chain['inverters']} inversion {(flops + chain['inverters']) % 2}" + (f" blocks {blocks}" if blocks else ""))
        if chain["inverters"] % 2:
            report.append(f"TRACE chain {index} has an odd number of inverters besides its flops")
            odd_inverters = True
        with open(f"{options.out}/chain_{index}.txt", "w") as handle:
            handle.write("\n".join(chain["flops"]) + "\n")

    flops = all_flops(modules, options.top)
    scan = [name for name, master in flops if is_scan_flop(master)]
    off_chain = [name for name in scan if name not in stitched]
    report.append(f"TRACE scan flops {len(scan)} on chains {len(stitched)} off chains {len(off_chain)} "
                  f"non-scan flops {len(flops) - len(scan)}")
    for name in off_chain[:10]:
        report.append(f"TRACE off chain {name}")

    enable_problems, counts = check_enables(modules, loads_of, options.top, options.gate_exempt)
    report.append(f"TRACE scan enables: {counts['scan flops']} scan flops, {counts['clock gates']} clock gates "
                  f"({counts['exempt gates']} exempt) and {counts['blocks']} blocks, "
                  f"{len(enable_problems)} not driven by scan_en")
    for problem in enable_problems[:10]:
        report.append(f"TRACE enable {problem}")

    write_bench(f"{options.out}/bench.sv", modules, options.top, options.scan_clock, lengths, inversions)
    print("\n".join(report))
    broken = any(length == 0 for length in lengths) or off_chain or odd_inverters or enable_problems
    return 1 if broken else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_shift: trace stopped: {error!r}", file=sys.stderr)
        sys.exit(2)
