import os
import struct
import sys
import zlib

SCALE = 5

UNIT_COLOURS = [
    ("u_clocks", (230, 230, 60)),
    ("g_link[0]", (90, 170, 255)),
    ("g_link[1]", (60, 120, 230)),
    ("g_link[2]", (30, 70, 200)),
    ("u_regs", (240, 140, 40)),
    ("u_board_regs", (240, 140, 40)),
    ("u_core", (80, 200, 90)),
]
OTHER_COLOUR = (170, 170, 170)
BLOCK_COLOURS = {"DP16KD": (220, 60, 200), "MULT18X18D": (230, 40, 40), "ALU54B": (230, 40, 40)}
BACKGROUND = (24, 24, 24)


# clock inputs of the sequential cells after packing
CLOCK_PORTS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC": ("CLK",),
    "SIOLOGIC": ("CLK",),
}
HEADER = "cell,type,x,y,clocks"


def clock_nets(cell):
    nets = set()
    for port in CLOCK_PORTS.get(cell.type, ()):
        try:
            net = cell.ports[port].net
        except (KeyError, IndexError):
            continue
        if net is not None:
            nets.add(net.name)
    return " ".join(sorted(nets))


def dump(ctx, path):
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        for name, cell in ctx.cells:
            if cell.bel is None:
                continue
            loc = ctx.getBelLocation(cell.bel)
            out.write(f"{name},{cell.type},{loc.x},{loc.y},{clock_nets(cell)}\n")


def colour_of(name, cell_type):
    if cell_type in BLOCK_COLOURS:
        return BLOCK_COLOURS[cell_type]
    for prefix, colour in UNIT_COLOURS:
        if name.startswith(prefix):
            return colour
    return OTHER_COLOUR


def read_cells(path):
    cells = []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != HEADER:
            raise ValueError(f"{path}: unexpected header '{header}'")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").rsplit(",", 4)
            if len(fields) != 5 or not fields[2].isdigit() or not fields[3].isdigit():
                raise ValueError(f"{path}:{number}: cannot parse '{line.strip()}'")
            name, cell_type, x, y, clocks = fields
            cells.append((name, cell_type, int(x), int(y), clocks.split()))
    if not cells:
        raise ValueError(f"{path}: no placed cells")
    return cells


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        raw += pixels[row * width * 3:(row + 1) * width * 3]

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        out.write(chunk(b"IEND", b""))


def draw(csv_path, png_path):
    cells = read_cells(csv_path)
    columns = max(c[2] for c in cells) + 1
    rows = max(c[3] for c in cells) + 1

    # majority unit per tile, blocks drawn over logic
    tiles = {}
    for name, cell_type, x, y, _ in cells:
        if cell_type in ("TRELLIS_IO", "DCCA", "EHXPLLL"):
            continue
        counts = tiles.setdefault((x, y), {})
        colour = colour_of(name, cell_type)
        weight = 100 if cell_type in BLOCK_COLOURS else 1
        counts[colour] = counts.get(colour, 0) + weight

    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(bytes(BACKGROUND) * (width * height))
    for (x, y), counts in tiles.items():
        colour = max(counts, key=counts.get)
        for dy in range(SCALE - 1):
            start = ((y * SCALE + dy) * width + x * SCALE) * 3
            pixels[start:start + (SCALE - 1) * 3] = bytes(colour) * (SCALE - 1)
    write_png(png_path, width, height, pixels)
    print(f"placement: {len(cells)} cells on {len(tiles)} tiles, {png_path}")


arguments = getattr(sys, "argv", [])
if "ctx" in globals():
    # run inside nextpnr after routing
    dump(ctx, os.environ["PLACEMENT_CSV"])
elif len(arguments) == 4 and arguments[1] == "--draw":
    try:
        draw(arguments[2], arguments[3])
    except (OSError, ValueError) as error:
        print(f"placement: {error}", file=sys.stderr)
        sys.exit(1)
else:
    print("usage: placement.py --draw CSV PNG", file=sys.stderr)
    sys.exit(2)
