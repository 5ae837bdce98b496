# ----------------------------------------------------------------
# check_scan.py
# Scan chains of a placed level, traced from the ports
# ----------------------------------------------------------------

import re

import check_common as common


def single_input(inst):
    """Buffers and inverters, which a chain or a clock may pass through."""
    master = inst.getMaster()
    if master.isBlock() or master.isSequential():
        return None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def source_of(net, depth=0):
    """Port or instance at the start of a net, through buffers, inverters and clock gates."""
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return ("port", bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            return source_of(inst.findITerm("CLK").getNet(), depth + 1)
        through = single_input(inst)
        if through:
            return source_of(through[0].getNet(), depth + 1)
        return ("inst", inst)
    return None


def clock_of(inst):
    pin = inst.findITerm("CLK") or inst.findITerm("clk")
    if pin is None:
        return None
    source = source_of(pin.getNet())
    return source[1] if source and source[0] == "port" else None


def next_element(net, chain, scan_out):
    """Next scan input or the scan output port, through buffers and inverters."""
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        if any(bterm.getName() == scan_out.getName() for bterm in net.getBTerms()):
            return "end", None
        for iterm in net.getITerms():
            name = iterm.getMTerm().getName()
            if iterm.isInputSignal() and name in ("SI", f"scan_in[{chain}]"):
                return "element", iterm
        for iterm in net.getITerms():
            through = single_input(iterm.getInst()) if iterm.isInputSignal() else None
            if through:
                queue.append(through[1].getNet())
    return None, None


def is_flop(inst):
    master = inst.getMaster()
    return master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG")


def first_stage(inst, clock, async_ports):
    """A flop whose data comes from an asynchronous port or another clock's flop."""
    if inst.getMaster().isBlock():
        return False
    source = source_of(inst.findITerm("D").getNet())
    return bool(source) and ((source[0] == "port" and source[1] in async_ports)
                             or (source[0] == "inst" and is_flop(source[1])
                                 and clock_of(source[1]) != clock))


def main():
    args = common.arguments("Scan chains of a placed level")
    values = common.settings(common.config_path(args), ["ADDITIONAL_LEFS", "FLB_SCAN_DOMAINS", "FLB_ASYNC_PORTS"])
    block = common.load(args, values["ADDITIONAL_LEFS"].split())
    table = common.Table(f"Scan chains of {args.level} ({args.def_path})")

    expected = {}
    for domain in values["FLB_SCAN_DOMAINS"].split():
        clock, _, chains = domain.partition(":")
        for chain in chains.split(","):
            expected[int(chain)] = clock
    if not expected:
        common.fail("FLB_SCAN_DOMAINS names no chain")
    async_ports = values["FLB_ASYNC_PORTS"].split()

    # ----------------------------------------------------------------
    # Flops
    # ----------------------------------------------------------------

    scan_flops = set()
    plain_flops = 0
    for inst in block.getInsts():
        if not is_flop(inst) or inst.getName().startswith("spare_"):
            continue
        if inst.getMaster().getName().startswith("SDFH"):
            scan_flops.add(inst.getName())
        else:
            plain_flops += 1
    table.add("flops_without_scan", plain_flops, "0", plain_flops == 0)

    # ----------------------------------------------------------------
    # Chains from scan_in to scan_out
    # ----------------------------------------------------------------

    on_chain = set()
    complete = 0
    mixed = 0
    wrong_clock = 0
    sync_ends = 0
    sync_before_partition = 0
    lengths = []
    for chain, clock in sorted(expected.items()):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            continue
        net = scan_in.getNet()
        clocks = set()
        members = []
        reached = False
        for _ in range(len(scan_flops) + 1000):
            kind, following = next_element(net, chain, scan_out)
            if kind == "end":
                reached = True
            if kind != "element":
                break
            inst = following.getInst()
            members.append(inst)
            clocks.add(clock_of(inst))
            if following.getMTerm().getName() == "SI":
                on_chain.add(inst.getName())
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm(f"scan_out[{chain}]").getNet()
        if not reached:
            continue
        complete += 1
        lengths.append(len(members))
        if len(clocks) > 1:
            mixed += 1
        if clocks != {clock}:
            wrong_clock += 1
        if members and first_stage(members[-1], clock, async_ports):
            sync_ends += 1

        # Sign-off reads a partition's scan input as a load of the flop
        # before it, unlike a flop's SI, so no first stage may stand there.
        for here, after in zip(members, members[1:]):
            if after.getMaster().isBlock() and first_stage(here, clock, async_ports):
                sync_before_partition += 1

    spread = f" ({min(lengths)} to {max(lengths)} long)" if lengths else ""
    table.add("chains_complete", f"{complete}{spread}", f"{len(expected)}", complete == len(expected))
    table.add("chains_mixing_clocks", mixed, "0", mixed == 0)
    table.add("chains_on_wrong_clock", wrong_clock, "0", wrong_clock == 0)
    table.add("chains_ending_on_sync", sync_ends, "0", sync_ends == 0)
    table.add("sync_before_partition", sync_before_partition, "0", sync_before_partition == 0)
    missing = len(scan_flops - on_chain)
    table.add("scan_flops_off_chain", f"{missing} of {len(scan_flops)}", "0",
              missing == 0 and len(scan_flops) > 0)

    table.finish()


main()
