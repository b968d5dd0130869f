# Floorplan helpers shared by the partition and the top
import math
import re
import sys

import odb

MICRON = 1000
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
# Macro origins sit on the site grid across, and upward on both the row grid and the
# M4 track grid upward, so that their M4 pins line up with the router's tracks.
MACRO_GRID_Y = 2.16
# A hardened block's M5 pins line up with the top's M5 tracks (0.048 um) only
# where its origin does, so blocks sit on a grid of both pitches across.
BLOCK_GRID_X = 0.432


def dbu(value):
    return int(round(value * MICRON))


def microns(value):
    return value / MICRON


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def cell_area(block):
    standard = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth()) * microns(master.getHeight())
        if master.isBlock():
            macros += area
        else:
            standard += area
    return standard, macros


def vt_share(block):
    counts = {"L": 0, "R": 0, "SL": 0}
    for inst in block.getInsts():
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", inst.getMaster().getName())
        if flavour:
            counts[flavour.group(1)] += 1
    total = sum(counts.values())
    return {key: count / total for key, count in counts.items()}, total


def initialize(design, die, core):
    tcl = design.evalTclString
    tcl("initialize_floorplan -site asap7sc7p5t"
        f" -die_area {{{die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}}}"
        f" -core_area {{{core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}}}")
    tcl("source $platform/openRoad/make_tracks.tcl")


def find_macro(block, pattern):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and re.fullmatch(pattern, inst.getName())]
    if len(found) != 1:
        sys.exit(f"floorplan: {len(found)} macros match {pattern}")
    return found[0]


def place_macro(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(dbu(x), dbu(y))
    inst.setPlacementStatus("FIRM")


def macro_box(inst):
    box = inst.getBBox()
    return (microns(box.xMin()), microns(box.yMin()), microns(box.xMax()), microns(box.yMax()))


# Pins of a macro face west in R0 and east in MY.
def pin_side(inst):
    return "west" if inst.getOrient() in ("R0", "MX") else "east"


def soft_blockage(block, box):
    blockage = odb.dbBlockage_create(block, *(dbu(v) for v in box))
    blockage.setSoft()
    return blockage


# A channel in front of each macro's pin edge keeps the global placer's logic
# back, so that hold buffers on the macro's inputs find room next to the pins.
def hold_channel(block, inst, halo, width):
    x0, y0, x1, y1 = macro_box(inst)
    if pin_side(inst) == "west":
        box = (x0 - halo - width, y0, x0 - halo, y1)
    else:
        box = (x1 + halo, y0, x1 + halo + width, y1)
    return soft_blockage(block, box)


def track_positions(block, layer, start, end, horizontal):
    grid = block.findTrackGrid(layer)
    positions = grid.getGridY() if horizontal else grid.getGridX()
    return [microns(p) for p in positions if dbu(start) <= p <= dbu(end)]


# Each pin is a layer-wide stub on a track, reaching in from its die edge.
def place_pin(block, bterm, layer, edge, position):
    die = block.getDieArea()
    width = layer.getWidth()
    length = max(4 * width, int(math.ceil(layer.getArea() * MICRON * MICRON / width)))
    half = width // 2
    at = dbu(position)
    if edge == "south":
        box = (at - half, die.yMin(), at + half, die.yMin() + length)
    elif edge == "north":
        box = (at - half, die.yMax() - length, at + half, die.yMax())
    elif edge == "west":
        box = (die.xMin(), at - half, die.xMin() + length, at + half)
    else:
        box = (die.xMax() - length, at - half, die.xMax(), at + half)
    for old in list(bterm.getBPins()):
        odb.dbBPin_destroy(old)
    pin = odb.dbBPin_create(bterm)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


# Pins spread evenly over a span of an edge, in the order given, each on a track.
def place_pin_row(block, bterms, layer_name, edge, start, end):
    if not bterms:
        return
    layer = block.getTech().findLayer(layer_name)
    horizontal = edge in ("west", "east")
    tracks = track_positions(block, layer, start, end, horizontal)
    step = len(tracks) / len(bterms)
    if step < 2:
        sys.exit(f"floorplan: {len(bterms)} pins do not fit {start:.2f}-{end:.2f} on {layer_name}")
    for index, bterm in enumerate(bterms):
        place_pin(block, bterm, layer, edge, tracks[int((index + 0.5) * step)])


def port_bits(block):
    bits = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
        name, index = (match.group(1), int(match.group(2))) if match else (bterm.getName(), 0)
        bits.setdefault(name, []).append((index, bterm))
    return {name: [bterm for _, bterm in sorted(entries, key=lambda entry: entry[0])]
            for name, entries in bits.items()}


def check_macros(block):
    core = block.getCoreArea()
    errors = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    for inst in macros:
        box = inst.getBBox()
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            errors.append(f"{inst.getName()} is not fixed")
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            errors.append(f"{inst.getName()} leaves the core")
        if (box.xMin() - core.xMin()) % dbu(SITE_WIDTH) or box.yMin() % dbu(0.048):
            errors.append(f"{inst.getName()} is off the site or track grid")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                errors.append(f"{first.getName()} overlaps {second.getName()}")
    if errors:
        sys.exit("floorplan: illegal macro placement\n  " + "\n  ".join(errors))
    return len(macros)
