import argparse
import os
import re
import sys

MODES = ("func", "shift", "capture")
CORNERS = ("slow", "typical", "fast")
REPORTS = ("setup.rpt", "hold.rpt", "setup_endpoints.rpt", "hold_endpoints.rpt", "annotation.rpt", "check_setup.rpt",
           "unconstrained.rpt")
SHIFT_REPORTS = ("crossings.rpt", "crossing_paths.rpt")
TEST_REPORTS = ("scan_en_int.rpt",)

# Lines of the session log that mean an input was not read as it should be
UNREAD = re.compile(r"^(Error|Warning).*(spef|SPEF|not found|unknown|black box|cannot open|No such file|"
                    r"unannotated|missing|undefined|ignored)")

# Cells without a Liberty view, which the netlists may keep
PHYSICAL = re.compile(r"module (TAPCELL|FILLER|DECAP)\w* not found")

# An exception of the SDC that ends on a hierarchical pin and so ends no path
NOT_ENDPOINT = re.compile(r"^Warning 1551: .*'(\S+)' is not a valid endpoint", re.M)


def read_summary(path):
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if len(words) == 2:
                values[words[0]] = words[1].strip()
    return values


def unannotated(path):
    with open(path) as stream:
        text = stream.read()
    counts = [int(count) for count in re.findall(r"Found (\d+) unannotated drivers", text)]
    partial = [int(count) for count in re.findall(r"Found (\d+) partially unannotated drivers", text)]
    if not counts:
        return None
    return sum(counts) + sum(partial)


def restated_faults(run, lost):
    path = os.path.join(run, "restated.rpt")
    if not os.path.exists(path):
        return ["report restated.rpt is missing"]
    through = set()
    faults = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:2] == ["set_false_path", "-through"]:
                through.add(words[2])
            elif words[:1] == ["STRAY"]:
                faults.append(f"the scan_in exception set again would hide the path to {' '.join(words[1:])}")
    for pin in sorted(lost - through)[:5]:
        faults.append(f"the SDC's exception to {pin} ends no path and is not set again")
    for pin in sorted(through - lost)[:5]:
        faults.append(f"{pin} is set false again, but the SDC no longer names it")
    return faults[:8]


def judge(folder, mode, corner):
    faults = []
    row = {"mode": mode, "corner": corner}
    run = os.path.join(folder, f"{mode}_{corner}")
    summary_path = os.path.join(run, "summary.txt")
    if not os.path.exists(summary_path):
        return row, ["no summary, the session did not run"]
    values = read_summary(summary_path)
    if values.get("complete") != "1":
        faults.append("the session stopped before its last report")

    reference_log = os.path.join(folder, f"{mode}_{corner}_reference.log")
    if os.path.exists(reference_log):
        with open(reference_log, errors="replace") as stream:
            lines = re.findall(r"^(?:Error|\[ERROR|\[WARNING).*$", stream.read(), re.M)
        unread = [line for line in lines if "ERROR" in line or line.startswith("Error") or
                  re.search(r"spef|SPEF|not found|unknown|unannotated|missing|undefined", line)]
        for line in unread[:3]:
            faults.append(f"reference log: {line.strip()}")
    else:
        faults.append("no log of the top's reference session")
    if values.get("reference_source") != "top":
        faults.append("the ports are not timed against the top's own reference register")
    row["reference"] = ", ".join(f"{key[len('reference_'):]} {value.split()[0]}" for key, value in values.items()
                                 if key.startswith("reference_") and key != "reference_source") or "-"

    log_path = os.path.join(folder, f"{mode}_{corner}.log")
    if os.path.exists(log_path):
        with open(log_path, errors="replace") as stream:
            log = stream.read()
        lines = [match.group(0) for match in re.finditer(r"^(Error|Warning).*$", log, re.M)]
        unread = [line for line in lines if UNREAD.match(line) and not PHYSICAL.search(line)]
        errors = [line for line in lines if line.startswith("Error")]
        for line in (errors + [line for line in unread if line not in errors])[:5]:
            faults.append(f"log: {line.strip()}")
        faults += restated_faults(run, set(NOT_ENDPOINT.findall(log)))
    else:
        faults.append("no session log")

    if values.get("via_ohms", "").startswith("("):
        faults.append("no via resistance from the reference session")
    extra = (SHIFT_REPORTS if mode == "shift" else ()) + (TEST_REPORTS if mode in ("shift", "capture") else ())
    for name in REPORTS + extra:
        path = os.path.join(run, name)
        if not os.path.exists(path) or os.path.getsize(path) == 0:
            faults.append(f"report {name} is missing or empty")

    held = values.get("clock_gates_held")
    if held != "0":
        faults.append(f"{held or 'no count of'} clock gate enables held by a constant, which OpenSTA passes no edge through")

    linked = values.get("partitions_linked")
    if linked != "8":
        faults.append(f"{linked or 'no'} of 8 partitions linked to their netlist")
    for key in ("top_spef", "partition_spef"):
        if values.get(key) != "read":
            faults.append(f"{key.replace('_', ' ')} not read ({values.get(key, 'no record')})")

    annotation = os.path.join(run, "annotation.rpt")
    if os.path.exists(annotation):
        count = unannotated(annotation)
        loaded = values.get("unannotated_loaded")
        row["unannotated"] = f"{loaded or '?'}/{'?' if count is None else count}"
        if count is None or loaded is None:
            faults.append("the annotation report has no count")
        elif int(loaded) > 0:
            faults.append(f"{loaded} drivers of loaded nets without parasitics, listed in annotation_loaded.rpt")

    untimed = values.get("unconstrained_partition")
    row["unconstrained"] = f"{values.get('unconstrained', '?')}/{untimed or '?'}"
    if untimed is None:
        faults.append("no count of unconstrained endpoints")
    elif int(untimed) > 0:
        faults.append(f"{untimed} endpoints inside partitions are unconstrained, listed in unconstrained.rpt")

    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        value = values.get(key)
        row[key] = value or "-"
        if value is None:
            faults.append(f"no {key.replace('_', ' ')}")
        elif key.endswith("wns") and float(value) < 0:
            faults.append(f"{key.split('_')[0]} slack {value} ps")

    if mode in ("shift", "capture"):
        for check in ("setup", "hold"):
            value = values.get(f"scan_en_int_{check}")
            if value is None or value == "none":
                faults.append(f"no scan_en_int {check} path is timed")
                continue
            slack, endpoint = value.split(None, 1)
            row[f"scan_en_int_{check}"] = slack
            row[f"scan_en_int_{check}_end"] = endpoint
            if float(slack) < 0:
                faults.append(f"scan_en_int {check} slack {slack} ps at {endpoint}")

    if mode == "shift":
        row["crossing_setup"] = values.get("crossing_setup_wns", "-")
        row["crossing_hold"] = values.get("crossing_hold_wns", "-")
        if values.get("crossings_unmatched", "1") != "0":
            faults.append(f"{values.get('crossings_unmatched', 'all')} chain crossings not found or not timed")
        for key in ("crossing_setup_wns", "crossing_hold_wns"):
            value = values.get(key)
            if value is None or value == "":
                faults.append(f"no {key.replace('_', ' ')}")
            elif float(value) < 0:
                faults.append(f"{key.replace('_wns', '').replace('_', ' ')} slack {value} ps")
    return row, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    columns = [("mode", "Mode"), ("corner", "Corner"), ("setup_wns", "Setup WNS"), ("setup_tns", "Setup TNS"),
               ("hold_wns", "Hold WNS"), ("hold_tns", "Hold TNS"), ("scan_en_int_setup", "scan_en_int setup"),
               ("scan_en_int_hold", "scan_en_int hold"), ("crossing_setup", "Crossing setup"),
               ("crossing_hold", "Crossing hold"), ("unannotated", "Unannotated (loaded/all)"),
               ("unconstrained", "Unconstrained (all/partitions)"), ("result", "Result")]
    rows = []
    failed = 0
    for mode in arguments.modes:
        for corner in arguments.corners:
            row, faults = judge(arguments.folder, mode, corner)
            row["result"] = "FAIL" if faults else "PASS"
            rows.append(row)
            for fault in faults:
                print(f"FLAT TIMING FAIL {mode} {corner}: {fault}")
            failed += bool(faults)

    widths = [max(len(title), *(len(row.get(key, "-")) for row in rows)) for key, title in columns]
    inputs = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.folder, f"{mode}_{corner}", "summary.txt")
            if os.path.exists(path):
                values = read_summary(path)
                for key in ("top_netlist", "partition_netlist", "top_spef_file", "partition_spef_file", "parasitics",
                            "via_ohms", "via_difference_ohms"):
                    line = f"{key.replace('_', ' ')}: {values.get(key, 'not read')}"
                    if line not in inputs:
                        inputs.append(line)
    lines = ["Flat timing of fxm_top with eight linked partitions, slack in ps", *inputs, "",
             "  ".join(title.ljust(width) for (_, title), width in zip(columns, widths))]
    for row in rows:
        lines.append("  ".join(row.get(key, "-").ljust(width) for (key, _), width in zip(columns, widths)))
    lines += ["", "Port reference registers, from the top's own timing with the partitions as cells:"]
    lines += [f"  {row['mode']} {row['corner']}: {row.get('reference', '-')}" for row in rows]
    ends = [f"  {row['mode']} {row['corner']} {check}: {row[f'scan_en_int_{check}']} ps at {row[f'scan_en_int_{check}_end']}"
            for row in rows for check in ("setup", "hold") if f"scan_en_int_{check}_end" in row]
    if ends:
        lines += ["", "Worst scan_en_int paths:", *ends]
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if failed:
        print(f"FLAT TIMING FAIL: {failed} of {len(rows)} runs")
        return 1
    print(f"FLAT TIMING PASS: {len(rows)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
