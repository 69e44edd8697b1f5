# Deliberate fault for make check-negative-netlist: the first flops of chains 0 and 1 trade scan inputs, so scan_in[0] reaches scan_out[1].
import sys

import netlist

source, elements, output = sys.argv[1:4]

first = {}
with open(elements) as stream:
    for line in stream:
        chain, position, kind, name = line.split()
        if kind == "flop" and chain not in first:
            first[chain] = name

with open(source) as stream:
    text = stream.read()
chain_0_input = netlist.connection(text, first["0"], "SI")
chain_1_input = netlist.connection(text, first["1"], "SI")
text, _ = netlist.replace_connection(text, first["0"], "SI", chain_1_input)
text, _ = netlist.replace_connection(text, first["1"], "SI", chain_0_input)
with open(output, "w") as stream:
    stream.write(text)
print(f"Scan inputs traded between {first['0']} and {first['1']}")
