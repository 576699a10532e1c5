#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database reader lives inside OpenROAD, so the script runs again under it.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

# TARGETS
TARGET_UTILISATION = 0.58
ASPECT = 1.5
ASPECT_TOLERANCE = 0.15
CHANNEL_UM = (2.0, 12.0)
BUMP_PITCH_UM = 50.0
TILE_CHAINS = 8
SPINE_CHAINS = 12
CHAIN_LIMIT = 1000
SLVT_SHARE = 0.35                  # of logic cells, at each level

results = []


def check(name, passed, detail):
    passed = bool(passed)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}").split()
    return settings


def number(settings, name):
    return float(settings[name][0])


def top_layer(limits_path):
    with open(limits_path) as handle:
        match = re.search(r'^\s*top_layer\s*=\s*"(M\d+)"', handle.read(), re.M)
    return match.group(1) if match else None


def layer_number(name):
    return int(name[1:])


def routing_settings(folders):
    # Every signal layer range that the flow's scripts give the router and the placer.
    found = []
    for folder in folders:
        for file in sorted(os.listdir(folder)):
            if not file.endswith(".tcl"):
                continue
            with open(os.path.join(folder, file)) as handle:
                text = handle.read()
            for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+\{?\$?([\w$]+)-\$?([\w$]+)", text):
                found.append((file, match.group(1), match.group(2)))
            for match in re.finditer(r"set_routing_layers\b[^\n]*-signal\s+\$(\w+)\s", text):
                # A range set in the script itself wins over the settings.
                local = re.search(rf"^\s*set\s+{match.group(1)}\s+\$?([\w$]+)-\$?(\w+)\s*$", text, re.M)
                if local:
                    found.append((file, local.group(1), local.group(2)))
                else:
                    found.append((file, "range:" + match.group(1), None))
            for match in re.finditer(r"-(?:max|top)_routing_layer\s+\$?(\w+)", text):
                found.append((file, None, match.group(1)))
    return found


def resolve_layer(name, settings):
    if re.fullmatch(r"M\d+", name):
        return name
    value = settings.get(name)
    return value[0] if value and re.fullmatch(r"M\d+", value[0]) else None


# FINAL DATABASES
def report(name, detail):
    print(f"INFO  {name}: {detail}")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_fill(master):
    return master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP"))


def flavour_shares(block):
    # Logic cells only: fill, decap and taps are left out.
    counts = {}
    areas = {}
    dbu = block.getDbUnitsPerMicron()
    for instance in block.getInsts():
        master = instance.getMaster()
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if not match or is_fill(master) or master.getType() == "CORE_WELLTAP":
            continue
        flavour = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[match.group(1)]
        counts[flavour] = counts.get(flavour, 0) + 1
        areas[flavour] = areas.get(flavour, 0.0) + master.getWidth() * master.getHeight() / dbu / dbu
    cells = sum(counts.values())
    area = sum(areas.values())
    text = ", ".join(f"{flavour} {100.0 * counts.get(flavour, 0) / max(cells, 1):.1f}% of cells "
                     f"and {100.0 * areas.get(flavour, 0.0) / max(area, 1e-9):.1f}% of area"
                     for flavour in ("LVT", "RVT", "SLVT"))
    return counts, areas, cells, area, text


def threshold_check(level, block):
    counts, areas, cells, area, text = flavour_shares(block)
    slvt = counts.get("SLVT", 0)
    check(f"{level} threshold voltages", cells and slvt <= SLVT_SHARE * cells,
          f"{slvt} SLVT of {cells} cells ({100.0 * slvt / max(cells, 1):.2f}%, at most {100 * SLVT_SHARE:.0f}%), "
          f"{areas.get('SLVT', 0.0):.1f} of {area:.0f} um2; {text}")


def signal_layers(block):
    nets = {}
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            operation = decoder.next()
            if operation == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > 0:
                nets.setdefault(layer.getName(), set()).add(net.getId())
    return {layer: len(ids) for layer, ids in nets.items()}


def final_checks(tile_path, top_path, tile_settings, top_settings, block_top_layer):
    # TILE
    if not os.path.exists(tile_path):
        check("tile database", False, f"{tile_path} does not exist")
    else:
        block = read_block(tile_path)
        dbu = block.getDbUnitsPerMicron()
        die = block.getDieArea()
        core = block.getCoreArea()
        cell_area = sum(instance.getMaster().getWidth() * instance.getMaster().getHeight()
                        for instance in block.getInsts() if not is_fill(instance.getMaster())) / dbu / dbu
        core_area = core.dx() * core.dy() / dbu / dbu
        utilisation = 100.0 * cell_area / core_area
        low = 100.0 * TARGET_UTILISATION - 5.0
        high = 100.0 * TARGET_UTILISATION + 2.0
        check("routed utilisation", low <= utilisation <= high,
              f"{utilisation:.1f}% of {core_area:.0f} um2 (cells and taps), target {100 * TARGET_UTILISATION:.0f}%, "
              f"window {low:.1f} to {high:.1f}%")
        width = die.dx() / dbu
        height = die.dy() / dbu
        aspect = height / width
        check("routed aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and height > width,
              f"{width:.2f} x {height:.2f} um, height over width {aspect:.2f}, "
              f"target {ASPECT:g} +- {ASPECT_TOLERANCE:g}")
        threshold_check("tile", block)

    # TOP
    if not os.path.exists(top_path):
        check("top database", False, f"{top_path} does not exist")
        return
    block = read_block(top_path)
    dbu = block.getDbUnitsPerMicron()
    module = top_settings["tile_module"][0]
    tiles = sorted((instance for instance in block.getInsts() if instance.getMaster().getName() == module),
                   key=lambda instance: instance.getBBox().yMin())
    expected = sorted(top_settings["tile_instances"])
    check("tile instances", sorted(instance.getName() for instance in tiles) == expected,
          f"{len(tiles)} instances of {module}, expected {len(expected)}")
    boxes = [instance.getBBox() for instance in tiles]
    channels = [(upper.yMin() - lower.yMax()) / dbu for lower, upper in zip(boxes, boxes[1:])]
    columns = {box.xMin() for box in boxes}
    check("channels", channels and len(columns) == 1 and all(CHANNEL_UM[0] <= value <= CHANNEL_UM[1] for value in channels),
          f"{len(channels)} channels of {min(channels, default=0):.3f} to {max(channels, default=0):.3f} um "
          f"in {len(columns)} column, allowed {CHANNEL_UM[0]:g} to {CHANNEL_UM[1]:g} um")
    # Tile origins snap to the track grid, so each may sit up to half a grid step off one common
    # line of the pitch. Measured from the lowest tile, which is itself snapped, the offsets
    # then spread over at most one grid step: release 1.3's tiles lay from 0 to +0.128 um off
    # the lowest tile's line, which half a step from that tile (0.096 um) failed.
    pitch = number(top_settings, "tile_pitch")
    grid = number(top_settings, "tile_grid")
    offsets = [(box.yMin() - boxes[0].yMin()) / dbu - index * pitch for index, box in enumerate(boxes)]
    spread = max(offsets, default=0.0) - min(offsets, default=0.0)
    check("tile pitch at the top", boxes and spread <= grid + 0.001 and pitch % BUMP_PITCH_UM == 0,
          f"{pitch:g} um pitch on a bump pitch of {BUMP_PITCH_UM:g} um, tiles from "
          f"{min(offsets, default=0.0):+.3f} to {max(offsets, default=0.0):+.3f} um off the lowest tile's line, "
          f"within +-{spread / 2:.3f} um of one line, allowed +-{grid / 2:.3f} um")

    threshold_check("top", block)

    # Sign-off's routing check judges signal layers against the limit, so they are only reported here.
    layers = signal_layers(block)
    if layers:
        highest = max(layers, key=layer_number)
        report("top routing layers", f"signal wires on {' '.join(sorted(layers, key=layer_number))}, "
               f"{layers[highest]} nets on {highest}, limit {block_top_layer}, "
               f"settings {top_settings['bottom_signal_layer'][0]} to {top_settings['top_signal_layer'][0]}")
    else:
        report("top routing layers", f"no signal wires in {top_path}, limit {block_top_layer}")


# INPUTS
parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed tile and the flow's settings.")
parser.add_argument("--root", default=".", help="project root")
parser.add_argument("--db", help="placed tile database (default ROOT/build/tam_tile/place.odb)")
parser.add_argument("--final", action="store_true",
                    help="check the routed tile and the top's database in place of the placed tile")
parser.add_argument("--tile-final", help="routed tile (default ROOT/build/tam_tile/final.odb)")
parser.add_argument("--top-db", help="top database (default ROOT/build/tam_top/final.odb)")
args = parser.parse_args()

root = args.root
database_path = args.db or os.path.join(root, "build/tam_tile/place.odb")
tile_settings = read_settings(os.path.join(root, "flow/tile/settings.tcl"))
top_settings = read_settings(os.path.join(root, "flow/top/settings.tcl"))
tile_top_layer = top_layer(os.path.join(root, "signoff/tam_tile.limits.toml"))
block_top_layer = top_layer(os.path.join(root, "signoff/tam_top.limits.toml"))

if args.final:
    final_checks(args.tile_final or os.path.join(root, "build/tam_tile/final.odb"),
                 args.top_db or os.path.join(root, "build/tam_top/final.odb"),
                 tile_settings, top_settings, block_top_layer)
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(1 if False in results else 0)

if not os.path.exists(database_path):
    check("database", False, f"{database_path} does not exist")
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width = die.dx() / dbu
height = die.dy() / dbu

# UTILISATION
# Placement comes before the clock tree and repair, which the floorplan leaves room for.
target = number(tile_settings, "target_utilisation")
growth = number(tile_settings, "growth_after_synthesis")
check("utilisation setting", abs(target - TARGET_UTILISATION) < 0.005,
      f"target_utilisation {target:.3f}, target {TARGET_UTILISATION:.2f}")

cell_area = 0.0
unplaced = 0
for instance in block.getInsts():
    master = instance.getMaster()
    cell_area += master.getWidth() * master.getHeight() / dbu / dbu
    if not instance.isPlaced():
        unplaced += 1
core_area = core.dx() * core.dy() / dbu / dbu
utilisation = 100.0 * cell_area / core_area
low = 100.0 * TARGET_UTILISATION / (1.0 + growth) - 5.0
high = 100.0 * TARGET_UTILISATION + 2.0
check("utilisation", low <= utilisation <= high,
      f"{utilisation:.1f}% of {core_area:.0f} um2, window {low:.1f} to {high:.1f}%")
check("placement", unplaced == 0, f"{unplaced} instances unplaced")

# OUTLINE
aspect = height / width
check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE and height > width,
      f"{width:.2f} x {height:.2f} um, height over width {aspect:.2f}")

pitch = number(top_settings, "tile_pitch")
bump_pitch = number(top_settings, "bump_pitch")
check("tile pitch", bump_pitch == BUMP_PITCH_UM and pitch % bump_pitch == 0,
      f"tile pitch {pitch:g} um on a bump pitch of {bump_pitch:g} um")
channel = pitch - height
check("channel", CHANNEL_UM[0] <= channel <= CHANNEL_UM[1],
      f"{channel:.2f} um between tiles, allowed {CHANNEL_UM[0]:g} to {CHANNEL_UM[1]:g} um")

# PIN SIDES
positions = {}
layers = {}
off_edge = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    name = term.getName()
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        off_edge.append(name + " (no pin)")
        continue
    box = boxes[0]
    positions[name] = (box.yMin() + box.yMax()) / 2 / dbu
    layers[name] = box.getTechLayer().getName()
    if box.xMax() != die.xMax() or box.yMin() < die.yMin() or box.yMax() > die.yMax():
        off_edge.append(name)
check("pin side", not off_edge and positions,
      f"{len(positions)} signal pins, {len(off_edge)} off the east edge" +
      (f" ({', '.join(off_edge[:5])})" if off_edge else ""))

# PIN ORDER
# Every bus runs bit 0 at the south, and each lane's stream, elevator and result bits lie
# south of the next lane's.
def bit_position(bus, bit):
    return positions.get(f"{bus}[{bit}]")


disordered = []
buses = {}
for name in positions:
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    if match:
        buses.setdefault(match.group(1), []).append(int(match.group(2)))
for bus, bits in sorted(buses.items()):
    bits.sort()
    for lower, upper in zip(bits, bits[1:]):
        if bit_position(bus, lower) >= bit_position(bus, upper):
            disordered.append(f"{bus}[{upper}]")

lane_bands = []
for lane in range(64):
    names = [f"str_data[{2 * lane}]", f"str_data[{2 * lane + 1}]", f"elv_up[{lane}]",
             f"elv_dn[{lane}]", f"res_data[{lane}]"]
    band = [positions.get(name) for name in names]
    if None in band:
        disordered.append(f"lane {lane} (pin missing)")
        continue
    lane_bands.append((lane, min(band), max(band)))
for (lane, _, top), (_, bottom, _) in zip(lane_bands, lane_bands[1:]):
    if top >= bottom:
        disordered.append(f"lane {lane + 1}")
check("pin order", not disordered and len(lane_bands) == 64,
      f"{len(buses)} buses and {len(lane_bands)} lane bands, {len(disordered)} out of order" +
      (f" ({', '.join(disordered[:5])})" if disordered else ""))

# ROUTING LAYERS
high_pins = [name for name, layer in layers.items() if layer_number(layer) > layer_number(tile_top_layer)]
check("tile pin layers", not high_pins and all(layer_number(layer) <= layer_number(tile_top_layer)
                                               for layer in tile_settings["pin_layers"]),
      f"pins on {' '.join(sorted(set(layers.values())))}, settings {' '.join(tile_settings['pin_layers'])}, "
      f"limit {tile_top_layer}")
top_pin_layers = top_settings["south_pin_layers"] + top_settings["east_pin_layers"]
check("block pin layers", all(layer_number(layer) <= layer_number(block_top_layer) for layer in top_pin_layers),
      f"settings {' '.join(top_pin_layers)}, limit {block_top_layer}")

for level, folders, settings, limit in (
        ("tile", ["flow/tile", "flow/common"], tile_settings, tile_top_layer),
        ("block", ["flow/top", "flow/common"], top_settings, block_top_layer)):
    ranges = routing_settings([os.path.join(root, folder) for folder in folders if os.path.isdir(os.path.join(root, folder))])
    tops = []
    for file, lower, upper in ranges:
        if lower and lower.startswith("range:"):
            value = settings.get(lower[len("range:"):])
            parts = value[0].split("-") if value else []
            upper = parts[1] if len(parts) == 2 else "unparsed"
        tops.append((file, resolve_layer(upper, settings)))
    bad = [f"{file}: {layer}" for file, layer in tops if layer is None or layer_number(layer) > layer_number(limit)]
    check(f"{level} routing layers", bool(tops) and not bad,
          (f"{len(tops)} settings, highest {max(layer_number(layer) for _, layer in tops if layer)}"
           if tops and not bad else "no signal layer setting in the flow" if not tops else "; ".join(bad)) +
          f", limit {limit}")

# SCAN CHAINS
def output_net(instance):
    for terminal in instance.getITerms():
        if terminal.isOutputSignal() and terminal.getNet():
            return terminal.getNet()
    return None


def is_repeater(master):
    inputs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
    outputs = [term for term in master.getMTerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not master.isSequential()


def next_hop(net, seen):
    # Follow buffers and inverters from a net to the next scan input or a scan output port.
    stack = [net]
    found = []
    while stack:
        current = stack.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for term in current.getBTerms():
            if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
                found.append(("port", term.getName()))
        for terminal in current.getITerms():
            if not terminal.isInputSignal():
                continue
            instance = terminal.getInst()
            master = instance.getMaster()
            if master.isSequential() and terminal.getMTerm().getName() == "SI":
                found.append(("flop", instance))
            elif is_repeater(master) and output_net(instance):
                stack.append(output_net(instance))
    return found


chain_count = int(number(tile_settings, "scan_chains"))
check("tile chain setting", chain_count == TILE_CHAINS, f"scan_chains {chain_count}, target {TILE_CHAINS}")
spine_count = int(number(top_settings, "spine_chains"))
limit = int(number(top_settings, "chain_limit"))
check("spine chain setting", spine_count == SPINE_CHAINS and limit <= CHAIN_LIMIT,
      f"spine_chains {spine_count}, chain_limit {limit}")

flops = [instance for instance in block.getInsts() if instance.getMaster().isSequential()
         and any(term.getName() == "SI" for term in instance.getMaster().getMTerms())]
plain = [instance.getName() for instance in block.getInsts() if instance.getMaster().isSequential()
         and not instance.getMaster().getName().startswith(("SDF", "ICG"))]
on_chain = set()
lengths = []
problems = []
for index in range(TILE_CHAINS):
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        problems.append(f"scan_in[{index}] missing")
        continue
    net = port.getNet()
    seen = set()
    length = 0
    end = None
    while net is not None:
        hops = next_hop(net, seen)
        if len(hops) != 1:
            end = f"{len(hops)} ways on from net {net.getName()}"
            break
        kind, target = hops[0]
        if kind == "port":
            end = target
            break
        if target.getName() in on_chain:
            end = f"{target.getName()} twice"
            break
        on_chain.add(target.getName())
        length += 1
        net = output_net(target)
    lengths.append(length)
    if end != f"scan_out[{index}]":
        problems.append(f"scan_in[{index}] ends at {end} after {length} flops")
    elif length > CHAIN_LIMIT:
        problems.append(f"scan_in[{index}] has {length} flops")
check("scan chains", not problems,
      f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, limit {CHAIN_LIMIT}" +
      (f"; {'; '.join(problems[:4])}" if problems else ""))
check("full scan", not plain and len(on_chain) == len(flops) and flops,
      f"{len(flops)} scan flops, {len(on_chain)} on chains, {len(plain)} flops without scan")

print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(1 if False in results else 0)
