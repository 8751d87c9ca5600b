#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : scan shift simulation harness and checker
# ===========================================================================

import argparse
import json
import random
import re
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------

# Chains on the scan pins of each level. At the top, pins 0 to 35 pass
# through the partitions and 36 to 39 are the top's own chains.
CHAINS = {"vlane": 8, "vseq": 4, "vector_unit": 40}

# Cells that pass a chain on, and whether they invert
PASS_CELLS = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
PLAIN_STORAGE = re.compile(r"^(DFF|DHL|DLL)")

# Pattern cycles shifted beyond the longest chain
EXTRA_CYCLES = 256


# ===========================================================================
# Netlist reader
# ===========================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def bit_name(name, index):
    return f"{name}[{index}]"


class Reader:
    def __init__(self, text):
        self.tokens = TOKEN.findall(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist ends early")
        if expected is not None and token != expected:
            raise ValueError(f"expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        width = (0, 0, False)
        if self.peek() == "[":
            msb, lsb = self.range()
            width = (msb, lsb, True)
        while True:
            name = self.take()
            if kind != "wire":
                module.directions[name] = kind
            if width[2]:
                module.widths[name] = width
            if self.take() == ";":
                return

    def expression(self, module):
        # Bits of a connection, most significant first
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            size, value = token.split("'")
            radix = value[0].lower()
            digits = value[1:].replace("_", "")
            if radix == "b" and len(digits) == int(size):
                return [f"1'b{digit}" for digit in digits]
            number = int(digits, {"h": 16, "d": 10, "o": 8}.get(radix, 2))
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
        name = token
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [bit_name(name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [bit_name(name, msb)]
        if name in module.widths:
            msb, lsb, _ = module.widths[name]
            step = -1 if msb >= lsb else 1
            return [bit_name(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def assignment(self, module):
        # Each bit of an assignment is kept as a buffer of its own
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            raise ValueError(f"{module.name}: assignment of {len(source)} bits to {len(target)}")
        for left, right in zip(target, source):
            assignment = Instance("BUF_assign", f"assign_{left}")
            assignment.pins = {"A": right, "Y": left}
            module.instances.append(assignment)

    def instance(self, module, master):
        if self.peek() == "#":
            raise ValueError(f"{module.name}: parameterized instance of {master}")
        instance = Instance(master, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for offset, net in enumerate(bits):
                    instance.pins[bit_name(pin, len(bits) - 1 - offset)] = net
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_netlist(path):
    return Reader(Path(path).read_text()).modules()


def port_bits(module, name):
    if name in module.widths:
        msb, lsb, _ = module.widths[name]
        step = -1 if msb >= lsb else 1
        return [bit_name(name, index) for index in range(msb, lsb + step, step)]
    return [name]


# ===========================================================================
# Netlist copy for simulation
# ===========================================================================

def write_simulation_copy(source, target, timescale="1ns/1ps"):
    """Copies a placed netlist for the kit's behavioural models.

    The kit ships behavioural models for its RVT cells only, so every
    threshold variant is mapped to the RVT cell of the same function, and
    cells without pins (taps) are left out.
    """
    text = Path(source).read_text()
    text = re.sub(r"\b([A-Za-z0-9]+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    text = re.sub(r"^\s*(TAPCELL|FILLER\w*|DECAP\w*)_ASAP7_75t_R\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
    Path(target).write_text(f"`timescale {timescale}\n" + text)


# ===========================================================================
# Chain tracing
# ===========================================================================

class ChainError(Exception):
    pass


def trace_chains(module, chain_count, partitions):
    """Follows each chain from its scan input to its scan output.

    A chain passes through buffers and inverters and enters a scan flop on
    SI, leaving on QN. partitions gives the chains of each partition module
    that the netlist instantiates, as traced in its own netlist or as one
    inverting flop each for a stub.
    """
    loads = {}
    for instance in module.instances:
        for pin, net in instance.pins.items():
            loads.setdefault(net, []).append((instance, pin))

    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    if len(scan_in) != chain_count or len(scan_out) != chain_count:
        raise ChainError(f"{module.name} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, "
                         f"not {chain_count}")
    outputs = {bit_name("scan_out", index): index for index in range(chain_count)}

    def next_stops(net):
        # Every scan input, partition chain or scan output that this net
        # reaches through buffers and inverters, with the inversions on the way
        stops = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                stops.append(("port", current, inversions))
            for instance, pin in loads.get(current, []):
                master = instance.master
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, inversions))
                elif instance.master in partitions and pin.startswith("scan_in["):
                    stops.append(("partition", (instance, pin), inversions))
                elif PASS_CELLS.match(master) and pin == "A" and "Y" in instance.pins:
                    step = 1 if INVERTING_CELLS.match(master) else 0
                    frontier.append((instance.pins["Y"], inversions + step))
        return stops

    chains = []
    on_chain = set()
    for index in range(chain_count):
        start = bit_name("scan_in", index)
        net = start
        flops = []
        length = 0
        passed = []
        inversions = 0
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1].name if flops else start
                found = ", ".join(str(stop[1] if stop[0] != "flop" else stop[1].name) for stop in stops) or "nothing"
                raise ChainError(f"chain {index}: after {where} the chain reaches {found}")
            kind, item, step = stops[0]
            inversions += step
            if kind == "port":
                if outputs[item] != index:
                    raise ChainError(f"chain {index} ends on {item}")
                break
            if kind == "flop":
                if item.name in on_chain:
                    raise ChainError(f"chain {index} loops back to {item.name}")
                on_chain.add(item.name)
                flops.append(item)
                length += 1
                inversions += 1
                net = item.pins.get("QN")
            else:
                instance, pin = item
                inner = int(pin[len("scan_in["):-1])
                inner_chain = partitions[instance.master][inner]
                passed.append(f"{instance.name} chain {inner}")
                flops.append(instance)
                length += inner_chain["length"]
                inversions += inner_chain["inversions"]
                net = instance.pins.get(bit_name("scan_out", inner))
            if net is None:
                raise ChainError(f"chain {index}: {flops[-1].name} drives nothing")
        chains.append({
            "chain": index,
            "length": length,
            "inversions": inversions,
            "through": passed,
            "first": flops[0].name if flops else None,
            "last": flops[-1].name if flops else None,
        })

    scan_flops = [instance.name for instance in module.instances if SCAN_FLOP.match(instance.master)]
    plain = [f"{instance.name} ({instance.master})" for instance in module.instances
             if PLAIN_STORAGE.match(instance.master)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    return chains, len(scan_flops), off_chain, plain


# ===========================================================================
# Harness
# ===========================================================================

def write_stub(module, path):
    """A partition as one inverting scan flop on each of its chains."""
    chains = len(port_bits(module, "scan_in"))
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"  {port}" for port in module.ports) + "\n);")
    for port in module.ports:
        width = ""
        if port in module.widths:
            msb, lsb, _ = module.widths[port]
            width = f"[{msb}:{lsb}] "
        lines.append(f"  {module.directions[port]} {width}{port};")
    for chain in range(chains):
        lines.append(f"  SDFHx1_ASAP7_75t_R u_chain_{chain} (.CLK(clk), .D(1'b0), .SE(scan_en), "
                     f".SI(scan_in[{chain}]), .QN(scan_out[{chain}]));")
    lines.append("endmodule\n")
    Path(path).write_text("\n".join(lines))


def write_wrapper(module, chain_count, path):
    # Both clocks take the shift clock and the resets are held off. Every
    # other input is tied low, which does not matter while scan_en is high.
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("clk", "reg_clk"):
            connections.append(f".{port}(clk)")
        elif port in ("rst_n", "reg_rst_n"):
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    body = ",\n    ".join(connections)
    Path(path).write_text(f"""`timescale 1ns/1ps

module scan_dut (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic [{chain_count - 1}:0] scan_in,
  output logic [{chain_count - 1}:0] scan_out
);

  {module.name} u_netlist (
    {body}
  );

endmodule
""")


def write_setup(path, chain_count, cycles, stimulus, result):
    Path(path).write_text(f"""package scan_setup;
  localparam int    CHAINS        = {chain_count};
  localparam int    CYCLES        = {cycles};
  localparam string STIMULUS_FILE = "{stimulus}";
  localparam string RESULT_FILE   = "{result}";
endpackage
""")


def prepare(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    chain_count = CHAINS[args.level]

    # Netlist and its chains
    modules = read_netlist(args.netlist)
    if args.level not in modules:
        raise ChainError(f"{args.netlist} holds no module {args.level}")
    module = modules[args.level]
    netlist_copy = work / "netlist.v"
    write_simulation_copy(args.netlist, netlist_copy)
    sources = [str(Path(model).resolve()) for model in args.models]
    sources.append(str(netlist_copy))

    # Partitions at the top, as stubs or as their own netlists
    partitions = {}
    flop_count_inside = 0
    for item in args.stub or []:
        name, path = item.split("=", 1)
        stub = read_netlist(path)[name]
        partitions[name] = [{"length": 1, "inversions": 1}] * len(port_bits(stub, "scan_in"))
        write_stub(stub, work / f"stub_{name}.v")
        sources.append(str(work / f"stub_{name}.v"))
    for item in args.partition or []:
        name, path = item.split("=", 1)
        inner = read_netlist(path)[name]
        partitions[name], inner_flops, inner_off, inner_plain = trace_chains(inner, CHAINS[name], {})
        if inner_off or inner_plain:
            raise ChainError(f"{name}: {len(inner_off)} scan flops on no chain, {len(inner_plain)} without scan")
        instances = sum(1 for instance in module.instances if instance.master == name)
        flop_count_inside += inner_flops * instances
        write_simulation_copy(path, work / f"partition_{name}.v")
        sources.append(str(work / f"partition_{name}.v"))

    chains, flop_count, off_chain, plain = trace_chains(module, chain_count, partitions)
    flop_count += flop_count_inside

    # Pattern: random bits on every chain, long enough to fill the longest
    # chain and then show EXTRA_CYCLES bits at its output
    longest = max(chain["length"] for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    digits = (chain_count + 3) // 4
    stimulus = work / "stimulus.hex"
    with open(stimulus, "w") as handle:
        for _ in range(cycles):
            handle.write(f"{generator.getrandbits(chain_count):0{digits}x}\n")

    write_setup(work / "scan_setup.sv", chain_count, cycles, stimulus, work / "result.txt")
    write_wrapper(module, chain_count, work / "scan_dut.sv")
    sources += [str(work / "scan_setup.sv"), str(work / "scan_dut.sv"), str(Path(args.harness).resolve())]
    (work / "files.f").write_text("\n".join(sources) + "\n")

    expected = {
        "level": args.level,
        "netlist": str(Path(args.netlist).resolve()),
        "cycles": cycles,
        "partitions": "stub" if args.stub else "netlist" if args.partition else "none",
        "scan_flops": flop_count,
        "off_chain": off_chain,
        "plain_storage": plain,
        "chains": chains,
    }
    (work / "chains.json").write_text(json.dumps(expected, indent=1) + "\n")
    (work / "result.txt").unlink(missing_ok=True)
    print(f"{args.level}: {len(chains)} chains, {flop_count} scan flops, {cycles} shift cycles")
    return 0


# ===========================================================================
# Checker
# ===========================================================================

def run_seconds(work):
    path = Path(work) / "seconds.txt"
    if not path.exists():
        return "unknown time"
    return f"{float(path.read_text().split()[-1]):.1f} s"


def measure(inputs, outputs):
    """Smallest delay and polarity that explain the whole output stream."""
    cycles = len(outputs)
    for delay in range(cycles - EXTRA_CYCLES // 2):
        for polarity in (0, 1):
            if all(outputs[cycle] == str(inputs[cycle - delay] ^ polarity) for cycle in range(delay, cycles)):
                return delay, polarity
    return None


def check(args):
    work = Path(args.work)
    expected = json.loads((work / "chains.json").read_text())
    level = expected["level"]
    chain_count = CHAINS[level]
    cycles = expected["cycles"]
    failed = False

    stimulus = [int(line, 16) for line in (work / "stimulus.hex").read_text().split()]
    result_path = work / "result.txt"
    lines = result_path.read_text().split() if result_path.exists() else []
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        print(f"FAIL {level} result: {len(lines)} of {cycles} cycles recorded")
        return 1

    # Structure
    if expected["plain_storage"]:
        print(f"FAIL {level} {len(expected['plain_storage'])} flops or latches without scan: "
              f"{', '.join(expected['plain_storage'][:4])}")
        failed = True
    if expected["off_chain"]:
        print(f"FAIL {level} {len(expected['off_chain'])} scan flops on no chain: "
              f"{', '.join(expected['off_chain'][:4])}")
        failed = True

    # Shift: scan_out at cycle t holds scan_in of cycle t - length, inverted
    # once for each inversion on the way
    summary = []
    for chain in expected["chains"]:
        index = chain["chain"]
        length = chain["length"]
        polarity = chain["inversions"] % 2
        inputs = [(word >> index) & 1 for word in stimulus]
        outputs = [line[chain_count - 1 - index] for line in lines]
        unknown = sum(1 for value in outputs[length:] if value not in "01")
        wrong = sum(1 for cycle in range(length, cycles) if outputs[cycle] != str(inputs[cycle - length] ^ polarity))
        through = f", through {', '.join(chain['through'])}" if chain["through"] else ""
        label = f"{level} chain {index:2d}: {length:5d} flops, {chain['inversions']:5d} inversions{through}"
        if wrong == 0:
            print(f"PASS {label}")
        else:
            found = measure(inputs, outputs)
            if found is None:
                seen = "no delay explains the output"
            else:
                seen = f"output follows the input {found[0]} cycles later, {'inverted' if found[1] else 'true'}"
            print(f"FAIL {label}: {wrong} of {cycles - length} bits wrong, {unknown} unknown; {seen}")
            failed = True
        summary.append({"chain": index, "length": length, "inversions": chain["inversions"],
                        "through": chain["through"], "pass": wrong == 0})

    verdict = "FAIL" if failed else "PASS"
    seconds = run_seconds(work)
    (work / "summary.json").write_text(json.dumps({"level": level, "verdict": verdict, "partitions":
                                                   expected["partitions"], "scan_flops": expected["scan_flops"],
                                                   "chains": summary}, indent=1) + "\n")
    print(f"{verdict} {level} scan shift: {len(summary)} chains, {expected['scan_flops']} scan flops, "
          f"{cycles} cycles in {seconds}")
    return 1 if failed else 0


# ===========================================================================
# Chains across the levels
# ===========================================================================

def summary(args):
    levels = {}
    for path in args.summaries:
        data = json.loads(Path(path).read_text())
        levels[data["level"]] = data
    missing = [level for level in CHAINS if level not in levels]
    if missing:
        print(f"FAIL scan shift: no result for {', '.join(missing)}")
        return 1

    # With stubs, a top pin that passes through a partition chain takes that
    # chain's length in place of the stub's single flop.
    failed = False
    top = levels["vector_unit"]
    print(f"{'pin':>4}  {'flops':>6}  path")
    for chain in top["chains"]:
        length = chain["length"]
        path = "top"
        for passed in chain["through"]:
            instance, _, inner = passed.split()
            partition = "vseq" if instance == "u_seq" else "vlane"
            inner_chain = levels[partition]["chains"][int(inner)]
            if top["partitions"] == "stub":
                length += inner_chain["length"] - 1
            path = f"{instance} chain {inner}"
            failed |= not inner_chain["pass"]
        failed |= not chain["pass"]
        print(f"{chain['chain']:4d}  {length:6d}  {path}")
    for level, data in levels.items():
        failed |= data["verdict"] != "PASS"
    print(f"{'FAIL' if failed else 'PASS'} scan shift at every level")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="trace the chains and write the harness files")
    setup.add_argument("--level", required=True, choices=sorted(CHAINS))
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--work", required=True)
    setup.add_argument("--harness", required=True)
    setup.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    setup.add_argument("--stub", action="append", help="PARTITION=NETLIST, simulated as one flop a chain")
    setup.add_argument("--partition", action="append", help="PARTITION=NETLIST, simulated in full")
    setup.add_argument("--seed", type=int, default=1)

    verify = commands.add_parser("check", help="check the recorded scan outputs")
    verify.add_argument("--work", required=True)

    overall = commands.add_parser("summary", help="chains of the top pins across the levels")
    overall.add_argument("summaries", nargs="+")

    args = parser.parse_args()
    try:
        return {"prepare": prepare, "check": check, "summary": summary}[args.command](args)
    except (ChainError, ValueError, OSError, KeyError) as error:
        print(f"FAIL {getattr(args, 'level', 'scan')}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
