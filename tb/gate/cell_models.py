import argparse
import gzip
import os
import re
import subprocess
import sys

from netlist import Netlist

parser = argparse.ArgumentParser(description="simulation models of the cells a netlist uses, from the kit's Liberty")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("models", nargs="*", help="hand-written models, which take the place of the Liberty's")
parser.add_argument("--corner", default="TT")
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist)
cells = netlist.cells()

hand_written = set()
for path in arguments.models:
    with open(path) as handle:
        hand_written.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))

# one Liberty file of the corner per group and threshold flavour that the netlist uses
flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
used = {flavours[match.group(1)] for cell in cells if (match := re.search(r"_ASAP7_75t_(R|L|SL)$", cell))}
lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
libraries = {}
for name in sorted(os.listdir(lib_dir)):
    match = re.match(r"asap7sc7p5t_(SIMPLE|INVBUF|AO|OA|SEQ)_(\w+?)_(\w\w)_nldm_\d+\.lib(\.gz)?$", name)
    if match and match.group(2) in used and match.group(3) == arguments.corner:
        path = os.path.join(lib_dir, name)
        opener = gzip.open if name.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for cell in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)", handle.read(), re.M):
                libraries.setdefault(cell, path)

# Physical cells (taps, fillers) have no Liberty entry and no signal pins, so they get empty modules.
from_liberty = [cell for cell in cells if cell not in hand_written and cell in libraries]
empty = []
for cell in cells:
    if cell in hand_written or cell in libraries:
        continue
    if any(instance.pins for instance in netlist.instances.values() if instance.cell == cell):
        sys.exit(f"cell_models: no model of {cell}")
    empty.append(cell)

script = [f"read_liberty -ignore_miss_func {path}" for path in sorted(set(libraries[cell] for cell in from_liberty))]
script.append("select " + " ".join(from_liberty))
script.append(f"write_verilog -noattr -selected {arguments.output}")
subprocess.run(["yosys", "-q", "-p", "; ".join(script)], check=True)

with open(arguments.output) as handle:
    text = handle.read()

# read_liberty drops a cell whose function it cannot read, and leaves out an output that has none
written = set(re.findall(r"^module\s+(\w+)", text, re.M))
missing = sorted(set(from_liberty) - written)
if missing:
    sys.exit(f"cell_models: Yosys wrote no model of {' '.join(missing)}")
for module, body in re.findall(r"^module\s+(\w+)(.*?)^endmodule", text, re.M | re.S):
    for output in re.findall(r"^\s*output\s+(\w+);", body, re.M):
        if not re.search(rf"^\s*assign\s+{output}\s*=", body, re.M):
            sys.exit(f"cell_models: {module}.{output} has no function")

with open(arguments.output, "a") as handle:
    for cell in empty:
        handle.write(f"\nmodule {cell}();\nendmodule\n")
print(f"cell_models: {len(written)} from Liberty, {len(empty)} empty, {len(set(cells) & hand_written)} hand-written")
