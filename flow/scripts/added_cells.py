import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift", "capture")


class CheckFailed(Exception):
    pass


# CAUSES
# Each added cell is recognised by its instance name, as the flow's scripts
# and the tools name them. Taps, end caps and fill are also held to their
# masters, and any other name is listed under its own row.
LOGIC_CAUSES = [
    ("input_ports", "Input port buffers", r"input\d+",
     "``input<n>``, named by buffer_ports (global placement)"),
    ("output_ports", "Output port buffers", r"output\d+",
     "``output<n>``, named by buffer_ports (global placement)"),
    ("bare_ports", "Buffers of the ports that buffer_ports passes over", r"port_buffer_\w+",
     "``port_buffer_<port>``, global_place.tcl"),
    ("port_delays", "Clock buffers of early port registers (ECO)", r"port_delay_\d+_\d+",
     "``port_delay_<round>_<n>``, eco_fixes.tcl"),
    ("electrical", "Electrical repair buffers", r"(wire|load_slew|max_cap|max_length|fanout)\d+",
     "``wire``, ``load_slew``, ``max_cap``, ``max_length``, ``fanout`` and a number, named by repair_design"),
    ("scan_enable", "Scan-enable tree", r"scan_en_int_tree\d+_\d+",
     "``scan_en_int_tree<level>_<n>``, place.tcl"),
    ("lockups", "Lockup latches of the top's chains", r"scan_lockup_(out|tree)_\d+",
     "``scan_lockup_out_<chain>`` and ``scan_lockup_tree_<chain>``, stitch.tcl"),
    ("ties", "Tie cells beside far constant pins (ECO)", r"tie_eco_\d+",
     "``tie_eco_<n>``, eco_fixes.tcl"),
    ("trunks", "Clock trunks, taps and port roots of the top's trees",
     r"(top_clk|pair_clk)\w*|clk_(core|ring)_root",
     "``top_clk*``, ``pair_clk*``, ``clk_core_root``, ``clk_ring_root``, cts.tcl"),
    ("phase_replicas", "Replicas of the pair test muxes on the ring muxes' shift phase, with their ties",
     r"pair\d_ring_phase(_high|_low)?",
     "``pair<k>_ring_phase``, ``pair<k>_ring_phase_high``, ``pair<k>_ring_phase_low``, cts.tcl"),
    ("selects", "Repeaters of test_mode to the clock-mux selects", r"test_mode_select_\d+",
     "``test_mode_select_<n>``, cts.tcl"),
    ("clock_tree", "Clock-tree buffers below the taps", r"(clkbuf|clkload|delaybuf)_\w+",
     "``clkbuf_*``, named by clock_tree_synthesis"),
    ("test_clock", "Buffer of the test-clock registers (ECO)", r"test_clock_registers\d*",
     "``test_clock_registers``, eco_fixes.tcl, with the number that insert_buffer appends"),
    ("hold", "Hold buffers", r"hold\d+",
     "``hold<n>``, named by repair_timing -hold"),
    ("setup", "Setup repair buffers and clones", r"(rebuffer|split|clone)\d+",
     "``rebuffer``, ``split``, ``clone`` and a number, named by repair_timing -setup"),
]

PHYSICAL_CAUSES = [
    ("taps", "Tap cells", r"TAP_TAPCELL_ROW_\w+", r"TAPCELL_\w+",
     "``TAP_TAPCELL_ROW_*`` on a TAPCELL master, tapcell (floorplan)"),
    ("end_caps", "End caps", r"PHY_EDGE_ROW_\w+", r"TAPCELL_\w+",
     "``PHY_EDGE_ROW_*`` on a TAPCELL master, tapcell (floorplan)"),
    ("decaps", "Decap fill", r"FILLER_\d+_\d+", r"DECAPx\d+_\w+",
     "``FILLER_*`` on a DECAP master, filler_placement (final)"),
    ("fillers", "Filler cells", r"FILLER_\d+_\d+", r"FILLER(xp5)?_\w+",
     "``FILLER_*`` on a FILLER master, filler_placement (final)"),
]

# The hold stages before the route, in the order of the flow, each with both
# corners loaded.
ROUTE_HOLD_STAGES = [
    ("clock tree repair", "cts_repair", "func"),
    ("mode hold", "hold_shift", "shift"),
    ("mode hold", "hold_capture", "capture"),
    ("mode hold", "hold_func", "func"),
]


# SYNTHESIZED NETLIST
# The netlist keeps the hierarchy, so the leaf instances are collected from
# fxm_top down, with the same dividers as the flat layout.
INSTANCE = re.compile(r"^\s+(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")


def plain(name):
    return name.replace("\\", "")


def synthesized_instances(path):
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    modules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                name = plain(line.split()[1].split("(")[0])
                current = modules.setdefault(name, [])
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match:
                    current.append((plain(match.group(1)), plain(match.group(2))))
    if "fxm_top" not in modules:
        raise CheckFailed(f"{path} has no module fxm_top")
    leaves = set()

    def walk(module, prefix):
        for kind, name in modules[module]:
            if kind in modules:
                walk(kind, f"{prefix}{name}/")
            else:
                leaves.add(prefix + name)

    walk("fxm_top", "")
    if not leaves:
        raise CheckFailed(f"{path} gives fxm_top no instances")
    return leaves


# FINAL LAYOUT
def layout_components(path):
    if not path.is_file():
        raise CheckFailed(f"{path} is missing")
    components = {}
    declared = None
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if fields and fields[0] == "-":
                components[plain(fields[1])] = fields[2]
    if declared is None:
        raise CheckFailed(f"{path} has no COMPONENTS section")
    if len(components) != declared:
        raise CheckFailed(f"{path} declares {declared} components and lists {len(components)}")
    return components


# CELL SIZES
def cell_areas(paths):
    areas = {}
    for path in paths:
        if not path.is_file():
            raise CheckFailed(f"LEF {path} is missing")
        macro = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    areas[macro] = float(fields[1]) * float(fields[3])
    return areas


# STAGE LOGS
# A repair reports itself in a table and in a summary line. The summary is
# printed only when something was inserted, so a table whose final row counts
# buffers must come with its summary, and the two must agree.
HOLD_HEADER = re.compile(r"^Iteration \| Resized \| Buffers \| Cloned Gates")
DESIGN_HEADER = re.compile(r"^Iteration \|\s+Area\s+\| Resized \| Buffers \| Nets repaired")
SETUP_HEADER = re.compile(r"^\s*Iter\s+\| Removed \| Resized \| Inserted \| Cloned")
TABLE_ROW = re.compile(r"^\s*(\d+\*?|final) \|")
HOLD_FOUND = re.compile(r"\[INFO RSZ-0046\] Found (\d+) endpoints with hold violations")
HOLD_INSERTED = re.compile(r"\[INFO RSZ-0032\] Inserted (\d+) hold buffers")
HOLD_CLEAN = re.compile(r"\[INFO RSZ-0033\] No hold violations found")
DESIGN_INSERTED = re.compile(r"\[INFO RSZ-0038\] Inserted (\d+) buffers in (\d+) nets")
SETUP_CLEAN = re.compile(r"\[INFO RSZ-0098\] No setup violations found")

TABLE_COLUMNS = {
    "hold": {"resized": 1, "buffers": 2},
    "design": {"resized": 2, "buffers": 3},
    "setup": {"removed": 1, "resized": 2, "buffers": 3, "cloned": 4},
}


class Repair:
    def __init__(self, kind, found=None):
        self.kind = kind
        self.found = found
        self.rows = []
        self.final = None
        self.summary = None
        self.clean = False

    def column(self, name, row=None):
        row = self.final if row is None else row
        return int(row[TABLE_COLUMNS[self.kind][name]])


class StageLog:
    def __init__(self, folder, name):
        self.name = f"{name}.log"
        self.path = folder / self.name
        if not self.path.is_file():
            raise CheckFailed(f"log {self.path} is missing")
        self.lines = self.path.read_text(errors="replace").splitlines()
        self.repairs = []
        self.scan_repairs()

    def scan_repairs(self):
        table = None
        for number, line in enumerate(self.lines, 1):
            if HOLD_HEADER.match(line):
                if not self.repairs or self.repairs[-1].kind != "hold" or self.repairs[-1].rows:
                    self.repairs.append(Repair("hold"))
                table = self.repairs[-1]
                continue
            if DESIGN_HEADER.match(line):
                self.repairs.append(Repair("design"))
                table = self.repairs[-1]
                continue
            if SETUP_HEADER.match(line):
                self.repairs.append(Repair("setup"))
                table = self.repairs[-1]
                continue
            if table is not None and TABLE_ROW.match(line):
                fields = [field.strip() for field in line.split("|")]
                if len(fields) - 1 < max(TABLE_COLUMNS[table.kind].values()):
                    raise CheckFailed(f"{self.path}:{number}: unreadable {table.kind} repair row")
                table.rows.append(fields)
                if fields[0] == "final":
                    table.final = fields
                continue
            if line.startswith("["):
                table = None
            if match := HOLD_FOUND.search(line):
                self.repairs.append(Repair("hold", int(match.group(1))))
            elif match := HOLD_INSERTED.search(line):
                self.latest("hold", number).summary = int(match.group(1))
            elif HOLD_CLEAN.search(line):
                repair = Repair("hold", 0)
                repair.clean = True
                self.repairs.append(repair)
            elif match := DESIGN_INSERTED.search(line):
                if not self.repairs or self.repairs[-1].kind != "design":
                    self.repairs.append(Repair("design"))
                self.repairs[-1].summary = int(match.group(1))
            elif SETUP_CLEAN.search(line):
                repair = Repair("setup")
                repair.clean = True
                self.repairs.append(repair)

    def latest(self, kind, number):
        for repair in reversed(self.repairs):
            if repair.kind == kind:
                return repair
        raise CheckFailed(f"{self.path}:{number}: a {kind} repair summary without its repair")

    # The count of one kind of repair in this log, checked against its table
    def counted(self, kind):
        found = [repair for repair in self.repairs if repair.kind == kind]
        if not found:
            expected = {"hold": "RSZ-0032 or RSZ-0033", "design": "RSZ-0038 or a repair_design table",
                        "setup": "a repair_timing -setup table or RSZ-0098"}[kind]
            raise CheckFailed(f"{self.path} has no {kind} repair ({expected})")
        for repair in found:
            if repair.clean:
                continue
            if repair.final is None and repair.summary is None:
                raise CheckFailed(f"{self.path}: a {kind} repair with neither a final row nor a summary line")
            if repair.final is None:
                continue
            table_count = repair.column("buffers")
            if kind == "setup":
                continue
            if repair.summary is None and table_count > 0:
                line = "RSZ-0032" if kind == "hold" else "RSZ-0038"
                raise CheckFailed(f"{self.path}: the {kind} repair table ends at {table_count} buffers "
                                  f"and no {line} line gives the count")
            if repair.summary is not None and repair.summary != table_count:
                raise CheckFailed(f"{self.path}: the {kind} repair table ends at {table_count} buffers "
                                  f"and the summary line gives {repair.summary}")
        return found

    def matches(self, pattern, what):
        found = [match for line in self.lines if (match := re.search(pattern, line))]
        if not found:
            raise CheckFailed(f"{self.path} has no line of {what}")
        return found

    def count(self, pattern):
        return sum(1 for line in self.lines if re.search(pattern, line))


def total(repairs, column):
    return sum(repair.column(column) for repair in repairs if repair.final is not None)


def inserted(repairs):
    return sum(repair.summary or 0 for repair in repairs)


# The hold table's count falls back when the resizer takes a buffer out again
# and restarts its count, and the buffers counted before the fall are missing
# from RSZ-0032. The last row before each fall is a lower bound on them.
def restarts(repairs):
    falls = 0
    before = 0
    for repair in repairs:
        previous = 0
        for row in repair.rows:
            value = repair.column("buffers", row)
            if value < previous:
                falls += 1
                before += previous
            previous = value
    return falls, before


# ECO SESSIONS
# mode:corner:from:to:fixes, as the make file runs them
def eco_sessions(text):
    sessions = []
    for session in text.split():
        fields = session.split(":")
        if len(fields) != 5 or fields[0] not in MODES:
            raise CheckFailed(f"unreadable ECO session {session}")
        mode, corner, _, name, fixes = fields
        named = [word for word in MODES if word in name.split("_")]
        if named and named != [mode]:
            raise CheckFailed(f"ECO session {name} runs mode {mode}")
        sessions.append({"mode": mode, "corner": corner, "name": name, "fixes": fixes})
    if not sessions:
        raise CheckFailed("no ECO sessions given")
    return sessions


# TABLES
def number(value):
    return f"{value:,}"


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    lines.append("")
    return lines


# REPORT
def report(arguments):
    build = Path(arguments.build)
    logs = build / "logs"
    sessions = eco_sessions(arguments.eco_sessions)
    synthesized = synthesized_instances(build / "1_synth.v")
    components = layout_components(build / "6_final.def")
    areas = cell_areas([Path(path) for path in arguments.lef])

    # Added cells by cause
    partitions = [name for name in components if re.fullmatch(r"u_part\d+", name)]
    added = {name: master for name, master in components.items()
             if name not in synthesized and name not in partitions}
    removed = sorted(name for name in synthesized if name not in components)
    members = defaultdict(list)
    for name, master in added.items():
        cause = "other"
        for key, _, pattern, _ in LOGIC_CAUSES:
            if re.fullmatch(pattern, name):
                cause = key
                break
        for key, _, pattern, master_pattern, _ in PHYSICAL_CAUSES:
            if re.fullmatch(pattern, name) and re.fullmatch(master_pattern, master):
                cause = key
                break
        members[cause].append(name)

    def area(key):
        missing = sorted({added[name] for name in members[key] if added[name] not in areas})
        if missing:
            raise CheckFailed(f"no LEF size for {', '.join(missing)}")
        return sum(areas[added[name]] for name in members[key])

    # Stage logs
    stage_logs = {}

    def log(name):
        if name not in stage_logs:
            stage_logs[name] = StageLog(logs, name)
        return stage_logs[name]

    first_fixes = [session["name"] for session in sessions if session["fixes"] == "first"]
    last_fixes = [session["name"] for session in sessions if session["fixes"] == "last"]
    if len(first_fixes) != 1 or len(last_fixes) != 1:
        raise CheckFailed("the ECO sessions must hold one first and one last round of fixes")
    first_fixes = log(first_fixes[0])
    last_fixes = log(last_fixes[0])
    global_place = log("global_place")
    design_logs = [log("cts"), log("global_route"), first_fixes]
    setup_logs = [log("cts_repair"), log("hold_func"), log("global_route")]
    setup_logs += [log(session["name"]) for session in sessions
                   if session["mode"] == "func" and session["corner"] == "slow"]

    input_count = int(global_place.matches(r"\[INFO RSZ-0027\] Inserted (\d+) \S+ input buffers",
                                           "RSZ-0027 (input buffers)")[0].group(1))
    output_count = int(global_place.matches(r"\[INFO RSZ-0028\] Inserted (\d+) \S+ output buffers",
                                            "RSZ-0028 (output buffers)")[0].group(1))
    bare_count = int(global_place.matches(r"^Buffers added on (\d+) bare ports",
                                          "'Buffers added on N bare ports'")[0].group(1))
    lockup_count = int(global_place.matches(r"^Stitched \d+ flops into \d+ chains with (\d+) lockup latches",
                                            "'Stitched ... lockup latches'")[0].group(1))
    scan_count = sum(int(match.group(1)) for match in log("place").matches(
        r"^Scan enable tree level \d+: (\d+) buffers", "'Scan enable tree level'"))
    trunk_line = log("cts").matches(r"^Clock trunks: (\d+) trees, (\d+) taps", "'Clock trunks'")[0]
    tree_count = sum(int(match.group(1)) for match in log("cts").matches(
        r"\[INFO CTS-0018\]\s+Created (\d+) clock buffers", "CTS-0018 (clock buffers)"))
    first_fixes.matches(r"^ECO port registers round 1:", "'ECO port registers round'")
    port_delay_count = first_fixes.count(r"^ECO port delay port_delay_\S+ on ")
    test_clock_line = first_fixes.matches(r"^ECO test clock: (\d+) registers behind",
                                          "'ECO test clock'")[0]
    tie_count = int(first_fixes.matches(r"^ECO tie cells: (\d+) added", "'ECO tie cells'")[0].group(1))
    design_repairs = [repair for stage in design_logs for repair in stage.counted("design")]
    setup_repairs = [repair for stage in setup_logs for repair in stage.counted("setup")]

    # Hold repair by stage
    hold_rows = []
    stages = [(label, name, mode, "slow and fast") for label, name, mode in ROUTE_HOLD_STAGES]
    for session in sessions:
        label = "last ECO round" if session["name"].startswith("5_eco_last_") else "first ECO round"
        stages.append((label, session["name"], session["mode"], session["corner"]))
    hold_by_mode = {mode: [0, 0] for mode in MODES}
    hold_logged = 0
    hold_bound = 0
    hold_resized = 0
    for label, name, mode, corner in stages:
        repairs = log(name).counted("hold")
        found = sum(repair.found or 0 for repair in repairs)
        count = inserted(repairs)
        falls, before = restarts(repairs)
        hold_logged += count
        hold_bound += count + before
        hold_resized += total(repairs, "resized")
        hold_by_mode[mode][0] += count
        hold_by_mode[mode][1] += count + before
        restart_text = "none"
        if falls:
            restart_text = (f"{falls} {'restart' if falls == 1 else 'restarts'}, at least {number(before)} "
                            f"buffers before {'it' if falls == 1 else 'them'}")
        hold_rows.append([label, mode, corner, f"``{name}.log``", number(found), number(count), restart_text])

    # Main table
    def row(key, title, recognised, logged):
        return [title, number(len(members[key])), f"{area(key):,.1f}", recognised, logged]

    design_count = inserted(design_repairs)
    setup_count = total(setup_repairs, "buffers") + total(setup_repairs, "cloned")
    logged = {
        "input_ports": f"{number(input_count)} (``global_place.log``, RSZ-0027)",
        "output_ports": f"{number(output_count)} (``global_place.log``, RSZ-0028)",
        "bare_ports": f"{number(bare_count)} (``global_place.log``)",
        "port_delays": f"{number(port_delay_count)} (``{first_fixes.name}``, one line each)",
        "electrical": f"{number(design_count)} (RSZ-0038 in "
                      f"{', '.join(f'``{stage.name}``' for stage in design_logs)})",
        "scan_enable": f"{number(scan_count)} (``place.log``, by level)",
        "lockups": f"{number(lockup_count)} (``global_place.log``, stitching)",
        "ties": f"{number(tie_count)} (``{first_fixes.name}``)",
        "trunks": f"not counted; ``cts.log`` gives {trunk_line.group(1)} trees and {trunk_line.group(2)} taps",
        "phase_replicas": "not logged",
        "selects": "not logged",
        "clock_tree": f"{number(tree_count)} (``cts.log``, CTS-0018 by tap)",
        "test_clock": f"1 for {test_clock_line.group(1)} registers (``{first_fixes.name}``)",
        "hold": f"{number(hold_logged)} by RSZ-0032, at least {number(hold_bound)} by the repair tables "
                f"(stages below)",
        "setup": f"{number(setup_count)} inserted or cloned (final rows of the setup repair tables)",
    }
    logic_rows = [row(key, title, recognised, logged[key]) for key, title, _, recognised in LOGIC_CAUSES]
    other = sorted(members["other"])
    examples = ", ".join(f"``{name}``" for name in other[:5]) if other else "none"
    other_area = area("other")
    logic_rows.append(["Other", number(len(other)), f"{other_area:,.1f}",
                       f"no rule above; examples: {examples}", "not logged"])
    logic_cells = sum(len(members[key]) for key, *_ in LOGIC_CAUSES) + len(other)
    logic_area = sum(area(key) for key, *_ in LOGIC_CAUSES) + other_area
    logic_rows.append(["All added logic", number(logic_cells), f"{logic_area:,.1f}", "", ""])
    physical_rows = [[title, number(len(members[key])), f"{area(key):,.1f}", recognised, "not logged"]
                     for key, title, _, _, recognised in PHYSICAL_CAUSES]

    # Changes in place
    slew_line = last_fixes.matches(r"^ECO slew: \d+ nets over \d+ ps, (\d+) drivers resized",
                                   "'ECO slew ... drivers resized'")[0]
    port_swap_line = last_fixes.matches(r"^ECO port registers: mean .* (\d+) swapped",
                                        "'ECO port registers ... swapped'")[0]
    swap_line = log("swap").matches(r"^SWAP: \d+ endpoints under .* (\d+) cells swapped",
                                    "'SWAP: ... cells swapped'")[0]
    in_place_rows = [
        ["Resized by electrical repair", number(total(design_repairs, "resized")),
         "final rows of the repair_design tables (RSZ-0039)"],
        ["Resized or moved to a faster flavour by setup repair", number(total(setup_repairs, "resized")),
         f"final rows of the setup repair tables in {len(setup_logs)} logs"],
        ["Buffers of any kind removed by setup repair", number(total(setup_repairs, "removed")),
         "final rows of the setup repair tables (RSZ-0059)"],
        ["Resized by hold repair", number(hold_resized), "final rows of the hold repair tables"],
        ["Slow buffers on far loads made BUFx12f (ECO)", slew_line.group(1), f"``{last_fixes.name}``"],
        ["Clock buffers over late port registers made SLVT (ECO)", port_swap_line.group(1),
         f"``{last_fixes.name}``"],
        ["Buffers on setup paths made SLVT after the last route", swap_line.group(1), "``swap.log``"],
    ]

    # Record
    title = "Cells added at the top"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f"Written by flow/scripts/added_cells.py from ``{build}``, run {arguments.run}.", ""]
    lines += [
        f"The final layout (``{build}/6_final.def``) holds {number(len(components))} instances. "
        f"{number(len(components) - len(added) - len(partitions))} of them are leaf cells of the "
        f"synthesized netlist (``{build}/1_synth.v``, flattened from ``fxm_top``), "
        f"{len(partitions)} are the partitions ``u_part0`` to ``u_part{len(partitions) - 1}``, and the "
        f"other {number(len(added))} were added by the flow. A name is compared with the DEF's escapes "
        "removed. Each added cell is given a cause by its name below, and taps, end caps and fill also "
        "by their masters. Areas are the cells' LEF sizes.",
        "",
    ]
    if removed:
        shown = ", ".join(f"``{name}``" for name in removed[:5])
        verb = "cell is" if len(removed) == 1 else "cells are"
        lines += [f"{number(len(removed))} synthesized {verb} not in the final layout: {shown}.", ""]
    header = ["Cause", "Cells", "Area (um2)", "Recognised by", "Count in the logs"]
    lines += list_table(header, logic_rows, [26, 8, 10, 34, 22])
    lines += ["Taps, end caps and fill are not logic and are counted apart.", ""]
    lines += list_table(header, physical_rows, [26, 8, 10, 34, 22])

    heading = "Hold buffers by stage"
    lines += [heading, "=" * len(heading), ""]
    lines += [
        "Each stage's count is read from its RSZ-0032 line, or is 0 where RSZ-0033 reports no "
        "violations or the repair table ends at 0. The mode is the constraint set of the session, "
        "as the make file runs it. Where the table's buffer count falls back, the resizer has taken "
        "a buffer out again and restarted its count, so RSZ-0032 leaves out the buffers counted before "
        "the fall. The last row before each fall is added as a lower bound, and the rows are printed "
        "every ten endpoints, so a few more can be missing.",
        "",
    ]
    hold_rows.append(["All stages", "", "", "", "", number(hold_logged),
                      f"at least {number(hold_bound)} in all" if hold_bound != hold_logged else "none"])
    lines += list_table(["Stage", "Mode", "Corner", "Log", "Endpoints", "Inserted (RSZ-0032)",
                         "Count restarts"], hold_rows, [18, 8, 10, 24, 10, 12, 18])
    mode_rows = [[mode, number(counts[0]), number(counts[1])] for mode, counts in hold_by_mode.items()]
    lines += list_table(["Mode", "RSZ-0032", "With the restarts"], mode_rows, [20, 20, 20])
    final_hold = len(members["hold"])
    difference = final_hold - hold_logged
    removed_by_setup = total(setup_repairs, "removed")
    lines += [
        f"The final layout holds {number(final_hold)} ``hold*`` cells, {number(abs(difference))} "
        f"{'more' if difference >= 0 else 'fewer'} than the sum of the RSZ-0032 lines and "
        f"{number(abs(final_hold - hold_bound))} {'more' if final_hold >= hold_bound else 'fewer'} than "
        f"the lower bound from the tables. Setup repair removed {number(removed_by_setup)} buffers in these "
        "stages, of kinds that its log does not give. The layout gives no stage or mode for a hold buffer, "
        "only the total.",
        "",
    ]

    heading = "Cells changed in place"
    lines += [heading, "=" * len(heading), ""]
    lines += ["These keep their names and add no cells.", ""]
    lines += list_table(["Change", "Cells", "Source"], in_place_rows, [40, 10, 40])

    output = Path(arguments.output)
    output.write_text("\n".join(lines).rstrip() + "\n")
    print(f"ADDED CELLS {arguments.run}: {number(logic_cells)} logic cells added, {number(len(other))} "
          f"unrecognised, hold {number(final_hold)} in the layout against {number(hold_logged)} logged "
          f"(at least {number(hold_bound)} with restarts), written to {output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/top")
    parser.add_argument("--run", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--eco-sessions", required=True)
    parser.add_argument("--output", default="runs/top_added_cells.rst")
    arguments = parser.parse_args()
    try:
        report(arguments)
    except CheckFailed as problem:
        print(f"ADDED CELLS FAIL: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
