import os
import re
import sys

import odb

SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}   # both have QN only, so chains invert
LOCKUP_LATCH = "DLLx1_ASAP7_75t_{vt}"
CORE_CHAINS = 15
TRACE_CLOCK = "trc_clk"


def fail(message):
    print(f"[ERROR SCAN] {message}")
    sys.exit(1)


def instance_paths(module):
    path = os.path.join(os.environ["RESULTS_DIR"], "1_1_yosys_canonicalize.rtlil")
    pattern = re.compile(rf"^module \\{module}\$\w+\.(\S+)$")
    with open(path) as rtlil:
        return [m.group(1) for m in map(pattern.match, rtlil) if m]


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"port {name} is missing")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def output_net(iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm.connect(net)
    return net


def drop_if_unused(net):
    # A tie cell left without loads goes with its net.
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if loads or net.getBTerms():
        return
    source = driver(net)
    if isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("TIE"):
        odb.dbInst.destroy(source.getInst())
    odb.dbNet.destroy(net)


def is_tied(net):
    if net is None:
        return True
    source = driver(net)
    return isinstance(source, odb.dbITerm) and source.getInst().getMaster().getName().startswith("TIELO")


def scan_flops():
    return [inst for inst in block.getInsts() if re.match(r"SDF[HL]x\d", inst.getMaster().getName())]


# SWAP
def swap():
    scan_en = port_net("scan_en")

    gates = 0
    for inst in list(block.getInsts()):
        if not inst.getMaster().getName().startswith("ICG"):
            continue
        enable = inst.findITerm("SE")
        old = enable.getNet()
        if is_tied(old):
            enable.disconnect()
            enable.connect(scan_en)
            if old is not None:
                drop_if_unused(old)
            gates += 1

    swapped, kept = 0, []
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        match = re.match(r"(DFFHQN|DFFLQN)(x\d)_ASAP7_75t_(\w+)$", name)
        if not match:
            if re.match(r"DFF|DHL|DLL", name):
                kept.append(inst.getName())
            continue
        twin = db.findMaster(f"{SCAN_TWIN[match.group(1)]}{match.group(2)}_ASAP7_75t_{match.group(3)}")
        if twin is None:
            fail(f"no scan twin for {name}")
        pins = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
        inst_name = inst.getName()
        odb.dbInst.destroy(inst)
        flop = odb.dbInst.create(block, twin, inst_name)
        for pin, net in pins.items():
            flop.findITerm(pin).connect(net)
        flop.findITerm("SE").connect(scan_en)
        swapped += 1

    print(f"scan: {gates} clock gates on scan_en, {swapped} flops swapped, {len(kept)} sequential cells kept")
    for name in kept:
        print(f"scan: not scanned {name}")


# STITCH
def clock_sources(net, seen):
    # Ports that reach a flop's clock pin, through buffers, gates and test muxes.
    if net is None or net.getId() in seen:
        return set()
    seen.add(net.getId())
    source = driver(net)
    if source is None:
        return set()
    if isinstance(source, odb.dbBTerm):
        return {source.getName()}
    inst = source.getInst()
    master = inst.getMaster().getName()
    if master.startswith(("DFF", "SDF", "DLL", "DHL")):
        return set()
    if master.startswith("ICG"):
        inputs = [inst.findITerm("CLK")]
    else:
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
    found = set()
    for term in inputs:
        found |= clock_sources(term.getNet(), seen)
    return found


def hilbert(x, y, order=10):
    index = 0
    side = 1 << order
    step = side >> 1
    while step:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        index += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x, y = side - 1 - x, side - 1 - y
            x, y = y, x
        step >>= 1
    return index


def curve_order(insts):
    die = block.getDieArea()
    scale = 1023 / max(die.dx(), die.dy())

    def key(inst):
        box = inst.getBBox()
        return hilbert(int((box.xMin() - die.xMin()) * scale), int((box.yMin() - die.yMin()) * scale))
    return sorted(insts, key=key)


def sync_pairs(flops):
    # First stage before second stage, so that no chain ends on a first stage.
    # A second stage takes its D from another synchronizer flop through
    # buffers or inverters only; the cross-coupling passes a logic gate.
    names = {f.getName(): f for f in flops}
    first_of = {}
    for flop in flops:
        net = flop.findITerm("D").getNet()
        for _ in range(4):
            source = driver(net) if net else None
            if not isinstance(source, odb.dbITerm):
                break
            inst = source.getInst()
            if inst.getName() in names:
                first_of[flop.getName()] = inst.getName()
                break
            inputs = [t for t in inst.getITerms() if t.isInputSignal()]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
    ordered = []
    for second, first in sorted(first_of.items()):
        if first not in first_of:
            ordered += [names[first], names[second]]
    rest = [f for f in flops if f not in ordered]
    if rest:
        fail(f"synchronizer flops without a pair: {' '.join(f.getName() for f in rest)}")
    return ordered


def early_stages(flops):
    # Synchronizer stages that feed another stage (rca_sync's stage array),
    # found through buffers and inverters, since synthesis flattens the array's
    # index. A chain that ends on one gives the scan output an unsynchronized
    # source.
    groups = {}
    for flop in flops:
        match = re.match(r"(.*)\.stage\\?\[", flop.getName())
        if match:
            groups.setdefault(match.group(1), set()).add(flop.getName())
    early = set()
    for flop in flops:
        match = re.match(r"(.*)\.stage\\?\[", flop.getName())
        if not match:
            continue
        names = groups[match.group(1)]
        net = flop.findITerm("D").getNet()
        for _ in range(4):
            source = driver(net) if net else None
            if not isinstance(source, odb.dbITerm):
                break
            inst = source.getInst()
            if inst.getName() in names:
                early.add(inst.getName())
                break
            inputs = [t for t in inst.getITerms() if t.isInputSignal()]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
    return early


def end_off_early_stage(chain, early):
    # The latest flop of the chain that is no early stage moves to its end.
    if chain[-1].getName() not in early:
        return chain
    for index in range(len(chain) - 1, -1, -1):
        if chain[index].getName() not in early:
            return chain[:index] + chain[index + 1:] + [chain[index]]
    fail(f"chain from {chain[0].getName()} holds synchronizer stages only")


def link(previous, flop):
    net = output_net(previous.findITerm("QN"), f"scan_link_{previous.getName()}")
    flop.findITerm("SI").connect(net)


def stitch():
    flops = scan_flops()
    for flop in flops:
        if flop.findITerm("SI").getNet() is not None:
            fail(f"{flop.getName()} is already stitched")

    clock_paths = instance_paths("rca_clock")
    sync = [f for f in flops if any(f.getName().startswith(p + ".") for p in clock_paths)]
    trace, core = [], []
    for flop in flops:
        if flop in sync:
            continue
        sources = clock_sources(flop.findITerm("CLK").getNet(), set())
        (trace if TRACE_CLOCK in sources else core).append(flop)
    if len(sync) != 4:
        fail(f"expected four synchronizer flops in the clock mux, found {len(sync)}")

    core = curve_order(core)
    chains = []
    for index in range(CORE_CHAINS):
        chains.append(core[index * len(core) // CORE_CHAINS:(index + 1) * len(core) // CORE_CHAINS])
    chains.append(curve_order(trace))
    early = early_stages(flops)
    chains = [end_off_early_stage(chain, early) for chain in chains]
    print(f"scan: {len(early)} synchronizer stages kept off the chain ends")

    # The mux flops shift on their own branch of scan_clk, so a lockup latch on
    # the core clock holds the last core bit for half a cycle.
    notch = block.findBTerm("pll_a").getBBox()
    tail = min(range(CORE_CHAINS), key=lambda c: abs(chains[c][-1].getBBox().xMin() - notch.xMin())
               + abs(chains[c][-1].getBBox().yMin() - notch.yMin()))
    last = chains[tail][-1]
    vt = last.getMaster().getName().rsplit("_", 1)[1]
    latch = odb.dbInst.create(block, db.findMaster(LOCKUP_LATCH.format(vt=vt)), "scan_lockup")
    latch.findITerm("CLK").connect(last.findITerm("CLK").getNet())
    latch.findITerm("D").connect(output_net(last.findITerm("QN"), f"scan_link_{last.getName()}"))
    box = last.getBBox()
    latch.setLocation(box.xMin(), box.yMin())
    latch.setPlacementStatus("PLACED")
    lockup = output_net(latch.findITerm("Q"), "scan_lockup_q")
    pairs = sync_pairs(sync)
    pairs[0].findITerm("SI").connect(lockup)
    for previous, flop in zip(pairs, pairs[1:]):
        link(previous, flop)

    for index, chain in enumerate(chains):
        chain[0].findITerm("SI").connect(port_net(f"scan_in[{index}]"))
        for previous, flop in zip(chain, chain[1:]):
            link(previous, flop)
        end = pairs[-1] if index == tail else chain[-1]
        scan_out = block.findBTerm(f"scan_out[{index}]")
        old = scan_out.getNet()
        scan_out.disconnect()
        scan_out.connect(output_net(end.findITerm("QN"), f"scan_link_{end.getName()}"))
        if old is not None:
            drop_if_unused(old)

    report = os.path.join(os.environ["REPORTS_DIR"], "scan_chains.txt")
    with open(report, "w") as out:
        for index, chain in enumerate(chains):
            length = len(chain) + (len(pairs) + 1 if index == tail else 0)
            domain = "trace" if index == CORE_CHAINS else "core"
            end = pairs[-1] if index == tail else chain[-1]
            line = f"chain {index} {domain} {length} flops, {chain[0].getName()} to {end.getName()}"
            print(line)
            out.write(line + "\n")
    print(f"scan: {len(core)} core, {len(trace)} trace, {len(sync)} mux flops behind the lockup latch on chain {tail}")


# RESTITCH AFTER THE TREE
# The core chains are stitched again in the order of the clock tree's leaves,
# so that consecutive flops share a leaf driver or hang on neighbouring ones.
# Shift paths between early and late leaves took most of the hold buffers of
# run final-6. Chain heads keep their scan_in nets and the scan_out side keeps
# its buffers; only the links between core flops change.
def single_input(inst):
    inputs = [t for t in inst.getITerms() if t.isInputSignal()]
    outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
    return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDF", "DFF"))


def tree_order(net, order, seen):
    # Depth first from the core root, siblings along the curve, so that each
    # subtree's flops stay together.
    if net is None or net.getId() in seen:
        return
    seen.add(net.getId())
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    flops = [t.getInst() for t in loads if is_flop(t.getInst()) and t.getMTerm().getName() == "CLK"]
    order.extend(curve_order(flops))
    below = []
    for term in loads:
        inst = term.getInst()
        master = inst.getMaster()
        if is_flop(inst) or master.isBlock() or master.getName().startswith(("DLL", "DHL")):
            continue
        if master.getName().startswith("ICG") and term.getMTerm().getName() != "CLK":
            continue
        out = [t for t in inst.getITerms() if t.isOutputSignal() and t.getNet() is not None]
        if out:
            below.append((inst, out[0].getNet()))
    for inst, child in sorted(below, key=lambda entry: curve_key(entry[0])):
        tree_order(child, order, seen)


def curve_key(inst):
    die = block.getDieArea()
    scale = 1023 / max(die.dx(), die.dy())
    box = inst.getBBox()
    return hilbert(int((box.xMin() - die.xMin()) * scale), int((box.yMin() - die.yMin()) * scale))


def chain_from(index):
    """Flops of one chain from its scan_out port back to scan_in, and the pin that takes its last flop's output."""
    # The tail is the first pin on the way to scan_out from which the path
    # serves the chain alone. A buffer between the last flop and scan_out
    # can also drive the flop's functional loads (the placement's repair puts
    # such buffers on the output net), and the tail must not be its input,
    # or joining the tail to another flop moves those loads with it: run
    # final-7's tree stage did so at four chain ends, and its equivalence
    # check failed from that step on (u_format.held[30] and
    # u_format.counter[1][126]).
    bterm = block.findBTerm(f"scan_out[{index}]")
    net, sink, flops = bterm.getNet(), bterm, []
    tail = head_net = None
    scan_only, shared = sink, False
    while net is not None:
        source = driver(net)
        if not isinstance(source, odb.dbITerm):
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            if tail is None:
                tail = scan_only
            flops.append(inst)
            sink = inst.findITerm("SI")
            head_net = sink.getNet()
        elif master.startswith("DLL"):
            tail = None
            flops = []
            sink = inst.findITerm("D")
            scan_only, shared = sink, False
        else:
            loads = [t for t in net.getITerms() if t.isInputSignal()] + list(net.getBTerms())
            shared = shared or len(loads) > 1
            sink = single_input(inst)
            if sink is None:
                fail(f"chain {index} passes {inst.getName()}, which is no buffer")
            if tail is None and not shared:
                scan_only = sink
        net = sink.getNet()
    head = [b.getName() for b in net.getBTerms()] if net is not None else []
    if f"scan_in[{index}]" not in head:
        fail(f"chain {index} does not trace back to scan_in[{index}]")
    return list(reversed(flops)), tail, head_net


def drop_link(iterm):
    # Unhooks a scan input, and the buffers that served that link alone.
    net = iterm.getNet()
    iterm.disconnect()
    while net is not None and not [t for t in net.getITerms() if t.isInputSignal()] and not net.getBTerms():
        source = driver(net)
        if not isinstance(source, odb.dbITerm) or single_input(source.getInst()) is None \
                or is_flop(source.getInst()):
            return
        inst = source.getInst()
        upstream = single_input(inst).getNet()
        odb.dbInst.destroy(inst)
        odb.dbNet.destroy(net)
        net = upstream


def restitch():
    chains = [chain_from(index) for index in range(CORE_CHAINS)]
    latch = block.findInst("scan_lockup")
    if latch is None:
        fail("no lockup latch")
    tail_index = [i for i, (flops, tail, head) in enumerate(chains) if tail.getInst() == latch]
    if len(tail_index) != 1:
        fail("the lockup latch does not end exactly one core chain")
    tail_index = tail_index[0]
    core = {f.getName() for flops, tail, head in chains for f in flops}

    root = block.findInst("u_clock.u_root")
    order = []
    tree_order(root.findITerm("Y").getNet(), order, set())
    ordered = [f for f in order if f.getName() in core]
    if len(ordered) != len(core) or len({f.getName() for f in ordered}) != len(core):
        fail(f"{len(ordered)} flops found below the core root, {len(core)} on the core chains")

    # Every link into a core flop goes, then the chain heads and tails are
    # joined again.
    for flops, tail, head in chains:
        flops[0].findITerm("SI").disconnect()
        for flop in flops[1:]:
            drop_link(flop.findITerm("SI"))
        drop_link(tail)

    segments = [ordered[k * len(ordered) // CORE_CHAINS:(k + 1) * len(ordered) // CORE_CHAINS]
                for k in range(CORE_CHAINS)]
    early = early_stages(scan_flops())
    segments = [end_off_early_stage(segment, early) for segment in segments]

    # The segment that ends nearest the mux flops goes to the chain with the
    # lockup latch, the others keep their order.
    pairs = block.findInst("scan_lockup").findITerm("Q").getNet()
    target = [t.getInst() for t in pairs.getITerms() if t.isInputSignal()][0].getBBox()

    def distance(segment):
        box = segment[-1].getBBox()
        return abs(box.xMin() - target.xMin()) + abs(box.yMin() - target.yMin())
    nearest = min(range(CORE_CHAINS), key=lambda k: distance(segments[k]))
    rest = [segments[k] for k in range(CORE_CHAINS) if k != nearest]
    assigned = rest[:tail_index] + [segments[nearest]] + rest[tail_index:]

    report = os.path.join(os.environ["REPORTS_DIR"], "scan_chains_tree.txt")
    with open(report, "w") as out:
        for index, ((flops, tail, head), segment) in enumerate(zip(chains, assigned)):
            segment[0].findITerm("SI").connect(head)
            for previous, flop in zip(segment, segment[1:]):
                link(previous, flop)
            last = segment[-1]
            tail.connect(output_net(last.findITerm("QN"), f"scan_link_{last.getName()}"))
            if index == tail_index:
                latch.findITerm("CLK").disconnect()
                latch.findITerm("CLK").connect(last.findITerm("CLK").getNet())
                box = last.getBBox()
                latch.setLocation(box.xMin(), box.yMin())
                latch.setPlacementStatus("PLACED")
            line = f"chain {index} core {len(segment)} flops in tree order, {segment[0].getName()} to {last.getName()}"
            print(line)
            out.write(line + "\n")
    print(f"scan: {len(ordered)} core flops stitched again in tree order, lockup latch on chain {tail_index}")


db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FLOW_ODB"])
block = db.getChip().getBlock()

step = os.environ.get("SCAN_STEP")
if step == "swap":
    swap()
elif step == "stitch":
    stitch()
elif step == "restitch":
    restitch()
else:
    fail(f"unknown SCAN_STEP {step}")

odb.write_db(db, os.environ["FLOW_ODB"])
