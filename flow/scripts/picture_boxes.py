# Instance boxes of a database for the layout picture, one class per line
import sys

import odb
import openroad

database_file, boxes_file = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database_file)
block = db.getChip().getBlock()
to_um = 1.0 / block.getDbUnitsPerMicron()


def kind(inst):
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        return "macro"
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or "TAP" in master.getName():
        return None
    if name.startswith("clkeco_fast_"):
        return "egress_clock"
    if name.startswith("clkslew_"):
        return "slew_repair"
    if name.lstrip("\\").startswith("gen_counters"):
        return "counters"
    for prefix in ("u_lane0", "u_lane1", "u_profile", "u_event_ring", "u_apb", "u_core_regs", "u_ingress", "u_egress"):
        if name.startswith(prefix) or name.startswith("\\" + prefix):
            return prefix.removeprefix("u_")
    return "other"


with open(boxes_file, "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin() * to_um} {die.yMin() * to_um} {die.xMax() * to_um} {die.yMax() * to_um}\n")
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        group = kind(inst)
        if group is None:
            continue
        box = inst.getBBox()
        out.write(f"{group} {box.xMin() * to_um} {box.yMin() * to_um} {box.xMax() * to_um} {box.yMax() * to_um}\n")
