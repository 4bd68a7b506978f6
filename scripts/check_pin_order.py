import re
import sys

pin_file, interface_doc = sys.argv[1], sys.argv[2]
failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<15} {detail}")
    failures += not ok


def document_tables(path):
    tables = {}
    lines = open(path).read().split("\n")
    title, rules = None, 0
    for previous, line in zip([""] + lines, lines):
        if re.fullmatch(r"~{3,}", line) and previous.strip():
            title, rules = previous.strip(), 0
        elif re.fullmatch(r"=+(\s+=+)+", line):
            rules += 1
        elif title and rules == 2 and (row := re.match(r"([a-z_]\w*)\s+(in|out)\s+(\d+)\b", line)):
            tables.setdefault(title, []).append((row[1], int(row[3])))
    return tables


def table(tables, prefix):
    found = [ports for title, ports in tables.items() if title.startswith(prefix)]
    if len(found) != 1:
        raise SystemExit(f"CHECK FAIL: {len(found)} port tables named '{prefix}' in {interface_doc}")
    return found[0]


# buses are placed bit by bit, least significant bit first
def bits(ports):
    return [name if width == 1 else f"{name}[{bit}]" for name, width in ports for bit in range(width)]


tables = document_tables(interface_doc)
clocks = dict(table(tables, "Clocks and resets"))
axi = bits(table(tables, "AXI4 read master"))
egress = bits(table(tables, "Pixel egress"))
lite = bits(table(tables, "AXI4-Lite slave"))
scan = table(tables, "Scan")

# the north edge takes the configuration port, then scan; scan_clk sits at the east end, after rst_cfg_n
north_expected = lite + ["cfg_phase"] + bits([port for port in scan if port[0] != "scan_clk"]) \
    + ["rst_cfg_n", "scan_clk"]
if any(name not in clocks for name in ("cfg_phase", "rst_cfg_n")):
    raise SystemExit(f"CHECK FAIL: cfg_phase or rst_cfg_n is missing from the clock table of {interface_doc}")

die = None
pins = []
unparsed = []
for number, line in enumerate(open(pin_file).read().splitlines(), 1):
    words = line.split()
    if not words or line.startswith("#") or words == ["pin", "edge", "layer", "x_um", "y_um"]:
        continue
    try:
        if words[0] == "die_um" and len(words) == 5:
            die = [float(word) for word in words[1:]]
        elif len(words) == 5 and words[1] in ("south", "north", "west", "east", "inside"):
            pins.append((words[0], words[1], words[2], float(words[3]), float(words[4])))
        else:
            unparsed.append(number)
    except ValueError:
        unparsed.append(number)

names = [pin[0] for pin in pins]
repeated = sorted({name for name in names if names.count(name) > 1})
verdict("pin_file", pins and die and not unparsed and not repeated,
        f"{len(pins)} pins, die outline {'read' if die else 'missing'}, unparsed lines {unparsed[:3]}, "
        f"listed twice {repeated[:3]}")
if not pins or not die:
    print(f"CHECK FAIL ({failures})")
    sys.exit(1)

edges = {edge: [pin for pin in pins if pin[1] == edge] for edge in ("south", "north", "west", "east", "inside")}
unordered = [edge for edge in ("south", "north")
             if any(second[3] <= first[3] for first, second in zip(edges[edge], edges[edge][1:]))]
elsewhere = [pin[0] for edge in ("west", "east", "inside") for pin in edges[edge]]
verdict("along_edges", not unordered and not elsewhere,
        f"{len(edges['south'])} south and {len(edges['north'])} north pins, out of order along {unordered or 'none'}, "
        f"pins off the south and north edges: {len(elsewhere)} {elsewhere[:3]}")

middle = (die[0] + die[2]) / 2
south = [pin[0] for pin in edges["south"]]
position = {pin[0]: pin[3] for pin in pins}


# a table's bits in table order, next to each other on the south edge, on one side of the middle
def south_group(name, expected, west_half):
    placed = [bit for bit in south if bit in expected]
    start = south.index(placed[0]) if placed else 0
    together = sorted(south[start:start + len(expected)]) == sorted(expected)
    wrong_half = [bit for bit in placed if (position[bit] < middle) != west_half]
    first = next((f"{a} where {b} belongs" for a, b in zip(placed, expected) if a != b), "none")
    verdict(name, placed == expected and together and not wrong_half,
            f"{len(placed)} of {len(expected)} bits on the south edge, first out of order: {first}, "
            f"{'in one run' if together else 'split by other pins'}, "
            f"on the {'east' if west_half else 'west'} half: {len(wrong_half)}")


south_group("axi_order", axi, True)
south_group("egress_order", egress, False)

north = [pin[0] for pin in edges["north"]]
first = next((f"{a} where {b} belongs" for a, b in zip(north, north_expected) if a != b), "none")
verdict("north_order", north == north_expected,
        f"{len(north)} pins west to east, {len(north_expected)} expected, first out of order: {first}")

print(f"CHECK FAIL ({failures})" if failures else "CHECK PASS")
sys.exit(1 if failures else 0)
