import argparse
import fnmatch
import re
import sys

import netlist

STROBE = "u_mf_counter/strobe*"
REPEATER = "u_mf_counter/u_strobe_rep{}"
MARKER = "u_part*/u_frame_builder/marker_strobe*"
PARTITION = re.compile(r"^(u_part(\d+))/")
PARTITIONS = 8
CYCLES = 2


def is_register(cell):
    return cell.state in ("ff", "latch", "memory")


# The registers whose data inputs the nets reach through combinational cells
def next_registers(design, nets):
    registers = {}
    crossings = set()
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for member in design.net_members(net, crossings):
            if isinstance(member, tuple) or design.direction(member) != "input":
                continue
            cell = design.cell(member.instance)
            if is_register(cell):
                if member.pin == "D" or (cell.state == "memory" and member.pin != "clk"):
                    registers[member.name()] = (member.path, member.instance)
            elif not cell.sequential:
                pending.extend(design.output_nets(member.path, member.instance))
    return registers, crossings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()

    library = netlist.read_library(arguments.liberty, arguments.lef)
    design = netlist.Design(netlist.read_verilog(arguments.netlists), library)

    leaves = {netlist.full_name(path, instance): (path, instance) for path, instance in design.leaves()}
    strobes = [name for name in leaves if fnmatch.fnmatchcase(name, STROBE) and is_register(design.cell(leaves[name][1]))]
    markers = sorted(name for name in leaves if fnmatch.fnmatchcase(name, MARKER))
    if len(strobes) != 1:
        print(f"STROBE FAIL {len(strobes)} registers match {STROBE} in {design.top}")
        return 1
    strobe = strobes[0]
    print(f"Strobe register {strobe} ({leaves[strobe][1].cell}), {len(markers)} marker registers")

    # REGISTER STAGES
    # Every path is followed one cycle past the limit, so that a marker that
    # is also reached late still shows.
    arrivals = {}
    following = {}
    front = [[strobe]]
    for _ in range(CYCLES + 1):
        expanded = []
        for chain in front:
            register = chain[-1]
            if register not in following:
                path, instance = leaves[register]
                following[register] = next_registers(design, design.output_nets(path, instance))
            reached, crossings = following[register]
            for name in reached:
                if name in markers:
                    arrivals.setdefault(name, {}).setdefault(len(chain), (chain + [name], crossings))
                elif name not in chain:
                    expanded.append(chain + [name])
        front = expanded

    # MARKERS
    faults = []
    for marker in markers:
        partition, number = PARTITION.match(marker).groups()
        pin = f"{partition}/mf_strobe"
        if marker not in arrivals:
            faults.append(f"{marker} is not reached within {CYCLES + 1} cycles")
        for cycles, (chain, crossings) in sorted(arrivals.get(marker, {}).items()):
            outside = [name for name in chain[1:] if not name.startswith(partition + "/")]
            shown = outside + [pin] + chain[1 + len(outside):]
            print(f"{partition}: {' -> '.join(shown)}, {cycles} cycles")
            if cycles != CYCLES:
                faults.append(f"{marker} is {cycles} cycles from the strobe register")
            elif chain[1] != REPEATER.format(number):
                faults.append(f"{marker} is reached through {chain[1]}, not {REPEATER.format(number)}")
            if pin not in crossings:
                faults.append(f"{marker} is not reached through {pin}")
    if len(markers) != PARTITIONS:
        faults.append(f"{len(markers)} marker registers match {MARKER}, expected {PARTITIONS}")

    for fault in faults:
        print(f"STROBE FAIL {fault}")
    if faults:
        return 1
    print(f"STROBE PASS: {CYCLES} cycles from the strobe register to all {len(markers)} marker registers")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError) as error:
        print(f"STROBE ERROR: {error}", file=sys.stderr)
        sys.exit(2)
