#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
               "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
MACRO_MODELS = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeregfile_32x46.sv"]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def find(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def tokens(text):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def parse_expression(module, words):
    """Bits of a connection, most significant first."""
    bits = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in "{},":
            index += 1
            continue
        if re.match(r"\d+'", word):
            width = int(word.split("'")[0])
            bits.extend(["const"] * width)
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            close = words.index("]", index)
            select = words[index + 2:close]
            if ":" in select:
                msb, lsb = int(select[0]), int(select[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{word}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                bits.append(f"{word}[{select[0]}]")
            index = close + 1
            continue
        bits.extend(module.bits(word))
        index += 1
    return bits


def parse_netlist(path, modules):
    words = list(tokens(pathlib.Path(path).read_text()))
    index = 0
    module = None
    while index < len(words):
        end = index
        while end < len(words) and words[end] != ";" and not (words[end] == "endmodule"):
            end += 1
        statement = words[index:end]
        index = end + 1
        if not statement:
            continue
        head = statement[0]
        if head == "endmodule":
            module = None
            index = end + 1
            continue
        if head == "module":
            module = Module(statement[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if head in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                if width:
                    module.widths[name] = width
                if head != "wire":
                    for bit in module.bits(name):
                        module.ports[bit] = head
            continue
        if head == "assign":
            equal = statement.index("=")
            left = parse_expression(module, statement[1:equal])
            right = parse_expression(module, statement[equal + 1:])
            for target, source in zip(left, right):
                if source != "const":
                    module.aliases[target] = source
                else:
                    module.aliases[target] = f"const:{target}"
            continue
        cell, name = statement[0], statement[1]
        connections = {}
        position = 2
        while position < len(statement):
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                start = position + 2
                cursor = start
                while True:
                    if statement[cursor] == "(":
                        depth += 1
                    elif statement[cursor] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    cursor += 1
                connections[pin] = parse_expression(module, statement[start + 1:cursor])
                position = cursor + 1
            else:
                position += 1
        module.instances.append((cell, name, connections))


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x\d+_ASAP7_75t_", cell) is not None


def single_input(cell):
    if re.match(r"(INV|CKINV)\w*_ASAP7_75t_", cell):
        return True
    if re.match(r"(BUF|HB)\w*_ASAP7_75t_", cell):
        return False
    return None


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.maps = {}

    def loads(self, module):
        table = {}
        for number, (cell, name, connections) in enumerate(module.instances):
            child = self.modules.get(cell)
            for pin, bits in connections.items():
                if child is not None:
                    names = child.bits(pin)
                    if len(names) != len(bits):
                        fail(f"{module.name}/{name}: pin {pin} has {len(bits)} bits, the module {len(names)}")
                    for bit, port in zip(bits, names):
                        if child.ports.get(port) == "input" and port.startswith("scan_in["):
                            table.setdefault(module.find(bit), []).append((number, port))
                elif (pin == "SI" and is_scan_flop(cell)) or (pin == "A" and single_input(cell) is not None):
                    table.setdefault(module.find(bits[0]), []).append((number, pin))
        return table

    def chains(self, name):
        """{input port bit: (output port bit, flops, inversions, [flop names])} of one module."""
        if name in self.maps:
            return self.maps[name]
        module = self.modules[name]
        loads = self.loads(module)
        outputs = {module.find(bit): bit for bit, direction in module.ports.items()
                   if direction == "output" and bit.startswith("scan_out[")}
        result = {}
        used = set()
        for start in sorted(bit for bit, direction in module.ports.items()
                            if direction == "input" and bit.startswith("scan_in[")):
            net = module.find(start)
            flops = 0
            inversions = 0
            names = []
            while True:
                found = []
                pending = [(net, 0)]
                while pending:
                    current, inverted = pending.pop()
                    if current in outputs:
                        found.append(("port", outputs[current], inverted))
                    for number, pin in loads.get(current, []):
                        cell, instance, connections = module.instances[number]
                        if pin == "A":
                            output = connections.get("Y", [None])[0]
                            if output is not None:
                                pending.append((module.find(output), inverted + int(single_input(cell))))
                        else:
                            found.append((number, pin, inverted))
                if len(found) != 1:
                    where = f"after {names[-1]}" if names else f"at {start}"
                    what = "goes nowhere" if not found else f"fans out to {len(found)} scan inputs"
                    fail(f"{name}: chain from {start} {what} {where}")
                target = found[0]
                inversions += target[2]
                if target[0] == "port":
                    result[start] = (target[1], flops, inversions % 2, names)
                    break
                number, pin = target[0], target[1]
                cell, instance, connections = module.instances[number]
                if (number, pin) in used:
                    fail(f"{name}: {instance}/{pin} is reached twice")
                used.add((number, pin))
                if pin == "SI":
                    flops += 1
                    inversions += 1
                    names.append(instance)
                    net = module.find(connections["QN"][0])
                    continue
                inner = self.chains(cell)
                if pin not in inner:
                    fail(f"{name}: {instance}/{pin} starts no chain inside {cell}")
                out_port, inner_flops, inner_inversions, _ = inner[pin]
                flops += inner_flops
                inversions += inner_inversions
                names.append(f"{instance}/{pin}")
                child = self.modules[cell]
                position = child.bits(re.sub(r"\[\d+\]$", "", out_port)).index(out_port)
                net = module.find(connections[re.sub(r"\[\d+\]$", "", out_port)][position])
        stray = [instance for number, (cell, instance, _) in enumerate(module.instances)
                 if is_scan_flop(cell) and (number, "SI") not in used]
        if stray:
            fail(f"{name}: {len(stray)} scan flops are on no chain, such as {stray[0]}")
        self.maps[name] = result
        return result


def model_library(out, poison=False, poison_pin="D"):
    """The kit's cell models in every threshold voltage, with a small clock-to-output delay on the flops,
    because a zero-delay flop behind a clock buffer would otherwise see its neighbor's new value. With
    poison, every flop without a scan input drives X and every scan flop reads X at D, so a shift that
    still passes shows that with scan_en high no scan flop samples D and no synchronizer or other
    non-scan flop reaches a chain."""
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    primitives = {}
    modules = []
    for name in MODEL_FILES:
        path = kit / name
        if not path.exists():
            fail(f"missing cell models {path}")
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M):
            body = match.group(0)
            if re.match(r"module\s+(DFF|SDF)", body):
                body = re.sub(r"buf \((QN?), ", r"buf #0.01 (\1, ", body)
            if poison and re.match(r"module\s+DFF", body):
                body, count = re.subn(r"buf #0.01 \((QN?), [^)]*\)", r"buf #0.01 (\1, 1'bx)", body)
                if count != 1:
                    fail(f"cannot poison the output of {body.split()[1]}")
            if poison and re.match(r"module\s+SDF", body):
                body, count = re.subn(rf"not \(delayed_{poison_pin}__bar, delayed_{poison_pin}\);",
                                      f"not (delayed_{poison_pin}__bar, 1'bx);", body)
                if count != 1:
                    fail(f"cannot poison the {poison_pin} input of {body.split()[1]}")
            modules.append(body)
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for body in modules:
        for flavor in ("R", "L", "SL"):
            lines.append(body.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}"))
    library = out / "cells.v"
    library.write_text("\n".join(lines) + "\n")
    return library


def poison_macro(out, source):
    """A copy of a macro model whose read data is X."""
    text = pathlib.Path(source).read_text()
    poisoned, count = re.subn(r"assign (\w+) = read_word;", r"assign \1 = 'x;", text)
    if count != 1:
        fail(f"cannot find the read data assignment in {source}")
    copy = out / ("poisoned_" + pathlib.Path(source).name)
    copy.write_text(poisoned)
    return copy


def write_table(chains, table):
    lines = ["scan_in\tscan_out\tlength\tinverted\tfirst\tlast"]
    for start, (end, flops, inverted, names) in sorted(chains.items(), key=lambda item: int(item[0][8:-1])):
        if flops == 0:
            fail(f"{start} reaches {end} through no flop")
        lines.append(f"{start[8:-1]}\t{end[9:-1]}\t{flops}\t{inverted}\t{names[0]}\t{names[-1]}")
    table.write_text("\n".join(lines) + "\n")


def cut_chain(args, out):
    modules = {}
    for netlist in args.netlist:
        parse_netlist(netlist, modules)
    chains = Tracer(modules).chains(args.top)
    table = out / "intact_chains.tsv"
    write_table(chains, table)
    start = f"scan_in[{args.cut_chain}]"
    if start not in chains:
        fail(f"{args.top} has no chain from {start}")
    names = chains[start][3]
    names = [name for name in names if "/" not in name]
    if not names:
        fail(f"no flop of {args.top}'s own on the chain from {start}")
    victim = names[len(names) // 2]
    text = pathlib.Path(args.netlist[-1]).read_text()
    escaped = "\\" + victim + " " if re.search(r"[^A-Za-z0-9_]", victim) else victim + " "
    match = re.search(re.escape(escaped) + r"\s*\(.*?\);", text, flags=re.S)
    if not match:
        fail(f"cannot find {victim} in {args.netlist[-1]}")
    cell = re.sub(r"\.SI\((.*?)\)", ".SI(1'b0)", match.group(0))
    copy = out / "cut.v"
    copy.write_text(text[:match.start()] + cell + text[match.end():])
    print(f"scan_shift: bad input, scan input of {victim} on the chain from {start} tied low in a copy")

    # the cut copy must break the trace, and then its shift against the intact chains
    modules = {}
    args.netlist[-1] = str(copy)
    for netlist in args.netlist:
        parse_netlist(netlist, modules)
    try:
        Tracer(modules).chains(args.top)
        print("scan_shift: the trace of the cut copy did not break")
    except SystemExit:
        pass
    args.chains = str(table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="hsm_layer or bonaire_hsm")
    parser.add_argument("--netlist", action="append", required=True, help="netlists, the partition's first")
    parser.add_argument("--out", default="build/own_checks/scan_shift")
    parser.add_argument("--chains", help="expected chains from an earlier trace, in place of this netlist's")
    parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
    parser.add_argument("--poison", action="store_true",
                        help="every scan flop reads X at D, and every non-scan flop and macro read port drives X: the "
                             "shift must still pass, which shows that timing into them does not matter in shift mode")
    parser.add_argument("--poison-pin", choices=["D", "SI"], default="D",
                        help="the scan flop input that --poison drives X; SI is the bad input, on which every chain "
                             "must fail")
    parser.add_argument("--cut", action="store_true",
                        help="bad input: tie low the scan input of the middle flop of one chain in a copy of the last "
                             "netlist, and shift that copy against the intact chains; the check must then fail")
    parser.add_argument("--cut-chain", type=int, default=0, help="the scan_in bit of the chain that --cut cuts")
    args = parser.parse_args()

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    if args.cut:
        cut_chain(args, out)
    modules = {}
    for netlist in args.netlist:
        if not pathlib.Path(netlist).exists():
            fail(f"missing netlist {netlist}")
        parse_netlist(netlist, modules)
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")

    # chains as stitched
    table = out / "chains.tsv"
    if args.chains:
        table = pathlib.Path(args.chains)
        if not table.exists():
            fail(f"missing chain table {table}")
        print(f"scan_shift: expected chains from {table}")
    else:
        chains = Tracer(modules).chains(args.top)
        if not chains:
            fail(f"{args.top} has no scan_in port that starts a chain")
        write_table(chains, table)
        print(f"scan_shift: {args.top}: {len(chains)} chains, {sum(item[1] for item in chains.values())} flops")
    rows = [line.split("\t") for line in table.read_text().splitlines()[1:]]
    for row in rows:
        print(f"scan_shift: chain scan_in[{row[0]}] -> scan_out[{row[1]}] length {row[2]} inverted {row[3]}")

    # shift simulation
    bench = ROOT / f"tb/scan/{args.top}_scan_tb.sv"
    checker = ROOT / "tb/scan/scan_shift_checker.sv"
    sources = [str(bench), str(checker)] + args.netlist + [str(model_library(out, args.poison, args.poison_pin))]
    macro_sources = []
    if args.top == "bonaire_hsm":
        macro_sources = [str(ROOT / name) for name in MACRO_MODELS]
        sources += macro_sources
    for source in sources:
        if not pathlib.Path(source).exists():
            fail(f"missing source {source}")
    if args.poison:
        sources = [str(poison_macro(out, source)) if source in macro_sources else source for source in sources]
    binary = out / "scan.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", f"{args.top}_scan_tb"] + sources,
                            capture_output=True, text=True)
    if result.returncode != 0:
        messages = (result.stdout + result.stderr).splitlines()
        print("\n".join(line for line in messages if "sorry:" not in line)[-4000:])
        fail("compile failed")
    cycles = max(int(row[2]) for row in rows) + args.extra
    try:
        result = subprocess.run(["vvp", "-n", str(binary), f"+chains={table}", f"+cycles={cycles}"],
                                capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out")
    log = result.stdout + result.stderr
    (out / "scan.log").write_text(log)
    for line in log.splitlines():
        if line.startswith("chain "):
            print(f"scan_shift: {line}")
    verdicts = [line for line in log.splitlines() if line.startswith("SCAN ")]
    if result.returncode != 0 or len(verdicts) != 1:
        print(log[-3000:])
        fail("no verdict from the simulation")
    print(f"scan_shift: {verdicts[0]} ({cycles} shift cycles)")
    sys.exit(0 if verdicts[0] == "SCAN PASS" else 1)


if __name__ == "__main__":
    main()
