#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys
import tomllib

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SLICES = 8


class Failed(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Die, rows, components, pins, blockages and net connections of a DEF file."""
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}}
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count_x * step_x) / units, y / units + 0.27))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][unescape(name)] = (master, status, int(x) / units, int(y) / units, orientation)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise Failed(f"unplaced component: {entry.split()[1]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", content, re.M | re.S)
    for entry in (section.group(1).split(";\n") if section else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and "USE POWER" not in entry and "USE GROUND" not in entry:
            if not (layer and place):
                raise Failed(f"pin {unescape(name.group(1))} is not placed")
            design["pins"][unescape(name.group(1))] = (layer.group(1), int(place.group(2)) / units, int(place.group(3)) / units)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", content, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        kind = re.search(r"-\s+(LAYER\s+(\S+)|PLACEMENT)", entry)
        box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if kind and box:
            layer = kind.group(2) or "placement"
            design["blockages"].append((layer, tuple(int(value) / units for value in box.groups())))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            connection = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            design["nets"][unescape(name.group(1))] = [(unescape(item), pin) for item, pin in connection]
    return design


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def placed_box(component, sizes):
    master, status, x, y, orientation = component
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(design, sizes, settings):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = 0.0
    for master, status, x, y, orientation in design["components"].values():
        width, height = sizes[master]
        cells += width * height
    utilization = cells / core_area
    hold_cell = sizes[settings["hold_buffer_cell"]]
    to_come = float(settings["hold_buffers"]) * hold_cell[0] * hold_cell[1]
    standard = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values()
                   if not c[0].startswith("fakeram"))
    projected = (cells + to_come + float(settings["repair_growth"]) * (standard + to_come)) / core_area
    target = float(settings["core_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    print(f"check: utilization {100 * utilization:.1f}% placed, {100 * projected:.1f}% with hold buffers and "
          f"repair, target {100 * target:.0f}%")
    if utilization > target:
        raise Failed(f"placed utilization {100 * utilization:.1f}% is over the {100 * target:.0f}% target")
    if abs(projected - target) > tolerance:
        raise Failed(f"projected utilization {100 * projected:.1f}% is off the {100 * target:.0f}% target "
                     f"by more than {100 * tolerance:.0f} points")


def pin_side(design, name):
    layer, x, y = design["pins"][name]
    die = design["die"]
    distances = {"bottom": y - die[1], "top": die[3] - y, "left": x - die[0], "right": die[2] - x}
    return min(distances, key=distances.get), layer


def check_pins(design, expected, top_layer):
    for name in design["pins"]:
        side, layer = pin_side(design, name)
        wanted = next((edge for pattern, edge in expected if re.fullmatch(pattern, name)), None)
        if wanted is None:
            raise Failed(f"pin {name} has no side in the plan")
        if side != wanted:
            raise Failed(f"pin {name} is on the {side} edge, the plan puts it on the {wanted} edge")
        if LAYERS.index(layer) > LAYERS.index(top_layer):
            raise Failed(f"pin {name} is on {layer}, above {top_layer}")
    print(f"check: {len(design['pins'])} pins on their edges, at or under {top_layer}")


def check_moved_link(design, sizes, pattern, size):
    """The revised floorplan's memory link: south edge, between the slices and the keep-out."""
    die = design["die"]
    slices_east = max(placed_box(c, sizes)[2] for c in design["components"].values() if c[0] == "dir_slice")
    names = [name for name in design["pins"] if re.fullmatch(pattern, name)]
    if not names:
        raise Failed(f"no pin matches {pattern}")
    for name in names:
        layer, x, y = design["pins"][name]
        if not slices_east <= x <= die[2] - size:
            raise Failed(f"pin {name} at x = {x:.3f} um is outside the south edge from the slices "
                         f"({slices_east:.3f} um) to the keep-out ({die[2] - size:.3f} um)")
    print(f"check: {len(names)} memory link pins on the south edge between {slices_east:.3f} and {die[2] - size:.3f} um")


def check_slice_macros(design, sizes, halo):
    data = sorted((c[2], name, c) for name, c in design["components"].items() if c[0] == "fakeram_256x128")
    if len(data) != 8:
        raise Failed(f"{len(data)} data macros, 8 expected")
    for pair in range(4):
        (_, left_name, left), (_, right_name, right) = data[2 * pair], data[2 * pair + 1]
        if left[4] != "FN" or right[4] != "N":
            raise Failed(f"data pair {left_name}, {right_name} is {left[4]}, {right[4]}; "
                         "pins must face a shared channel (MY then R0)")
        rows = right[2] - (left[2] + sizes[left[0]][0]) - 2 * halo
        if rows < 14.0:
            raise Failed(f"channel of {left_name} and {right_name} leaves {rows:.2f} um of rows; "
                         "rows under 14 um beside a macro get no taps")
    for name, component in design["components"].items():
        if component[0].startswith("fakeram") and component[4] not in ("N", "FN"):
            raise Failed(f"macro {name} is {component[4]}; its pins on M4 must stay horizontal")
    print("check: data macros in four facing pairs, every SRAM upright")


def check_top_macros(design, sizes):
    slices = [(name, c) for name, c in design["components"].items() if c[0] == "dir_slice"]
    if len(slices) != SLICES:
        raise Failed(f"{len(slices)} slices, {SLICES} expected")
    middle = (design["die"][1] + design["die"][3]) / 2
    for name, component in slices:
        box = placed_box(component, sizes)
        north = box[1] > middle
        wanted = "N" if north else "FS"
        if component[4] != wanted:
            raise Failed(f"slice {name} is {component[4]}, its row wants {wanted} so that its pins face the spine")
    print("check: north slices R0, south slices MX, pins to the spine")


def check_keepout(design, sizes, size):
    die = design["die"]
    box = (die[2] - size, die[1], die[2], die[1] + size)
    for layer in ["placement"] + LAYERS[:7]:
        if not any(kind == layer and covers(area, box) for kind, area in design["blockages"]):
            raise Failed(f"keep-out {box} has no {layer} blockage")
    for name, component in design["components"].items():
        if overlaps(placed_box(component, sizes), box):
            raise Failed(f"{name} lies in the keep-out")
    print(f"check: {size:.0f} x {size:.0f} um keep-out blocked for cells and M1 to M7")


def trace_chains(design, count, through_slices):
    """Follow each scan_in port to its scan_out port, through repair buffers."""
    components = design["components"]
    driven = {}
    for net, connections in design["nets"].items():
        for item, pin in connections:
            driven.setdefault((item, pin), net)
    port_nets = {pin: net for net, connections in design["nets"].items() for item, pin in connections if item == "PIN"}

    def reach(net):
        """Nets that a net drives through buffers and inverters."""
        found = [net]
        for current in found:
            for item, pin in design["nets"][current]:
                master = components.get(item, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                    following = driven.get((item, "Y"))
                    if following and following not in found:
                        found.append(following)
        return found

    stitched = set()
    for chain in range(count):
        net = port_nets.get(f"scan_in[{chain}]")
        if net is None:
            raise Failed(f"scan_in[{chain}] is not connected")
        length = 0
        while True:
            nets = reach(net)
            loads = [(item, pin) for current in nets for item, pin in design["nets"][current]
                     if item != "PIN" and (pin == "SI" or (pin == "A1" and item.endswith("_scan_mux"))
                                           or (through_slices and pin in ("scan_in[0]", "scan_in[1]")))]
            ends = any(("PIN", f"scan_out[{chain}]") in design["nets"][current] for current in nets)
            if ends and not loads and length:
                break
            if len(loads) != 1 or ends:
                raise Failed(f"chain {chain} breaks after {length} cells at net {net}")
            item, pin = loads[0]
            if pin.startswith("scan_in"):
                net = driven.get((item, pin.replace("scan_in", "scan_out")))
            else:
                cell = item[: -len("_scan_mux")] if pin == "A1" else item
                if cell in stitched:
                    raise Failed(f"chain {chain} loops at {cell}")
                stitched.add(cell)
                net = driven.get((cell, "QN"))
            length += 1
            if net is None:
                raise Failed(f"chain {chain} ends at {item} without reaching scan_out[{chain}]")
        print(f"check: chain {chain}, {length} cells")
    scan_cells = {name for name, c in components.items() if c[0].startswith("SDFH")}
    missing = scan_cells - stitched
    if missing:
        raise Failed(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return len(stitched)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["dir_slice", "anchoveta_dir"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", help="default signoff/LEVEL.limits.toml")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco: the revised floorplan, with the memory link on the south edge")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.limits or f"signoff/{args.level}.limits.toml", "rb") as limits_file:
        top_layer = tomllib.load(limits_file)["routing"]["top_layer"]
    lefs = [os.path.join(KIT_LEF, name) for name in sorted(os.listdir(KIT_LEF))
            if name.startswith(("asap7sc7p5t_28_", "fakeram"))]
    lefs += settings.get("block_lefs", "").split()
    sizes = read_lef_sizes(lefs)
    print(f"check: {args.level} ({args.revision}) from {args.def_path}")

    try:
        routed_to = settings["routing_layers"].split("-")[1]
        if routed_to != top_layer:
            raise Failed(f"the flow routes to {routed_to}, the level's limit is {top_layer}")
        print(f"check: routing up to {routed_to}")
        design = read_def(args.def_path)
        if args.level == "dir_slice":
            check_utilization(design, sizes, settings)
            check_pins(design, [(".*", "bottom")], top_layer)
            check_slice_macros(design, sizes, float(settings["macro_row_halo"]))
            cells = trace_chains(design, 2, False)
        else:
            memory_edge = "bottom" if args.revision == "eco" else "right"
            check_pins(design, [(r"core[01]_.*", "top"), (r"mem_.*", memory_edge),
                                (r"(clk|rst|scan)_.*", "left")], top_layer)
            if args.revision == "eco":
                check_moved_link(design, sizes, r"mem_.*", float(settings["keepout_size"]))
            check_top_macros(design, sizes)
            check_keepout(design, sizes, float(settings["keepout_size"]))
            cells = trace_chains(design, 2 * SLICES + 4, True)
        print(f"check: {cells} scan cells stitched")
    except Failed as fault:
        print(f"check: FAIL: {fault}")
        return 1
    print("check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
