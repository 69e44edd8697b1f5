# Deliberate fault for make check-negative-netlist: partition chain 5 is described one flop longer than it is, with its elements left as they are.
import json
import sys

import scan_description

source, output = sys.argv[1:3]

with open(source) as stream:
    description = json.load(stream)
chain = next(chain for chain in description["partition"]["chains"] if chain["chain"] == 5)
chain["length"] += 1

with open(output, "w") as stream:
    stream.write(scan_description.formatted(description) + "\n")
print(f"Partition chain 5 described with {chain['length']} flops")
