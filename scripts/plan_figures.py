#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import textwrap
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
PARTITIONS = ["u_quad0", "u_quad1", "u_quad2", "u_quad3"]
SRAMS = {
    "rxbf_quad": ("RM_IHPSG13_1P_512x64_c2_bm_bist", ["u_rec0.u_macro", "u_rec1.u_macro", "u_rec2.u_macro"]),
    "rxbf": ("RM_IHPSG13_1P_256x64_c2_bm_bist", ["u_core.u_corr.u_acc0.u_macro", "u_core.u_corr.u_acc1.u_macro"]),
}
BEGIN = re.compile(r"^\.\. generated ([\w-]+):")


class FigureError(Exception):
    pass


# READERS
def need(data, key, source):
    if key not in data:
        raise FigureError(f"{source} has no {key}")
    return data[key]


def read_outline(path):
    if not path.is_file():
        raise FigureError(f"missing file {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise FigureError(f"{path} is not JSON: {error}")


def read_def(path, wanted):
    """The die and the placement of the wanted instances."""
    if not path.is_file():
        raise FigureError(f"missing file {path}")
    scale = None
    die = None
    places = {}
    in_components = False
    item = ""
    with open(path) as stream:
        for line in stream:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (corners[2] / scale, corners[3] / scale)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                item += line
                if ";" not in line:
                    continue
                words = item.split()
                name = words[1].replace("\\", "") if len(words) > 1 else ""
                if name in wanted:
                    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
                    if not placed:
                        raise FigureError(f"{name} is not placed in {path}")
                    places[name] = {"x": float(placed.group(1)) / scale, "y": float(placed.group(2)) / scale,
                                    "orient": ORIENTATIONS.get(placed.group(3), placed.group(3))}
                item = ""
    if die is None:
        raise FigureError(f"{path} has no DIEAREA")
    missing = sorted(set(wanted) - set(places))
    if missing:
        raise FigureError(f"{path} does not place {', '.join(missing)}")
    return die, places


def macro_size(name, lef_dir):
    path = lef_dir / f"{name}.lef"
    if not path.is_file():
        raise FigureError(f"missing file {path}")
    found = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", path.read_text())
    if not found:
        raise FigureError(f"{path} gives no size")
    return float(found.group(1)), float(found.group(2))


def check_signoff(folder, layouts):
    """The level's DEF must be the one that the sign-off run in folder read."""
    report = folder / "report.json"
    if not report.is_file():
        raise FigureError(f"{folder} holds no sign-off report")
    data = json.loads(report.read_text())
    level = need(data, "top", report)
    if level not in layouts:
        raise FigureError(f"{report} is a run of {level}")
    layout_def = layouts[level]
    suffix = "/".join(layout_def.parts[-5:])
    digests = [digest for path, digest in need(data, "inputs", report).items() if path.endswith(suffix)]
    if len(digests) != 1:
        raise FigureError(f"{report} names no input {suffix}")
    if hashlib.sha256(layout_def.read_bytes()).hexdigest() != digests[0]:
        raise FigureError(f"{layout_def} is not the layout that {folder} signed off")


# TABLES
def table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for cells in [header] + rows:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in cells[1:])
    return lines


def size(pair):
    return f"{pair[0]:.2f} x {pair[1]:.2f} um"


def corner(place, width, height, die):
    north = place["y"] + height / 2 > die[1] / 2
    east = place["x"] + width / 2 > die[0] / 2
    return ("north" if north else "south") + "-" + ("east" if east else "west")


def render(layout, run, signoff, lef_dir):
    reports = layout / "reports" / "ihp-sg13g2"
    results = layout / "results" / "ihp-sg13g2"
    quad_path = reports / "rxbf_quad" / "base" / "outline.json"
    top_path = reports / "rxbf" / "base" / "outline.json"
    quad = read_outline(quad_path)
    top = read_outline(top_path)
    quad_def = results / "rxbf_quad" / "base" / "6_final.def"
    top_def = results / "rxbf" / "base" / "6_final.def"
    for folder in signoff:
        check_signoff(folder, {"rxbf_quad": quad_def, "rxbf": top_def})

    quad_die, quad_places = read_def(quad_def, SRAMS["rxbf_quad"][1])
    top_die, top_places = read_def(top_def, PARTITIONS + SRAMS["rxbf"][1])

    # Outlines against the layouts
    partition = need(top, "partition_um", top_path)
    for die, outline, source in ((quad_die, need(quad, "die_um", quad_path), quad_path),
                                 (top_die, need(top, "die_um", top_path), top_path),
                                 (quad_die, partition, top_path)):
        if abs(die[0] - outline[0]) > 0.005 or abs(die[1] - outline[1]) > 0.005:
            raise FigureError(f"{source} gives {size(outline)}, the layout {size(die)}")

    blocks = {}
    blocks["partition-outline"] = table(
        f"Partition outline, run ``{run}``", ["Item", "Value"], [
            ["synthesized cell area", f"{need(quad, 'cell_area_um2', quad_path):,.0f} um2"],
            ["area added by scan flops", f"{need(quad, 'scan_area_um2', quad_path):,.0f} um2"],
            ["three SRAMs", f"{need(quad, 'macro_area_um2', quad_path):,.0f} um2"],
            ["core", size(need(quad, "core_um", quad_path))],
            ["die", size(need(quad, "die_um", quad_path))],
            ["starting utilization", f"{100 * need(quad, 'start_utilization', quad_path):.2f}% "
                                     f"(target {100 * need(quad, 'utilization', quad_path):.0f}%)"],
        ])

    channel = need(top, "channel_um", top_path)
    blocks["top-outline"] = table(
        f"Top outline, run ``{run}``", ["Item", "Value"], [
            ["die", f"{size(need(top, 'die_um', top_path))} ({need(top, 'aspect', top_path):.3f}:1)"],
            ["core", size(need(top, "core_um", top_path))],
            ["partition", size(partition)],
            ["vertical and horizontal channel", f"{channel:.2f} um each"],
            ["west and east gaps", f"{need(top, 'side_gap_um', top_path):.2f} um each"],
            ["south strip", f"{need(top, 'south_strip_um', top_path):.2f} um"],
            ["north strip", f"{need(top, 'north_strip_um', top_path):.2f} um"],
        ])

    rows = []
    for name in PARTITIONS:
        place = top_places[name]
        rows.append([f"``{name}``", corner(place, partition[0], partition[1], top_die), place["orient"],
                     f"{place['x']:.2f}, {place['y']:.2f}"])
    blocks["partition-places"] = table(f"Partition places, run ``{run}``",
                                       ["Instance", "Corner", "Orientation", "Lower left (um)"], rows)

    rows = []
    channels = {}
    for level, places in (("partition", quad_places), ("top", top_places)):
        master, names = SRAMS["rxbf_quad" if level == "partition" else "rxbf"]
        height = macro_size(master, lef_dir)[1]
        for name in names:
            place = places[name]
            rows.append([level, f"``{name.split('.')[-2]}``", place["orient"], f"{place['x']:.2f}, {place['y']:.2f}"])
        # A mirrored SRAM has its pins on top and faces the unmirrored one right above it.
        for name in names:
            low = places[name]
            if low["orient"] != "MX":
                continue
            above = [places[other] for other in names
                     if places[other]["orient"] == "R0" and places[other]["x"] == low["x"]
                     and places[other]["y"] > low["y"]]
            if not above:
                raise FigureError(f"no SRAM faces {name} across a pin channel")
            gap = min(place["y"] for place in above) - low["y"] - height
            channels[level] = gap
    blocks["sram-places"] = table(f"SRAM places, run ``{run}``",
                                  ["Level", "Instance", "Orientation", "Lower left (um)"], rows)
    if sorted(channels) != ["partition", "top"]:
        raise FigureError(f"shared pin channels found only in {', '.join(channels) or 'neither level'}")
    blocks["sram-places"] += [""] + textwrap.wrap(
        f"The shared pin channel between facing SRAMs is {channels['partition']:.2f} um high in the partition "
        f"and {channels['top']:.2f} um in the top.", 78)
    return blocks


# PLAN
def rewrite(plan, blocks, run):
    lines = plan.read_text().splitlines()
    out = []
    seen = []
    index = 0
    while index < len(lines):
        found = BEGIN.match(lines[index])
        if not found:
            out.append(lines[index])
            index += 1
            continue
        name = found.group(1)
        if name not in blocks:
            raise FigureError(f"{plan} has a block {name} that the script does not write")
        end = f".. end generated {name}"
        try:
            stop = lines.index(end, index + 1)
        except ValueError:
            raise FigureError(f"{plan} does not close block {name}")
        out.append(f".. generated {name}: scripts/plan_figures.py writes this block from")
        out.append(f"   run {run}. Edit the script, not the block.")
        out.append("")
        out.extend(blocks[name])
        out.append("")
        out.append(end)
        seen.append(name)
        index = stop + 1
    missing = [name for name in blocks if name not in seen]
    if missing:
        raise FigureError(f"{plan} has no block {', '.join(missing)}")
    plan.write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the plan's floorplan tables from a layout's reports.")
    parser.add_argument("--run", required=True, help="the run's name, as the plan cites it")
    parser.add_argument("--layout", type=Path, default=REPOSITORY / "build" / "layout")
    parser.add_argument("--signoff", type=Path, action="append", default=[],
                        help="a sign-off run's folder, whose layout must be the one read")
    parser.add_argument("--lef-dir", type=Path, default=PLATFORM_LEF, help="where the SRAMs' LEF files are")
    parser.add_argument("--plan", type=Path, default=REPOSITORY / "doc" / "plan.rst")
    args = parser.parse_args()
    try:
        blocks = render(args.layout, args.run, args.signoff, args.lef_dir)
        rewrite(args.plan, blocks, args.run)
    except FigureError as error:
        print(f"FAIL plan figures: {error}")
        return 1
    print(f"wrote {len(blocks)} blocks of {args.plan} from run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
