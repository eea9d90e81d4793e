#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  Floorplan and scan targets of a placed level
# ==============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
PARTITION_UTILIZATION = 62.0
TOP_UTILIZATION       = 60.0
UTILIZATION_BAND      = 2.0       # points either side of a level's target
DIE_AREA_GOAL         = 7.75      # mm2
PHY_KEEPOUT           = 30.0
CHANNEL_LIMIT         = 40.0
CHAIN_LIMIT           = 1000
LAYER_ORDER           = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
HIGHEST_SIGNAL        = {"rp3a_link": "Metal5", "rp3a_top": "TopMetal1"}
HIGHEST_SUPPLY        = {"rp3a_link": "TopMetal1", "rp3a_top": "TopMetal2"}
PHY_SERIAL_PORT       = re.compile(r"phy_(rxp|rxn|txp|txn)\[\d+\]")
SYNC_FIRST_STAGE      = re.compile(r"(^|[./\\])first_stage(\$|$|\\)")
PARTITION_PIN_SIDES   = {"east": {"Metal3", "Metal5"}}
TOP_PIN_SIDES         = {"west": {"Metal3", "Metal5"}, "east": {"Metal3", "Metal5"},
                         "north": {"Metal2", "Metal4"}, "south": {"TopMetal2"}}
ORIENTATIONS          = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN"}
PHYSICAL_ONLY         = re.compile(r"sg13g2_(fill|decap|antenna)")

# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"] and not macros[name]["class"]:
                macros[name]["class"] = words[1]
    return macros


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set(),
              "net_layers": {}}
    section = None
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    statement = ""
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS") and section is None:
            section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not line.rstrip().endswith(";"):
            continue
        item, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+)", item)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
            component = {"master": match.group(2), "status": None}
            if place:
                component.update(status=place.group(1), x=int(place.group(2)) / units,
                                 y=int(place.group(3)) / units, orient=place.group(4))
            design["components"][match.group(1).replace("\\", "")] = component
        elif section == "PINS":
            name = re.match(r"- (\S+)", item).group(1).replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", item)
            use = re.search(r"\+ USE (\S+)", item)
            pin = {"use": use.group(1) if use else "SIGNAL", "layer": None}
            if layer and place:
                x0, y0, x1, y1 = (int(v) / units for v in layer.groups()[1:])
                px, py = int(place.group(2)) / units, int(place.group(3)) / units
                pin.update(layer=layer.group(1), box=[px + x0, py + y0, px + x1, py + y1])
            design["pins"][name] = pin
        elif section == "NETS":
            name = re.match(r"- (\S+)", item).group(1).replace("\\", "")
            connections = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
            layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
            design["wire_layers"].update(layers)
            design["net_layers"][name] = layers
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", item))
    return design

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def layer_rank(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.misses = 0

    def line(self, name, passed, figure):
        self.misses += 0 if passed else 1
        print(f"{'pass' if passed else 'MISS':5} {name:34} {figure}")


def check_macros(report, plan, design, macros):
    blocks = {name: c for name, c in design["components"].items()
              if macros.get(c["master"], {}).get("class") == "BLOCK"}
    by_master = {}
    for name in sorted(blocks):
        by_master.setdefault(blocks[name]["master"], []).append(name)
    wrong = []
    for spot in plan["macros"]:
        if "instance" in spot:
            name = spot["instance"]
        else:
            names = sorted(by_master.get(spot["master"], []), key=natural_key)
            name = names[spot["index"]] if spot["index"] < len(names) else None
        component = blocks.get(name)
        if component is None or component["status"] not in ("FIXED", "FIRM", "PLACED"):
            wrong.append(f"{name or spot['master']} unplaced")
            continue
        if component["orient"] != ORIENTATIONS[spot["orientation"]]:
            wrong.append(f"{name} {component['orient']} for {spot['orientation']}")
        if abs(component["x"] - spot["location"][0]) > 0.01 or abs(component["y"] - spot["location"][1]) > 0.01:
            wrong.append(f"{name} at {component['x']:.2f} {component['y']:.2f}")
    report.line("macro orientation and place", not wrong,
                f"{len(plan['macros'])} macros" + ("" if not wrong else ": " + ", ".join(wrong[:4])))
    return blocks


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def cell_boxes(design, macros):
    cells = []
    for name, component in design["components"].items():
        info = macros.get(component["master"])
        if info is None or info["class"] == "BLOCK" or component["status"] is None:
            continue
        if PHYSICAL_ONLY.match(component["master"]):
            continue
        cells.append((name, box_of(component, macros)))
    return cells


def check_placed(report, design, macros):
    unplaced = [name for name, c in design["components"].items() if c["status"] is None]
    report.line("every instance placed", not unplaced,
                f"{len(unplaced)} unplaced" + (f" ({unplaced[0]})" if unplaced else ""))


def within_band(figure, target, placed):
    # A placed level still gains its clock tree and repairs, so only the upper
    # bound is judged before routing.
    if placed:
        return figure <= target + UTILIZATION_BAND
    return abs(figure - target) <= UTILIZATION_BAND


def band_text(target, placed):
    if placed:
        return f"(target {target:.0f}% +-{UTILIZATION_BAND:.0f}, upper bound judged when placed)"
    return f"(target {target:.0f}% +-{UTILIZATION_BAND:.0f})"


def check_partition_utilization(report, plan, design, macros, blocks, placed):
    # Cell area over the partition's area less its memories
    die = design["die"]
    cells = cell_boxes(design, macros)
    blocked = sum(overlap(box_of(c, macros), die) for c in blocks.values())
    used = sum(area(box) for _, box in cells)
    figure = 100.0 * used / (area(die) - blocked)
    report.line("partition utilization", within_band(figure, PARTITION_UTILIZATION, placed),
                f"{figure:.1f}% of {(area(die) - blocked) / 1e6:.3f} mm2 {band_text(PARTITION_UTILIZATION, placed)}")


def check_top_regions(report, plan, design, macros, placed):
    # The level is held within the band of its target, and each region is
    # reported. The west channel is kept for wiring and is not a region of top
    # logic.
    cells = cell_boxes(design, macros)
    keepout = plan["phy_keepout"]
    routing = set(plan.get("routing_regions", []))
    covered = 0.0
    used_all = 0.0
    for name, region in plan["regions"].items():
        free = area(region) - overlap(region, keepout)
        used = sum(overlap(box, region) for _, box in cells)
        figure = 100.0 * used / free if free > 0 else 0.0
        if name in routing:
            print(f"      {'routing region ' + name:34} {figure:.1f}% of {free / 1e6:.3f} mm2")
            continue
        covered += free
        used_all += used
        print(f"      {'top logic utilization ' + name:34} {figure:.1f}% of {free / 1e6:.3f} mm2")
    figure = 100.0 * used_all / covered
    report.line("top logic utilization", within_band(figure, TOP_UTILIZATION, placed),
                f"{figure:.1f}% of {covered / 1e6:.3f} mm2 {band_text(TOP_UTILIZATION, placed)}")
    die = area(design["die"]) / 1e6
    report.line("die area", die <= DIE_AREA_GOAL,
                f"{die:.3f} mm2 (goal at most {DIE_AREA_GOAL:.2f} mm2)")
    return cells


def report_unit_areas(plan, design, macros, cells):
    # Cells named by their unit; the layout's own buffers, ties and clock cells
    # carry no unit and are counted apart.
    scan_masters = set(plan["scan_twins"].values())
    areas = {}
    registers = {}
    for name, box in cells:
        match = re.match(r"\\?(u_[a-z_]+)[.\[]", name)
        unit = match.group(1) if match else "added by the layout"
        areas[unit] = areas.get(unit, 0.0) + area(box)
        if design["components"][name]["master"] in scan_masters:
            registers[unit] = registers.get(unit, 0) + 1
    print(f"      {'area per top unit':34} um2, registers, um2 per register")
    for unit in sorted(areas, key=lambda key: -areas[key]):
        count = registers.get(unit, 0)
        per = f"{areas[unit] / count:.1f}" if count else "-"
        print(f"        {unit:32} {areas[unit]:12,.0f} {count:8} {per:>8}")


def check_keepout(report, plan, design, macros, blocks, cells):
    ring = plan["phy_keepout"]
    phy = next(c for c in blocks.values() if c["master"] == "serdes_phy")
    inside = [name for name, box in cells if overlap(box, ring) > 0]
    width = min(box_of(phy, macros)[0] - ring[0], ring[2] - box_of(phy, macros)[2],
                ring[3] - box_of(phy, macros)[3])
    report.line("PHY keep-out ring free", not inside and width >= PHY_KEEPOUT - 0.01,
                f"ring {width:.2f} um, {len(inside)} cells inside" + (f" ({inside[0]})" if inside else ""))


def check_gaps(report, plan, design, macros, blocks, cells):
    links = {name: box_of(c, macros) for name, c in blocks.items() if c["master"] == "rp3a_link"}
    largest = (0.0, "")
    misses = []
    names = sorted(links)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = links[first], links[second]
            if min(a[3], b[3]) > max(a[1], b[1]):
                gap = max(b[0] - a[2], a[0] - b[2])
                between = [min(a[2], b[2]), max(a[1], b[1]), max(a[0], b[0]), min(a[3], b[3])]
            elif min(a[2], b[2]) > max(a[0], b[0]):
                gap = max(b[1] - a[3], a[1] - b[3])
                between = [max(a[0], b[0]), min(a[3], b[3]), min(a[2], b[2]), max(a[1], b[1])]
            else:
                continue
            if gap > largest[0]:
                largest = (gap, f"{first}-{second}")
            if gap > CHANNEL_LIMIT + 0.01:
                filled = sum(overlap(box, between) for _, box in cells)
                regions = [name for name, region in plan["regions"].items() if overlap(region, between) > 0]
                if not regions or filled <= 0:
                    misses.append(f"{first}-{second} {gap:.1f} um empty")
    report.line("gaps between partitions", not misses,
                f"largest {largest[0]:.1f} um ({largest[1]}), over {CHANNEL_LIMIT:.0f} um only where top "
                f"logic fills it" + ("" if not misses else ": " + ", ".join(misses)))


def check_pins(report, plan, design, pins_plan):
    die = design["die"]
    wanted = {pin["name"]: pin for pin in pins_plan["pins"]}
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    wrong = [f"{name} not planned" for name in signal_pins if name not in wanted]
    for name, pin in signal_pins.items():
        if name not in wanted:
            continue
        if pin["layer"] is None:
            wrong.append(f"{name} unplaced")
            continue
        box = pin["box"]
        edges = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        side = min(edges, key=edges.get)
        if side != wanted[name]["side"] or edges[side] > 0.01:
            wrong.append(f"{name} on {side}")
        allowed = PARTITION_PIN_SIDES.get(side) if plan["level"] == "rp3a_link" else TOP_PIN_SIDES.get(side)
        if pin["layer"] not in ({allowed} if isinstance(allowed, str) else allowed or set()):
            wrong.append(f"{name} on {pin['layer']}")
        if plan["level"] == "rp3a_link":
            middle = (box[0] + box[2]) / 2 if side == "north" else (box[1] + box[3]) / 2
            half = (die[2] + die[0]) / 2 if side == "north" else (die[3] + die[1]) / 2
            if middle < half:
                wrong.append(f"{name} far from the port corner")
        else:
            region = {"west": "channel", "east": "corridor", "north": "spine"}.get(side)
            if region:
                span = plan["regions"][region]
                low, high = (span[1], span[3]) if side != "north" else (span[0], span[2])
                middle = (box[1] + box[3]) / 2 if side != "north" else (box[0] + box[2]) / 2
                if not low <= middle <= high:
                    wrong.append(f"{name} outside the {region}")
    for name in wanted:
        if name not in signal_pins:
            wrong.append(f"{name} missing")
    sides = {}
    for pin in pins_plan["pins"]:
        sides[pin["side"]] = sides.get(pin["side"], 0) + 1
    report.line("pin sides and layers", not wrong,
                ", ".join(f"{count} {side}" for side, count in sorted(sides.items()))
                + ("" if not wrong else f"; {len(wrong)} wrong: " + ", ".join(wrong[:4])))


def check_layers(report, plan, design):
    level = plan["level"]
    highest = HIGHEST_SIGNAL[level]
    misses = []
    if layer_rank(plan["layers"]["signal"][1]) > layer_rank(highest):
        misses.append(f"flow routes signals to {plan['layers']['signal'][1]}")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["layer"] is None:
            continue
        limit = "TopMetal2" if level == "rp3a_top" and PHY_SERIAL_PORT.fullmatch(name) else highest
        if layer_rank(pin["layer"]) > layer_rank(limit):
            misses.append(f"pin {name} on {pin['layer']}")
    # The PHY's serial lines alone may run on TopMetal2 at the top
    for net, layers in design["net_layers"].items():
        limit = "TopMetal2" if level == "rp3a_top" and PHY_SERIAL_PORT.fullmatch(net) else highest
        for layer in layers:
            if layer_rank(layer) > layer_rank(limit):
                misses.append(f"signal wire of {net} on {layer}")
    for layer in design["special_layers"]:
        if layer_rank(layer) > layer_rank(HIGHEST_SUPPLY[level]):
            misses.append(f"supply wire on {layer}")
    routed = "routed wires" if design["wire_layers"] else "no signal wires yet"
    report.line("routing layers", not misses,
                f"signals to {plan['layers']['signal'][1]}, supply on "
                f"{', '.join(sorted(design['special_layers'], key=layer_rank))}; {routed}"
                + ("" if not misses else ": " + ", ".join(misses[:4])))


def check_scan(report, plan, design):
    twins = plan["scan_twins"]
    scan_masters = set(twins.values())
    plain = [name for name, c in design["components"].items() if c["master"] in twins]
    scan = {name for name, c in design["components"].items() if c["master"] in scan_masters}
    report.line("scan flops swapped", not plain and scan,
                f"{len(scan)} scan flops, {len(plain)} plain" + (f" ({plain[0]})" if plain else ""))

    # A chain link is a scan flop whose SCD is driven by another scan flop's Q,
    # directly or through buffers and inverters; an unstitched flop feeds itself.
    pin_net = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            pin_net[connection] = net
    driver = {}
    buffers = {}
    for (inst, pin), net in pin_net.items():
        if inst in scan and pin == "Q":
            driver[net] = inst
        component = design["components"].get(inst)
        if component and pin in ("X", "Y") and re.match(r"sg13g2_(buf|inv|dlygate)", component["master"]):
            if (inst, "A") in pin_net:
                buffers[net] = pin_net[(inst, "A")]
    previous = {}
    for net, connections in design["nets"].items():
        source = net
        for _ in range(64):
            if source in driver or source not in buffers:
                break
            source = buffers[source]
        for inst, pin in connections:
            if inst in scan and pin == "SCD" and driver.get(source) not in (None, inst):
                previous[inst] = driver[source]
    if not previous:
        report.line("scan chains", True, "not stitched yet")
        return
    following = {value: key for key, value in previous.items()}
    heads = [inst for inst in scan if inst not in previous and inst in following]
    lengths = []
    bad_ends = []
    for head in heads:
        length, inst = 1, head
        while inst in following:
            inst = following[inst]
            length += 1
        lengths.append(length)
        if SYNC_FIRST_STAGE.search(inst):
            bad_ends.append(inst)
    loose = len(scan) - sum(lengths)
    longest = max(lengths) if lengths else 0
    report.line("scan chains", longest <= CHAIN_LIMIT and not bad_ends and loose == 0,
                f"{len(lengths)} chains, longest {longest} (limit {CHAIN_LIMIT}), {loose} flops off chains, "
                f"{len(bad_ends)} ending on a synchronizer's first stage")

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--placed", action="store_true", help="a placed design, before the clock tree")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    pins_path = Path(args.pins) if args.pins else Path(args.plan).with_name("pins.json")
    pins_plan = json.loads(pins_path.read_text())
    macros = read_lef(plan["lef"])
    design = read_def(args.def_file)
    missing = sorted({c["master"] for c in design["components"].values()} - set(macros))
    if missing:
        sys.exit(f"no LEF for {', '.join(missing[:5])}")

    print(f"{plan['level']}: {args.def_file}")
    report = Report()
    check_placed(report, design, macros)
    blocks = check_macros(report, plan, design, macros)
    if plan["level"] == "rp3a_link":
        check_partition_utilization(report, plan, design, macros, blocks, args.placed)
    else:
        cells = check_top_regions(report, plan, design, macros, args.placed)
        report_unit_areas(plan, design, macros, cells)
        check_keepout(report, plan, design, macros, blocks, cells)
        check_gaps(report, plan, design, macros, blocks, cells)
    check_pins(report, plan, design, pins_plan)
    check_layers(report, plan, design)
    check_scan(report, plan, design)
    print(f"{report.misses} missed")
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
