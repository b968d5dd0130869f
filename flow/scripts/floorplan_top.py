# Top floorplan: the partitions in a row above the spine, pins by interface
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
import openroad
import odb
from openroad import Design, Tech
from floorplan_common import (BLOCK_GRID_X, MACRO_GRID_Y, ROW_HEIGHT, SITE_WIDTH, cell_area, check_macros, dbu, find_macro,
                              hold_channel, initialize, macro_box, microns, place_macro, place_pin_row,
                              port_bits, snap_down, snap_up, vt_share)

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
build = os.environ["BUILD_DIR"]
tcl(f"source {os.environ['FLOW_DIR']}/scripts/load.tcl")
tcl(f"read_db {build}/2_1_scan.odb")
block = openroad.get_db_block()


def setting(name):
    return float(tcl(f"set {name}"))


margin = setting("core_margin")
channel = setting("partition_channel")
spine = setting("spine_height")
halo = setting("macro_halo")
hold = setting("hold_channel")

partitions = [find_macro(block, rf"u_partition{k}") for k in range(4)]
event_rams = [find_macro(block, rf"u_event_ring\.u_event_ram{k}\.u_ram") for k in range(2)]
partition_width = microns(partitions[0].getMaster().getWidth())
partition_height = microns(partitions[0].getMaster().getHeight())
ram_width = microns(event_rams[0].getMaster().getWidth())
ram_height = microns(event_rams[0].getMaster().getHeight())

# die
# The partitions stand flush with the core's north edge and with each other's
# channels, and the spine's height holds the event SRAMs and the west pins.
# The partitions' origins round up onto the block grid, which widens the
# west margin and each channel by less than 0.432 um (run t6 found three of the four clk pins off
# the router's tracks).
partition_x = [snap_up(margin, BLOCK_GRID_X)]
for k in range(3):
    partition_x.append(snap_up(partition_x[-1] + partition_width + channel, BLOCK_GRID_X))
width = snap_up(partition_x[3] + partition_width - margin, 2 * SITE_WIDTH)
height = snap_up(partition_height + spine, ROW_HEIGHT)
die = (0, 0, width + 2 * margin, height + 2 * margin)
core = (margin, margin, margin + width, margin + height)
initialize(design, die, core)

# partitions
partition_y = snap_down(core[3] - partition_height, MACRO_GRID_Y)
for x, inst in zip(partition_x, partitions):
    place_macro(inst, x, partition_y, "R0")

# event SRAMs
# The ring's merge and the APB read side sit between the two SRAMs at the
# centre of the spine, so their pin edges face each other across that logic.
centre = snap_down((core[0] + core[2]) / 2, SITE_WIDTH)
logic_gap = 2 * (halo + hold) + 12.0
ram_y = snap_up(core[1] + (partition_y - core[1] - ram_height) / 2, MACRO_GRID_Y)
place_macro(event_rams[0], snap_down(centre - logic_gap / 2 - ram_width, SITE_WIDTH), ram_y, "MY")
place_macro(event_rams[1], snap_up(centre + logic_gap / 2, SITE_WIDTH), ram_y, "R0")

check_macros(block)

# keep-outs
tcl(f"cut_rows -halo_width_x {halo} -halo_width_y {halo}")
for inst in event_rams:
    hold_channel(block, inst, halo, hold)

# The event SRAMs block M1 to M4 over 33.6 of the spine's 47.5 um, so traffic
# between the spine's west and east halves crosses them on M6 or in the two
# bands above and below them. Logic placed in those bands took their tracks
# for its own pins: global routing of run t15 detoured 2-pin nets there by up
# to 817 um, around the partitions, and read -1,958 ps of setup on the event
# ring's write data. With the bands over each SRAM's width kept free of cells,
# a trial from the same netlist and scripts routed no net longer than 274 um
# and read -93 ps before repair, on the core reset's paths to clock gate
# enables. The SRAMs' columns stay open for routing alone.
for inst in event_rams:
    x0, y0, x1, y1 = macro_box(inst)
    odb.dbBlockage_create(block, dbu(x0 - halo), dbu(core[1]), dbu(x1 + halo), dbu(partition_y))

# pins
ports = port_bits(block)
spine_top = partition_y - halo
lanes = len(ports["desc_valid"])


def lane_slice(name, lane):
    bits = ports[name]
    per_lane = len(bits) // lanes
    return bits[lane * per_lane:(lane + 1) * per_lane]


def alternate(bits):
    return bits[0::2], bits[1::2]


# West: the descriptor link enters the ingress registers, lane 0 at the top,
# on M4 and M6 alternately to halve the pitch.
descriptor = ["desc_valid", "desc_ready", "desc_hash", "desc_length", "desc_class", "desc_arrival"]
west = [bit for lane in range(lanes) for name in descriptor for bit in lane_slice(name, lane)]
west += ports["desc_time_now"]
west.reverse()
on_m4, on_m6 = alternate(west)
place_pin_row(block, on_m4, "M4", "west", core[1], spine_top)
place_pin_row(block, on_m6, "M6", "west", core[1], spine_top)

# East: verdicts leave from the egress output registers.
verdict = ["verdict_valid", "verdict_pass", "verdict_ready"]
east = [bit for lane in range(lanes) for name in verdict for bit in lane_slice(name, lane)]
east.reverse()
on_m4, on_m6 = alternate(east)
place_pin_row(block, on_m4, "M4", "east", core[1], spine_top)
place_pin_row(block, on_m6, "M6", "east", core[1], spine_top)

# North: APB comes down the channel between partitions 1 and 2 to the register
# block at the spine's centre, on M5 and M7 alternately.
apb = ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
       "apb_prdata", "apb_pready", "apb_pslverr", "apb_irq"]
north = [bit for name in apb for bit in ports[name]]
channel_west = macro_box(partitions[1])[2]
channel_east = macro_box(partitions[2])[0]
on_m5, on_m7 = alternate(north)
place_pin_row(block, on_m5, "M5", "north", channel_west, channel_east)
place_pin_row(block, on_m7, "M7", "north", channel_west, channel_east)

# South: each partition's chains enter and leave right below the partition's
# own scan pins, chains 0-7 at its west end and 8-15 at its east end. The top's
# chains, the clock, the reset and the test controls fill the gap at the die's
# centre, between partitions 1 and 2.
master = partitions[0].getMaster()
chains = len(ports["scan_in"])
partition_chains = sum(1 for mterm in master.getMTerms() if mterm.getName().startswith("scan_in["))


def chain_pins(first, last):
    return [bit for chain in range(first, last)
            for bit in (ports["scan_in"][chain], ports["scan_out"][chain])]


def master_pin_span(master, first, last):
    edges = []
    for chain in range(first, last):
        for name in (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            box = master.findMTerm(name).getBBox()
            edges += [microns(box.xMin()), microns(box.xMax())]
    return min(edges), max(edges)


half_chains = partition_chains // 2
halves = [master_pin_span(master, 0, half_chains), master_pin_span(master, half_chains, partition_chains)]
for k, inst in enumerate(partitions):
    x0 = macro_box(inst)[0]
    for half, (low, high) in enumerate(halves):
        first = k * partition_chains + half * half_chains
        place_pin_row(block, chain_pins(first, first + half_chains), "M5", "south", x0 + low, x0 + high)
controls = [ports[name][0] for name in ("test_mode", "scan_en", "clk", "rst_n")]
top_chains = chain_pins(4 * partition_chains, chains)
centre_pins = top_chains[:len(top_chains) // 2] + controls + top_chains[len(top_chains) // 2:]
place_pin_row(block, centre_pins, "M5", "south", macro_box(partitions[1])[0] + halves[1][1] + 0.5,
              macro_box(partitions[2])[0] + halves[0][0] - 0.5)

# egress registers
# Each lane's verdict FIFO registers stand fixed at the east edge beside the
# lane's verdict pins. Both of the FIFO's port paths have only 392 ps, and the
# placer pulled the FIFOs 180 um in towards the partitions that feed them,
# which left the ready inputs 65 ps short at global routing (run t7). The
# partitions' verdicts travel that far instead, within their 784 ps.
egress_columns_um = 2.16
egress_rows = 6
for lane in range(lanes):
    pins = [block.findBTerm(f"{name}[{lane}]") for name in verdict]
    centre_y = sum(microns(pin.getBBox().yMin() + pin.getBBox().yMax()) / 2 for pin in pins) / len(pins)
    first_row = round((centre_y - core[1]) / ROW_HEIGHT) - egress_rows // 2
    registers = sorted((inst for inst in block.getInsts()
                        if inst.getName().replace("\\", "").startswith(f"u_egress.gen_lane[{lane}].")), key=lambda inst: inst.getName())
    if not registers:
        sys.exit(f"floorplan: no egress registers of lane {lane}")
    for index, inst in enumerate(registers):
        row = first_row + index % egress_rows
        x = snap_down(core[2] - 1.0 - (index // egress_rows + 1) * egress_columns_um, SITE_WIDTH)
        inst.setOrient("R0" if row % 2 == 0 else "MX")
        inst.setLocation(dbu(x), dbu(core[1] + row * ROW_HEIGHT))
        inst.setPlacementStatus("FIRM")

# ingress registers
# Each descriptor bit's register stands fixed at the west edge in the row of
# its pin, and so do the desc_ready and desc_time_now output registers. The
# placer had pulled the ingress registers up to 463 um east towards the
# partitions, which left the descriptor inputs 36 ps short after routing
# (run t9). The partitions' inputs have 784 ps for that distance instead.
def register_stem(inst):
    return inst.getName().replace("\\", "").split("$")[0]


port_registers = {}
for inst in block.getInsts():
    stem = register_stem(inst)
    if stem.startswith(("send_", "desc_ready[", "desc_time_now[")):
        port_registers[stem] = inst

# Packed side by side, the registers overflowed M2 and M4 at the west edge in
# global routing (run t11: 600 of 833 overflowing gcells within 6 um of the
# edge), so each stands in a column of its own 3.24 um wide, odd rows half a
# column on.
ingress_x = snap_up(core[0] + 1.3, SITE_WIDTH)
ingress_pitch = 3.24
top_row = int((spine_top - core[1]) / ROW_HEIGHT) - 1
row_end = {}
fixed_ingress = 0
for bterm in west:
    name = bterm.getName()
    stem = name.replace("desc_", "send_", 1) if not name.startswith(("desc_ready", "desc_time_now")) else name
    inst = port_registers.get(stem)
    if inst is None:
        sys.exit(f"floorplan: no register for {name}")
    box = bterm.getBBox()
    row = min(int((microns(box.yMin() + box.yMax()) / 2 - core[1]) / ROW_HEIGHT), top_row)
    x = row_end.get(row, ingress_x + (ingress_pitch / 2 if row % 2 else 0))
    inst.setOrient("R0" if row % 2 == 0 else "MX")
    inst.setLocation(dbu(x), dbu(core[1] + row * ROW_HEIGHT))
    inst.setPlacementStatus("FIRM")
    row_end[row] = snap_up(x + ingress_pitch, SITE_WIDTH)
    fixed_ingress += 1
if fixed_ingress != len(west):
    sys.exit(f"floorplan: {fixed_ingress} of {len(west)} west port registers fixed")

# group clock gates
# Each partition's group gate stands right below the partition's clk pin, so
# that it drives only a short stub into the pin. The gates were left to the
# placer at the spine's centre and drove the pins 230 um away unbuffered, 402
# ps of slew at SS (run t9). The kit's ICGx1 is too weak for the pin's load,
# so the gates take ICGx4. Group 4's gate goes to the centre of the top's
# registers once they are placed.
group_gate_master = tcl("set group_gate_master").strip()
gate_master = block.getDataBase().findMaster(group_gate_master)
if gate_master is None:
    sys.exit(f"floorplan: no master {group_gate_master}")
for k in range(5):
    gate = block.findInst(f"u_test_clocks.u_group_gate{k}.u_cell")
    if gate is None:
        sys.exit(f"floorplan: no group gate {k}")
    gate.swapMaster(gate_master)
    if k == 4:
        continue
    clk_pin = partitions[k].findITerm("clk").getBBox()
    pin_x = microns(clk_pin.xMin() + clk_pin.xMax()) / 2
    row = int((partition_y - halo - core[1]) / ROW_HEIGHT) - 2
    gate.setOrient("R0" if row % 2 == 0 else "MX")
    gate.setLocation(dbu(snap_down(pin_x - microns(gate_master.getWidth()) / 2, SITE_WIDTH)),
                     dbu(core[1] + row * ROW_HEIGHT))
    gate.setPlacementStatus("FIRM")

# summary
standard_area, macro_area = cell_area(block)
shares, count = vt_share(block)
with open(f"{os.environ['REPORTS_DIR']}/2_2_floorplan.rpt", "w") as report:
    report.write(f"die               {die[2]:.3f} x {die[3]:.3f} um\n")
    report.write(f"core              {width:.3f} x {height:.3f} um\n")
    report.write(f"standard cells    {count} cells, {standard_area:.1f} um2\n")
    report.write(f"macros            {macro_area:.1f} um2\n")
    report.write("vt share          " + ", ".join(f"{key}VT {value:.3f}" for key, value in shares.items()) + "\n")
    for inst in partitions + event_rams:
        x0, y0, x1, y1 = macro_box(inst)
        report.write(f"{inst.getName():32s} {inst.getOrient():3s} {x0:8.3f} {y0:8.3f}\n")

design.writeDb(f"{build}/2_2_floorplan.odb")
