import argparse
import re

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--slice-db", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--instance", default="u_slice0")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# pins of the final slice
slice_db = odb.dbDatabase.create()
odb.read_db(slice_db, args.slice_db)
block = slice_db.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDbUnitsPerMicron()

pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    bpins = bterm.getBPins()
    if len(bpins) != 1 or len(bpins[0].getBoxes()) != 1:
        raise SystemExit(f"slice pin {bterm.getName()} has other than one shape")
    box = bpins[0].getBoxes()[0]
    edges = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    side = min(edges, key=edges.get)
    if side not in ("north", "south"):
        raise SystemExit(f"slice pin {bterm.getName()} is on the {side} edge, and positions are given along the north and south edges only")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", bterm.getName())
    bus, bit = (match.group(1), int(match.group(2))) if match else (bterm.getName(), None)
    pins.append({
        "name": bterm.getName(),
        "bus": bus,
        "bit": bit,
        "direction": bterm.getIoType().lower(),
        "side": side,
        "layer": box.getTechLayer().getName(),
        "position": ((box.xMin() + box.xMax()) / 2 - die.xMin()) / dbu,
    })

# the top's netlist, linked against the slice abstract
tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(args.top_netlist)
design.link("txs_top")
top = design.getBlock()
slice_instance = top.findInst(args.instance)
if slice_instance is None:
    raise SystemExit(f"{args.top_netlist} has no instance {args.instance}")


def signal_iterms(instance, output):
    return [iterm for iterm in instance.getITerms()
            if iterm.getNet() is not None and (iterm.isOutputSignal() if output else iterm.isInputSignal())]


# Synthesis keeps the unit in the names of registers and macros only, so the search goes through the
# unnamed logic and buffers a level at a time and stops at the first level that reaches a named cell
# or a port of the top.
def facing_units(net, upstream):
    seen = {net.getId()}
    frontier = [net]
    while frontier:
        units = set()
        onward = []
        for net in frontier:
            for bterm in net.getBTerms():
                if bterm.getIoType() == ("INPUT" if upstream else "OUTPUT"):
                    units.add(f"port {bterm.getName()}")
            for iterm in net.getITerms():
                if not (iterm.isOutputSignal() if upstream else iterm.isInputSignal()):
                    continue
                instance = iterm.getInst()
                if instance == slice_instance:
                    continue
                name = instance.getName()
                if instance.getMaster().isBlock() or "." in name:
                    units.add(name.split(".")[0])
                    continue
                if upstream and not signal_iterms(instance, False):
                    units.add("tie cell")
                for next_iterm in signal_iterms(instance, not upstream):
                    if next_iterm.getNet().getId() not in seen:
                        seen.add(next_iterm.getNet().getId())
                        onward.append(next_iterm.getNet())
        if units:
            return units
        frontier = onward
    return set()


for pin in pins:
    iterm = slice_instance.findITerm(pin["name"])
    if iterm is None or iterm.getNet() is None:
        raise SystemExit(f"{args.instance}/{pin['name']} is not connected in {args.top_netlist}")
    units = facing_units(iterm.getNet(), pin["direction"] == "input")
    if not units:
        raise SystemExit(f"{args.instance}/{pin['name']} reaches no named cell or port of the top")
    # ports are kept by bus, so that a bus of slice pins on a bus of top ports stays one row
    pin["ports"] = [unit.split()[1] for unit in units if unit.startswith("port ")]
    pin["unit"] = ", ".join(sorted(re.sub(r"\[\d+\]$", "", unit) for unit in units))


# one row per run of a bus along an edge that keeps its layer and unit
side_order = {"north": 0, "south": 1}
pins.sort(key=lambda pin: (side_order[pin["side"]], pin["position"]))
rows = []
for pin in pins:
    key = (pin["bus"], pin["side"], pin["layer"], pin["direction"], pin["unit"])
    row = rows[-1] if rows else None
    if row and row["key"] == key and pin["bit"] is not None and row["bits"][-1] is not None:
        step = pin["bit"] - row["bits"][-1]
        if step == (row["bits"][-1] - row["bits"][-2] if len(row["bits"]) > 1 else step) and abs(step) == 1:
            row["bits"].append(pin["bit"])
            row["positions"].append(pin["position"])
            row["ports"] += pin["ports"]
            continue
    rows.append({"key": key, "pin": pin, "bits": [pin["bit"]], "positions": [pin["position"]], "ports": pin["ports"]})


def bus_label(bus, bits):
    if bits[0] is None:
        return bus
    if len(bits) == 1:
        return f"{bus}[{bits[0]}]"
    if all(abs(later - earlier) == 1 and later - earlier == bits[1] - bits[0] for earlier, later in zip(bits, bits[1:])):
        return f"{bus}[{bits[0]}:{bits[-1]}]"
    return ", ".join(f"{bus}[{bit}]" for bit in bits)


def unit_label(row):
    words = []
    for unit in row["pin"]["unit"].split(", "):
        if unit.startswith("port "):
            bus = unit.split()[1]
            bits = [int(port[len(bus) + 1:-1]) if port != bus else None for port in row["ports"] if re.sub(r"\[\d+\]$", "", port) == bus]
            unit = f"port {bus_label(bus, bits)}"
        words.append(unit)
    return ", ".join(words)


def span(row):
    positions = row["positions"]
    if len(positions) == 1:
        return f"{positions[0]:.3f}"
    return f"{positions[0]:.3f} to {positions[-1]:.3f}"


def listed(words):
    return words[0] if len(words) == 1 else ", ".join(words[:-1]) + " and " + words[-1]


# the table
layers = sorted({pin["layer"] for pin in pins})
sides = [side for side in side_order if any(pin["side"] == side for pin in pins)]
lines = [
    f".. generated by scripts/handoff/slice_pins.py from {args.slice_db} and {args.top_netlist}",
    "",
    "Slice pin order",
    "===============",
    "",
    f"txs_slice has {len(pins)} signal pins, all on {listed(layers)}, along its {listed(sides)} "
    f"edge{'s' if len(sides) > 1 else ''}. The order holds for every slice instance. A position is the "
    "pin centre in um from the slice's west edge, and a bus is listed from its westmost bit to its "
    "eastmost. The top unit is the unit of txs_top nearest to the pin of u_slice0. It is found through "
    "the combinational cells and buffers in between, because synthesis keeps unit names on registers "
    "and macros only.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Pin",
    "     - Direction",
    "     - Side",
    "     - Layer",
    "     - Position (um)",
    "     - Top unit",
]
for row in rows:
    pin = row["pin"]
    lines += [
        f"   * - {bus_label(pin['bus'], row['bits'])}",
        f"     - {pin['direction']}",
        f"     - {pin['side']}",
        f"     - {pin['layer']}",
        f"     - {span(row)}",
        f"     - {unit_label(row)}",
    ]
with open(args.out, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"slice pins: {len(pins)} pins in {len(rows)} rows, written to {args.out}")
