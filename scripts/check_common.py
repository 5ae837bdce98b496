# ----------------------------------------------------------------
# check_common.py
# Shared loading and reporting for the layout checks
# ----------------------------------------------------------------

import argparse
import os
import subprocess
import sys

import odb

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


class Table:
    def __init__(self, title):
        self.title = title
        self.rows = []

    def add(self, figure, value, limit, passed):
        self.rows.append((figure, value, limit, "pass" if passed else "FAIL"))

    def finish(self):
        widths = [max(len(str(row[i])) for row in self.rows + [("figure", "value", "limit", "result")])
                  for i in range(4)]
        print(self.title)
        line = "  ".join("-" * width for width in widths)
        print(line)
        for row in [("figure", "value", "limit", "result")] + self.rows:
            print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
        print(line)
        failed = sum(1 for row in self.rows if row[3] == "FAIL")
        if not self.rows:
            print("FAIL: nothing was checked")
            leave(1)
        print(f"{len(self.rows) - failed} passed, {failed} failed")
        leave(1 if failed else 0)


# OpenROAD's Python ends with 1 even after sys.exit(0), so the process is
# ended directly, once its output is flushed.
def leave(status):
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)


def fail(message):
    print(f"FAIL: {message}")
    leave(2)


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--level", required=True, help="flb_bank, flb_load or flb_top")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--config", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a flow setting, such as FLB_BANK_VIEWS")
    args = parser.parse_args()
    global OVERRIDES
    OVERRIDES = args.set
    return args


OVERRIDES = []


def settings(config, names):
    """Values of make variables after the level's settings are read."""
    if not os.path.isfile(config):
        fail(f"cannot read settings {config}")
    text = f"include {config}\n"
    text += "".join(f"$(info {name}=$({name}))\n" for name in names)
    text += "all: ;\n"
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "-", f"PLATFORM_DIR={PLATFORM}"] + OVERRIDES,
                            input=text, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"cannot read settings {config}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        values[name] = value.strip()
    for name in names:
        if name not in values:
            fail(f"{config} gives no {name}")
    return values


def load(args, extra_lefs=()):
    if not os.path.isfile(args.def_path):
        fail(f"cannot read {args.def_path}")
    db = odb.dbDatabase.create()
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [lef for lef in extra_lefs if lef]
    for lef in lefs:
        if not os.path.isfile(lef):
            fail(f"cannot read {lef}")
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_path)
    if chip is None or chip.getBlock() is None:
        fail(f"cannot read {args.def_path}")
    block = chip.getBlock()
    if block.getName() != args.level:
        fail(f"{args.def_path} holds {block.getName()}, not {args.level}")
    return block


def config_path(args):
    return args.config or os.path.join(ROOT, "flow", args.level, "config.mk")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_tap(master):
    return master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL")


def is_fill(master):
    name = master.getName()
    return master.isFiller() or name.startswith("FILLER") or name.startswith("DECAP")


# Standard cells of a level. The area holds taps and spare cells but no
# fill or decap, and the count leaves out the taps as well.
class Census:
    def __init__(self, block):
        self.area = 0.0
        self.cells = 0
        self.slvt = 0
        self.taps = 0
        self.fill = 0
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                continue
            if is_fill(master):
                self.fill += 1
                continue
            self.area += microns(block, master.getWidth()) * microns(block, master.getHeight())
            if is_tap(master):
                self.taps += 1
                continue
            self.cells += 1
            if master.getName().endswith("_SL"):
                self.slvt += 1
