import argparse
import re

from netlist import Netlist

parser = argparse.ArgumentParser(description="scan chains of a netlist, traced from each scan_out back to a scan_in")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--chains", type=int, default=17)
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist)

# drivers that a chain may pass: scan flops (SI to QN, inverting), buffers and inverters
drivers = {}
scan_flops = set()
plain_flops = set()
for instance in netlist.instances.values():
    pins = instance.pins
    if "SI" in pins and "QN" in pins:
        scan_flops.add(instance.name)
        drivers[netlist.resolve(pins["QN"][0])] = (instance, "SI", 1)
    elif re.match(r"DFF[HL]Q", instance.cell):
        plain_flops.add(instance.name)
    elif re.match(r"(BUF|HB\d)", instance.cell) and "A" in pins and "Y" in pins:
        drivers[netlist.resolve(pins["Y"][0])] = (instance, "A", 0)
    elif instance.cell.startswith("INV") and "A" in pins and "Y" in pins:
        drivers[netlist.resolve(pins["Y"][0])] = (instance, "A", 1)

chained = set()
lines = []
for chain in range(arguments.chains):
    start = netlist.resolve(f"scan_in[{chain}]")
    net = netlist.resolve(f"scan_out[{chain}]")
    length = 0
    inversions = 0
    seen = set()
    while net != start and net in drivers and net not in seen:
        seen.add(net)
        instance, pin, inverts = drivers[net]
        if pin == "SI":
            length += 1
            chained.add(instance.name)
        inversions += inverts
        net = netlist.resolve(instance.pins[pin][0])
    if net != start:
        print(f"trace: chain {chain} ends at net {net} after {length} flops, not at scan_in[{chain}]")
    lines.append(f"{chain} {length} {inversions % 2}")
    print(f"trace: chain {chain} length {length} inverted {inversions % 2}")

unchained = len(scan_flops - chained) + len(plain_flops)
print(f"trace: {len(chained)} flops in chains, {unchained} flops outside every chain")
with open(arguments.output, "w") as handle:
    handle.write("\n".join(lines) + f"\n{unchained}\n")
