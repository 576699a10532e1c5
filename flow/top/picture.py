import argparse
import re
import struct
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="part of the die to draw, in um")
parser.add_argument("--scale", type=float, default=0.5, help="um a pixel")
parser.add_argument("--markers", help="router report whose markers are drawn in black")
parser.add_argument("--hub", action="store_true", help="colour the hub by unit")
parser.add_argument("--foot", action="store_true", help="draw the hub's foot and the first tile's lower part")
parser.add_argument("--usage", help="global route use in bins (x0,y0,x1,y1,layer,usage,capacity), drawn in place of the cells")
parser.add_argument("--layers", nargs="+", default=["M2", "M3"], help="layers whose use is drawn")
args = parser.parse_args()

# UNITS, FIRST MATCH WINS
HUB_UNITS = [
    ("beat registers", re.compile(r"^u_hub\.u_ingress_buffer\."), (214, 112, 20)),
    ("stage 0", re.compile(r"^u_hub\.u_stream_issue\."), (150, 60, 0)),
    ("schedule", re.compile(r"^u_hub\.u_schedule\."), (40, 110, 200)),
    ("admission", re.compile(r"^u_hub\.u_admission_scheduler\."), (110, 170, 230)),
    ("configuration", re.compile(r"^u_hub\.u_config_decoder\."), (20, 60, 140)),
    ("records and egress", re.compile(r"^u_hub\.(u_record_queues|u_egress)\."), (200, 60, 130)),
    ("other hub", re.compile(r"^(u_hub|u_reset_sync)\."), (240, 180, 60)),
    ("hold buffers", re.compile(r"^(mend_hold|hold)"), (230, 30, 30)),
    ("scan enable", re.compile(r"^scan_en_"), (0, 170, 170)),
]
UNITS = (HUB_UNITS if args.hub or args.foot else [("hub", re.compile(r"^(u_hub|u_reset_sync)\."), (214, 112, 20))]) + [
    ("stations", re.compile(r"^u_station_\d+\."), (30, 140, 60)),
    ("trunk", re.compile(r"^u_trunk_\d+\."), (130, 50, 170)),
    ("other", re.compile(r"."), (70, 70, 70)),
]
TILE_FILL = (205, 218, 240)
TILE_EDGE = (40, 70, 160)
DIE_EDGE = (0, 0, 0)
MARKER = (0, 0, 0)
SCALE = args.scale

# SIZES
sizes = {}
for name in args.lef_files:
    with open(name) as stream:
        text = stream.read()
    for macro, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[macro] = (float(width), float(height))

# PLACEMENT
units = 1000.0
die = None
components = []
placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
with open(args.def_file) as stream:
    for line in stream:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [int(number) / units for number in re.findall(r"-?\d+", line)]
        else:
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
if die is None:
    raise SystemExit(f"{args.def_file}: no DIEAREA")
window = args.window or die[:4]
if args.foot:
    lowest = min(y for _, master, _, y, _ in components if master == "tam_tile")
    window = [die[0], die[1], die[2], lowest + 30.0]

width = int((window[2] - window[0]) / SCALE) + 1
height = int((window[3] - window[1]) / SCALE) + 1
cover = [[[0.0] * len(UNITS) for _ in range(width)] for _ in range(height)]
tiles = []

for name, master, x, y, orient in components:
    if master not in sizes:
        raise SystemExit(f"no LEF size for {master}")
    w, h = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        w, h = h, w
    if master == "tam_tile":
        tiles.append((x, y, x + w, y + h))
        continue
    unit = next(index for index, (_, pattern, _) in enumerate(UNITS) if pattern.search(name))
    # Each cell adds the share of every pixel that it covers.
    left, bottom = (x - window[0]) / SCALE, (y - window[1]) / SCALE
    right, top = left + w / SCALE, bottom + h / SCALE
    for row in range(max(0, int(bottom)), min(height, int(top) + 1)):
        for column in range(max(0, int(left)), min(width, int(right) + 1)):
            share = (min(right, column + 1) - max(left, column)) * (min(top, row + 1) - max(bottom, row))
            if share > 0:
                cover[row][column][unit] += share

# ROUTING USE
# White up to 50%, yellow at 70%, red at 85%, black from 95%, as the mean over the layers
USE_STOPS = [(0.0, (255, 255, 255)), (0.5, (255, 255, 255)), (0.7, (255, 230, 80)), (0.85, (230, 40, 30)),
             (0.95, (0, 0, 0)), (100.0, (0, 0, 0))]
use = None
if args.usage:
    sums = [[[0.0, 0.0] for _ in range(width)] for _ in range(height)]
    with open(args.usage) as stream:
        next(stream)
        for line in stream:
            x0, y0, x1, y1, layer, used, capacity = line.strip().split(",")
            if layer not in args.layers:
                continue
            x0, y0, x1, y1, used, capacity = map(float, (x0, y0, x1, y1, used, capacity))
            if capacity <= 0:
                continue
            for row in range(max(0, int((y0 - window[1]) / SCALE)), min(height, int((y1 - window[1]) / SCALE) + 1)):
                for column in range(max(0, int((x0 - window[0]) / SCALE)), min(width, int((x1 - window[0]) / SCALE) + 1)):
                    sums[row][column][0] += used / capacity
                    sums[row][column][1] += 1
    use = [[total / count if count else None for total, count in line] for line in sums]


def use_colour(value):
    for (low, low_colour), (high, high_colour) in zip(USE_STOPS, USE_STOPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return bytes(int(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return bytes(USE_STOPS[-1][1])


# MARKERS
marked = set()
if args.markers:
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(args.markers) as stream:
        for line in stream:
            match = box.search(line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups())
                column = int(((x0 + x1) / 2 - window[0]) / SCALE)
                row = int(((y0 + y1) / 2 - window[1]) / SCALE)
                if 0 <= column < width and 0 <= row < height:
                    marked.add((row, column))


# RASTER
def in_tile(x, y):
    for x0, y0, x1, y1 in tiles:
        if x0 <= x <= x1 and y0 <= y <= y1:
            edge = min(x - x0, x1 - x, y - y0, y1 - y) < SCALE
            return TILE_EDGE if edge else TILE_FILL
    return None


pixels = []
for row in range(height - 1, -1, -1):
    line = bytearray(b"\x00")
    for column in range(width):
        if row in (0, height - 1) or column in (0, width - 1):
            line += bytes(DIE_EDGE)
            continue
        if (row, column) in marked:
            line += bytes(MARKER)
            continue
        if use is not None:
            tile = in_tile(window[0] + (column + 0.5) * SCALE, window[1] + (row + 0.5) * SCALE)
            if tile == TILE_EDGE or use[row][column] is None:
                line += bytes(tile or (255, 255, 255))
            else:
                line += use_colour(use[row][column])
            continue
        shares = cover[row][column]
        total = sum(shares)
        if total > 0:
            colour = UNITS[shares.index(max(shares))][2]
            weight = min(1.0, 0.3 + total)
            line += bytes(int(255 + (part - 255) * weight) for part in colour)
            continue
        tile = in_tile(window[0] + (column + 0.5) * SCALE, window[1] + (row + 0.5) * SCALE)
        line += bytes(tile or (255, 255, 255))
    pixels.append(bytes(line))


# PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(args.png_file, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    stream.write(chunk(b"IDAT", zlib.compress(b"".join(pixels), 9)))
    stream.write(chunk(b"IEND", b""))
print(f"picture {args.png_file} {width} x {height}, " +
      ", ".join(f"{name} {colour}" for name, _, colour in UNITS))
