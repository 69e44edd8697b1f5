# Deliberate fault for make check-negative-netlist: the middle flop of chain 5 has its scan enable tied low, so it loads its functional input in shift while the traced chain stays intact.
import sys

import netlist

source, elements, output = sys.argv[1:4]

flops = []
with open(elements) as stream:
    for line in stream:
        chain, position, kind, name = line.split()
        if chain == "5" and kind == "flop":
            flops.append(name)
victim = flops[len(flops) // 2]

with open(source) as stream:
    text = stream.read()
text, _ = netlist.replace_connection(text, victim, "SE", "1'b0")
with open(output, "w") as stream:
    stream.write(text)
print(f"Scan enable of {victim} tied low")
