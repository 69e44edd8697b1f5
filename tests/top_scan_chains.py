import argparse
import collections
import re
import sys

import netlist
import scan_chains

PARTITIONS = 8
THROUGH_CHAINS = 16
PARTITION = re.compile(r"^u_part(\d+)/")
PHASE_FLOP = re.compile(r"u_shift_flop(\d)$")
TEST_CLOCKS = re.compile(r"^u_test_clocks[/.]")
MUX_PINS = {"A1", "A2", "B1", "B2"}


# CLOCK SOURCES
# A clock mux is an AO22 with clk0 on A1 and clk1 on B1. Following B1 gives
# the source in shift (a phase flop), following A1 the functional clock port.
class ClockSources:
    def __init__(self, design):
        self.design = design
        self.cache = {}

    def driver(self, net):
        top = self.design.modules[self.design.top]
        for member in self.design.net_members(net):
            if isinstance(member, tuple):
                if top.directions.get(member[1]) == "input":
                    return member
            elif self.design.direction(member) == "output":
                return member
        return None

    def follow(self, net, mux_input):
        key = (net, mux_input)
        if key in self.cache:
            return self.cache[key]
        tree = None
        source = "unresolved"
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                source = "undriven"
                break
            if isinstance(driver, tuple):
                source = driver[1]
                break
            cell = self.design.cell(driver.instance)
            if "GCLK" in cell.pins:
                step = "CLK"
            elif cell.repeater_inversion() is not None:
                step = cell.inputs()[0]
            elif MUX_PINS <= set(cell.pins) and not cell.sequential:
                tree = tree or driver.name()
                step = mux_input
            else:
                source = driver.name()
                break
            net = self.design.pin_net(driver.path, driver.instance, step)
            if net is None:
                source = "constant"
                break
        self.cache[key] = (tree, source)
        return tree, source

    def describe(self, pin):
        net = self.design.pin_net(pin.path, pin.instance, "CLK")
        if net is None:
            return None, None, "constant"
        tree, shift_source = self.follow(net, "B1")
        _, function_source = self.follow(net, "A1")
        match = PHASE_FLOP.search(shift_source)
        phase = int(match.group(1)) if match else None
        return tree, phase, function_source


def partition_of(name):
    match = PARTITION.match(name)
    return f"u_part{match.group(1)}" if match else "top"


# A pin for OpenSTA: hierarchy levels joined by '/', and within a name the
# dividers and brackets escaped.
def tcl_pin(pin, pin_name):
    names = [frame[1].name for frame in pin.path] + [pin.instance.name]
    return "/".join(re.sub(r"([/\[\]])", r"\\\1", name) for name in names) + "/" + pin_name


class TopTrace:
    def __init__(self, design):
        self.design = design
        self.chains = []
        self.clocks = {}
        self.faults = []
        self.missing = []
        self.broken = set()
        self.crossing_rows = []
        self.output_phase = {}
        self.visited = {}
        self.report = []


def trace_top(design):
    top = design.modules[design.top]
    if "scan_in" not in top.ranges:
        raise netlist.NetlistError(f"{design.top} has no scan_in bus")
    chain_count = len(top.bits("scan_in"))
    sources = ClockSources(design)
    result = TopTrace(design)
    chains = result.chains
    clocks = result.clocks
    faults = result.faults
    missing = result.missing
    broken = result.broken
    visited = result.visited

    # CHAINS
    roots = {}
    for chain in range(chain_count):
        elements, inversions, fault = scan_chains.trace_chain(design, chain, visited, roots)
        if fault is not None and not elements:
            missing.append(chain)
            chains.append(None)
            continue
        if fault is not None:
            faults.append(f"chain {chain} {fault}")
            broken.add(chain)
        chains.append((elements, inversions % 2))

    # CLOCKS OF EACH ELEMENT
    for entry in chains:
        if entry is None:
            continue
        for element in entry[0]:
            tree, phase, domain = sources.describe(element.pin)
            clocks[element.name] = ((tree, partition_of(element.name)), phase, domain)
            if phase is None:
                faults.append(f"{element.name} has no shift phase (its clock in shift comes from "
                              f"{sources.follow(design.pin_net(element.pin.path, element.pin.instance, 'CLK'), 'B1')[1]})")

    # CROSSINGS
    # A chain that changes phase needs a lockup latch on the launching tree,
    # and so does one that passes between core and ring trees inside one
    # partition or among the top's own registers. Other meetings of two trees
    # in one phase go without a latch and are left to flat timing, which sees
    # both trees.
    crossing_rows = result.crossing_rows
    segments = collections.defaultdict(dict)
    output_phase = result.output_phase
    for chain, entry in enumerate(chains):
        if entry is None:
            continue
        elements, _ = entry
        previous = None
        launching = None
        latch_trees = []
        for element in elements:
            tree, phase, domain = clocks[element.name]
            if previous is not None and tree != clocks[previous.name][0]:
                kind = "lockup" if previous.kind == "latch" else "direct"
                crossing_rows.append((chain, kind, previous, element))
            previous = element
            if element.kind == "latch":
                latch_trees.append(tree)
                continue
            if launching is not None:
                launch_tree, launch_phase, launch_domain = clocks[launching.name]
                same_level = partition_of(launching.name) == partition_of(element.name)
                needs_latch = launch_phase != phase or (same_level and launch_domain != domain)
                if needs_latch and launch_tree not in latch_trees:
                    faults.append(f"chain {chain} passes from {launching.name} (phase {launch_phase}, {launch_domain}) "
                                  f"to {element.name} (phase {phase}, {domain}) without a lockup latch on the "
                                  "launching tree")
            launching = element
            latch_trees = []
            segments[chain].setdefault(partition_of(element.name), []).append(element)
        output_phase[chain] = clocks[launching.name][1] if launching is not None else None

    # THROUGH CHAINS
    # Top register on phase 0, partitions 0 to 7 in order, top register on
    # phase 3. Each partition must carry the same chain in every copy.
    expected_order = ["top"] + [f"u_part{index}" for index in range(PARTITIONS)] + ["top"]
    for chain in range(min(THROUGH_CHAINS, chain_count)):
        entry = chains[chain]
        if entry is None or chain in broken:
            continue
        flops = [element for element in entry[0] if element.kind == "flop"]
        order = []
        for element in flops:
            part = partition_of(element.name)
            if not order or order[-1] != part:
                order.append(part)
        if order != expected_order:
            faults.append(f"chain {chain} passes {' -> '.join(order)}, expected {' -> '.join(expected_order)}")
            continue
        if clocks[flops[0].name][1] != 0:
            faults.append(f"chain {chain} enters on {flops[0].name}, which is not on phase 0")
        if clocks[flops[-1].name][1] != 3:
            faults.append(f"chain {chain} leaves from {flops[-1].name}, which is not on phase 3")
        reference = None
        for index in range(PARTITIONS):
            part = f"u_part{index}"
            names = [element.name[len(part) + 1:] for element in segments[chain][part]]
            if reference is None:
                reference = names
            elif names != reference:
                faults.append(f"chain {chain} runs through other flops in {part} than in u_part0")
            phase = {clocks[element.name][1] for element in segments[chain][part]}
            if phase != {index // 2}:
                faults.append(f"chain {chain} shifts {part} on phases {sorted(phase)}, expected {index // 2}")

    # TOP CHAINS
    top_lengths = []
    for chain in range(THROUGH_CHAINS, chain_count):
        entry = chains[chain]
        if entry is None:
            continue
        flops = [element for element in entry[0] if element.kind == "flop"]
        top_lengths.append(len(flops))
        outside = [element.name for element in flops if partition_of(element.name) != "top"]
        if outside:
            faults.append(f"chain {chain} holds {len(outside)} partition flops, first {outside[0]}")
        phases = {clocks[element.name][1] for element in flops}
        if phases != {0}:
            faults.append(f"chain {chain} shifts on phases {sorted(phases, key=str)}, expected 0")
    if top_lengths and max(top_lengths) - min(top_lengths) > 1:
        faults.append(f"the top's own chains differ by {max(top_lengths) - min(top_lengths)} flops")
    if missing:
        if missing == list(range(missing[0], missing[-1] + 1)) and len(missing) > 1:
            names = f"chains {missing[0]} to {missing[-1]} are"
        else:
            names = "chain " + ", ".join(str(chain) for chain in missing) + (" are" if len(missing) > 1 else " is")
        faults.append(f"{names} missing from the netlist: their scan_in reaches no register")

    # COVERAGE
    # Only the reset synchronizers and the phase generator with its retiming
    # flops may stay off the chains, and those sit in u_test_clocks.
    unchained = []
    plain = []
    flop_count = 0
    for path, instance in design.leaves():
        cell = design.cell(instance)
        if cell.state != "ff":
            continue
        flop_count += 1
        name = netlist.full_name(path, instance)
        if name in visited:
            continue
        if TEST_CLOCKS.match(name):
            plain.append(name)
        else:
            unchained.append(f"{name} ({cell.name})")
    if unchained:
        faults.append(f"{len(unchained)} flops are on no chain, first {', '.join(unchained[:4])}")

    # REPORT
    report = result.report
    for chain, entry in enumerate(chains):
        if entry is None:
            report.append(f"Chain {chain:2d}: missing")
            continue
        elements, inverted = entry
        flops = [element for element in elements if element.kind == "flop"]
        latches = len(elements) - len(flops)
        parts = collections.Counter(partition_of(element.name) for element in flops)
        phases = collections.Counter(clocks[element.name][1] for element in flops)
        spread = ", ".join(f"{count} on phase {phase}" for phase, count in sorted(phases.items(), key=str))
        where = f"{parts['top']} top flops" + (f", {len(parts) - 1} partitions" if len(parts) > 1 else "")
        report.append(f"Chain {chain:2d}: {len(flops)} flops ({where}; {spread}), {latches} lockup latches, "
                      f"output {'inverted' if inverted else 'true'}")
    kinds = collections.Counter((kind, partition_of(launch.name) == partition_of(capture.name))
                                for _, kind, launch, capture in crossing_rows)
    report.append(f"Tree crossings: {kinds[('lockup', True)]} through a lockup latch within one level, "
                  f"{kinds[('lockup', False)]} through a lockup latch between levels or partitions, "
                  f"{kinds[('direct', True)] + kinds[('direct', False)]} without a latch in one phase and domain")
    report.append(f"{flop_count} flops in the netlist, {len(visited)} chain elements, {len(plain)} flops of the test "
                  "clocks off the chains")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--elements")
    parser.add_argument("--crossings")
    arguments = parser.parse_args()

    library = netlist.read_library(arguments.liberty, arguments.lef)
    design = netlist.Design(netlist.read_verilog(arguments.netlists), library)
    result = trace_top(design)
    print("\n".join(result.report))

    # OUTPUTS
    if arguments.elements:
        with open(arguments.elements, "w") as stream:
            for chain, entry in enumerate(result.chains):
                if entry is None:
                    continue
                for position, element in enumerate(entry[0]):
                    tree, phase, domain = result.clocks[element.name]
                    stream.write(f"{chain} {position} {element.kind} {element.name} phase={phase} domain={domain} "
                                 f"tree={tree[0]}\n")

    # Launch clock pin and capture data pin of every crossing, for flat timing
    if arguments.crossings:
        with open(arguments.crossings, "w") as stream:
            for chain, kind, launch, capture in result.crossing_rows:
                where = partition_of(capture.name)
                if partition_of(launch.name) != where:
                    where = f"{partition_of(launch.name)}-{where}"
                domains = f"{result.clocks[launch.name][2]}-{result.clocks[capture.name][2]}"
                stream.write(f"{{{chain} {kind} {where} {domains} {{{tcl_pin(launch.pin, 'CLK')}}} "
                             f"{{{tcl_pin(capture.pin, capture.pin.pin)}}}}}\n")

    for fault in result.faults:
        print(f"SCAN TRACE FAIL: {fault}")
    if result.faults:
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError) as error:
        print(f"SCAN TRACE ERROR: {error}", file=sys.stderr)
        sys.exit(2)
