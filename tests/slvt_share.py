import argparse
import collections
import sys

import netlist

EXCLUDED_CLASSES = ("CORE SPACER", "CORE WELLTAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=32.0)
    arguments = parser.parse_args()

    library = netlist.read_library([], arguments.lef)
    failed = False
    for path in arguments.netlists:
        modules = netlist.read_verilog([path])
        design = netlist.Design(modules, library)

        # CELL COUNT
        # Fill, tap and decap cells (LEF classes CORE SPACER and CORE WELLTAP)
        # and blocks are left out. Every other cell of the kit counts.
        flavours = collections.Counter()
        excluded = collections.Counter()
        for _, instance in design.leaves():
            cell = library.get(instance.cell)
            if cell is None or not cell.is_standard() or cell.lef_class in EXCLUDED_CLASSES:
                excluded[instance.cell] += 1
                continue
            flavours[instance.cell.rpartition("_ASAP7_75t_")[2]] += 1

        total = sum(flavours.values())
        share = 100.0 * flavours["SL"] / total if total else 0.0
        print(f"{path} ({design.top}): {flavours['SL']} SLVT of {total} standard cells, {share:.2f}% "
              f"(LVT {flavours['L']}, RVT {flavours['R']}), limit {arguments.limit:g}%")
        if excluded:
            print("  excluded: " + ", ".join(f"{count} {name}" for name, count in sorted(excluded.items())))
        if total == 0 or share > arguments.limit:
            print(f"SLVT FAIL {path}: {share:.2f}% SLVT cells")
            failed = True

    if failed:
        return 1
    print("SLVT PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, OSError) as error:
        print(f"SLVT ERROR: {error}", file=sys.stderr)
        sys.exit(2)
