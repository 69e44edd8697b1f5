import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

import netlist
import scan_chains
import top_scan_chains

PARTITION_CHAINS = 16
SCRIPT = "tests/scan_description.py"
TOP_TREE = re.compile(r"u_(top|pair(\d))_(clk|ring)_mux")
SHIFT_PHASE = re.compile(r"^clk_shift([0-3])$")
SEQUENTIAL = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)|\b(clocked_on|enable)\s*:\s*"([^"]*)"')

CONVENTIONS = {
    "position": "0 is the element that scan_in feeds; elements are listed in shift order",
    "length": "flops in the chain, lockup latches not counted",
    "inverts": "the element's output is the inverse of the bit it stores (QN)",
    "polarity": "1 where the element's output carries the bit that entered at scan_in inverted",
    "path_inverts": "present and true only where the connection into the element inverts",
    "output_inverted": "scan_out carries the bit that entered at scan_in inverted",
    "partition": "a top element that stands for a whole partition chain, whose elements take the next positions "
                 "with their polarity XOR input_polarity",
    "clock": "the clock tree: a partition port (clk, clk_ring), at the top prefixed by the instance (u_part3/clk), "
             "or the top's own tree named by the clock mux output that drives it (top_clk, top_clk_ring, pair_clk[3])",
    "phase": "the shift phase on the clock in shift; a partition chain shifts on the phase that top.partitions "
             "gives its instance",
    "edge": "the clock edge on which the segment's flops shift",
    "transparent_level": "the clock level at which the lockup latch is transparent",
}


class DescriptionError(Exception):
    pass


def shift_phase(phase):
    return None if phase is None else f"clk_shift{phase}"


# CELL TIMING
# The edge of each flop and the transparent level of each latch come from the
# ff and latch groups of the Liberty files.
def clock_behaviour(liberty_paths, cells):
    wanted = set(cells)
    found = {}
    for path in liberty_paths:
        text = netlist.read_text(path)
        if not any(name in text for name in wanted - set(found)):
            continue
        cell = None
        for match in SEQUENTIAL.finditer(text):
            if match.group(1):
                cell = match.group(1)
            elif cell in wanted and cell not in found:
                inverted = "!" in match.group(3) or "'" in match.group(3)
                if match.group(2) == "clocked_on":
                    found[cell] = {"kind": "flop", "edge": "falling" if inverted else "rising"}
                else:
                    found[cell] = {"kind": "latch", "transparent_level": "low" if inverted else "high"}
        if wanted <= set(found):
            break
    missing = sorted(wanted - set(found))
    if missing:
        raise DescriptionError(f"no clock behaviour in the Liberty files for {', '.join(missing)}")
    return found


def element_entry(design, element, position, clock):
    instance = element.pin.instance
    output = scan_chains.connected_outputs(design, element.pin.path, instance)[0][0]
    return {"position": position, "instance": instance.name, "kind": element.kind,
            "cell": design.cell(instance).name, "output": output, "inverts": output.endswith("N"),
            "clock": clock, "polarity": element.parity}


def mark_path_inversions(entries, polarities):
    previous = 0
    for entry, polarity in zip(entries, polarities):
        if polarity != previous ^ entry["inverts"]:
            entry["path_inverts"] = True
        previous = polarity


# SEGMENTS AND LATCHES
# A segment is a run of elements on one clock tree and phase. A lockup latch
# belongs to the segment of its clock, which is the launching one.
def segments_of(rows, behaviour):
    segments = []
    for position, row in enumerate(rows):
        key = (row["clock"], row.get("phase"))
        edge = behaviour[row["cell"]].get("edge")
        last = segments[-1] if segments else None
        if last is None or (last["clock"], last.get("phase")) != key or \
                (edge is not None and last["edge"] is not None and last["edge"] != edge):
            last = {"first": position, "last": position, "clock": row["clock"]}
            if "phase" in row:
                last["phase"] = row["phase"]
            last.update({"edge": edge, "flops": 0, "latches": 0})
            segments.append(last)
        last["last"] = position
        last["edge"] = last["edge"] or edge
        last["flops" if row["kind"] == "flop" else "latches"] += 1
    return segments


def latches_of(rows, behaviour):
    latches = []
    for position, row in enumerate(rows):
        if row["kind"] != "latch":
            continue
        latch = {"position": position, "instance": row["instance"], "clock": row["clock"]}
        if "phase" in row:
            latch["phase"] = row["phase"]
        latch["transparent_level"] = behaviour[row["cell"]].get("transparent_level")
        latches.append(latch)
    return latches


# PARTITION
def describe_partition(design, liberty):
    chains, faults, report = scan_chains.check_partition(design, PARTITION_CHAINS)
    cells = {design.cell(element.pin.instance).name for chain in chains for element in chain.elements}
    behaviour = clock_behaviour(liberty, cells)
    described = []
    for index, chain in enumerate(chains):
        entry = {"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]"}
        if chain.fault is not None:
            entry["fault"] = chain.fault
            described.append(entry)
            continue
        nested = [element.name for element in chain.elements if element.pin.path]
        if nested:
            raise DescriptionError(f"partition chain {index} holds {nested[0]} below the top of the netlist")
        rows = [element_entry(design, element, position, element.root)
                for position, element in enumerate(chain.elements)]
        mark_path_inversions(rows, [element.parity for element in chain.elements])
        entry.update({"length": sum(1 for row in rows if row["kind"] == "flop"),
                      "output_inverted": bool(chain.inverted),
                      "segments": segments_of(rows, behaviour),
                      "lockup_latches": latches_of(rows, behaviour),
                      "elements": rows})
        described.append(entry)
    section = {"module": design.top, "faults": faults, "chains": described}
    return section, behaviour, report


# TOP
def top_tree(mux, domain):
    match = TOP_TREE.search(mux or "")
    if match is None:
        return mux or domain
    port = "clk" if match.group(3) == "clk" else "clk_ring"
    if match.group(1) == "top":
        return f"top_{port}"
    return f"pair_{port}[{match.group(2)}]"


def describe_top(design, partition, liberty, behaviour):
    trace = top_scan_chains.trace_top(design)
    faults = list(trace.faults)
    cells = {design.cell(element.pin.instance).name for entry in trace.chains if entry
             for element in entry[0] if not element.pin.path}
    behaviour.update(clock_behaviour(liberty, cells - set(behaviour)))
    by_order = {}
    for chain in partition["chains"]:
        if "elements" in chain:
            by_order[tuple(row["instance"] for row in chain["elements"])] = chain
    partitions = {}
    clock_faults = {}
    functional = {"clk": "clk_core", "clk_ring": "clk_ring"}

    described = []
    for index, entry in enumerate(trace.chains):
        row = {"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]"}
        described.append(row)
        if entry is None:
            row["fault"] = "missing: scan_in reaches no register"
            continue
        if index in trace.broken:
            row["fault"] = next(fault for fault in trace.faults if fault.startswith(f"chain {index} "))
            continue
        elements, inverted = entry
        listed = []
        expanded = []
        start = 0
        while start < len(elements):
            element = elements[start]
            part = top_scan_chains.partition_of(element.name)
            tree, phase, domain = trace.clocks[element.name]
            if part == "top":
                if element.pin.path:
                    raise DescriptionError(f"top chain {index} holds {element.name} below the top of the netlist")
                item = element_entry(design, element, len(expanded), top_tree(tree[0], domain))
                item["phase"] = shift_phase(phase)
                if item["polarity"] != (expanded[-1]["polarity"] if expanded else 0) ^ item["inverts"]:
                    item["path_inverts"] = True
                listed.append(item)
                expanded.append(item)
                start += 1
                continue

            end = start
            while end < len(elements) and top_scan_chains.partition_of(elements[end].name) == part:
                end += 1
            run = elements[start:end]
            if any(len(element.pin.path) != 1 for element in run):
                raise DescriptionError(f"top chain {index} reaches below {part}")
            local = tuple(element.pin.instance.name for element in run)
            source = by_order.get(local)
            if source is None:
                row["fault"] = f"runs through {len(run)} elements of {part} that form no chain of the partition"
                break
            module = run[0].pin.path[0][1].cell
            input_polarity = run[0].parity ^ source["elements"][0]["polarity"]
            record = partitions.setdefault(part, {"module": module})
            for element, inner in zip(run, source["elements"]):
                _, phase, domain = trace.clocks[element.name]
                if element.parity != input_polarity ^ inner["polarity"]:
                    row["fault"] = f"{element.name} has another polarity than its partition chain gives"
                if functional.get(inner["clock"]) != domain:
                    clock_faults.setdefault((part, inner["clock"]), f"{element.name} is on the partition's "
                                            f"{inner['clock']} but on {domain} at the top")
                if record.setdefault(inner["clock"], shift_phase(phase)) != shift_phase(phase):
                    clock_faults.setdefault((part, inner["clock"]), f"{part} shifts {inner['clock']} on "
                                            f"{record[inner['clock']]} and on {shift_phase(phase)}")
                expanded.append({"instance": element.name, "kind": inner["kind"], "cell": inner["cell"],
                                 "clock": f"{part}/{inner['clock']}", "phase": shift_phase(phase),
                                 "polarity": element.parity})
            listed.append({"position": len(expanded) - len(run), "partition": part, "chain": source["chain"],
                           "elements": len(run), "input_polarity": input_polarity})
            start = end
        if "fault" in row:
            faults.append(f"chain {index} {row['fault']}")
            continue
        row.update({"length": sum(1 for item in expanded if item["kind"] == "flop"),
                    "output_inverted": bool(inverted),
                    "output_phase": shift_phase(trace.output_phase[index]),
                    "segments": segments_of(expanded, behaviour),
                    "lockup_latches": latches_of(expanded, behaviour),
                    "elements": listed})

    faults += list(clock_faults.values())
    section = {"module": design.top, "faults": faults,
               "partitions": dict(sorted(partitions.items(), key=lambda item: int(item[0][6:]))),
               "chains": described}
    return section, trace.report


# FILE FORMAT
# Objects of plain values take one line each, so that every element of a
# chain is one line of the file.
def formatted(value, indent=0):
    plain = (str, int, float, bool, type(None))
    if isinstance(value, plain):
        return json.dumps(value)
    if isinstance(value, dict) and all(isinstance(item, plain) for item in value.values()):
        return json.dumps(value)
    if isinstance(value, list) and all(isinstance(item, plain) for item in value):
        return json.dumps(value)
    inner = "  " * (indent + 1)
    if isinstance(value, dict):
        items = [f"{inner}{json.dumps(key)}: {formatted(item, indent + 1)}" for key, item in value.items()]
        return "{\n" + ",\n".join(items) + "\n" + "  " * indent + "}"
    items = [inner + formatted(item, indent + 1) for item in value]
    return "[\n" + ",\n".join(items) + "\n" + "  " * indent + "]"


def file_sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def repository_state():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, capture_output=True, text=True,
                                check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise DescriptionError(f"cannot read the commit: {error}")
    return commit, bool(changes)


def write(arguments):
    library = netlist.read_library(arguments.liberty, arguments.lef)
    partition_design = netlist.Design(netlist.read_verilog([arguments.partition]), library)
    partition, behaviour, partition_report = describe_partition(partition_design, arguments.liberty)
    sources = {"partition": {"netlist": arguments.partition, "written_from": arguments.partition_source,
                             "sha1": file_sha1(arguments.partition)}}

    # A top that cannot be traced is described by its fault, so that the
    # partition's check still runs before the top exists.
    top = None
    top_report = []
    if arguments.top:
        sources["top"] = {"netlist": arguments.top, "written_from": arguments.top_source,
                          "sha1": file_sha1(arguments.top)}
        try:
            top_design = netlist.Design(netlist.read_verilog([arguments.top, arguments.partition]), library)
            top, top_report = describe_top(top_design, partition, arguments.liberty, behaviour)
        except (netlist.NetlistError, DescriptionError) as error:
            top = {"module": None, "faults": [f"the top netlist cannot be described: {error}"], "chains": []}

    commit, changes = repository_state()
    description = {
        "generated": {
            "note": f"Generated by {SCRIPT} from the netlists below; do not edit. The scan shift simulations "
                    "read their chains from it, and make scan-description copies it into runs/.",
            "script": SCRIPT,
            "commit": commit,
            "uncommitted_changes": changes,
            "netlists": sources,
        },
        "conventions": CONVENTIONS,
        "cells": {name: behaviour[name] for name in sorted(behaviour)},
        "partition": partition,
        "top": top,
    }
    with open(arguments.output, "w") as stream:
        stream.write(formatted(description) + "\n")

    print("\n".join(["Partition:"] + partition_report))
    if top_report:
        print("\n".join(["Top:"] + top_report))
    faults = [f"partition: {fault}" for fault in partition["faults"]]
    if top is not None:
        faults += [f"top: {fault}" for fault in top["faults"]]
    for fault in faults:
        print(f"SCAN TRACE FAIL: {fault}")
    print(f"Scan description written to {arguments.output}")
    return 1 if faults else 0


# DESCRIPTION RULES
# The benches simulate the lengths, polarities, output phases and the order of
# the elements. The segments, the latch lists and the inversions are summaries
# of the order, so they are checked against it here.
def expand(description, level, chain):
    if level == "partition":
        return [dict(row, local=row["instance"]) for row in chain["elements"]]
    partition_chains = {row["chain"]: row for row in description["partition"]["chains"]}
    phases = description["top"]["partitions"]
    rows = []
    for item in chain["elements"]:
        if "partition" not in item:
            rows.append(dict(item, module=description["top"]["module"], local=item["instance"]))
            continue
        part = item["partition"]
        source = partition_chains.get(item["chain"])
        if source is None or "elements" not in source:
            raise DescriptionError(f"chain {chain['chain']} refers to partition chain {item['chain']}, "
                                   "which is not described")
        if len(source["elements"]) != item["elements"]:
            raise DescriptionError(f"chain {chain['chain']} takes {item['elements']} elements of partition chain "
                                   f"{item['chain']}, which has {len(source['elements'])}")
        for inner in source["elements"]:
            row = dict(inner, position=item["position"] + inner["position"], instance=f"{part}/{inner['instance']}",
                       module=phases[part]["module"], local=inner["instance"], partition=part,
                       clock=f"{part}/{inner['clock']}", phase=phases[part].get(inner["clock"]),
                       polarity=inner["polarity"] ^ item["input_polarity"])
            if row["position"] == item["position"]:
                row.pop("path_inverts", None)
                if row["polarity"] != (rows[-1]["polarity"] if rows else 0) ^ row["inverts"]:
                    row["path_inverts"] = True
            rows.append(row)
    return rows


def consistency(description, level, chain, rows):
    faults = []
    behaviour = description["cells"]
    name = f"chain {chain['chain']}"
    previous = 0
    for index, row in enumerate(rows):
        if row["position"] != index:
            faults.append(f"{name}: {row['instance']} is listed at position {row['position']}, in place {index}")
            break
        if row["polarity"] != previous ^ row["inverts"] ^ row.get("path_inverts", False):
            faults.append(f"{name}: the polarity of {row['instance']} does not follow from its inversion")
            break
        if row["kind"] != behaviour.get(row["cell"], {}).get("kind", row["kind"]):
            faults.append(f"{name}: {row['instance']} is a {row['kind']} of cell {row['cell']}")
        previous = row["polarity"]
    if segments_of(rows, behaviour) != chain["segments"]:
        faults.append(f"{name}: its segments are not the runs of its elements' clocks")
    if latches_of(rows, behaviour) != chain["lockup_latches"]:
        listed = [(latch["instance"], latch["position"]) for latch in chain["lockup_latches"]]
        found = [(latch["instance"], latch["position"]) for latch in latches_of(rows, behaviour)]
        faults.append(f"{name}: its lockup latches {listed} are not those of its elements {found}")
    for segment in chain["segments"]:
        if segment["flops"] and segment["edge"] != "rising":
            faults.append(f"{name}: segment from {segment['first']} shifts on the {segment['edge']} edge, "
                          "which the benches do not model")
    if level == "top" and not all(SHIFT_PHASE.match(row.get("phase") or "") for row in rows):
        faults.append(f"{name}: an element has no shift phase")
    return faults


def verilog_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


# PARTITION BENCH TABLE
def partition_table(path, source, chains):
    lines = [f"// Generated by {SCRIPT} from {source}; do not edit.", "task automatic load_chain_table;"]
    for chain, rows in chains:
        index = chain["chain"]
        latches = "".join("1" if row["kind"] == "latch" else "0" for row in reversed(rows))
        polarities = "".join(str(row["polarity"]) for row in reversed(rows))
        lines += [f"  chain_length[{index}] = {chain['length']};",
                  f"  chain_inverted[{index}] = 1'b{int(chain['output_inverted'])};",
                  f"  element_count[{index}] = {len(rows)};",
                  f"  element_latch[{index}] = {len(rows)}'b{latches};",
                  f"  element_polarity[{index}] = {len(rows)}'b{polarities};"]
        lines += [f"  element_name[{index}][{row['position']}] = {verilog_string(row['instance'])};" for row in rows]
    lines += ["endtask", "", "task automatic read_elements;"]
    for chain, rows in chains:
        for row in rows:
            lines.append(f"  element_value[{chain['chain']}][{row['position']}] = "
                         f"dut.{netlist.escape(row['local'])}.{row['output']};")
    lines.append("endtask")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# TOP BENCH TABLE
# The bench reads each element through a probe module bound into
# fxm_partition and one bound into the top, which copy the elements' outputs
# into a package. A reference from the bench into each partition copy would
# make Verilator build the partition eight times. Probe bits are numbered by
# name, so that a description that only reorders elements keeps the probes.
def top_table(folder, source, chains, chain_count, top_module):
    probes = {}
    for _, rows in chains:
        for row in rows:
            reference = f"{netlist.escape(row['local'])}.{row['output']}"
            probes.setdefault(row["module"], set()).add(reference)
    numbered = {module: {reference: bit for bit, reference in enumerate(sorted(references))}
                for module, references in probes.items()}
    width = max((len(references) for references in numbered.values()), default=1)
    header = f"// Generated by {SCRIPT} from {source}; do not edit."
    instances = sum(1 if module == top_module else 8 for module in numbered)

    lines = [header, "package fxm_scan_probe;", "",
             f"  logic [{width - 1}:0] bits [{instances}];",
             f"  string name [{instances}];",
             "  int count = 0;", "",
             "  function automatic int enroll(string path);",
             "    name[count] = path;",
             "    count++;",
             "    return count - 1;",
             "  endfunction", "", "endpackage", ""]
    for module, references in sorted(numbered.items()):
        lines += [f"module {module}_scan_probe;", "",
                  f"  logic [{width - 1}:0] contents = '0;",
                  "  int slot = -1;", ""]
        for reference, bit in sorted(references.items(), key=lambda item: item[1]):
            lines.append(f"  assign contents[{bit}] = {reference};")
        lines += ["",
                  "  initial begin",
                  "    slot = fxm_scan_probe::enroll($sformatf(\"%m\"));",
                  "    fxm_scan_probe::bits[slot] = contents;",
                  "  end", "",
                  "  always @(contents) begin",
                  "    if (slot >= 0) begin",
                  "      fxm_scan_probe::bits[slot] = contents;",
                  "    end",
                  "  end", "",
                  "endmodule", "",
                  f"bind {module} {module}_scan_probe scan_probe ();", ""]
    with open(os.path.join(folder, "fxm_scan_top_probes.sv"), "w") as stream:
        stream.write("\n".join(lines))

    table = os.path.join(folder, "chains.tab")
    lines = []
    segments = 1
    for chain, rows in chains:
        index = chain["chain"]
        output_phase = SHIFT_PHASE.match(chain["output_phase"] or "")
        lines.append(f"chain {index} {chain['length']} {int(chain['output_inverted'])} "
                     f"{output_phase.group(1) if output_phase else -1}")
        flop = 0
        previous = None
        starts = 0
        for row in rows:
            where = row.get("partition", "top")
            if row["kind"] == "flop" and where != previous:
                lines.append(f"segment {index} {flop} {where}")
                previous = where
                starts += 1
            probe = f"fxm_scan_top_tb.dut.{row['partition']}.scan_probe" if "partition" in row else \
                "fxm_scan_top_tb.dut.scan_probe"
            bit = numbered[row["module"]][f"{netlist.escape(row['local'])}.{row['output']}"]
            phase = SHIFT_PHASE.match(row["phase"]).group(1)
            if row["kind"] == "flop":
                lines.append(f"flop {index} {flop} {row['polarity']} {probe} {bit} {phase}")
                flop += 1
            else:
                lines.append(f"latch {index} {flop - 1} {row['polarity']} {probe} {bit} {row['instance']}")
        segments = max(segments, starts)
    with open(table, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    longest = max((max(chain["length"], sum(1 for row in rows if row["kind"] == "flop")) for chain, rows in chains),
                  default=1)
    latches = max((sum(1 for row in rows if row["kind"] == "latch") for _, rows in chains), default=1)
    sizes = [header,
             f"localparam int CHAINS = {chain_count};",
             f"localparam int LONGEST = {max(longest, 1)};",
             f"localparam int LATCHES = {max(latches, 1)};",
             f"localparam int SEGMENTS = {segments};",
             f"localparam string TABLE = \"{table}\";"]
    with open(os.path.join(folder, "fxm_scan_top_sizes.svh"), "w") as stream:
        stream.write("\n".join(sizes) + "\n")


def tables(arguments):
    with open(arguments.description) as stream:
        description = json.load(stream)
    section = description.get(arguments.level)
    if section is None:
        print(f"SCAN DESCRIPTION FAIL: {arguments.description} does not describe the {arguments.level}")
        return 1
    generated = description["generated"]["netlists"].get(arguments.level, {})
    print(f"Scan description of the {arguments.level} from {generated.get('netlist')} "
          f"(written from {generated.get('written_from')}), commit {description['generated']['commit'][:7]}")

    faults = [f"SCAN TRACE FAIL: {fault}" for fault in section["faults"]]
    chains = []
    for chain in section["chains"]:
        if "elements" not in chain:
            print(f"Chain {chain['chain']:2d}: not described ({chain.get('fault')})")
            continue
        try:
            rows = expand(description, arguments.level, chain)
        except (DescriptionError, KeyError) as error:
            faults.append(f"SCAN DESCRIPTION FAIL: {error}")
            continue
        faults += [f"SCAN DESCRIPTION FAIL: {fault}" for fault in consistency(description, arguments.level, chain, rows)]
        chains.append((chain, rows))
        latches = sum(1 for row in rows if row["kind"] == "latch")
        print(f"Chain {chain['chain']:2d}: {chain['length']} flops, {latches} lockup "
              f"{'latch' if latches == 1 else 'latches'}, {len(chain['segments'])} "
              f"{'segment' if len(chain['segments']) == 1 else 'segments'}, "
              f"output {'inverted' if chain['output_inverted'] else 'true'}")

    if not chains:
        faults.append("SCAN DESCRIPTION FAIL: no chain to simulate")
    elif arguments.level == "partition":
        partition_table(os.path.join(arguments.folder, "fxm_scan_chains.svh"), arguments.description, chains)
    else:
        top_table(arguments.folder, arguments.description, chains, len(section["chains"]), section["module"])
    for fault in faults:
        print(fault)
    return 1 if faults else 0


# RELEASE COPY
# Only a description that both scan simulations passed on, written from the
# final databases of both levels, goes into runs/. The digest leaves out the
# commit, so that a commit between the two checks does not part them.
def content_digest(description):
    content = dict(description, generated=description["generated"]["netlists"])
    return hashlib.sha1(json.dumps(content, sort_keys=True).encode()).hexdigest()


def digest(arguments):
    with open(arguments.description) as stream:
        print(content_digest(json.load(stream)))
    return 0


def release(arguments):
    with open(arguments.description) as stream:
        description = json.load(stream)
    digest = content_digest(description)
    faults = []
    for level, database in (("partition", arguments.partition_source), ("top", arguments.top_source)):
        section = description.get(level)
        source = description["generated"]["netlists"].get(level, {})
        if section is None:
            faults.append(f"the {level} is not described")
            continue
        if section["faults"]:
            faults.append(f"the {level} has {len(section['faults'])} trace faults, first: {section['faults'][0]}")
        if source.get("written_from") != database:
            faults.append(f"the {level} netlist was written from {source.get('written_from')}, not from {database}")
    for stamp in arguments.passed:
        try:
            with open(stamp) as stream:
                passed = stream.read().split()
        except OSError:
            passed = []
        if digest not in passed:
            faults.append(f"{stamp} does not record a passing simulation of this description")
    if description["generated"]["uncommitted_changes"]:
        print("Note: the description was written from a tree with uncommitted changes")
    for fault in faults:
        print(f"SCAN DESCRIPTION FAIL: {fault}")
    if faults:
        return 1
    with open(arguments.description) as source, open(arguments.output, "w") as target:
        target.write(source.read())
    print(f"{arguments.output} written from {arguments.description} (content digest {digest})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("write")
    command.add_argument("--partition", required=True)
    command.add_argument("--partition-source", help="the database that the partition netlist was written from")
    command.add_argument("--top")
    command.add_argument("--top-source")
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--lef", nargs="+", required=True)
    command.add_argument("--output", required=True)

    command = commands.add_parser("tables")
    command.add_argument("description")
    command.add_argument("--level", choices=("partition", "top"), required=True)
    command.add_argument("--folder", required=True)

    command = commands.add_parser("digest")
    command.add_argument("description")

    command = commands.add_parser("release")
    command.add_argument("description")
    command.add_argument("--partition-source", required=True)
    command.add_argument("--top-source", required=True)
    command.add_argument("--passed", nargs="+", required=True)
    command.add_argument("--output", required=True)

    arguments = parser.parse_args()
    if arguments.command == "write":
        return write(arguments)
    if arguments.command == "tables":
        return tables(arguments)
    if arguments.command == "digest":
        return digest(arguments)
    return release(arguments)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, DescriptionError, OSError, ValueError) as error:
        print(f"SCAN DESCRIPTION ERROR: {error}", file=sys.stderr)
        sys.exit(2)
