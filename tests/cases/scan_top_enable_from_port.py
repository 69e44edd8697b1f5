# Deliberate fault for make check-negative-top: u_part6 and u_part7 take scan_en from the port instead of the internal scan enable, so they capture on the last phase 3 pulse of every burst.
import sys

import netlist

source, output = sys.argv[1:3]

with open(source) as stream:
    text = stream.read()
for victim in ("u_part6", "u_part7"):
    text, old = netlist.replace_connection(text, victim, "scan_en", "scan_en")
    print(f"scan_en of {victim} taken from the port instead of {old.strip()}")
with open(output, "w") as stream:
    stream.write(text)
