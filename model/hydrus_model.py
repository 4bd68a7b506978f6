#!/usr/bin/env python3
"""Reference model of the Hydrus-RPF egress stream."""

import argparse
import sys
from dataclasses import dataclass

ARGB8888, ARGB2101010, RGB565 = 0, 1, 2
FORMAT_NAMES = {"argb8888": ARGB8888, "argb2101010": ARGB2101010, "rgb565": RGB565}

ADDRESS_MASK = (1 << 40) - 1
MASK64 = (1 << 64) - 1
PPN_MASK = (1 << 28) - 1
TILE_ROWS = 4
TILE_BYTES = 64
BEAT_BYTES = 16
MAX_LINE = 1440


def data_byte(address):
    return ((address * 0x9E3779B1) & MASK64) >> 13 & 0xFF


def synthetic_page_table(pt_base):
    def entry(address):
        vpn = ((address - pt_base) & ADDRESS_MASK) >> 3
        return ((vpn ^ 0x5A5A5) << 12) | 1
    return entry


def reader(source):
    return source if callable(source) else source.__getitem__


@dataclass(frozen=True)
class Surface:
    width_tiles: int
    height_tiles: int
    format: int = ARGB8888
    rotation: int = 0
    mirror: bool = False
    surface_base: int = 0
    pt_base: int = 0

    @property
    def effective_format(self):
        # format 3 is reserved and fetched as ARGB8888
        return ARGB8888 if self.format == 3 else self.format

    @property
    def tile_width(self):
        return 8 if self.effective_format == RGB565 else 4

    @property
    def bytes_per_pixel(self):
        return 2 if self.effective_format == RGB565 else 4

    @property
    def width(self):
        return self.width_tiles * self.tile_width

    @property
    def height(self):
        return self.height_tiles * TILE_ROWS

    @property
    def transposed(self):
        return self.rotation in (90, 270)

    @property
    def out_width(self):
        return self.height if self.transposed else self.width

    @property
    def out_height(self):
        return self.width if self.transposed else self.height

    def tile_address(self, tx, ty):
        pages_per_row = (self.width_tiles + 7) // 8
        page = (ty // 8) * pages_per_row + tx // 8
        offset = ((ty % 8) * 8 + tx % 8) * TILE_BYTES
        return (self.surface_base + page * 4096 + offset) & ADDRESS_MASK


def widen(word, pixel_format):
    if pixel_format == RGB565:
        r, g, b = word >> 11 & 0x1F, word >> 5 & 0x3F, word & 0x1F
        a, r, g, b = 0x3FF, r << 5 | r, g << 4 | g >> 2, b << 5 | b
    elif pixel_format == ARGB2101010:
        a = word >> 30 & 0x3
        a = a << 8 | a << 6 | a << 4 | a << 2 | a
        r, g, b = word >> 20 & 0x3FF, word >> 10 & 0x3FF, word & 0x3FF
    else:
        a, r, g, b = (((word >> shift & 0xFF) << 2) | (word >> shift + 6 & 0x3)
                      for shift in (24, 16, 8, 0))
    return a << 30 | r << 20 | g << 10 | b


class Fetcher:
    """Tile fetch through the page table, cached per tile."""

    def __init__(self, surface, memory, page_table, beat_error=None):
        self.surface = surface
        self.memory = reader(memory)
        self.page_table = reader(page_table)
        self.beat_error = beat_error or (lambda address: False)
        self.tiles = {}

    def tile(self, tx, ty):
        if (tx, ty) not in self.tiles:
            self.tiles[tx, ty] = self.fetch(tx, ty)
        return self.tiles[tx, ty]

    def fetch(self, tx, ty):
        s = self.surface
        va = s.tile_address(tx, ty)
        entry = self.page_table((s.pt_base + (va >> 12) * 8) & ADDRESS_MASK)
        if entry is None or not entry & 1:
            return None
        pa = (entry >> 12 & PPN_MASK) << 12 | va & 0xFFF
        faulted = [self.beat_error(pa + beat * BEAT_BYTES) for beat in range(TILE_ROWS)]
        return bytes(self.memory(pa + i) for i in range(TILE_BYTES)), faulted

    def pixel(self, tx, ty, column, row):
        tile = self.tile(tx, ty)
        if tile is None:
            return 0
        data, faulted = tile
        # an error response blacks only the row that its beat carries
        if faulted[row]:
            return 0
        size = self.surface.bytes_per_pixel
        start = row * BEAT_BYTES + column * size
        word = int.from_bytes(data[start:start + size], "little")
        return widen(word, self.surface.effective_format)


def check_surface(surface):
    if surface.rotation not in (0, 90, 180, 270):
        raise ValueError("rotation must be 0, 90, 180 or 270")
    if not (1 <= surface.width_tiles <= 1024 and 1 <= surface.height_tiles <= 1024):
        raise ValueError("surface size out of range")
    if surface.out_width > MAX_LINE:
        raise ValueError(f"output line of {surface.out_width} pixels exceeds {MAX_LINE}")


def pairs(lines):
    stream = []
    for y, line in enumerate(lines):
        for x in range(0, len(line), 2):
            stream.append((line[x], line[x + 1], y == 0 and x == 0, x + 2 == len(line)))
    return stream


def egress(surface, memory, page_table, beat_error=None):
    """Pixel pairs (pixel0, pixel1, sof, eol) of one frame in output order."""
    check_surface(surface)
    fetcher = Fetcher(surface, memory, page_table, beat_error)
    s = surface
    tw = s.tile_width
    lines = []
    for y in range(s.out_height):
        line = []
        for x in range(s.out_width):
            if s.mirror:
                x = s.out_width - 1 - x
            sx, sy = {0: (x, y),
                      90: (y, s.height - 1 - x),
                      180: (s.width - 1 - x, s.height - 1 - y),
                      270: (s.width - 1 - y, x)}[s.rotation]
            line.append(fetcher.pixel(sx // tw, sy // TILE_ROWS, sx % tw, sy % TILE_ROWS))
        lines.append(line)
    return pairs(lines)


def walk_egress(surface, memory, page_table, beat_error=None):
    """The same stream built band by band from the walk's tile order."""
    check_surface(surface)
    fetcher = Fetcher(surface, memory, page_table, beat_error)
    s = surface
    tw, wt, ht = s.tile_width, s.width_tiles, s.height_tiles
    extent = TILE_ROWS if s.transposed else tw
    band_lines = tw if s.transposed else TILE_ROWS
    bands = wt if s.transposed else ht
    tiles_per_band = s.out_width // extent

    tile_of = {
        (0, False): lambda j, k: (k, j),
        (0, True): lambda j, k: (wt - 1 - k, j),
        (90, False): lambda j, k: (j, ht - 1 - k),
        (90, True): lambda j, k: (j, k),
        (180, False): lambda j, k: (wt - 1 - k, ht - 1 - j),
        (180, True): lambda j, k: (k, ht - 1 - j),
        (270, False): lambda j, k: (wt - 1 - j, k),
        (270, True): lambda j, k: (wt - 1 - j, ht - 1 - k),
    }[s.rotation, s.mirror]
    cell_of = {
        (0, False): lambda u, v: (u, v),
        (0, True): lambda u, v: (tw - 1 - u, v),
        (90, False): lambda u, v: (v, 3 - u),
        (90, True): lambda u, v: (v, u),
        (180, False): lambda u, v: (tw - 1 - u, 3 - v),
        (180, True): lambda u, v: (u, 3 - v),
        (270, False): lambda u, v: (tw - 1 - v, u),
        (270, True): lambda u, v: (tw - 1 - v, 3 - u),
    }[s.rotation, s.mirror]

    lines = []
    for j in range(bands):
        for v in range(band_lines):
            line = []
            for k in range(tiles_per_band):
                tx, ty = tile_of(j, k)
                for u in range(extent):
                    line.append(fetcher.pixel(tx, ty, *cell_of(u, v)))
            lines.append(line)
    return pairs(lines)


def self_check():
    failures = 0

    widening = [
        (0xFF804001, ARGB8888, 0x3FF << 30 | 0x202 << 20 | 0x101 << 10 | 0x004),
        (0x955AA801, ARGB2101010, 0x2AA << 30 | 0x155 << 20 | 0x2AA << 10 | 0x001),
        (0x8410, RGB565, 0x3FF << 30 | 0x210 << 20 | 0x208 << 10 | 0x210),
    ]
    for word, pixel_format, expected in widening:
        result = widen(word, pixel_format)
        if result != expected:
            print(f"FAIL widen {word:#x} format {pixel_format}: {result:#012x} != {expected:#012x}")
            failures += 1

    def faulting_table(pt_base):
        synthetic = synthetic_page_table(pt_base)

        def entry(address):
            vpn = ((address - pt_base) & ADDRESS_MASK) >> 3
            if vpn % 5 == 3:
                return None
            return synthetic(address) & ~1 if vpn % 7 == 4 else synthetic(address)
        return entry

    def beat_error(address):
        return address >> 4 & 0x3F == 0x15

    sizes = [(1, 1), (3, 2), (10, 9)]
    cases = 0
    for wt, ht in sizes:
        for pixel_format in (ARGB8888, ARGB2101010, RGB565, 3):
            for rotation in (0, 90, 180, 270):
                for mirror in (False, True):
                    surface = Surface(wt, ht, pixel_format, rotation, mirror,
                                      surface_base=0x12_3456_7000 + wt * 0x1000,
                                      pt_base=0x00_8000_0008)
                    tables = [(synthetic_page_table(surface.pt_base), None),
                              (faulting_table(surface.pt_base), beat_error)]
                    for table, errors in tables:
                        direct = egress(surface, data_byte, table, errors)
                        walked = walk_egress(surface, data_byte, table, errors)
                        cases += 1
                        if direct != walked:
                            index = next(i for i, (a, b) in enumerate(zip(direct, walked)) if a != b)
                            print(f"FAIL {surface}: pair {index} {direct[index]} != {walked[index]}")
                            failures += 1

    print(f"{cases + len(widening) - failures} passed, {failures} failed")
    return failures == 0


def parse_number(text):
    return int(text, 0)


def parse_format(text):
    return FORMAT_NAMES[text.lower()] if text.lower() in FORMAT_NAMES else int(text, 0)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="run the self-test and exit")
    parser.add_argument("--width-tiles", type=int, default=4)
    parser.add_argument("--height-tiles", type=int, default=2)
    parser.add_argument("--format", type=parse_format, default=ARGB8888,
                        help="argb8888, argb2101010, rgb565 or the register value")
    parser.add_argument("--rotation", type=int, default=0, choices=(0, 90, 180, 270))
    parser.add_argument("--mirror", action="store_true")
    parser.add_argument("--surface-base", type=parse_number, default=0x10_0000_0000)
    parser.add_argument("--pt-base", type=parse_number, default=0x00_4000_0000)
    parser.add_argument("--count", type=int, default=16, help="pairs to print, 0 for all")
    args = parser.parse_args(argv)

    if args.check:
        return 0 if self_check() else 1

    surface = Surface(args.width_tiles, args.height_tiles, args.format, args.rotation,
                      args.mirror, args.surface_base & ~0xFFF & ADDRESS_MASK,
                      args.pt_base & ~0x7 & ADDRESS_MASK)
    try:
        stream = egress(surface, data_byte, synthetic_page_table(surface.pt_base))
    except ValueError as error:
        parser.error(str(error))
    for index, (pixel0, pixel1, sof, eol) in enumerate(stream[:args.count or None]):
        print(f"{index:6d} {pixel0:010x} {pixel1:010x} {int(sof)} {int(eol)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
