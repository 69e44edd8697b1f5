import argparse
import collections
import sys

import netlist

Element = collections.namedtuple("Element", "kind name root parity pin")
Chain = collections.namedtuple("Chain", "elements inverted fault")


# The top port that clocks a flop, through clock buffers and clock gates
def clock_root(design, path, instance, roots):
    net = design.pin_net(path, instance, "CLK")
    passed = []
    while net is not None and net not in roots and len(passed) < 64:
        passed.append(net)
        driver = None
        for member in design.net_members(net):
            if isinstance(member, tuple):
                if design.modules[design.top].directions.get(member[1]) == "input":
                    driver = member[1]
            elif design.direction(member) == "output":
                driver = member
        if driver is None or isinstance(driver, str):
            roots[net] = driver or "undriven"
            break
        cell = design.cell(driver.instance)
        if "GCLK" in cell.pins:
            source = "CLK"
        elif cell.repeater_inversion() is not None:
            source = cell.inputs()[0]
        else:
            roots[net] = driver.name()
            break
        net = design.pin_net(driver.path, driver.instance, source)
    root = roots.get(net, "unresolved") if net is not None else "constant"
    for step in passed:
        roots[step] = root
    return root


def trace_chain(design, chain, visited, roots):
    elements = []
    inversions = 0
    net = design.port_net("scan_in", chain)
    while True:
        successors = []
        data_successors = []
        pending = [(net, False)]
        while pending:
            current, inverted = pending.pop()
            for member in design.net_members(current):
                if isinstance(member, tuple):
                    if member[1] == "scan_out" and design.modules[design.top].directions.get("scan_out") == "output":
                        successors.append(("end", member[2], inverted))
                    continue
                if design.direction(member) != "input":
                    continue
                cell = design.cell(member.instance)
                if cell.state == "ff" and member.pin == "SI":
                    successors.append(("flop", member, inverted))
                elif cell.state == "ff" and member.pin == "D" and "SI" not in cell.pins:
                    data_successors.append(("flop", member, inverted))
                elif cell.state == "latch" and member.pin == "D":
                    successors.append(("latch", member, inverted))
                else:
                    inversion = cell.repeater_inversion()
                    if inversion is not None:
                        for output in design.output_nets(member.path, member.instance):
                            pending.append((output, inverted != inversion))

        # A plain flop is a chain element only where nothing else continues
        # the chain, as for a register that the RTL puts in the scan path.
        if not successors and len(data_successors) == 1:
            successors = data_successors
        if not successors:
            return elements, inversions, f"ends after {len(elements)} elements without reaching a scan output"
        if len(successors) > 1:
            names = ", ".join(describe(item) for item in successors[:4])
            return elements, inversions, f"forks after {len(elements)} elements into {names}"

        kind, target, inverted = successors[0]
        inversions += inverted
        if kind == "end":
            if target != chain:
                return elements, inversions, f"ends at scan_out[{target}]"
            return elements, inversions, None

        name = target.name()
        if name in visited:
            return elements, inversions, f"reaches {name} a second time (also on chain {visited[name]})"
        visited[name] = chain
        outputs = connected_outputs(design, target.path, target.instance)
        if len(outputs) != 1:
            return elements, inversions, f"{name} has {len(outputs)} connected outputs"
        pin, net = outputs[0]
        inversions += pin.endswith("N")
        root = clock_root(design, target.path, target.instance, roots)
        elements.append(Element(kind, name, root, inversions % 2, target))


# Output pins in use, with their nets. A QN output inverts the stored bit.
def connected_outputs(design, path, instance):
    outputs = []
    for pin in design.cell(instance).outputs():
        net = design.pin_net(path, instance, pin)
        if net is not None:
            outputs.append((pin, net))
    return outputs


def describe(item):
    kind, target, _ = item
    if kind == "end":
        return f"scan_out[{target}]"
    return f"{target.name()}/{target.pin}"


def escaped_path(path, instance):
    names = [frame[1].name for frame in path] + [instance.name]
    return ".".join(netlist.escape(name) for name in names)


def write_memories(path, source, memories):
    lines = [f"// Generated by tests/scan_chains.py from {source}.", "task automatic preset_memories;"]
    for memory in memories:
        lines.append(f"  dut.{memory}.rd_out = random_word();")
    lines.append("endtask")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# CHAIN RULES
# A chain that passes between clock trees needs a lockup latch on the
# launching clock, and every chain ends in one.
def check_partition(design, count):
    visited = {}
    roots = {}
    chains = []
    faults = []
    report = []
    lengths = []
    for chain in range(count):
        elements, inverted, fault = trace_chain(design, chain, visited, roots)
        chains.append(Chain(elements, inverted % 2, fault))
        if fault is not None:
            faults.append(f"chain {chain} {fault}")
        elif not elements or elements[-1].kind != "latch":
            faults.append(f"chain {chain} does not end in a lockup latch")

        crossings = 0
        launching = None
        latch_clocks = []
        for kind, name, root, _, _ in elements:
            if kind == "latch":
                latch_clocks.append(root)
                continue
            if launching is not None and root != launching:
                crossings += 1
                if launching not in latch_clocks:
                    faults.append(f"chain {chain} passes from {launching} to {root} at {name} without a lockup latch on {launching}")
            launching = root
            latch_clocks = []
        if launching is not None and latch_clocks and launching not in latch_clocks:
            faults.append(f"chain {chain} ends in a lockup latch on {latch_clocks[-1]} after a flop on {launching}")

        flops = collections.Counter(element.root for element in elements if element.kind == "flop")
        latches = sum(1 for element in elements if element.kind == "latch")
        lengths.append(sum(flops.values()))
        clocks = ", ".join(f"{number} on {root}" for root, number in sorted(flops.items()))
        latch_count = f"{latches} lockup latch" if latches == 1 else f"{latches} lockup latches"
        crossing_count = f"{crossings} clock crossing" if crossings == 1 else f"{crossings} clock crossings"
        state = "output inverted" if inverted % 2 else "output true"
        report.append(f"Chain {chain:2d}: {lengths[-1]} flops ({clocks}), {latch_count}, {crossing_count}, {state}")

    # COVERAGE
    scan_flops = 0
    unchained = []
    for path, instance in design.leaves():
        cell = design.cell(instance)
        if cell.state != "ff":
            continue
        scan_flops += 1
        name = netlist.full_name(path, instance)
        if name not in visited:
            unchained.append(f"{name} ({cell.name})")
    if unchained:
        faults.append(f"{len(unchained)} flops are on no chain, first {', '.join(unchained[:5])}")

    shortest = min(lengths)
    longest = max(lengths)
    report.append(f"Chain lengths {shortest} to {longest} flops over {count} chains, {scan_flops} flops in the netlist")
    if longest - shortest > 1:
        faults.append(f"chain lengths differ by {longest - shortest} flops")
    return chains, faults, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--memories", help="the bench's task that presets the banks' read registers")
    parser.add_argument("--elements")
    arguments = parser.parse_args()

    library = netlist.read_library(arguments.liberty, arguments.lef)
    design = netlist.Design(netlist.read_verilog(arguments.netlists), library)
    chains, faults, report = check_partition(design, arguments.chains)
    print("\n".join(report))

    if arguments.memories:
        memories = [escaped_path(path, instance) for path, instance in design.leaves()
                    if design.cell(instance).lef_class == "BLOCK" and "rd_out" in instance.connections]
        write_memories(arguments.memories, " ".join(arguments.netlists), memories)

    if arguments.elements:
        with open(arguments.elements, "w") as stream:
            for chain, entry in enumerate(chains):
                for position, element in enumerate(entry.elements):
                    stream.write(f"{chain} {position} {element.kind} {element.name}\n")

    for fault in faults:
        print(f"SCAN TRACE FAIL: {fault}")
    if faults:
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError) as error:
        print(f"SCAN TRACE ERROR: {error}", file=sys.stderr)
        sys.exit(2)
