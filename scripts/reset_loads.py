#!/usr/bin/env python3
import argparse
import re
import sys

# The sign-off tool's crossings check does not search the shift mode, so the reset pin's
# loads are checked here on the netlist, which is the same in both modes: through buffers
# and inverters the pin may reach only the reset pins of the synchroniser's two flops, and
# those flops must not be scan flops, whose mux would take them in shift.
THROUGH = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_\w+$")
RESET_PINS = {"RESETN", "SETN"}
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L"}

parser = argparse.ArgumentParser(description="reset pin loads in a flat netlist")
parser.add_argument("netlist")
parser.add_argument("--port", default="rst_core_n")
parser.add_argument("--sync", default="u_reset_sync.", help="name prefix of the synchroniser's flops")
parser.add_argument("--flops", type=int, default=2)
args = parser.parse_args()


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# INSTANCES
text = open(args.netlist).read()
loads = {}      # net -> [(instance, master, pin)]
drives = {}     # instance -> output net
masters = {}
pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
for master, name, body in pattern.findall(text):
    if master in ("module", "input", "output", "wire", "assign"):
        continue
    name = clean(name)
    masters[name] = master
    for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
        if not net:
            continue
        net = clean(net)
        if pin in OUTPUT_PINS:
            drives.setdefault(name, []).append(net)
        else:
            loads.setdefault(net, []).append((name, master, pin))

if not masters:
    print(f"FAIL  reset loads: no instance read from {args.netlist}")
    sys.exit(1)

# TRACE
failures = []
reached = []
frontier = [args.port]
seen = set()
while frontier:
    net = frontier.pop()
    if net in seen:
        continue
    seen.add(net)
    for name, master, pin in loads.get(net, []):
        if THROUGH.match(master):
            frontier.extend(drives.get(name, []))
            continue
        reached.append((name, master, pin))
        if pin not in RESET_PINS or not name.startswith(args.sync):
            failures.append(f"{name} ({master}) pin {pin}")
        elif master.startswith("SDF"):
            failures.append(f"{name} is a scan flop ({master})")

flops = sorted({name for name, _, _ in reached})
if not reached:
    failures.append(f"{args.port} reaches no load")
elif len(flops) != args.flops:
    failures.append(f"{len(flops)} flops reached, expected {args.flops}")
for failure in failures:
    print(f"FAIL  reset loads: {failure}")
if failures:
    sys.exit(1)
print(f"PASS  reset loads: {args.port} reaches only {', '.join(f'{name}/{pin}' for name, _, pin in reached)} "
      f"through {len(seen) - 1} buffered nets")
