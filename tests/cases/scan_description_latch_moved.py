# Deliberate fault for make check-negative-netlist and check-negative-top: the lockup latch inside partition chain 8 is described one place later, after the flop that follows it, with its position, segments and latch list made to agree, so that only the shift simulation can find it.
import json
import sys

import scan_description

source, output = sys.argv[1:3]

with open(source) as stream:
    description = json.load(stream)
chain = next(chain for chain in description["partition"]["chains"] if chain["chain"] == 8)
elements = chain["elements"]
place = next((index for index, row in enumerate(elements[:-1])
              if row["kind"] == "latch" and elements[index + 1]["kind"] == "flop"), None)
if place is None:
    sys.exit("partition chain 8 has no lockup latch before a flop")

latch = elements[place]
follower = elements[place + 1]
follower_polarity = follower["polarity"]
elements[place], elements[place + 1] = follower, latch
follower["position"], latch["position"] = place, place + 1
latch["polarity"] = follower_polarity
chain["segments"] = scan_description.segments_of(elements, description["cells"])
chain["lockup_latches"] = scan_description.latches_of(elements, description["cells"])

with open(output, "w") as stream:
    stream.write(scan_description.formatted(description) + "\n")
print(f"Lockup latch {latch['instance']} of partition chain 8 described at element {place + 1}, after "
      f"{follower['instance']}, instead of {place}")
