# Clock tree of the top: the trunk, group 4's tree and the APB clock's tree,
# brought to one arrival, then setup and hold repair at both corners
import collections
import math
import os
import re

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
tcl = design.evalTclString

tcl("source $::env(FLOW_DIR)/scripts/corners.tcl")
tcl("read_db $::env(BUILD_DIR)/3_3_scan.odb")
tcl("read_sdc constraints/$level.flow.sdc")
tcl("source $platform/setRC.tcl")
# Clock wires are estimated on the layer that the router gives them, not at
# the platform's 51 ohm/um: at that figure the repeaters to the edge regions
# took 36 to 39 ps a stage at SS and 28 at FF, and the balance put delay
# where the routed wires don't have it.
tcl("set_wire_rc -clock -layer $clock_wire_layer")
tcl("set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer")
tcl("set_dont_use $dont_use_cells")
tcl("buffer_ports -inputs -outputs")

db = design.getDb()
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()


def setting(name):
    return tcl(f"set {name}")


def info(number, text):
    tcl(f"utl::info FLW {number} {{{text}}}")


def master(name):
    found = db.findMaster(name)
    if found is None:
        tcl(f"utl::error FLW 100 {{no master {name}}}")
    return found


leaf_registers = int(setting("clock_leaf_registers"))
leaf_span = float(setting("clock_leaf_span")) * micron
fanout = int(setting("clock_fanout"))
branch_span = float(setting("clock_branch_span")) * micron
reach = float(setting("clock_reach")) * micron
trunk_reach = float(setting("clock_trunk_reach")) * micron
region_gap = float(setting("clock_region_gap")) * micron
buffer_sizes = setting("clock_tree_buffers").split()
trunk_buffer = setting("clock_trunk_buffer")
delay_buffer = setting("clock_delay_buffer")
delay_step = float(setting("clock_delay_step"))
tolerance = float(setting("clock_balance_tolerance"))
slew_goal = float(setting("clock_slew_goal"))
gate_sizes = setting("clock_gate_sizes").split()
group_gate_master = setting("clock_group_gate_master")
buffer_delay = float(setting("clock_stage_delay"))
gate_delay = float(setting("clock_gate_delay"))

serial = collections.Counter()


# timing queries
tcl("""proc pin_properties {names property} {
  set values {}
  foreach name $names {
    set value [get_property [get_pins $name] $property]
    lappend values [expr {[string is double -strict $value] ? $value : "nan"}]
  }
  return $values
}""")


# The late arrival of a clock's rising edge at each corner, from the timer's
# clock paths at the pin: the core clock's, or the APB clock's on its own tree.
tcl("""proc corner_arrivals {names} {
  sta::worst_slack_cmd max
  set values {}
  foreach name $names {
    set times [dict create]
    set paths [[lindex [[get_pins $name] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\\S+ (\\S+) \\S+ (\\S+) \\^ \\(clock prop} [$path tag] -> corner clock]} continue
      if {$clock ni {clk pclk} || [catch {sta::time_sta_ui [$path arrival]} time]} continue
      if {![dict exists $times $corner] || $time > [dict get $times $corner]} {
        dict set times $corner $time
      }
    }
    $paths finish
    foreach corner {SS FF} {
      lappend values [expr {[dict exists $times $corner] ? [dict get $times $corner] : "nan"}]
    }
  }
  return $values
}""")


def tcl_list(names):
    return "{" + " ".join("{" + name + "}" for name in names) + "}"


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def arrivals(iterms):
    names = [pin_name(iterm) for iterm in iterms]
    if not names:
        return []
    return [float(value) for value in tcl(f"pin_properties {tcl_list(names)} arrival_max_rise").split()]


def corner_times(iterms):
    # (SS, FF) late arrivals of each pin
    names = [pin_name(iterm) for iterm in iterms]
    if not names:
        return []
    values = [float(value) for value in tcl(f"corner_arrivals {tcl_list(names)}").split()]
    return list(zip(values[0::2], values[1::2]))


def slews(iterms):
    names = [pin_name(iterm) for iterm in iterms]
    if not names:
        return []
    return [float(value) for value in tcl(f"pin_properties {tcl_list(names)} slew_max_rise").split()]


# placement and connection
def location(iterm):
    _, x, y = iterm.getAvgXY()
    return x, y


def centre(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def inside(x, y):
    # Tree cells stay off the partitions and SRAMs: a point over one moves
    # to its nearest side.
    margin = 2 * micron
    x = min(max(x, die.xMin() + margin), die.xMax() - margin)
    y = min(max(y, die.yMin() + margin), die.yMax() - margin)
    for box in macros:
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            x, y = min([(box.xMin() - margin, y), (box.xMax() + margin, y), (x, box.yMin() - margin),
                        (x, box.yMax() + margin)], key=lambda point: abs(point[0] - x) + abs(point[1] - y))
    return x, y


def place(inst, x, y):
    x, y = inside(x, y)
    box = inst.getMaster()
    inst.setLocation(int(x - box.getWidth() / 2), int(y - box.getHeight() / 2))
    inst.setPlacementStatus("PLACED")


def new_buffer(cell, prefix, x, y, feed):
    name = f"{prefix}_{serial[prefix]}"
    serial[prefix] += 1
    inst = odb.dbInst_create(block, master(cell), name)
    place(inst, x, y)
    if feed is not None:
        inst.findITerm("A").connect(feed)
    net = odb.dbNet_create(block, "clknet_" + name)
    net.setSigType("CLOCK")
    inst.findITerm("Y").connect(net)
    return inst, net


def input_pin(inst):
    name = inst.getMaster().getName()
    if name.startswith("ICG"):
        return inst.findITerm("CLK")
    return inst.findITerm("A")


def output_net(inst):
    name = inst.getMaster().getName()
    return inst.findITerm("GCLK" if name.startswith("ICG") else "Y").getNet()


def driver_location(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return location(iterm)
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    tcl(f"utl::error FLW 101 {{clock net {net.getName()} has no driver}}")


def connect(loads, net, prefix, cell=None, distance=None):
    # Loads farther than reach from the driver take repeaters on the straight
    # line to them, a chain for each group of such loads that stand together,
    # so that no stage drives more than reach of wire. Loads within reach
    # share the net. Returns the number of repeaters added.
    distance = distance or reach
    x0, y0 = driver_location(net)
    near = []
    far = []
    for load in loads:
        x, y = location(load)
        (far if abs(x - x0) + abs(y - y0) > distance else near).append(load)
    added = 0
    for group in (clusters(far, location, len(far), distance / 2) if far else []):
        x1, y1 = centre([location(load) for load in group])
        repeaters = int(math.ceil((abs(x1 - x0) + abs(y1 - y0)) / distance)) - 1
        feed = net
        for stage in range(1, repeaters + 1):
            fraction = stage / (repeaters + 1)
            _, feed = new_buffer(cell or buffer_sizes[0], prefix, x0 + (x1 - x0) * fraction,
                                 y0 + (y1 - y0) * fraction, feed)
            added += 1
        for load in group:
            load.disconnect()
            load.connect(feed)
    for load in near:
        load.disconnect()
        load.connect(net)
    return added


# clustering
def span(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(max(xs) - min(xs), max(ys) - min(ys))


def clusters(items, position, most, widest):
    # Recursive bisection along the longer side: at the widest gap where the
    # items stand apart, else at the median, until each part has at most most
    # items within widest.
    points = [position(item) for item in items]
    if len(items) <= most and span(points) <= widest:
        return [items]
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    order = sorted(range(len(items)), key=lambda k: (points[k][axis], points[k][1 - axis]))
    coordinates = [points[k][axis] for k in order]
    gap, cut = max((coordinates[k + 1] - coordinates[k], k + 1) for k in range(len(order) - 1))
    if gap < widest / 2:
        cut = len(order) // 2
    first = [items[k] for k in order[:cut]]
    second = [items[k] for k in order[cut:]]
    return clusters(first, position, most, widest) + clusters(second, position, most, widest)


def leaves(net, sinks, prefix):
    # Sinks in clusters of at most leaf_registers within leaf_span, each on a
    # leaf buffer at its centre. Returns the leaf buffers' input pins, or an
    # empty list where one cluster can hang on net itself.
    groups = clusters(sinks, location, leaf_registers, leaf_span)
    if len(groups) == 1:
        for sink in sinks:
            sink.disconnect()
            sink.connect(net)
        return []
    inputs = []
    for group in groups:
        x, y = centre([location(sink) for sink in group])
        inst, leaf_net = new_buffer(buffer_sizes[0], prefix, x, y, None)
        for sink in group:
            sink.disconnect()
            sink.connect(leaf_net)
        inputs.append(inst.findITerm("A"))
    return inputs


def distribute(net, entries, prefix):
    # Builds the levels between net and its loads from the bottom up. Each
    # entry is a load's input pin and the level at which it joins, the number
    # of buffer delays below it, so that a gate joins nearer the root than a
    # leaf buffer. Each level groups its loads by at most fanout within a span
    # that doubles from level to level, with a buffer at each group's centre,
    # until the loads left fit on net. Returns the buffers' nets by level.
    levels = []
    level = 1
    pending = sorted(entries, key=lambda entry: entry[1])
    loads = []
    widest = branch_span
    while True:
        while pending and pending[0][1] <= level:
            loads.append(pending.pop(0)[0])
        if not pending and len(loads) <= fanout and span([location(load) for load in loads]) <= widest:
            for load in loads:
                load.disconnect()
                load.connect(net)
            return levels
        nets = []
        next_loads = []
        for group in clusters(loads, location, fanout, widest):
            x, y = centre([location(load) for load in group])
            inst, group_net = new_buffer(buffer_sizes[0], prefix, x, y, None)
            for load in group:
                load.disconnect()
                load.connect(group_net)
            nets.append(group_net)
            next_loads.append(inst.findITerm("A"))
        levels.append(nets)
        loads = next_loads
        level += 1
        widest *= 2


def tree_buffers(net):
    # buffers below net, through buffers only
    found = []
    for iterm in sinks_of(net):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            found.append(inst)
            found += tree_buffers(inst.findITerm("Y").getNet())
    return found


def spread_chains(net):
    # A buffer that drives one buffer or gate alone stands halfway between its
    # driver and that load, so that a chain of them across a long gap is
    # evenly spaced. Returns the number of such buffers.
    chain = []
    for inst in tree_buffers(net):
        loads = sinks_of(inst.findITerm("Y").getNet())
        if len(loads) == 1 and not loads[0].getInst().getMaster().isSequential():
            chain.append(inst)
    for _ in range(20):
        for inst in chain:
            x0, y0 = driver_location(inst.findITerm("A").getNet())
            x1, y1 = location(sinks_of(inst.findITerm("Y").getNet())[0])
            place(inst, (x0 + x1) / 2, (y0 + y1) / 2)
    return len(chain)


def repeat_long_wires(net, prefix):
    # Repeaters on every net below net where a load stands farther than the
    # driver's reach: the trunk's reach for trunk buffers, reach for the rest.
    # Returns the number added.
    added = 0
    for each in [net] + [inst.findITerm("Y").getNet() for inst in tree_buffers(net)]:
        drivers = [iterm.getInst() for iterm in each.getITerms() if iterm.isOutputSignal()]
        if drivers and drivers[0].getMaster().getName() == trunk_buffer:
            added += connect(sinks_of(each), each, prefix, trunk_buffer, trunk_reach)
        else:
            added += connect(sinks_of(each), each, prefix)
    return added


def sinks_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


# the clock's cells
clock_port = block.findBTerm("clk")
clock_net = clock_port.getNet()
group_gates = [block.findInst(f"u_test_clocks.u_group_gate{k}.u_cell") for k in range(5)]
gate4 = group_gates[4]
gate4.swapMaster(master(group_gate_master))
gate4_net = gate4.findITerm("GCLK").getNet()

# functional clock gates
# The top's functional clock gates come from synthesis as ICGx1, which left
# 174 ps of slew at SS on group 4's gated registers (run t19).
swapped = 0
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICGx1_"):
        inst.swapMaster(master(gate_sizes[0]))
        swapped += 1
info(89, f"{swapped} clock gates take {gate_sizes[0]}")

# select registers
# They only drive the group gates' enables, and hang on the trunk after the
# balance below.
select_pins = []
for inst in block.getInsts():
    name = inst.getName()
    if "group_select" in name and inst.getMaster().isSequential():
        select_pins.append(inst.findITerm("CLK"))
if len(select_pins) != 5:
    tcl(f"utl::error FLW 39 {{{len(select_pins)} select registers, not 5}}")
for iterm in select_pins:
    iterm.disconnect()

# the APB clock mux's test input
# The mux is an AND of group 4's clock with test_mode into an AO21 that
# drives apb_clk. Its test input leaves group 4's net here and joins the tree
# once the APB registers' tree stands.
apb_net = block.findNet("apb_clk")
mux_output = [iterm for iterm in apb_net.getITerms() if iterm.isOutputSignal()][0]
mux = mux_output.getInst()
test_pin = None
for iterm in gate4_net.getITerms():
    inst = iterm.getInst()
    if not iterm.isInputSignal() or inst.getMaster().isSequential():
        continue
    for output in inst.getITerms():
        if output.isOutputSignal() and output.getNet() is not None:
            loads = [load.getInst() for load in output.getNet().getITerms()]
            if output.getNet().getName() == apb_net.getName() or mux in loads:
                test_pin = iterm
if test_pin is None:
    tcl(f"utl::error FLW 59 {{no gate of the clock mux {mux.getName()} on {gate4_net.getName()}}}")
test_pin.disconnect()
info(61, f"clock mux input {test_pin.getInst().getName()}/{test_pin.getMTerm().getName()} off the tree")


def gated_entries(net, prefix):
    # Each functional gate on net gets its own leaves and stands at their
    # centre, and the other clock pins get leaves of their own. Returns the
    # entries for distribute: each gate joins at the level that its delay
    # below asks for, the leaf buffers at level 1.
    entries = []
    plain = []
    gates = []
    for iterm in sinks_of(net):
        if iterm.getInst().getMaster().getName().startswith("ICG"):
            gates.append(iterm.getInst())
        else:
            plain.append(iterm)
    gate_leaves = 0
    for k, gate in enumerate(gates):
        gated_net = gate.findITerm("GCLK").getNet()
        inputs = leaves(gated_net, sinks_of(gated_net), f"{prefix}leaf_g{k}")
        below = gate_delay
        if inputs:
            levels = distribute(gated_net, [(pin, 1) for pin in inputs], f"{prefix}branch_g{k}")
            below += (len(levels) + 1) * buffer_delay
            gate_leaves += len(inputs)
        place(gate, *centre([location(load) for load in sinks_of(gated_net)]))
        entries.append((gate.findITerm("CLK"), max(1, int(round(below / buffer_delay)))))
    plain_inputs = leaves(net, plain, f"{prefix}leaf")
    entries += [(pin, 1) for pin in plain_inputs]
    info(101, f"{net.getName()}: {len(gates)} clock gates with {gate_leaves} leaf buffers, {len(plain)} other clock "
         f"pins on {len(plain_inputs)} leaf buffers, gates joining at levels "
         f"{sorted(collections.Counter(level for pin, level in entries if pin.getInst() in gates).items())}")
    return entries


# group 4's tree
# Group 4's registers stand in regions apart (the ingress at the west edge,
# the egress at the east edge, the counters and the event ring in the
# centre). Each region gets a tree of its own below a region buffer at its
# centre, which group 4's gate drives over repeaters, so that the balance can
# delay a whole region at its root.
entries = gated_entries(gate4_net, "clk")
x, y = centre([location(pin) for pin, _ in entries])
place(gate4, x, y)
order = sorted(entries, key=lambda entry: location(entry[0])[0])
regions = [[order[0]]]
for entry in order[1:]:
    if location(entry[0])[0] - location(regions[-1][-1][0])[0] > region_gap:
        regions.append([])
    regions[-1].append(entry)
# A region of fewer loads than a buffer's fanout joins its nearer neighbour,
# so that no register is left on a branch of its own from group 4's gate.
while len(regions) > 1 and min(len(region) for region in regions) < fanout:
    k = min(range(len(regions)), key=lambda index: len(regions[index]))
    left = location(regions[k][0][0])[0] - location(regions[k - 1][-1][0])[0] if k > 0 else math.inf
    right = location(regions[k + 1][0][0])[0] - location(regions[k][-1][0])[0] if k + 1 < len(regions) else math.inf
    other = k - 1 if left <= right else k + 1
    regions[min(k, other)] = regions[min(k, other)] + regions[max(k, other)]
    del regions[max(k, other)]
region_pins = []
for number, region in enumerate(regions):
    rx, ry = centre([location(pin) for pin, _ in region])
    inst, region_net = new_buffer(trunk_buffer, "clkregion", rx, ry, None)
    levels = distribute(region_net, region, f"clkbranch_r{number}")
    region_pins.append(inst.findITerm("A"))
    info(102, f"group 4 region {number} at {rx / micron:.1f} um: {len(region)} loads, branch buffers by level "
         f"{[len(nets) for nets in levels]}")
added = connect(region_pins, gate4_net, "clkregionrep", trunk_buffer, trunk_reach)
info(110, f"group 4's gate at {x / micron:.1f} {y / micron:.1f} um, {len(regions)} regions, {added} repeaters to them")

# the APB clock's tree
# The mux is a logic cell, so a root buffer beside it drives the tree.
apb_sinks = sinks_of(apb_net)
apb_x, apb_y = location(mux_output)
apb_root, apb_root_net = new_buffer(trunk_buffer, "clkroot_apb", apb_x, apb_y, apb_net)
for iterm in apb_sinks:
    iterm.disconnect()
    iterm.connect(apb_root_net)
apb_entries = gated_entries(apb_root_net, "clk_apb")
apb_levels = distribute(apb_root_net, apb_entries, "clkbranch_apb")
pclk_net = block.findBTerm("pclk").getNet()
pclk_sinks = sinks_of(pclk_net)
pclk_x, pclk_y = driver_location(pclk_net)
_, pclk_root_net = new_buffer(trunk_buffer, "clkroot_pclk", pclk_x, pclk_y, pclk_net)
for iterm in pclk_sinks:
    iterm.disconnect()
pclk_added = connect(pclk_sinks, pclk_root_net, "clkrep_pclk", trunk_buffer, trunk_reach)
info(103, f"APB clock: branch buffers by level {[len(nets) for nets in apb_levels]}, {pclk_added} repeaters from pclk")

# the trunk
# One buffer beside the clk port drives an H to the partitions' gates: a
# branch buffer between each pair of gates, with repeaters on the way. Group
# 4's gate takes the clock from the root buffer, and the balance below sets
# its delay.
root_pins = sinks_of(clock_net)
x0, y0 = driver_location(clock_net)
root, root_net = new_buffer(trunk_buffer, "clkroot", x0, y0 + 3 * micron, clock_net)
for iterm in root_pins:
    iterm.disconnect()
trunk_added = 0
for pair in (group_gates[0:2], group_gates[2:4]):
    pins = [gate.findITerm("CLK") for gate in pair]
    x, y = centre([location(pin) for pin in pins])
    branch, branch_net = new_buffer(trunk_buffer, "clktrunk", x, y - 2 * micron, None)
    for pin in pins:
        pin.connect(branch_net)
    trunk_added += 1 + connect(pins, branch_net, "clktrunkrep", trunk_buffer, trunk_reach)
    trunk_added += connect([branch.findITerm("A")], root_net, "clktrunkrep", trunk_buffer, trunk_reach)
others = [iterm for iterm in root_pins if iterm.getInst() not in group_gates]
for iterm in others + [gate4.findITerm("CLK")]:
    iterm.connect(root_net)
trunk_added += connect([gate4.findITerm("CLK")], root_net, "clktrunkrep", trunk_buffer, trunk_reach)
info(104, f"trunk: {trunk_added} buffers to the partitions' gates, {len(others)} other loads on the root")
tcl("detailed_placement")

# spacing and repeaters
chains = spread_chains(clock_net) + spread_chains(gate4_net) + spread_chains(apb_root_net)
for gate in group_gates[:4]:
    chains += spread_chains(gate.findITerm("CLK").getNet())
repeaters = repeat_long_wires(root_net, "clkrep") + repeat_long_wires(gate4_net, "clkrep") + \
    repeat_long_wires(apb_root_net, "clkrep")
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("ICG") and inst not in group_gates:
        repeaters += repeat_long_wires(inst.findITerm("GCLK").getNet(), "clkrep")
info(105, f"{chains} single-load buffers spaced along their wires, {repeaters} repeaters on wires over reach")
tcl("detailed_placement")

tcl("set ::clock_tree_built 1")
tcl("read_sdc constraints/$level.flow.sdc")

# sizes
# Every buffer and functional gate of the tree starts at the smallest size
# and takes the next one up while a load of its net sees more than the slew
# goal at SS.



def clock_drivers():
    found = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name in buffer_sizes[:-1] or name in gate_sizes[:-1]:
            net = output_net(inst)
            if net is not None and net.getSigType() == "CLOCK":
                found.append(inst)
    return found


def size_by_slew(parasitics, rounds):
    for round_number in range(rounds):
        tcl(f"estimate_parasitics -{parasitics}")
        drivers = clock_drivers()
        pins = {inst.getName(): sinks_of(output_net(inst)) for inst in drivers}
        loads = [iterm for inst in drivers for iterm in pins[inst.getName()]]
        load_slews = dict(zip([pin_name(iterm) for iterm in loads], slews(loads)))
        resized = 0
        for inst in drivers:
            worst = max(load_slews[pin_name(iterm)] for iterm in pins[inst.getName()])
            if worst <= slew_goal:
                continue
            sizes = gate_sizes if inst.getMaster().getName() in gate_sizes else buffer_sizes
            if inst.getMaster().getName() in sizes:
                inst.swapMaster(master(sizes[sizes.index(inst.getMaster().getName()) + 1]))
                resized += 1
        info(108, f"sizing round {round_number} on the {parasitics.replace('_', ' ')}: {resized} clock cells one "
             f"size up")
        if not resized:
            break


size_by_slew("placement", 4)
tcl("detailed_placement")
sizes = collections.Counter(inst.getMaster().getName() for inst in block.getInsts()
                            if inst.getMaster().getName() in buffer_sizes + gate_sizes)
info(109, "clock cells by size: " + ", ".join(f"{name} {count}" for name, count in sorted(sizes.items())))

# one arrival for every clock end
# An end is a cell that drives registers, at their mean arrival, or a
# partition's clk pin plus its boundary registers' mean arrival behind it.
# Each early end takes delay buffers, put as high in the tree as the ends
# below allow, so that an early subtree takes one chain at its root.
CORNERS = ("SS", "FF")
insertion = {}
for view in setting("blocks").split():
    # the mean clock arrival of the partition's boundary registers behind its
    # clk pin at each corner, written by the partition's abstract stage
    insertion[view] = []
    for corner in CORNERS:
        name = f"{os.environ['BUILD_ROOT']}/{view}/{view}.{corner}.clock"
        if not os.path.exists(name):
            tcl(f"utl::error FLW 53 {{no clock arrival file {name} of the {view} view}}")
        with open(name) as arrivals_file:
            found = re.search(r"^mean_arrival_ps\s+([0-9.eE+-]+)\s*$", arrivals_file.read(), re.M)
        if found is None:
            tcl(f"utl::error FLW 53 {{no mean_arrival_ps line in {name}}}")
        insertion[view].append(float(found.group(1)))
    info(58, f"{view} view: boundary registers' mean clock arrival " +
         ", ".join(f"{value:.1f} ps at {corner}" for corner, value in zip(CORNERS, insertion[view])))
delay_steps = (delay_step, float(setting("clock_delay_step_fast")))
delay_prefix = "clkbal"


def clock_ends(parasitics="placement"):
    # (pin, (SS, FF)) for every end
    ends = []
    registers = []
    for inst in block.getInsts():
        cell = inst.getMaster()
        if cell.getName() in insertion:
            ends.append((inst.findITerm("clk"), [], insertion[cell.getName()]))
            continue
        if not (cell.getName().startswith("BUF") or cell.getName().startswith("ICG")):
            continue
        net = output_net(inst)
        if net is None or net.getSigType() != "CLOCK":
            continue
        loads = [iterm for iterm in sinks_of(net) if iterm.getInst().getMaster().isSequential()
                 and not iterm.getInst().getMaster().isBlock()
                 and not iterm.getInst().getMaster().getName().startswith("ICG")]
        if loads:
            ends.append((input_pin(inst), loads, None))
            registers += loads
    tcl(f"estimate_parasitics -{parasitics}")
    pins = [end[0] for end in ends if not end[1]]
    values = dict(zip([pin_name(pin) for pin in pins], corner_times(pins)))
    values.update(zip([pin_name(pin) for pin in registers], corner_times(registers)))
    result = []
    ends = [end for end in ends if path_to_root(end[0]) is not None]
    for pin, loads, extra in ends:
        if loads:
            times = [values[pin_name(load)] for load in loads if not any(math.isnan(t) for t in values[pin_name(load)])]
            if times:
                result.append((pin, tuple(sum(t[k] for t in times) / len(times) for k in range(len(CORNERS)))))
        elif not any(math.isnan(t) for t in values[pin_name(pin)]):
            result.append((pin, tuple(t + e for t, e in zip(values[pin_name(pin)], extra))))
    return result


def path_to_root(pin):
    # clock pins from the root down to pin
    path = [pin]
    while True:
        net = path[-1].getNet()
        if net is None or net.getName() == root_net.getName():
            return list(reversed(path))
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        pin = input_pin(drivers[0].getInst()) if drivers else None
        if pin is None:
            return None
        path.append(pin)


def stages_wanted(arrival, target, first):
    # Delay stages that bring an end to the target, negative where it is
    # late. One kind of stage can't meet both corners where the path above
    # differs in its mix of wire and cell delay, so each end takes the mean
    # of what the two corners ask for.
    asks = [(goal - time) / step for goal, time, step in zip(target, arrival, delay_steps)]
    wanted = sum(asks) / len(asks)
    if abs(wanted) * delay_steps[0] <= tolerance:
        return 0
    return int(math.floor(wanted)) if first else int(round(wanted))


def balance(target, prefix, first=False, parasitics="placement", remove=False):
    # Early ends take delay stages as high in the tree as the ends below
    # allow. With remove, late ends lose delay stages of earlier rounds
    # where every end below is late by as many.
    ends = clock_ends(parasitics)
    least = {}
    most = {}
    paths = []
    for pin, arrival in ends:
        path = path_to_root(pin)
        if path is None:
            continue
        count = stages_wanted(arrival, target, first)
        paths.append(path)
        for iterm in path:
            key = pin_name(iterm)
            least[key] = min(least.get(key, count), count)
            most[key] = max(most.get(key, count), count)
    removals = []
    if remove:
        chosen = set()
        for path in paths:
            removed_above = 0
            for iterm in path:
                inst = iterm.getInst()
                if inst.getName() in chosen:
                    removed_above += 1
                elif inst.getName().startswith(delay_prefix) and most[pin_name(iterm)] + removed_above <= -1:
                    chosen.add(inst.getName())
                    removals.append(inst)
                    removed_above += 1
    added = 0
    done = set()
    for path in paths:
        above = 0
        for iterm in path:
            key = pin_name(iterm)
            count = max(0, least[key]) - above
            above = max(0, least[key])
            if count < 1 or key in done:
                continue
            done.add(key)
            feed = iterm.getNet()
            x, y = location(iterm)
            iterm.disconnect()
            for k in range(count):
                _, feed = new_buffer(delay_buffer, prefix, x, y + (k + 1) * 0.27 * micron, feed)
                added += 1
            iterm.connect(feed)
    for inst in removals:
        # the stage's loads move to its input net
        feed = inst.findITerm("A").getNet()
        net = inst.findITerm("Y").getNet()
        for iterm in [iterm for iterm in net.getITerms() if iterm.getInst().getName() != inst.getName()]:
            iterm.disconnect()
            iterm.connect(feed)
        odb.dbInst_destroy(inst)
        odb.dbNet_destroy(net)
    return ends, added, len(removals)


def summary(ends):
    text = []
    last = len(ends) - 1
    for k, corner in enumerate(CORNERS):
        values = sorted(arrival[k] for _, arrival in ends)
        text.append(f"{corner} {values[0]:.1f} to {values[-1]:.1f} ps (10% {values[int(0.1 * last)]:.1f}, "
                    f"median {values[last // 2]:.1f}, 90% {values[int(0.9 * last)]:.1f})")
    return f"{len(ends)} ends at " + "; ".join(text)


def partitions_target(ends):
    # each corner's latest partition end
    partition_ends = [arrival for pin, arrival in ends if pin.getInst().getMaster().getName() in insertion]
    return tuple(max(arrival[k] for arrival in partition_ends) for k in range(len(CORNERS)))


def write_ends(ends, name):
    with open(os.path.join(os.environ["REPORTS_DIR"], name), "w") as report:
        report.write("end\tcell\tx\ty\tregisters\t" + "\t".join(f"arrival_{c.lower()}" for c in CORNERS) + "\n")
        for pin, arrival in ends:
            x, y = location(pin)
            net = output_net(pin.getInst()) if pin.getInst().getMaster().getName() not in insertion else None
            count = len(sinks_of(net)) if net is not None else 0
            report.write(f"{pin_name(pin)}\t{pin.getInst().getMaster().getName()}\t{x / micron:.1f}"
                         f"\t{y / micron:.1f}\t{count}\t" + "\t".join(f"{a:.1f}" for a in arrival) + "\n")


ends = clock_ends()
write_ends(ends, "4_clock_ends_start.tsv")
target = partitions_target(ends)
info(106, f"before the balance: {summary(ends)}; target " +
     ", ".join(f"{t:.1f} ps at {c}" for c, t in zip(CORNERS, target)))
total = 0
for round_number in range(3):
    ends, added, _ = balance(target, f"{delay_prefix}{round_number}", round_number == 0)
    total += added
    tcl("detailed_placement")
    info(107, f"balance round {round_number} from {summary(ends)}: {added} delay buffers")
ends = clock_ends()
write_ends(ends, "4_clock_ends.tsv")
info(48, f"{total} delay buffers; {summary(ends)}")

# select registers on the latest gate's clock net
# Register k drives gate k's enable, which the gate's latch takes while its
# clock is low, so no register may launch before its gate's clock edge. All
# five take the clock net of the gate whose clock arrives last and stand
# beside it, and the rotation from register 4 to register 0 has no skew.
tcl("estimate_parasitics -placement")
gate_arrivals = arrivals([gate.findITerm("CLK") for gate in group_gates])
latest = group_gates[gate_arrivals.index(max(gate_arrivals))]
latest_net = latest.findITerm("CLK").getNet()
gate_x, gate_y = location(latest.findITerm("CLK"))
row_height = block.getRows()[0].getSite().getHeight()
for offset, iterm in enumerate(select_pins):
    iterm.connect(latest_net)
    place(iterm.getInst(), gate_x - 3 * micron, gate_y - (offset + 1) * row_height)
info(36, f"5 select registers on {latest_net.getName()}, beside {latest.getName()} at {max(gate_arrivals):.1f} ps")

# the clock mux's test input
# In test mode the APB registers take group 4's clock through the mux. Its
# test input joins group 4's tree on the net whose arrival, with the mux and
# the APB clock's tree behind it, comes nearest the target from below, and
# delay buffers make up the rest. With test_mode free, the input's data
# arrival runs through the mux into the APB registers' clock pins, so it is
# held at 0 while the APB side is measured.
tcl("set_case_analysis 0 [get_ports test_mode]")
tcl("estimate_parasitics -placement")
apb_registers = []
for leaf in tree_buffers(apb_root_net):
    apb_registers += [iterm for iterm in sinks_of(leaf.findITerm("Y").getNet())
                      if iterm.getInst().getMaster().isSequential()]
apb_registers += [iterm for iterm in sinks_of(apb_net) if iterm.getInst().getMaster().isSequential()]
apb_times = sorted(arrivals(apb_registers))
apb_mean = sum(apb_times) / len(apb_times)
mux_arrival = arrivals([mux_output])[0]
behind = apb_mean - mux_arrival + gate_delay
tcl("unset_case_analysis [get_ports test_mode]")
wanted = target[0] - behind
pin_x, pin_y = location(test_pin)
candidates = [gate4_net] + [inst.findITerm("Y").getNet() for inst in tree_buffers(gate4_net)]
drivers = [[iterm for iterm in net.getITerms() if iterm.isOutputSignal()][0] for net in candidates]
best = None
for net, driver, arrival in zip(candidates, drivers, arrivals(drivers)):
    x, y = driver_location(net)
    distance = abs(x - pin_x) + abs(y - pin_y)
    estimate = arrival + (int(math.ceil(distance / reach)) - 1 if distance > reach else 0) * buffer_delay \
        + buffer_delay
    if estimate <= wanted and (best is None or estimate > best[1]):
        best = (net, estimate)
if best is None:
    best = (gate4_net, arrivals(drivers[:1])[0])
feed = best[0]
delays = max(0, int(round((wanted - best[1]) / delay_step)))
for k in range(delays):
    _, feed = new_buffer(delay_buffer, "clkbuf_test", pin_x, pin_y + (k + 1) * 0.27 * micron, feed)
test_pin.connect(feed)
connect([test_pin], feed, "clkbuf_test_rep")
info(60, f"{len(apb_times)} APB registers at {apb_times[0]:.1f} to {apb_times[-1]:.1f} ps on pclk (mean "
     f"{apb_mean:.1f}), {behind:.1f} ps behind the mux's test input; it joins {best[0].getName()} "
     f"(estimate {best[1]:.1f} ps for {wanted:.1f} ps) with {delays} delay buffers")
tcl("detailed_placement")

# balance on global routes
# The placement's estimate gave group 4's delay chains and short branch nets
# about 40 ps less at SS than sign-off's extraction of the routed tree, whose
# centre then stood 50 ps after the edge regions (run t32); the global
# routes' parasitics read the same shape. The tree is therefore routed
# globally here and balanced again on those parasitics, where a late end
# also gives back delay stages of the rounds above.
route_rounds = int(setting("clock_route_balance_rounds"))
if route_rounds:
    tcl("set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment")
    tcl("foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }")
    tcl("pin_access")
    tcl("global_route -congestion_iterations 30")
    # Run t33's extraction read 11 clock pins over 60 ps at SS, up to 73.1
    # ps, on nets that the estimate had sized to 40 ps, so the cells are
    # sized again on the global routes before their balance.
    tcl("global_route -start_incremental")
    size_by_slew("global_routing", 3)
    tcl("detailed_placement")
    tcl("global_route -end_incremental")
    ends = clock_ends("global_routing")
    write_ends(ends, "4_clock_ends_routed_start.tsv")
    target = partitions_target(ends)
    info(152, f"on global routes: {summary(ends)}; target " +
         ", ".join(f"{t:.1f} ps at {c}" for c, t in zip(CORNERS, target)))
    for round_number in range(route_rounds):
        tcl("global_route -start_incremental")
        ends, added, removed = balance(target, f"{delay_prefix}r{round_number}", parasitics="global_routing",
                                       remove=True)
        tcl("detailed_placement")
        tcl("global_route -end_incremental")
        info(153, f"routed balance round {round_number} from {summary(ends)}: {added} delay buffers added, "
             f"{removed} removed")
    ends = clock_ends("global_routing")
    write_ends(ends, "4_clock_ends_routed.tsv")
    info(154, f"on global routes after the balance: {summary(ends)}")

# the clock network stays where it was balanced
# Every buffer and gate that drives a clock net is firm, so that the hold
# buffers' legalisation places other cells round it.
firm = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not (name.startswith("BUF") or name.startswith("ICG")):
        continue
    net = output_net(inst)
    if net is not None and net.getSigType() == "CLOCK":
        inst.setPlacementStatus("FIRM")
        firm += 1
info(63, f"{firm} clock buffers and gates firm")

# timing on the built tree
tcl("read_sdc constraints/$level.flow.sdc")
tcl("estimate_parasitics -placement")
for gate, arrival in zip(group_gates, arrivals([gate.findITerm("CLK") for gate in group_gates])):
    info(38, f"{gate.getName()}/CLK at {arrival:.1f} ps")
for partition in [inst for inst in block.getInsts() if inst.getMaster().getName() in insertion]:
    info(33, f"{partition.getName()}/clk at {arrivals([partition.findITerm('clk')])[0]:.1f} ps")
clock_pins = []
for inst in block.getInsts():
    pin = input_pin(inst) if inst.getMaster().getName().startswith(("BUF", "ICG")) else None
    if pin is not None and pin.getNet() is not None and pin.getNet().getSigType() == "CLOCK":
        clock_pins.append(pin)
        clock_pins += [iterm for iterm in sinks_of(output_net(inst)) if iterm.getInst().getMaster().isSequential()]
worst = sorted(zip(slews(clock_pins), [pin_name(pin) for pin in clock_pins]), reverse=True)
info(111, f"clock slew at SS on the placement's estimate: {len(clock_pins)} clock pins, " +
     ", ".join(f"{name} {value:.1f} ps" for value, name in worst[:8]))
tcl("report_clock_skew -setup")
tcl("report_clock_skew -hold")

if os.environ.get("CLOCK_TREE_ONLY"):
    tcl("write_db $::env(BUILD_DIR)/4_cts_tree.odb")
    raise SystemExit(0)

# repair
# on the placement's estimate: on the global routes' parasitics, repair_design
# had repaired no net of 22,711 after 8 minutes (run t33's first trial), and
# sign-off's slacks give the hold ECO what the estimate misses
tcl("estimate_parasitics -placement")
tcl("repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length")
tcl("repair_timing -setup -repair_tns 100")
tcl("repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent")
tcl("detailed_placement")
tcl("optimize_mirroring")
tcl("check_placement -verbose")

# reports
tcl("estimate_parasitics -placement")
tcl("set stage 4_cts")
tcl("source $::env(FLOW_DIR)/scripts/timing_report.tcl")
tcl("write_db $::env(BUILD_DIR)/4_cts.odb")
