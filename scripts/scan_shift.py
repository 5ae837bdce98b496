#!/usr/bin/env python3
# ----------------------------------------------------------------
# scan_shift.py
# Scan shift testbench writer and result table
# ----------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path

PERIOD_NS = 10
EXTRA_BITS = 64
SNAPSHOTS = 64
LONGEST_RUN = 8

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class InputError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    except UnicodeDecodeError:
        raise InputError(f"cannot read {path}: not text")


# ----------------------------------------------------------------
# Gate netlist
# ----------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    tokens = TOKEN.findall(strip_comments(read_text(path)))
    modules = {}
    module = None
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position] != ";":
            position += 1
        if position == len(tokens):
            raise InputError(f"{path}: statement not closed by ';'")
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            words = statement()
            if len(words) < 2:
                raise InputError(f"{path}: module without a name")
            module = Module(plain(words[1]))
            module.ports = [plain(word) for word in words[2:] if word not in ("(", ")", ",")]
            modules[module.name] = module
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        if module is None:
            raise InputError(f"{path}: '{token}' outside a module")
        words = statement()
        if words[0] in ("input", "output", "inout"):
            width = 1
            names = words[1:]
            if names and names[0] == "[":
                try:
                    close = names.index("]")
                    msb, lsb = int(names[1]), int(names[3])
                except (ValueError, IndexError):
                    raise InputError(f"{path}: cannot read range of {' '.join(words)}")
                width = abs(msb - lsb) + 1
                if min(msb, lsb) != 0:
                    raise InputError(f"{path}: port range not ending at 0 in {' '.join(words)}")
                names = names[close + 1:]
            for name in names:
                if name != ",":
                    module.directions[plain(name)] = words[0]
                    module.widths[plain(name)] = width
            continue
        if words[0] in KEYWORDS:
            continue
        master = plain(words[0])
        rest = words[1:]
        if rest and rest[0] == "#":
            depth = 0
            for index, word in enumerate(rest[1:], 1):
                depth += word == "("
                depth -= word == ")"
                if depth == 0:
                    rest = rest[index + 1:]
                    break
        if len(rest) < 3 or rest[1] != "(":
            raise InputError(f"{path}: cannot read instance statement '{' '.join(words[:6])}'")
        pins = {}
        index = 2
        while index < len(rest):
            if rest[index] == "." and index + 2 < len(rest) and rest[index + 2] == "(":
                pin = rest[index + 1]
                depth = 1
                cursor = index + 3
                connected = False
                while cursor < len(rest) and depth:
                    depth += rest[cursor] == "("
                    depth -= rest[cursor] == ")"
                    if depth:
                        connected = True
                    cursor += 1
                pins[pin] = connected
                index = cursor
            else:
                index += 1
        module.instances[plain(rest[0])] = (master, pins)

    if module is not None:
        raise InputError(f"{path}: module {module.name} not closed by endmodule")
    if not modules:
        raise InputError(f"{path}: no module found")
    return modules


# ----------------------------------------------------------------
# Cell libraries
# ----------------------------------------------------------------

def read_libraries(paths):
    defined = {}
    for path in paths:
        text = strip_comments(read_text(path))
        for match in re.finditer(r"^\s*(?:module|primitive)\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*end(?:module|primitive)",
                                 text, flags=re.M | re.S):
            name, header, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;\[]+);", body, flags=re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports = [port.strip() for port in header.split(",") if port.strip()]
            defined[name] = (ports, directions)
        for match in re.finditer(r"^\s*module\s+(\w+)", text, flags=re.M):
            defined.setdefault(match.group(1), None)
    return defined


def stand_ins(masters, defined):
    """Vt twins wrap the RVT model, and physical-only cells get an empty module."""
    lines = []
    for master in sorted(masters):
        connected = masters[master]
        if master in defined:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if twin != master and defined.get(twin):
            ports, directions = defined[twin]
            lines.append(f"module {master} ({', '.join(ports)});")
            for port in ports:
                lines.append(f"  {directions.get(port, 'input')} {port};")
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {twin} rvt ({connections});")
            lines.append("endmodule")
            lines.append("")
        elif not connected:
            lines.append(f"module {master};")
            lines.append("endmodule")
            lines.append("")
        else:
            raise InputError(f"no simulation model for cell {master}")
    return lines


# ----------------------------------------------------------------
# Chain lists
# ----------------------------------------------------------------

def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                raise InputError(f"{path}:{number}: cannot read chain line")
            current = int(words[1])
            if current in chains:
                raise InputError(f"{path}:{number}: chain {current} listed twice")
            chains[current] = {"scan_in": words[2], "scan_out": words[3], "clock": words[4],
                               "length": int(words[5]), "elements": []}
            continue
        if current is None:
            raise InputError(f"{path}:{number}: element before any chain line")
        if len(words) == 2 and words[1] == "inverting":
            chains[current]["elements"].append(("flop", words[0].replace("\\", ""), True))
            continue
        block_pins = [re.fullmatch(r"(.+)/scan_(in|out)\[(\d+)\]", word) for word in words]
        if len(words) == 2 and all(block_pins) and block_pins[0].group(1) == block_pins[1].group(1) \
                and block_pins[0].group(3) == block_pins[1].group(3):
            instance = block_pins[0].group(1).replace("\\", "")
            chains[current]["elements"].append(("block", instance, int(block_pins[0].group(3))))
            continue
        raise InputError(f"{path}:{number}: cannot read chain element '{line.strip()}'")
    if not chains:
        raise InputError(f"{path}: no chain found")
    for chain, record in chains.items():
        if len(record["elements"]) != record["length"]:
            raise InputError(f"{path}: chain {chain} lists {len(record['elements'])} elements, "
                             f"its header says {record['length']}")
    return chains


def output_pin(master, pins, where):
    if "SI" not in pins:
        raise InputError(f"{where} ({master}) is not a scan flop")
    for pin, inverting in (("QN", True), ("Q", False)):
        if pins.get(pin):
            return pin, inverting
    raise InputError(f"{where} ({master}) has no connected output")


def expand(chain, record, module, blocks, prefix, where):
    """Stages of one chain as (instance path, output pin, inverting)."""
    stages = []
    for element in record["elements"]:
        if element[0] == "flop":
            name, listed_inverting = element[1], element[2]
            if name not in module.instances:
                raise InputError(f"{where}: chain {chain} flop {name} is not in the netlist of {module.name}")
            master, pins = module.instances[name]
            pin, inverting = output_pin(master, pins, f"{where}: {name}")
            if inverting != listed_inverting:
                raise InputError(f"{where}: {name} drives {pin}, which the chain list does not say")
            stages.append((prefix + (name,), pin, inverting))
            continue
        instance, block_chain = element[1], element[2]
        if instance not in module.instances:
            raise InputError(f"{where}: chain {chain} block {instance} is not in the netlist of {module.name}")
        master = module.instances[instance][0]
        if master not in blocks:
            raise InputError(f"{where}: no netlist and chain list given for block {master} ({instance})")
        block_module, block_chains = blocks[master]
        if block_chain not in block_chains:
            raise InputError(f"{where}: {master} has no chain {block_chain}")
        stages += expand(block_chain, block_chains[block_chain], block_module, blocks,
                         prefix + (instance,), f"{where}/{instance}")
    return stages


# ----------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------

def reference(path, pin):
    parts = [part if SIMPLE_NAME.match(part) else f"\\{part} " for part in path]
    return "dut." + ".".join(parts) + "." + pin


def hex_literal(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:x}"


# Random bits with no run of more than LONGEST_RUN equal or alternating
# bits, so that every snapshot window tells two neighbouring stages
# apart whatever their polarity, and a chain one stage off never matches.
def shift_pattern(count, seed):
    generator = random.Random(seed)
    bits = []
    while len(bits) < count:
        bit = generator.getrandbits(1)
        tail = bits[-LONGEST_RUN:]
        if len(tail) == LONGEST_RUN:
            if all(value == bit for value in tail):
                bit ^= 1
            elif all(value != bit for value in tail[-1::-2]) and all(value == bit for value in tail[-2::-2]):
                bit ^= 1
        bits.append(bit)
    return bits


def testbench(level, module, chains, stages):
    clocks = sorted({record["clock"] for record in chains.values()})
    for clock in clocks:
        if module.directions.get(clock) != "input":
            raise InputError(f"{level}: chain clock {clock} is not an input of the netlist")
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in module.directions:
            raise InputError(f"{level}: netlist has no port {port}")
    for chain in chains:
        if chain >= module.widths["scan_in"] or chain >= module.widths["scan_out"]:
            raise InputError(f"{level}: chain {chain} has no scan_in/scan_out bit")

    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]

    lines.append("  // Ports")
    for port in module.ports:
        direction = module.directions.get(port)
        width = module.widths.get(port, 1)
        vector = f"[{width - 1}:0] " if width > 1 or port in ("scan_in", "scan_out") else ""
        if direction == "input":
            start = "1'b1" if port == "scan_en" else "'0"
            lines.append(f"  logic {vector}{port} = {start};")
        elif direction in ("output", "inout"):
            lines.append(f"  wire {vector}{port};")
        else:
            raise InputError(f"{level}: port {port} has no direction")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("")

    lines.append("  // Clocks, in phase at the shift rate")
    for clock in clocks:
        lines.append(f"  always #{PERIOD_NS // 2} {clock} = ~{clock};")
    lines.append("")

    cycles = 0
    for chain, record in sorted(chains.items()):
        length = len(stages[chain])
        bits = length + EXTRA_BITS
        cycles = max(cycles, bits + length)
        pattern = shift_pattern(bits, 1000 + chain)
        parity = 0
        polarity = []
        for _, _, inverting in stages[chain]:
            parity ^= inverting
            polarity.append(parity)
        lines.append(f"  // Chain {chain}")
        lines.append(f"  localparam int LENGTH_{chain} = {length};")
        lines.append(f"  localparam int BITS_{chain} = {bits};")
        lines.append(f"  localparam bit [BITS_{chain}-1:0] PATTERN_{chain} = {hex_literal(pattern)};")
        lines.append(f"  localparam bit [LENGTH_{chain}:1] POLARITY_{chain} = {hex_literal(polarity)};")
        lines.append(f"  wire [LENGTH_{chain}:1] stage_{chain};")
        for index, (path, pin, _) in enumerate(stages[chain], 1):
            lines.append(f"  assign stage_{chain}[{index}] = {reference(path, pin)};")
        lines.append(f"  int shift_errors_{chain} = 0;")
        lines.append(f"  int first_shift_error_{chain} = -1;")
        lines.append(f"  int order_errors_{chain} = 0;")
        lines.append(f"  int first_order_error_{chain} = 0;")
        lines.append("")

    lines.append("  // Shift")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  initial begin")
    for chain in sorted(chains):
        lines.append(f"    scan_in[{chain}] = PATTERN_{chain}[0];")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append(f"      @(posedge {clocks[0]});")
    lines.append(f"      @(negedge {clocks[0]});")
    for chain in sorted(chains):
        lines.append(f"      if (cycle >= LENGTH_{chain} - 1 && cycle < LENGTH_{chain} - 1 + BITS_{chain}) begin")
        lines.append(f"        if (scan_out[{chain}] !== (PATTERN_{chain}[cycle - LENGTH_{chain} + 1] ^ POLARITY_{chain}[LENGTH_{chain}])) begin")
        lines.append(f"          if (shift_errors_{chain} == 0) first_shift_error_{chain} = cycle - LENGTH_{chain} + 1;")
        lines.append(f"          shift_errors_{chain}++;")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      if (cycle >= BITS_{chain} - {SNAPSHOTS} && cycle < BITS_{chain}) begin")
        lines.append(f"        for (int stage = 1; stage <= LENGTH_{chain}; stage++) begin")
        lines.append(f"          if (stage_{chain}[stage] !== (PATTERN_{chain}[cycle - stage + 1] ^ POLARITY_{chain}[stage])) begin")
        lines.append(f"            if (order_errors_{chain} == 0) first_order_error_{chain} = stage;")
        lines.append(f"            order_errors_{chain}++;")
        lines.append("          end")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      scan_in[{chain}] = cycle + 1 < BITS_{chain} ? PATTERN_{chain}[cycle + 1] : 1'b0;")
    lines.append("    end")
    for chain in sorted(chains):
        lines.append(f'    $display("SCAN chain %0d length %0d bits %0d shift_errors %0d first_bit %0d '
                     f'order_errors %0d first_stage %0d", {chain}, LENGTH_{chain}, BITS_{chain}, '
                     f"shift_errors_{chain}, first_shift_error_{chain}, order_errors_{chain}, "
                     f"first_order_error_{chain});")
    lines.append('    $display("SCAN done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return lines


def bench(arguments):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    netlists = [arguments.netlist] + [pair[0] for pair in arguments.block]
    parsed = {path: read_netlist(path) for path in netlists}
    modules = {}
    for path in netlists:
        for name, module in parsed[path].items():
            if name in modules:
                raise InputError(f"{path}: module {name} is defined twice")
            modules[name] = module
    if arguments.level not in modules:
        raise InputError(f"{arguments.netlist}: no module {arguments.level}")

    blocks = {}
    for netlist, chain_list in arguments.block:
        names = list(parsed[netlist])
        if len(names) != 1:
            raise InputError(f"{netlist}: a block netlist must hold one module, it holds {len(names)}")
        blocks[names[0]] = (modules[names[0]], read_chains(chain_list))

    level = modules[arguments.level]
    chains = read_chains(arguments.chains)
    stages = {}
    for chain, record in chains.items():
        if record["scan_in"] != f"scan_in[{chain}]" or record["scan_out"] != f"scan_out[{chain}]":
            raise InputError(f"{arguments.chains}: chain {chain} runs {record['scan_in']} to {record['scan_out']}")
        stages[chain] = expand(chain, record, level, blocks, (), arguments.level)
        if not stages[chain]:
            raise InputError(f"{arguments.chains}: chain {chain} has no flop")
    seen = set()
    for chain in sorted(stages):
        for path, _, _ in stages[chain]:
            if path in seen:
                raise InputError(f"{arguments.chains}: {'/'.join(path)} is listed twice")
            seen.add(path)

    defined = read_libraries(arguments.library)
    masters = {}
    for name, module in modules.items():
        for master, pins in module.instances.values():
            if master not in modules:
                masters[master] = masters.get(master, False) or any(pins.values())
    models = stand_ins(masters, defined)

    (work / "cells_vt.v").write_text("\n".join(models) + "\n")
    (work / "scan_shift_tb.sv").write_text("\n".join(testbench(arguments.level, level, chains, stages)) + "\n")
    files = [str(Path(path).resolve()) for path in arguments.library + netlists]
    files += [str((work / "cells_vt.v").resolve()), str((work / "scan_shift_tb.sv").resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")

    with open(work / "chains.txt", "w") as table:
        for chain in sorted(chains):
            polarity = sum(inverting for _, _, inverting in stages[chain])
            table.write(f"{chain} {chains[chain]['clock']} {len(stages[chain])} {polarity}\n")
            for index, (path, pin, _) in enumerate(stages[chain], 1):
                table.write(f"  {index} {'/'.join(path)}\n")
    for chain in sorted(chains):
        print(f"{arguments.level} chain {chain}: {len(stages[chain])} flops on {chains[chain]['clock']}")
    return 0


# ----------------------------------------------------------------
# Result table
# ----------------------------------------------------------------

def report(arguments):
    work = Path(arguments.work)
    expected = {}
    names = {}
    chain = None
    for line in read_text(work / "chains.txt").splitlines():
        words = line.split()
        if not line.startswith(" "):
            chain = int(words[0])
            expected[chain] = (words[1], int(words[2]), int(words[3]))
            names[chain] = {}
        else:
            names[chain][int(words[0])] = words[1]

    results = {}
    done = False
    for line in read_text(arguments.log).splitlines():
        match = re.search(r"SCAN chain (\d+) length (\d+) bits (\d+) shift_errors (\d+) first_bit (-?\d+) "
                          r"order_errors (\d+) first_stage (\d+)", line)
        if match:
            values = [int(value) for value in match.groups()]
            results[values[0]] = values[1:]
        done = done or "SCAN done" in line

    rows = []
    for chain in sorted(expected):
        clock, length, inversions = expected[chain]
        if chain not in results:
            rows.append((chain, clock, length, inversions, "-", "-", "FAIL", "no result"))
            continue
        simulated, bits, shift_errors, first_bit, order_errors, first_stage = results[chain]
        shift = "ok" if shift_errors == 0 else f"{shift_errors}/{bits}"
        order = "ok" if order_errors == 0 else str(order_errors)
        note = ""
        if simulated != length:
            note = f"testbench length {simulated}"
        elif shift_errors:
            note = f"first bad bit {first_bit}"
        elif order_errors:
            note = f"first bad stage {first_stage} ({names[chain].get(first_stage, '?')})"
        verdict = "PASS" if not note else "FAIL"
        rows.append((chain, clock, length, inversions, shift, order, verdict, note))

    print(f"{'level':<10} {'chain':>5}  {'clock':<9} {'length':>6} {'inversions':>10}  "
          f"{'shift':<10} {'order':<7} result")
    for chain, clock, length, inversions, shift, order, verdict, note in rows:
        print(f"{arguments.level:<10} {chain:>5}  {clock:<9} {length:>6} {inversions:>10}  "
              f"{shift:<10} {order:<7} {verdict}  {note}".rstrip())

    passed = sum(row[6] == "PASS" for row in rows)
    failed = len(rows) - passed
    finished = arguments.status == 0 and done
    if not finished:
        print(f"{arguments.level}: simulation did not finish (exit {arguments.status}), see {arguments.log}")
    print(f"{arguments.level}: {passed} passed, {failed} failed")
    return 0 if failed == 0 and finished else 1


def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench and results")
    commands = parser.add_subparsers(dest="command", required=True)

    bench_parser = commands.add_parser("bench")
    bench_parser.add_argument("--level", required=True)
    bench_parser.add_argument("--netlist", required=True)
    bench_parser.add_argument("--chains", required=True)
    bench_parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"))
    bench_parser.add_argument("--library", action="append", default=[])
    bench_parser.add_argument("--work", required=True)

    report_parser = commands.add_parser("report")
    report_parser.add_argument("--level", required=True)
    report_parser.add_argument("--work", required=True)
    report_parser.add_argument("--log", required=True)
    report_parser.add_argument("--status", type=int, default=0)

    arguments = parser.parse_args()
    try:
        return bench(arguments) if arguments.command == "bench" else report(arguments)
    except InputError as error:
        print(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
