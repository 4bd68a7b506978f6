#!/usr/bin/env python3
import re
import sys


def main(path):
    rows = []
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+([\d.E+]+)\s+(\S+_ASAP7_75t_(L|R|SL)|fake\S+)\s*$", line)
        if match:
            rows.append((int(match.group(1)), float(match.group(2)), match.group(3), match.group(4)))
    if not rows:
        sys.exit(f"cell_count: no cells found in {path}")

    kinds = {"register": 0, "clock gate": 0, "buffer": 0, "inverter": 0, "tie": 0, "logic": 0, "macro": 0}
    flavours = {"L": 0, "R": 0, "SL": 0}
    cell_area = macro_area = 0.0
    for count, area, cell, flavour in rows:
        if cell.startswith("fake"):
            kinds["macro"] += count
            macro_area += area
            continue
        cell_area += area
        flavours[flavour] += count
        if re.match(r"(DFF|SDF|DHL|DLL)", cell):
            kinds["register"] += count
        elif cell.startswith("ICG"):
            kinds["clock gate"] += count
        elif re.match(r"(BUF|HB)", cell):
            kinds["buffer"] += count
        elif re.match(r"(INV|CKINV)", cell):
            kinds["inverter"] += count
        elif cell.startswith("TIE"):
            kinds["tie"] += count
        else:
            kinds["logic"] += count

    cells = sum(kinds.values()) - kinds["macro"]
    print(f"cells {cells}")
    print(f"cells_without_buffers_and_ties {cells - kinds['buffer'] - kinds['tie']}")
    for kind, count in kinds.items():
        print(f"{kind.replace(' ', '_')} {count}")
    for flavour, count in flavours.items():
        print(f"flavour_{flavour}VT {count} {100.0 * count / max(cells, 1):.1f}%")
    print(f"cell_area_um2 {cell_area:.1f}")
    print(f"macro_area_um2 {macro_area:.1f}")


if __name__ == "__main__":
    main(sys.argv[1])
