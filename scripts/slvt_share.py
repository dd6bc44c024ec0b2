#!/usr/bin/env python3
import re
import sys

LIMIT_PCT = 35.0
MACROS = {"fakeram_256x128"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KIT_CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R)$")


def count_flavors(path):
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            match = INSTANCE.match(line)
            if not in_module or not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = match.group(1)
            if master in MACROS or master.startswith(PHYSICAL):
                continue
            cell = KIT_CELL.match(master)
            if cell:
                counts[cell.group(2)] += 1
            else:
                unknown.append(master)
    return counts, unknown


def main(argv):
    if len(argv) != 2:
        print("usage: slvt_share.py NETLIST.v")
        print("SLVT FAIL: no netlist given")
        return 2
    try:
        counts, unknown = count_flavors(argv[1])
    except OSError as error:
        print(f"SLVT FAIL: {error}")
        return 1
    if unknown:
        print(f"SLVT FAIL: {len(unknown)} instances of cells outside the kit, first {unknown[0]}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print(f"SLVT FAIL: no kit cells in {argv[1]}")
        return 1
    print(f"{'flavor':<8}{'cells':>8}{'share':>9}")
    for flavor in ("L", "R", "SL"):
        print(f"{flavor + 'VT':<8}{counts[flavor]:>8}{100.0 * counts[flavor] / total:>8.1f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"SLVT {verdict}: {share:.1f}% of {total} cells, limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
