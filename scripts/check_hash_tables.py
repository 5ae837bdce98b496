#!/usr/bin/env python3
# ----------------------------------------------------------------
# check_hash_tables.py
# Compares package hash functions with a Python model
# ----------------------------------------------------------------

import argparse
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
MASK64 = (1 << 64) - 1


# ----------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------

def splitmix64(state):
    while True:
        state = (state + 0x9E3779B97F4A7C15) & MASK64
        z = state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        yield z ^ (z >> 31)


def masks(start, rows):
    draw = splitmix64(start)
    table = []
    for _ in range(rows):
        words = []
        for _ in range(5):
            a = next(draw)
            b = next(draw)
            words.append(a & b)
        table.append(words)
    return table


SIG_TABLE = masks(0x5EA1A7EF1B000001, 64)
BASE_TABLE = masks(0x5EA1A7EF1B000002, 8)
SEEDS = [value for value, _ in zip(splitmix64(0x5EA1A7EF1B0000B0), range(4))]


def h3(table, key):
    result = 0
    for row, words in enumerate(table):
        bit = 0
        for j in range(299):
            if (key >> j) & 1 and (words[j // 64] >> (j % 64)) & 1:
                bit ^= 1
        result |= bit << row
    return result


def rotl(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def bank_hash(seed, sig):
    t = sig ^ seed
    u = t ^ (rotl(t, 17) & rotl(t, 31)) ^ rotl(t, 45)
    fold = 0
    for i in range(8):
        fold ^= (u >> (8 * i)) & 0xFF
    return fold


def rendezvous(sig, eligible, rseed):
    x = 0
    for i in range(4):
        x ^= (sig >> (16 * i)) & 0xFFFF
    x ^= (rseed & 0xFFFF) ^ (rseed >> 16)
    best = None
    for i in range(16):
        if (eligible >> i) & 1:
            score = x ^ ((i * 0x9E37) & 0xFFFF)
            if best is None or score > best[0]:
                best = (score, i)
    if best is None:
        return 0, 0
    return best[1], 1


# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------

def vectors(count, seed):
    rng = random.Random(seed)
    cases = []
    for n in range(count):
        if n == 0:
            key = 0
        elif n == 1:
            key = (1 << 299) - 1
        elif n < 2 + 299:
            key = 1 << (n - 2)
        else:
            key = rng.getrandbits(299)
        if n % 7 == 0:
            eligible = 0
        elif n % 7 == 1:
            eligible = 1 << rng.randrange(16)
        else:
            eligible = rng.getrandbits(16)
        cases.append((key, rng.getrandbits(64), eligible, rng.getrandbits(32)))
    return cases


def testbench(cases):
    lines = [
        "module check_hash_tb;",
        "  import flb_pkg::*;",
        "  initial begin",
    ]
    for n, (key, seed, eligible, rseed) in enumerate(cases):
        lines.append(
            f"    $display(\"R %h %h %h %h %h %h %h\", sig_hash(299'h{key:x}), base_hash(299'h{key:x}),"
            f" bank_hash(64'h{seed:x}, sig_hash(299'h{key:x})),"
            f" rendezvous(sig_hash(299'h{key:x}), 16'h{eligible:x}, 32'h{rseed:x}),"
            f" rendezvous_any(16'h{eligible:x}), default_seed({n % 4}), 4'd{n % 4});"
        )
    lines += ["    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def run_simulation(build, rtl, cases):
    build.mkdir(parents=True, exist_ok=True)
    bench = build / "check_hash_tb.sv"
    bench.write_text(testbench(cases))
    command = [
        "verilator", "--binary", "-j", "4", "-Wno-fatal", "--top-module", "check_hash_tb",
        "--Mdir", str(build / "obj_check_hash"),
        str(rtl / "flb_hash_tables.sv"), str(rtl / "flb_pkg.sv"), str(bench),
    ]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    result = subprocess.run([str(build / "obj_check_hash" / "Vcheck_hash_tb")],
                            check=True, capture_output=True, text=True)
    return [line.split()[1:] for line in result.stdout.splitlines() if line.startswith("R ")]


def tables_current(rtl):
    sys.dont_write_bytecode = True
    sys.path.insert(0, str(ROOT / "scripts"))
    import gen_hash_tables
    return (rtl / "flb_hash_tables.sv").read_text() == gen_hash_tables.package_text()


def main():
    parser = argparse.ArgumentParser(description="Check the hash package against the model")
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", type=pathlib.Path, default=RTL)
    args = parser.parse_args()

    if not tables_current(args.rtl):
        print(f"FAIL: {args.rtl / 'flb_hash_tables.sv'} differs from the output of gen_hash_tables.py")
        return 1

    cases = vectors(args.count, args.seed)
    rows = run_simulation(args.build, args.rtl, cases)
    if len(rows) != len(cases):
        print(f"FAIL: {len(rows)} results for {len(cases)} cases")
        return 1

    errors = 0
    for n, ((key, seed, eligible, rseed), row) in enumerate(zip(cases, rows)):
        sig = h3(SIG_TABLE, key)
        base = h3(BASE_TABLE, key)
        index, anyone = rendezvous(sig, eligible, rseed)
        bank = int(row[6], 16)
        expect = [sig, base, bank_hash(seed, sig), index, anyone, SEEDS[bank]]
        got = [int(field, 16) for field in row[:6]]
        if got != expect:
            errors += 1
            print(f"FAIL case {n}: key {key:x}")
            print(f"  simulated {[hex(v) for v in got]}")
            print(f"  expected  {[hex(v) for v in expect]}")

    if errors:
        print(f"FAIL: {errors} of {len(cases)} cases differ")
        return 1
    print(f"PASS: {len(cases)} cases (sig_hash, base_hash, bank_hash, rendezvous, default_seed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
