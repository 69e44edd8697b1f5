import argparse
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")
CLASSES = (("cli_data", r"cli_data\[\d+\]"), ("cli_valid", r"cli_valid"), ("cli_ready", r"cli_ready"),
           ("lane_data/lane_start", r"lane_data\[\d+\]|lane_start"), ("mf_strobe", r"mf_strobe"), ("rst_n", r"rst_n"),
           ("ring_in", r"ring_in_\w+(\[\d+\])?"), ("ring_out", r"ring_out_\w+(\[\d+\])?"), ("ring_rst_n", r"ring_rst_n"),
           ("scan_in", r"scan_in\[\d+\]"), ("scan_out", r"scan_out\[\d+\]"), ("scan_en", r"scan_en"))
PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}


def class_of(port):
    for name, pattern in CLASSES:
        if re.fullmatch(pattern, port):
            return name
    return None


def read_session(path):
    """The lines of one session's output, as lists of words, or None where it did not finish."""
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        rows = [[word.strip("{}") for word in line.split()] for line in stream if line.strip()]
    if not rows or rows[-1] != ["complete"]:
        return None
    return rows


def partition_side(rows):
    clocks, delays, cycles, references = {}, {}, {}, {}
    for row in rows:
        if row[0] == "clock":
            clocks[row[1]] = {"period": float(row[2]), "fall": float(row[3]), "port": row[4]}
        elif row[0] == "delay":
            port, direction, clock, falling, side, value = row[1:7]
            entry = delays.setdefault(port, {"direction": direction, "clock": clock, "falling": falling == "1"})
            entry[side] = float(value)
        elif row[0] == "multicycle":
            cycles.setdefault(row[1], {})[row[2]] = int(row[3])
        elif row[0] == "reference":
            references[row[1]] = {"pin": row[2], "early": float(row[3]), "late": float(row[4])}
    return clocks, delays, cycles, references


def top_side(rows):
    clock_pins, inputs, outputs = {}, {}, {}
    for row in rows:
        if row[0] == "clock_pin":
            clock_pins[(row[1], row[2], row[3])] = (float(row[4]), float(row[5]))
        elif row[0] == "input":
            candidates = inputs.setdefault((row[1], row[2], row[3]), [])
            if row[4] != "none":
                candidates.append(row[4:])
        elif row[0] == "output":
            outputs[(row[1], row[2], row[3])] = None if row[4] == "none" else row[4:]
    return clock_pins, inputs, outputs


def windows(entry, clock, cycles, launch=0.0):
    """Setup and hold relations, in ps, from the edge that launches or that an input's delay counts from, to the
    edge that captures: the partition's register for an input, the edge that an output's delay counts from."""
    period = clock["period"]
    edge = clock["fall"] if entry["falling"] else 0.0
    if entry["direction"] == "input":
        setup = period - edge + (cycles.get("setup", 1) - 1) * period
        hold = setup - period - cycles.get("hold", 0) * period
    else:
        setup = edge - launch if edge > launch else edge + period - launch
        hold = setup - period
    return setup, hold


def measure(partition, top):
    """Each port's assumption beside what the top delivers at each partition's pin: {class: [rows]}."""
    clocks, delays, cycles, references = partition
    clock_pins, inputs, outputs = top
    parts = sorted({key[0] for key in clock_pins})
    found = {}
    for port, entry in delays.items():
        name = class_of(port)
        if name is None or "max" not in entry or "min" not in entry:
            continue
        clock = clocks[entry["clock"]]
        reference = references.get(entry["clock"])
        setup, hold = windows(entry, clock, cycles.get(port, {}))
        for part in parts:
            measured = {"part": part, "port": port, "entry": entry, "clock": entry["clock"], "notes": set()}
            for side in ("max", "min"):
                measured[side] = None
                if reference is None:
                    continue
                if entry["direction"] == "input":
                    # Only a check at the partition's own clock pin for the port compares with its delay.
                    own = []
                    for arrival, check, clock_pin, path_delay in inputs.get((part, port, side), []):
                        if path_delay == "1":
                            measured["notes"].add("some pins bounded only by set_max_delay at the top")
                        elif clock_pin != f"{part}/{clock['port']}":
                            measured["notes"].add(f"some pins also checked at {clock_pin.split('/')[-1]} in the view")
                        else:
                            own.append(float(arrival) - float(check))
                    if not own:
                        continue
                    if side == "max":
                        measured[side] = max(own) + setup - reference["late"]
                    else:
                        measured[side] = min(own) + hold - reference["early"]
                else:
                    values = outputs.get((part, port, side))
                    if values is None:
                        continue
                    required, edge = float(values[1]), values[2]
                    setup, hold = windows(entry, clock, {}, clock["fall"] if edge == "fall" else 0.0)
                    early, late = clock_pins[(part, clock["port"], edge)]
                    if edge == "fall":
                        measured["notes"].add("some pins launched on the falling edge")
                    if side == "max":
                        measured[side] = setup + reference["early"] - (required - late)
                    else:
                        measured[side] = hold + reference["late"] - (required - early)
            found.setdefault(name, []).append(measured)
    return found


def worst(rows, side):
    """The measurement furthest past the partition's assumption on one side, with its excess (positive is a miss)."""
    chosen, excess = None, None
    for row in rows:
        if row[side] is None:
            continue
        over = row[side] - row["entry"][side] if side == "max" else row["entry"][side] - row[side]
        if excess is None or over > excess:
            chosen, excess = row, over
    return chosen, excess


def budget_text(rows, side):
    values = sorted({row["entry"][side] for row in rows})
    text = "/".join(f"{value:g}" for value in values)
    if rows and rows[0]["entry"]["falling"]:
        text += " (fall)"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--inputs", required=True, help="a line naming the databases, parasitics and views read")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    faults = []
    table = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            partition_rows = read_session(os.path.join(arguments.folder, f"partition_{mode}_{corner}.txt"))
            top_rows = read_session(os.path.join(arguments.folder, f"top_{mode}_{corner}.txt"))
            if partition_rows is None or top_rows is None:
                faults.append(f"{mode} {corner}: a session did not finish (see its log)")
                continue
            found = measure(partition_side(partition_rows), top_side(top_rows))
            for name, _ in CLASSES:
                rows = found.get(name)
                if not rows:
                    table.append([name, mode, PROCESS[corner], "-", "none in the partition's constraints", "", "", "", ""])
                    continue
                cells = [name, mode, PROCESS[corner], ", ".join(sorted({row["clock"] for row in rows}))]
                for side in ("max", "min"):
                    row, excess = worst(rows, side)
                    cells.append(budget_text(rows, side))
                    if row is None:
                        cells.append("no timed path")
                    else:
                        verdict = f"over by {excess:.1f}" if excess > 0 else f"{-excess:.1f} spare"
                        cells.append(f"{row[side]:.1f} at {row['part']} {row['port']} ({verdict})")
                notes = sorted(set().union(*(row["notes"] for row in rows)))
                cells.append("; ".join(notes))
                table.append(cells)

    header = ["Class", "Mode", "Corner", "Partition clock", "Partition max", "Top delivers, worst max",
              "Partition min", "Top delivers, worst min", "Notes"]
    lines = [
        ".. This file is generated by tests/boundary_budgets.py (make boundary-budgets). Do not edit it by hand.",
        "",
        "=====================================",
        "Partition boundary budgets at the top",
        "=====================================",
        "",
        "Generated by tests/boundary_budgets.py (``make boundary-budgets``) from " + arguments.inputs + ".",
        "",
        "For each class of partition port, the input or output delay that the partition's own sign-off",
        "constraints set in the mode, in ps against the register nearest its mean clock arrival, beside",
        "what the top delivers at the worst of the eight partitions' pins, in the same terms. For an input,",
        "the top's delay is the worst arrival at the pin less the capturing edge at the partition's clock",
        "pin (with the top's clock latency and common-path credit, clock uncertainty left out), moved to",
        "the edge that the partition's delay counts from, less the partition's own latency to that",
        "register (late for the maximum, early for the minimum), taken from the partition's own timing",
        "of the mode. For an output it is the delay that the top's required time at the pin would need,",
        "counted from the partition's clock at its pin in the same way. A maximum over the partition's",
        "or a minimum under it is a miss of the partition's assumption, whatever the slack at the top.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    for row in [header] + table:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:len(header)]]
    lines.append("")
    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines))
    print("\n".join(lines))

    for fault in faults:
        print(f"BOUNDARY BUDGETS FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
