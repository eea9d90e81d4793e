#!/usr/bin/env python3
# ==============================================================================
# floorplan.py  Outline, macro positions and grid of both levels
# ==============================================================================
import argparse
import json
import math
import re
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets and margins
# ------------------------------------------------------------------------------
PARTITION_UTILIZATION = 0.62      # cells over the partition's area less its memories
TOP_UTILIZATION       = 0.60      # cells over the top's regions
TOP_SIZING            = 0.615     # inside the band of the target, so that the die meets its goal
PARTITION_GROWTH      = 1.125     # routed over synthesized cells with scan, run 23
GROWTH                = 1.14      # repair buffers and clock tree of the top, measured at 7.8 mm2
DIE_ASPECT            = 1.30
DIE_ASPECT_TOLERANCE  = 0.05
PHY_KEEPOUT           = 30.0
SPINE_MARGIN          = 24.0      # each side of the PHY ring, 50 Metal2 tracks
PHY_PIN_BAND          = 20.0      # serial and analog pins on the PHY's south edge
WEST_CHANNEL          = 39.9      # 95 tracks, the largest track multiple within 40 um
CORRIDOR_HEIGHT       = 200.0
MEMORY_HALO           = 2.0
MIN_LOGIC_ABOVE       = 40.0
TRACK_PITCH           = 0.42      # Metal3 and Metal5 on the cells' grid
GCELL                 = 7.2       # the global router's cell, 15 Metal2 pitches from the die's origin
PARTITION_DENSITY     = 0.78
PARTITION_ROUTING_ADJUSTMENT = {"Metal2": 0.3, "Metal3": 0.15, "Metal4": 0.05, "Metal5": 0.05}
CHANNEL_RESERVE       = {"Metal3": 0.45, "Metal5": 0.3}
TOP_DENSITY           = 0.64

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
PARTITION_MARGIN = (4.8, 3.78)    # x, y between die and core

# The outline is fixed at RTL freeze (specification, section on RTL freeze):
# the partition keeps the core width and height that the frozen RTL sized, and
# a netlist that would need a wider core stops the floorplan. A netlist that
# the utilization target would size a row taller keeps the height, since the
# top's aspect would widen the die with it past its area goal; the utilization
# checks judge it instead.
FROZEN_PARTITION_CORE_WIDTH  = 1090.56
FROZEN_PARTITION_CORE_HEIGHT = 1084.86

# Signal nets of a memory that are not tied to a constant (routed netlist, run 23)
QUEUE_MEMORY_NETS = 118
ROUTE_MEMORY_NETS = 44

QUEUE_MEMORY = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ROUTE_MEMORY = "RM_IHPSG13_1P_256x16_c2_bm_bist"
PARTITION    = "rp3a_link"
PHY          = "serdes_phy"

SCAN_TWINS = {
    "sg13g2_dfrbp_1":   "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2":   "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1":  "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2":  "sg13g2_sdfrbpq_2",
}

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in open(path, errors="replace"):
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and macros[name]["class"] is None:
                macros[name]["class"] = words[1]
    return macros


def netlist_instances(path, module):
    text = Path(path).read_text(errors="replace")
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise SystemExit(f"module {module} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = []
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances.append((master, name.lstrip("\\")))
    return instances


def lef_pitches(paths):
    pitches = {}
    for path in paths:
        layer = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:1] == ["PITCH"]:
                pitches.setdefault(layer, float(words[1]))
            elif words[:1] == ["END"] and words[1:2] == [layer]:
                layer = None
    return pitches


def platform_grid(pdn_tcl):
    straps = {}
    for line in Path(pdn_tcl).read_text().replace("\\\n", " ").splitlines():
        if not line.startswith("add_pdn_stripe"):
            continue
        layer = re.search(r"-layer\s+\{?(\w+)\}?", line).group(1)
        values = {}
        for key in ("width", "pitch", "offset"):
            match = re.search(r"-%s\s+\{?([\d.]+)\}?" % key, line)
            if match:
                values[key] = float(match.group(1))
        straps[layer] = values
    return straps


def tcl_value(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{key} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, bool):
        return "1" if value else "0"
    text = str(value)
    return "{" + text + "}" if not text or re.search(r"[\s{}\[\]$;\\\"]", text) else text


def write_plan(plan, output, name):
    Path(output).write_text(json.dumps(plan, indent=1) + "\n")
    Path(output).with_suffix(".tcl").write_text(f"set {name} {tcl_value(plan)}\n")


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def snap(value, step):
    return round(round(value / step) * step, 4)

# ------------------------------------------------------------------------------
# Area of a synthesized level
# ------------------------------------------------------------------------------
def logic_area(instances, areas, macros, region_patterns=None):
    total = 0.0
    scan = 0.0
    flops = 0
    regions = {name: 0.0 for name in (region_patterns or {})}
    for master, name in instances:
        if master in macros and macros[master]["class"] == "BLOCK":
            continue
        if master not in areas:
            continue
        area = areas[master]
        if master in SCAN_TWINS:
            flops += 1
            area = areas.get(SCAN_TWINS[master], area)
            scan += area - areas[master]
        total += area
        for region, pattern in (region_patterns or {}).items():
            if re.match(pattern, name):
                regions[region] += area
    return {"cells": total, "scan_added": scan, "flops": flops, "regions": regions}

# ------------------------------------------------------------------------------
# Partition outline
# ------------------------------------------------------------------------------
def partition_plan(args, areas, macros):
    instances = netlist_instances(args.netlist, PARTITION)
    logic = logic_area(instances, areas, macros)
    queue_width, queue_height = macros[QUEUE_MEMORY]["size"]
    route_width, route_height = macros[ROUTE_MEMORY]["size"]
    queue_count = sum(1 for master, _ in instances if master == QUEUE_MEMORY)
    route_count = sum(1 for master, _ in instances if master == ROUTE_MEMORY)
    if queue_count != 5 or route_count != 1:
        raise SystemExit(f"{PARTITION}: expected five queue memories and one route table, "
                         f"found {queue_count} and {route_count}")

    macro_area = queue_count * queue_width * queue_height + route_count * route_width * route_height
    margin_x, margin_y = PARTITION_MARGIN

    # Memories stand in one column on the outer edge, in pairs that face one
    # shared pin channel. Each channel is as high as the horizontal tracks of
    # Metal3 and Metal5 that its memories' signal nets need at its east mouth,
    # with a share of each left free.
    pair_nets = 2 * QUEUE_MEMORY_NETS
    top_nets = QUEUE_MEMORY_NETS + ROUTE_MEMORY_NETS
    tracks_per_um = sum(1 - share for share in CHANNEL_RESERVE.values()) / TRACK_PITCH
    pair_channel = pair_nets / tracks_per_um
    top_channel = top_nets / tracks_per_um

    # Column from the bottom: pair, pair, last queue memory with the route table.
    # A memory's pins face the channel, so the lower memory of a pair is
    # mirrored (pins up) and the upper one is not (pins down). Memories stand on
    # rows, so each channel is rounded up to a row.
    stack = []
    y = 0.0
    for index in range(queue_count):
        lower = index % 2 == 0
        stack.append({"master": QUEUE_MEMORY, "index": index, "y": y,
                      "orientation": "MX" if lower else "R0",
                      "pin_side": "north" if lower else "south",
                      "size": [queue_width, queue_height]})
        top = y + queue_height
        if lower:
            gap = pair_channel if index + 1 < queue_count else top_channel
            y = snap_up(top + gap, ROW_HEIGHT)
        else:
            y = snap_up(top, ROW_HEIGHT)
    stack.append({"master": ROUTE_MEMORY, "index": 0, "y": y, "orientation": "R0",
                  "pin_side": "south", "size": [route_width, route_height]})
    column_height = y + route_height

    # The logic fills the partition outside the memories and their channels,
    # east of the column and above it. The partition is as large as its
    # utilization target gives, at the frozen width.
    die_area = macro_area + logic["cells"] * PARTITION_GROWTH / PARTITION_UTILIZATION
    core_width = FROZEN_PARTITION_CORE_WIDTH
    die_width = core_width + 2 * margin_x
    sized_height = snap(max(die_area / die_width - 2 * margin_y, column_height + MIN_LOGIC_ABOVE), ROW_HEIGHT)
    core_height = FROZEN_PARTITION_CORE_HEIGHT
    print(f"{PARTITION}: {logic['cells'] / 1e6:.3f} mm2 of cells with scan flops size the partition at "
          f"{die_area / 1e6:.3f} mm2 for {100 * PARTITION_UTILIZATION:.0f}%, core "
          f"{core_width:.2f} x {sized_height:.2f} um; the frozen core is {core_width:.2f} x {core_height:.2f} um")
    die = [0.0, 0.0, round(core_width + 2 * margin_x, 4), round(core_height + 2 * margin_y, 4)]
    core = [margin_x, margin_y, round(margin_x + core_width, 4), round(margin_y + core_height, 4)]

    placements = []
    for spot in stack:
        placements.append({
            "master": spot["master"], "index": spot["index"], "orientation": spot["orientation"],
            "location": [core[0], round(core[1] + spot["y"], 4)],
            "size": spot["size"], "pin_side": spot["pin_side"]})

    # Pin channels between facing memories, the full width of the column
    channels = []
    for lower, upper in zip(placements[0::2], placements[1::2]):
        channels.append([core[0], round(lower["location"][1] + lower["size"][1], 4),
                         round(core[0] + queue_width, 4), upper["location"][1]])
    column_east = round(core[0] + queue_width, 4)
    column_top = round(core[1] + column_height, 4)
    kept = sum((box[2] - box[0]) * (box[3] - box[1]) for box in channels)
    logic_area_free = core_width * core_height - macro_area - kept

    grid = platform_grid(args.platform_pdn)
    partition_free = (die[2] - die[0]) * (die[3] - die[1]) - macro_area
    return {
        "level": PARTITION,
        "die": die,
        "core": core,
        "macros": placements,
        "memory_halo": MEMORY_HALO,
        "queue_memory": QUEUE_MEMORY,
        "row_height": ROW_HEIGHT,
        "site_width": SITE_WIDTH,
        "placement_density": PARTITION_DENSITY,
        "memory_channels": channels,
        "channel_height": {"pair": round(pair_channel, 2), "top": round(top_channel, 2)},
        "column": [core[0], core[1], column_east, column_top],
        "layers": {"signal": ["Metal2", "Metal5"], "pins": {"east": ["Metal3", "Metal5"]},
                   "highest_signal": "Metal5", "supply": ["Metal1", "Metal5", "TopMetal1"]},
        "routing_adjustment": PARTITION_ROUTING_ADJUSTMENT,
        "grid": {
            "rail_width":      grid["Metal1"]["width"],
            "Metal5":          {"width": 2.2, "pitch": 18.9, "offset": 4.0},
            "TopMetal1":       dict(grid["TopMetal1"]),
        },
        "utilization": {"target": PARTITION_UTILIZATION, "growth": PARTITION_GROWTH,
                        "planned": round(logic["cells"] * PARTITION_GROWTH / partition_free, 4),
                        "logic_planned": round(logic["cells"] * PARTITION_GROWTH / logic_area_free, 4)},
        "area": {"synthesized_cells": round(logic["cells"] - logic["scan_added"], 1),
                 "with_scan": round(logic["cells"], 1), "flops": logic["flops"],
                 "macros": round(macro_area, 1), "channels": round(kept, 1),
                 "core": round(core_width * core_height, 1)},
        "aspect": {"partition": round(core_height / core_width, 4)},
        "scan_twins": SCAN_TWINS,
        "netlist": str(args.netlist),
    }

# ------------------------------------------------------------------------------
# Top outline
# ------------------------------------------------------------------------------
def top_plan(args, areas, macros):
    instances = netlist_instances(args.netlist, "rp3a_top")
    logic = logic_area(instances, areas, macros, {"corridor": r"u_baseband_port\b"})
    link_width, link_height = macros[PARTITION]["size"]
    phy_width, phy_height = macros[PHY]["size"]

    # The corridor holds the baseband port and the spine the rest, at least as
    # wide as the PHY with its ring and a margin each side. The corridor grows a
    # row at a time until the top regions take all the top logic at its
    # utilization and the die is no wider than the aspect allows. Taller than
    # 1.3:1, the spine widens. Every wire between the corridor or the south of the
    # spine and the north of the spine crosses the spine at u_link2's south edge,
    # and at the width of the ring alone that line overflowed along its length.
    needed = logic["cells"] * GROWTH / TOP_SIZING
    corridor = max(CORRIDOR_HEIGHT, logic["regions"]["corridor"] * GROWTH / TOP_UTILIZATION / link_width)
    corridor = snap_up(corridor, ROW_HEIGHT)
    ring_width = phy_width + 2 * PHY_KEEPOUT
    ring_height = phy_height + 2 * PHY_KEEPOUT
    while True:
        die_height = 2 * link_height + corridor
        spine = snap_up(max(ring_width + 2 * SPINE_MARGIN, DIE_ASPECT * die_height - 2 * link_width),
                        2 * SITE_WIDTH)
        free = (spine * (die_height - ring_height) + (spine - ring_width) * ring_height
                + link_width * (2 * corridor - WEST_CHANNEL))
        aspect = (2 * link_width + spine) / die_height
        if free >= needed and aspect <= DIE_ASPECT + DIE_ASPECT_TOLERANCE:
            break
        corridor = round(corridor + ROW_HEIGHT, 4)
    # The eastern partitions' pin edges stand on the global router's cell grid.
    # Cut by an edge, a cell keeps only the tracks outside the partition, and
    # the wires that fan along the edge into the pin corners overflowed there
    # (run 27). The spine grows to the next grid line and one cell more: the
    # wires from the corridor and the PHY turn north round u_link2's pin corner,
    # and with one column fewer a track still overflowed there (run 28).
    east_x = snap_up(link_width + spine, GCELL) + GCELL
    spine = round(east_x - link_width, 4)
    north_east_y = round(link_height + corridor, 4)
    die_width = round(2 * link_width + spine, 4)
    die_height = round(2 * link_height + corridor, 4)

    # The western partitions stand on the south edge, so that the spare height lies
    # north of them, where the spine runs alongside. A strip under u_link0 reached
    # the spine only through the gap beside the PHY ring, and overflowed there.
    west_north = round(link_height + WEST_CHANNEL + link_height, 4)
    links = {
        "u_link0": {"orientation": "R0",   "location": [0.0, 0.0]},
        "u_link1": {"orientation": "MX",   "location": [0.0, round(link_height + WEST_CHANNEL, 4)]},
        "u_link2": {"orientation": "R180", "location": [east_x, north_east_y]},
        "u_link3": {"orientation": "MY",   "location": [east_x, 0.0]},
    }
    placements = [{"master": PARTITION, "instance": name, "size": [link_width, link_height], **spot}
                  for name, spot in links.items()]
    phy_x = snap(link_width + (spine - phy_width) / 2, SITE_WIDTH)
    placements.append({"master": PHY, "instance": "u_phy", "orientation": "R0",
                       "location": [phy_x, PHY_KEEPOUT], "size": [phy_width, phy_height]})
    keepout = [round(phy_x - PHY_KEEPOUT, 3), 0.0, round(phy_x + phy_width + PHY_KEEPOUT, 3),
               round(PHY_KEEPOUT + phy_height + PHY_KEEPOUT, 3)]

    regions = {
        "spine":      [link_width, keepout[3], east_x, die_height],
        "corridor":   [east_x, link_height, die_width, round(link_height + corridor, 4)],
        "channel":    [0.0, link_height, link_width, round(link_height + WEST_CHANNEL, 4)],
        "north_west": [0.0, west_north, link_width, die_height],
        "phy_west":   [link_width, 0.0, keepout[0], keepout[3]],
        "phy_east":   [keepout[2], 0.0, east_x, keepout[3]],
    }
    regions = {name: box for name, box in regions.items() if box[2] - box[0] > 1 and box[3] - box[1] > 1}
    free = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in regions.items() if name != "channel")
    grid = platform_grid(args.platform_pdn)
    # TopMetal1 straps alternate VDD and VSS every half pitch, each with a via
    # stack down to the rails that takes Metal2 and Metal4 tracks. Beside the
    # partitions' pin edges such a column overflowed (run 27), so the first
    # strap inside the spine stands equally far from both pin edges, as far as
    # the spacing allows; straps that fall on a partition are left out.
    top1 = dict(grid["TopMetal1"])
    half = top1["pitch"] / 2
    span = (east_x - link_width) % half
    first = link_width + (span + half) / 2
    top1["offset"] = round(first % top1["pitch"], 2)
    return {
        "level": "rp3a_top",
        "die": [0.0, 0.0, die_width, die_height],
        "core": [0.0, 0.0, die_width, die_height],
        "macros": placements,
        "phy_keepout": keepout,
        "phy_pin_band": [keepout[0], 0.0, keepout[2], round(PHY_KEEPOUT + PHY_PIN_BAND, 3)],
        "placement_density": TOP_DENSITY,
        "regions": regions,
        "channel_limit": 40.0,
        "layers": {"signal": ["Metal2", "TopMetal1"], "highest_signal": "TopMetal1",
                   "phy_serial": "TopMetal2",
                   "pins": {"west": ["Metal3", "Metal5"], "east": ["Metal3", "Metal5"],
                            "north": ["Metal2", "Metal4"], "south": ["TopMetal2"]},
                   "supply": ["Metal1", "TopMetal1", "TopMetal2"]},
        "routing_adjustment": {"Metal2": 0.2, "Metal3": 0.15, "Metal4": 0.05, "Metal5": 0.05,
                               "TopMetal1": 0.05},
        "routing_regions": ["channel"],
        "grid": {
            "rail_width":   grid["Metal1"]["width"],
            "Metal5":       {"width": 2.2, "pitch": 37.8, "offset": 18.9},
            "TopMetal1":    top1,
            "TopMetal2":    dict(grid["TopMetal2"]),
        },
        "utilization": {"target": TOP_UTILIZATION, "growth": GROWTH,
                        "planned": round(logic["cells"] * GROWTH / free, 4)},
        "area": {"synthesized_cells": round(logic["cells"] - logic["scan_added"], 1),
                 "with_scan": round(logic["cells"], 1), "flops": logic["flops"],
                 "corridor_cells": round(logic["regions"]["corridor"], 1),
                 "die": round(die_width * die_height, 1),
                 "partitions": round(4 * link_width * link_height, 1),
                 "phy_with_keepout": round((keepout[2] - keepout[0]) * keepout[3], 1),
                 "top_regions": round(free, 1),
                 "top_logic_needed": round(needed, 1),
                 "empty": round(free - needed, 1)},
        "aspect": {"die": round(die_width / die_height, 4)},
        "scan_twins": SCAN_TWINS,
        "netlist": str(args.netlist),
    }

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rp3a_link", "rp3a_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--platform-pdn", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    macros = lef_macros(args.lef)
    if args.level == PARTITION:
        plan = partition_plan(args, areas, macros)
    else:
        plan = top_plan(args, areas, macros)
    pitches = lef_pitches(args.lef)
    plan["tracks"] = {"horizontal": pitches["Metal1"], "vertical": pitches["Metal2"],
                      "layers": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
                      "own_pitch": ["TopMetal1", "TopMetal2"]}
    plan["lef"] = [str(Path(path).resolve()) for path in args.lef]
    write_plan(plan, args.output, "plan")

    die = plan["die"]
    print(f"{plan['level']}: die {die[2]:.2f} x {die[3]:.2f} um, "
          f"planned utilization {100 * plan['utilization']['planned']:.1f}%")
    if plan["level"] == "rp3a_top":
        area = plan["area"]
        print(f"  die aspect {plan['aspect']['die']:.3f}, top regions {area['top_regions'] / 1e6:.3f} mm2, "
              f"top logic at {100 * TOP_SIZING:.1f}% {area['top_logic_needed'] / 1e6:.3f} mm2, empty {area['empty'] / 1e6:.3f} mm2")


if __name__ == "__main__":
    main()
