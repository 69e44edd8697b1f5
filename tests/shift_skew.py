import argparse
import os
import sys

PARTITIONS = [f"u_part{part}" for part in range(8)]


def read_corner(path):
    rows = {}
    values = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "skew":
                partition, clock = words[1:3]
                numbers = [float(word) for word in words[3:10]]
                rows[partition] = {"clock": clock, "numbers": numbers, "result": words[10], "common": words[11]}
            else:
                values[words[0]] = " ".join(words[1:])
    return values, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--table", required=True)
    arguments = parser.parse_args()

    faults = []
    corners = {}
    inputs = []
    for corner in arguments.corners:
        path = os.path.join(arguments.folder, f"{corner}.txt")
        if not os.path.exists(path):
            faults.append(f"{corner}: no result, the session did not run (see {corner}.log)")
            continue
        values, rows = read_corner(path)
        if "complete" not in values:
            faults.append(f"{corner}: the session stopped before its last partition (see {corner}.log)")
        for partition in PARTITIONS:
            if partition not in rows:
                faults.append(f"{corner}: no skew measured at {partition}")
            elif rows[partition]["result"] != "pass":
                ring, core = rows[partition]["numbers"][5:7]
                faults.append(f"{corner}: {partition} late clk_ring - early clk {ring:.1f} ps, "
                              f"late clk - early clk_ring {core:.1f} ps, over {arguments.limit:.0f} ps")
        for key in ("database", "parasitics"):
            line = f"{key}: {values.get(key, 'not read')}"
            if line not in inputs:
                inputs.append(line)
        corners[corner] = rows

    header = ["Partition", "Clock", "Corner", "clk early", "clk late", "clk_ring early", "clk_ring late",
              "Common credit", "Ring late - clk early", "Clk late - ring early", "Result"]
    table = []
    for partition in PARTITIONS:
        for corner in arguments.corners:
            row = corners.get(corner, {}).get(partition)
            if row is None:
                table.append([partition, "-", corner] + ["-"] * 7 + ["FAIL"])
                continue
            numbers = [f"{value:.1f}" for value in row["numbers"]]
            table.append([partition, row["clock"], corner, *numbers, "FAIL" if row["result"] != "pass" else "pass"])
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *table)]
    lines = [f"Shift skew between each partition's clk and clk_ring pins, in ps, limit {arguments.limit:.0f} ps",
             "Arrivals of the rising edge after the phase register, the common path's early and late difference removed",
             *inputs, "", "  ".join(title.ljust(width) for title, width in zip(header, widths))]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in table]
    with open(arguments.table, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    for fault in faults:
        print(f"SHIFT SKEW FAIL {fault}")
    if faults:
        print(f"SHIFT SKEW FAIL: {len(faults)} faults")
        return 1
    print(f"SHIFT SKEW PASS: {len(PARTITIONS)} partitions at {len(arguments.corners)} corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
