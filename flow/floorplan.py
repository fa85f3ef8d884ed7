#!/usr/bin/env python3
"""Floorplan and pin plan."""

import argparse
import math
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048

# Rows and the M4 tracks of the macro pins meet every 2.16 um, and sites and
# the M5 tracks of the slice pins every 0.432 um
MACRO_STEP = 2.16
SLICE_STEP = 0.432


def read_settings(path):
    """Scalar settings of a flow settings file (set NAME VALUE)."""
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                value = match.group(2).strip('"')
                try:
                    settings[match.group(1)] = float(value)
                except ValueError:
                    settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    """Width and height of every macro in the LEF files."""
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


def read_netlist(path, top):
    """Cell counts by master, and port bit counts, of the top module."""
    cells = {}
    ports = {}
    in_top = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                in_top = words[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if words[0] == "endmodule":
                break
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+?);", line)
                if match:
                    width = 1
                    if match.group(2) is not None:
                        width = abs(int(match.group(2)) - int(match.group(3))) + 1
                    for name in match.group(4).split(","):
                        ports[name.strip().lstrip("\\")] = width
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\($", line)
            if match and match.group(1) not in ("wire", "assign", "reg"):
                cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells, ports


def snap_up(value, step):
    return math.ceil(round(value / step, 6)) * step


def snap_down(value, step):
    return math.floor(round(value / step, 6)) * step


def pin_regions(groups, ports, length, avoid):
    """Share out one edge among port groups in order, by their bit counts."""
    counts = []
    for patterns in groups:
        bits = 0
        for name, width in ports.items():
            if any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns):
                bits += width
        counts.append(bits)
    total = sum(counts)
    usable = length - 2 * avoid
    regions = []
    position = avoid
    for patterns, bits in zip(groups, counts):
        span = usable * bits / total
        regions.append((patterns, bits, position, position + span))
        position += span
    return regions


def slice_plan(settings, sizes, cells, ports):
    data = sizes["fakeram_256x128"]
    tag = sizes["fakeram7_64x256"]
    directory = sizes["fakeram_256x64"]

    # Size the data row of four facing pairs, flush with the west and east core edges
    channel = snap_up(settings["pair_channel"], SITE_WIDTH)
    pair_gap = snap_up(settings["pair_gap"], SITE_WIDTH)
    core_width = snap_up(8 * data[0] + 4 * channel + 3 * pair_gap, SITE_WIDTH)
    channel = (core_width - 8 * data[0] - 3 * pair_gap) / 4
    row_gap = snap_up(settings["macro_row_gap"], MACRO_STEP)

    # Cell area at placement, with scan flops, hold buffers, taps and repair
    std_area = 0.0
    flops = 0
    macro_area = 0.0
    for master, count in cells.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith("fakeram"):
            macro_area += count * width * height
        else:
            std_area += count * width * height
        if master.startswith(("DFFHQN", "DFFASRHQN")):
            flops += count
    scan_area = flops * (sizes["SDFHx1_ASAP7_75t_R"][0] - sizes["DFFHQNx1_ASAP7_75t_R"][0]) * ROW_HEIGHT
    hold_cell = sizes[settings["hold_buffer_cell"]]
    hold_area = settings["hold_buffers"] * hold_cell[0] * hold_cell[1]
    grown_area = (std_area + scan_area + hold_area) * (1 + settings["repair_growth"])
    tap_share = sizes["TAPCELL_ASAP7_75t_R"][0] / settings["tap_distance"]

    # Height for the target utilization, no less than the macro stack and a logic band
    utilization = settings["core_utilization"]
    height_for_area = (macro_area + grown_area) / (core_width * (utilization - tap_share))
    least_height = data[1] + row_gap + tag[1] + settings["least_logic_band"]
    core_height = snap_up(max(height_for_area, least_height), MACRO_STEP)

    margin = snap_up(settings["core_margin"], MACRO_STEP)
    die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
    core = (margin, margin, margin + core_width, margin + core_height)

    # Place the data macros MY then R0 in each pair, pins facing the pair's channel
    slots = {"fakeram_256x128": [], "fakeram_256x64": [], "fakeram7_64x256": []}
    data_y = core[3] - data[1]
    data_x = []
    for pair in range(4):
        left = core[0] + pair * (2 * data[0] + channel + pair_gap)
        data_x.append((core[0] + snap_down(left - core[0], SITE_WIDTH), "MY"))
        right = min(left + data[0] + channel, core[2] - data[0])
        data_x.append((core[0] + snap_down(right - core[0], SITE_WIDTH), "R0"))
    for x, orientation in data_x:
        slots["fakeram_256x128"].append((x, data_y, orientation))

    # Directory macros under the inner data macros, facing the same channels
    directory_y = data_y - row_gap - directory[1]
    for index in (1, 2, 5, 6):
        x, orientation = data_x[index]
        slots["fakeram_256x64"].append((x, directory_y, orientation))

    # Tag macro under the middle pair of backs, pins to the west channel
    slots["fakeram7_64x256"].append((data_x[3][0], data_y - row_gap - tag[1], "R0"))

    # Pins on the south edge, link 0 to the west and link 1 to the east
    groups = [
        ["req0_*"], ["ack0_*"], ["rsp_*"], ["inv_*"],
        ["clk_core", "rst_core_n", "scan_*", "slice_id", "ready", "walk_*"],
        ["mrsp_*"], ["mreq_*"], ["ack1_*"], ["req1_*"],
    ]
    regions = [("bottom", patterns, bits, die[0] + begin, die[0] + end)
               for patterns, bits, begin, end in pin_regions(groups, ports, die[2], settings["pin_corner_avoidance"])]

    figures = {
        "std_area": std_area, "scan_area": scan_area, "hold_area": hold_area, "grown_area": grown_area,
        "macro_area": macro_area, "flops": flops, "channel": channel,
        "planned_utilization": (macro_area + grown_area) / (core_width * core_height) + tap_share,
    }
    return die, core, slots, regions, [], figures


def top_plan(settings, sizes, cells, ports):
    slice_size = sizes["dir_slice"]
    margin = snap_up(settings["core_margin"], MACRO_STEP)
    strip = snap_up(settings["strip_width"], SITE_WIDTH)

    # Spine height from the bus wires that cross its middle
    tracks_per_um = sum(1 / float(pitch) for pitch in str(settings["spine_pitches"]).split(","))
    spine = snap_up(settings["spine_wires"] / (settings["spine_track_use"] * tracks_per_um), MACRO_STEP)

    # Columns on the grid of rows and of the slices' M5 pins, at most the gap apart
    columns = [margin]
    for column in range(1, 4):
        columns.append(snap_down(columns[-1] + slice_size[0] + settings["slice_gap"], SLICE_STEP))
    core_width = snap_up(columns[-1] + slice_size[0] + strip - margin, SITE_WIDTH)
    core_height = snap_up(2 * slice_size[1] + spine, ROW_HEIGHT)
    die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
    core = (margin, margin, margin + core_width, margin + core_height)

    # Put the north row R0 with pins down and the south row MX with pins up
    slots = {"dir_slice": []}
    spine_low = core[1] + slice_size[1]
    spine_high = spine_low + spine
    for x in columns:
        slots["dir_slice"].append((x, spine_high, "R0"))
    for x in columns:
        slots["dir_slice"].append((x, core[1], "MX"))

    # Links above the two middle north slices, memory east and control west at the spine
    avoid = settings["pin_corner_avoidance"]
    regions = [
        ("top", ["core0_*"], 0, columns[1] + avoid, columns[1] + slice_size[0] - avoid),
        ("top", ["core1_*"], 0, columns[2] + avoid, columns[2] + slice_size[0] - avoid),
        ("right", ["mem_*"], 0, spine_low + avoid, spine_high - avoid),
        ("left", ["clk_*", "rst_*", "scan_*"], 0, spine_low + avoid, spine_high - avoid),
    ]

    # Keep-out at the south-east corner, and the channels between slices
    keepout = settings["keepout_size"]
    blockages = [("keepout", die[2] - keepout, die[1], die[2], die[1] + keepout)]
    for left, right in zip(columns, columns[1:]):
        blockages.append(("channel", left + slice_size[0], core[1], right, spine_low))
        blockages.append(("channel", left + slice_size[0], spine_high, right, core[3]))

    gaps = [right - left - slice_size[0] for left, right in zip(columns, columns[1:])]
    figures = {"spine": spine, "aspect": die[2] / die[3], "strip": core[2] - columns[-1] - slice_size[0],
               "widest_gap": max(gaps)}
    return die, core, slots, regions, blockages, figures


def write_plan(path, level, die, core, slots, regions, blockages, figures):
    with open(path, "w") as out:
        out.write(f"# Floorplan of {level}\n")
        for key, value in figures.items():
            out.write(f"# {key} {value:.3f}\n" if isinstance(value, float) else f"# {key} {value}\n")
        out.write("\n")
        out.write("set die_area {%.3f %.3f %.3f %.3f}\n" % die)
        out.write("set core_area {%.3f %.3f %.3f %.3f}\n" % core)
        out.write("\nset macro_slots {\n")
        for master, places in slots.items():
            out.write(f"  {master} {{\n")
            for x, y, orientation in places:
                out.write(f"    {{{x:.3f} {y:.3f} {orientation}}}\n")
            out.write("  }\n")
        out.write("}\n\nset pin_regions {\n")
        for edge, patterns, bits, begin, end in regions:
            out.write(f"  {{{edge} {{{' '.join(patterns)}}} {begin:.3f} {end:.3f}}}\n")
        out.write("}\n\nset blockages {\n")
        for kind, x1, y1, x2, y2 in blockages:
            out.write(f"  {{{kind} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}\n")
        out.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [os.path.join(KIT_LEF, name) for name in sorted(os.listdir(KIT_LEF))
            if name.startswith(("asap7sc7p5t_28_", "fakeram"))]
    sizes = read_lef_sizes(lefs + args.lef)
    cells, ports = read_netlist(args.netlist, args.level)
    print(f"floorplan: {args.level}, {sum(cells.values())} cells, {len(ports)} ports")

    if args.level == "dir_slice":
        plan = slice_plan(settings, sizes, cells, ports)
    else:
        plan = top_plan(settings, sizes, cells, ports)
    die, core, slots, regions, blockages, figures = plan
    write_plan(args.out, args.level, die, core, slots, regions, blockages, figures)
    print(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    for key, value in figures.items():
        print(f"floorplan: {key} {value:.3f}" if isinstance(value, float) else f"floorplan: {key} {value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
