"""TT leakage by threshold flavour and cell class, from the per-instance power
that the sign-off's power check writes for the workload (power/instances.tsv)."""

import csv
import re
import sys

FLAVORS = ["RVT", "LVT", "SLVT", "none"]
CLASSES = ["sequential", "clock buffers, gates", "combinational", "macros", "taps, fill, decap"]
SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def cell_class(instance, cell):
    if cell.startswith("fakeram"):
        return "macros"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "taps, fill, decap"
    if cell.startswith("ICG") or instance.startswith("clkbuf"):
        return "clock buffers, gates"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell):
        return "sequential"
    return "combinational"


def breakdown(path):
    table = {(c, f): 0.0 for c in CLASSES for f in FLAVORS}
    count = 0
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            match = re.search(r"_ASAP7_75t_(R|L|SL)$", row["cell"])
            flavor = SUFFIX[match.group(1)] if match else "none"
            table[(cell_class(row["instance"], row["cell"]), flavor)] += float(row["leakage_w"]) * 1e3
            count += 1
    if not count:
        raise SystemExit(f"leakage by class: FAIL, no instance in {path}")
    return table


def main():
    if len(sys.argv) < 2:
        raise SystemExit("leakage by class: FAIL, give one or more instances.tsv files")
    for path in sys.argv[1:]:
        table = breakdown(path)
        total = sum(table.values())
        print(f"leakage at TT on the workload, mW, from {path}; total {total:.4f}")
        print(f"{'class':22s}" + "".join(f"{f:>10s}" for f in FLAVORS) + f"{'total':>10s}{'share':>8s}")
        for name in CLASSES:
            row = [table[(name, f)] for f in FLAVORS]
            print(f"{name:22s}" + "".join(f"{v:10.4f}" for v in row) + f"{sum(row):10.4f}{100 * sum(row) / total:7.1f}%")
        shares = [sum(table[(c, f)] for c in CLASSES) for f in FLAVORS]
        print(f"{'total':22s}" + "".join(f"{v:10.4f}" for v in shares) + f"{total:10.4f}")
        print()


if __name__ == "__main__":
    main()
