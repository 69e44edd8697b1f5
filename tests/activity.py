import argparse
import re
import sys

ROOT = "fxm_activity_tb/bench/dut"
PARTITION = ROOT + "/u_part0"
TOP_PARTITIONS = re.compile(r"^" + re.escape(ROOT) + r"/u_part\d+(/|$)")
NET = re.compile(r"^\s*\((\S+) \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)\s*$")
DURATION = re.compile(r"^\(DURATION (\d+)\)")
WINDOW = re.compile(r"^ACTIVITY window_(start|end)_ns (\S+)")

# Candidate loads of each mode, as bench runs
CANDIDATES = [
    ("func", "workload", "+test=workload +seed=1"),
    ("func", "odu", "+test=odu +seed=2"),
    ("func", "burst", "+test=burst +seed=3"),
    ("func", "bist", "+test=bist +seed=8"),
    ("shift", "shift", "+test=shift +seed=10"),
]


class ActivityError(Exception):
    pass


# Toggle count of every net bit, by its path, and the dump's length in ps
def read_saif(path):
    toggles = {}
    duration = None
    scopes = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                scopes.append(stripped.split()[1])
                continue
            if stripped == "(NET" or stripped == "(PORT":
                scopes.append(None)
                continue
            if stripped == ")":
                if scopes:
                    scopes.pop()
                continue
            match = NET.match(line)
            if match:
                path_name = "/".join(scope for scope in scopes if scope) + "/" + match.group(1)
                toggles[path_name] = int(match.group(2))
                continue
            match = DURATION.match(stripped)
            if match:
                duration = int(match.group(1))
    if duration is None or not toggles:
        raise ActivityError(f"{path}: no duration or no nets")
    return toggles, duration


def read_window(log_path):
    window = {}
    with open(log_path) as stream:
        for line in stream:
            match = WINDOW.match(line)
            if match:
                window[match.group(1)] = float(match.group(2))
    if "start" not in window or "end" not in window:
        raise ActivityError(f"{log_path}: the run printed no window")
    return window["start"], window["end"]


def scope_rates(folder):
    start_toggles, start_ps = read_saif(f"{folder}/start.saif")
    end_toggles, end_ps = read_saif(f"{folder}/end.saif")
    window_ns = (end_ps - start_ps) / 1000.0
    if window_ns <= 0:
        raise ActivityError(f"{folder}: empty window")
    partition = 0
    top = 0
    for name, count in end_toggles.items():
        inside = count - start_toggles.get(name, 0)
        if inside < 0:
            raise ActivityError(f"{folder}: {name} toggles less in the longer run")
        if name.startswith(PARTITION + "/"):
            partition += inside
        elif name.startswith(ROOT + "/") and not TOP_PARTITIONS.match(name):
            top += inside
    return window_ns, partition / window_ns, top / window_ns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--list", action="store_true", help="print the candidate runs and stop")
    arguments = parser.parse_args()

    if arguments.list:
        for mode, name, plusargs in CANDIDATES:
            print(f"{mode} {name} {plusargs}")
        return 0

    rows = []
    try:
        for mode, name, plusargs in CANDIDATES:
            start, end = read_window(f"{arguments.folder}/{name}/end.log")
            window_ns, partition, top = scope_rates(f"{arguments.folder}/{name}")
            rows.append((mode, name, plusargs, start, end, window_ns, partition, top))
    except (OSError, ActivityError) as error:
        print(f"ACTIVITY FAIL {error}")
        return 1

    lines = ["mode   run       window (ns)            u_part0 (toggles/ns)  top logic (toggles/ns)"]
    for mode, name, plusargs, start, end, window_ns, partition, top in rows:
        lines.append(f"{mode:6} {name:9} {start:9.1f} to {end:9.1f}  {partition:20.1f}  {top:22.1f}")
    for mode in sorted({row[0] for row in rows}):
        group = [row for row in rows if row[0] == mode]
        worst_partition = max(group, key=lambda row: row[6])
        worst_top = max(group, key=lambda row: row[7])
        lines.append(f"worst {mode}: {worst_partition[1]} in u_part0, {worst_top[1]} in the top logic")
    with open(f"{arguments.folder}/summary.txt", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
