#!/usr/bin/env python3
"""Read-back of the top's abstract against its floorplan."""

import argparse
import fnmatch
import re
import sys
import tomllib

from check_floorplan import LAYERS, read_lef_sizes, read_settings

EDGES = ("top", "bottom", "left", "right")
TOLERANCE = 0.001


class Failed(Exception):
    pass


def read_plan(path):
    """Die, pin regions, slice slots and keep-out of the generated floorplan."""
    with open(path) as text:
        content = text.read()
    die = tuple(float(value) for value in re.search(r"set die_area \{([^}]*)\}", content).group(1).split())
    regions = [(edge, patterns.split(), float(low), float(high)) for edge, patterns, low, high
               in re.findall(r"\{(\w+) \{([^}]*)\} (\S+) (\S+)\}", content)]
    slots = [(float(x), float(y)) for x, y in re.findall(r"\{(\S+) (\S+) (?:R0|MX|MY|R180)\}", content)]
    keepout = re.search(r"\{keepout (\S+) (\S+) (\S+) (\S+)\}", content)
    return {"die": die, "regions": regions, "slots": slots,
            "keepout": tuple(float(value) for value in keepout.groups()) if keepout else None}


def read_abstract(path):
    """Macro name, size, pins and obstructions of a single-macro LEF file."""
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obstruction"
            elif words[0] == "END" and len(words) == 1 and section == "obstruction":
                section = None
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
                elif section == "obstruction":
                    macro["obstructions"].setdefault(layer, []).append(box)
    if "size" not in macro:
        raise Failed(f"{path} has no SIZE")
    return macro


def touched_edges(box, size):
    distances = {"left": box[0], "bottom": box[1], "right": size[0] - box[2], "top": size[1] - box[3]}
    return [edge for edge in EDGES if abs(distances[edge]) <= TOLERANCE]


def expected_place(name, plan, revision, slice_width):
    """Edge and span along it that the floorplan of the revision gives a pin."""
    if revision == "eco" and fnmatch.fnmatch(name, "mem_*"):
        if plan["keepout"] is None:
            raise Failed("the floorplan has no keep-out")
        west = max(x for x, y in plan["slots"]) + slice_width
        return "bottom", west, plan["keepout"][0]
    for edge, patterns, low, high in plan["regions"]:
        if any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            return edge, low, high
    raise Failed(f"pin {name} has no region in the floorplan")


def check_outline(macro, plan):
    die = plan["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(macro["size"][0] - width) > TOLERANCE or abs(macro["size"][1] - height) > TOLERANCE:
        raise Failed(f"outline {macro['size'][0]} x {macro['size'][1]} um, "
                     f"the floorplan's die is {width} x {height} um")
    print(f"check abstract: outline {macro['size'][0]:.3f} x {macro['size'][1]:.3f} um, as the floorplan")


def check_signal_pins(macro, plan, revision, slice_width, top_layer):
    counts = dict.fromkeys(EDGES, 0)
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise Failed(f"pin {name} has no shape")
        edge, low, high = expected_place(name, plan, revision, slice_width)
        for layer, box in pin["shapes"]:
            if LAYERS.index(layer) > LAYERS.index(top_layer):
                raise Failed(f"pin {name} is on {layer}, above {top_layer}")
            sides = touched_edges(box, macro["size"])
            if edge not in sides:
                raise Failed(f"pin {name} lies on the {' and '.join(sides) or 'no'} edge, "
                             f"the floorplan puts it on the {edge} edge")
            along = (box[0], box[2]) if edge in ("top", "bottom") else (box[1], box[3])
            if along[0] < low - TOLERANCE or along[1] > high + TOLERANCE:
                raise Failed(f"pin {name} at {along[0]:.3f} to {along[1]:.3f} um along the {edge} edge "
                             f"is outside its span {low:.3f} to {high:.3f} um")
        counts[edge] += 1
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
    print(f"check abstract: {sum(counts.values())} signal pins on their edges and spans ({summary})")
    return counts


def check_model_pins(macro, model):
    with open(model) as text:
        names = set(re.findall(r'^\s*pin\("([^"]+)"\)', text.read(), re.M))
    signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if names != signals:
        only_lef = sorted(signals - names)[:3]
        only_model = sorted(names - signals)[:3]
        raise Failed(f"the abstract and the timing model differ in their pins (abstract only {only_lef}, "
                     f"model only {only_model})")
    print(f"check abstract: the same {len(signals)} signal pins as the timing model")


def check_supply_pins(macro, top_layer):
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            raise Failed(f"no {name} pin of use {use}")
        layers = {}
        for layer, box in pin["shapes"]:
            if LAYERS.index(layer) <= LAYERS.index(top_layer):
                raise Failed(f"{name} has a shape on {layer}, under the block's obstruction")
            layers[layer] = layers.get(layer, 0) + 1
        wanted = LAYERS[LAYERS.index(top_layer) + 1:]
        if sorted(layers) != wanted:
            raise Failed(f"{name} has straps on {sorted(layers)}, the grid has them on {wanted}")
        print(f"check abstract: {name} pin, " + ", ".join(f"{layers[layer]} straps on {layer}" for layer in wanted))


def contains(outer, inner):
    return all(outer[i] <= inner[i] + TOLERANCE for i in (0, 1)) and \
        all(outer[i] >= inner[i] - TOLERANCE for i in (2, 3))


def overlaps(first, second):
    return first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE and \
        first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE


def check_obstructions(macro, top_layer, keepout):
    width, height = macro["size"]
    west, south, east, north = keepout
    if abs(east - width) > TOLERANCE or south > TOLERANCE:
        raise Failed(f"the keep-out {keepout} is not at the south-east corner")
    wanted = [(0.0, 0.0, west, height), (west, north, width, height)]
    for layer in LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if LAYERS.index(layer) > LAYERS.index(top_layer):
            if boxes:
                raise Failed(f"an obstruction on {layer} covers the supply pins")
            continue
        if not all(any(contains(box, part) for box in boxes) for part in wanted):
            raise Failed(f"no {layer} obstruction over the whole block outside the keep-out")
        if any(overlaps(box, keepout) for box in boxes):
            raise Failed(f"an obstruction on {layer} reaches into the keep-out")
    print(f"check abstract: obstructions over the whole block on M1 to {top_layer} except the keep-out, none above")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--plan", required=True, help="the floorplan that the flow generated for the top")
    parser.add_argument("--model", required=True, help="a timing model of the same revision")
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--limits", default="signoff/anchoveta_dir.limits.toml")
    parser.add_argument("--settings", default="flow/settings/anchoveta_dir.tcl")
    parser.add_argument("--eco-settings", default="eco/settings.tcl")
    parser.add_argument("--revision", choices=["base", "eco"], default="base",
                        help="eco: the revised floorplan, with the memory link on the south edge")
    args = parser.parse_args()
    print(f"check abstract: anchoveta_dir ({args.revision}) from {args.lef}")

    try:
        with open(args.limits, "rb") as limits:
            top_layer = tomllib.load(limits)["routing"]["top_layer"]
        routed_to = read_settings(args.settings)["routing_layers"].split("-")[1]
        if routed_to != top_layer:
            raise Failed(f"the flow routes to {routed_to}, the level's limit is {top_layer}")
        if args.revision == "eco" and read_settings(args.eco_settings)["moved_ports"] != "mem_*":
            raise Failed("the revision moves other ports than mem_*, which this check does not know")
        plan = read_plan(args.plan)
        slice_width = read_lef_sizes([args.slice_lef])["dir_slice"][0]
        macro = read_abstract(args.lef)
        if macro.get("name") != "anchoveta_dir":
            raise Failed(f"the abstract holds {macro.get('name')}, not anchoveta_dir")
        check_outline(macro, plan)
        check_signal_pins(macro, plan, args.revision, slice_width, top_layer)
        check_model_pins(macro, args.model)
        check_supply_pins(macro, top_layer)
        if plan["keepout"] is None:
            raise Failed("the floorplan has no keep-out")
        check_obstructions(macro, top_layer, plan["keepout"])
    except (Failed, OSError, KeyError, ValueError, AttributeError) as fault:
        print(f"check abstract: FAIL: {fault}")
        return 1
    print("check abstract: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
