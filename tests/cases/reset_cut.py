import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../tb/gate"))
from netlist import Netlist, escape

# A copy of a netlist in which the reset input of the gate in front of one valid flop is left floating. The flop
# then keeps its unknown start value through reset, and so must the valid output behind it.
parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--port", default="s0_bvalid")
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist)
outputs = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
drivers = {}
for instance in netlist.instances.values():
    for pin, nets in instance.pins.items():
        if pin in outputs:
            drivers[netlist.resolve(nets[0])] = instance


def is_flop(instance):
    return re.match(r"(SDF|DFF[HL]Q)", instance.cell) is not None


def inputs(instance):
    return [(pin, netlist.resolve(nets[0])) for pin, nets in instance.pins.items() if pin not in outputs and nets]


# nearest valid flop behind the port, through logic but not through the synchronizers
queue = collections.deque([netlist.resolve(arguments.port)])
seen = set()
flop = None
while queue and flop is None:
    net = queue.popleft()
    instance = drivers.get(net)
    if instance is None or instance.name in seen:
        continue
    seen.add(instance.name)
    if is_flop(instance):
        if "valid" in instance.name:
            flop = instance
        continue
    if instance.cell.startswith(("DFFASR", "ICG")):
        continue
    queue.extend(net for _, net in inputs(instance))
if flop is None:
    sys.exit(f"reset_cut: no valid flop behind {arguments.port}")


# the synchronized reset that a net carries, through buffers and inverters
def reset_source(net):
    while not re.search(r"(^|\.)rst_n$", net):
        instance = drivers.get(net)
        if instance is None or not re.match(r"(BUF|HB\d|INV)", instance.cell):
            return None
        net = netlist.resolve(instance.pins["A"][0])
    return net


# the reset input nearest the flop's D pin
queue = collections.deque([drivers.get(netlist.resolve(flop.pins["D"][0]))])
target = None
while queue and target is None:
    instance = queue.popleft()
    if instance is None or is_flop(instance):
        continue
    for pin, net in inputs(instance):
        if reset_source(net):
            target = (instance, pin, instance.pins[pin][0], reset_source(net))
            break
        queue.append(drivers.get(net))
if target is None:
    sys.exit(f"reset_cut: no reset input in front of {flop.name}")
instance, pin, net, reset = target

text = netlist.text
cell_text = text[instance.start:instance.end]
pattern = re.compile(r"\." + pin + r"\(\s*" + re.escape(escape(net).strip()) + r"\s*\)")
cell_text, count = pattern.subn(f".{pin}(reset_cut)", cell_text)
if count != 1:
    sys.exit(f"reset_cut: cannot find {pin} of {instance.name}")
first = min(other.start for other in netlist.instances.values())
text = text[:first] + "wire reset_cut;\n " + text[first:instance.start] + cell_text + text[instance.end:]
with open(arguments.output, "w") as handle:
    handle.write(text)
print(f"reset_cut: {instance.cell} {instance.name} pin {pin} (from {reset}) floats, in front of {flop.name}")
