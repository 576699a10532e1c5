#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tomllib
import traceback
from bisect import bisect_left

PEAK_SCALE = 1.25
LIMIT_PCT = 3.0
NETS = ("VDD", "VSS")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TILE_BIN_UM = 0.5
BLOCK_BIN_UM = 1.0


class InputError(Exception):
    pass


# INPUTS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def read_power_report(path):
    powers = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != POWER_HEADER:
        raise InputError(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER) or not fields[0]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line[:120]!r}") from None
        if fields[0] in powers:
            raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
        powers[fields[0]] = values[-1]
    if not powers:
        raise InputError(f"{path}: no instances")
    return powers


def read_sources(path):
    with open(path, "rb") as handle:
        try:
            sources = tomllib.load(handle)["power"]["sources"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise InputError(f"{path}: no [power.sources] ({error})") from None
    points = []
    for net in NETS:
        for point in sources.get(net, []):
            if len(point) != 3 or not isinstance(point[0], str):
                raise InputError(f"{path}: {net} source {point} is not [LAYER, X, Y]")
            points.append((net, point[0], float(point[1]), float(point[2])))
        if not any(point[0] == net for point in points):
            raise InputError(f"{path}: no source for {net}")
    return points


def write_powers(path, powers, scale):
    with open(path, "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts * scale:.6e}\n")


# OPENROAD
def run_level(root, level, out, environment):
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name.endswith((".csv", ".rpt")):
            os.remove(os.path.join(out, name))
    log = os.path.join(out, "openroad.log")
    command = ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(root, "scripts/ir_maps.tcl")]
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, IR_LEVEL=level, IR_OUT=out, **environment)).returncode
    with open(log) as handle:
        text = handle.read()
    if status != 0:
        tail = "\n".join(line for line in text.splitlines()[-15:] if line.strip())
        raise InputError(f"{level} run failed (exit {status}), see {log}:\n{tail}")
    for net in NETS:
        if f"All shapes on net {net} are connected" not in text:
            raise InputError(f"{level} run: the solver did not find every shape of {net} connected, see {log}")


def read_voltages(path, net, supply):
    cells = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row["Terminal"] != net:
                continue
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            cells.append((row["Instance"].replace("\\", ""), float(row["X location"]),
                          float(row["Y location"]), drop))
    if not cells:
        raise InputError(f"{path}: no {net} pins")
    return cells


def read_pin_vias(path):
    # The current that each via below the pin layer carries, by its node on the pin layer
    segments = []
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            segments.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), abs(float(current))))
    pin_layer = max((segment[0] for segment in segments), key=lambda name: int(name[1:]))
    vias = {}
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        if (layer0 == pin_layer) == (layer1 == pin_layer):
            continue
        point = (x0, y0) if layer0 == pin_layer else (x1, y1)
        vias[point] = vias.get(point, 0.0) + current
    return pin_layer, vias


def read_geometry(path):
    die = None
    tiles = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "die":
                die = [float(value) for value in fields[1:]]
            elif fields[0] == "tile":
                tiles[fields[1]] = (fields[2], [float(value) for value in fields[3:]])
    return die, tiles


def to_block(tile, x, y):
    orient, (x0, y0, x1, y1) = tile
    return {
        "R0": (x0 + x, y0 + y),
        "MX": (x0 + x, y1 - y),
        "MY": (x1 - x, y0 + y),
        "R180": (x1 - x, y1 - y),
    }[orient]


# NEAREST PIN VIAS
class PinVias:
    """The pin vias of one net in tile coordinates, which lie on a grid of straps."""

    def __init__(self, points):
        self.points = points
        self.index = {point: number for number, point in enumerate(points)}
        self.xs = sorted({x for x, _ in points})
        self.ys = sorted({y for _, y in points})

    @staticmethod
    def bracket(values, value):
        position = bisect_left(values, value)
        return values[max(0, position - 1):position + 1]

    def around(self, x, y):
        found = [self.index[(px, py)] for px in self.bracket(self.xs, x) for py in self.bracket(self.ys, y)
                 if (px, py) in self.index]
        if not found:
            found = [min(range(len(self.points)),
                         key=lambda number: math.dist(self.points[number], (x, y)))]
        return found


# MAPS
def ramp(fraction):
    anchors = [(0.0, (40, 60, 170)), (0.3, (30, 160, 200)), (0.55, (60, 180, 80)),
               (0.8, (240, 200, 40)), (1.0, (210, 40, 30))]
    for (low, first), (high, second) in zip(anchors, anchors[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return anchors[-1][1]


def draw_map(path, title, panels, bin_um):
    """Panels stand side by side, each as (label, outlines, cells as (x, y, drop in %), worst cell)."""
    import klayout.db as db
    import klayout.lay as lay

    steps = 20
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("map")
    colour_layers = [layout.layer(index + 1, 0) for index in range(steps + 1)]
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    def box(x0, y0, x1, y1):
        return db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round(y1 * 1000))

    # Text is drawn as polygons, so that it scales with the map and counts in its extent.
    font = db.TextGenerator.default_generator()

    def text(string, x, y, size):
        glyphs = font.text(string, layout.dbu, size / font.dheight())
        top.shapes(text_layer).insert(glyphs.moved(round(x * 1000), round(y * 1000)))

    width = max(outlines[0][2] - outlines[0][0] for _, outlines, _, _ in panels)
    height = max(outlines[0][3] - outlines[0][1] for _, outlines, _, _ in panels)
    size = max(width * len(panels), height) / 40
    offset = 0.0
    for label, outlines, cells, worst in panels:
        bins = {}
        for x, y, drop in cells:
            key = (int(x // bin_um), int(y // bin_um))
            if drop > bins.get(key, -1.0):
                bins[key] = drop
        # Cells are known by their pin's centre only, so bins between rails and under wide
        # cells are filled from their neighbours, twice.
        x0, y0, x1, y1 = outlines[0]
        for _ in range(2):
            grown = {}
            for column in range(int(x0 // bin_um), int(x1 // bin_um) + 1):
                for row in range(int(y0 // bin_um), int(y1 // bin_um) + 1):
                    if (column, row) in bins:
                        continue
                    near = [bins[(column + dx, row + dy)] for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                            if (column + dx, row + dy) in bins]
                    if near:
                        grown[(column, row)] = max(near)
            bins.update(grown)
        regions = [db.Region() for _ in colour_layers]
        for (column, row), drop in bins.items():
            step = steps if drop > LIMIT_PCT else min(steps - 1, int(drop / LIMIT_PCT * steps))
            regions[step].insert(box(offset + column * bin_um, row * bin_um,
                                     offset + (column + 1) * bin_um, (row + 1) * bin_um))
        for region, layer in zip(regions, colour_layers):
            top.shapes(layer).insert(region.merged())

        line = size / 20
        for left, bottom, right, high in outlines:
            outer = db.Region(box(offset + left, bottom, offset + right, high))
            top.shapes(outline_layer).insert(outer - outer.sized(-round(line * 1000)))
        x, y, drop = worst
        arm = size / 2
        top.shapes(outline_layer).insert(box(offset + x - arm, y - line, offset + x + arm, y + line))
        top.shapes(outline_layer).insert(box(offset + x - line, y - arm, offset + x + line, y + arm))
        text(f"{label} worst {drop:.2f} %", offset + x0, y1 + size * 0.4, min(size, (x1 - x0) / 13))
        offset += x1 - x0 + 2 * size

    # SCALE
    step_height = height / (steps + 4)
    for step in range(steps + 1):
        y = step * step_height + (step_height if step == steps else 0)
        top.shapes(colour_layers[step]).insert(box(offset, y, offset + size, y + step_height))
    for fraction in (0.0, 0.5, 1.0):
        text(f"{fraction * LIMIT_PCT:.1f} %", offset + size * 1.3, fraction * steps * step_height, size * 0.7)
    text("over", offset + size * 1.3, (steps + 1.2) * step_height, size * 0.7)
    text(title, 0.0, height + size * 2.0, min(size, (offset + 4 * size) / 32))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    colours = [ramp(step / (steps - 1)) for step in range(steps)] + [(200, 0, 200)]
    specs = [(index + 1, colour) for index, colour in enumerate(colours)] + [(100, (0, 0, 0)), (101, (0, 0, 0))]
    for layer, colour in specs:
        node = lay.LayerProperties()
        node.source = f"{layer}/0"
        value = (colour[0] << 16) | (colour[1] << 8) | colour[2]
        node.fill_color = value
        node.frame_color = value
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    extent = top.dbbox().enlarged(size, size)
    view.zoom_box(extent)
    scale = 1200 / max(extent.width(), extent.height())
    view.save_image(path, round(extent.width() * scale), round(extent.height() * scale))


# RUN
def main():
    parser = argparse.ArgumentParser(
        description="Flat static IR drop of every tile instance and the block, all at 1.25 times peak.",
        epilog="Exit 0 when every part is within the limit, 1 when one is over it, and 2 when an input "
               "is missing or wrong or a run fails.")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--tile-db", default="build/tam_tile/final.odb")
    parser.add_argument("--top-db", default="build/tam_top/final.odb")
    parser.add_argument("--tile-power", default="build/signoff/tam_tile/power/instances.tsv",
                        help="the tile's sign-off power report")
    parser.add_argument("--top-power", default="build/signoff/tam_top/power/instances.tsv",
                        help="the top's sign-off power report")
    parser.add_argument("--top-power-from-tile", action="store_true",
                        help="no top report: give each top cell the tile's power per um2 of cell area")
    parser.add_argument("--sources", default="signoff/tam_top.bumps.toml")
    parser.add_argument("--out", default="build/ir")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(os.path.join(root, args.out))

    def path(name):
        return os.path.join(root, name)

    try:
        inputs = [args.tile_db, args.top_db, args.tile_power, args.sources, "flow/top/settings.tcl"]
        if not args.top_power_from_tile:
            inputs.append(args.top_power)
        missing = [name for name in inputs if not os.path.isfile(path(name))]
        if missing:
            raise InputError("missing input: " + ", ".join(missing))

        settings = read_settings(path("flow/top/settings.tcl"))
        supply = float(settings["supply_voltage"][0])
        limit_mv = LIMIT_PCT / 100 * supply * 1000
        tile_powers = read_power_report(path(args.tile_power))
        top_powers = None if args.top_power_from_tile else read_power_report(path(args.top_power))
        bumps = read_sources(path(args.sources))
        os.makedirs(out, exist_ok=True)

        # TILE
        tile_out = os.path.join(out, "tile")
        os.makedirs(tile_out, exist_ok=True)
        write_powers(os.path.join(tile_out, "powers.txt"), tile_powers, PEAK_SCALE)
        run_level(root, "tile", tile_out, {"IR_DB": path(args.tile_db),
                                           "IR_POWERS": os.path.join(tile_out, "powers.txt")})
        tile_watts = PEAK_SCALE * sum(tile_powers.values())
        with open(os.path.join(tile_out, "cells.txt")) as handle:
            tile_totals = {key: float(value) for key, value in (line.split() for line in handle)}
        tile_drops = {}
        pin_vias = {}
        probes = []
        for net in NETS:
            tile_drops[net] = read_voltages(os.path.join(tile_out, f"{net}.voltage.csv"), net, supply)
            pin_layer, vias = read_pin_vias(os.path.join(tile_out, f"{net}.current.csv"))
            amperes = sum(vias.values())
            if abs(amperes * supply - tile_watts) > 0.01 * tile_watts:
                raise InputError(f"tile {net}: {amperes * 1000:.3f} mA through the {pin_layer} vias, "
                                 f"against {tile_watts / supply * 1000:.3f} mA drawn")
            points = sorted(vias)
            pin_vias[net] = PinVias(points)
            probes += [(net, x, y, tile_watts * vias[(x, y)] / amperes) for x, y in points]

        # TOP
        top_out = os.path.join(out, "top")
        os.makedirs(top_out, exist_ok=True)
        with open(os.path.join(top_out, "sources.txt"), "w") as handle:
            handle.writelines(f"{net} {layer} {x:.3f} {y:.3f}\n" for net, layer, x, y in bumps)
        with open(os.path.join(top_out, "probes.txt"), "w") as handle:
            handle.writelines(f"{net} {x:.4f} {y:.4f} {watts:.6e}\n" for net, x, y, watts in probes)
        environment = {"IR_DB": path(args.top_db),
                       "IR_SOURCES": os.path.join(top_out, "sources.txt"),
                       "IR_PROBES": os.path.join(top_out, "probes.txt")}
        if top_powers is None:
            density = tile_totals["cell_power_w"] / tile_totals["powered_cell_area_um2"]
            environment["IR_DENSITY"] = f"{density:.6e}"
            top_power_note = (f"stand-in: the tile's {density * 1e6:.3f} uW/um2 of cell area "
                              f"(at {PEAK_SCALE} times peak) on every top cell")
        else:
            write_powers(os.path.join(top_out, "powers.txt"), top_powers, PEAK_SCALE)
            environment["IR_POWERS"] = os.path.join(top_out, "powers.txt")
            top_power_note = args.top_power
        run_level(root, "top", top_out, environment)
        with open(os.path.join(top_out, "cells.txt")) as handle:
            top_totals = {key: float(value) for key, value in (line.split() for line in handle)}
        die, tiles = read_geometry(os.path.join(top_out, "geometry.txt"))

        # FLAT DROP
        results = {}
        maps = {name: {} for name in list(tiles) + ["block"]}
        for net in NETS:
            rows = []
            probe_drops = {name: {} for name in tiles}
            top_cells = []
            for name, x, y, drop in read_voltages(os.path.join(top_out, f"{net}.voltage.csv"), net, supply):
                match = re.fullmatch(rf"ir_probe_{net}_(.+)_(\d+)", name)
                if match:
                    probe_drops[match.group(1)][int(match.group(2))] = drop
                else:
                    top_cells.append((name, x, y, drop))
            count = len(pin_vias[net].points)
            nearby = [pin_vias[net].around(x, y) for _, x, y, _ in tile_drops[net]]
            block_cells = [(x, y, drop * 100 / supply) for _, x, y, drop in top_cells]
            for tile_name, tile in sorted(tiles.items()):
                drops = probe_drops[tile_name]
                if len(drops) != count:
                    raise InputError(f"top {net}: {len(drops)} of {count} probe voltages for {tile_name}")
                cells = []
                worst = None
                for (name, x, y, drop), indices in zip(tile_drops[net], nearby):
                    top_part = max(drops[index] for index in indices)
                    flat = top_part + drop
                    bx, by = to_block(tile, x, y)
                    cells.append((x, y, flat * 100 / supply))
                    block_cells.append((bx, by, flat * 100 / supply))
                    if worst is None or flat > worst[1]:
                        worst = (name, flat, bx, by, top_part, drop)
                rows.append((tile_name, worst, max(drops.values()), max(cell[3] for cell in tile_drops[net])))
                maps[tile_name][net] = (cells, worst)
            if top_cells:
                name, x, y, drop = max(top_cells, key=lambda cell: cell[3])
                rows.append(("top_cells", (name, drop, x, y, drop, 0.0), drop, 0.0))
            block_worst = max((row[1] for row in rows), key=lambda worst: worst[1])
            rows.append(("block", block_worst, max(row[2] for row in rows), max(row[3] for row in rows)))
            maps["block"][net] = (block_cells, block_worst)
            results[net] = rows

        # RESULTS
        failed = False
        for net in NETS:
            with open(os.path.join(out, f"{net}.csv"), "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["part", "worst_mv", "worst_pct", "limit_pct", "result", "cell", "x_um", "y_um",
                                 "top_mv_at_cell", "tile_mv_at_cell", "top_worst_mv", "tile_worst_mv"])
                for part, (cell, flat, x, y, top_part, tile_part), top_worst, tile_worst in results[net]:
                    passed = flat * 100 / supply <= LIMIT_PCT
                    failed |= not passed
                    writer.writerow([part, f"{flat * 1000:.3f}", f"{flat * 100 / supply:.3f}", f"{LIMIT_PCT:.1f}",
                                     "PASS" if passed else "FAIL", cell, f"{x:.3f}", f"{y:.3f}",
                                     f"{top_part * 1000:.3f}", f"{tile_part * 1000:.3f}",
                                     f"{top_worst * 1000:.3f}", f"{tile_worst * 1000:.3f}"])

        summary = [
            f"tile database       {args.tile_db}",
            f"top database        {args.top_db}",
            f"tile power          {args.tile_power}, {tile_watts * 1000:.3f} mW a tile at {PEAK_SCALE} times peak",
            f"top power           {top_power_note}, {top_totals['cell_power_w'] * 1000:.3f} mW in the top's cells",
            f"sources             {args.sources}, " + ", ".join(
                f"{net} {sum(1 for bump in bumps if bump[0] == net)}" for net in NETS),
            f"supply              {supply:.2f} V, limit {LIMIT_PCT:.1f}% ({limit_mv:.2f} mV)",
            "",
            f"{'part':<10} {'net':<4} {'worst mV':>9} {'%':>6} {'top mV':>7} {'tile mV':>8}  result  cell",
        ]
        for net in NETS:
            for part, (cell, flat, x, y, top_part, tile_part), _, _ in results[net]:
                summary.append(f"{part:<10} {net:<4} {flat * 1000:9.3f} {flat * 100 / supply:6.3f} "
                               f"{top_part * 1000:7.3f} {tile_part * 1000:8.3f}  "
                               f"{'PASS' if flat * 100 / supply <= LIMIT_PCT else 'FAIL':<6}  {cell}")
        with open(os.path.join(out, "summary.txt"), "w") as handle:
            handle.write("\n".join(summary) + "\n")
        print("\n".join(summary))

        # PICTURES
        for name, (_, (x0, y0, x1, y1)) in sorted(tiles.items()):
            panels = []
            for net in NETS:
                cells, _ = maps[name][net]
                panels.append((net, [(0.0, 0.0, x1 - x0, y1 - y0)], cells, max(cells, key=lambda cell: cell[2])))
            draw_map(os.path.join(out, f"{name}.png"), f"{name} flat drop at {PEAK_SCALE} x peak, % of {supply:.2f} V",
                     panels, TILE_BIN_UM)
        panels = []
        for net in NETS:
            cells, worst = maps["block"][net]
            outlines = [tuple(die)] + [box for _, box in sorted(tiles.values())]
            panels.append((net, outlines, cells, (worst[2], worst[3], worst[1] * 100 / supply)))
        draw_map(os.path.join(out, "tam_top.png"), f"tam_top flat drop at {PEAK_SCALE} x peak, % of {supply:.2f} V",
                 panels, BLOCK_BIN_UM)
    except InputError as error:
        print(f"ir_maps: error: {error}", file=sys.stderr)
        return 2
    except Exception:
        traceback.print_exc()
        return 2
    print(f"ir_maps: {'FAIL' if failed else 'PASS'}, results in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
