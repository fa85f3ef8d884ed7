#!/usr/bin/env python3
"""Layout targets beside sign-off."""

import argparse
import json
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEVELS = ["dir_slice", "anchoveta_dir"]
FILL = ("FILLER", "DECAP")
PHYSICAL = ("TAPCELL",) + FILL

UTILIZATION_TARGET = 53.0
# The slice is planned at 53% after placement. Routing and hold repair add a
# little, so a figure up to 56% is accepted and anything above it fails.
UTILIZATION_LIMIT = 56.0
CHANNEL_LIMIT = 12.0
ASPECT_RANGE = (1.0, 1.6)
KEEPOUT_SIZE = 40.0
SLVT_LIMIT = 28.0
IR_LEVEL_LIMIT = 1.5
IR_RAIL_LIMIT = 3.0
PERIODS_PS = {"clk_core": 1111.0, "clk_mem": 1250.0}
# Skew over every sink of a clock, slices included, is held to 5% of its period.
SKEW_SHARE = 0.05


class CannotRun(Exception):
    pass


def read_sizes(paths):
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


def read_def(path):
    """Die, rows, placed components and signal wires of a DEF file."""
    if not os.path.exists(path):
        raise CannotRun(f"no {path}")
    design = {"rows": [], "components": [], "wires": [], "path": path}
    with open(path) as text:
        content = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
    design["die"] = tuple(int(value) / units for value in die.groups())

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", content, re.M):
        x, y, count, step = (int(value) for value in row.groups())
        design["rows"].append((x / units, y / units, (x + count * step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", content, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                             section):
        name, master, x, y, orientation = match.groups()
        design["components"].append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orientation))

    # Keep each wire piece and via of a signal net as a box: layer, x1, y1, x2, y2
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", content, re.M | re.S).group(1)
    for net in section.split(";"):
        if "ROUTED" not in net or re.search(r"\+\s+USE\s+(POWER|GROUND)", net):
            continue
        for piece in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)\b|\bNEW\b", net)[1:]:
            layer = piece.split()[0]
            last = None
            for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)",
                                     piece):
                if token.group(3) is not None and last:
                    offsets = [int(value) / units for value in token.groups()[2:]]
                    design["wires"].append((layer, last[0] + offsets[0], last[1] + offsets[1],
                                            last[0] + offsets[2], last[1] + offsets[3]))
                    continue
                if token.group(1) is None:
                    continue
                x = last[0] if token.group(1) == "*" else int(token.group(1)) / units
                y = last[1] if token.group(2) == "*" else int(token.group(2)) / units
                point = (x, y)
                start = last or point
                design["wires"].append((layer, min(start[0], x), min(start[1], y), max(start[0], x), max(start[1], y)))
                last = point
    return design


def box_of(component, sizes):
    name, master, x, y, orientation = component
    if master not in sizes:
        raise CannotRun(f"no LEF size for {master}")
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def utilization(design, sizes):
    rows = design["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in design["components"]:
        if not component[1].startswith(FILL):
            box = box_of(component, sizes)
            used += (box[2] - box[0]) * (box[3] - box[1])
    share = 100 * used / core_area
    text = f"{share:.1f}% of the core (target {UTILIZATION_TARGET:.0f}%, at most {UTILIZATION_LIMIT:.0f}%)"
    return share <= UTILIZATION_LIMIT, text


def channels(design, sizes):
    slices = sorted((box_of(c, sizes), c[0]) for c in design["components"] if c[1] == "dir_slice")
    if len(slices) != 8:
        raise CannotRun(f"{len(slices)} slices placed, 8 expected")
    gaps = []
    for index, (box, name) in enumerate(slices):
        row = [(other, other_name) for other, other_name in slices[index + 1:] if other[1] < box[3] and box[1] < other[3]]
        if row:
            neighbour, neighbour_name = min(row)
            gaps.append((neighbour[0] - box[2], name, neighbour_name))
    widest = max(gaps)
    narrowest = min(gaps)
    text = (f"{len(gaps)} channels, {narrowest[0]:.3f} to {widest[0]:.3f} um "
            f"(widest between {widest[1]} and {widest[2]}, at most {CHANNEL_LIMIT:.0f} um)")
    return len(gaps) == 6 and narrowest[0] >= 0 and widest[0] <= CHANNEL_LIMIT, text


def aspect(design, sizes):
    x1, y1, x2, y2 = design["die"]
    ratio = max(x2 - x1, y2 - y1) / min(x2 - x1, y2 - y1)
    text = f"die {x2 - x1:.2f} x {y2 - y1:.2f} um, aspect {ratio:.4f} (from {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]})"
    return ASPECT_RANGE[0] <= ratio <= ASPECT_RANGE[1], text


def keepout(design, sizes):
    x1, y1, x2, y2 = design["die"]
    area = (x2 - KEEPOUT_SIZE, y1, x2, y1 + KEEPOUT_SIZE)
    cells = [c[0] for c in design["components"] if overlaps(box_of(c, sizes), area)]
    if cells:
        return False, f"{len(cells)} cells in the keep-out, such as {cells[0]}"
    if not design["wires"]:
        raise CannotRun("no cells in the keep-out, but the DEF holds no signal routing to check")
    wires = [wire for wire in design["wires"] if overlaps(wire[1:], area)]
    if wires:
        return False, f"{len(wires)} signal wires or vias in the keep-out, such as {wires[0][0]} at ({wires[0][1]:.3f}, {wires[0][2]:.3f})"
    return True, f"{KEEPOUT_SIZE:.0f} x {KEEPOUT_SIZE:.0f} um free of cells and of {len(design['wires'])} signal wire pieces"


def slvt(design, sizes):
    masters = [c[1] for c in design["components"] if c[1].endswith(("_R", "_L", "_SL")) and not c[1].startswith(PHYSICAL)]
    share = 100 * sum(master.endswith("_SL") for master in masters) / len(masters)
    return share <= SLVT_LIMIT, f"{share:.1f}% SLVT of {len(masters)} cells (at most {SLVT_LIMIT:.0f}%)"


def clocks(level, timing, def_path):
    figures = {}
    for corner in ("slow", "fast"):
        path = os.path.join(timing, f"{level}_func_{corner}.figures")
        if not os.path.exists(path):
            raise CannotRun(f"no {path}; run the flat timing first")
        if os.path.getmtime(path) < os.path.getmtime(def_path):
            raise CannotRun(f"{path} is older than {def_path}; run the flat timing again")
        with open(path) as text:
            figures[corner] = dict((line.split()[0], float(line.split()[1])) for line in text if line.strip())
        if not any(name.endswith("_skew_ps") for name in figures[corner]):
            raise CannotRun(f"no clock tree in the {corner} timing, so skew and insertion delay cannot be measured")
    passed = True
    parts = []
    for clock, period in PERIODS_PS.items():
        if f"{clock}_skew_ps" not in figures["slow"]:
            continue
        skew = max(figures[corner][f"{clock}_skew_ps"] for corner in figures)
        latest = max(figures[corner][f"{clock}_insertion_max_ps"] for corner in figures)
        earliest = min(figures[corner][f"{clock}_insertion_min_ps"] for corner in figures)
        passed = passed and skew <= SKEW_SHARE * period
        parts.append(f"{clock} skew {skew:.1f} ps (at most {SKEW_SHARE * period:.1f}), insertion {earliest:.1f} to {latest:.1f} ps")
    return passed, "; ".join(parts)


def ir_drop(level, folder, report_name=None):
    path = os.path.join(folder, report_name or level, "report.json")
    if not os.path.exists(path):
        raise CannotRun(f"no {path}")
    with open(path) as text:
        report = json.load(text)
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.match(r"drop/(\w+)$", item["name"])
        value = re.match(r"([-+.\deE]+)\s*%", item.get("text", ""))
        if match and value:
            rails[match.group(1)] = float(value.group(1))
    # Without the items of each rail, the level's worst drop stands for both
    if not rails and "ir_drop_pct" in report.get("figures", {}):
        worst = report["figures"]["ir_drop_pct"]
        rails = {"VDD": worst, "VSS": worst}
    missing = sorted({"VDD", "VSS"} - set(rails))
    if missing:
        raise CannotRun(f"{path} gives no static IR drop for {' or '.join(missing)}")
    return rails


def ir_split(drops):
    passed = all(value <= IR_LEVEL_LIMIT for rails in drops.values() for value in rails.values())
    totals = {rail: sum(rails[rail] for rails in drops.values()) for rail in ("VDD", "VSS")}
    passed = passed and all(total <= IR_RAIL_LIMIT for total in totals.values())
    text = ", ".join(f"{rail} {total:.3f}%" for rail, total in totals.items())
    return passed, f"{text} from bumps to cells (at most {IR_LEVEL_LIMIT}% a level and {IR_RAIL_LIMIT}% a rail)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", default="final", help="placed or final")
    parser.add_argument("--slice-def", help="default build/dir_slice/STAGE.def")
    parser.add_argument("--top-def", help="default build/anchoveta_dir/STAGE.def")
    parser.add_argument("--timing", help="figures of the flat timing, default build/checks/timing/STAGE")
    parser.add_argument("--signoff", default="build/signoff", help="folder of the sign-off reports")
    parser.add_argument("--top-report", default="anchoveta_dir",
                        help="the top's sign-off report under that folder, anchoveta_dir_eco for the revision")
    args = parser.parse_args()

    lefs = [os.path.join(KIT_LEF, name) for name in sorted(os.listdir(KIT_LEF)) if name.startswith(("asap7sc7p5t_28_", "fakeram"))]
    sizes = read_sizes(lefs + [path for path in ["build/dir_slice/dir_slice.lef"] if os.path.exists(path)])
    paths = {"dir_slice": args.slice_def or f"build/dir_slice/{args.stage}.def",
             "anchoveta_dir": args.top_def or f"build/anchoveta_dir/{args.stage}.def"}
    results = []

    def judge(name, measure, *inputs):
        try:
            passed, text = measure(*inputs)
            status = "pass" if passed else "FAIL"
        except CannotRun as reason:
            status, text = "CANNOT RUN", str(reason)
        results.append(status)
        print(f"targets: {name}: {status}, {text}", flush=True)

    # Read each level's layout
    designs = {}
    for level in LEVELS:
        print(f"targets: reading {paths[level]}", flush=True)
        try:
            designs[level] = read_def(paths[level])
        except CannotRun as reason:
            print(f"targets: {level}: CANNOT RUN, {reason}")
            results.append("CANNOT RUN")

    # Judge the floorplan and cell targets
    if "dir_slice" in designs:
        judge("dir_slice utilization", utilization, designs["dir_slice"], sizes)
    if "anchoveta_dir" in designs:
        judge("anchoveta_dir channels", channels, designs["anchoveta_dir"], sizes)
        judge("anchoveta_dir aspect", aspect, designs["anchoveta_dir"], sizes)
        judge("anchoveta_dir keep-out", keepout, designs["anchoveta_dir"], sizes)
    for level in designs:
        judge(f"{level} SLVT", slvt, designs[level], sizes)

    # Judge the clock trees
    for level in designs:
        judge(f"{level} clocks", clocks, level, args.timing or f"build/checks/timing/{args.stage}", paths[level])

    # Add the static IR drop of both levels on each rail
    drops = {}
    for level in LEVELS:
        try:
            drops[level] = ir_drop(level, args.signoff, args.top_report if level == "anchoveta_dir" else None)
            for rail, value in drops[level].items():
                print(f"targets: {level} {rail} static drop {value:.3f}%")
        except CannotRun as reason:
            print(f"targets: {level} IR drop: CANNOT RUN, {reason}")
            results.append("CANNOT RUN")
    if len(drops) == len(LEVELS):
        judge("IR drop split", ir_split, drops)

    failed = len(results) - results.count("pass")
    print(f"targets: {'PASS' if not failed else 'FAIL'}, {results.count('pass')} of {len(results)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
