# Deliberate fault for make check-negative-top: chains 4 and 5 trade places between u_part3 and u_part4, so scan_in[4] reaches scan_out[5].
import sys

import netlist

source, output = sys.argv[1:3]
victim = "u_part4"
width = 16


# Bits of a connection, most significant first
def connection_bits(expression):
    tokens = netlist.tokenize(expression, victim)
    if len(tokens) == 1 and tokens[0][0] == "name":
        return [f"{netlist.escape(tokens[0][1])}[{index}]" for index in range(width - 1, -1, -1)]
    if tokens[0][1] != "{" or tokens[-1][1] != "}":
        raise netlist.NetlistError(f"scan_in of {victim} is neither a bus nor a concatenation: {expression}")
    bits = [""]
    for kind, value in tokens[1:-1]:
        if value == ",":
            bits.append("")
        else:
            bits[-1] += netlist.escape(value) if kind == "name" else value
    if len(bits) != width:
        raise netlist.NetlistError(f"scan_in of {victim} has {len(bits)} bits")
    return bits


with open(source) as stream:
    text = stream.read()
bits = connection_bits(netlist.connection(text, victim, "scan_in"))
bits[width - 1 - 4], bits[width - 1 - 5] = bits[width - 1 - 5], bits[width - 1 - 4]
text, _ = netlist.replace_connection(text, victim, "scan_in", "{" + ", ".join(bits) + "}")
with open(output, "w") as stream:
    stream.write(text)
print(f"scan_in[4] and scan_in[5] of {victim} traded")
