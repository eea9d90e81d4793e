#!/usr/bin/env python3
# ==============================================================================
# pins.py  Pin positions of the partition and the top
# ==============================================================================
import argparse
import json
import re
from pathlib import Path

from floorplan import write_plan

HORIZONTAL_PITCH  = 0.42       # Metal1, Metal3, Metal5 tracks
VERTICAL_PITCH    = 0.48       # Metal2, Metal4 tracks
PIN_LENGTH        = 1.0
PIN_WIDTH         = 0.2
CORNER_CLEARANCE  = 6.0
SERIAL_PIN_HEIGHT = 6.0
PARTITION_STEP    = 4          # tracks between pins of one layer on the partition edge

# ------------------------------------------------------------------------------
# Sides by port name, in order from the port corner
# ------------------------------------------------------------------------------
# Every partition pin stands on the east edge. North pins of the western
# partitions opened into the 40 um channel, which the west-edge signals fill.
# The lane words come right after the clock, so that they lie near the PHY in
# the northern partitions too. At the far end of the band they pulled the PHY
# adapter's lanes 1 and 2 up the spine and into the corridor.
PARTITION_SIDES = [
    ("east", r"core_clk|core_rst_n|link_enable|link_running|rx_.*|tx_.*|scan_.*|ft_.*|reg_.*"
             r"|egress_.*|ingress_.*|queue_almost_full"),
]

TOP_SIDES = [
    ("west",  r"core_clk|axi_clk|core_rst_n|axi_rst_n|phy_rst_n|frame_pulse|s_axi_.*"),
    ("east",  r"bb_.*"),
    ("north", r"scan_.*"),
    ("south", r"phy_rxp|phy_rxn|phy_txp|phy_txn"),
]

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def module_ports(path, module):
    text = Path(path).read_text(errors="replace")
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise SystemExit(f"module {module} not found in {path}")
    header_end = text.find(";", start.end())
    order = re.findall(r"\\?[A-Za-z_][\w$]*", re.sub(r"\[[^\]]*\]", "", text[start.end():header_end]))
    body = text[start.end():text.find("endmodule", start.end())]
    ports = {}
    pattern = r"\b(input|output|inout)\b\s*(?:(?:wire|logic|reg)\b)?\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;()]*?)\s*(?=;|\)|\binput\b|\boutput\b|\binout\b)"
    for direction, msb, lsb, names in re.findall(pattern, body):
        for name in re.split(r"[,\s]+", names.strip()):
            name = name.lstrip("\\")
            if not name or name in ("wire", "logic", "reg"):
                continue
            if msb:
                high, low = int(msb), int(lsb)
                bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            ports[name] = {"direction": direction, "bits": bits}
    ordered = [name.lstrip("\\") for name in order if name.lstrip("\\") in ports]
    for name in ports:
        if name not in ordered:
            ordered.append(name)
    return [(name, ports[name]) for name in ordered]


def lef_pins(path, macro):
    pins = {}
    inside = False
    name = None
    layer = None
    for line in open(path, errors="replace"):
        words = line.split()
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif inside and words[:1] == ["END"] and words[1:2] == [macro]:
            break
        elif inside and words[:1] == ["PIN"]:
            name = words[1]
        elif inside and name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif inside and name and words[:1] == ["RECT"]:
            box = [float(value) for value in words[1:5]]
            pins.setdefault(name, []).append((layer, box))
        elif inside and words[:1] == ["OBS"]:
            name = None
    return pins


def assign_sides(ports, sides):
    # Within a side, ports keep the order of the alternatives in its pattern.
    ranked = {side: [] for side, _ in sides}
    for position, (name, port) in enumerate(ports):
        for side, pattern in sides:
            alternatives = pattern.split("|")
            rank = next((i for i, alternative in enumerate(alternatives)
                         if re.fullmatch(alternative, name)), None)
            if rank is not None:
                ranked[side].append((rank, position, port["bits"]))
                break
        else:
            raise SystemExit(f"port {name} has no side")
    return {side: [bit for _, _, bits in sorted(entries) for bit in bits]
            for side, entries in ranked.items()}


def spread(count, begin, end, pitch, layers, widest=2, even=False):
    # Pins alternate over the side's layers; each layer keeps every slot that it can.
    # Even: each layer's pins spread over every track of the span, with gaps of
    # whole tracks between them, so that no router cell at the edge takes more
    # than its share.
    per_layer = -(-count // len(layers))
    tracks = int((end - begin) / pitch)
    step = max(1, min(widest, tracks // max(per_layer, 1)))
    if per_layer * step > tracks:
        raise SystemExit(f"{count} pins do not fit {end - begin:.1f} um on {layers}")
    first = round(-(-begin // pitch) * pitch, 4)
    if even and per_layer > 1:
        slots = [round(slot * (tracks - 1) / (per_layer - 1)) for slot in range(per_layer)]
        return [(layers[index % len(layers)], round(first + slots[index // len(layers)] * pitch, 4))
                for index in range(count)]
    return [(layers[index % len(layers)], round(first + (index // len(layers)) * step * pitch, 4))
            for index in range(count)]

# ------------------------------------------------------------------------------
# Partition: pins near the north-east port corner
# ------------------------------------------------------------------------------
def partition_pins(plan, ports):
    die = plan["die"]
    groups = assign_sides(ports, PARTITION_SIDES)
    layers = plan["layers"]["pins"]
    pins = []

    east = groups["east"]
    # A fourth track keeps the band at about 440 um and lets the top's wires
    # fan into it from the spine over a wider front.
    slots = spread(len(east), 0.0, die[3] - die[1] - 2 * CORNER_CLEARANCE, HORIZONTAL_PITCH, layers["east"],
                   PARTITION_STEP)
    for bit, (layer, offset) in zip(east, slots):
        y = round(die[3] - CORNER_CLEARANCE - offset, 4)
        y = round(round(y / HORIZONTAL_PITCH) * HORIZONTAL_PITCH, 4)
        pins.append({"name": bit, "side": "east", "layer": layer,
                     "x": round(die[2] - PIN_LENGTH / 2, 4), "y": y, "w": PIN_LENGTH, "h": PIN_WIDTH})
    return pins

# ------------------------------------------------------------------------------
# Top: ports by edge, serial pins straight down from the PHY
# ------------------------------------------------------------------------------
def top_pins(plan, ports, phy_lef):
    die = plan["die"]
    regions = plan["regions"]
    layers = plan["layers"]["pins"]
    groups = assign_sides(ports, TOP_SIDES)
    pins = []

    channel = regions["channel"]
    # The channel's mouth takes every west pin: spread over its whole height,
    # packed they overflowed the router cells at its foot (run 27).
    for bit, (layer, y) in zip(groups["west"], spread(len(groups["west"]), channel[1] + 1.0, channel[3] - 1.0,
                                                      HORIZONTAL_PITCH, layers["west"], even=True)):
        pins.append({"name": bit, "side": "west", "layer": layer,
                     "x": round(die[0] + PIN_LENGTH / 2, 4), "y": y, "w": PIN_LENGTH, "h": PIN_WIDTH})

    corridor = regions["corridor"]
    for bit, (layer, y) in zip(groups["east"], spread(len(groups["east"]), corridor[1] + 2.0, corridor[3] - 2.0,
                                                      HORIZONTAL_PITCH, layers["east"])):
        pins.append({"name": bit, "side": "east", "layer": layer,
                     "x": round(die[2] - PIN_LENGTH / 2, 4), "y": y, "w": PIN_LENGTH, "h": PIN_WIDTH})

    spine = regions["spine"]
    north = groups["north"]
    span = len(north) * 2 * VERTICAL_PITCH
    middle = (spine[0] + spine[2]) / 2
    for bit, (layer, x) in zip(north, spread(len(north), middle - span / 2, middle + span / 2,
                                             VERTICAL_PITCH, layers["north"])):
        pins.append({"name": bit, "side": "north", "layer": layer,
                     "x": x, "y": round(die[3] - PIN_LENGTH / 2, 4), "w": PIN_WIDTH, "h": PIN_LENGTH})

    phy = next(macro for macro in plan["macros"] if macro["master"] == "serdes_phy")
    shapes = lef_pins(phy_lef, "serdes_phy")
    layer = layers["south"][0]
    for bit in groups["south"]:
        pin = bit[len("phy_"):]
        boxes = [box for shape_layer, box in shapes.get(pin, []) if shape_layer == layer]
        if not boxes:
            raise SystemExit(f"serdes_phy has no {layer} shape for {pin}")
        box = min(boxes, key=lambda b: b[1])
        # The pin stands at the die edge below the PHY's pin, and the router
        # draws the TopMetal2 wire up to it, so that the GDS and the
        # extraction both see the line.
        x0 = phy["location"][0] + box[0]
        x1 = phy["location"][0] + box[2]
        pins.append({"name": bit, "side": "south", "layer": layer,
                     "x": round((x0 + x1) / 2, 3), "y": round(SERIAL_PIN_HEIGHT / 2, 3),
                     "w": round(x1 - x0, 3), "h": SERIAL_PIN_HEIGHT})
    return pins

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--phy-lef")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    ports = module_ports(args.netlist, plan["level"])
    if plan["level"] == "rp3a_link":
        pins = partition_pins(plan, ports)
    else:
        pins = top_pins(plan, ports, args.phy_lef)
    write_plan({"level": plan["level"], "pins": pins}, args.output, "pins")
    sides = {}
    for pin in pins:
        sides[pin["side"]] = sides.get(pin["side"], 0) + 1
    print(f"{plan['level']}: " + ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))


if __name__ == "__main__":
    main()
