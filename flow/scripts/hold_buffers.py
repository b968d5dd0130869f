# Hold buffers of a routed level, by the kind of path they delay
# hold_buffers.py DATABASE CSV [LEVEL]
import csv
import os
import re
import sys

import odb
import openroad
from openroad import Design, Tech

# Hold repair names every buffer it inserts hold<n> at the top of the
# hierarchy, and each pass of the hold ECO PASS_hold_<n> (eco, eco2), to which
# insert_buffer appends a counter of its own. RTL registers such as
# u_event_ring.hold_valid[5] also begin with "hold", which a prefix match
# would take for hold buffers.
HOLD_NAME = re.compile(r"hold\d+|(eco\d*)_hold_\d+")
CLASSES = ["scan hops", "SRAM inputs", "gated branches", "crossings", "ports", "other"]
EXAMPLES = 3
CONE_DEPTH = 12
CONE_WIDTH = 2000


def fail(message):
    sys.exit(f"hold_buffers: {message}")


def pin_name(pin):
    if isinstance(pin, odb.dbBTerm):
        return pin.getName()
    return f"{pin.getInst().getName()}/{pin.getMTerm().getName()}"


def driver(net):
    pin = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    if pin is None:
        pin = next((bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"), None)
    return pin


def loads(net):
    pins = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    return pins + [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getMTerm().getSigType() != "CLOCK"]


def output_pin(inst):
    return next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)


def clock_pin(inst):
    return next((iterm for iterm in inst.getITerms()
                 if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK"), None)


# cell kinds
# Buffers, inverters and SRAMs are told by their Liberty functions; a cell
# with a clock pin is a register, or a clock gate if it is an ICG.
def cell_kinds(tcl, block):
    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name in kinds:
            continue
        signals = [mterm for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")]
        if not signals:
            kinds[name] = "physical"
            continue
        cell = f"[lindex [get_lib_cells -quiet */{name}] 0]"
        if tcl(f"llength {cell}") == "0":
            fail(f"no Liberty cell for {name}")
        if master.isBlock():
            kinds[name] = "memory" if tcl(f"get_property {cell} is_memory") == "1" else "block"
        elif tcl(f"get_property {cell} is_buffer") == "1":
            kinds[name] = "buffer"
        elif tcl(f"get_property {cell} is_inverter") == "1":
            kinds[name] = "inverter"
        elif any(mterm.getSigType() == "CLOCK" and mterm.getIoType() == "INPUT" for mterm in signals):
            kinds[name] = "clock gate" if name.startswith("ICG") else "register"
        else:
            kinds[name] = "logic"
    return kinds


class Level:
    def __init__(self, tcl, block):
        self.block = block
        self.kinds = cell_kinds(tcl, block)
        self.roots = {}

    def kind(self, pin):
        if isinstance(pin, odb.dbBTerm):
            return "port"
        return self.kinds[pin.getInst().getMaster().getName()]

    # Buffers and inverters are passed on the way back to a pin's source.
    def source(self, pin):
        for _ in range(1000):
            if pin is None or self.kind(pin) not in ("buffer", "inverter"):
                return pin
            net = signal_inputs(pin.getInst())[0].getNet()
            pin = driver(net) if net is not None else None
        fail(f"buffer loop behind {pin_name(pin)}")

    # clock root and domain
    # The root is the clock gate, port or other cell that drives a clock pin
    # through buffers and inverters. The domain is the clock port above the
    # root's chain of gates; a mux takes the port on one of its clock inputs.
    def clock_root(self, inst):
        pin = clock_pin(inst)
        net = pin.getNet() if pin is not None else None
        if net is None:
            return None
        if net.getId() not in self.roots:
            root = self.source(driver(net))
            self.roots[net.getId()] = (root, self.domain(root))
        return self.roots[net.getId()]

    def domain(self, root):
        if root is None:
            return "open"
        if isinstance(root, odb.dbBTerm):
            return root.getName()
        inst = root.getInst()
        if self.kind(root) == "clock gate":
            above = self.clock_root(inst)
            return above[1] if above is not None else "open"
        clock_inputs = [iterm.getNet() for iterm in signal_inputs(inst)
                        if iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"]
        ports = sorted({pin.getName() for pin in (self.source(driver(net)) for net in clock_inputs)
                        if isinstance(pin, odb.dbBTerm)})
        return "+".join(ports) if ports else root.getNet().getName()

    # launch and capture points
    # A path through logic is followed to its nearest registers, ports and
    # macros, the first level of the cone at which any are found.
    def is_point(self, pin):
        return pin is None or self.kind(pin) not in ("buffer", "inverter", "logic")

    def cone(self, pin, forward):
        frontier = [pin]
        for _ in range(CONE_DEPTH):
            found, following = [], []
            for current in frontier:
                inst = current.getInst()
                if forward:
                    output = output_pin(inst)
                    net = output.getNet() if output is not None else None
                    neighbours = loads(net) if net is not None else []
                else:
                    neighbours = [driver(iterm.getNet()) for iterm in signal_inputs(inst) if iterm.getNet() is not None]
                for neighbour in neighbours:
                    (found if self.is_point(neighbour) else following).append(neighbour)
            if found:
                return [point for point in found if point is not None]
            frontier = list({pin_name(item): item for item in following}.values())[:CONE_WIDTH]
            if not frontier:
                break
        return []

    # Buffers and inverters are passed on the way forward to a pin's loads.
    def sinks(self, pin):
        found, pending = [], [pin]
        while pending:
            current = pending.pop()
            if isinstance(current, odb.dbBTerm) or self.kind(current) not in ("buffer", "inverter"):
                found.append(current)
                continue
            output = output_pin(current.getInst())
            if output is not None and output.getNet() is not None:
                pending += loads(output.getNet())
        return found

    def launches(self, source):
        if source is None:
            return []
        return [source] if self.is_point(source) else self.cone(source, False)

    def captures(self, load):
        return [load] if self.is_point(load) else self.cone(load, True)


# chains
# A chain is the tree of hold buffers below one driver. Each of its buffers
# counts once, shared equally among the loads below it.
def find_chains(level, holds):
    heads = {}
    for inst in holds.values():
        net = signal_inputs(inst)[0].getNet()
        if net is None or driver(net) is None:
            fail(f"{inst.getName()} has no driver on its input")
        pin = driver(net)
        if isinstance(pin, odb.dbBTerm) or pin.getInst().getName() not in holds:
            heads[net.getId()] = net

    chains = []
    seen = set()
    for net in heads.values():
        chain = {"driver": driver(net), "leaves": [], "buffers": {}}
        stack = [(net, [])]
        while stack:
            current, path = stack.pop()
            for pin in loads(current):
                inst = pin.getInst() if isinstance(pin, odb.dbITerm) else None
                if inst is not None and inst.getName() in holds:
                    if inst.getName() in seen:
                        fail(f"{inst.getName()} is reached twice")
                    seen.add(inst.getName())
                    chain["buffers"][inst.getName()] = []
                    output = output_pin(inst).getNet()
                    if output is None:
                        fail(f"{inst.getName()} has an open output")
                    stack.append((output, path + [inst.getName()]))
                elif path:
                    chain["leaves"].append({"load": pin, "path": path})
        for index, leaf in enumerate(chain["leaves"]):
            for name in leaf["path"]:
                chain["buffers"][name].append(index)
        idle = [name for name, below in chain["buffers"].items() if not below]
        if idle:
            fail(f"{len(idle)} hold buffers drive no load, first {idle[0]}")
        chains.append(chain)

    unreached = sorted(set(holds) - seen)
    if unreached:
        fail(f"{len(unreached)} hold buffers lie on no chain from a driver, first {unreached[0]}")
    return chains


# classes
def is_scan_load(level, pin):
    if isinstance(pin, odb.dbBTerm):
        return False
    name = pin.getMTerm().getName()
    kind = level.kind(pin)
    return (kind == "register" and name == "SI") or (kind == "block" and name.startswith("scan_in["))


def is_scan_source(level, pin):
    if pin is None:
        return False
    if isinstance(pin, odb.dbBTerm):
        return pin.getName().startswith("scan_in[")
    kind = level.kind(pin)
    return kind == "register" or (kind == "block" and pin.getMTerm().getName().startswith("scan_out["))


def relation(level, launch, capture):
    first, second = level.clock_root(launch), level.clock_root(capture)
    if first is None or second is None:
        return "open clock"
    if first[1] != second[1]:
        return "different domains"
    if first[0] is None or second[0] is None or pin_name(first[0]) != pin_name(second[0]):
        return "different roots"
    if clock_pin(launch).getNet().getId() != clock_pin(capture).getNet().getId():
        return "same root"
    return "same clock net"


def classify(level, source, load):
    if source is None:
        return "other", "open driver", load
    sinks = level.sinks(load)
    if sinks and all(is_scan_load(level, pin) for pin in sinks) and is_scan_source(level, source):
        if isinstance(source, odb.dbBTerm):
            return "scan hops", "from scan ports", sinks[0]
        return "scan hops", relation(level, source.getInst(), sinks[0].getInst()), sinks[0]

    launch_points = level.launches(source)
    capture_points = level.captures(load)
    memories = [pin for pin in capture_points if level.kind(pin) == "memory"]
    if memories:
        return "SRAM inputs", "direct" if memories == [load] else "through logic", memories[0]

    # A hardened block's inputs count as ports, since its capture registers
    # are out of sight at this level.
    starts = [pin for pin in launch_points if level.kind(pin) in ("register", "clock gate", "block")]
    ends = [pin for pin in capture_points if level.kind(pin) in ("register", "clock gate")]
    end = (ends or capture_points or [load])[0]
    if not starts and any(level.kind(pin) == "port" for pin in launch_points):
        return "ports", "from input ports", end
    if not ends and any(level.kind(pin) == "block" for pin in capture_points):
        return "ports", "to block inputs", end
    if not ends and any(level.kind(pin) == "port" for pin in capture_points):
        return "ports", "to output ports", end
    if not starts or not ends:
        return "other", "no launch or capture found", end

    # Where the cones give several launch and capture pairs, a pair on
    # different roots decides, since that is where the skew lies.
    relations = {relation(level, start.getInst(), capture.getInst()) for start in starts for capture in ends}
    if "different roots" in relations:
        return "gated branches", "different roots", end
    if "different domains" in relations:
        return "crossings", "different domains", end
    return "other", sorted(relations)[0], end


def source_of(name):
    # the repair that inserted a hold buffer
    found = HOLD_NAME.fullmatch(name)
    return f"hold ECO {found.group(1)}" if found.group(1) else "tree stage"


def summarize(level, chains, holds):
    by_source = {}
    shares = {name: 0.0 for name in CLASSES}
    details = {name: {} for name in CLASSES}
    paths = {name: [] for name in CLASSES}
    for chain in chains:
        source = level.source(chain["driver"])
        start = pin_name(source if source is not None else chain["driver"])
        for leaf in chain["leaves"]:
            leaf["class"], leaf["detail"], end = classify(level, source, leaf["load"])
            load = pin_name(leaf["load"])
            if end != leaf["load"]:
                load += f" (to {pin_name(end)})"
            paths[leaf["class"]].append((len(leaf["path"]), start, load))
        for name, below in chain["buffers"].items():
            for index in below:
                leaf = chain["leaves"][index]
                share = 1 / len(below)
                shares[leaf["class"]] += share
                counts = by_source.setdefault(source_of(name), {key: 0.0 for key in CLASSES})
                counts[leaf["class"]] += share
                details[leaf["class"]][leaf["detail"]] = details[leaf["class"]].get(leaf["detail"], 0) + share
    if abs(sum(shares.values()) - len(holds)) > 0.01:
        fail(f"classes hold {sum(shares.values()):.1f} buffers of {len(holds)}")
    for name in CLASSES:
        paths[name].sort(key=lambda path: (-path[0], path[1], path[2]))
    return shares, details, paths, by_source


def cell_count(level):
    return sum(1 for inst in level.block.getInsts()
               if level.kinds[inst.getMaster().getName()] not in ("physical", "memory", "block")
               and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP"))


def write_csv(path, database, title, shares, details, paths, cells, by_source):
    total = sum(shares.values())
    with open(path, "w", newline="") as csv_file:
        csv_file.write(f"# Generated by flow/scripts/hold_buffers.py from {database}\n")
        csv_file.write(f"# {title}. A buffer that delays several loads is shared equally among them.\n")
        writer = csv.writer(csv_file, lineterminator="\n")
        sources = sorted(by_source)
        writer.writerow(["class", "buffers", "share_pct", "cells_pct", "paths", "most_on_a_path", "split",
                         "most_buffered_paths"] + sources)
        for name in CLASSES:
            split = "; ".join(f"{detail} {count:.1f}" for detail, count in
                              sorted(details[name].items(), key=lambda item: -item[1]))
            worst = "; ".join(f"{start} -> {load} ({count})" for count, start, load in paths[name][:EXAMPLES])
            writer.writerow([name, f"{shares[name]:.1f}", f"{100 * shares[name] / total:.1f}",
                             f"{100 * shares[name] / cells:.1f}", len(paths[name]),
                             paths[name][0][0] if paths[name] else 0, split, worst]
                            + [f"{by_source[source][name]:.1f}" for source in sources])
        writer.writerow(["all", f"{total:.0f}", "100.0", f"{100 * total / cells:.1f}",
                         sum(len(paths[name]) for name in CLASSES), "", "", ""]
                        + [f"{sum(by_source[source].values()):.0f}" for source in sources])


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        fail("usage: hold_buffers.py DATABASE CSV [LEVEL]")
    database, csv_path = sys.argv[1], sys.argv[2]
    if not os.path.isfile(database):
        fail(f"no database at {database}")
    if not os.path.isdir(os.path.dirname(csv_path) or "."):
        fail(f"no folder for {csv_path}")

    tech = Tech()
    design = Design(tech)
    tcl = design.evalTclString
    try:
        tcl(f"read_db {database}")
    except Exception as error:
        fail(f"can't read {database}: {error}")
    block = openroad.get_db_block()
    if block is None:
        fail(f"{database} holds no design")

    # settings and Liberty
    name = sys.argv[3] if len(sys.argv) == 4 else block.getName()
    flow = os.environ.get("FLOW_DIR", os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if not os.path.isfile(f"{flow}/settings/{name}.tcl"):
        fail(f"no settings for level {name} in {flow}/settings")
    defaults = {"LEVEL": name, "FLOW_DIR": flow, "BUILD_ROOT": "build", "NUM_CORES": "4",
                "PLATFORM_DIR": f"{os.environ.get('FLOW_HOME', '')}/platforms/asap7"}
    for variable, value in defaults.items():
        if variable == "LEVEL" or variable not in os.environ:
            tcl(f"set ::env({variable}) {{{value}}}")
    try:
        tcl(f"source {flow}/scripts/load.tcl")
    except Exception as error:
        fail(f"can't read the Liberty of {name}: {error}")
    level = Level(tcl, block)

    # hold buffers
    # Hold repair's own count (RSZ-0032) starts again from zero whenever it
    # backs out a buffer, so the buffers are counted here from the database.
    holds = {inst.getName(): inst for inst in block.getInsts() if HOLD_NAME.fullmatch(inst.getName())}
    if not holds:
        fail(f"{database} has no hold buffers (no instance named hold<n> or eco<n>_hold_<n>), nothing to classify")
    masters = {}
    for inst in holds.values():
        masters[inst.getMaster().getName()] = masters.get(inst.getMaster().getName(), 0) + 1
    wrong = [master for master in masters if level.kinds[master] != "buffer"]
    if wrong:
        fail(f"hold buffer names on {', '.join(wrong)}, which are not buffers")
    on_clocks = [name for name, inst in holds.items()
                 if any(iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK"
                        for iterm in inst.getITerms())]
    if on_clocks:
        fail(f"{len(on_clocks)} hold buffers on clock nets, first {on_clocks[0]}")

    chains = find_chains(level, holds)
    shares, details, paths, by_source = summarize(level, chains, holds)
    total = len(holds)
    cells = cell_count(level)
    leaves = sum(len(chain["leaves"]) for chain in chains)

    # report
    title = (f"{name}: {cells} cells, {total} hold buffers ({100 * total / cells:.1f}% of the cells) "
             f"in {len(chains)} chains to {leaves} loads")
    print(f"hold_buffers: {title}")
    print("hold_buffers: " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
          + "; a buffer that delays several loads is shared equally among them")
    print()
    print(f"{'class':16} {'buffers':>8} {'share':>7} {'cells':>7} {'paths':>6} {'most':>5}  split")
    for class_name in CLASSES:
        split = ", ".join(f"{detail} {count:.0f}" for detail, count in
                          sorted(details[class_name].items(), key=lambda item: -item[1]))
        most = paths[class_name][0][0] if paths[class_name] else 0
        print(f"{class_name:16} {shares[class_name]:8.1f} {100 * shares[class_name] / total:6.1f}% "
              f"{100 * shares[class_name] / cells:6.1f}% {len(paths[class_name]):6d} {most:5d}  {split}")
    print(f"{'all':16} {total:8d} {100.0:6.1f}% {100 * total / cells:6.1f}% {leaves:6d}")
    print(f"{'cells of the level':24} {cells:8d}")
    print()
    sources = sorted(by_source)
    print(f"{'class':16} " + " ".join(f"{source:>14}" for source in sources))
    for class_name in CLASSES:
        print(f"{class_name:16} " + " ".join(f"{by_source[source][class_name]:14.1f}" for source in sources))
    print(f"{'all':16} " + " ".join(f"{sum(by_source[source].values()):14.0f}" for source in sources))
    print()
    print("most buffered paths by class (hold buffers on the path)")
    for class_name in CLASSES:
        for count, source, load in paths[class_name][:EXAMPLES]:
            print(f"  {class_name:16} {count:3d}  {source} -> {load}")

    write_csv(csv_path, database, title, shares, details, paths, cells, by_source)
    print(f"hold_buffers: written to {csv_path}")
