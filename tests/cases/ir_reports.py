# Deliberate faults for make check-ir-fault: sign-off reports with set drops, written from a real report so that they keep its format. The clean set is within the budget, top_func_raised.json puts the top's VSS drop past it, and top_shift_no_ir.json has lost its ir check.
import copy
import json
import re
import sys

template_path, folder = sys.argv[1:3]

with open(template_path) as stream:
    template = json.load(stream)
supply_mv = None
for item in template["checks"]["ir"]["items"]:
    match = re.match(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item["text"])
    supply_mv = float(match.group(3)) * 100.0 / float(match.group(1))


def report(mode, drops):
    result = copy.deepcopy(template)
    for item in result["checks"]["power"]["items"]:
        if item["name"] == "total":
            item["text"] = re.sub(r"mode \w+", f"mode {mode}", item["text"])
    for item in result["checks"]["ir"]["items"]:
        rail = item["name"].split("/")[1]
        millivolts = drops[rail]
        item["text"] = f"{100.0 * millivolts / supply_mv:.5g} % (at most 2.0), {millivolts:.2f} mV at fault_case (0.0, 0.0)"
        item["status"] = "pass"
    return result


def write(name, content):
    with open(f"{folder}/{name}", "w") as stream:
        json.dump(content, stream, indent=1)


partition = {"VDD": 2.0, "VSS": 2.0}
top = {"VDD": 10.0, "VSS": 10.0}
write("partition_func.json", report("func", partition))
write("partition_shift.json", report("shift", partition))
write("top_func.json", report("func", top))
write("top_shift.json", report("shift", top))
write("top_func_raised.json", report("func", {"VDD": 10.0, "VSS": 14.0}))
no_ir = report("shift", top)
del no_ir["checks"]["ir"]
write("top_shift_no_ir.json", no_ir)
print(f"Reports written to {folder}, supply {supply_mv:.1f} mV")
