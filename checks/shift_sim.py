#!/usr/bin/env python3
# Shift simulation of every scan chain on the netlists, with the staggered group clocks
import argparse
import csv
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_MODELS = ["asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v"]
SRAM_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_32x46.sv", "tb/models/fakeregfile_128x64.sv"]

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="netlist of powassan_rl")
parser.add_argument("--partition", help="netlist of rl_partition; without it the partition's RTL is used")
parser.add_argument("--map", required=True, help="chain map of the top, from flow/scripts/chain_map.py")
parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/shift_sim"))
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                    help="reconnect the SI of the middle flop of CHAIN to its predecessor's input")
parser.add_argument("--open-gate", type=int, metavar="GROUP",
                    help="tie the enable of GROUP's clock gate high, as a gate stuck open")
arguments = parser.parse_args()
os.makedirs(arguments.work, exist_ok=True)

with open(arguments.map) as map_file:
    chains = list(csv.DictReader(line for line in map_file if not line.startswith("#")))
if arguments.partition is None:
    print("shift: partition netlist missing, partition RTL used; its chains (groups 0 to 3) are not shifted")
    chains = [row for row in chains if row["group"] == "4"]


# netlist copies
# Only the kit's RVT cells have models. The flavours are alike in function,
# so every cell is read as its RVT twin.
def verilog_name(name):
    name = name.replace("\\", "")
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def instance_pins(text, name):
    match = re.search(re.escape(verilog_name(name)) + r"\s*\((.*?)\);", text, re.DOTALL)
    if match is None:
        sys.exit(f"shift: no instance {name} in the netlist")
    return match


def break_chain(netlists, row):
    flops = row["flops"].split()
    middle = len(flops) // 2
    victim, bypassed = flops[middle], flops[middle - 1]
    target = "top"
    if "/" in victim:
        victim, bypassed = victim.split("/", 1)[1], bypassed.split("/", 1)[1]
        target = "partition"
    text = netlists[target]
    source = re.search(r"\.SI\(([^)]*)\)", instance_pins(text, bypassed).group(1)).group(1)
    victim_pins = instance_pins(text, victim)
    pins = re.sub(r"\.SI\([^)]*\)", f".SI({source})", victim_pins.group(1))
    netlists[target] = text[:victim_pins.start(1)] + pins + text[victim_pins.end(1):]
    print(f"shift: chain {row['chain']} broken, {victim} takes the input of {bypassed}"
          + (" in every partition" if target == "partition" else ""))


def open_gate(netlists, group):
    text = netlists["top"]
    match = instance_pins(text, f"u_test_clocks.u_group_gate{group}.u_cell")
    pins, count = re.subn(r"\.ENA\([^)]*\)", ".ENA(1'b1)", match.group(1))
    if count != 1:
        sys.exit(f"shift: no ENA pin on group gate {group}")
    netlists["top"] = text[:match.start(1)] + pins + text[match.end(1):]
    print(f"shift: group gate {group} held open")


netlists = {}
for kind, path in (("top", arguments.top), ("partition", arguments.partition)):
    if path is not None:
        with open(path) as netlist:
            netlists[kind] = re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", netlist.read())
if arguments.break_chain is not None:
    break_chain(netlists, next(row for row in chains if int(row["chain"]) == arguments.break_chain))
if arguments.open_gate is not None:
    open_gate(netlists, arguments.open_gate)
sources = []
for kind, text in netlists.items():
    copy = os.path.join(arguments.work, f"{kind}.v")
    with open(copy, "w") as netlist:
        netlist.write(text)
    sources.append(copy)
if arguments.partition is None:
    with open(os.path.join(ROOT, "designs/rl_partition.json")) as design:
        sources = [os.path.join(ROOT, path) for path in json.load(design)["files"]] + sources

chain_table = os.path.join(arguments.work, "chains.txt")
with open(chain_table, "w") as table:
    for row in chains:
        table.write(f"{row['chain']} {row['group']} {row['length']} {row['parity']}\n")


# compile and run
image = os.path.join(arguments.work, "shift.vvp")
command = (["iverilog", "-g2012", "-o", image, "-s", "shift_tb", os.path.join(ROOT, "checks/shift_cells.v")]
           + [os.path.join(CELLS, model) for model in KIT_MODELS]
           + [os.path.join(ROOT, "tb/rl_tb_pkg.sv")] + [os.path.join(ROOT, model) for model in SRAM_MODELS]
           + sources + [os.path.join(ROOT, "checks/shift_tb.sv")])
compiled = subprocess.run(command, capture_output=True, text=True)
if compiled.returncode != 0:
    sys.exit(f"shift: iverilog failed\n{compiled.stderr[-4000:]}")

log_path = os.path.join(arguments.work, "shift.log")
with open(log_path, "w") as log:
    subprocess.run(["vvp", "-n", image, f"+chains={chain_table}", f"+seed={arguments.seed}"],
                   stdout=log, stderr=subprocess.STDOUT, text=True)
with open(log_path) as log:
    lines = log.read().splitlines()
summary = next((line for line in lines if line.startswith("shift: ")), None)
failures = [line for line in lines if line.startswith("FAIL")]
passes = [line for line in lines if line.startswith("pass chain")]
for line in failures[:20]:
    print(line)
if summary is None:
    sys.exit(f"shift: simulation ended without a result, see {log_path}")
print(f"shift: {len(passes)} of {len(chains)} chains intact; {summary[len('shift: '):]} (log {log_path})")
sys.exit(1 if failures or len(passes) != len(chains) else 0)
