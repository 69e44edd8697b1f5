# Deliberate fault for make check-negative-netlist: a register between the strobe repeater and the mf_strobe pin of u_part3 makes its strobe path three cycles long.
import sys

import netlist

source, output = sys.argv[1:3]

with open(source) as stream:
    text = stream.read()
text, strobe = netlist.replace_connection(text, "u_part3", "mf_strobe", "strobe_fault_delayed")
_, end = netlist.instance_span(text, "u_part3")
register = ("\n  DFFHQNx2_ASAP7_75t_R strobe_fault_register (.CLK(clk_core), .D(strobe_fault_inverted), .QN(strobe_fault_delayed));"
            f"\n  INVx1_ASAP7_75t_R strobe_fault_inverter (.A({strobe}), .Y(strobe_fault_inverted));")
text = text[:end] + register + text[end:]
with open(output, "w") as stream:
    stream.write(text)
print(f"Register added between {strobe.strip()} and u_part3/mf_strobe")
